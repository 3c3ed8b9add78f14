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
