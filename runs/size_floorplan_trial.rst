Floorplan trial of the 32 KB derivative
=======================================

Two arrangements of the ten macros were laid out from the same trial
synthesis of ``l1d_32k`` (``build/l1d_32k/synth/l1d.v``, 32,907 cells) in the
outline of 5,545 sites by 440 rows, through the clock lead, repair and global
routing, four threads each, with the layout files of commit abe2111 and the netlist of 2a19fac:

* **Tags north** (the first floorplan): the three tag pairs in one row
  against the north edge, pipe 0's copy at the west, the physical tags in the
  middle and pipe 1's copy at the east, with the even data pair below the
  west pair and the odd data pair below the east pair.
  ``make LEVEL=l1d_32k placed-classes``.
* **Data north**: the data pairs against the north edge and the tag row below
  them, nearer the south band. The same make with
  ``BUILD=build/l1d_32k_trial MACRO_ORDER=data_north``.

The pins (``constraints/l1d_32k_pins.txt``) are the same in both. Each
class's worst setup path at the slow corner was timed with
``scripts/timing_classes.tcl`` on the repaired layout with wires estimated
from placement, and on the global-routed layout with wires from a fresh
global route (reports ``build/LEVEL/reports/classes.*``). C3 is held to the
flow's margin of 0.25 ns.

Setup at slow by class
----------------------

=========================================  ===========  ===========  ===========  ===========
class (worst path, ns)                     tags north,  data north,  tags north,  data north,
                                           placement    placement    global       global
                                                                     route        route
=========================================  ===========  ===========  ===========  ===========
data macro read to read-bank register      +0.468       +0.424       +0.487       +0.437
virtual-tag compare                        +0.566       +0.606       +0.607       +0.393
snoop S3, physical-tag read and compare    +0.422       +0.560       +0.518       +0.339
snoop S2, colour 0 and 2 compare           +0.610       +0.479       +0.648       +0.329
fill physical-tag search                   +0.459       +0.545       +0.529       +0.466
C1, load pipes to the tag and data macros  +1.470       +1.484       +1.468       +1.249
C3, way select and merge to ``rsp_data``   +1.746       +1.308       +1.581       +1.020
install, fill buffer to the macros         +0.859       +0.486       +0.708       +0.345
forwarding                                 +0.976       +0.915       +1.048       +0.744
core-side inputs (``st_req_valid``)        +0.734       +0.615       +0.531       +0.681
core-side outputs                          +1.116       +2.088       +1.013       +2.132
MMU inputs                                 +1.686       +1.648       +1.713       +1.619
MMU outputs                                +1.116       +2.690       +1.013       +2.620
AXI4 inputs to gating enables              +0.909       +0.725       +0.700       +0.683
AXI4 and ACE inputs                        +0.724       +0.705       +0.700       +0.683
AXI4 and ACE outputs                       +2.098       +2.045       +1.901       +1.789
every path                                 +0.422       +0.424       +0.487       +0.170
=========================================  ===========  ===========  ===========  ===========

No class missed in either arrangement, and C3 kept more than the 0.25 ns
margin in both.

Global-route overflow and the clock tree
----------------------------------------

The global route is counted per gcell edge against the capacity after the
layer adjustments, as ``scripts/check_route_overflow.py`` reads it from
``global_route_congestion.rpt``. The tree's figures are the clock stage's, at
slow.

=====================================  ======================  ======================
                                       tags north              data north
=====================================  ======================  ======================
first route of the stage               1 edge, by 1 track;     616 edges, up to
                                       setup +0.49 ns          8 tracks; setup -0.30 ns
end of the stage                       1 edge, by 1 track      683 edges, up to 8 tracks
where                                  (1036.8, 172.8) to      (856.8, 14.4) to
                                       (1044.0, 180.0) um      (1836.0, 885.6) um
``clk`` arrivals at the registers      1.779 to 2.215 ns,      2.192 to 2.782 ns,
                                       skew 0.436 ns           skew 0.590 ns
=====================================  ======================  ======================

.. image:: size_trial/placement_tags_north.png
   :width: 45%
.. image:: size_trial/placement_data_north.png
   :width: 45%

.. image:: size_trial/congestion_tags_north.png
   :width: 45%
.. image:: size_trial/congestion_data_north.png
   :width: 45%

Placement (top) and congestion (bottom) of tags north (left) and data north
(right), drawn by ``make layout-picture`` and the congestion map of the
global route.

The order kept
--------------

Tags north is kept. Timing alone would not decide: every class has at least
+0.42 ns in both at placement. Global routing does. With the data pairs at
the north edge, the physical-tag pair stands in the middle of the spine at
the height of the lower data channels, and every wire between the south band
and the data channels, the far tag banks and the north half must pass
through the two strips of about 183 um beside it. The east strip, between the
physical tags and ``u_vtag1_bank0``, carries the odd data channel's buses and
pipe 1's tag buses together, and it overflows by up to 8 tracks. The same
arrangement puts the tree's insertion at 2.782 ns, over the limit of 2.7 ns,
and its skew at 0.590 ns, 10 ps inside its limit. With the tags at the north
edge the strips lead only to the tag channels, the spine below the tag row is
open from the band up to the data channels' mouths, and one gcell edge is
left at capacity plus one track in the store buffer's cluster above the
``st_`` and ``mmu_`` pins.

Data north gives the core-side and MMU outputs about 1 to 1.6 ns more, which
they do not need, and takes 0.2 to 0.36 ns from the snoop, install and
virtual-tag classes at global route.

Not checked here: hold by class, the routed timing of data north, and the
scan-shift mode's classes.
