Surviving mutants of the release run
====================================

The release run of d23a296 caught 27 of the 30 mutants drawn over all modules
and 16 of the 20 drawn in control logic. Seven survived, and none of them was
reached by a test at the ports. Each now has a test of its own, written from a
rule that the interface document states. Where the document left the
behaviour free or gave no figure, the rule was settled there first:

- The victim choice was free. The interface and the specification now give
  the replacement order of the LRU bit, as the RTL has it.
- The answer of a miss now has its cycle counted from the fill's last beat,
  with and without loads waiting in the skid.
- Misses to ``NUM_FILL`` different lines have all their ARs out at once, and
  an entry that has ended takes a new miss while older misses wait for the
  MMU.
- A ring reset that cuts a transfer of the settings brings nothing across.

The RTL and the mutant draw were not changed.

Tests
-----

The new run ``+test=fills`` holds the replacement, fill-entry and answer
tests. The other two are new sub-tests of ``+test=ordering`` and
``+test=resets``. The reference model has a replacement model (one bit per
set, the ways' lines) that predicts every hit, AR and write-back of the
replacement tests.

.. list-table::
   :header-rows: 1
   :widths: 8 32 30 30

   * - Mutant
     - Change
     - Effect
     - Caught by
   * - 0
     - ``l1d_fill_buffer.sv:1073``, bit 3 of an entry's next state stuck at 1
     - one fill entry never becomes free, so only two fills are in flight
     - ``fills``, all_entries_in_flight: 2 of 7 misses to different lines
       sent their AR
   * - 27
     - ``l1d_load_pipe.sv:200``, pipe 0 counts store entry 1 as older when it
       drains in the load's acceptance cycle
     - the load forwards from the younger store that takes entry 1 next
     - ``ordering``, drain_at_acceptance: the load returns the younger
       store's byte
   * - 32
     - ``l1d_fill_buffer.sv:975``, an entry's mark of an older entry is not
       cleared when that entry ends
     - a reused entry and a miss that waits for the MMU wait for each other
     - ``fills``, entry_reuse_mmu_wait: no quiet after 600 cycles
   * - 91
     - ``l1d_array_ctrl.sv:152``, ``fill_uses_vtag`` stuck at 1
     - every array step of a fill writes the virtual tags of its way, which
       drops a valid line when another fill searches the set
     - ``fills``, victim_order: an AR for a line that should hit
   * - 97
     - ``l1d_array_ctrl.sv:406``, a pipe 1 hit leaves the LRU bit of set 210
       alone
     - the wrong victim in set 210
     - ``fills``, victim_order_all_sets: an AR in set 210
   * - 105
     - ``l1d_load_pipe.sv:243``, pipe 1's answer wait is not cleared while no
       answer waits
     - answers take a slot by force at once
     - ``fills``, answer_slots: answered 7 cycles after the last beat with
       loads waiting, 10 or 11 expected
   * - 109
     - ``l1d_ring_sync.sv:96``, the commit enable of the settings inverted
     - the settings follow the staged fields, so a ring reset at the staging
       edge brings the reset settings across early
     - ``resets``, ring_reset_cuts_transfer: a line installed while
       allocation is still barred

Three of the mutants act on one copy of a repeated term: 97 on set 210, 32 on
one pair of fill entries and 27 on one store entry of one pipe. The tests
therefore sweep every set, every ordered pair of entries and every store entry
on both pipes. Two details decide whether the ring and drain tests reach their
mutant. The drain test times a lone store from issue to ``st_idle`` and then
places the load from two cycles early to two cycles late. The ring test starts
each pass from a ring reset, so the handshake runs in the same phase, and
moves the cut by one ring period per pass over nine periods, more than one
whole transfer of seven. Each test was first run against the release run's
mutated netlist with its mutant switched on, and against the RTL.

The fills run measures the number of fills in flight instead of assuming
``NUM_FILL``, because the interface allows 3 to 6. It finds 3.

Results
-------

``signoff run signoff/l1d.toml --only bench,mutants -j 2`` at dcdfa76, on the
release run's draw::

   PASS  bench        14 of 14 items passed, 85 s
   PASS  mutants      2 of 2 items passed, 274 s
         note: survivor 17 (all): rtl/l1d_fill_buffer.sv:982: the value after
         'if (allocate & (free_index == 3'(e))) begin' stuck at 0 ..., in the
         logic of u_fill_buffer.entry_error

   all      96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 3 set aside)
   control  100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run (d23a296)
     - This run (dcdfa76)
   * - mutants caught, all
     - 27 of 30 (90%)
     - 29 of 30 (96.7%)
   * - mutants caught, control
     - 16 of 20 (80%)
     - 20 of 20 (100%)
   * - bench runs
     - 9
     - 10
   * - RTL simulation, all runs
     - 1.92 s
     - 1.8 to 2.9 s over three runs, against 40 s
   * - lines and branches covered
     - 98.5%, 98.1%
     - 98.5%, 98.1% (``--only coverage`` at d700caf)

Mutant 17 is the one survivor, and no port test can reach it. It clears the
error flag of fill entry 2 while the entry is free. Nothing reads the flag in
that state, and allocation clears it in any case, so no output can differ. All
ten runs pass with it switched on. Sign-off sets such a mutant aside by rule
once a proof shows that it changes only what no output uses, and that proof
takes 17 to 19 s of wall time for this mutant against a limit of about 20 s.
The release run and one of the three runs here (d700caf) set it aside and
counted 30 of 30. The other two, this one included, stopped the proof and
counted it as a survivor.

The new bench also passes on the release run's netlists (``--only gatesim`` at
dcdfa76, with the synthesized and final netlists of d23a296, whose RTL is
unchanged)::

   PASS  gatesim      20 of 20 items passed, 149 s

In the simulator of ``make random-start``, ``+test=resets`` passes from a
random start (seed 1), and ``+test=fills`` and ``+test=ordering`` pass in four
states. The whole sign-off was not run again.

Release 1.2
-----------

The RTL of release 1.2 (6e9e2c2) changed the text of the LRU update, the miss
slots and the fill entries, and the draw moved with it. The whole sign-off of
6e9e2c2 caught 28 of the 30 mutants of all modules (4 set aside) and 20 of the
20 in control logic, against bars of 26 and 14. The two survivors:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no run caught it
   * - 4
     - ``fill_set[7]`` stuck at 0 in the fill's set compare of LRU group 13
       (``rtl/l1d_array_ctrl.sv``, sets 208 to 223)
     - A fill into one of those sets leaves its LRU bit as it was, so the next
       victim there is the other way. No run fills a set from 208 to 223 and
       then replaces in it while both ways are valid, which is the port test
       that would show it (the replacement order is in the specification).
   * - 28
     - ``u_load_pipe1.g_slot[0].vaddr`` never reset
       (``rtl/l1d_load_pipe.sv``)
     - The register is read only after its slot has taken a load, which
       loads it, so no output can differ. Its proof did not end within
       sign-off's time limit, so it counts as a survivor.

The testbench is the locked copy (``tb/`` equals it, sign-off ``lock``), so the
test for mutant 4 is listed here and not added. Both survivors stay listed as
misses in the README.

Release 1.3
-----------

The two survivors of release 1.2 are answered by a bench of its own beside the
locked one, ``tests/extra_bench/l1d_extra_tb.sv`` (top ``l1d_extra_tb``). It
drives the block from its ports alone, with an MMU that maps every page to the
other page colour, an AXI4 memory that serves WRAP bursts in AR order, and no
stores or snoops. ``signoff/l1d.toml`` names it under ``[[extra_bench]]``, so
sign-off runs it in coverage and mutants. It does not run in the bench group,
and it never counts at a release: there the figure stays that of the locked
bench, which sign-off prints beside the other (93.3% below). The RTL and the
locked bench were not changed.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Run
     - What it does
     - Checks
   * - ``+test=replacement``
     - Loads one line in each of the 256 sets, waits until the block is
       quiet, and repeats with the lines 0, 1, 0, 2, 3, 2, 0, 1, 0, 2, on the
       pipes in turn. A model of the replacement order of the interface
       document (section Fills and write-backs) predicts a hit or a miss in
       every set.
     - Every set sends one AR for a predicted miss and none for a hit, and
       every answer carries the memory's data.
   * - ``+test=miss_slot_reset``
     - Offers a pipe 1 miss, asserts ``rst_n`` for 160 ns (the minimum
       length) 0 to 27 cycles after its acceptance, with the MMU answering
       or holding its answer, and offers a miss to another line so that it
       is taken in the first cycle the pipe is ready.
     - The readies rise within 262 edges, the new miss sends the only MMU
       request and the only AR, both for its own line, and returns its data.
       A second load of that line hits.

The order of the lines decides what the replacement test can see. The fourth
pass (line 2) replaces line 1 in way 1, which must leave the bit on way 0, and
the sixth pass (line 2 again) shows that as a hit. The seventh pass (line 0)
installs in way 0, which must move the bit to way 1, and the ninth shows that
as a hit. A fill that leaves the bit alone therefore costs an AR where a hit is
due, in either direction. The locked bench could not see this.
Its ``victim_order`` covers sets 32 to 55 only, and in ``victim_order_all_sets``
every fill is followed either by a hit, which writes the bit whatever the fill
left, or by the last replacement, after which no load shows which line
stayed.

Mutant 4
~~~~~~~~

``mutants.csv`` names the change as ``fill_set[7]`` stuck at 0 in one ``$eq``
of LRU group 13, which is the compare of set 211 alone and not of all sets
from 208 to 223. The test was run against the frozen RTL, against a copy of
``rtl/l1d_array_ctrl.sv`` in ``build/extra_bench/`` with bit 7 held at 0 in all
16 compares of group 13, and as sign-off's mutant 4. It fails on both changed
designs, in exactly the sets that the change reaches:

.. list-table::
   :header-rows: 1

   * - Design
     - ``replacement``
     - ``miss_slot_reset``
   * - frozen RTL
     - pass, 2,560 loads in 25,158 cycles
     - pass
   * - group 13 broken (own copy)
     - fail, sets 208 to 223 in pass 6 (1 AR each, 0 expected), then pass 7
     - pass
   * - mutant 4 (``+signoff_mutant=4``)
     - fail, set 211 in passes 6 and 7
     - not recorded (sign-off keeps the log of the failing run)

From ``build/extra_bench/so/mutants/runs/4.log``::

   line 3 on pipe 0: 256 ARs expected, 0 sets wrong
   ERROR cycle 14418 [line 2 on pipe 1] set 211: 1 ARs for line 2, expected 0 (the model's ways now hold 32463 and 22442)
   line 2 on pipe 1: 0 ARs expected, 1 sets wrong
   ERROR cycle 17857 [line 0 on pipe 0] set 211: 0 ARs for line 0, expected 1 (the model's ways now hold 02400 and 22442)
   BENCH FAIL: 2 errors

``tests/cases/extra_bench/run.sh`` keeps the set 211 change as a case of
``make ci-scripts``. It writes the changed copy and a design file that runs the
replacement test, runs sign-off's bench group on them, and passes only when the
test fails in set 211 and nowhere else. It exits 2 when the RTL line has moved
or the bench did not run, and takes about 10 s.

Mutant 28
~~~~~~~~~

No port can see mutant 28, and the extra bench does not catch it. In
``rtl/l1d_load_pipe.sv`` a slot's ``vaddr`` is clocked only by ``slot_take``
(line 608), which is the condition under which the slot leaves
``SLOT_FREE`` (lines 526 to 529), so the register is loaded in the same cycle
as the slot becomes live. Every read is behind a live slot:

- ``miss_vaddr`` (line 518) picks ``slot_vaddr[request_index]``, which is the
  slot in ``SLOT_REQUEST`` whenever ``miss_request`` is high. With no request,
  ``request_index`` is 0 and slot 0's value reaches the fill buffer, but there
  it only feeds ``match_any`` (``rtl/l1d_fill_buffer.sv`` lines 339 and 349),
  whose results ``joined``, ``refuse`` and ``allocate`` (lines 362 to 364)
  are all gated by ``chosen_valid``.
- ``candidate_vaddr`` (line 685) is loaded only while ``next_found``, from a
  slot in ``SLOT_READY`` or ``SLOT_RELOOK``.
- ``head_blocked`` compares it only under ``slot_live`` (line 743).

``rst_n`` clears ``slot_state`` to ``SLOT_FREE`` (line 657), so the value that
the mutant keeps across a reset is overwritten before any read. The reset test
shows this on a mutated copy in ``build/extra_bench/`` (the reset of slot 0's
``vaddr`` removed in pipe 1 only). Slot 0 keeps its start value of all ones
through the first reset, and later still holds the cut line when ``rst_n``
rises (``00900045`` at cycle 695). In both cases the first miss after the
reset overwrites it (cycles 562 and 957). Both runs pass on that copy, with
``+verilator+rand+reset`` 1 and 2 and seeds 1 to 3.

A proof backs this at the module level. ``abc pdr`` (SBY) proved pipe 1's load
pipe equal to the same module with the mutant at every output, from a reset
start with ``scan_en`` at 0, in 163 s. ``miss_vaddr`` was compared only while
``miss_request`` is high, as the fill buffer reads it, and the clock gates were
modelled as enables. The same miter with slot 0 loading a wrong address failed
in 6 steps. The proof's files are not kept in the repository, and sign-off's
own proof of the whole block still ends at its time limit, so mutant 28 stays a
survivor.

Results
~~~~~~~

``signoff run signoff/l1d.toml --only bench,coverage,mutants -j 4`` on the RTL
of release 1.2 (unchanged since 6e9e2c2), with the extra bench::

   PASS  bench        14 of 14 items passed, 70 s
   PASS  coverage     3 of 3 items passed, 113 s
         note: lines: 99.2% by the design's own bench alone, which is what binds at a release
   PASS  mutants      2 of 2 items passed, 242 s
         note: all: 93.3% by the design's own bench alone, which is what binds at a release
         note: survivor 28 (all): rtl/l1d_load_pipe.sv:617: u_load_pipe1.g_slot[0].vaddr is never reset

   all      96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 4 set aside)
   control  100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (6e9e2c2)
     - With the extra bench
   * - mutants caught, all
     - 28 of 30 (93.3%)
     - 29 of 30 (96.7%), and 28 of 30 by the locked bench
   * - mutants caught, control
     - 20 of 20
     - 20 of 20
   * - survivors
     - 4, 28
     - 28
   * - lines and branches covered
     - 99.2%, 98.9%
     - 99.2%, 98.9% (the extra bench adds none)
   * - extra bench, both runs
     - none
     - 0.23 s in sign-off's simulator

Both runs also pass in the four-state simulator of ``make xcheck`` from X
(seed 1), and the replacement run fails there on the group 13 copy. The
gate-level runs were not repeated, because the extra bench does not run in
gatesim. At a release the mutant figure stays 93.3%, with both mutants listed
as survivors, until the locked bench takes the replacement test.

Metal level draw
~~~~~~~~~~~~~~~~

Sign-off of ``l1d_metal`` draws its mutants from that level's copy of the RTL,
which differs from ``rtl/`` only in the snoop-hit line of ``l1d_snoop.sv``, so
the line numbers below hold for both. It catches 28 of 30 (93.3%), 27 of them
with the locked bench alone (90.0%), and 20 of 20 in control logic. Mutant 4
is in this draw too, and the replacement test still catches it. Mutant 28 is
the slot register shown above. The other survivor is mutant 16::

   16,all,survived,,"...rtl/l1d_fill_buffer.sv:1098: the value after 'if (allocate & (free_index == 3'(e))) begin' stuck at 0 ..., in the logic of u_fill_buffer.entry_error (Yosys's $pmux, pin B, bit 2 of 3)"

In ``mutants/rtl.json`` that ``$pmux`` is the case on ``entry_state[2]`` that
drives ``entry_error[2]``, and bit 2 of pin B is its ``ENTRY_FREE`` arm, which
is ``(allocate & (free_index == 2)) ? 0 : entry_error[2]``. The mutant
therefore clears entry 2's error bit in every cycle while the entry is free,
instead of only when a fill takes it. Nothing reads the bit while the entry is
free. ``fill_ready``, ``fill_error`` (lines 292 and 293), ``entry_held`` (line
568) and the install choice (line 666) read it in ``ENTRY_FULL`` or
``ENTRY_END`` only, and line 1163 in ``ENTRY_DATA`` only. The one way out of
``ENTRY_FREE`` is the allocation at line 1098, which writes 0 in both designs.
No port can see mutant 16, and sign-off's own proof of the whole block ended at
its conflict limit (``proofs/proof16.log``: "No output failed in 4 frames",
"Reached local conflict limit (500)").

A proof backs this at the module level. ``equiv_induct`` in Yosys proved
``l1d_fill_buffer`` (``NUM_FILL`` = 3, all inputs free) equal to a copy that
clears entry 2's error bit while it is free, in one induction step and 490 s.
Registers and outputs were matched by name, and ``entry_error`` was compared
only where it can be read, through an added signal that is the bit AND a state
other than ``ENTRY_FREE``. The clock gates were modelled as enables with
``scan_en`` at 0, and indices beyond the entries read 0 in both copies. The same
proof on a copy in which entry 2 keeps its error bit through an allocation
leaves exactly that signal's bit 2 unproven. ``abc pdr`` found that copy's
counterexample in 30 steps, and gave no answer for mutant 16 within 15
minutes. The proof's files are not kept in the repository, so mutant 16 stays
a survivor.

The extra bench now has a third run for the read error path of the interface
document (section Errors). It does not catch mutant 16, and no test can.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Run
     - What it does
     - Checks
   * - ``+test=fill_error_reuse``
     - Runs four rounds. In each, the next AR with ``axi_arid`` 2, 0, 1 and
       then 2 gets SLVERR on beat 0, 1, 2 and 3, while twelve misses to other
       lines wait on both pipes, so the failed entry takes new fills straight
       after. The fill entry is read from ``axi_arid``, and the test needs
       no more than three entries.
     - The load on the failed fill gets ``rsp_err`` and zero data, and every
       other load gets the memory's data. The failed entry takes at least one
       more fill in the round, and a reload of the failed line sends a new AR.

It was run on the frozen RTL, on two copies of ``rtl/l1d_fill_buffer.sv`` in
``build/extra_bench2/``, and on sign-off's mutated netlist of the metal level:

.. list-table::
   :header-rows: 1

   * - Design
     - ``fill_error_reuse``
     - ``replacement``, ``miss_slot_reset``
   * - frozen RTL, four-state simulator from X (seed 1)
     - pass, 52 loads in 1,338 cycles, 0.19 s
     - pass
   * - frozen RTL and metal RTL, sign-off's bench group
     - pass
     - pass
   * - entry 2 keeps its error bit through an allocation
     - fail, 14 errors, every one on fill entry 2
     - pass
   * - entry 2 clears its error bit while free (mutant 16 as RTL)
     - pass
     - pass
   * - mutant 16 (``+signoff_mutant=16``)
     - pass
     - pass
   * - mutant 4 (``+signoff_mutant=4``)
     - pass
     - replacement fails, 2 errors

From the run on the copy that keeps the error bit::

   ERROR cycle 343 [error on entry 2, beat 0] pipe 0 load of 84908880 answered with an error (fill entry 2)
   error on entry 2, beat 0: entry 2 took 4 of 12 fills, 1 failed
   ERROR cycle 562 [error on entry 0, beat 1] pipe 1 load of 849089e0 answered with an error (fill entry 2)
   BENCH FAIL: 14 errors

The locked bench also fails on that copy, in 7 of its 10 runs (``errors``,
``workload``, ``random`` with both seeds, ``aliases``, ``ring`` and
``resets``), so the new run adds no caught mutant of its own.
``tests/cases/extra_bench/run.sh`` keeps the copy as its second case, which
passes only when the fill error test fails with every error on fill entry 2.
Both cases together take about 25 s.

The mutants and coverage groups were not run again with the third run, and it
runs only where the ``[[extra_bench]]`` blocks of ``signoff/`` list
``+test=fill_error_reuse``.

130 MHz level draw
~~~~~~~~~~~~~~~~~~

Sign-off of ``l1d_130`` draws its mutants from that level's copy
(``build/l1d_130/design``, both patches applied), so its draw differs from the
other levels'. The whole sign-off of the layout of commit 3e38c83
(``runs/speed_grade_layout.rst``) gave::

   PASS  mutants      2 of 2 items passed, 524 s
   all      90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 2 set aside)
   control  100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
         note: all: 86.7% by the design's own bench alone, which is what binds at a release
         note: survivor 9 (all): .../l1d_130/design/rtl/l1d_read_bank.sv:26: u_read_bank_even.way1_held is never reset
         note: survivor 16 (all): .../l1d_130/design/rtl/l1d_fill_buffer.sv:1098: the value after 'if (allocate & (free_index == 3'(e))) begin' stuck at 0 ...
         note: survivor 28 (all): .../l1d_130/design/rtl/l1d_load_pipe.sv:617: u_load_pipe1.g_slot[0].vaddr is never reset

Mutants 16 and 28 are those shown above. The extra bench catches one more
than the patched bench, which a release does not count.

Mutant 9 is new to this draw. It leaves ``way1_held`` of the even read bank
without its reset, so after ``rst_n`` the register holds whatever it held
before until the bank's first capture. Each read bank loads both of its
registers together, behind a clock gate that ``bank_capture`` opens in the
cycle after the array controller reads the bank (``l1d_array_ctrl.sv``, lines
371 to 385), and each reader of ``bank_data`` takes it only in the cycle after
a read of its own: a load in C3 (``l1d_load_pipe.sv`` line 438), the fill
buffer's write-back copy in its second read stage (``l1d_fill_buffer.sv`` line
783) and the snoop's CD buffer on ``bank_capture`` (``l1d_snoop.sv`` lines 435
to 438 of the level's copy, 396 to 400 in ``rtl/``). By that reading of the RTL no reader sees the register before a
capture has loaded it, and no port can see mutant 9. The proof below backs
that reading. Sign-off still counts mutant 9 as a survivor, and the bars are
met without it (86.7% against 85%).

Mutant 9 proof
~~~~~~~~~~~~~~

The read bank drives ``read_data`` straight from ``way1_held`` whenever
``way_select`` is high, so the module alone is not equal to the mutant. The
proof therefore has two parts, both run by SBY with ``abc pdr`` from a reset in
the first cycle:

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Task
     - What it checks
     - Result
   * - ``bank_any``
     - The original and the mutant ``l1d_read_bank`` with shared inputs give
       the same ``read_data`` in every cycle out of reset.
     - fails at step 1, in 1 s
   * - ``bank``
     - The same miter, compared only once ``capture`` (or ``scan_en``) has
       been high since the last reset.
     - proved, in 1 s
   * - ``readers``
     - In the original block, no register takes the even bank's
       ``bank_data`` before the array controller's ``bank_capture[0]`` has
       been high since the last reset.
     - proved, in 26 s

The ``bank_any`` counterexample is the expected one. ``rst_n`` is low in step
0, and in step 1 ``way_select`` is 1 with no capture, so the original reads 0
and the mutant reads its start value (``0x2000000000000`` in the trace).

A Yosys cone search on the flattened block (clock gates turned into enables)
shows that ``u_read_bank_even.way1_held`` reaches no port and no macro pin
without a register in between. The first registers it reaches are
``ld0_rsp_data``, ``ld1_rsp_data``, the snoop's ``buffer`` and the four
``pair`` registers of the write-back buffer. ``readers`` asserts, for each of
them, that the even bank is loaded whenever the register can take it:

.. list-table::
   :header-rows: 1

   * - Reader
     - Takes the even bank when
   * - load pipe 0 and 1
     - ``respond & !c3_answer & !c3_vaddr[3]``
   * - fill buffer, through ``wb_write_data``
     - ``wb_write`` outside ``SEQ_MOVE0`` and ``SEQ_MOVE1``
   * - snoop
     - its ``bank_capture & !cd_shift``

These conditions ignore the forwarded byte mask and the write-back entry
select, so they are wider than the real ones. The model keeps the array
controller, both load pipes, the fill, store, write-back and snoop units and
the race tracker. The SRAM macros, the reset synchronizer and the ring are cut
points whose outputs are free in every cycle, so ``core_rst_n`` can fall at
any time, and unconnected inputs and don't-care values are free too. The clock
gates are modelled as enables with ``scan_en`` and ``scan_mode`` at 0.

The first ``readers`` run failed at step 261, because the check read bit 3 of
a 32-bit copy of ``c3_vaddr``, which is declared ``[31:3]``. With that fixed it
passed.

Bad case. The same script, on a copy in which the mutant's ``way1_held`` loads
on every clock and the array controller never captures the even bank
(``bank_capture <= bank_read & 2'b10``), gives two counterexamples:

.. list-table::
   :header-rows: 1

   * - Task
     - Result on the bad copy
   * - ``bank``
     - fails at step 3, in 1 s
   * - ``readers``
     - ``snoop_after_capture`` fails at step 265, in 153 s

A run of the bad copy with ``abc --keep-going pdr`` also failed the load pipe 0
check at step 261 and the load pipe 1 check at step 263. It gave no answer on
the fill buffer check within its 20 minute limit, so that check has not been
seen to fail, and a wrong condition for it would go unnoticed.

What it covers. Together the parts show that, in functional mode, mutant 9
cannot change what the block's registers take from the even bank, and hence
any port. They do not prove the whole block equal to the mutant. The reader
conditions and the cone search were read from the RTL and are not proved
themselves, and scan shift is not covered.

Rerun the proof from the repository root after ``make speed-design``::

   tests/proofs/read_bank_reset/run.sh [RTL_DIR]
   tests/proofs/read_bank_reset/run.sh --bad [RTL_DIR]

``RTL_DIR`` defaults to ``build/l1d_130/design/rtl``. The script writes to
``build/proofs/read_bank_reset`` and prints one verdict line. It exits 0 on a
proof, 1 on a counterexample and 2 when it cannot run or decide, and every task
has a limit of 1,200 s. The proof takes about 30 s and the bad case about
2.5 minutes.
