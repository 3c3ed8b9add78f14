Port mends after release 1.7
============================

Five faults at the ports were present at every level of release 1.7 (cases H1
to H5 of the review table). The RTL of 693bab5 mends them; every level is
laid out again from it, the base and the three levels from synthesis and the
ECO, metal and ReadOnce levels by their stages on the new base, and every
level is signed off again.

Causes and fixes
----------------

- W waited for AW (H1). ``l1d_writeback_buffer`` started the W burst at the
  AW transfer, so a slave that asserts AWREADY only with WVALID high, as
  AMBA AXI, A3.3.1 allows, hung the write-back for good. The burst now starts
  with AWVALID, and an entry whose W beats are done goes from the AW transfer
  straight to its response.
- A handed-back unique fill installed S (H2). ``l1d_fill_buffer`` took
  IsShared from the last beat of every fill. Only a shared fill takes it now.
- Three miss slots (H3). ``l1d_load_pipe`` reserved a slot for a load entering
  C2 in every cycle. The reservation now counts the load that does enter C2.
- The ring's counter was lost at some clock ratios (H4). The ring side kept a
  staged counter only if it still saw the request two of its edges later,
  while the ``clk`` side dropped the request three of its own edges after
  taking the settings. The ring side now takes the counter at the edge where
  it sees the request, from a payload register without reset that loads only
  at the edge that raises the request, and it no longer stages or waits. The
  ``clk`` side drops the request only after the acknowledge, as before.
- Write-back errors left in entry order (H5). ``l1d_writeback_buffer`` now
  remembers which pending error came first.

Tests
-----

The extra bench (``tests/extra_bench/l1d_extra_tb.sv``) has one test for each
case, run at every level (9d1ec48). On the RTL of ee99c02 each fails, with
these first errors at ``l1d``; on 693bab5 each passes at every level:

=========================  ==========================================================
test                       first error on the RTL of ee99c02
=========================  ==========================================================
``wvalid_first``           AWVALID high with WVALID low for 200 cycles (AW of
                           5e9a5500, ID 4): the slave asserts AWREADY only with
                           WVALID high
``handback_exclusive``     the handed-back store to 04c00f00 asked for another
                           fill: 2 ARs for its line, 2 unique (the snoop rounds
                           answer 5'b01000)
``four_miss_slots``        pipe 0 hit of 04c02580 with three misses parked: no
                           response 59 cycles after its transfer
``ring_counter``           at 8.70/53 ns: a capture 15.24 ring periods after the AC
                           transfer read counter 0; at 7.69/40 ns (``l1d_130``): 3
                           of 28 captures 16 periods or more after the hit lacked it
``writeback_error_order``  write-back reports in entry order, not B order, at
                           offset 0
=========================  ==========================================================

``ring_counter`` ends with 16 rounds of a core reset (f5ba7d3): each counts one
hit, asserts ``rst_n`` 23 ns further into the free-running handshake than the
round before, captures while ``rst_n`` is low and expects the counter from
before the reset, and captures again 16 ring periods after the release and
expects 0. It was added for a mutant of the stand-in's draw that survived
every earlier run (``u_ring_sync.running`` stuck at 1, so that the ``clk``
side reloads the payload in reset): on a copy with that change, captures in
the reset read 0 in 5, 4 and 4 of the 16 rounds at 8.70/53, 7.69/40 and
8.70/40 ns, and on 693bab5 the test passes at 8.70 ns with ``ring_clk`` at 15,
40, 53 and 80 ns and at 7.69 ns with 15, 40 and 53 ns (the simulator, seed 1).

``miss_join`` (7430f19) was added for a control mutant of the stand-in's draw
at ``l1d_130`` that survived every run (``entry_open`` stuck at 0, so that no
miss joins a fill in flight): with R held, pipe 0 misses a line and pipe 1
loads another dword of it at least 5 cycles before the last beat, and both
answers must come 6 or 7 cycles after the last beat, as the interface
document's table gives. On copies with that change the joined load answered
16 to 19 cycles after the last beat, in all four rounds, at ``l1d`` (8.70 ns)
and at ``l1d_130`` (7.69 ns); the RTL of ``l1d``, ``l1d_130``,
``l1d_metal``, ``l1d_eco_readonce`` and ``l1d_32k`` passes, at 6 and 7
cycles (the simulator, seed 1).

The levels' RTL for these runs was built by applying the eco patches in the
make order; the runs were made in Verilator at 8.70 ns (7.69 ns for
``l1d_130``), and the five tests also in the simulator at ``l1d`` and
``l1d_130``, with the same results. ``four_miss_slots`` also passed on copies
with NUM_FILL 4, 5 and 6 (the defaults edited in a copy) and failed on the
RTL of ee99c02 there; sign-off runs it with three entries only, where the
second case (seven held misses) does not apply.

``ring_counter`` as committed, at 693bab5, in the simulator (``+ring_period_ns``):

=========  ========================  ========================
ring_clk   ``clk`` 8.70 ns            ``clk`` 7.69 ns
=========  ========================  ========================
15 ns      pass, 27 captures late    pass, 28
20 ns      pass, 27                  pass, 26
40 ns      pass, 27                  pass, 28
53 ns      pass, 28                  pass, 26
80 ns      pass, 28                  pass, 28
=========  ========================  ========================

"Late" counts the captures 16 ring periods or more after the AC transfer,
every one of which held the hit. A sweep with a working copy of the test
(340 captures from 1 to 22 periods, measured from the AC transfer, which is
4 or 5 ``clk`` cycles before the hit) found the latest capture without the
hit at 9.3 periods at 40 ns, 15.4 at 13 ns with ``clk`` at 8.70 ns and 15.1 at
14 ns with ``clk`` at 7.69 ns, and captures without the hit after 16 periods
from 12 ns down (8.70 ns) and 13 ns down (7.69 ns). The interface document
therefore gives 15 ns as the shortest period at which the bounds hold; the
ring is timed at 40 ns.

The locked testbench
--------------------

The locked testbench (``tb/l1d_tb.sv``) pairs each W beat with an AW
transfer that it has already seen, and fails with "W beat before its AW
transfer" when a beat comes first. Its slave's WREADY is random and does not
wait for AW, so on the mended RTL 7 of its 10 runs fail at ``l1d`` (8 of 12
at ``l1d_130``, 9 of 12 at ``l1d_32k``, 8 of 11 at ``l1d_metal``, 10 of 12 at
``l1d_eco_readonce``), each first on that error. Its bench, gate simulations,
coverage, mutants, power, IR drop and the bench and power goals therefore
stand in ``signoff/pending`` at every level. The testbench is a locked copy,
so the project does not edit it.

``make bench-w-first`` copies the level's testbench, applies
``tests/locked_bench/w_before_aw.patch`` (a W beat that comes first waits in
order for the next AW transfer, and a beat never joined fails the run; every
other check is kept) and runs all of the level's runs in the simulator. At
cd2ca33 every run passed: 10 at ``l1d``, 12 at ``l1d_130``, 12 at
``l1d_32k``, 11 at ``l1d_metal`` and 12 at ``l1d_eco_readonce``, in 25 to
64 s. Early W beats were taken at every level, up to 159 in one run.
``tests/cases/locked_bench/run.sh`` shows the patched copy failing on wlast
moved to the third beat, and the unpatched one on the first early beat.

The project's own check ``random_start`` (``make random-start``) runs the
locked testbench's reset test from three random start states; seed 2 fails on
the same error, so it too stands in ``signoff/pending``, and
``make random-start-w-first`` runs the three seeds on the patched copy, where
all pass (91ebaa0).

``make standin-signoff`` runs the sign-off's bench, coverage, power, IR drop
and goals with the patched copy in the level's design file. Its figures are
marked as the stand-in's wherever they are quoted; the level's verdict stays
with its own configuration.

Interface document
------------------

The interface document (5c716d3) states the mended W rule and the ring's
range, and closes twelve places where a reader had to guess. Their mechanisms
were read in the RTL of 693bab5: the fill buffer's join condition (an entry
stays open until its last beat, or until its store merges) and its request
turn, which moves only on a join, a refusal or an allocation; the merge wait
of 31 cycles before the hand-back; the shared read of a unique fill on a
read-only page; ``st_err_addr`` built from the head's VA[31:3] with three zero
bits; the snoop's decode, in which every type but the three invalidating ones
is sharing, DVM included; and the ring's handshake as changed here. The cycle
figures (the answer table of a miss near its fill's last beat, the first CD
beat from a write-back entry, the forced slot from cycle 5, the install 7 or
8 cycles after a hand-back) are port measurements on the RTL of ee99c02 and
were not measured again on 693bab5. Its changes leave the fill buffer's join
and answer path and the snoop's data path as they were, but the load pipe's
reservation now lets a load enter with fewer free slots, so the forced-slot
figure, measured with loads at full rate, rests on the earlier RTL. The ring's settings and counter crossing after ``ring_rst_n``
are given as the 16-period bound, which the ``ring`` run of the locked
testbench and ``ring_counter`` exercise but do not time from the reset.

Layouts
-------

Flow figures at the end of each level's layout (slow setup, fast hold, in ns),
against the release 1.7 sign-off figures; the sign-off's own figures of the
new layouts are in the next section:

======================  ===================  ================
level                   flow, 693bab5        release 1.7
                                             (sign-off)
======================  ===================  ================
``l1d``                 +0.74, +0.10         +0.870, +0.100
``l1d_130``             +0.33, +0.07         +0.165, +0.094
``l1d_dual``            +0.75, +0.10         +0.665, +0.087
``l1d_32k``             +0.51, +0.06         +0.479, +0.089
``l1d_eco``             +0.30, +0.07         +0.048, +0.062
======================  ===================  ================

On the new base the metal stage chose spare ``spare_r01_c00_and2_0``, whose
``u_snoop.invalidate`` connection runs 1.74 mm, and its route ended with three
violations between the ``clk`` net and an obstruction on the ``clk`` port's
Metal2 pin shape: the stages' blocker index held every net's wires but not
the ports' pin shapes. With the pin shapes indexed (0a7c662), both metal
levels and the ReadOnce stage routed with no violation.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10`` ran at af5b5f0 (RTL
693bab5, the four patches, the flow of 0a7c662), on layouts that ``make gds``,
``make eco``, ``make metal``, ``make readonce`` and the three levels' ``gds``
had built from the same inputs at dfbcbab and that the run found current.
It took 2 h 19 min, with the stand-in runs beside it, and ended with 73 steps
passed, 8 open in ``signoff/pending`` and 4 failed:

======================  =========================  ==========  =========  ==============
level                   verdict                    setup       hold       sign-off run
                                                   (slow)      (fast)
======================  =========================  ==========  =========  ==============
``l1d``                 OPEN, 22 passed            +0.666      +0.097     673 s
``l1d_eco``             OPEN, 23 passed            +0.064      +0.086     637 s
``l1d_metal``           OPEN, 23 passed            +0.666      +0.097     541 s
``l1d_eco_metal``       OPEN, 23 passed            +0.064      +0.086     640 s
``l1d_130``             OPEN, 22 passed            +0.335      +0.083     598 s
``l1d_dual``            FAIL (power, ir), then     +0.730      +0.094     550 s
                        OPEN, 24 passed
``l1d_eco_readonce``    OPEN, 23 passed            +0.064      +0.087     1,002 s
``l1d_32k``             FAIL (power, ir, goals),   +0.494      +0.074     749 s
                        then OPEN, 25 passed
======================  =========================  ==========  =========  ==============

The verdict lines, as the runs printed them (the make signoff run, then the two
sign-offs at 68fe7c7), and the run's last lines::

  SIGNOFF OPEN l1d (not signed off): 22 passed; open: bench, coverage, mutants, gatesim, power, ir, goals; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF OPEN l1d_eco (not signed off): 23 passed; open: bench, coverage, mutants, gatesim, power, ir, goals; not applicable: rebuilt, levels, faults, record
  SIGNOFF OPEN l1d_metal (not signed off): 23 passed; open: bench, coverage, mutants, gatesim, power, ir, goals; not applicable: rebuilt, levels, faults, record
  SIGNOFF OPEN l1d_eco_metal (not signed off): 23 passed; open: bench, coverage, mutants, gatesim, power, ir, goals; not applicable: rebuilt, levels, faults, record
  SIGNOFF OPEN l1d_130 (not signed off): 22 passed; open: bench, coverage, mutants, gatesim, power, ir, goals; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF FAIL l1d_dual (not signed off): 22 passed; failed: power, ir; open: bench, coverage, mutants, gatesim, goals; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF OPEN l1d_eco_readonce (not signed off): 23 passed; open: bench, coverage, mutants, gatesim, power, ir, goals; not applicable: rebuilt, levels, faults, record
  SIGNOFF FAIL l1d_32k (not signed off): 22 passed; failed: power, ir, goals; open: bench, coverage, mutants, gatesim; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF OPEN l1d_dual (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, goals; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF OPEN l1d_32k (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, rebuilt, levels, faults, record
  MAKE SIGNOFF FAIL: l1d_dual-signoff-run readonce-equivalence l1d_32k-signoff-run l1d_32k-signoff-clock-tree
  73 passed, 4 failed

Every level's open checks are the bench, gate simulations, coverage,
mutants, power, IR drop and goals, as ``signoff/pending`` lists them, but at
``l1d_dual``, where power and IR drop are measured, and at ``l1d_32k``, where
the goals are too. There the locked workload passes: at ``l1d_dual`` on the
routed netlist only (26.88 mW), at ``l1d_32k`` in the RTL as well (16.0 bytes
per cycle, hit 4 cycles, CR 5 cycles, 32.63 mW, IR drop 0.28% VDD and 0.23%
VSS). The two sign-offs failed only on the pending rows of power, IR drop and
the goals, under which nothing failed there; 68fe7c7 names the levels in
those rows, and the two sign-offs were run again at that commit with
``--record`` (``make l1d_dual-signoff-run``, ``make l1d_32k-signoff-run``), with
the verdicts above. A run with ``--only bench,power,ir,goals`` at ``l1d`` at
68fe7c7 showed the narrowed rows still matching there.

The other two failed steps are own checks, listed as misses in the README:

- ``readonce-equivalence``: every one of the 19,794 cones of
  ``l1d_eco_readonce`` proved against the ReadOnce RTL, but the proof against
  that RTL as a whole ended INCONCLUSIVE (exit 2): the tool found no relation
  between the registers and asks for the resets to be named. The edit table
  check (the unedited netlist fails at exactly the 14 registers of the table)
  passed.
- ``l1d_32k-signoff-clock-tree``: ``u_vtag1_bank0`` and ``u_vtag1_bank1``
  take their clock 0.213 and 0.252 ns ahead of the mean of 5,989 registers at
  slow, over 0.2 ns; every other bound of the tree passes (insertion
  1.923 ns, skew 0.461 ns, the data macros' leads 0.191 to 0.208 ns).

The open steps are release 1.1's cell count and overflow at ``l1d``,
``l1d_130`` and ``l1d_dual``, the overflow of ``l1d_32k`` and
``random_start``, whose stand-in ``random-start-w-first`` passed. The
figures of the own checks are in the README's table.

Stand-in
--------

``make LEVEL=... standin-signoff`` with the bench, coverage, power, IR drop,
goals, mutants and gate simulations ran at every level at af5b5f0. At every
level every item of those checks passed but the pending rows, under which
nothing failed, and, at ``l1d_eco_readonce``, the gate simulations of the
synthesized netlist, which did not exist yet when the stand-in ran (the
routed netlist's passed); that one was run again below.

======================  ==================  =================  ========  ==============
level                   bench: bytes per    lines, branches    power     IR drop
                        cycle, hit, CR                                   VDD, VSS
======================  ==================  =================  ========  ==============
``l1d``                 16.0, 4, 5          99.2%, 99.0%       26.44 mW  0.24%, 0.21%
``l1d_eco``             16.0, 4, 5          99.2%, 99.0%       26.44 mW  0.24%, 0.21%
``l1d_metal``           16.0, 4, 5          99.2%, 99.0%       26.44 mW  0.24%, 0.21%
``l1d_eco_metal``       16.0, 4, 5          99.2%, 99.0%       26.44 mW  0.24%, 0.21%
``l1d_130``             16.0, 4, 6          99.3%, 98.9%       30.17 mW  0.25%, 0.23%
``l1d_dual``            16.0, 4, 5          99.2%, 99.0%       26.88 mW  0.17%, 0.12%
``l1d_32k``             16.0, 4, 5          99.3%, 98.9%       32.63 mW  0.28%, 0.23%
``l1d_eco_readonce``    16.0, 4, 5          99.2%, 99.0%       27.14 mW  0.24%, 0.22%
======================  ==================  =================  ========  ==============

7430f19 adds ``miss_join`` to the extra bench, which feeds coverage and
mutants, so those two ran again at every level there, with the gate
simulations at ``l1d_eco_readonce`` (all passed). Every item passed but the
pending rows; coverage is unchanged to the figure above, and the mutants are:

======================  ==================  ==============  ==========================
level                   all (own bench      control (own    survivors
                        alone)              bench alone)
======================  ==================  ==============  ==========================
``l1d``                 96.7% (90.0%)       100% (100%)     28
``l1d_eco``             96.7% (90.0%)       100% (100%)     28
``l1d_metal``           93.3% (86.7%)       100% (100%)     16, 28
``l1d_eco_metal``       93.3% (86.7%)       100% (100%)     16, 28
``l1d_130``             96.7% (90.0%)       100% (95.0%)    28
``l1d_dual``            93.3% (86.7%)       100% (100%)     16, 28
``l1d_32k``             96.7% (93.3%)       100% (100%)     28
``l1d_eco_readonce``    93.3% (90.0%)       100% (100%)     16, 28
======================  ==================  ==============  ==========================

Mutant 28 leaves the miss-slot address of pipe 1's first slot without a reset,
and mutant 16 clears fill entry 2's error bit while the entry is free; both
survived release 1.7's draws too, and ``runs/mutants.rst`` says why no port
can see them. Before the two new tests, mutant 11 (``u_ring_sync.running``
stuck at 1) survived the stand-in's draws at ``l1d`` to ``l1d_eco_metal`` at
dfbcbab, and control mutant 95 of ``l1d_130`` (``entry_open`` stuck at 0) at
af5b5f0; the same draws now catch them, in ``ring_counter`` and
``miss_join``. The locked testbench alone misses control mutant 95 at
``l1d_130``.

