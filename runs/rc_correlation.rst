Wire RC against sign-off's extraction
=====================================

The stages after placement repair on wires that they estimate: from the
placement after the clock tree, from the global routes at global route, and
with the platform's RC script (``setRC.tcl``) in both. The detail-route and
finish stages extract with the RCX rules instead. Sign-off extracts the routed
layout with the same rules file, takes each via at the technology LEF's 20 ohms
a cut, and writes the capacitance unit as 1.12 pF at slow (0.88 at fast). The
flow's margins (``SETUP_MARGIN`` 0.3 ns, ``REPAIR_MAX_SLEW`` 1.5 ns less
``SLEW_MARGIN`` 35%) were set against an RC error that had not been measured.
This record measures it net by net on the base layout of a8e55e4, fits the
flow's wire values to sign-off's extraction, and derives the margins from what
is left.

Method
------

``make rc-correlation`` runs ``scripts/rc_correlation.py``, which has the
router time one layout once with each set of parasitics and compares each with
sign-off's SPEF at the slow corner. Every estimate is made on the routed
database itself (the global-route estimate from the guides kept in it), so each
net is compared with itself. The figures below came from::

   scripts/rc_correlation.py --tool "$PNR" --layout build/l1d/6_final.odb \
       --def build/l1d/6_final.def --sdc build/l1d/6_final.sdc \
       --signoff build/signoff/l1d/parasitics --out OUT [--calibration flow/rc_calibration.tcl] --fit

and, for the global-route stage's own database, the same with
``--layout build/l1d/5_1_global_route.odb --sets global_routing``. ``PNR`` is
the router's command line from ``tools/tools.mk``.

For each net, C is its total capacitance (couplings grounded, as sign-off times
them) and R is the resistance from the driver to its farthest sink. The sum of
a net's resistors is not used, because each extractor reduces the network in
its own way. Delay is the wire delay from the driver pin to each sink and slew
is the slew at each sink, the worse edge of each. A ratio is flow over
sign-off. "Sum" is the ratio of the totals over the group, p10 and p90 spread
the ratios of single nets, and errors are flow less sign-off at each sink. The
main layer is the one that carries most of the routed length, and long nets
are those over 100 um. Timed with sign-off's SPEF, the router read a worst setup
slack of 0.672 ns, as ``signoff`` did.

Correlation with the platform's values
--------------------------------------

.. list-table:: Platform RC against sign-off, by routed length (38,589 nets)
   :header-rows: 1

   * - Set
     - Length (um)
     - Nets
     - C sum (p10 to p90)
     - R sum (p10 to p90)
     - Delay sum
     - Delay error p1, p99 (ps)
     - Slew error p1, p99 (ps)
   * - placement
     - under 20
     - 16,845
     - 0.91 (0.62 to 1.34)
     - 0.29 (0.14 to 0.47)
     - 0.29
     - -0.8, 0.0
     - -31, +15
   * - placement
     - 20 to 100
     - 12,554
     - 0.92 (0.73 to 1.21)
     - 0.72 (0.45 to 1.09)
     - 0.60
     - -3.1, +0.9
     - -61, +24
   * - placement
     - 100 to 300
     - 5,148
     - 0.92 (0.72 to 1.23)
     - 1.28 (0.74 to 1.93)
     - 1.00
     - -4.6, +9.5
     - -132, +74
   * - placement
     - over 300
     - 2,688
     - 0.88 (0.69 to 1.26)
     - 2.04 (1.37 to 2.70)
     - 1.65
     - -31, +141
     - -310, +201
   * - global route
     - under 20
     - 16,915
     - 0.98 (0.75 to 1.36)
     - 0.32 (0.16 to 0.50)
     - 0.32
     - -0.8, 0.0
     - -34, +10
   * - global route
     - 20 to 100
     - 13,563
     - 0.97 (0.76 to 1.22)
     - 0.62 (0.36 to 0.98)
     - 0.57
     - -3.5, +1.0
     - -71, +26
   * - global route
     - 100 to 300
     - 5,403
     - 0.85 (0.63 to 1.14)
     - 0.72 (0.44 to 1.16)
     - 0.57
     - -8.1, +3.0
     - -187, +43
   * - global route
     - over 300
     - 2,708
     - 0.81 (0.59 to 1.05)
     - 1.03 (0.66 to 1.54)
     - 0.80
     - -63, +55
     - -339, +99
   * - extraction
     - under 20
     - 16,915
     - 0.99 (0.93 to 1.15)
     - 0.14 (0.12 to 0.17)
     - 0.14
     - -0.9, -0.1
     - -14, +5
   * - extraction
     - 20 to 100
     - 13,563
     - 0.93 (0.90 to 0.98)
     - 0.23 (0.18 to 0.30)
     - 0.21
     - -4.7, -0.3
     - -25, +1
   * - extraction
     - 100 to 300
     - 5,403
     - 0.91 (0.89 to 0.94)
     - 0.35 (0.25 to 0.47)
     - 0.29
     - -9.5, -0.8
     - -63, -1
   * - extraction
     - over 300
     - 2,708
     - 0.90 (0.88 to 0.91)
     - 0.52 (0.41 to 0.64)
     - 0.46
     - -84, -1.8
     - -110, -4

.. list-table:: Platform RC against sign-off, nets of 20 um and more by main layer
   :header-rows: 1

   * - Main layer
     - Nets
     - Placement C, R, delay
     - Global route C, R, delay
     - Extraction C, R, delay
   * - Metal2
     - 5,812
     - 0.98, 0.79, 0.72
     - 1.03, 0.71, 0.66
     - 0.94, 0.25, 0.23
   * - Metal3
     - 9,135
     - 0.87, 1.02, 0.90
     - 0.85, 0.70, 0.61
     - 0.92, 0.29, 0.28
   * - Metal4
     - 3,928
     - 0.88, 1.55, 1.47
     - 0.91, 0.80, 0.74
     - 0.89, 0.40, 0.40
   * - Metal5
     - 2,799
     - 0.92, 1.83, 1.61
     - 0.76, 0.92, 0.75
     - 0.90, 0.48, 0.45

Resistance is where the platform's values miss. Sign-off's extraction has
0.44 ohm/um on each of Metal2 to Metal5 and 20 ohms a via, where the RC script
gives 2.5, 1.5, 0.63 and 0.68 ohm/um and 2 ohms a via. Vias make up most of a
short net's resistance, so every estimate reads short nets at a third of
sign-off's, and the flow's own extraction, which takes the script's vias, reads
0.14 to 0.52. The placement estimate reads long nets at twice sign-off's
resistance and their wire delay 1.65 times too long. Capacitance is within 15%
but at global route on Metal5 (0.76) and on nets over 300 um (0.81), and in the
extraction, which lacks the corner scale (0.90 on long nets, which is 1/1.12). The error in slew is larger than the one
in delay: at global route, sign-off's slew over the estimate's is 1.77 at the
99th percentile of sinks that sign-off reads at 0.3 ns or more.

Calibration
-----------

The layer values were fitted by least squares over the routed nets: each net's
sum of resistors against its length on each layer and its vias on each cut
layer, and its capacitance against its length on each layer alone, so that the
layers carry the vias' capacitance, which estimates leave out. The placement
estimate's single wire value was then scaled until its totals matched
sign-off's over nets of 100 um and more. Short nets are left out of that fit,
because their resistance is mostly vias, which a value per length can't follow.
The values, at the slow corner, are in ``flow/rc_calibration.tcl``:

.. list-table:: Wire values at the slow corner
   :header-rows: 1

   * - Layer
     - Platform (ohm/um, fF/um)
     - Fitted (ohm/um, fF/um)
   * - Metal2
     - 2.54, 0.169
     - 0.438, 0.157
   * - Metal3
     - 1.54, 0.183
     - 0.442, 0.208
   * - Metal4
     - 0.63, 0.166
     - 0.440, 0.197
   * - Metal5
     - 0.68, 0.086
     - 0.440, 0.156
   * - Via1 to Via4
     - 2 ohm
     - 20.1 ohm
   * - placement wires
     - 2.07, 0.173
     - 1.05, 0.194

The file is sourced after the platform's script in every stage after placement
(``RC_CALIBRATION`` in ``mk/route.mk``, read in ``flow/corners.tcl``). It gives
one set of values for every corner. Values that differed by corner were tried
first, and they doubled the global-route estimate of short nets at the slow
corner, so the fast corner now estimates with the slow corner's capacitance.
Clock wires take the signal values: the router prices clock trunks by the
layers, and the clock value changed no estimate. On the next layout (below) the
same fit gave the same resistance and Metal3 to Metal5 within 4%, but Metal2 at
0.110 fF/um for 0.140. Metal2 carries the shortest wires, so its capacitance is
the least certain.

.. list-table:: Calibrated RC against sign-off, by routed length
   :header-rows: 1

   * - Set
     - Length (um)
     - C sum (p10 to p90)
     - R sum (p10 to p90)
     - Delay sum
     - Delay error p1, p99 (ps)
     - Slew error p1, p99 (ps)
   * - placement
     - under 20
     - 1.02 (0.70 to 1.50)
     - 0.65 (0.53 to 1.09)
     - 0.66
     - -0.5, +0.1
     - -24, +19
   * - placement
     - 20 to 100
     - 1.03 (0.82 to 1.36)
     - 0.65 (0.48 to 0.91)
     - 0.64
     - -3.4, +0.5
     - -44, +40
   * - placement
     - 100 to 300
     - 1.03 (0.80 to 1.38)
     - 0.82 (0.55 to 1.18)
     - 0.76
     - -6.2, +3.3
     - -101, +118
   * - placement
     - over 300
     - 0.99 (0.78 to 1.41)
     - 1.11 (0.75 to 1.46)
     - 1.03
     - -73, +56
     - -276, +207
   * - global route
     - under 20
     - 1.04 (0.79 to 1.43)
     - 1.20 (1.00 to 1.95)
     - 1.25
     - -0.2, +0.6
     - -14, +22
   * - global route
     - 20 to 100
     - 1.08 (0.87 to 1.35)
     - 1.13 (0.79 to 1.67)
     - 1.15
     - -2.1, +2.9
     - -34, +48
   * - global route
     - 100 to 300
     - 1.08 (0.88 to 1.34)
     - 1.03 (0.79 to 1.41)
     - 1.08
     - -4.2, +4.2
     - -73, +108
   * - global route
     - over 300
     - 1.08 (0.90 to 1.34)
     - 0.89 (0.71 to 1.14)
     - 0.93
     - -52, +29
     - -137, +210
   * - global route, clock nets
     - 20 and more
     - 1.26 to 1.32
     - 1.03 to 1.25
     - 1.24 to 1.49
     - -2.3, +23
     - +0.6, +55

By main layer the calibrated global-route estimate reads C at 1.04 to 1.11 and R
at 0.93 to 1.13 of sign-off's. The absolute error left on long nets is:

.. list-table:: Absolute error at sinks of long nets, ps (p90, p99)
   :header-rows: 1

   * - Set
     - Delay, 100 to 300 um
     - Delay, over 300 um
     - Slew, 100 to 300 um
     - Slew, over 300 um
   * - placement, platform
     - 3.8, 9.6
     - 65, 144
     - 69, 139
     - 180, 312
   * - placement, calibrated
     - 3.1, 6.2
     - 28, 80
     - 60, 138
     - 155, 284
   * - global route, platform
     - 4.4, 8.2
     - 27, 77
     - 86, 188
     - 215, 344
   * - global route, calibrated
     - 2.6, 4.7
     - 19, 56
     - 49, 115
     - 107, 221

Clock nets read 1.26 to 1.32 times sign-off's capacitance at global route, since
sign-off finds less coupling along the tree's wires than along signal wires,
and no OpenROAD command gives clock wires their own layer values. Clock
arrivals at the registers therefore read 0.18 ns late at global route (median,
0.07 to 0.38 ns from the 1st to the 99th percentile), where the platform's
values read them within 0.08 ns. This is most of the spread left in setup slack
below, and it makes global route repair hold that sign-off would not see.

Extraction in the flow and in the ECO
-------------------------------------

The router's extraction takes each via's resistance from the RC script
(``set_layer_rc -via``), not only from the technology layers that
``extract_corners`` in ``flow/eco_common.tcl`` sets to the LEF's values. With
the platform's script the ECO's extraction therefore read R at 0.50 to 0.60 of
sign-off's. OpenROAD's own extraction of the DEF, with the same script, takes
the LEF's vias and reads R at 1.00 and C at 0.89 (1/1.12) on every net, so the
difference is the router's. With the calibration sourced the router reads R at
1.00 and C at 1.00 to
1.02 on nets over 100 um (1.11 on nets under 20 um, where the two extractors
differ), and its setup slack lies from 0.11 ns under sign-off's (1st
percentile) to 0.03 ns over it (largest). The ECO should keep ``ECO_CORNER_CAP`` (1.12 and 0.88), because the
rules are typical and the calibration only moves the vias, and it should take
its vias from the calibration, which the ECO stages now source through
``flow/corners.tcl``. The cut-layer setting in ``extract_corners`` then changes
nothing and can stay. The detail-route and finish stages read their extraction
unscaled at both corners, so their slews read 13% low at slow at the 99th
percentile. They should read scaled copies as ``extract_corners``
does before ``SLEW_MARGIN`` is relied on there.

Margins
-------

.. list-table:: Setup slack of the flow's set less sign-off's, slow corner, ns
   :header-rows: 1

   * - Set
     - Endpoints within 2 ns
     - p50
     - p99
     - Largest
   * - placement, platform
     - 1,582
     - -0.04
     - +0.66
     - +0.87
   * - placement, calibrated
     - 1,582
     - -0.20
     - +0.38
     - +0.53
   * - global route, platform (5_1 database)
     - 1,588
     - +0.03
     - +1.06
     - +1.53
   * - global route, calibrated (5_1 database)
     - 1,588
     - -0.33
     - +0.25
     - +0.38

``SETUP_MARGIN`` is set to 0.25 ns, the 99th percentile at global route. Global
route is the last setup repair before routing, and it repairs again what the
stage after the tree leaves, so the same margin serves both stages (0.38 ns
would cover 99% there). With the platform's values the margin would have to be
1.06 ns. On the layout that these settings made, the same comparison gave at
most +0.10 ns at global route.

The SRAM inputs (929 data, address, mask and enable pins) read at most 0.065 ns
more slew at sign-off than in the calibrated global-route estimate (0.044 at the
99th percentile, 0.061 on the new layout). Their limit is therefore 0.595 less
0.065, about 0.53 ns, which ``SLEW_MARGIN`` = 11 gives. With the platform's
values the allowance was 0.152 ns, which the old margin of 35% covered.

For the other nets the cells' Liberty limit of 2.507 ns is also the last index
of their delay and constraint tables. Sign-off's slew exceeds the calibrated
global-route estimate by 1.25 at the 99th percentile of sinks on nets of 100 um
and more, so the estimate must hold them to 2.0 ns, which ``REPAIR_MAX_SLEW`` =
2.25 less 11% gives. Nothing else sets a tighter limit: the SDC sets no maximum
transition and sign-off judges Liberty's, and the clock pins' 150 ps at typical
is met by the tree itself. With the platform's values the ratio is 1.82, which
would allow 1.38 ns.

Repair with the new settings
----------------------------

``make cts repair global-route route final`` ran in the working tree with the
calibration and the three margins, followed by ``signoff run signoff/l1d.toml
--only slack,electrical``. Two more runs stopped at global route, one with the
calibration and the old margins, one with the new margins and the platform's
values. These two used an earlier fit, whose placement wire resistance was 1%
higher, and which gave the proposed run the same cell counts. Cells are counted
without fill::

   base:     [04:12:50] global route: setup 0.66 (slow), hold 0.20 (slow), hold 0.08 (fast), ...; Design area 1523384 um^2
   proposed: [08:14:37] global route: setup 0.73 (slow), hold 0.34 (slow), hold 0.09 (fast), ...; Design area 1525723 um^2

.. list-table:: Cells after each stage
   :header-rows: 1

   * - Run
     - Repair
     - Global route (delay cells)
     - Final
     - Sign-off setup, hold (ns)
   * - Base, a8e55e4
     - 37,735
     - 38,438 (139)
     - 38,661
     - +0.672, +0.085
   * - Calibration and new margins
     - 37,239
     - 38,264 (171)
     - 38,415
     - +0.872, +0.106
   * - Calibration, old margins
     - 37,596
     - 38,740 (387)
     - not routed
     - not timed
   * - New margins, platform values
     - 37,113
     - 38,038 (92)
     - not routed
     - not timed

The proposed settings save 496 cells at repair, 174 at global route and 246 in
the final layout, and sign-off's slack and electrical checks pass with 0.20 ns
more setup slack. The repair stage no longer finds slew misses (287 before) and
keeps 52 buffers where it kept 453. Global route adds more hold cells than
before (655 against 389), because of the late clock arrivals above. The
calibration alone costs cells for the same reason. The margins alone would save
more, but on the platform's values they leave the SRAM inputs and long nets
without the allowance that the measurement asks for.

Not checked
-----------

The comparison covers one layout of one seed, plus the layout that the new
settings made. The whole sign-off was not run on the new layout, only its slack
and electrical checks. The fast corner now estimates with the slow corner's
capacitance, which makes hold estimates there optimistic, and this was not
measured beyond sign-off's hold slack of 0.106 ns. The stages before the clock
tree keep the platform's values. The ECO revision was not rerun with the
calibration, and the unscaled extraction of the detail-route and finish stages
was left as it is.
