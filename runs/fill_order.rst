Fill order and the locked testbench's W pairing
===============================================

Two changes stood between the layouts of ``port_mends.rst`` and a signed-off
release. With ``NUM_FILL`` at 5 or 6 a fill entry could wait for the array
sequencer for ever, against the interface document (Fills and write-backs:
every fill "goes on to answer its loads"). And the locked testbench failed "W
beat before its AW transfer" whenever its slave took a W beat ahead of the AW
transfer; its new copy joins such beats to the next AW transfers in order and
fails beats that are never joined. The RTL of fc53723 mends the first, every
level is laid out again from it, and every level is signed off with the new
testbench.

Cause and fix
-------------

``l1d_fill_buffer`` picked the next entry for the array sequencer by entry
number: the lowest-numbered entry in its compare state that no other entry
blocked, and for installs the lowest-numbered full entry. With three or four
entries no run showed a starved entry, but with five or six the low entries
kept coming back to compare while a high one waited there, so its AR never
went out. The pick now takes, among the entries that may take the sequencer
for the same step, the one with no older candidate by ``entry_older``, which
the MMU pick already used. An entry then waits for at most the entries that
took their slots before it. Installs still go ahead of searches. The
interface document states this order (a1e639b).

Test
----

``fill_order`` in the extra bench (``tests/extra_bench/l1d_extra_tb.sv``)
loads from both pipes in every cycle, at random from 128 lines that meet eight
to a set in 16 sets, with the MMU answering in the next cycle and the R beats
right after the AR transfer, and fails any load that is not answered within
600 cycles. Every level's sign-off configuration runs the test at the level's
own count of 3 entries. The bench sets ``NUM_FILL`` only when ``FILL_ENTRIES``
is given, and the own check ``fill_order`` (``make fill-order``, and
``make l1d_130-fill-order``, ``l1d_dual-`` and ``l1d_32k-`` on those levels'
copies) runs it at 5 and 6 entries with seeds 1 to 3, in ``make signoff`` and
in CI.

The test first stood in the sign-off configurations a second time, with
``FILL_ENTRIES=6``. The sign-off's mutants replace ``l1d`` with a netlist that
has no parameters, so neither of the extra bench's builds compiled there
(``PINNOTFOUND: NUM_FILL``), and that ``make signoff`` was stopped after the
base's mutants failed; the 6-entry run moved to the own check (fdb784d). With
it, coverage and mutants at ``l1d`` pass (``--only coverage,mutants``:
survivors 16 and 28, 86.7% by the locked testbench alone).

.. list-table::
   :header-rows: 1

   * - run
     - pick of 9b68fbd
     - oldest-first pick
   * - sign-off's simulator, 6 entries
     - fails at cycle 883: entries 4 and 5 never sent an AR
     - passes: 2,206 loads, longest wait 225 cycles, 259 or 260 ARs an entry
   * - sign-off's simulator, 3 entries
     - not run
     - passes: 2,062 loads, longest wait 243 cycles
   * - simulator, 5 entries, seeds 1 to 5
     - 12 to 20 loads late in each run, answered after up to 10,062 cycles
     - passes, longest wait 253 to 290 cycles
   * - simulator, 6 entries, seeds 1 to 5
     - 20 late loads in each run (the bench stops there)
     - passes, longest wait 225 to 255 cycles
   * - simulator, 3 and 4 entries
     - passes (longest wait 242 to 344 cycles)
     - passes
   * - simulator, seeds 1 to 60 at 3 to 6 entries
     - not run
     - 240 runs pass, longest wait 342 cycles
   * - ``make fill-order``, 5 and 6 entries, seeds 1 to 3
     - all six runs fail, first at cycle 883 (entry 4, and 5, never sent an AR)
     - all six pass, longest wait 225 to 290 cycles

The sequencer spends about 13 cycles on each fill here, so a load may wait for
some 15 fills and its own (about 230 cycles), and a miss that finds its line
past the last beat is refused and asks again (about 100 cycles a time); the
bound allows three such refusals. Every earlier extra-bench test gives the
same output as before the change. The "previous pick" column ran on a copy of
``rtl/l1d_fill_buffer.sv`` from 9b68fbd, the commit before the mend; the
sign-off's rows are ``signoff run --only coverage`` on ``signoff/l1d.toml`` and
on a copy of it that names a design file with that copy. The other rows are
the simulator run directly on the bench, outside sign-off.

Layouts
-------

Every level was laid out again at ``THREADS = 4``. The first run of
``l1d_dual`` stopped at global routing: the timed placement had filled the
tag channel's mouth at a cell density of 0.37 and the ground west of it at
0.41 (0.13 and 0.06 in the layout of ``port_mends.rst``), global routing found
155 gcell edges over capacity around x 1,000 to 1,100 um, y 850 to 1,000 um,
and after repair the install data to ``u_data_way0_even`` still missed setup
by 0.44 ns, so the flow's guard at -0.2 ns stopped it. The worst path ran
from ``u_fill_buffer.seq_entry[2]`` through the install data's select to
``A_DIN[28]``, with an ``o21ai_1`` driving 0.25 pF at a slew of 3.72 ns over a
detoured wire. The tag channel now has the data channels' cap of 30% in
global placement (``CAPPED_CHANNELS``, 681dc8d), taken away before detailed
placement like theirs; the first global route then had 2 edges by one track
and +0.60 ns.

====================  ================  ==================  ==================
level                 flow, finish      cells other than    gcell edges over
                      (setup, hold)     spares (before)     capacity (before)
====================  ================  ==================  ==================
``l1d``               +0.86, +0.10      35,401 (35,753)     15, 2 tracks (24)
``l1d_eco``           +0.32, +0.06      as ``l1d``
``l1d_130``           +0.18, +0.10      36,306 (36,728)     8, 1 track (10)
``l1d_dual``          +0.81, +0.10      36,072 (36,109)     4, 1 track (8)
``l1d_32k``           +0.51, +0.10      40,034 (40,115)     2, 1 track (1)
====================  ================  ==================  ==================

The ECO, metal and ReadOnce stages ran on the new base as before. The
overflow of ``l1d_dual`` lies at the west corners of the tag channel's mouth,
that of ``l1d_32k`` at the lower even data macro's south-east corner, and in
the base and ``l1d_130`` at the lower data macros' ends as before
(``signoff/pending``). Detailed routing ends with no violation at every level.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10`` ran at fdb784d on the
layouts above, which it found current (the RTL of fc53723, the flow of
681dc8d). It took 2 h 8 min and ended with 79 steps passed, 7 open on
rows of ``signoff/pending``, and 2 failed. ``l1d_dual`` failed crossings alone: its
new chain 7 ends on ``u_ring.field_payload[2]``, so the qualified entry of the
ring's payloads took that register's path to ``scan_out[7]`` and failed it,
and the scan output's own entry then matched nothing. Its configuration now
takes the scan output first (16bbc12), and
``make l1d_dual-signoff-run SIGNOFF_FLAGS=--record`` there passed in 9.5
minutes.

======================  ===========  ==========  =========  ================
level                   verdict      setup       hold       before (af5b5f0)
                                     (slow)      (fast)
======================  ===========  ==========  =========  ================
``l1d``                 PASS, 29     +0.534      +0.094     +0.666, +0.097
``l1d_eco``             PASS, 30     +0.176      +0.052     +0.064, +0.086
``l1d_metal``           PASS, 30     +0.534      +0.094     +0.666, +0.097
``l1d_eco_metal``       PASS, 30     +0.176      +0.052     +0.064, +0.086
``l1d_130``             PASS, 29     +0.170      +0.098     +0.335, +0.083
``l1d_dual``            PASS, 29     +0.804      +0.090     +0.730, +0.094
``l1d_eco_readonce``    PASS, 30     +0.174      +0.047     +0.064, +0.087
``l1d_32k``             PASS, 29     +0.501      +0.102     +0.494, +0.074
======================  ===========  ==========  =========  ================

The verdict lines and the run's last lines::

  SIGNOFF PASS l1d: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS l1d_eco: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS l1d_metal: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS l1d_eco_metal: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS l1d_130: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF FAIL l1d_dual (not signed off): 28 passed; failed: crossings; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS l1d_eco_readonce: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS l1d_32k: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  MAKE SIGNOFF FAIL: l1d_dual-signoff-run l1d_eco_readonce-clock-tree
  79 passed, 2 failed
  SIGNOFF PASS l1d_dual: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

With the new testbench the bench, gate simulations, coverage, mutants, power,
IR drop and goals pass at every level. The mutants' draws leave survivors 16
(fill entry 2's error bit cleared while the entry is free) and 28 (the
miss-slot address without a reset) at every level, 93.3% of all mutants and
every control mutant caught, and 86.7% (90.0% at ``l1d_eco_readonce`` and
``l1d_32k``) by the locked testbench alone. The whole-design proof of
``l1d_eco_readonce``, which ended with no answer on the previous layouts, is
proved (2,646 points), and ``l1d_32k``'s tag banks lead the registers' mean
by 0.159 ns at most (0.252 ns before).

Clock sinks of the ReadOnce level
---------------------------------

``make l1d_eco_readonce-clock-tree`` failed::

  FAIL  func  slow 5787 sinks compared, 20 over 10 ps, largest -19.1 ps at u_fill_buffer.g_request[0].ppn[9]$_DFF_PN0_/CLK
  PASS  func  fast 5787 sinks compared, 0 over 10 ps, largest -6.1 ps at u_fill_buffer.g_request[0].ppn[1]$_DFF_PN0_/CLK

The 20 sinks hang on one leaf below ``u_fill_buffer.g_request[0]``'s
translation gate, whose output ``_00479_`` keeps every wire. On
``l1d_eco_metal`` the net ``_02216_`` (the inverse of
``u_snoop.request_pair``) ran on Metal5 one track from ``_00479_`` over
34.6 um. The edit gives ``_02216_`` a new reader, so the stage removes its
wires and routes it again, with the free tracks beside the clock wires
obstructed, and the new route leaves that track: the gate's load falls from
9.93 to 7.69 fF in the flow's slow extraction, already after the edit's own
route. A working-tree change of ``flow/eco_common.tcl`` that left each
rerouted net's own runs beside clock wires unobstructed gave the same route
for ``_02216_`` (7.69 fF), moved the ECO and metal levels' layouts, and was
taken back; ``make eco``, ``make metal`` and ``make readonce`` then rebuilt
DEFs equal to those signed off. Routing only a changed net's new branch and
keeping its old wire was not tried. The item stands in ``signoff/pending``.

Not run
-------

No release was run on these layouts. The fill order test at five and six
entries runs as an own check on the RTL, not on the netlists.
