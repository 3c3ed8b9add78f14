Layout of the dual-core derivative
==================================

``l1d_dual`` was laid out with the column order kept from the floorplan trial
(``runs/dual_floorplan_trial.rst``), by ``make LEVEL=l1d_dual gds`` at commit
4ab8bf4, four threads. The stages are the base's: floorplan
(``flow/floorplan_dual.tcl``), scan swap, power grid, placement with the spare
groups and the planned trees of ``scan_en`` and the resets, scan stitching,
clock tree, repair, global and detailed routing, then the ECO revision's
repair stage on the routed database (``5_3_route_eco.odb``), fill and GDS.
Rebuilt at fe63ed1 and at 9b6ca3f, after the floorplan script and settings
changed, the routed DEF and the GDS were equal to the byte.

Flow figures
------------

Setup at slow and hold at fast, from each stage's own timing (estimated wires
up to global routing, the flow's extraction after it):

====================================  ============  ===========  ================
stage                                 setup (ns)    hold (ns)    overflow
====================================  ============  ===========  ================
clock tree                            +0.16         +0.01
repair                                +0.51         +0.05
global route, after repair            +0.54         +0.06        1 edge, 1 track
detailed route, extracted             +0.66         +0.09        0 violations
route ECO, round 1                    +0.62         +0.09        nothing to do
finish                                +0.66         +0.09
====================================  ============  ===========  ================

The ECO stage found setup and hold met on the extraction and ran no round;
it checked the routes (0 violations) and the antennas (none).

Sign-off
--------

``signoff run signoff/l1d_dual.toml -j 8`` on that layout passed every check
but ``record``, which wanted the level's row in ``runs/signoff.csv``; the row
was then written by a run with ``--record`` (759dcd3). Excerpt::

   PASS  slack        36 of 36 items passed, 143 s
   PASS  ir           2 of 2 items passed, 471 s
   PASS  mutants      2 of 2 items passed, 512 s
           note: all: 90.0% by the design's own bench alone, which is what binds at a release
   PASS  lvs          12 of 12 items passed, 551 s
   PASS  drc          3 of 3 items passed, 1265 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: ... die_area_um2=2.9843e+06 ... power_mw=26.324 period_ns=8.7 setup_slack_ns=0.66469 hold_slack_ns=0.086731 ...

The mutant draw is that of ``l1d_metal``, since the design file is the same,
with survivors 16 and 28 (``runs/mutants.rst``). The release run gives the
figures that the README quotes.

Project checks
--------------

==========================  ==========================================================  =======
check                       result                                                      verdict
==========================  ==========================================================  =======
floorplan                   column in order on the east edge, gaps 18.62 um, mouths     pass
                            cut and empty, 54 spare groups, ring fence, utilization
                            52.3%, aspect 1.138, die 2,984,300 um2
pin order                   849 pins on their stretches, in order, on their layers      pass
clock tree                  skew 0.311 ns and insertion 1.732 ns at slow, SRAM leads    pass
                            0.017 to 0.101 ns at slow (limit 0.2 ns)
scan shift                  8 chains of 725 or 726 flip-flops                           pass
four-state run              ``+test=xcheck`` on the routed netlist                      pass
cell count                  35,484 other than the 810 spares, against 35,000            open
route overflow              1 gcell edge by 1 track                                     open
Liberty and abstract        324 arcs within 41.7 ps (bound 50 ps); 851 pins equal       pass
==========================  ==========================================================  =======

Routed timing by class at slow, on sign-off's extraction
(``scripts/timing_classes.tcl``): snoop S3 +0.665 ns, data macro read
+0.812 ns, virtual-tag compare +0.889 ns, install +0.904 ns, core-side
inputs +0.894 ns, AXI4 inputs to gate enables +0.950 ns, MMU inputs +1.486 ns,
C3 +2.010 ns, C1 +2.157 ns. At fast every class keeps at least +0.087 ns of
hold (``ace_acaddr[30]`` into the snoop's line register).

The Liberty check's largest differences are the ring inputs' hold arcs
(``ring_capture`` and ``ring_update``, 27 to 42 ps at slow and typical),
where the model asks for more hold than the layout needs. ``l1d_130``'s
views keep every arc within 8.5 ps, and the cause of the larger figure here
was not traced.

Cell count
----------

``scripts/cell_breakdown.py`` on the routed netlist:

==============================================  ======  ==========
origin                                          cells   area (um2)
==============================================  ======  ==========
synthesis, kept through layout                  26,588  565,550
setup, slew and capacitance repair buffers      4,329   32,915
setup repair, restructured gates                387     3,981
clock tree                                      1,128   26,234
trees of ``scan_en`` and the resets             1,685   16,809
port buffers                                    778     5,995
hold repair                                     438     3,364
ties and others                                 151     1,118
spare cells                                     810
==============================================  ======  ==========

Repair's slew, fanout and capacitance pass put 2,538 buffers on 2,004 nets,
and its setup pass exchanged 2,604 synthesis buffers for 2,360 of its own. Two
placement densities were tried against the 0.60 of the base's settings, to
shorten the logic's wires (``PLACE_DENSITY`` on the command line, separate
build folders, through global routing):

=========  ========================  ==================  ============
density    cells at global route     overflow            setup (ns)
           (other than spares)
=========  ========================  ==================  ============
0.60       35,301                    1 edge, 1 track     +0.54
0.65       35,522                    none                +0.71
0.70       35,329                    4 edges, 2 tracks   +0.46
=========  ========================  ==================  ============

Neither lowered the count. The run at 0.65 ended global routing with no edge
over capacity, but it held more cells beside the odd channel's corner than
the kept layout (262 against 150 within 76 um west of the column there), so
nothing in it explains the change, and it is not taken as a fix.

Overflow at the odd channel's corner
------------------------------------

The one edge over capacity lies in the halo west of the lower corner of
``u_data_way1_odd``, where the odd channel's wires leave its mouth and turn
north along the column's face, and the gcell that straddles the corner keeps
17 horizontal tracks. The other column order left 3 edges at the same corner
(the trial). Cutting the rows of each data mouth 15 um and 30 um further west
(a working-tree change of ``flow/floorplan_dual.tcl``, not kept) moved the
edge to the even channel's corner and left 2 edges at the odd corner. The
layout keeps the first floorplan, and the item stays in ``signoff/pending``.
Detailed routing closes with no violation.

Not checked here: the north order's routed timing, and hold by class in scan
shift.
