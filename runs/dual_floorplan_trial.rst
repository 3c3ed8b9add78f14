Floorplan trial of the dual-core derivative
===========================================

Two orders of the macro column were laid out from the same synthesis of
``l1d_dual`` (``build/l1d_dual/synth/l1d.v``, the counter-patched copy at the
final budgets) through repair and global routing, at commit 4ab8bf4, four
threads:

* **Tags in the middle** (the first floorplan): south to north the physical
  tags, the odd pair, the virtual-tag copies and the even pair, with the
  core-side pins centred on the virtual-tag channel (y = 925.2 um), from
  ``flow/settings_dual.mk`` and ``constraints/l1d_dual_pins.txt``.
  ``make LEVEL=l1d_dual global-route placed-classes``.
* **Tags at the north end**: the physical tags, the odd pair, the even pair
  and the virtual-tag copies. The tag channel's centre is then at
  y = 1,436.5 um, so the core-side pins end at y = 1,494 um, just south of the
  ring and scan pins, and their centre stands 268.75 um south of the channel's
  (``runs/dual_trial_pins.txt``). The same make with
  ``BUILD=build/l1d_dual_trial PIN_ORDER=runs/dual_trial_pins.txt`` and
  ``MACRO_COLUMN`` given in that order on the command line.

Each class's worst setup path at the slow corner was timed with
``scripts/timing_classes.tcl`` on the repaired layout with wires estimated
from placement, and on the global-routed layout with wires from a fresh
global route (``make placed-classes``, reports ``build/LEVEL/reports/classes.*``).
No class missed in either order, and hold was met at both corners.

Setup at slow by class
----------------------

=========================================  =============  =============  =============  =============
class (worst path, ns)                     middle,        north,         middle,        north,
                                           placement      placement      global route   global route
=========================================  =============  =============  =============  =============
core-side inputs (``st_req_valid`` to      +0.802         +0.708         +0.787         +0.824
the store head)
MMU inputs (``mmu_req_ready`` to the       +1.331         +1.662         +1.418         +1.625
translate queue)
MMU outputs (``mmu_req_valid``)            +1.567         +0.931         +1.669         +1.296
AXI4 inputs to gating enables              +0.854         +0.707         +0.765         +0.786
(``axi_rvalid`` to a fill entry's gate)
C1, load pipes to the tag and data         +1.581         +1.659         +1.355         +1.863
macros
C3, way select and merge to ``rsp_data``   +1.029         +1.701         +0.823         +1.729
install, fill buffer to the macros         +0.928         +1.198         +0.765         +1.191
data macro read to read-bank register      +0.831         +0.763         +0.811         +0.916
snoop S3, physical-tag read and compare    +0.507         +0.548         +0.612         +0.715
virtual-tag compare                        +0.764         +0.737         +0.776         +0.870
forwarding                                 +1.039         +0.983         +1.012         +1.258
AXI4 and ACE outputs                       +2.426         +2.225         +2.524         +2.493
every path                                 +0.507         +0.548         +0.540         +0.715
=========================================  =============  =============  =============  =============

Global-route overflow
---------------------

The global route is counted against the capacity after the layer adjustments,
per gcell edge, as ``scripts/check_route_overflow.py`` reads it from
``global_route_congestion.rpt``:

=====================================  ======================  ======================
                                       middle                  north
=====================================  ======================  ======================
first route, before repair             0 edges                 5 edges, by 1 track
after repair, hold and antennas        1 edge, by 1 track      3 edges, by 1 track
where                                  (1036.8, 540.0) to      (1036.8, 532.8) to
                                       (1044.0, 547.2) um      (1044.0, 547.2) um
setup at slow, end of the stage        +0.54 ns                +0.74 ns
=====================================  ======================  ======================

In both orders the edges lie at the north-west corner of the odd channel, in
the halo beside the lower corner of ``u_data_way1_odd``, where the channel's
wires turn north along the column's face.

.. image:: dual_trial/placement_tags_middle.png
   :width: 45%
.. image:: dual_trial/placement_tags_north.png
   :width: 45%

.. image:: dual_trial/congestion_tags_middle.png
   :width: 45%
.. image:: dual_trial/congestion_tags_north.png
   :width: 45%

Placement (top) and congestion (bottom) of the middle order (left) and the
north order (right), drawn by ``make layout-picture`` and the congestion map
of ``make route-pictures``.

Where the units stand
---------------------

``scripts/unit_places.py`` measured each unit's flip-flops on the placed DEF,
as the distance along x plus y from the nearest of its pins:

=====================================  ==========  ==============  ==============
unit and pins                          flip-flops  middle, mean /  north, mean /
                                                   largest (um)    largest (um)
=====================================  ==========  ==============  ==============
store buffer, ``st_*``                 1,260       462 / 980       576 / 1,280
fill entries, ``axi_r*``               768         812 / 1,221     850 / 1,221
MMU port registers, ``mmu_*``          33          657 / 954       707 / 1,063
=====================================  ==========  ==============  ==============

In the middle order the store buffer and both pipes' skid entries stand
against the west edge (x = 82 to 377 um for the store buffer and 17 to 271 um
for the skid entries, centroids at x = 227, 86 and 104 um). The fill entries
stand between the R pins and the odd and virtual-tag mouths (centroid
x = 801, y = 628 um), the write-back buffer by the AXI4 pins (y = 72 to
389 um) and the snoop unit by the ACE pins (centroid x = 868, y = 135 um).

Fill entries fenced by the R pins
---------------------------------

The plan puts the fill entries by the R pins. With the middle order, a fence
held them over the R pins' extent and 200 um either side, 400 um and then
600 um into the core (``PORT_FENCES``, from the working tree of fe63ed1):

=====================================  ===========  ===========  ===========
                                       no fence     400 um       600 um
=====================================  ===========  ===========  ===========
AXI4 inputs to gating enables, GR      +0.765       +0.615       +0.824
install, GR                            +0.765       +0.897       +0.910
overflow after the stage               1 edge       18 edges,    141 edges,
                                                    by 2 tracks  by 9 tracks
=====================================  ===========  ===========  ===========

The fence crowds the install buses and the fill logic into the band below the
odd mouth, and the overflow grew along the odd channel's north-west corner.
The gate-enable class that the review feared for has +0.77 ns without the
fence, so no fence is set.

The order kept
--------------

The middle order is kept. Every class meets with at least +0.54 ns in both
orders, so timing does not choose. Global routing does: the middle order
routed first with no overflow and ended with one edge, the north order with
five and three. The middle order also keeps the core-side pins centred on the
tag channel that the load pipes' C1 paths reach. The north order would give
C3 and the install path about 0.4 to 0.9 ns more, which they do not need.

Not checked here: hold by class (only the stage's worst hold at both
corners), and the routed timing of the north order.
