Balmhorn-L1D specification
==========================

Balmhorn-L1D is the level-one data cache of one core in a quad-core
industrial controller, with one instance per core. It holds 16 KB in two ways
of 256 sets with 32-byte lines, and runs at 115 MHz (8.70 ns) in IHP SG13G2.
Lookups use virtual tags, kept in two copies so that each load pipe has its
own. A third tag array holds the physical tags and the MESI state and answers
ACE snoops. Fills and write-backs go over a 64-bit AXI4 master.

The block is hardened flat as one level, ``l1d``, whose top module has the
same name. It holds about 30,000 standard cells and seven SRAM macros, so one
flat placement takes minutes and a partition would only add budgets.

What the block does at its ports is given in the Balmhorn-L1D interface
document. This specification gives how it is built.

========================================  ====================================
figure                                    target
========================================  ====================================
load bandwidth, two pipes on split        16 bytes per cycle (1.84 GB/s)
parities
load hit latency without contention       4 cycles from acceptance
snoop response without contention         6 cycles from the AC transfer
standard cells as placed                  about 30,000
utilization                               52% of a 1.6:1 core
========================================  ====================================

Address and array organisation
------------------------------

================  ============  ============================================
field             bits          use
================  ============  ============================================
byte in dword     VA[2:0]       store byte enables and forwarding merge
dword parity      VA[3]         selects the even or the odd data macro
dword pair        VA[4]         low bit of the data macro word address
set               VA[12:5]      256 sets, with VA[12] the page colour of
                                a 4 KB page
virtual tag       VA[31:13]     19 bits, matched with the 8-bit ASID
physical tag      PA[31:12]     20 bits in the physical-tag array
================  ============  ============================================

Because VA[12] lies above the page offset, a physical line can sit in either
colour of its set. A snoop therefore searches both.

=======================  =================================  =====  ==========================================
array                    kit cell                           count  word layout
=======================  =================================  =====  ==========================================
virtual tags, one copy   RM_IHPSG13_1P_256x64_c2_bm_bist    2      per way 32 bits: valid, writable, ASID,
per load pipe                                                      VA tag, 3 spare
physical tags            RM_IHPSG13_1P_256x48_c2_bm_bist    1      per way 24 bits: MESI, PA tag, 2 spare
data, one per way and    RM_IHPSG13_1P_512x64_c2_bm_bist    4      one dword, word address {set, VA[4]}
parity
=======================  =================================  =====  ==========================================

The writable bit is set when the line is E or M and its page is writable, so a
store that hits needs no permission check. All seven macros are single-port
with a bit mask, so one way's half of a tag word is written without a read.
Their BIST ports are tied inactive and A_DLY is tied to 1. Each sits behind a
wrapper (``l1d_sram_512x64``, ``l1d_sram_256x64``, ``l1d_sram_256x48``).

At the slow corner a read takes 6.42 to 6.73 ns from the clock for a data
macro, 5.15 to 5.40 ns for a virtual-tag macro and 5.26 to 5.57 ns for the
physical-tag macro, over the Liberty tables' load and slew range. Hold on the
address, data and mask pins is about 1.05 ns at slow and 0.4 ns at fast. The
first fact gives every macro read a cycle of its own, and the second sets the
hold repair in Clocking.

Units
-----

====================================  ===========================================================
module                                function
====================================  ===========================================================
``l1d_load_pipe`` (two)               request skid, lookup, tag compare, way select, forwarding
                                      merge, response
``l1d_read_bank`` (two, one per       read-data registers beside each data macro pair, and the
parity)                               way multiplexer
``l1d_store_buffer``                  eight entries, in-order drain, forwarding compare for both
                                      pipes
``l1d_fill_buffer``                   ``NUM_FILL`` line-fill entries, MMU requests, AXI4 AR and R,
                                      install
``l1d_writeback_buffer``              two dirty lines, AXI4 AW, W and B
``l1d_snoop``                         AC, CR and CD, search of both colours of the physical tags
``l1d_race_tracker``                  orders snoops against fills and write-backs in flight
``l1d_array_ctrl``                    macro port arbitration, tag writes, reset sweep, one LRU bit
                                      per set
``l1d_ring``, ``l1d_ring_sync``       ring registers, the ``clk``-side copies and the handshake
wrappers                              ``l1d_sram_*``, ``l1d_clock_gate``, ``l1d_sync``,
                                      ``l1d_reset_sync``
====================================  ===========================================================

Every port is registered at the block edge. Outputs come straight from
flip-flops, and inputs go straight into flip-flops, apart from the enable that
valid and ready make. Ready outputs are registers too.

Load pipeline
-------------

=====  ===========================================================================
cycle  work
=====  ===========================================================================
C0     Valid and ready meet, and the request is registered at the edge.
C1     The arbiter grants the pipe's own tag copy and both data macros of parity
       VA[3], and the addresses reach the macros. The store-buffer compare,
       youngest-match select and byte select run over the load's older entries,
       as the buffer stood at the start of the cycle, and the forwarded bytes
       and their mask are registered.
C2     The macros read. Both ways' tags are compared in the tag channel and the
       hit way is registered. Both ways' data are registered in the read bank.
C3     Way select in each read bank, the parity multiplexer at the base of the
       spine and the forwarded-byte merge. The response is registered near the
       pins.
C4     ``rsp_valid``, ``rsp_tag`` and ``rsp_data`` are at the port.
=====  ===========================================================================

A two-entry skid in front of C1 keeps ready a plain register. A pipe that loses
its macros repeats C1. When both pipes take loads of one parity in one cycle,
pipe 0 goes first and pipe 1 repeats C1 a cycle later.

At acceptance each load records which store-buffer entries are older than
itself, the store accepted in the same cycle included. A bit clears when its
entry drains, so a reused entry never counts as older. In the other direction
each store entry marks the older loads whose data are not yet decided (in the
skid, C1 or C2, or parked on a fill). A mark clears when that load hits, is
fully forwarded or is answered, and it stays through a replay of C1. The store
may not write the data array or merge into a fill while a marked load could
still read its bytes. A load with another VA[11:3] never can, since VA[11:3]
equals PA[11:3], and neither can a load parked on a fill of another physical
line. Without that narrowing a store merge, a parked load, a fill held behind
a snoop and a snoop waiting for the merge's install can wait on each other. A
marked load that has no fill entry yet still holds the merge, so the fill
bounds that wait (next section). Together these keep a load from seeing
a younger store, whatever its pipe was delayed by. With forwarding disabled by
the ring, a load that matches a buffered store waits until that store has
drained.

A miss parks in one of the pipe's four miss slots and then allocates a fill
entry, or joins the one that already brings its line. A load enters C1 only
when a slot is free for it and for every load ahead of it in C2 and C3, so a
pipe never has to drop a miss.
The answer comes from the fill entry's data, merged with the load's older
stores still in the buffer, through the pipe's response stage in a slot that
the pipe leaves free. A fill that has waited four cycles for a slot takes one
by force, and the pipe's ready may then be low for a cycle. A fill installs its
line only after all of its loads have been answered.

Stores, fills, write-backs and snoops
-------------------------------------

The store buffer drains in order. The head looks up its own tags in a free C1
slot of either pipe. It takes a slot by force after eight cycles of waiting,
when six or more entries are full, and at once when a load waits for a
buffered store. A hit on a writable line writes the data macro of its parity
and hit way with the byte mask, and writes M into the physical tags, both in
one cycle or not at all. A miss, or a hit on a line that is not writable, asks
for a fill with unique intent. An upgrade (the line valid but not writable)
first invalidates its own copy in all three tag arrays, so later loads miss
and join the fill. When the fill's last beat arrives, the head's bytes are
merged into the fill entry, the head retires and the line installs M. A tag
write to the head's set between its lookup and its write cancels the write,
and the head looks up again. The same rule makes a fill read its victim and
alias state again.

The merge waits for the older loads that could read the store's bytes, and two
of them can wait on the fill in turn. A load through another mapping of the
line waits on it in its line compare. A load of the same VA[11:3] in another
page that has no fill entry yet, because every entry is busy or its pipe's miss
slots are full, waits for entries whose first beat the interconnect may hold
behind a snoop that it ordered first. That snoop waits on AC behind a snoop of
the store's line, which waits for the install. When the merge is still held 31
cycles after the last beat, the fill therefore hands the store back and
installs the line E without it. The store looks up again and writes the line
as a hit once its older loads allow, or fills again if a snoop has taken the
line. The bound is long against the few cycles that a load in the pipe needs to
be decided, so a handed-back store is rare. The pipeline model shows the hang
without the bound (section Protocol models).

A fill first asks the MMU for the page and its write permission. It then
compares its physical line with every older fill entry and every write-back
entry, and waits on a match until that entry has installed, retired or been
cancelled. Comparing with older fills is enough, because the MMU answers in
request order and the requests go out in allocation order. Next the fill
searches the physical tags of both colours for another copy of the line, which
is written back if dirty and invalidated. Only then does it send one WRAP burst
of four beats on AR, critical dword first. The compare with the write-back
entries stays live up to the AR cycle, and a match sends the fill back to
waiting for that write's B response or cancellation, because a dirty copy in
the other colour can become another fill's victim after the search. The install order is fixed. The victim's tags are invalidated,
in the same cycle as a dirty victim is committed to a write-back entry, then
the four dwords are written (two to each parity macro), and then the new tags
are written in all three arrays in one cycle. The victim's data are read into
the write-back entry before they are overwritten.

The array controller keeps one LRU bit per set, which names the way to replace
next. Reset sets every bit to way 0. An install in way *w*, and a load hit in
way *w* in C3 of either pipe, make the bit name the other way. When several
fall on one set in a cycle, the install decides, and then pipe 0. Stores and
snoops do not touch the bit. After the last beat the fill reads the bit with
the victim's tags and takes an allowed way that holds no valid line (way 0
first), else the way that the bit names, else the other allowed way. The lock
bars only new allocations, so an upgrade stays in its own way.
When no way may be allocated, a shared fill answers its loads without
installing, and a unique fill merges the head store and goes to the
write-back buffer in place of an install.

A snoop runs through these stages, where S0 is the AC transfer:

=====  ===========================================================================
stage  work
=====  ===========================================================================
S1     physical tags of colour 0 read
S2     colour 1 read, colour 0 per-way matches registered
S3     colour 1 matches registered, race tracker consulted beside the mouth of the
       physical-tag channel
S4     all three tag arrays written, dirty line's first two dwords read
S5     CR registered, last two dwords read
S6     first CD beat
=====  ===========================================================================

From S1 to S4 the array controller holds every other tag or state write to the
snoop's two sets, so a store or install can't change the line between the
snoop's read and its write. Snoops have the highest priority on every macro
port, then fills, then stores, then loads. A snoop that must wait for an
install releases its sets and starts again at S1 once the fill has installed,
moved to the write-back buffer or ended without installing.

Race tracker
------------

The race tracker holds the physical line and phase of every fill and
write-back entry, and in S3 it tells the snoop how to treat its line. These
are the rules that the message model checks.

======================================  ============================================
case                                    order
======================================  ============================================
snoop before the first R beat of a      the snoop misses, and the fill goes on
fill to the line
snoop from the first R beat until       the snoop waits for the install, then acts on
install                                 the installed line
snoop to a write-back entry whose       data and PassDirty come from the entry, which
AWVALID is still low                    is cancelled and releases any fill waiting on
                                        it
snoop to a write-back entry whose       data come from the entry without PassDirty,
AWVALID is up, before its AW transfer   and the write completes
snoop to a write-back entry after its   the snoop misses, and the interconnect orders
AW transfer                             that write first
======================================  ============================================

The first row relies on the interconnect not sending a snoop that it ordered
after a fill until the block has accepted that fill's first R beat. The second
relies on it never holding the rest of a burst behind a snoop to this block,
and the fourth on it completing a write whose AWVALID is up ahead of a later
write to the line. The Balmhorn-L1D integration notes give these duties.

Protocol models
---------------

The coherence protocol and the pipeline that reads and writes its state are
model-checked, and the snoop unit, the race tracker and the fill and
write-back buffers follow the models' decisions. Two Murphi models in ``model/`` run with
``make model``. Their contents, sizes and run times are given in the model
README.

The message model follows the messages between this block, one other caching
agent and the interconnect with its memory, for one physical line reachable
through both colours, two fill entries, one write-back entry and one store at a
time. A message that arrives in a state that does not expect it is an error.
It checks that the line has at most one owner and one copy in this block, that
every copy and every answered load holds the latest write, that memory holds
the latest write when nothing is dirty, and that nothing deadlocks. It leaves
out cycle timing, faults and bus errors, more than one store, forwarding, the
other agent's own write-back races and the snoop codes that behave like
ReadShared or ReadUnique here.

The pipeline model advances the whole block one cycle at a time, with both
load pipes, a two-entry store buffer, one fill entry, one write-back entry and
the snoop stages S0 to S6, over one line and one dword, with the port
priorities above. It checks ownership, that every load returns the youngest
store accepted no later than itself, memory order, and progress of every load,
store, fill and snoop. It leaves out the alias colour, the skid, more than one
load per pipe, partial stores, the second parity, victim choice, the ring,
resets, errors and the forced response slot.

A second configuration of the pipeline model adds a line of the same VA[11:3]
in another page, which pipe 1 can load, and a second fill entry for lines of
other pages. The interconnect can take that entry for another line with a
snoop of it ordered ahead of the read, and send that snoop when it chooses. To
stay within five minutes it leaves out pipe 0, evictions and write-backs, and
the forwarding-off setting, which the first configuration holds.

Each model has a switch that breaks one rule at a time, so that every
property is seen to fail (``make model-faults``). Four counterexamples came from the rules as first
written, and a fifth from the second configuration after the RTL was written.
Each decision below is part of this specification and of the interface
document, and each one is a bench sub-test.

.. list-table::
   :header-rows: 1
   :widths: 45 35 20

   * - counterexample
     - decision
     - bench sub-test
   * - A fill passes its line compare, and then the dirty copy of its line in
       the other colour becomes another fill's victim. The search finds no
       copy, and the AR reads stale memory.
     - The compare with the write-back entries stays live up to the AR.
     - ``+test=aliases``: victim_between_compare_and_ar
   * - A store merges into its fill in the cycle a load to its dword runs its
       C1 compare, and the load finds neither the store nor the installed
       line.
     - The C1 compare uses the buffer as it stood at the start of the cycle.
     - ``+test=ordering``: load_at_store_merge
   * - A store that counts every load in flight as older waits for ever on a
       load that has already hit.
     - A store marks only the older loads whose data are not yet decided.
     - ``+test=ordering``: store_in_load_life
   * - An AC handed over in the cycle a fill's burst starts reaches S3 before
       the first beat is taken, so the snoop misses and two agents hold the
       line unique.
     - A snoop ordered after a fill has its AC transfer no earlier than the
       cycle after that fill's first R beat transfer.
     - interconnect model in every bench run
   * - An older load of the store's VA[11:3] in another page waits for the
       only free fill entry, which another line's fill holds while the
       interconnect holds its first beat behind a snoop. That snoop waits on
       AC behind a snoop of the store's line, which waits for the install, and
       the install waits for the merge, which waits for the load.
     - A unique fill hands its store back when the merge is still held 31
       cycles after the last beat, and installs the line E.
     - ``+test=races``: four_way_no_entry, four_way_skid

Register ring and crossings
---------------------------

The ring is a 37-bit shift register on ``ring_clk`` between ``ring_in`` and
``ring_out``. ``ring_update`` copies the shifted bits into the live settings,
and ``ring_capture`` loads the live settings and the counter into the shift
register. It holds the enables (allocate on miss, store forwarding, snoop
counting), the two-bit way lock and a 32-bit saturating snoop-hit counter. The
bit layout is in the interface document.

One four-phase request and acknowledge handshake, started from the ``clk``
side and synchronized by ``l1d_sync`` on both sides, carries the settings into
the ``clk`` domain and the counter into the ring domain. The ring side takes
the counter and raises the acknowledge at the edge where it first sees the
request, and the ``clk`` side takes the settings, and drops the request, only
after it has seen the acknowledge, so each side waits for the other and no
ratio of the two clocks loses a transfer. The counter's payload register has
no reset and loads only at the edge that raises the request, which comes from
the second edge after ``rst_n``, so no reset changes it under a request that
the ring side still sees. The ``clk`` side stages the settings and keeps them
only if the acknowledge is still up two edges later, because a ring reset
clears the settings payload together with the acknowledge. A reset on either
side therefore never leaves a mix of old and new bits, and it returns the
handshake to idle so that the transfer is repeated. Every path between ``clk`` and ``ring_clk`` goes through these
synchronizers and is bounded at 8.70 ns with ``set_max_delay``, so that a
payload settles well before the far side samples it.

Each reset is asserted asynchronously and released through a two-flop
``l1d_reset_sync`` in its own domain. In ``scan_mode`` the synchronizer is
bypassed so that the reset pin is controllable. After ``rst_n`` a sweep writes
every set of the three tag arrays invalid in 256 cycles, and no ready rises
until it ends. Both resets must be at least 160 ns long, and the interface
document gives the reasons.

Test
----

Every flip-flop is a scan flip-flop in one of eight chains, balanced within
5%. The ``ring_clk`` flip-flops end chain 7 behind a lockup latch. In scan
shift both clocks run at 40 ns from the same tester edge, with ``scan_en`` and
``scan_mode`` held at 1 by case analysis. In functional mode both are 0.
``scan_en`` gets its own buffer tree.

Clock gating
------------

Each clock gate is an ``l1d_clock_gate`` around sg13g2_slgcp_1, with its test
enable on ``scan_en``, so every gated register shifts in scan. The rule is
this: every group of 16 or more flip-flops that loads together on one enable
held in under a tenth of the workload's cycles has a gate of its own. At the
typical corner a scan flip-flop draws about 4.7 uW when it is clocked in every
cycle and a gate about 2 uW, so a group of 16 at a duty of a tenth saves about
65 uW. A few busier groups are gated too, where the saving is larger. The
enable of each gate is exactly the load condition of its registers, or a
condition that loads them only where their value is not read, as given below.

The store data and the AXI read data are held at zero between transfers
(``st_req_data`` while ``st_req_valid`` is low, ``axi_rdata`` while ``axi_rvalid``
is low). Those buses reach 1,280 gated registers' data pins, and a gated
flip-flop still draws about as much for a D toggle in every cycle as for a
clock pulse. The interface lets both buses change between transfers.

The table gives the gates with the enable duty that sign-off's workload run
measured on the routed netlist of release 1.2 (runs/clock_gating.rst).

=====================  ===================================  =====  ==========  ==========================================
unit                   registers                            gates  flip-flops  enable (duty)
=====================  ===================================  =====  ==========  ==========================================
fill buffer            dwords of each entry                 12     768         beat to that dword or store merge (1.0-1.2%)
fill buffer            entry address                        3      111         entry allocated (1.0-1.2%)
fill buffer            entry translation                    3      60          MMU answer for that entry (1.0-1.2%)
fill buffer            MMU answer                           1      22          ``mmu_rsp_valid`` (3.2%)
fill buffer            AR address                           1      37          address load (3.1%)
fill buffer            answer data                          1      64          either pipe's ``answer_valid`` (4.6%)
fill buffer            way tags, sequencer PPN and tag      3      88          tag capture, search start, decision (3.1-9.4%)
store buffer           entries                              8      872         push to that entry (0.1%)
store buffer           head copy                            1      109         head load (1.1%)
store buffer           age matrix                           1      64          push (1.1%)
store buffer           forwarding data and mask             1      144         buffer not empty, or empty for one cycle (28%)
store buffer           error                                1      34          store error (0.1%)
load pipe (each)       second skid entry                    1      41          load into the second entry (2.6-2.7%)
load pipe (each)       miss-slot address                    4      164         slot takes a load (0.4-0.7%)
load pipe (each)       miss-slot ages                       1      32          store leaves or slot takes a load (3.4%)
load pipe (each)       candidate address                    1      44          a slot ready for C1 (6.0-6.2%)
load pipe (each)       C3 data and response                 2      141         C3 capture, response (24-26%)
read banks             held ways                            2      256         capture (24-27%)
array controller       LRU bits, 16 sets a gate             16     256         write to one of its sets (0-8.5%)
snoop                  request                              1      31          AC transfer (3.5%)
snoop                  data buffer                          1      256         buffer write (4.1%)
write-back buffer      data pairs                           4      512         pair write (0-0.1%)
write-back buffer      line and error addresses             4      108         reserve, write error (0-0.1%)
write-back buffer      AW address, snoop and W registers    3      163         their loads (0-0.4%)
=====================  ===================================  =====  ==========  ==========================================

The candidate address is read only behind ``candidate_valid``, which follows
its enable, and the answer data only in the cycle after ``answer_valid``. The
forwarding registers hold zero whenever the buffer has been empty for a cycle.
Every other gated register loads exactly when its ungated form did.

These groups of 16 or more flip-flops stay on the free clock:

============================================  ==========  =====================================================
registers                                     flip-flops  why
============================================  ==========  =====================================================
each pipe's C2 and C3 address, ASID and age   90          loaded in every cycle, read whenever a load moves
each pipe's skid head                         41          loads with most accepted loads (at least 22% of cycles)
fill buffer MMU request                       32          loads whenever no request is pending; the port then
                                                          shows the next entry's page
``u_ring_sync`` counter and payload           64          clock-domain crossing, kept on the free clock
``u_ring`` shift and counter copy             69          ``ring_clk`` side of the crossing
============================================  ==========  =====================================================

The ring's registers on both sides of the crossing are not gated, so that the
synchronizers and the payload registers run on an ungated clock.

Floorplan
---------

Utilization is standard-cell area plus macro area over core area, measured by
the project's own script on the routed layout. The target is 52%.

=================================  ==================  =====  ============
macro                              size (um)           count  area (um2)
=================================  ==================  =====  ============
RM_IHPSG13_1P_512x64_c2_bm_bist    784.48 by 191.34    4      600,410
RM_IHPSG13_1P_256x64_c2_bm_bist    784.48 by 118.78    2      186,361
RM_IHPSG13_1P_256x48_c2_bm_bist    596.48 by 118.78    1      70,850
total                                                  7      857,621
=================================  ==================  =====  ============

The first estimate was about 620,000 um2 of cells after scan, the clock tree
and repair. At 52% that needs (857,621 + 620,000) / 0.52 = 2.84 mm2, about
2,130 by 1,335 um at 1.6:1, and the first layouts used that outline. The
routed layouts of the full RTL with four fill entries held about 710,000 um2 of
cells, and the outline was grown to 3.03 mm2 (runs/outline_growth.rst). With
NUM_FILL set to 3 (runs/num_fill.rst) the routed cell area fell to about
657,000 um2, so the outline was fixed at RTL freeze at
(857,621 + 657,000) / 0.52 = 2.91 mm2. Snapped to the placement grid the core
is 4,498 sites by 357 rows, 2,159.04 by 1,349.46 um (2,913,538 um2, aspect
1.60). The die adds 21 sites and 3 rows on each side, which are whole numbers
of routing tracks too, so the die is 2,179.20 by 1,372.14 um (2.990 mm2). The
release run measured 683,187 um2 of cells on the routed layout, which gives a
utilization of 52.9% (runs/release.rst).

Macro placement
~~~~~~~~~~~~~~~

Every macro has its pins along one long edge, so the macros stand in pairs
that face a logic channel of 110 um. The lower macro of a pair is mirrored
about the x axis, and the upper one is not. Two stacks stand against the north
edge of the core, 64.80 um in from its west and east edges. The stacks take
2 x 784.48 um of the width, which leaves a spine of 2,159.04 - 2 x 64.80 -
2 x 784.48 = 460.48 um between them. When the outline grew, the extra width
went to the margins beside the stacks rather than to the spine, because that
placed with better slack and less congestion (runs/outline_growth.rst). A halo of 10 um keeps
cells off every macro edge.

The table gives the lower-left corners in the die's coordinates, in um.

====================  ==========  ==========  ===========  ==========================
macro                 x           y           orientation  pins face
====================  ==========  ==========  ===========  ==========================
even data, way 0      74.88       510.56      MX           north, even data channel
even data, way 1      74.88       811.90      R0           south, even data channel
tag copy, pipe 0      74.88       1,013.24    MX           north, tag channel
tag copy, pipe 1      74.88       1,242.02    R0           south, tag channel
odd data, way 0       1,319.84    510.56      MX           north, odd data channel
odd data, way 1       1,319.84    811.90      R0           south, odd data channel
physical tags         1,319.84    1,242.02    R0           south, physical-tag channel
====================  ==========  ==========  ===========  ==========================

The west stack is built down from the north edge: the tag pair with its
channel (2 x 118.78 + 110 = 347.56 um), one halo of 10 um between the backs of
the two pairs, where no pins are, and the even data pair with its channel
(2 x 191.34 + 110 = 492.68 um). That is 850.24 um, so the south band below the
stacks is 1,349.46 - 850.24 = 499.22 um deep. The odd data pair stands level
with the even one. The physical tags stand against the north edge at the spine
end of the east stack, so their channel runs 238.78 um from the odd pair's
back up to them and opens into the spine next to the snoop's S3 logic.

The south band holds the port registers, the pipes, the store buffer, the fill
and write-back buffers and the snoop unit, each near its pins. Metal1 to Metal4
are blocked over the macros, so every bus into a channel runs up the spine on
Metal2 and Metal4 and along the channel on Metal3 and Metal5.

Channel and spine widths
~~~~~~~~~~~~~~~~~~~~~~~~

A channel of 110 um holds 2 x 110 / 0.42 = 524 horizontal tracks on Metal3 and
Metal5. The busiest, the even data channel, carries the address, write data and
mask (about 140 wires shared by the pair) in and the way-selected read data
(64) out, about 40% of its tracks at the mouth. Between the halos it has
784.48 x 90 = 70,600 um2 for cells. The read bank (about 2,000 cells, some
38,000 um2) and one delay cell on each of the two macros' 274 inputs (16.3 um2
each) fill about 60% of it. The tag channel carries fewer wires, and the
physical-tag channel is more than twice as wide.

Every wire between a data channel and the rest of the block leaves by its
spine-side mouth, so the last 200 um of each data channel has no rows and a
placement blockage: no cell adds wires of its own there, and no rail via under
a TopMetal1 stripe takes a horizontal track. Global placement also holds the
rest of each data channel to 30% density, which leaves the read bank and the
drivers of the macros' inputs there and keeps out logic that would otherwise
spread into the channel from the spine, such as the fill buffer's address
registers and compares; the caps are taken away before detailed placement,
which treats every blockage as closed. On the layouts of runs/layout_recovery.rst
the even data channel held 1,639 cells and 665 nets crossed its edge; with the
cut rows and the cap it holds 699 and 488 cross (runs/channel_mouth_rows.rst).

The spine holds 2 x 460.48 / 0.48 = 1,918 upright tracks on Metal2 and Metal4.
The buses of the five far macros and the two read-data returns need about 700
of them, which leaves room for the repeaters, hold cells and the parity
multiplexer at its base.

Pins
~~~~

The wide pins sit on the south edge on Metal2 and Metal4, about 1.5 um apart,
from west to east in the order of the core's and the interconnect's ports.

=======================================  =====  ================  ==========
group                                    pins   x (um)            pitch (um)
=======================================  =====  ================  ==========
``ld0_``, ``ld1_``, ``st_``, ``mmu_``,   438    40 to 700         1.51
``clk``, ``rst_n``
``axi_`` (AR, R, AW, W, B)               271    730 to 1,140      1.52
``ace_`` (AC, CR, CD)                    115    1,180 to 1,355    1.54
free for the moved ACE pins              0      1,355 to 2,180
=======================================  =====  ================  ==========

Positions are pin centres along the die's south edge, measured from its
south-west corner, and each pin sits on a routing track. The stretch east of
the ACE pins stays free, because the ECO revision moves them 600 um east, to
about 1,780 to 1,955 um, in the same order. The ACE port registers are kept in
a region from x = 1,480 to 1,655 um and up to 80 um above the core's south
edge, midway between the base and the moved pin positions, so that neither
revision has a long path. The ring pins (7) and the scan pins (18) sit on
Metal3 on the west edge, from 40 to 130 um above the die's south edge.

Clocking
--------

==============  ===========  ==============================  =====================
clock           port         functional (``func``)           scan shift (``shift``)
==============  ===========  ==============================  =====================
``clk``         clk          8.70 ns                         40.0 ns
``ring_clk``    ring_clk     40.0 ns, asynchronous to clk    40.0 ns, same tester
                                                             edge as clk
==============  ===========  ==============================  =====================

Setup uncertainty is 0.25 ns and hold uncertainty 0.05 ns for every clock in
every mode. The ``clk`` pin feeds a trunk to the centre of the registers, with
leaves of fanout 8 at most. Skew must stay within 0.6 ns and insertion delay
within 2.7 ns, counted by the project's own script over every clock pin, the
SRAM clock pins included. The registers are therefore held within 0.3 ns of
their mean.

The SRAM clock pins are scheduled at most 0.2 ns ahead of the registers'
mean. That gives setup back on every macro read, and it stays inside the
registers' own spread, so it adds nothing to the skew. A larger lead would
itself become skew on every path from a register into a macro.

Hold on the macros' address, data and mask pins is about 1.05 ns at slow.
With 0.05 ns of uncertainty and about 0.4 ns of clock to output in the
launching flip-flop, about 0.7 ns must be added on each of the 924 inputs
(548 on the data macros, 272 on the tag copies and 104 on the physical tags).
One sg13g2_dlygate4sd3_1 gives 0.54 to 0.71 ns at slow for light loads. The
lead helps by up to 0.2 ns and the registers' spread can take 0.3 ns from it,
so the repair sizes each input from the routed timing. The count is measured
in runs/.

Power
-----

Signals route on Metal1 to Metal5, and TopMetal1 and TopMetal2 carry power.
The grid has Metal1 rails along the rows, TopMetal1 stripes upright and
TopMetal2 stripes across, at a 100 um pitch for each rail. The TopMetal2
stripes are 5 um wide. The TopMetal1 stripes are 2.2 um wide: the via stack
from each rail up to a stripe is as wide as the stripe on Metal2 to Metal5, and
one at every row closes the upright tracks under it, which at 5 um left a gcell
column under a stripe 5 of its 20 upright tracks (runs/channel_mouth_rows.rst).
2.2 um is the narrowest width at which the SRAM straps' TopVia1 to the stripes
could still be built. The
TopMetal2 stripes run to the die edges and are the block's supply pins, so the
block has no power ring. Over each SRAM, Metal5 straps 2 um wide at a 40 um
pitch cross the macro's upright Metal4 supply pins and join them to TopMetal1.

Static IR drop must stay within 3% on each rail, which is 36 mV at the typical
supply of 1.20 V. A first estimate on a placed trial, with default activity and
no clock tree, gave about 62 mW and a worst drop near 1% on each rail, so the
first grid is kept. The drop at the workload's activity is measured in runs/.

Timing budgets
--------------

The table gives the setup budget of the main paths at the slow corner, with
5% on-chip variation on the macros. Every row uses 0.40 ns of setup, 0.25 ns of
uncertainty and 0.10 ns for on-chip variation of the clock, 0.75 ns in all,
against the 8.70 ns period. The macro rows count the full 0.2 ns lead of the
SRAM clock.

==================================  ========  ============  =====  ======  ======
path                                launch    logic, wire   fixed  lead    slack
==================================  ========  ============  =====  ======  ======
data macro read to read-bank        6.83      0             0.75   -0.20   1.32
register
virtual-tag read, 27-bit compare,   5.56      0.80          0.75   -0.20   1.79
hit register
snoop S3: physical-tag read,        5.62      1.67          0.75   -0.20   0.86
compare, wire, race-tracker merge
C1 address to the far tag copy      0.45      3.20          0.75   0.20    4.10
C1 forwarding compare and select    0.45      3.00          0.75   0       4.50
C3 way select, parity multiplexer,  0.45      4.50          0.75   0       3.00
merge, route to the south band
==================================  ========  ============  =====  ======  ======

The launch column is the derated clock to output of the macro (6.50, 5.30 and
5.35 ns times 1.05, at the slew and load expected beside each macro) or of a
flip-flop. In the S3 row the logic is a 0.74 ns compare, 0.40 ns of wire along
the physical-tag channel and a 0.53 ns merge, and the merge sits beside the
channel's mouth. S3 is the tightest path. A smaller lead takes the difference
off the first three rows, and with no lead S3 keeps 0.66 ns. In the C1 address
row the lead works against the path, and the logic includes about 1.7 mm of
wire up the spine and along the tag channel and the 0.7 ns hold delay. The
rows with a budget rather than a sum (C1 forwarding and C3) are limits that
the placed timing must meet.

Port delays count from the mean clock arrival at the block's registers, so the
insertion delay does not come off them. A register's offset from the mean (up
to 0.3 ns) does.

=====================================  ==============  ==========  ==================
ports                                  base            final       left at final
=====================================  ==============  ==========  ==================
core side (``ld``, ``st``, ``mmu``)    3.5 ns          4.35 ns     4.10 ns
AXI4 and ACE                           3.5 ns          4.75 ns     3.70 ns
ring (40% of 40 ns)                    16 ns           16 ns       23.75 ns
scan in ``func`` (40% of 8.70 ns)      3.48 ns         3.48 ns     4.97 ns
every port in ``shift`` (40% of 40)    16 ns           16 ns       23.75 ns
=====================================  ==============  ==========  ==================

The figures left are the period less the port delay and the setup
uncertainty, on both inputs and outputs. On an input they pay for the wire and
the accept enable into the first register, and on an output for the clock to
output and the wire to the pin. The measured slack of every row is in runs/.

Layout repair
-------------

Every layout stage times the functional mode with scan held off, as sign-off
does, and switches to scan shift for its hold repair. The reset deassertion is
therefore timed from each synchronizer to every register, and the reset
bypass, which only scan mode selects, is timed in no stage.

**High-fanout nets.** ``scan_en`` reaches 5,785 scan pins (5,748 flip-flops and
37 clock gates), the synchronized core reset 5,628 RESET_B pins and the ring
reset 118. Each gets a buffer tree after a first placement by wire length,
before the timed placement (``build_fanout_tree`` in ``flow/common.tcl``). Every
cell's fanout limit of 8 sets the groups, so a tree needs ceil(n/8) leaves (a
few more, since each channel and band is grouped on its own) and one level more
for every factor of 8:

============  ======  ================================================  =====
net           pins    buffers by level, from the loads up               cells
============  ======  ================================================  =====
scan_en       5,785   726 buf_2, 91 buf_4, 12 buf_8, 2 buf_8, 1 buf_16  832
core reset    5,628   706 buf_2, 89 buf_4, 12 buf_8, 2 buf_8, 1 buf_16  810
ring reset    118     15 buf_2, 2 buf_4, 1 buf_16                       18
============  ======  ================================================  =====

Loads are grouped by place, each cut across the longer side of the group, so
a leaf drives eight neighbouring registers. A leaf takes only loads that have
the same macros directly above and below them, that is loads in one channel or
band, because loads on two sides of a macro are joined only round it. Eight registers and their nearest
neighbours span about 57 um (75 um at the 95th percentile), so a leaf carries
8 x 4.8 fF of pins and about 15 fF of wire, which a buf_2 drives well inside
the 2.0 ns slew limit below. Each level up spans about 2.8 times the wire of
the one below, which sets buf_4 at the second level and buf_8 above it; the
root, beside the driver, is a buf_16. The reset deassertion has the 8.70 ns
period from its synchronizer, less 0.25 ns of uncertainty and the registers'
recovery time (0.58 ns at slow). On the routed base of release 1.1, timed on
sign-off's slow extraction, the five levels take 2.30 ns from the bypass
multiplexer to the farthest RESET_B pin (0.85 ns of it in a loaded buf_2 leaf),
and the worst recovery check keeps 4.92 ns.
``scan_en`` is held constant in both modes, so its tree only has to meet the
slew, load and fanout limits. The trees' cells and nets are ``dont_touch``, so
no later repair rebuilds them.

**Margins.** The stages after placement estimate wires with values fitted to
sign-off's extraction (``flow/rc_calibration.tcl``, runs/rc_correlation.rst).
What is left sets the margins:

- Setup is repaired to 0.25 ns, the 99th percentile of the global-route slack
  over sign-off's on the endpoints within 2 ns of failing.
- The SRAM inputs are held to 0.53 ns, their own 0.595 ns less 11%, which
  covers the 0.065 ns that detailed routing added at most over the global
  route's estimate.
- Every other net is held to 2.0 ns (2.25 ns less the same 11%), the cells'
  2.5 ns limit over 1.25, the 99th percentile of sign-off's slew over the
  estimate on long nets.

**Clock tree.** Leaves drive 8 sinks at most, the fanout limit, within a
diameter of 250 um, the only diameter at which the builder fills its leaves up
to that limit (runs/clock_tree_settings.rst). The builder gets no skew to spend
on data paths, so the tree is balanced on every placement.

**Routing.** The global router keeps 0.5 of Metal2, 0.2 of Metal3, 0.1 of
Metal4 and 0.05 of Metal5 for the detailed router, and the timed placement
reads the routes against the same reservations. With the channel mouths kept
for their wires and the narrow TopMetal1 stripes, global routing ends with 5
gcell edges over their adjusted capacity, by 1 or 2 tracks, all at the foot of
the spine beside the lower data macros (runs/channel_mouth_rows.rst); the
target of none is still open.

Spare cells
-----------

The base layout carries spare cells, so that a late change of function can be
made in the metal and via layers alone. A group holds what small fixes need,
in the smallest size of each cell, so that a group fits in any gap between the
logic (51 um of row):

=====================  ======================  =====
cell                   kind                    count
=====================  ======================  =====
``sg13g2_inv_1``       inverter                2
``sg13g2_buf_1``       buffer                  1
``sg13g2_nand2_1``     NAND2                   1
``sg13g2_nor2_1``      NOR2                    1
``sg13g2_and2_1``      AND2                    1
``sg13g2_or2_1``       OR2                     1
``sg13g2_a21oi_1``     AOI21                   1
``sg13g2_o21ai_1``     OAI21                   1
``sg13g2_mux2_1``      MUX2                    1
``sg13g2_xor2_1``      XOR2                    1
``sg13g2_sdfrbp_1``    scan flip-flop          1
``sg13g2_tielo``       tie low                 3
=====================  ======================  =====

The 23 inputs (the flip-flop's D pin among them) take the three tie cells, at
most eight inputs to a tie. The logic cells' outputs are left open, and the
logic cells, ties and tie nets are ``dont_touch``. The flip-flop is a register
like the others: ``clk`` from the ungated tree, reset from the synchronized
``rst_n`` and scan enable from ``scan_en``. Its Q is open but for the scan
chain.

Groups stand on a square grid of 200 um over the core, one at each point whose
window of 60 um to each side holds rows enough for a group, counting only row
stretches outside the macros and their halos, the channel mouths and the ring
fence that are long enough for the flip-flop. Of the 77 points, 63 have room,
so 63 groups (945 cells) are placed. That is 2.6% of the 36,700 standard cells
as placed, and the pitch and the count are chosen together: a pitch of 100 um
would need about 250 groups (10% of the cells), and 300 um would leave a
change up to 420 um from the nearest group.

A logic cone is at most 100 um from a grid point in x and in y, and the group
stands within 60 um of its point, so a spare is at most 320 um from the cone
that it joins, and a change adds up to 640 um of wire, out and back. At slow,
an AND2 of size 1 driving 320 um (71 fF) takes 0.49 ns against 0.19 ns
unloaded, and 320 um more on the driver of its input costs about as much. A
change therefore fits in metal where its path has about 0.9 ns of slack, and
the base's worst path has 0.75 ns, so a change on the few worst paths needs
the nearest group or a faster path. The spare cells take 12,117 um2, 0.4% of
the core, and utilization is 52.4% (floorplan band 50 to 54%).

``flow/spares.tcl`` places the groups after the wire-length placement and
before the trees of ``scan_en`` and the resets, the scan stitch and the clock
tree, so those trees and the eight chains include the spare flip-flops and no
leaf gets a ninth load. The groups are fixed. A later placement works around
them. Until detailed routing is done, each open output keeps its top 0.6 um
clear on Metal2, and Metal3 within 1 um to each side, because the router
would otherwise run other nets over an output that no net uses, and a later
change could not reach it (``SPARE_PIN_*`` in ``flow/settings.mk``). The ECO
stages keep the same clearances. Instances are named
``spare_rRR_cCC_KIND_N`` after the grid row and column, and the floorplan
check, the cell count and the breakdown count them apart.

Cell estimate
-------------

====================================  ===============
part                                  estimated cells
====================================  ===============
``l1d_load_pipe`` (two)               5,000
``l1d_read_bank`` (two)               2,000
``l1d_store_buffer``                  5,000
``l1d_fill_buffer``, four entries     6,000
``l1d_writeback_buffer``              2,600
``l1d_snoop``                         1,800
``l1d_race_tracker``                  700
``l1d_array_ctrl``                    4,000
``l1d_ring``, ``l1d_ring_sync``       500
wrappers                              100
port registers and glue               2,300
clock tree leaves (fanout 8 at most)  550
hold delay cells on macro inputs      924
ties for BIST and A_DLY pins          121
port buffers                          810
total as placed                       about 32,400
====================================  ===============

``NUM_FILL`` sets the number of fill entries (4 planned, 3 to 6 accepted), and
each entry costs about 1,200 cells. The requirement counts cells as placed, so
the cells are counted at the first synthesis and at the first placement.
``NUM_FILL`` is then set once, to the value whose placed count, with the tree
and hold cells estimated, comes nearest 30,000. The placed count is above
30,000 at every value (runs/num_fill.rst), so ``NUM_FILL`` is 3.

ECO revision
------------

After netlist freeze the base revision is signed off at the base budgets. The
ECO revision is a script on the base's routed database (``make eco``, stages
in ``flow/eco_*.tcl``), and the base's RTL and scripts stay as they are. It
makes these changes, and no others:

- The 115 ACE pins move 600 um east along the south edge, in their order and
  on their layers and tracks (``constraints/l1d_eco_pins.txt``, stretch 1,780
  to 1,955 um), and their port buffers move with them. The port registers
  already stand midway between both positions, in a fence placed at the
  floorplan for that reason, so no register moves.
- The functional constraints of the ECO (``constraints/l1d_eco_func.sdc``)
  give the final budgets: 4.35 ns on the core side and 4.75 ns on AXI4 and
  ACE, inputs and outputs. Ring and scan ports and the shift mode keep the
  base's constraints.
- Misses are repaired by sizing and buffering only. The clock tree's cells and
  nets are ``dont_touch``, the macros stay fixed, and every unchanged cell is
  locked through detailed placement, so only new and resized cells move.
  Changed nets lose their wires and are routed again incrementally, and
  antenna repair and fill follow.
- While the router works, every clock net's wires are held as special wiring,
  which it never moves, and the free tracks within 1 um of the clock wires
  near the changed nets are obstructed on each wire's layer. A new run of
  1 um or more within 1 um of a clock wire is obstructed in turn and its net
  routed again. New wires therefore add no coupling to the frozen tree
  (runs/eco_clock_tree.rst).

Repair reads its own extraction with the technology LEF's via resistance and
sign-off's capacitance factors (1.12 at slow, 0.88 at fast), because the
flow's nominal extraction read the worst path 0.16 ns better than sign-off
(runs/eco_extraction.rst). It aims at 0.15 ns of setup slack. The project's
disturbance check (``scripts/check_disturbance.py``) counts the instances
added, resized, moved or removed against the base's routed layout, filler
cells apart, and fails above 4% of the base's instances. Sign-off's
``[frozen]`` table in ``signoff/l1d_eco.toml`` holds the clock tree, the logic
(sizes, buffers, inverter pairs, cloned gates and swapped pins only), the
ports, the pin order and the outline to the base's routed layout, and the
project's clock tree check holds every sink's arrival within 10 ps of the
base's, and its clock wire check (``scripts/check_clock_wires.py``) every
clock net's connections, rule and wires to the base's. The ECO's sign-off configuration includes its own targets
(``signoff/l1d_eco.targets.toml``, the final budgets) ahead of the locked
limits, so that its port entries bind first.

The result is proved equal to the frozen RTL, state-matched and cone by cone,
with the macros as black boxes and cut points in large cones, as the next
section describes.

Equivalence of the ECO revision
-------------------------------

``make eco-equivalence`` proves the ECO netlist (``build/l1d_eco/6_final.v``)
equal to the frozen RTL in two steps, following "The PowerPC Logic
Verification Methodology", sections "Formal Verification Using Boolean
Comparison" and "RLM Verification". It fails on any cone that is not proved,
and a cone that the equivalence tool leaves undecided counts as not proved.

The first step compares the routed netlist with the synthesized netlist of the
frozen RTL, state-matched and cone by cone. Every register is paired with the
register of the same name, and the cone of each register input, each output
and each SRAM input pin is compared on its own, with the paired registers as
common inputs. The seven SRAM macros behind the ``l1d_sram_*`` wrappers are
black boxes, so their input pins are compared as outputs of the cones and
their outputs are common inputs. A cone of more than 1,000 cells is cut at
instance pins that both netlists share. Each cut pin is compared as an output,
and the cells behind it read it as a common input. A cut point that does not
hold is dropped and the step is run again, so a pass never rests on an
unproved cut point.

The second step compares the unedited routed netlist with the RTL as a whole.
It lets the values that the RTL leaves open (reads past the end of the
three-entry fill buffer arrays) take any value, which the register pairing of
the first step cannot do. It runs only after every cone of the first step is
proved.

Both steps hold ``scan_en`` and ``scan_mode`` at 0, as in functional mode, and
leave ``scan_out`` out. The lockup latch in chain 7 has no partner in the
synthesized netlist. It only feeds the scan data pin of the next flip-flop,
which ``scan_en`` deselects, so the first step passes it through as a wire.
Glitches on clocks and resets are not checked. The crossings between ``clk``
and ``ring_clk`` are left to the sign-off's crossings check.

Spare cells have no partner in the synthesized netlist, so the proof first
finds the cells that follow the spare naming (``spare_rRR_cCC_KIND_N``, of the
kinds and cells in ``SPARE_GROUP``, and their tie cells) and follows each
output through buffers, inverters and the lockup latch. A spare whose outputs
reach only open nets and the scan data pins of flip-flops whose scan enable
comes from ``scan_en`` is left out of both steps, and a left-out flip-flop's
output is driven from its scan data input, so the chain stays whole. A tie
cell is left out when only left-out spares read it. A spare that drives
anything else is in use, like the AND2 of the metal-only change, and is proved
as ordinary logic, as is a ``spare_`` cell that does not follow the naming.
Where a spare still has every input on a tie net but drives logic, the proof
stops with exit 1 before any comparison and names the cell and the pin that it
reaches. The summary gives how many spares were left out and how many of them
are flip-flops, and the log names every spare in use.

``make metal-equivalence`` and ``make eco-metal-equivalence`` run the same
proof on the routed netlists of ``l1d_metal`` and ``l1d_eco_metal``, against
the synthesized netlist of the patched RTL that ``build/l1d_metal/design.json``
lists. That synthesis names its gates apart from the base's, so a cut point is
only taken where the cell of the same name in the routed netlist is fed by the
same registers, ports and SRAM pins. On the metal levels this can leave no cut
point, and the large cones are then proved whole.

The figures below are from ``make eco-equivalence`` on the ECO's routed
netlist of release 1.3 (layouts of e736dde, RTL frozen at 6e9e2c2), and from
``make metal-equivalence`` on ``l1d_metal``.

=============================  ==============================  ==============================
item                           ``l1d_eco``                     ``l1d_metal``
=============================  ==============================  ==============================
registers paired by name       5,834 of 5,834                  5,834 of 5,834
black boxes                    7 (four 512x64 data, two        the same
                               256x64 virtual tag, one
                               256x48 physical tag)
cut points                     5 (largest cone 1,528 cells)    0 (largest cone 1,578 cells,
                                                               proved whole)
cones proved                   19,898 of 19,898                19,893 of 19,893
not proved                     0                               0
against the RTL as a whole     proved, 2,646 points            proved, 2,646 points
spare cells left out           945 of 945 (63 flip-flops)      944 of 945, the AND2 in use
filler cells left out          101,783                         101,784
run time                       about 15 s on two cores         about 15 s on two cores
=============================  ==============================  ==============================

A copy of the netlist with one AND2 cell turned into an OR2
(``tests/cases/equivalence``) fails 26 cones, the next state of
``u_fill_buffer.seq_tag``, in the first step.

Metal-only change
-----------------

The snoop-hit counter of the register ring counts only the hits of
invalidating snoops (ReadUnique, CleanInvalid, MakeInvalid), which take a line
away from the core, and no longer the hits of sharing snoops. In the RTL this
is one more term in the next state of ``snoop_hit`` in ``l1d_snoop``: the
registered ``invalidate``, which is loaded at the AC transfer and stable until
the response. One register's input changes, and the counter is untouched. The
frozen RTL, its testbench and its model stay as they are, and the change is a
patch (``eco/snoop_count.patch``) that make applies to a copy.

The change is made on both revisions' routed databases, which gives two more
levels:

=================  ==================  ==========================  ============
level              start               budgets                     function
=================  ==================  ==========================  ============
``l1d``            (built)             base                        frozen RTL
``l1d_eco``        ``l1d`` routed      final, ACE pins moved       frozen RTL
``l1d_metal``      ``l1d`` routed      base                        patched RTL
``l1d_eco_metal``  ``l1d_eco`` routed  final, ACE pins moved       patched RTL
=================  ==================  ==========================  ============

The stage (``flow/metal.tcl``, ``make metal``) edits the netlist. Two
syntheses name their gates apart, so copying resynthesized cones would change
far more than one input. It finds the register and follows its D pin back
through repair buffers that carry the next state alone, since those drive the
long wire to the register (1.4 mm here, from the snoop unit to the ring's
counter). The unused AND2 nearest the driver, the first buffer and
``invalidate`` together goes in front of the first buffer, fed from the
next-state logic and from ``invalidate``, and its tie connections are cut.
No cell is added, removed, moved or resized, fillers included. The five
changed nets alone are routed. Every other signal net and every clock net is
held as special wiring while the router works, the free tracks beside the
clock wires near the changed nets are obstructed as in the ECO stages, and the
stage stops if a held wire or a cell differs afterwards. The synthesized
patched RTL is only the netlist that equivalence compares with.

Each metal level's sign-off keeps its start's base layers, clock tree, ports,
pin order and outline, and the top metals and their vias (``[frozen]`` in
``signoff/l1d_metal.toml`` and ``signoff/l1d_eco_metal.toml``), and meets
every limit of its start's budgets. The project's checks hold it to its start:
wires may differ only on nets whose connections differ
(``scripts/check_metal_change.py``, which also lists the masks), every clock
wire and every clock sink within 10 ps, the cone-by-cone proof against the
patched RTL, scan shift through every chain, and the four-state run of the
patched testbench. The two metal levels are the ones handed to the top level.
Their starts stay buildable as the reference of the base layers.

Speed grade 130 MHz
-------------------

A faster part of the controller runs its cores and interconnect at 130 MHz
(7.69 ns) and takes the same block in the same cluster slot. Its level,
``l1d_130``, has the function of ``l1d_metal`` and ``l1d_eco_metal`` (the
frozen RTL with the snoop-hit counter change), the same die and macro places,
the ACE pins where the ECO revision moved them and the same pin-order file. It
is laid out from synthesis at 7.69 ns, so its placement, clock tree and repair
are its own. Make builds it with ``LEVEL=l1d_130`` from its own copy of the
RTL, reference model, testbench and pipeline model, to which
``eco/snoop_count.patch`` and then ``eco/snoop_split.patch`` are applied; the
frozen files and the four 115 MHz levels' inputs stay as they are.

**Floor.** The data macro read sets the clock. At the slow corner the macro
gives 6.50 ns from clock to output at its characterized load, 6.83 ns with the
5% derate. With 0.40 ns of register setup, 0.25 ns of uncertainty and 0.10 ns
of clock on-chip variation, less a 0.20 ns lead of the macro clock, a read
needs 7.38 ns with no wire. At 7.69 ns that leaves 0.31 ns for the wire from
the DOUT pins to the read-bank registers, and at 7.50 ns (133 MHz) only
0.12 ns. The load path can take no extra stage, because a load hit already
returns in the bound of 4 cycles.

**Budgets at 7.69 ns.** The top level runs its paths at the same clock, so
each interface keeps its share of the period from the final budgets:

=====================================  =========================  ==========  ===============
ports                                  share of the period        budget      left at 7.69 ns
=====================================  =========================  ==========  ===============
core side (``ld``, ``st``, ``mmu``)    50% (4.35 of 8.70 ns)      3.85 ns     3.59 ns
AXI4 and ACE                           54.6% (4.75 of 8.70 ns)    4.20 ns     3.24 ns
ring (40% of 40 ns)                    as at 115 MHz              16 ns       23.75 ns
scan in ``func`` (40% of 7.69 ns)      as at 115 MHz              3.08 ns     4.36 ns
every port in ``shift`` (40% of 40)    as at 115 MHz              16 ns       23.75 ns
=====================================  =========================  ==========  ===============

Crossings between ``clk`` and ``ring_clk`` and the reset inputs are bounded
at 7.69 ns (``constraints/l1d_130_func.sdc``). Uncertainty, derates, skew
(0.6 ns), insertion delay (2.7 ns), IR drop (3% per rail), the signal layers
and the spare grid are as at 115 MHz.

The ECO revision's routed layout of release 1.3 was timed at 7.69 ns with
these budgets before this level was laid out (``runs/speed_grade_trial.rst``).
Each main path, the slack that the trial measured on it and the answer:

===================================  ================  ==========================================
path                                 trial slack (ns)  answer
===================================  ================  ==========================================
data macro read to read-bank         -0.048            each read-bank register in front of its
register                                               pin, in a strip through the mouth; the
                                                       macro clock leads by 0.15 to 0.25 ns
virtual-tag read, compare, hit       +0.004            macro clock lead
register
snoop S3: physical-tag read,         -0.140            split into S3 (raw colour-1 tags
compare, race-tracker merge                            registered) and S4 (compare, tracker)
S2 colour-0 compare                  -0.041            macro clock lead
fill's physical-tag search           -0.065            macro clock lead
C3 way select, merge, response       -0.004            sizing of two weak drivers (repair)
C1 forwarding compare and select     +0.697            none needed
AXI4 and ACE input to first          -0.412            port registers beside the moved pins,
register                                               fenced there
core-side input to first register    -0.378            placement at 7.69 ns
clock-gate enables from inputs       -0.300            placement and sizing at 7.69 ns
hold, every class at fast            +0.062            as at 115 MHz
===================================  ================  ==========================================

**Data read, by class of bit.** The 64 DOUT pins stand 11.24 um apart along
each data macro's edge that faces its channel. On the east pair 17 of them
lie beside the last 200 um of the channel, the mouth, which has no rows, and
on the west pair 12. In release 1.3 the registers of those bits stood up to
189 um away. The SRAM's Liberty gives the clock to output at the slow corner
for a clock slew of 0.06 ns:

==============================  ========================  =================  ==============
bit                             register                  load on DOUT       clock to DOUT,
                                                                             derated
==============================  ========================  =================  ==============
in the channel                  in the strip, at the pin  about 8 fF         6.78 ns
beside the mouth, release 1.3   up to 189 um away         about 45 fF        6.87 ns
beside the mouth, ``l1d_130``   in the strip, at the pin  about 8 fF         6.78 ns
==============================  ========================  =================  ==============

A load over about 51 fF (the pin's 64 fF less repair's 20% margin) also takes
a buffer of about 0.3 ns, as in the trial. This level therefore keeps a strip
of two rows along each data macro's pin edge, just outside its halo, over the
macro's whole width and through the mouth, where the two rows are put back
(``flow/read_strip.tcl``, after the scan swap). Bit j's register stands in
front of pin j, the bits taking the two rows in turn, since a scan flip-flop
(16.8 um) is wider than the pin pitch. The registers are fixed, and hard
blockages over the gaps between them keep every other cell out, because the
tree and repair buffers that later stages add join no region. The rest of the
mouth keeps no rows. The floorplan check holds every register in its strip
within ``READ_STRIP_REACH`` (20 um) of its pin and no other cell but fillers in
a strip.

**Clock lead.** The tree builder balances the macro clock pins with the
registers, and the trial's macros arrived 0.10 ns late to 0.01 ns early of the
registers that capture their read data. After the tree, ``flow/clock_lead.tcl``
gives each SRAM a clock buffer of its own and tries each buffer size, on its
leaf's input net and the four nets above it, beside the macro and beside the
tap's driver. It keeps the try whose lead over the capture registers comes
nearest 0.20 ns, the middle of the band, and that delays no other load of the
tap by more than 10 ps. Each try is timed on incremental global routes, where
placement estimates were up to 0.14 ns off the extraction; passes that legalize,
route afresh and tune again each macro more than 0.015 ns off follow.
A data macro's capture registers are its read bank's 64 registers, and the tag
macros' are every register that their read data reach.
The repair, global routing and detailed routing after it moved the data
macros' leads by up to 0.05 ns from the stage's figure, half the band, so a
scripted ECO on the routed database, ``flow/lead_eco.tcl``, sets them last. It
times the layout on the extraction that sign-off makes (via resistance from the
technology LEF, capacitance scaled by 1.12 at slow) and, for each read bank,
chooses each macro's own buffer size and a buffer in series behind it, or
none, and a buffer behind the bank's clock gate only where the macros' own
buffers cannot bring both within 0.02 ns of 0.20 ns, since that delays all 128
registers of the bank and widens the skew. Changed cells stay where they stand
or take the nearest free site, and only their nets are routed again; rounds go
on until every data macro's lead is within 0.02 ns of 0.20 ns, at most three.
The project's clock-tree check reports each data macro's lead beside the skew
and insertion delay and holds it to 0.15 to 0.25 ns at slow, on sign-off's
extraction.
With the registers within about 0.3 ns of each other and the macros 0.2 ns
ahead of their capture registers, which stand near the registers' mean, the
skew over every clock pin is about 0.3 + 0.2 ns plus the derates' share,
within 0.6 ns.

**The snoop split.** The physical-tag read, its compare and the race
tracker's answer no longer fit one cycle, so this level's lookup takes one
more stage (S0 is the AC transfer):

=====  ==============================================================
stage  work
=====  ==============================================================
S1     physical tags of colour 0 read
S2     colour 1 read, colour 0 per-way matches registered
S3     colour 1's raw tags registered (``u_snoop.colour1_tags``, 44
       flip-flops behind their own clock gate)
S4     colour 1 compared, race tracker consulted, matches registered
S5     all three tag arrays written, dirty line's first two dwords read
S6     CR registered, last two dwords read
S7     first CD beat
=====  ==============================================================

From S1 to S5 the array controller holds every other tag or state write to the
snoop's two sets, so no fill, store or install changes the line between the
snoop's reads and its write. The compare works on the tags read in S1 and S2.
Without contention CR comes 6 cycles after the AC transfer (the bound) and the
first CD beat 9 cycles after it, each one cycle later than in the other
levels. The pipeline model runs with the stages S0 to S7, and two more faults
shorten the hold by S3 and by S4 (``make speed-model``,
``make speed-model-faults``).

**Utilization and power.** The floorplan band is 50 to 54%. With 857,621 um2
of macros in a core of 2,913,538 um2, the standard cells may take at most
715,690 um2, about 4.8% more than release 1.3's, for the repair at 7.69 ns and
the new stage. Power on the workload is mostly switching and scales with the
clock: release 1.3's 26.59 mW times 130/115 gives about 30.1 mW, against the
goal of 36.0 mW.

Dual-core derivative
--------------------

A dual-core version of the controller puts each core's cache in a slot of its
own, with the core to the west, the interconnect's crossbar to the south and
the die edge to the east. Its level, ``l1d_dual``, has the function of
``l1d_metal`` and ``l1d_eco_metal`` (the frozen RTL with the snoop-hit counter
change), the seven macros, the clocks, modes and scan of ``l1d``, and the
final port budgets of the quad-core part (4.35 ns on the core side, 4.75 ns on
AXI4 and ACE, in and out), since the core and the crossbar are the same. It is
laid out from synthesis in its own outline, with one pin position and no ECO
revision. Make builds it with ``LEVEL=l1d_dual`` from the counter-patched copy
that the metal levels are judged against (``build/l1d_metal/design.json``),
with ``flow/settings_dual.mk`` over the base's settings, its floorplan script
``flow/floorplan_dual.tcl``, ``constraints/l1d_dual_func.sdc`` and
``constraints/l1d_dual_pins.txt``. The five other levels' inputs stay as they
are.

**Outline.** The slot wants a rectangle of about 1.14:1 at 52% utilization
(band 50 to 54%), no larger than the base's die. The cells and macros are the
base's, so the area is too. On the site grid the core is 3,792 sites by 423
rows, 1,820.16 by 1,598.94 um (2,910,327 um2, aspect 1.138). With the base's
margins of 21 sites and 3 rows the die is 1,840.32 by 1,621.62 um
(2,984,300 um2). One more row would give 2,991,256 um2, over the limit of
2,990,170 um2.

**Macro column.** The seven macros stand in one column against the core's
east edge, so every channel runs east to west and opens west into the logic.
From south to north: the physical tags alone, mirrored so that their pins face
north into their own channel, which runs up to the back of the odd pair; then
the odd data pair, the virtual-tag copies and the even data pair, each pair
facing a channel of 110 um. The macros and channels take
118.78 + 110 + 492.68 + 347.56 + 492.68 = 1,561.70 um of the core's
1,598.94 um, and the 37.24 um left goes to the two gaps above the odd and the
tag pairs, 18.62 um each, which the halos leave without rows. The end macros
stand on the core's south and north edges. The order is ``MACRO_COLUMN`` in
the settings, and the script finds each macro by name.

====================  ==========  ==========  ===========  ===========================
macro                 x           y           orientation  pins face
====================  ==========  ==========  ===========  ===========================
physical tags         1,233.76    11.34       MX           north, physical-tag channel
odd data, way 0       1,045.76    240.12      MX           north, odd data channel
odd data, way 1       1,045.76    541.46      R0           south, odd data channel
tag copy, pipe 0      1,045.76    751.42      MX           north, tag channel
tag copy, pipe 1      1,045.76    980.20      R0           south, tag channel
even data, way 0      1,045.76    1,117.60    MX           north, even data channel
even data, way 1      1,045.76    1,418.94    R0           south, even data channel
====================  ==========  ==========  ===========  ===========================

Lower-left corners are in the die's coordinates, in um. The channels' centres
are at y = 185.12 (physical tags), 486.46 (odd), 925.20 (tags) and
1,363.94 um (even), and their mouths at x = 1,045.76 um, at 1,233.76 um for
the physical tags. West of the column the logic region is 1,035.68 um wide.
The last 200 um of each data channel at its mouth has no rows and a placement
blockage, and global placement holds the rest of it to 30% density, as in the
base. Buses enter the channels straight from the west on Metal3 and Metal5;
the north to south runs between the mouths use Metal2 and Metal4.

**Pins.** Positions are pin centres from the die's south-west corner, each on
a routing track, in the order of ``constraints/l1d_dual_pins.txt``.

============================================  =====  ======  ==================  ==============
group                                         pins   edge    span (um)           layers
============================================  =====  ======  ==================  ==============
``clk``, ``rst_n``                            2      west    591 to 595          Metal3, Metal5
``ld0_``, ``ld1_``, ``st_``, ``mmu_``         436    west    599 to 1,251.5      Metal3, Metal5
``axi_`` (AR, R, AW, W, B)                    271    south   420 to 825          Metal2, Metal4
``ace_`` (AC, CR, CD)                         115    south   830 to 1,001        Metal2, Metal4
``ring_``, ``scan_``                          25     west    1,500 to 1,590      Metal3, Metal5
============================================  =====  ======  ==================  ==============

The core-side pins, south to north ``ld0_``, ``ld1_``, ``st_``, ``mmu_``, stand
1.5 um apart and are centred on the tag channel (y = 925.2 um), which the load
pipes' C1 paths reach. ``clk`` and ``rst_n`` stand just south of them. The
AXI4 and ACE pins end just west of the column. The ring's 119 registers are
fenced beside the ring pins (x = 10 to 90 um, y = 1,460 to 1,610 um), and the
ACE port registers above the ACE pins, 80 um deep.

**Where the units stand.** The core-side inputs go straight into the load
pipes' skid entries and the store buffer's entries and head, with no port
register of their own, so those registers stand by the west-edge pins
(design review D1). On the routed layout the store buffer's 1,260 flip-flops
lie at x = 82 to 377 um and the skid entries at 17 to 271 um, while the pipes'
C1 and C2 registers lie between the pins and the tag channel's mouth (centroid
x = 455 um). The write-back buffer stands by the AXI4 pins (y = 72 to 389 um),
the snoop unit and the race tracker by the ACE pins beside the physical-tag
mouth, and each read bank in its data channel. The MMU port's registers sit in
the fill buffer, about 0.65 mm from the ``mmu_`` pins on average. The fill
entries, the first registers behind ``axi_rdata`` with ``axi_rvalid`` on their
gate enables, are left to placement, which put them between the R pins and the
odd and tag mouths (centroid 0.63 mm north of the R pins). Fencing them by the
R pins, as review D2 first proposed, raised the global-route overflow from one
gcell edge to 18, and their gate-enable class keeps +0.77 ns at global route
without it (``runs/dual_floorplan_trial.rst``). ``PORT_FENCES`` in the
settings can fence such a group.

**Paths against the base.** The lengths are Manhattan wire lengths along the
expected route. The measured slack is the worst path of each class at the slow
corner on sign-off's extraction of the routed layout
(``scripts/timing_classes.tcl``).

===================================  ========================  ==========================  =============
path                                 base                      this outline                slack (ns)
===================================  ========================  ==========================  =============
C1 address and enables, skid entry   up the spine and along    from the skid entries by    +2.157
to its tag copy and both data        a channel, about 1.7 mm   the pins about 1.0 mm to
macros of a parity                                             the tag mouth, 0.43 mm to
                                                               the data mouths and up to
                                                               0.78 mm along a channel,
                                                               about 2.2 mm
data macro read to read-bank         register at the pin       the same, read banks in     +0.812
register                                                       their channels
C3 way select, parity multiplexer,   about 4.3 mm, 4.5 ns row  hit way out to the way      +2.010
merge, response registers                                      multiplexers at the DOUT
                                                               pins and the data back
                                                               (2 x 1.21 mm), then about
                                                               1.0 mm west, about 3.4 mm
fill data and new tags to the        south band to the         fill buffer to the even     +0.904
macros (install)                     channels                  pair about 1.3 mm north
                                                               and along the channel
snoop S3, physical-tag read,         about 0.7 ns, the         local at the physical-tag   +0.665
compare, race-tracker merge          tightest                  mouth
core-side input to first register    4.10 ns for wire and      the same, first registers   +0.894
(``st_req_valid``)                   enable                    by their pins
AXI4 input to gate enable            3.70 ns for wire and      the same                    +0.950
(``axi_rvalid``)                     enable
MMU port, ``mmu_req_ready`` to the   about 1.6 mm, 2.9 ns of   the same                    +1.486
translate queue                      room
===================================  ========================  ==========================  =============

**Clock and power.** The ``clk`` pin is on the west edge, and its trunk runs
to the centre of the registers. The SRAM clock pins stay at most 0.2 ns ahead
of the registers, which the project's clock-tree check holds for every SRAM
(``SRAM_LEAD_MAX``), and the base's hold cells on the macros' inputs stay.
The grid is the base's: Metal1 rails, TopMetal1 stripes upright, TopMetal2
stripes across as the supply pins, fed at both ends, and Metal5 straps across
the column's upright Metal4 supply pins. The spare cells stand on the base's
200 um grid over the standard-cell area, 54 groups of 15.

**Layout.** The stages are the base's, with the ECO revision's repair
(``flow/eco_repair.tcl``) run last on the routed database
(``5_3_route_eco.odb``), in rounds on the extraction until setup and hold are
met, before the fill and the GDS. The project's checks of the level are the
floorplan check with the column, the clock-tree check with the SRAM leads,
the pin order against ``constraints/l1d_dual_pins.txt``, scan shift, the
four-state run, the cell count, the global-route overflow, and the Liberty and
abstract checks of its views.

ReadOnce keeps the line
-----------------------

The interconnect issues ACE ReadOnce snoops for the reads of its I/O-coherent
masters, which read buffers that the cores have written. Up to release 1.5 a
ReadOnce that hits an E or M line leaves it S, so the core's next store to
that buffer needs an upgrade, a unique fill over AXI4 for data that the core
already owns. ACE lets a snooped cache keep its line unique after ReadOnce.
From release 1.6 the level ``l1d_eco_readonce`` keeps it: a ReadOnce that hits
writes no tag array, E answers 5'b11000 and stays E, and M answers 5'b11001
with four CD beats, no PassDirty, and stays M, since the block keeps the duty
to write it back. The rows are in the interface document (Snoops, "ReadOnce
keeps the line"). Every other snoop type, and ReadOnce on a write-back entry
or a line that is not present, answers as before.

The level is the next full mask set of the quad-core part. It is made on all
layers from the routed database of ``l1d_eco_metal`` (final budgets, ACE pins
moved, counter change), by an ECO stage, and keeps that level's clock tree,
ports, pin order, outline and power grid. The base revision ``l1d_metal``
keeps its function.

Encoding
~~~~~~~~

No register is added. The snoop unit's request registers ``invalidate`` and
``make_invalid`` are loaded on the request clock gate's clock at the AC
transfer, from a decode beside the ACE port registers, and held until the
next transfer. So the snoop type is taken at the AC transfer alone, and a type
that the interconnect holds on ``ace_acsnoop`` while ``ace_acready`` is low
never reaches the snoop in flight (review F2). ReadOnce takes their unused
code:

==========  ==============  =============================================
invalidate  make_invalid    snoop
==========  ==============  =============================================
0           0               sharing, other than ReadOnce
0           1               ReadOnce (from release 1.6, ``readonce``)
1           0               ReadUnique, CleanInvalid
1           1               MakeInvalid (``discard``)
==========  ==============  =============================================

Every former reader of ``make_invalid`` means MakeInvalid, so it now reads
``discard``, which is ``make_invalid`` qualified by ``invalidate``. The tag
write and PassDirty are qualified by ``readonce``:

=================================  =====================================  ==========================================
term                               before                                 after
=================================  =====================================  ==========================================
data from the line (tag_transfer)  tag_hit & tag_dirty & !make_invalid    tag_hit & tag_dirty & !discard
data from a write-back entry       !tag_hit & wb_hit & !make_invalid      !tag_hit & wb_hit & !discard
first data read, in S3             !race_fill_wait & merge_dirty &        !race_fill_wait & merge_dirty & !discard
                                   !make_invalid
write-back cancel at once          ... & make_invalid                     ... & discard
tag write, loaded in S3            (stage == MERGE) & !race_fill_wait &   the same & !readonce
                                   merge_hit
PassDirty of a tag hit             tag_transfer                           tag_transfer & !readonce
``make_invalid``'s next state      acsnoop == MakeInvalid                 acsnoop == MakeInvalid or ReadOnce
=================================  =====================================  ==========================================

The snoop-hit counter of the counter change counts ``invalidate`` hits, so a
ReadOnce hit is not counted, as before. CR stays at cycle 5 of the AC transfer.

Stages at 115 MHz
~~~~~~~~~~~~~~~~~

The snoop stages are the ones above: tag reads in S1 and S2, the tracker in
S3, the tag write in S4 (none for a ReadOnce hit), CR in S5, and the dirty
line's two pairs of dwords read in S4 and S5. In both read cycles the array
controller gives the snoop both data macros of its way, since snoops have the
highest priority on every macro port, and from S1 to S4 it holds every other
tag or state write to the snoop's sets. A store to the line writes its data
and its state in one cycle, so it cannot write in S1 to S4 (held) or in S4 and
S5 (no macro port), and a fill or load writes no data of a line that the
snoop has found valid. The four CD beats of a kept M line are therefore the
line at one instant with the hold as it stands. A longer hold, which the
130 MHz stage numbers would suggest, is not needed at 115 MHz, and it would
put a second register on the race-tracker merge path into the edit (review
F5). The testbench asserts the rule with stores waiting on the line from S1 to
S6.

The edit
~~~~~~~~

Two syntheses name their gates and nets apart, so the edit is not the
difference of the counter and ReadOnce netlists, and copying their cones would
duplicate the physical-tag compare onto the macro's outputs (review F1). The
stage ``flow/readonce.tcl`` instead reads a table of the registers whose next
state changes (``eco/readonce_edits.tsv``) and builds each term from register
outputs and port nets by query:

================================  ======  =========================================  ==========================================
register                          pin     edit                                       new cells
================================  ======  =========================================  ==========================================
``u_snoop.make_invalid``          D       decode of MakeInvalid or ReadOnce from     ``readonce_decode_ones`` (NAND3),
                                          the ``ace_acsnoop`` port nets, in place    ``readonce_decode_zeros`` (OR3),
                                          of the old decode, which is removed        ``readonce_decode`` (AOI21)
``u_snoop.write_tags``            D       old next state AND NOT ``readonce``        ``readonce_write_tags_next`` (NOR2B)
``u_snoop.ace_crresp[2]``         D       old next state AND NOT (acting AND         ``readonce_tag_hit`` (OR4),
                                          ``tag_hit`` AND ``readonce``)              ``readonce_acting`` (NOR3),
                                                                                     ``readonce_hit`` (AND4),
                                                                                     ``readonce_pass_dirty_next`` (NOR2B)
``u_snoop.ace_crresp[0]``,        D       their cones read ``discard`` in place of   ``readonce_discard`` (AND2), shared
``read_data``, ``from_tags``,             ``make_invalid``
``from_wb``, ``cancel_pending``,
``cd_busy``
``u_writeback_buffer.state[0]``,  D       the same, through the write-back cancel    the same
``[1]``, ``[3]``, ``[4]``
``u_writeback_buffer.``           GATE    the same, through the entry read           the same
``u_snoop_gate.u_cell``
================================  ======  =========================================  ==========================================

``readonce`` itself is ``readonce_code`` (NOR2B of ``invalidate`` and
``make_invalid``). The PassDirty register loads only in S4 and holds otherwise,
so its term names the stage: ``acting`` is ``stage`` = 3'd4 with
``fill_wait`` low, and ``tag_hit`` is the OR of the four match registers. The
decode of ``make_invalid`` is built from the port nets beside the register,
because an OR behind the old decode would add a gate to the ACE input class,
whose worst path keeps only tens of picoseconds. Every former load of
``make_invalid`` but its scan successor moves to ``readonce_discard``, so the
readers' cones stay as routed and only their input changes. Before the edit
the cone-by-cone proof between the routed netlist of ``l1d_eco_metal`` and the
ReadOnce synthesis fails at exactly the 14 registers and clock gate of the
table (``make readonce-edit-table``), and after it the proof passes.

The stage, in order:

#. Read the start, freeze the clock tree (every clock net and every cell on
   one dont_touch) and record the clock wires and the wires of paths with
   under 0.15 ns of setup.
#. Make the edit and place the ten new cells on free sites within about
   25 um of their registers (``readonce_pass_dirty_next`` 90 um, next to the
   PassDirty register's repair buffer), with every other cell locked and
   fill cells taken out only around them.
#. Route only the changed nets and the nets that pass over the new cells'
   pins, with every other signal wire and every clock wire held as special
   wiring, the free tracks beside clock wires and near-critical wires
   obstructed, and no signal metal inside a clock net's spacing rule.
#. Repair by the ECO revision's rules (sizing and buffers only, on the
   sign-off's extraction), fill, connect the supplies and write the database,
   DEF, netlist and GDS.

Spare groups stay whole and unused as the reserve of the next metal change,
and no register is added, so the clock, reset and scan-enable trees and the
scan chains keep every sink and wire (review F3 and F6).

Expected disturbance and timing. The ten new cells, the one old decode gate
that goes, and a buffer or two of the repair change about a dozen of the
36,707 instances (0.03%), against the 4% bound, and the nets over the new
cells' pins are routed again with the changed ones. The new paths start at
registers loaded at the AC transfer or in S2 and S3, and end at registers
loaded in S3 or S4, so each has most of a cycle. The tightest is the tag
write's S3 path from the physical-tag compare, which keeps about 0.8 ns at
slow behind ``readonce_write_tags_next``. The new decode shortens the ACE path
to ``make_invalid``, and no changed net may run beside a wire of a path with
under 0.15 ns, so the ACE input class and the start's worst paths keep their
slack at the final budgets. ``runs/readonce_change.rst`` has the measured
figures.

Derivative with other memories: 32 KB per core
----------------------------------------------

A larger part of the quad-core controller gives each core 32 KB of data
cache, for control loops with larger working sets. Its cores, interconnect
and clocks are those of the 115 MHz part, and each cache again sits in a
corner of its cluster, with the die edge and the next core's cache on its
other sides, in a larger slot. The level ``l1d_32k`` has the function of
``l1d_eco_readonce`` (the frozen RTL with the snoop-hit counter change and
ReadOnce keeping the line), its ports, clocks, modes, scan and ring, and the
final port budgets (4.35 ns on the core side, 4.75 ns on AXI4 and ACE, in
and out). It doubles the number of sets. It is laid out from synthesis in its
own outline, with one pin position and no ECO revision.

Make builds it with ``LEVEL=l1d_32k`` from its own copy of the RTL,
reference model, testbench and both protocol models, to which
``eco/snoop_count.patch``, ``eco/readonce.patch`` and then
``eco/size_32k.patch`` are applied. The last patch adds the wrapper
``l1d_sram_1024x64`` and the bank selects in the users of the tag wrappers.
The seven levels of release 1.6 build from release 1.6's files, and their
synthesized netlists and routed DEFs are compared with committed digests of
release 1.6's.

Organisation
~~~~~~~~~~~~

The cache holds two ways of 512 sets with 32-byte lines. Every field of
section Address and array organisation keeps its bits, apart from these:

================  ==============  ================================================
field             bits            use
================  ==============  ================================================
set               VA[13:5]        512 sets
page colour       VA[13:12]       four colours of one set index VA[11:5]
virtual tag       VA[31:14]       18 bits, matched with the 8-bit ASID (26 bits)
data word         {set, VA[4]}    1,024 words in each data macro
tag bank          VA[13]          bank 0 or bank 1 of every tag array
tag word          VA[12:5]        256 words in each bank
================  ==============  ================================================

Because VA[13:12] lie above the 4 KB page offset, a physical line can sit in
any of the four colours whose set index VA[11:5] equals its PA[11:5]. The
block keeps it in at most one of them. Bank 0 of every tag array holds the
sets of colours 0 and 1, and bank 1 those of colours 2 and 3.

.. list-table::
   :header-rows: 1
   :widths: 18 30 28 24

   * - array
     - kit cell
     - instances
     - word layout
   * - data, one macro per way and parity
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - ``u_data_way0_even``, ``u_data_way1_even``, ``u_data_way0_odd``,
       ``u_data_way1_odd``
     - one dword
   * - virtual tags, two banks for each load pipe's copy
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - ``u_vtag0_bank0``, ``u_vtag0_bank1`` (pipe 0), ``u_vtag1_bank0``,
       ``u_vtag1_bank1`` (pipe 1)
     - per way 32 bits: valid, writable, ASID, VA tag (18 bits), 4 spare
   * - physical tags, two banks
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - ``u_ptag_bank0``, ``u_ptag_bank1``
     - per way 24 bits: MESI, PA tag, 2 spare, as before

Each macro sits in its wrapper as ``u_macro``: ``l1d_sram_1024x64`` for the
data and the base's ``l1d_sram_256x64`` and ``l1d_sram_256x48`` for the tag
banks. BIST ports are tied inactive and A_DLY is tied to 1, as in the base.

The tag arrays are banked in the base's macros on purpose. A 512x64 tag copy
would read 1.26 ns later than a 256x64 bank, which would take the
virtual-tag compare below zero with no stage to add, and a single 512-word
physical-tag macro would need four reads per snoop, which puts CR at cycle 7,
over the bound of six (32 KB review G1).

Macro reads
~~~~~~~~~~~

The figures below were read from the kit's Liberty at the slow corner
(``*_slow_1p08V_125C.lib``), in the ``cell_rise`` table of the A_DOUT arc
against the rising edge of A_CLK (template ``SIG2SRAM_delay_template``,
indexed by the A_CLK transition and the DOUT load), by linear interpolation
between its index points. Rise is the later of the two edges in every table.
The condition is that of the data-read table in section Speed grade 130 MHz,
a clock slew of 0.06 ns and about 8 fF of DOUT load, which is a register in
front of its pin. The derate is 5%.

=================================  =============  =================  ==========
macro                              whole table    0.06 ns, 8 fF      derated
=================================  =============  =================  ==========
RM_IHPSG13_1P_1024x64_c2_bm_bist   7.27 to 7.58   7.32               7.69
RM_IHPSG13_1P_256x64_c2_bm_bist    5.15 to 5.46   5.20               5.46
RM_IHPSG13_1P_256x48_c2_bm_bist    5.26 to 5.57   5.31               5.57
=================================  =============  =================  ==========

The data macro reads 0.87 ns later than the 512x64 at the same point (6.45 ns,
6.78 ns derated), and the tag banks read as the base's tag macros do. At a
clock slew of 0.107 ns and 10 fF the three figures are 7.35, 5.22 and
5.32 ns. Hold on the 1024x64's address, data and mask pins is the 512x64's.

Load, store and fill lookups
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The load pipeline keeps the stages C0 to C4. In C1 the arbiter grants the
bank VA[13] of the pipe's own tag copy, and only that bank is enabled, along
with both data macros of parity VA[3] at word {VA[13:5], VA[4]}. In C2 both
banks' outputs are compared with VA[31:14] and the ASID side by side, by the
DOUT pins in the tag channel. The bank that was not read shows its last
word, so its compare is thrown away. The hit bits of the bank that the
registered VA[13] names are taken after the compare, and the hit way is
registered. The bank select is therefore a two-input multiplexer on each
way's hit bit rather than on the tag words, and the compare starts at the DOUT pins as in
the base (32 KB review G1). C3 and C4 are as before.

The store head looks up its tags in a C1 slot of either pipe in the same way.
A store hit writes the data macro of its parity and way and the state in bank
VA[13] of the physical tags, in one cycle, as before.

A fill reads its victim's tags in bank VA[13] of the physical tags at word
VA[12:5] with the set's LRU bit. Its install writes the four dwords and then
the new tags in bank VA[13], word VA[12:5], of both virtual-tag copies and the
physical tags, all three in one cycle. The install order, the victim choice,
the way lock and the write-back of a dirty victim are those of the base.

Colour search of fills and snoops
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Fills and snoops find a physical line with two reads of both physical-tag
banks at the line's set index, so four colours take no more cycles than two
did:

======  =============================  =======================
read    word in both banks             colours
======  =============================  =======================
first   {0, PA[11:5]}                  0 (bank 0), 2 (bank 1)
second  {1, PA[11:5]}                  1 (bank 0), 3 (bank 1)
======  =============================  =======================

A fill searches all four colours this way before it sends its AR. A copy in
any colour, its own included, is written back if dirty and invalidated first,
so a line never sits in two colours. The fill's found registers stand by the
physical-tag channel's mouth. A tag write of a snoop or a store to any of the
four sets between the fill's first read and its decision makes the fill
search again, as the base's stale rule does for two sets. The rule compares
set bits 6:0 and ignores the colour, so it covers both banks.

A snoop runs through these stages, where S0 is the AC transfer:

=====  ===========================================================================
stage  work
=====  ===========================================================================
S1     both physical-tag banks read at word {0, PA[11:5]} (colours 0 and 2)
S2     both banks read at word {1, PA[11:5]} (colours 1 and 3), the per-way
       matches of colours 0 and 2 registered
S3     the matches of colours 1 and 3 registered, race tracker consulted beside
       the mouth of the physical-tag channel
S4     the colour found written in all three tag arrays (bank and word of that
       colour, none for a ReadOnce hit), dirty line's first two dwords read
S5     CR registered, last two dwords read
S6     first CD beat
=====  ===========================================================================

The snoop takes both physical-tag banks in S1 and S2, since snoops have the
highest priority on every macro port. From S1 to S4 the array controller
holds every other tag or state write to the snoop's four sets, that is, every
set whose bits 6:0 equal PA[11:5], in both banks. A snoop that must wait for
an install releases its sets and starts again at S1, as before. CR comes at
cycle 5 of the AC transfer without contention, and the ReadOnce rule of the
CD beats (section ReadOnce keeps the line, Stages at 115 MHz) holds unchanged,
because the data reads stay in S4 and S5.

Reset sweep and LRU bits
~~~~~~~~~~~~~~~~~~~~~~~~

After ``rst_n`` is released the sweep steps a word counter over the 256 tag
words and writes that word invalid in both banks of all three arrays in one
cycle. All 512 sets are therefore cleared in 256 cycles, and every ready,
``ace_acready`` included, rises when the sweep ends, at the same cycle as in the base.
The reset lengths and the ring bounds are unchanged.

The array controller keeps one LRU bit for each of the 512 sets, with the
base's rules, all set to way 0 by reset. The bits stand in 32 groups of 16
sets, each behind its own clock gate that opens on a write to one of its
sets, as the 256 bits do in the base. The way lock bars new allocations in
every set.

Expected size
~~~~~~~~~~~~~

The estimate starts from ``l1d_eco_readonce`` as placed and adds what the
larger arrays need:

==========================================================  ============
item                                                        cells
==========================================================  ============
``l1d_eco_readonce``, spares excluded                       35,765
256 more LRU bits with their gates and read multiplexers    about 3,000
wider set index and compares, second banks, bank selects    about 400
hold cells on 380 more macro inputs (1,304 against 924)     380
spare groups on the base's grid rule, in the larger die     about 1,400
total as placed                                             about 41,000
==========================================================  ============

The LRU figure scales from the base, where the array controller's 256 bits
take about 3,000 of its 3,640 synthesized cells (32 KB review G3). The macro
inputs are 552 on the data macros, 544 on the virtual-tag banks and 208 on
the physical-tag banks (32 KB review G4). At ``l1d_eco_readonce``'s average
of 18.2 um2 a cell (about 669,000 um2 for 36,710 cells) the block takes
about 750,000 um2 of standard cells. ``NUM_FILL`` stays 3. The locked ceiling
of 82,000 cells is twice the estimate, and no cell is added to reach a size.
The trial synthesis (``runs/size_trial_synthesis.rst``) corrected the
estimate:

==========================================  ===============  ==================
figure                                      estimate         measured
==========================================  ===============  ==================
synthesized cells                           about 33,600     32,907
``l1d_array_ctrl``, synthesized             about 6,700      8,010
cells as placed, spares excluded            about 39,500     about 41,500
standard-cell area as placed (um2)          about 750,000    about 731,700
==========================================  ===============  ==================

The first estimate added synthesized cells to a placed count and so left out
what layout adds to them. The corrected figures grow the synthesized cells
and area as the ReadOnce level's and the dual-core level's layouts grew
theirs (1.2505 times the cells, 1.338 times the area) and add the 380 hold
cells. The cell-count check holds the level to 41,500 cells other than
spares. The routed layout has 41,240 and 731,090 um2
(``runs/size_layout.rst``).

Outline
~~~~~~~

Item 9 of the requirements holds as written: a rectangle of about 1.6:1 at
52% utilization (band 50 to 54%), the wide interfaces on one long edge in the
base's order and ring and scan on a short edge. The ten macros take
1,570,207 um2 (1,055,785 of data, 372,722 of virtual tags and 141,700 of
physical tags). With the corrected 731,700 um2 of cells the core needs
(1,570,207 + 731,700) / 0.52 = 4.427 mm2, or about 2,661 by 1,663 um at
1.6:1. On the site grid of 0.48 by 3.78 um that is 5,545 sites by 440 rows, a
core of 2,661.60 by 1,663.20 um (4,426,773 um2, aspect 1.600). With the
base's margins of 21 sites and 3 rows on each side the die is 2,681.76 by
1,685.88 um (4,521,126 um2), under the locked limit of 4,650,000 um2. The
limit holds a core of about 4.553 mm2 at the same aspect, which fits 52% with
about 797,000 um2 of cells, 9% more than the corrected estimate. The outline
was set on this grid from the trial synthesis before the layout, in
``flow/settings_32k.mk``, and the routed layout measures 52.0%.

Floorplan
~~~~~~~~~

The three tag pairs stand in one row against the north edge. Each pair's two
banks face their own channel of 110 um, bank 0 below and mirrored about the
x axis, bank 1 above. Pipe 0's copy is at the west, the physical tags in the
middle and pipe 1's copy at the east, so every tag write of a fill lands in
one row and each compare sits in its own channel. Below the outer pairs, one
halo apart, stand the even data pair at the west and the odd data pair at the
east, way 0 below and mirrored, each facing its channel. The outer stacks
stand 64.80 um in from the core's west and east edges, as in the base.

Each outer stack is 2 x 118.78 + 110 + 10 + 2 x 336.46 + 110 = 1,140.48 um
high, so the south band below it is 1,663.20 - 1,140.48 = 522.72 um deep. The
spine between the stacks is 2,661.60 - 2 x 64.80 - 2 x 784.48 = 963.04 um
wide. The physical-tag pair stands in its middle, with strips of about
(963.04 - 596.48) / 2 = 183.28 um on either side into which the tag channels
open (183.20 and 183.36 um on the site grid). For the outline above, the
lower-left corners in the die's coordinates are these, as the floorplan
stage placed them:

==========================================  ==========  ==========  ===========  =======================
macro                                       x (um)      y (um)      orientation  pins face
==========================================  ==========  ==========  ===========  =======================
``u_vtag0_bank1``                           74.88       1,555.76    R0           south, pipe 0 tags
``u_vtag0_bank0``                           74.88       1,326.98    MX           north, pipe 0 tags
``u_ptag_bank1``                            1,042.56    1,555.76    R0           south, physical tags
``u_ptag_bank0``                            1,042.56    1,326.98    MX           north, physical tags
``u_vtag1_bank1``                           1,822.40    1,555.76    R0           south, pipe 1 tags
``u_vtag1_bank0``                           1,822.40    1,326.98    MX           north, pipe 1 tags
``u_data_way1_even``                        74.88       980.52      R0           south, even data
``u_data_way0_even``                        74.88       534.06      MX           north, even data
``u_data_way1_odd``                         1,822.40    980.52      R0           south, odd data
``u_data_way0_odd``                         1,822.40    534.06      MX           north, odd data
==========================================  ==========  ==========  ===========  =======================

The floorplan script finds each macro by name. The last 200 um of each data
channel at its mouth has no rows and a placement blockage, global placement
holds the rest of it to 30% density, and each data macro keeps a read-bank
strip of two rows along its pin edge, as in section Speed grade 130 MHz.

The wide pins sit on the south edge on Metal2 and Metal4, about 1.5 um apart,
west to east ``ld0_``, ``ld1_``, ``st_``, ``mmu_``, ``clk`` and ``rst_n``,
``axi_`` (AR, R, AW, W, B) and ``ace_`` (AC, CR, CD). The ACE pins sit below
the east part of the spine, where the top level of this part takes them. The
ring and scan pins sit on Metal3 on the west edge near the south, with the
ring's registers fenced beside them. The spans are in
``constraints/l1d_32k_pins.txt``, and the pin-order check holds the layout to
that file.

The first floorplan is a trial. At placement and global route it is compared
with one other arrangement, the data pairs against the north edge and the tag
row below them, nearer the south band, by the timing of each path class at
slow and the global-route overflow per gcell edge. The record gives the
reason for the arrangement kept.

Paths at 8.70 ns
~~~~~~~~~~~~~~~~

The table takes the measured classes of the built levels at slow with OCV.
The fixed part of a macro read is 0.40 ns of setup, 0.25 ns of uncertainty
and 0.10 ns of clock OCV, less the 0.20 ns lead, 0.55 ns in all.

.. list-table::
   :header-rows: 1
   :widths: 22 26 28 24

   * - path
     - built levels
     - this level
     - answer
   * - data macro read to read-bank register
     - 0.36 ns of room for the wire on ``l1d_130`` at 7.69 ns (6.78 ns
       derated plus 0.55 ns), where the class held +0.383 ns
     - 8.70 less 7.69 derated less 0.55 leaves 0.46 ns for the wire
     - every read-bank register in its strip in front of its DOUT pin, the
       bits beside the mouth included, with each data macro's clock leading
       its registers by 0.15 to 0.25 ns, as on ``l1d_130``
   * - virtual-tag read, 26-bit compare, bank select, hit register
     - +0.889 ns on ``l1d_dual``, about +1.0 ns on the ECO layout
     - the same read, one multiplexer level on the hit bits after the compare
     - compare by the DOUT pins of both banks in the tag channel
   * - snoop S3: physical-tag read, compare, race-tracker merge
     - +0.861 ns on ``l1d_eco_readonce``
     - four per-way matches per read and a wider merge, about +0.7 ns
     - both banks face one channel and the merge sits at its mouth. If placed
       timing misses, the split of ``l1d_130`` (CR at cycle 6)
   * - fill's physical-tag search to its found registers
     - +0.942 ns on ``l1d_eco_readonce``
     - the banks about 300 um further from the south band
     - found registers by the physical-tag mouth
   * - C1 address and enables to the far tag bank
     - +4.10 ns planned with about 1.7 mm of wire, +2.157 ns measured on
       ``l1d_dual`` with about 2.2 mm
     - up to about 3.0 mm, to the far end of the odd channel (32 KB review G5)
     - buffering on Metal5 along the channels
   * - C3 way select, parity multiplexer, merge, to the response registers
     - +1.006 ns over about 4.3 mm on the ECO layout
     - up to about 5.4 mm: pipe 0's hit way to the far end of the odd channel,
       the data back and on to ``ld0_`` (32 KB review G2)
     - the parity multiplexer and merge at the spine's foot between the read
       banks, buffering on Metal5. The trial must hold the class at
       placement with the flow's 0.25 ns margin, else the other arrangement
   * - input to first register, register to output
     - 3.70 ns for wire and enable on AXI4 and ACE, 4.10 ns on the core side
     - the same, every first register by its pin
     - as in the base

Clock and power
~~~~~~~~~~~~~~~

The tree is built for 8.70 ns from the ``clk`` pin on the south edge to the
centre of the registers. Skew stays within 0.6 ns and insertion delay within
2.7 ns over every clock pin, the ten SRAM clock pins included. Each data
macro leads its read-bank registers by 0.15 to 0.25 ns, and every other macro
stays at most 0.2 ns ahead of the registers, both measured per macro by the
project's clock-tree check. Hold on the 1,304 macro inputs is repaired as in
the base. The last violations are repaired on the routed database by the ECO
revision's repair stage, as for ``l1d_dual``.

The power grid follows the base's rules (Metal1 rails, TopMetal1 stripes
upright, TopMetal2 stripes across as the supply pins, fed at both ends, and
Metal5 straps over the SRAMs' Metal4 supply pins), sized for this die, with
static IR drop within 3% per rail. Power on the workload is expected near
32 mW and must stay within the goal of 36.0 mW. Spare groups stand on the
base's grid of about 200 um over the standard-cell area.

Verification
~~~~~~~~~~~~

The pipeline model runs with four colours and two banks before any RTL
changes, and each counterexample it finds becomes a bench test. The bench of
this level reaches all 512 sets, all four colours and both banks of every tag
array. It drives lines that alias across colours 0 to 3, snoops and fills
that find the line in each colour and bank, and the reset sweep over all
sets, within the twelve runs of the ReadOnce level. Its cross runs fail on a
copy whose snoop searches two colours, on a copy that drops VA[13] from the
set, on a copy whose loads take the other bank's hit, and on the 16 KB
ReadOnce copy. The bounds hold as in the base: a load hit in 4 cycles, CR
within 6 cycles and 16 bytes per cycle.

``l1d_32k`` has the configuration ``signoff/l1d_32k.toml`` with the locked
limits ``signoff/l1d_32k.limits.toml``, and the clocks, modes and port
prefixes of ``l1d``. Release 1.7 signs off eight levels, the seven of release
1.6 rebuilt unchanged and ``l1d_32k``.

Names fixed for sign-off
------------------------

========================  ====================================================
item                      names
========================  ====================================================
top module                ``l1d``
levels                    ``l1d``, ``l1d_eco``, ``l1d_metal``, ``l1d_eco_metal``,
                          ``l1d_130``, ``l1d_dual``, ``l1d_eco_readonce``,
                          ``l1d_32k``
configurations            ``signoff/l1d.toml`` (base), ``signoff/l1d_eco.toml``
                          (ECO), ``signoff/l1d_metal.toml``,
                          ``signoff/l1d_eco_metal.toml`` (metal levels),
                          ``signoff/l1d_130.toml`` (130 MHz, locked limits
                          ``signoff/l1d_130.limits.toml``),
                          ``signoff/l1d_dual.toml`` (dual-core derivative,
                          locked limits ``signoff/l1d_dual.limits.toml``),
                          ``signoff/l1d_eco_readonce.toml`` (ReadOnce
                          change, with ``signoff/l1d.limits.toml``),
                          ``signoff/l1d_32k.toml`` (32 KB derivative,
                          locked limits ``signoff/l1d_32k.limits.toml``)
modes                     ``func``, ``shift``
clocks                    ``clk``, ``ring_clk``
port prefixes             ``ld0_``, ``ld1_``, ``st_``, ``mmu_`` (core side),
                          ``axi_``, ``ace_``, ``ring_``, ``scan_``
sizing parameter          ``NUM_FILL``
workload figures          ``FIGURE load_bytes_per_cycle``,
                          ``FIGURE load_hit_latency_cycles``,
                          ``FIGURE snoop_cr_latency_cycles``,
                          ``FIGURE readonce_upgrades`` (``l1d_eco_readonce``,
                          ``l1d_32k``)
========================  ====================================================
