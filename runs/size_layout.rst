Layout of the 32 KB derivative
==============================

``l1d_32k`` was laid out with the tag row at the north edge, the order kept
from the floorplan trial (``runs/size_floorplan_trial.rst``), by
``make LEVEL=l1d_32k gds`` with the layout files of commit abe2111 and the
netlist of 2a19fac, four threads.
The stages are those of the 130 MHz level and the dual-core derivative
together: floorplan (``flow/floorplan_32k.tcl``), scan swap, the read-bank
strips, power grid, placement with the spare groups and the planned trees of
``scan_en`` and the resets, scan stitching, clock tree, clock lead, repair,
global and detailed routing, the lead ECO and the repair ECO on the routed
database (``5_3_lead_eco.odb``, ``5_3_route_eco.odb``), fill and GDS. The whole
flow took about ten minutes.

Flow figures
------------

Setup at slow and hold at fast, from each stage's own timing (estimated wires
up to global routing, the flow's extraction after it):

====================================  ============  ===========  ================
stage                                 setup (ns)    hold (ns)    overflow
====================================  ============  ===========  ================
clock tree                            -1.48         +0.01
repair                                +0.42         +0.05
global route, after repair            +0.49         +0.09        1 edge, 1 track
detailed route, extracted             +0.53         +0.09        0 violations
lead ECO, round 3                     +0.49         +0.09        0 violations
repair ECO                            +0.49         +0.09        nothing to do
finish                                +0.50         +0.09
====================================  ============  ===========  ================

The lead ECO brought every data macro's lead within 0.02 ns of 0.20 ns in two
rounds, with one buffer in series on ``u_data_way1_even``'s clock. The
repair ECO found setup and hold met on the extraction and ran no round; it
checked the routes (0 violations), the antennas (none) and that no rerouted
signal wire runs beside a clock wire.

Clock lead of the tag banks
---------------------------

The clock lead stage of the 130 MHz level aims every macro at a lead of
0.20 ns over the registers that capture its read data. In the first run of
this level that put the virtual-tag banks 0.242 to 0.257 ns ahead of the mean
register at global route, over the limit of 0.2 ns that the plan sets for
every macro but the data macros. The tag banks now aim at
``TAG_CLOCK_LEAD`` = 0.10 ns (``flow/settings_32k.mk``), and the routed leads
over the mean register are 0.058 to 0.079 ns at slow.

Sign-off
--------

``signoff run signoff/l1d_32k.toml -j 8`` on that layout, with the bench of
2a19fac less the check that ``+test=errors`` now makes around a failed fill,
passed every check but ``record``, which wanted the level's row in
``runs/signoff.csv``; the row was then written by a run with ``--record``
(bench, size, placement, routing, power, slack and exceptions) on the bench of
2a19fac. The whole run took 1,530 s, most of it DRC. Excerpt::

   PASS  bench        16 of 16 items passed, 126 s
   PASS  slack        36 of 36 items passed, 166 s
   PASS  ir           2 of 2 items passed, 540 s
   PASS  lvs          12 of 12 items passed, 640 s
   PASS  mutants      2 of 2 items passed, 685 s
           note: all: 96.7% by the design's own bench alone, which is what binds at a release
           note: survivor 28 (all): ... u_load_pipe1.g_slot[0].vaddr is never reset
           note: control: 95.0% by the design's own bench alone, which is what binds at a release
           note: survivor 97 (control): ... l1d_fill_buffer.sv:289: 'entry_state[e] != ENTRY_END' stuck at 0 ...
   PASS  drc          3 of 3 items passed, 1530 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: ... die_area_um2=4.5211e+06 ... cell_area_um2=7.3109e+05 ... power_mw=33.01 period_ns=8.7
            setup_slack_ns=0.47872 hold_slack_ns=0.08873 ...

Coverage was 99.3% of lines and 98.9% of branches, IR drop 0.23% on VDD and
0.20% on VSS with the stripes fed at their ends, and power 33.01 mW.

Survivor 28 is the known slot address that no port can see
(``runs/mutants.rst``). Survivor 97 is new to this level's draw: with the term
held at 0, no miss can join a fill in flight, so a miss waits and looks up
again, and the same data and one AR are seen at the ports unless the fill
fails. The interface's rule that an error fails every load on its fill
(``doc/interface.rst``, "Errors") tells the two apart, so the bench's
``+test=errors`` now holds a sub-test, ``miss_around_failed_fill``, that
sends loads after a failing fill's AR and before its first beat and expects
``rsp_err`` on each. It failed on a hand-made copy with the mutant (first
error at cycle 2237) and passes on the level's RTL in both simulators. The
release run's mutant check counted it caught: 20 of 20 control mutants and
29 of 30 of all (``runs/release_1_7.rst``).

Project checks
--------------

==========================  ==========================================================  =======
check                       result                                                      verdict
==========================  ==========================================================  =======
floorplan                   tag row north, stacks 1,140.48 um, south band 522.72 um,    pass
                            spine 963.04 um, strips 183.20 and 183.36 um, mouths cut
                            and empty but the read-bank strips, 78 spare groups on
                            104 grid points, ring fence, utilization 52.0%, aspect
                            1.600, die 4,521,126 um2
pin order                   849 pins on their stretches, in order, on their layers      pass
clock tree                  skew 0.478 ns and insertion 1.993 ns at slow; data          pass
                            macros lead their read banks by 0.193 to 0.204 ns
                            (0.15 to 0.25); tag banks 0.026 to 0.079 ns ahead of the
                            mean register in every mode and corner (limit 0.2)
scan shift                  8 chains of 763 or 764 flip-flops (spread 0.1%)             pass
four-state run              ``+test=xcheck`` on the routed netlist                      pass
cell count                  41,240 other than the 1,170 spares, against 41,500          pass
route overflow              1 gcell edge by 1 track                                     open
Liberty and abstract        320 arcs within 13.4 ps (bound 50 ps); 851 pins equal       pass
==========================  ==========================================================  =======

Routed timing by class on sign-off's extraction (``make l1d_32k-timing-classes``):

=========================================  ==============  ==============
class                                      setup at slow   hold at fast
=========================================  ==============  ==============
data macro read to read-bank register      +0.479          +2.419
virtual-tag compare                        +0.713          +1.936
snoop S3, physical-tag read and compare    +0.591          +1.930
snoop S2, colour 0 and 2 compare           +0.720          +1.939
fill physical-tag search                   +0.632          +1.812
forwarding                                 +1.255          +0.134
C1, load pipes to the macros               +1.718          +0.427
C3, way select and merge                   +1.587          +0.150
install, fill buffer to the macros         +1.000          +0.165
core-side inputs                           +0.762          +0.110
MMU inputs                                 +1.683          +0.152
AXI4 and ACE inputs                        +0.806          +0.145
AXI4 and ACE outputs                       +2.058          +0.150
every path                                 +0.479          +0.089
=========================================  ==============  ==============

The worst setup path is the data read: ``u_data_way1_even``'s clock-to-output
of 7.737 ns at slow, then 0.3 ps of wire to its read-bank register, which
its clock reaches 0.20 ns later. The worst hold path runs from a spare
flip-flop's output into a scan input of ``u_fill_buffer.way_tag[31]``.

Cell count
----------

``scripts/cell_breakdown.py`` on the routed netlist and sign-off's power
report:

==============================================  ======  ==========  ==========
origin                                          cells   area (um2)  power (mW)
==============================================  ======  ==========  ==========
synthesis, kept through layout                  30,664  613,355     6.85
setup, slew and capacitance repair buffers      5,157   37,877      0.56
setup repair, restructured gates                589     5,868       0.03
clock tree                                      1,271   28,735      5.12
trees of ``scan_en`` and the resets             1,779   17,730      0.00
port buffers                                    778     5,944       0.45
hold repair                                     793     6,223       0.04
ties and the lockup latch                       209     1,539       0.00
spare cells                                     1,170   15,001      0.39
==============================================  ======  ==========  ==========

Hold repair took 793 cells against 438 in ``l1d_dual``, 355 more, for the
380 more macro inputs that the plan counted. The macros take the rest of the
power: 33.01 mW in all, against the goal of 36.0 mW.

Route overflow
--------------

Global routing ends with one upright gcell edge at capacity plus one track,
at x 1,036.8 to 1,044.0 um and y 172.8 to 180.0 um, in the store buffer's
cluster above the ``st_`` and ``mmu_`` pins. Three changes were tried from
the same synthesis, through global routing, in separate build folders:

=======================================  ==================================  ================
change                                   overflow at the end of the stage    worst class (GR)
=======================================  ==================================  ================
none (kept)                              1 edge, 1 track, (1036.8, 172.8)    +0.487
placement density 0.55 for 0.60          1 edge, 1 track, (1044.0, 115.2)    +0.459
core-side pins from x = 400 um           1 edge, 1 track, (1123.2, 165.6)    +0.439
core-side pins from x = 300 um           1 edge, 1 track, (1080.0, 172.8)    +0.523
=======================================  ==================================  ================

A lower density spreads the cluster and wider pins spread the pins' upright
wires, and each moved the edge within the same cluster without removing it.
Detailed routing closes with no violation, so the layout keeps the first
settings and the item stays in ``signoff/pending``.

Not checked here: hold by class in scan shift, and the routed timing of the
three trials.
