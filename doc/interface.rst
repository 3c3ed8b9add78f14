Balmhorn-L1D interface
======================

The ``l1d`` block is the level-one data cache of one core. It holds 16 KB in
two ways of 256 sets, with 32-byte lines, and it is looked up with virtual
addresses. The core reaches it through two load pipes and one store port, and
the block asks the core's MMU for a translation whenever it fills a line.
Fills and write-backs go over a 64-bit AXI4 master. The interconnect keeps the
block coherent through the ACE snoop channels. A register ring on its own
clock holds the settings and a snoop-hit counter.

This document tells you what you can see at the ports and through the ring,
in enough detail to build a testbench and a reference model. Every port except
those of the ring and scan groups belongs to ``clk``. Inputs are sampled at
the rising edge of ``clk``, and every output comes straight from a flip-flop,
so no input reaches an output in the same cycle.

Cycle numbering
---------------

A transfer takes place at a rising edge of ``clk`` at which its valid and
ready are both high. That edge is cycle 0 of the transfer, and cycle *n* is
the *n*-th rising edge after it. An output that is "high at cycle *n*" is
sampled high at that edge.

Ports
-----

Widths are in bits. A port named with ``N`` exists once for each load pipe
(``N`` = 0 and 1). Every signal is active high, apart from the two resets.

Clocks and resets
~~~~~~~~~~~~~~~~~

==============  =========  =====  =================================================
port            direction  width  meaning
==============  =========  =====  =================================================
``clk``         in         1      core clock, 8.70 ns
``rst_n``       in         1      reset of the ``clk`` domain, active low
==============  =========  =====  =================================================

Load pipes
~~~~~~~~~~

====================  =========  =====  ==========================================
port                  direction  width  meaning
====================  =========  =====  ==========================================
``ldN_req_valid``     in         1      a load request is offered
``ldN_req_ready``     out        1      the pipe can take a request
``ldN_req_vaddr``     in         32     virtual address (bits 2:0 are ignored)
``ldN_req_asid``      in         8      address space identifier
``ldN_req_tag``       in         4      returned with the response
``ldN_rsp_valid``     out        1      a response is given, for one cycle
``ldN_rsp_tag``       out        4      tag of the answered load
``ldN_rsp_data``      out        64     the aligned dword, byte *i* in bits 8i+7:8i
``ldN_rsp_err``       out        1      the load failed, and the data are zero
====================  =========  =====  ==========================================

Store port
~~~~~~~~~~

====================  =========  =====  ==========================================
port                  direction  width  meaning
====================  =========  =====  ==========================================
``st_req_valid``      in         1      a store request is offered
``st_req_ready``      out        1      the store buffer can take a request
``st_req_vaddr``      in         32     virtual address (bits 2:0 are ignored)
``st_req_asid``       in         8      address space identifier
``st_req_data``       in         64     dword-aligned data, byte *i* in bits 8i+7:8i
``st_req_be``         in         8      bit *i* enables byte *i*
``st_idle``           out        1      no store is buffered or waiting to merge
``st_err_valid``      out        1      an error report, for one cycle
``st_err_code``       out        2      kind of error (see Errors)
``st_err_addr``       out        32     address of the failed store or line
====================  =========  =====  ==========================================

MMU port
~~~~~~~~

======================  =========  =====  ========================================
port                    direction  width  meaning
======================  =========  =====  ========================================
``mmu_req_valid``       out        1      a translation request is offered
``mmu_req_ready``       in         1      the MMU can take a request
``mmu_req_vpn``         out        20     virtual page, VA[31:12]
``mmu_req_asid``        out        8      address space identifier
``mmu_req_write``       out        1      the fill is for a store
``mmu_rsp_valid``       in         1      an answer, in request order, with no ready
``mmu_rsp_ppn``         in         20     physical page, PA[31:12]
``mmu_rsp_writable``    in         1      the page may be written
``mmu_rsp_fault``       in         1      no valid translation (ppn and writable are
                                          then ignored)
======================  =========  =====  ========================================

The MMU answers every request exactly once, in request order, one or more
cycles after the request's transfer. The block has at most ``NUM_FILL``
requests outstanding.

AXI4 master
~~~~~~~~~~~

Read address and read data:

=====================  =========  =====  =========================================
port                   direction  width  meaning
=====================  =========  =====  =========================================
``axi_arvalid``        out        1      read address valid
``axi_arready``        in         1      read address ready
``axi_arid``           out        3      fill entry index
``axi_araddr``         out        32     physical address of the critical dword
``axi_arlen``          out        8      always 3 (four beats)
``axi_arsize``         out        3      always 3 (eight bytes)
``axi_arburst``        out        2      always 2'b10 (WRAP)
``axi_arcache``        out        4      always 4'b1111
``axi_arprot``         out        3      always 0
``axi_aruser``         out        2      0 for a shared read, 1 for a unique read
``axi_rvalid``         in         1      read data valid
``axi_rready``         out        1      read data ready
``axi_rid``            in         3      ID of the read
``axi_rdata``          in         64     read data
``axi_rresp``          in         2      read response
``axi_rlast``          in         1      last beat of the burst
``axi_ruser``          in         1      IsShared
=====================  =========  =====  =========================================

Write address, write data and write response:

=====================  =========  =====  =========================================
port                   direction  width  meaning
=====================  =========  =====  =========================================
``axi_awvalid``        out        1      write address valid
``axi_awready``        in         1      write address ready
``axi_awid``           out        3      4 plus the write-back entry index
``axi_awaddr``         out        32     physical line address (bits 4:0 zero)
``axi_awlen``          out        8      always 3 (four beats)
``axi_awsize``         out        3      always 3 (eight bytes)
``axi_awburst``        out        2      always 2'b01 (INCR)
``axi_awcache``        out        4      always 4'b1111
``axi_awprot``         out        3      always 0
``axi_wvalid``         out        1      write data valid
``axi_wready``         in         1      write data ready
``axi_wdata``          out        64     write data
``axi_wstrb``          out        8      always 8'hff
``axi_wlast``          out        1      fourth beat of the burst
``axi_bvalid``         in         1      write response valid
``axi_bready``         out        1      write response ready
``axi_bid``            in         3      ID of the write
``axi_bresp``          in         2      write response
=====================  =========  =====  =========================================

ACE snoop channels
~~~~~~~~~~~~~~~~~~

=====================  =========  =====  =========================================
port                   direction  width  meaning
=====================  =========  =====  =========================================
``ace_acvalid``        in         1      snoop address valid
``ace_acready``        out        1      the block can take a snoop
``ace_acaddr``         in         32     physical address
``ace_acsnoop``        in         4      snoop type
``ace_acprot``         in         3      ignored
``ace_crvalid``        out        1      snoop response valid
``ace_crready``        in         1      snoop response ready
``ace_crresp``         out        5      {WasUnique, IsShared, PassDirty, Error,
                                         DataTransfer}, bit 4 to bit 0
``ace_cdvalid``        out        1      snoop data valid
``ace_cdready``        in         1      snoop data ready
``ace_cddata``         out        64     snoop data
``ace_cdlast``         out        1      fourth beat of the snoop data
=====================  =========  =====  =========================================

Register ring
~~~~~~~~~~~~~

=====================  =========  =====  =========================================
port                   direction  width  meaning
=====================  =========  =====  =========================================
``ring_clk``           in         1      ring clock, 40 ns, asynchronous to ``clk``
``ring_rst_n``         in         1      reset of the ring domain, active low
``ring_shift``         in         1      shift one bit
``ring_update``        in         1      copy the shift register to the settings
``ring_capture``       in         1      load the settings and the counter
``ring_in``            in         1      serial input
``ring_out``           out        1      serial output, bit 0 of the shift register
=====================  =========  =====  =========================================

Scan
~~~~

=====================  =========  =====  =========================================
port                   direction  width  meaning
=====================  =========  =====  =========================================
``scan_en``            in         1      shift enable of the eight chains
``scan_mode``          in         1      test mode, bypasses the reset synchronizers
``scan_in``            in         8      chain inputs
``scan_out``           out        8      chain outputs
=====================  =========  =====  =========================================

In functional operation ``scan_en`` and ``scan_mode`` are held at 0. The
chains are stitched in the layout, so in the RTL ``scan_out`` is tied low and
``scan_in`` is unused.

Handshakes
----------

Every channel with a ready follows the same rule. Once the sender raises
valid, it holds valid and the payload unchanged until the transfer. The
receiver may raise or drop ready in any cycle, whether or not valid is high.
The block keeps this rule on every channel that it drives (``mmu_req``, AR, AW,
W, CR and CD), and it relies on the core, the MMU and the interconnect to keep
it on the others.

The load responses, the MMU answers and the store error reports have no ready.
Their receiver must take them in the cycle that they are valid.

Loads
-----

Each pipe takes at most one load per cycle. The block does not check the tag,
so the core must keep the tags of one pipe's outstanding loads distinct. Every
accepted load gets exactly one response, on its own pipe. Responses of one pipe
can come back out of order, and you match them by ``ldN_rsp_tag``.

A load hits when its pipe's copy of the virtual tags holds the line valid with
the same VA[31:13] and ASID. A load that hits without contention has
``ldN_rsp_valid`` high at cycle 4 of its transfer. Forwarding from the store
buffer does not add to that latency. Contention is any of the following:

- The pipe still holds earlier requests in its skid.
- The pipe's miss slots are taken by earlier misses (each pipe parks up to
  four misses, and a load enters the lookup only with a slot free for it).
- The other pipe takes a load of the same dword parity (VA[3]) in the same
  cycle. The pipe 1 load is then one cycle later.
- A snoop, a fill, the store head or a forced answer of a miss takes the
  macros in the load's first cycle after acceptance. The load then repeats
  that cycle.
- Forwarding is disabled and the load matches a buffered store.

A miss joins the fill entry that is already bringing its line (same VA[31:5]
and ASID), or allocates a new one. An entry takes joins until the R transfer
of its last beat, and an entry that holds a store until the store merges. A
later miss of the line is refused and looks up again until the install, and it
is then answered as a hit. The fill buffer takes one miss request per cycle,
in turn from pipe 0, pipe 1 and the store head, and a request that waits for a
free entry keeps the turn. A miss that could join an entry therefore waits
while a request ahead of it waits for an entry.

A miss's response comes after the fill's data have arrived, and there is no
bound on that latency. Counted from the R transfer of the fill's last beat,
the answer has ``ldN_rsp_valid`` high at these cycles when no other load is on
the pipe and no other request waits in the fill buffer:

+----------------------------+-------------------------+------------------------+
| load accepted, in cycles   | shared fill             | a store's unique fill  |
| from the last beat         |                         |                        |
+============================+=========================+========================+
| 5 or more before           | 6 or 7                  | 6 or 7                 |
+----------------------------+-------------------------+------------------------+
| 4 before                   | 7 or 8                  | 7 or 8                 |
+----------------------------+-------------------------+------------------------+
| 3 before                   | 16 to 19, or cycle 4 of | 8 or 9                 |
+----------------------------+ its transfer if that is +------------------------+
| 2 before to 8 after        | later                   | 12 to 14               |
+----------------------------+                         +------------------------+
| 9 or more after            |                         | free                   |
+----------------------------+-------------------------+------------------------+

"Free" means that the load is answered either from the fill or as a hit after
the install. The pipes take answers in alternate cycles, so a load of the
second row comes at cycle 8 when the other pipe's load of the same fill was
answered at cycle 7. A load that waits in the skid goes first,
and an answer takes a slot from it by force only after waiting four cycles,
so the answer then comes at cycle 10 or 11 and the pipe's ready may be low for
a cycle. These figures are for one answer of the pipe at a time. Every miss goes to a fill,
even when older buffered stores cover all of its bytes, so a translation
fault or a fill error reaches it. Without an error, the forwarded bytes take
precedence over the fill's data.

Load data
~~~~~~~~~

For each byte, a load returns the byte of the youngest older store to the same
VA[31:3] and ASID that is still in the store buffer. Where there is none, it
returns the byte that the cache or memory held at some moment between the
load's acceptance and its response (when it read the arrays, or when its
fill's data arrived). A store is older than a load when it was accepted before
the load or in the same cycle. A load never sees a store that was accepted
after it.

Forwarding compares VA[31:3] and the ASID only. A load through a second
mapping of the same bytes therefore does not see a buffered store through the
first, and software must wait for ``st_idle`` between such accesses. After
``st_idle`` has been seen high, every load through any mapping sees the store.

Stores
------

A store is posted into an eight-entry store buffer, and ``st_req_ready`` is
low while the buffer is full. It may also be low at other times. A store with
``st_req_be`` = 0 is accepted and takes an entry until it reaches the head.
It then retires with no lookup, fill or error report.

The buffer drains in order. The head keeps its entry until it retires, also
while it waits for its fill. The head store looks up its tags in a free slot of
either pipe. When the line is valid and writable, the store writes its bytes
and sets the line to M in one cycle. Otherwise the head asks for a fill with
unique intent, through the MMU with ``mmu_req_write`` = 1 and on AR with
``axi_aruser`` = 1. When that fill's last beat arrives, the store's bytes are
merged into the line, the store retires and the line is installed as M.

A line is writable when it is E or M and its page was writable when it was
filled. A store that hits a valid line that is not writable is an upgrade. The
upgrade invalidates its own copy of the line in all three tag arrays when its
unique fill is allocated, before the store can retire. Later loads to the line
therefore miss and join that fill.

A store writes the data array or merges into a fill entry only after every
older load that could read its bytes has had its data decided, by a hit or by
forwarding of all its bytes, or has been answered. An older load with another
VA[11:3], or one parked on a fill of another physical line, can't read them,
so the store does not wait for it. This is how an older load is kept from
seeing the store, even when that load waits in the skid, repeats its first
cycle or waits on a fill, without tying the store to misses of other lines.

The head takes a pipe's slot by force when it has waited eight cycles for one,
when six or more entries are full, and, when a load waits for a buffered
store, from cycle 4 of that load's transfer. The pipe that loses the slot holds its load for a cycle.

``st_idle`` is high exactly while the store buffer is empty and no store waits
in a fill entry to merge. It is low from cycle 1 of a store's transfer until
the cycle after the last store retires or is dropped.

Fills and write-backs
---------------------

The block has ``NUM_FILL`` fill entries. ``NUM_FILL`` is a parameter of
``l1d`` from 3 to 6, and its default in the RTL is the value set by the sizing
rule of the specification, so a testbench must not assume a particular count.
Every outstanding miss holds one entry, and a miss waits while all are busy.
Misses to ``NUM_FILL`` different lines therefore have all their ARs out at
once, and a miss to a further line sends its AR only after one of those fills
has ended. MMU requests go out in the order in which the fills took their
entries. An entry that has ended takes a new miss at once, even while fills
that took their entries earlier still wait for the MMU, and every one of them
goes on to answer its loads.

A fill goes through these steps:

1. It sends one MMU request with the line's VA[31:12] and ASID.
2. On the answer it compares its physical line with every other fill and
   write-back entry. If one matches, it waits until that entry has installed,
   retired or been cancelled.
3. It searches the physical tags of both page colours for another copy of the
   line. A dirty copy is written back and every copy is invalidated.
4. It sends one AR, a WRAP burst of four beats that starts at the critical
   dword (the dword of the load or store that allocated the entry).
5. It takes the four R beats and answers its waiting loads.
6. It installs the line. The victim's tags are invalidated, the four dwords are
   written and the new tags are written in all three tag arrays in one cycle.

One sequencer does steps 3 and 6 for every fill, one fill at a time. An
install goes ahead of a search, and among fills that wait for the same step
the one that took its entry first goes first, so a fill waits for at most the
fills that took their entries before it.

A fill never sends its AR while a write of the same line is in the write-back
buffer. It waits for that write's B response or its cancellation. Among the
fills that may send their AR, the one that took its entry first goes first, so
once a fill may send its AR it waits for at most one AR of each fill that took
its entry before it, however seldom the interconnect asserts ``axi_arready``.
``axi_arid`` is the fill entry index, so every read in flight has its own ID.
R beats of different IDs may interleave.

A shared fill (loads only) installs the line as S when ``axi_ruser`` is 1, and
otherwise as E. The interconnect must drive the same ``axi_ruser`` on all four
beats, and the block takes it from the last. A unique fill installs M and
ignores ``axi_ruser``.

One case breaks that rule. A unique fill can merge its store only once every
older load that could read its bytes has been answered (see Stores), and such a
load may wait on this fill in turn. A load through another mapping of the same
physical line may wait on a fill that itself waits for this one. A load of the
same VA[11:3] in another page may wait for a fill entry while the other entries
wait for data that the interconnect holds behind a snoop, and that snoop can
wait behind a snoop of this line, which waits for the install. When the store
has not merged by the 32nd rising edge of ``clk`` after the last beat, the
fill therefore hands the store back at that edge and installs the line as E
without it. The install starts one cycle later and writes the tags 6 or 7
cycles after that, so a snoop of the line whose AC transfer comes up to 38
cycles after the last beat waits for the install, and one from cycle 39 on
finds the line installed. The store then looks up again, and writes the line
as a hit or asks for a new unique fill.

Each set (VA[12:5]) has a replacement bit that names the way that its next
fill replaces. After ``rst_n`` every bit names way 0. A fill that installs in
way *w*, and a load on either pipe that hits in way *w*, make the bit name the
other way. Stores, snoops and loads answered from a fill leave it as it is.
After its last beat a fill chooses its way among those that the way lock and
``alloc_en`` allow:

1. way 0 if it holds no valid line, or else way 1 if it holds none;
2. otherwise the way that the replacement bit names;
3. otherwise the other way.

The order shows at the ports as a new AR when a replaced line is loaded again,
and as hits on the lines that stayed. A dirty victim is written back, and its
AW names it. An upgrade is not a new allocation, so its fill installs M in the
way that its line held, whatever the way lock and ``alloc_en`` say. When no way
may be allocated (both ways locked, or allocation disabled), a shared fill
answers its loads and installs nothing, and a unique fill that is not an
upgrade merges the head store and goes to the write-back buffer in place of an
install. A fill that hands its store back when no way may be allocated
installs nothing, unless it is an upgrade, which installs E in its own way.

The write-back buffer has two entries. An entry raises ``axi_awvalid`` once it
holds all four dwords, and the addresses go out in the order the entries were
filled. The W beats do not wait for the AW transfer. ``axi_wvalid`` rises in
the cycle after ``axi_awvalid``, and the slave may take W beats before, with or
after the AW transfer. The beats carry the dwords in address order with
``axi_wlast`` on the fourth. One write is in progress at a time, and the next
entry raises ``axi_awvalid`` only after the AW transfer and the last W transfer
of the one before, so the W bursts follow the order of the AW transfers.
``axi_awid`` is 4 plus the entry index.

Outside reset and the tag sweep, ``axi_rready`` and ``axi_bready`` are always
high.

Snoops
------

The block takes one snoop at a time. ``ace_acready`` is low from an AC
transfer until that snoop's CR transfer and its CD transfer, if it has one,
have both ended. The block uses ``ace_acaddr[31:5]``
as the line and ``ace_acaddr[4:3]`` as the first dword of the snoop data.

The snoop types 4'b0111 (ReadUnique), 4'b1001 (CleanInvalid) and 4'b1101
(MakeInvalid) are invalidating and leave the line invalid. Every other type but
the DVM messages, which the block must not be sent (Duties of the
interconnect), is sharing and leaves a valid line as S. A snoop searches both page colours of
its set, and the block never holds more than one copy of a physical line.

==============================  =================  =========  ===========  ===============
state of the line               snoop              crresp     snoop data   after
==============================  =================  =========  ===========  ===============
not present                     any                5'b00000   none         not present
S                               sharing            5'b01000   none         S
S                               invalidating       5'b00000   none         invalid
E                               sharing            5'b11000   none         S
E                               invalidating       5'b10000   none         invalid
M                               sharing            5'b11101   four beats   S
M                               ReadUnique or      5'b10101   four beats   invalid
                                CleanInvalid
M                               MakeInvalid        5'b10000   none         invalid
write-back, AWVALID low         not MakeInvalid    5'b10101   four beats   entry cancelled
write-back, AWVALID low         MakeInvalid        5'b10000   none         entry cancelled
write-back, AWVALID high        not MakeInvalid    5'b10001   four beats   write completes
write-back, AWVALID high        MakeInvalid        5'b10000   none         write completes
write-back, after AW transfer   any                5'b00000   none         write completes
==============================  =================  =========  ===========  ===============

The data come from the line, or from the write-back entry when the line is
there. The four CD beats carry the dwords ``acaddr[4:3]``, ``acaddr[4:3]`` + 1,
+ 2 and + 3 (modulo 4), with ``ace_cdlast`` on the fourth. ``ace_cdvalid``
rises no earlier than the cycle after ``ace_crvalid``. A cancelled write-back entry
releases any fill that was waiting for it.

Without contention ``ace_crvalid`` is high at cycle 5 of the AC transfer.
The specification's limit, which the testbench measures, is six cycles. The
first CD beat has ``ace_cdvalid`` high at cycle 8 for data from the cache, at
cycle 9 for 5'b10001 data from a write-back entry, and at cycle 8 or 9 for
5'b10101 data from a write-back entry. The 130 MHz level ``l1d_130``
registers the snoop's second tag read before its compare, so there
``ace_crvalid`` is high at cycle 6 and each first CD beat comes one cycle
later than in the other levels (cycle 9, 10, and 9 or 10); the table above
and every other rule hold for it unchanged. A
snoop meets contention only when it must wait for a fill's install (see Requests
that meet). After a hand-back the install writes the tags 7 or 8 cycles after
the hand-back edge (Fills and write-backs).

A snoop hits when it finds the line valid in the cache or in a write-back entry
before the entry's AW transfer. While counting is enabled, each hit of an
invalidating snoop adds one to the snoop-hit counter, and a hit of a sharing
snoop adds nothing. Note that an invalidating snoop that hits an S line answers
5'b00000, as a miss does, and is still counted. This rule holds from release
1.3, on the two metal levels that carry the change. The base and ECO levels
keep the frozen RTL, which counts every hit:

==================================  ===================  ===============================
level                               RTL                  hits counted
==================================  ===================  ===============================
``l1d``, ``l1d_eco``                frozen               every snoop hit
``l1d_metal``, ``l1d_eco_metal``    counter patch        hits of invalidating snoops
``l1d_eco_readonce``                counter and          hits of invalidating snoops
                                    ReadOnce patches
==================================  ===================  ===============================

ReadOnce keeps the line
~~~~~~~~~~~~~~~~~~~~~~~

From release 1.6 the level ``l1d_eco_readonce`` treats ReadOnce
(``ace_acsnoop`` 4'b0000) as a type of its own. A ReadOnce that hits a line in
the cache writes none of the three tag arrays, so the line keeps its state and
its data, and the core's next store to an E or M line writes it at once, with
no fill. In that level these rows take the place of the sharing rows above for
ReadOnce. Every other type, and ReadOnce on other levels, keeps the table
above.

==============================  =========  ===========  ===============
state of the line               crresp     snoop data   after
==============================  =========  ===========  ===============
not present                     5'b00000   none         not present
S                               5'b01000   none         S
E                               5'b11000   none         E
M                               5'b11001   four beats   M
write-back, AWVALID low         5'b10101   four beats   entry cancelled
write-back, AWVALID high        5'b10001   four beats   write completes
write-back, after AW transfer   5'b00000   none         write completes
==============================  =========  ===========  ===============

A kept M line passes no dirty duty: the block still writes it back when it is
evicted. Its four CD beats are the line as it stood at one instant. The
snoop reads the line's two pairs of dwords at cycles 4 and 5 of the AC
transfer, and no store, fill or load writes the line between those reads. A
store that is waiting to write the line writes it after cycle 5, and its bytes
are not in the snoop data. From cycle 1 to cycle 4 the block still holds every
other tag or state write to the snoop's sets, as for every snoop.

The snoop type is taken at the AC transfer alone. A different type that the
interconnect presents on ``ace_acsnoop`` while ``ace_acready`` is low never
reaches the snoop in flight. ``ace_crvalid`` is high at cycle 5 of the AC
transfer without contention, as for every type, and the snoop-hit counter does
not count ReadOnce, which is a sharing snoop.

Errors
------

====================================  ===============================================
event                                 what you see
====================================  ===============================================
load fill: ``mmu_rsp_fault``          ``rsp_err`` with zero data for every load on
                                      the fill, and no AR
load fill: a beat with ``rresp[1]``   ``rsp_err`` with zero data for every load on
                                      the fill, and nothing installed
store: ``mmu_rsp_fault``              ``st_err_code`` 1 at the store's virtual address
                                      with bits 2:0 zero
store: page not writable              ``st_err_code`` 1 at the store's virtual address
                                      with bits 2:0 zero
store fill: a beat with ``rresp[1]``  ``st_err_code`` 2 at the store's virtual address
                                      with bits 2:0 zero
write-back: ``bresp[1]``              ``st_err_code`` 3 at the line's physical address
====================================  ===============================================

An RRESP or BRESP with bit 1 set (SLVERR or DECERR) is an error. A fill that
gets one still takes all four beats. A fill answers its loads only after its
last beat, so an error on any beat fails every load on it. A dropped store
leaves the buffer and is not retried, and the line that it addressed keeps its
data. A unique fill whose
page is not writable drops its store and goes on as a shared read
(``axi_aruser`` = 0), with or without loads, and installs as a shared fill
does. When a unique fill faults or ends in error,
the loads that joined it get ``rsp_err`` as well.

``st_err_valid`` is high for one cycle per report, with the code and address
in the same cycle, and code 0 is never sent. Store reports come in store order
and write-back reports in the order of their B transfers. The order between a
store report and a write-back report that arise together is free, and neither
is lost.

Register ring
-------------

The ring is a 37-bit shift register on ``ring_clk`` between ``ring_in`` and
``ring_out``. At each rising edge of ``ring_clk`` the block does one of the
following, in order of priority:

1. ``ring_capture``: the shift register loads the live settings and the copy
   of the counter.
2. ``ring_update``: the live settings load shift register bits 4:0.
3. ``ring_shift``: the shift register loads {``ring_in``, shift[36:1]}.

With none of the three high, the shift register holds. ``ring_out`` is
shift[0].

======  ==============  ===========  ==========================================
bits    field           reset value  use
======  ==============  ===========  ==========================================
0       ``alloc_en``    1            0 bars every new allocation
1       ``fwd_en``      1            0 disables store forwarding
2       ``count_en``    1            0 stops the snoop-hit counter
4:3     ``way_lock``    2'b00        bit *w* bars way *w* from new allocations
36:5    counter         0            counted snoop hits (see Snoops), read
                                     only, saturating at 2^32-1
======  ==============  ===========  ==========================================

The reset values are those of the live settings, and the shift register resets
to 0. An update leaves the counter alone. The counter itself lives in the
``clk`` domain and is cleared by ``rst_n``, and the ring holds a copy of it.

A four-phase handshake between the two domains runs all the time. The settings
written by an update are in force in the ``clk`` domain at most 16
``ring_clk`` periods after the update's edge, and a snoop hit is included in
the value loaded by a capture at most 16 ``ring_clk`` periods after the hit.
All settings change together, at one ``clk`` edge, and never as a mix of old
and new bits. Each side waits for the other at every step, so no ratio of the
two clocks loses a transfer. The two bounds hold for every ``ring_clk`` period
of 15 ns or more, with ``clk`` at 8.70 ns and at 7.69 ns alike. The ring's
ports and registers are timed at 40 ns, which is therefore the shortest period
that you may use, and with a period above 40 ns each reset must be held for
four ``ring_clk`` periods (section Resets). ``ring_clk`` may be
stopped. The ``clk`` domain then keeps the settings in force, which are the
reset settings when the ring clock never ran, and the ring's copy of the
counter is not updated.

A changed setting acts on decisions taken after it is in force:

- A way lock bars only new allocations. Lines already in a locked way stay
  there, hit, take stores and answer snoops, and an upgrade stays in its way.
- With allocation disabled, fills decided afterwards install nothing, as in
  Fills and write-backs. An upgrade still installs in its own way.
- A load accepted around a change of ``fwd_en`` may be forwarded or may wait
  for the store to drain. Both give the same data.
- A snoop decided around a change of ``count_en`` may or may not be counted.

Resets
------

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain. With ``scan_mode`` = 1 the synchronizers are
bypassed, and the reset pins drive the flip-flops directly.

``rst_n`` alone clears the whole ``clk`` domain, AXI4 and ACE state included,
and the interconnect must be reset with it. Loads, stores, fills and
write-backs in flight are dropped without a response or an error report. The
counter is cleared, the LRU bits go to 0 and the settings in the ``clk``
domain take the reset values. After the release, a sweep writes every set of
all three tag arrays invalid in 256 cycles. ``ldN_req_ready``, ``st_req_ready``,
``ace_acready``, ``axi_rready`` and ``axi_bready`` stay low from the assertion
until the sweep ends, and they are high by the 262nd rising edge of ``clk``
after ``rst_n`` rises. Every valid output is low over the same time, and
``st_idle`` is high. The first transfer of the ring handshake after the release
brings the live settings across within the update bound of the ring
(640 ns), well before the sweep ends (2,227 ns). A capture within the capture
bound after the release may still show the old counter. While ``rst_n`` is
low no transfer starts and the ring's copy keeps the counter from before the
assertion; it takes the cleared counter only with the first transfer after the
release.

``ring_rst_n`` alone clears the shift register and the ring's copy of the
counter to 0, and the live settings to their reset values. The ring ignores
``ring_shift``, ``ring_update`` and ``ring_capture`` while it is in reset. You
must keep them low at the first three rising edges of ``ring_clk`` after
``ring_rst_n`` rises, because the ring's reset synchronizer releases after the
second or the third of them. The ring acts on them from the fourth edge. The ``clk`` domain
goes on with its last settings and its counter, and takes the reset settings
at the first transfer after the release, at most 16 ``ring_clk`` periods
after ``ring_rst_n`` rises. A transfer that the reset cuts brings nothing
across, so the settings in force stay as they were for as long as
``ring_rst_n`` is low. A capture shows a counter of 0 until the first
transfer after the release has brought the counter across, at most 16
``ring_clk`` periods after ``ring_rst_n`` rises.

Neither reset changes a value in the other domain in the middle of a transfer.
The counter's payload register has no reset and loads only at the ``clk`` edge
that raises the request, so the ring side always takes a whole value. The
``clk`` side keeps staged settings only when the acknowledge is still up two
edges after staging, so a ring reset that clears the settings payload under it
brings nothing across. A transfer cut by a reset is repeated, so the receiving
side gets either the old or the new value as a whole.

Both resets must be held low for at least 160 ns, alone or together, and for
at least four ``ring_clk`` periods when ``ring_clk`` runs slower than 40 ns.
At 40 ns that is four ``ring_clk`` periods and more than 18 ``clk`` periods. It is enough for
the following reasons:

- The assertion clears every flip-flop of its domain at once, whatever the
  clock is doing, so no pipeline, buffer or port handshake of that domain
  needs a clock to be cleared. The readies fall with it, and the interconnect
  and the MMU are reset together with ``rst_n``.
- ``rst_n`` drops the request of the ring handshake. The ring side sees that
  through its two-flop synchronizer and drops its acknowledge within three
  ``ring_clk`` periods (120 ns). After 160 ns the handshake is idle on both
  sides, and the first transfer after the release starts cleanly.
- ``ring_rst_n`` drops the acknowledge. The ``clk`` side sees that within
  three ``clk`` periods (26.1 ns) and throws away any half-received settings,
  so 160 ns leaves a wide margin, and one figure serves both resets.
- Each domain's reset synchronizer releases two or three edges after its pin
  rises. That comes after the reset and does not add to the length you must
  hold it.
- In scan shift both clocks run at 40 ns, and with ``scan_mode`` = 1 the reset
  pins act on the flip-flops directly, so the same length holds. A reset is
  applied outside the shift: while the chains shift, the tester holds
  ``rst_n`` and ``ring_rst_n`` high, which the shift constraints assume.

Port timing
-----------

Input and output delays at every port are counted from the mean arrival of
the clock at this block's registers, not from the clock pin. The top level must
align its own clock to that mean. The budgets themselves are given in the
Balmhorn-L1D specification, section Timing budgets.

Duties of the interconnect
--------------------------

The ordering rules above hold only if the interconnect keeps these rules:

- It never holds the rest of a fill's R burst behind a snoop to this block.
- A write whose AWVALID is up is ordered ahead of every later access to the
  same line. A later write does not overtake it, and a later read of the line
  is not served from memory until the write has landed.
- A snoop ordered after a fill to the same line has its AC transfer no earlier
  than the cycle after the R transfer of that fill's first beat.
- The first R beat of a fill ordered after a snoop to the same line is not
  sent before that snoop's CR transfer.
- It completes the block's writes (AW, W and B) without waiting for a snoop
  response of this block, because a snoop can wait for an install that needs
  a free write-back entry.
- The block takes no part in DVM, so the interconnect must not send it DVM
  messages (``ace_acsnoop`` 4'b1110 and 4'b1111).
- It is reset by ``rst_n`` together with the block, and so is the MMU's
  answering logic.

Requests that meet
------------------

The table gives the outcome wherever two requests can meet on one address or
one resource. "Free" means that the block may take either order and the
testbench must accept both.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests
     - outcome
   * - a load and a store to one dword, accepted in one cycle
     - The store is older, and the load sees its bytes.
   * - two loads of one parity in one cycle
     - Pipe 0 goes first and pipe 1 follows one cycle later. A store accepted
       in between is younger than both, and neither load sees it.
   * - two loads of different parities in one cycle
     - Both go on at once.
   * - store drain against loads
     - The store waits until every older load that could read its bytes has
       hit, been fully forwarded or been answered. Younger loads see the
       store, by forwarding or from the cache.
       The store head takes precedence over loads on the macros.
   * - load against a store buffered through a second mapping
     - The load does not see the store until ``st_idle`` has been high.
   * - snoop against the store head
     - Free. If the store's write is before the snoop, the snoop finds M and
       its data carry the store's bytes. Otherwise the store sees the tag write
       and looks up again, and it upgrades or fills. The store is never lost.
   * - ReadOnce against the store head (``l1d_eco_readonce``)
     - Free. If the store's write is before cycle 1 of the AC transfer, the
       snoop data carry the store's bytes. Otherwise the store writes after
       cycle 4, or after cycle 5 when the line is M, and the data are the
       line without its bytes. Either way the
       store is not looked up again, and it needs no fill when the line was E
       or M.
   * - snoop against a fill, before the first R beat
     - The snoop misses, and the fill goes on with the data the interconnect
       ordered after the snoop.
   * - snoop against a fill, during its R burst
     - The snoop waits. It releases the sets and starts again once the fill
       has installed, moved to the write-back buffer or ended without
       installing, and then acts on what it finds. The block goes on taking
       the burst.
   * - snoop against a fill, from the last R beat until install
     - The same as during the burst. A unique fill normally installs M with
       the store merged, so the snoop takes the store's bytes with the line.
       A fill that hands its store back (Fills and write-backs) installs E, and
       the store comes later.
   * - snoop against a write-back entry whose AWVALID is low
     - The entry keeps AWVALID low while the snoop runs. Data and PassDirty
       come from the entry, which is cancelled.
   * - snoop against a write-back entry whose AWVALID is up, before the AW
       transfer
     - Data come from the entry without PassDirty, whether or not its W beats
       have gone out, and the write completes.
   * - snoop against a write-back entry after the AW transfer
     - The snoop misses, and the interconnect orders the write first.
   * - snoop against a fill's victim
     - The victim's tags and the write-back entry change in one cycle, and the
       snoop finds the line in exactly one of the two places.
   * - snoop against a load to the line
     - Free. A load that read the arrays before the snoop's tag write returns
       the old data. A later load misses.
   * - fill against a write-back of the same line
     - The fill sends its AR after the write's B transfer or its
       cancellation. This holds too for a write-back that appears after the
       fill's line compare, such as the dirty copy in the other colour
       evicted by a third fill.
   * - store leaving the buffer in the cycle a younger load compares its
       address
     - The load still sees the store, from the buffer or from the array.
   * - store leaving the buffer in the cycle a load is accepted, and a younger
       store to the load's dword buffered while the load waits
     - The load sees the first store and never the younger one, whichever
       buffer entry the younger store takes.
   * - load hits of both pipes to one set in one cycle, or a hit to a set
       between the last beat and the install of a fill of that set
     - Free. The replacement bit may take the hits in either order, and the
       fill may choose its way from the bit before or after the hit.
   * - two fills of one physical line through aliases
     - The later fill waits until the earlier has installed, then writes back
       and invalidates that copy before its own AR.
   * - two misses on one virtual line
     - The later joins the earlier's fill, and no second AR is sent.
   * - a store and a load to one line with a unique fill in flight
     - The load joins the fill and is answered before the store merges, with
       the store's bytes only if the store is older.
   * - ring update against traffic
     - Decisions before the settings are in force use the old settings, later
       ones the new settings.
   * - ring capture against snoops
     - The counter read may miss hits of the last 16 ``ring_clk`` periods.
   * - ring capture and update at one edge
     - The capture wins, and the update is lost.
   * - store error and write-back error in one cycle
     - Free, and both are reported.

32 KB per core
--------------

From release 1.7 the level ``l1d_32k`` holds 32 KB in two ways of 512 sets,
with 32-byte lines. Its ports, handshakes, ring, errors, snoop table with the
ReadOnce rows, counter rule and latencies are those of ``l1d_eco_readonce``.
This section gives what differs, and it takes the place of the rules above
wherever they name the set, the virtual tag or two colours.

Address fields
~~~~~~~~~~~~~~

====================  ==============  ============================================
field                 bits            use
====================  ==============  ============================================
set                   VA[13:5]        512 sets, each with a replacement bit
page colour           VA[13:12]       four colours (0 to 3) of the set index
                                      VA[11:5]
virtual tag           VA[31:14]       a load hits when its pipe's copy holds the
                                      line valid with the same VA[31:14] and ASID
tag bank              VA[13]          bank 0 for colours 0 and 1, bank 1 for
                                      colours 2 and 3
tag word              VA[12:5]        word of the bank
====================  ==============  ============================================

A physical line can be reached through any of the four sets whose VA[11:5]
equals its PA[11:5], one in each colour. The block holds it in at most one of
them, the colour of the address through which it was last filled. A load or
store through another colour misses, and its fill writes back the line if it
is dirty and invalidates it before its AR, as for two colours.

Bank selects are not visible at the ports, but each one decides which words
a request can see, so your testbench must reach both banks of every tag
array. A load, or the store head's lookup, reads only the bank VA[13] of the
tag copy that it uses, and its hit comes from that bank alone, never from the
word of the same VA[12:5] in the other bank. A fill installs in the bank
VA[13] of both virtual-tag copies and the physical tags. A snoop and a fill's
colour search read both physical-tag banks twice, colours 0 and 2 first and
colours 1 and 3 second, and write the bank and word of the colour found.

Loads, snoops and fills
~~~~~~~~~~~~~~~~~~~~~~~

A load that hits without contention has ``ldN_rsp_valid`` high at cycle 4 of
its transfer, whatever its bank. A snoop, a fill or the store head that uses
either bank of the pipe's copy in the load's first cycle after acceptance is
contention, as in section Loads.

A snoop searches all four colours of its line. Without contention
``ace_crvalid`` is high at cycle 5 of the AC transfer, and the CD beats
follow as in ``l1d_eco_readonce``. From cycle 1 to cycle 4 of the AC transfer
the block holds every other tag or state write to the four sets of the line,
in both banks. A ReadOnce hit on an M line reads
its data at cycles 4 and 5, and the four CD beats are the line at one
instant, as in section ReadOnce keeps the line.

A fill goes through the steps of section Fills and write-backs, with step 3
searching all four colours. Every copy found is invalidated, and a dirty one
is written back (AW, W and B) before the fill's AR. A snoop or a store that
writes the tags of any of the four sets during the search makes the fill
search again, so the AR can come later, but never before the copy is gone.

The replacement bits of all 512 sets follow the rules of section Fills and
write-backs, and every one names way 0 after ``rst_n``. The way lock and
``alloc_en`` act in every set.

Reset sweep
~~~~~~~~~~~

After ``rst_n`` is released the sweep writes both banks of a tag word in one
cycle, so all 512 sets are invalid after 256 cycles. ``ldN_req_ready``,
``st_req_ready``, ``ace_acready``, ``axi_rready`` and ``axi_bready`` stay low
until the sweep ends and are high by the 262nd rising edge of ``clk`` after
``rst_n`` rises, as in section Resets. The minimum reset lengths and their
reasons are unchanged.

Requests that meet in ``l1d_32k``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every row of section Requests that meet holds in this level, with "the other
colour" read as any other colour. These rows add the cases that the banks and
the four colours bring.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests
     - outcome
   * - two loads of one parity in one cycle, in different banks
     - Pipe 0 goes first and pipe 1 follows one cycle later, because the
       data macros are shared by parity.
   * - two loads of different parities in one cycle, in any banks
     - Both go on at once, since each pipe reads its own copy.
   * - a load and a snoop, fill or store head in the other bank of the
       load's copy, in the load's first cycle after acceptance
     - Free. The load may go on at once or repeat that cycle.
   * - a snoop against a store write, a fill's tag write or an install in
       any of the four sets of its set index, whatever line they hold
     - The write waits until after cycle 4 of the AC transfer. The snoop
       finds its line in at most one colour.
   * - a snoop against a fill's colour search
     - The snoop takes the physical tags first. A fill that read a set which
       the snoop then writes searches again, and it sends its AR only after
       every other copy is gone.
   * - two fills of one physical line through aliases, in up to four colours
     - Each later fill waits until the one before it has installed, then
       writes back and invalidates that copy before its own AR. At most one
       copy is ever valid.
   * - load hits of both pipes to one set, or a hit between a fill's last
       beat and its install, in any of the 512 sets
     - Free, as for 256 sets. The replacement bit may take them in either
       order.
