Layout of the 130 MHz level
===========================

``l1d_130`` is laid out from synthesis at 7.69 ns with every rule of release
1.3 (floorplan, channel mouths' cut rows, ring fence, spare grid, gating and
operand isolation, eight scan chains, spare cells fixed before the trees,
stitch and tree) and three additions of its own (``doc/plan.rst``, "Speed
grade 130 MHz"): the read-bank strips along the data macros' pin edges
(``flow/read_strip.tcl``), each SRAM's clock lead after the tree
(``flow/clock_lead.tcl``) and the lead ECO on the routed layout
(``flow/lead_eco.tcl``). The figures below come from the layout built at
commit 3e38c83 (``make LEVEL=l1d_130 gds``, four threads) and the whole
sign-off of it (``make LEVEL=l1d_130 SIGNOFF_JOBS=8 signoff-run``), with the
project's own checks run on the same DEF, on 2026-12-25.

Summary
-------

Sign-off gave every check a pass but ``record``, which has no row for a new
level until a run with ``--record`` (``runs/signoff.csv``), a few lines::

   PASS  slack        36 of 36 items passed, 120 s
   PASS  power        4 of 4 items passed, 333 s
   PASS  mutants      2 of 2 items passed, 524 s
   PASS  drc          3 of 3 items passed, 1393 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for l1d_130: run once with --record, and commit it
   figures: ... synth_cells=28566 ... cell_area_um2=6.7933e+05 ... power_mw=30.271 period_ns=7.69 setup_slack_ns=0.16493 hold_slack_ns=0.094339 ...

.. list-table::
   :header-rows: 1

   * - figure
     - ``l1d_130``
     - release 1.3 base (``l1d``), for comparison
     - source
   * - setup slack, func, slow
     - +0.165 ns at 7.69 ns
     - +0.870 ns at 8.70 ns
     - sign-off slack
   * - hold slack, worst corner (fast)
     - +0.094 ns
     - +0.100 ns
     - sign-off slack
   * - setup slack, shift (40 ns), slow
     - +17.09 ns
     - +17.11 ns
     - sign-off slack
   * - cells after synthesis
     - 28,566
     - 28,508
     - sign-off size
   * - standard cells as placed
     - 37,516, of which 945 spares (36,571 others)
     - 36,700, of which 945 spares (35,755 others)
     - ``scripts/check_cell_count.py``, ``scripts/cell_breakdown.py``
   * - standard-cell area, utilization
     - 679,335 um2 (at most 715,690), 52.75%
     - 669,294 um2, 52.4%
     - sign-off placement
   * - gcell edges over capacity before detailed routing
     - 12, by 1 track (at most 19)
     - 19, by up to 4 tracks
     - ``scripts/check_route_overflow.py``
   * - router violations, DRC, LVS, antennas
     - 0
     - 0
     - sign-off
   * - power on the workload (typical corner)
     - 30.27 mW (goal at most 36.0); clock 5.35, registers 6.93, SRAMs 16.25
     - 26.58 mW
     - sign-off power
   * - static IR drop
     - 0.20% VDD, 0.18% VSS
     - 0.17%, 0.14%
     - sign-off ir
   * - clock skew over every clock pin, slow
     - 0.522 ns (at most 0.6)
     - 0.328 ns
     - ``scripts/check_clock_tree.py``
   * - clock insertion delay, slow
     - 1.978 ns (at most 2.7), mean 1.782 ns
     - 1.610 ns
     - ``scripts/check_clock_tree.py``, sign-off clocks
   * - data macros' clock lead over their read-bank registers, slow
     - 0.203, 0.200, 0.207, 0.199 ns (0.15 to 0.25)
     - -0.10 to +0.01 ns (trial)
     - ``scripts/check_clock_tree.py``
   * - scan chains
     - 8 of 732 flip-flops
     - 8 of 726 to 727
     - ``scripts/check_floorplan.py``, scan shift simulation
   * - coverage, lines and branches
     - 99.3%, 99.0% (patched bench)
     - 99.2%, 98.9%
     - sign-off coverage
   * - mutants, all and control
     - 90.0% (86.7% by the patched bench alone), 100%
     - 93.3%, 100%
     - sign-off mutants

The floorplan check passed all 21 of its checks, the four read-bank strips
among them (64 registers each in two rows, worst reach 16.3 um against 20),
the pin-order check every one of the 849 pins against the ECO revision's file,
the scan shift simulation all eight chains, and the four-state run of the
patched bench's ``xcheck`` test on the routed netlist passed. The cell count
(36,571 against 35,000) and the overflow (12 edges against none) stand open in
``signoff/pending``; the 12 edges are within the 19 of release 1.3's base that
the level may have before detailed routing.

Against the base of release 1.3, synthesis keeps 265 fewer cells, and layout
adds 354 more setup and slew buffers, 287 more restructured gates, 388 more
hold buffers and 38 more clock buffers (the lead buffers and the colour-1
gate's branch among them), by ``scripts/cell_breakdown.py`` on this layout and
the sign-off's per-instance power::

   37,516 standard cells, 945 of them spare, and 7 macros placed, 101,607 fillers, 30.27 mW

Timing by class, before and after
---------------------------------

"Trial" is the routed ECO layout of release 1.3 timed at 7.69 ns with the
130 MHz budgets (``runs/speed_grade_trial.rst``); "l1d_130" is this layout,
on sign-off's extraction, by ``make LEVEL=l1d_130 timing-classes``. Setup is
at slow, hold at fast. The two classes marked split exist only in the level's
copy, where the snoop registers colour 1's raw tags in S3 and compares them in
S4; the trial's "snoop physical-tag read and compare" class has no path left.

=====================================  ===========  ==========================  ==========================
class                                  trial setup  l1d_130 setup (worst path)  l1d_130 hold
=====================================  ===========  ==========================  ==========================
data macro read                        -0.048       +0.383, way1 odd DOUT[19]   +2.092
virtual-tag compare                    +0.004       +0.366, vtag1 to            +1.753
                                                    ``c3_writable``
snoop physical-tag read and compare    -0.140       no path (split)             no path
S3 colour-1 raw tags (split)                        +0.936                      +1.841
S4 colour-1 compare (split)                         +3.769                      +0.159
S2 colour-0 compare                    -0.041       +0.304                      +1.988
fill physical-tag search               -0.065       +0.165, ptag to             +1.820
                                                    ``found_state``
forwarding                             +0.697       +1.375                      +0.127
C3                                     -0.004       +1.537                      +0.171
input ports                            -0.412       +0.468, ``axi_rvalid``      +0.094
output ports                           +0.364       +1.226                      +0.177
gating enables                         -0.300       +0.496, ``axi_rvalid`` to   +0.293
                                                    a fill-data gate
data macro inputs                                   +1.039                      +0.164
all                                    -0.412       +0.165                      +0.094
=====================================  ===========  ==========================  ==========================

The worst setup path is now the fill buffer's physical-tag search, whose
macro's lead the clock lead stage aims at 0.20 ns but which no band holds. The data
read keeps +0.383 ns with its register in front of its pin and 0.20 ns of lead,
against -0.048 ns in the trial.

Clock lead
----------

The band of 0.15 to 0.25 ns took four attempts, each judged on the project's
clock-tree check over sign-off's extraction:

.. list-table::
   :header-rows: 1

   * - attempt
     - how each lead was set and timed
     - leads (way0 even, way1 even, way0 odd, way1 odd), ns
     - skew, ns
   * - 1, 156f13b
     - one pass after the tree, timed on placement estimates, aim 0.20
     - 0.277, 0.361, 0.218, 0.248 (on the copy without the split, before
       the patch: 0.248, 0.191, 0.318, 0.275, skew 0.582)
     - 0.672
   * - 2, 4f3dd3b
     - one pass, timed on incremental global routes, aim 0.18
     - 0.129, 0.134, 0.156, 0.229
     - 0.531
   * - 3, not kept
     - passes that legalize and route afresh, aim 0.20, and a second tuning
       after repair; the leads moved by up to 0.05 ns from each fresh route
       and legalization, and the passes did not settle
     - 0.266, 0.279, 0.210, 0.254 (the lead ECO's extraction)
     - not run
   * - 4, 3e38c83
     - attempt 3's first stage, then the lead ECO on the routed layout
     - 0.203, 0.200, 0.207, 0.199
     - 0.522

Before the ECO, the routed layout of attempt 4 read 0.152, 0.148, 0.208 and
0.229 ns on the ECO's extraction. In one round the ECO put a ``sg13g2_buf_2``
behind the even read bank's clock gate (the even macros' own buffers alone
could not reach 0.18 ns) and a ``sg13g2_buf_8`` in series behind the way1 odd
macro's own buffer: two cells added, one resized, seven nets routed again,
none of them with a violation. The ECO's extraction then read 0.201, 0.197,
0.208 and 0.202 ns, and sign-off's 0.203, 0.200, 0.207 and 0.199 ns.

Not run: the lead ECO was run on this one layout; its rounds' limit of three
was not reached.
