Spare cells in the base
=======================

The base layout of release 1.2 had no spare cells, so no change of function
could be made after its base layers. The spare stage (``flow/spares.tcl``,
``doc/plan.rst``, "Spare cells") now fixes one group of 15 cells at each point
of a 200 um grid that has room, between the wire-length and the timed global
placement. The figures below are from the working build of e736dde, which the
rest of release 1.3 keeps, and its sign-off run (``signoff run
signoff/l1d.toml``, all checks but ``record`` passed; the record was then
written again).

Stage
-----

The stage log::

   spares: a group holds 15 cells, 3 of them ties, 50.88 um of row
   spares: flip-flops on clk, _05596_ (5628 resets) and scan_en
   spares: 63 groups at 63 of 77 grid points, 945 cells, 12117 um2, 3.3% of the other 28720 instances
   fanout tree reset_tree_0: 718 sg13g2_buf_2, 90 sg13g2_buf_4, 12 sg13g2_buf_8, 2 sg13g2_buf_8, 1 sg13g2_buf_16 from the loads up
   scan stitch: chains of 727, 727, 727, 727, 726, 726, 726, 726 flip-flops, spread 0.1%

The 14 points without a group lie over the macros and their halos, or their
windows hold only row stretches shorter than the flip-flop (18.2 um) beside
the channel mouths. The 3.3% counts against the instances before the trees
and repair. Against the 36,700 standard cells as placed the spares are 2.6%.

Three attempts failed before the stage and the route held:

- Tie nets named like their tie cells stopped the sign-off's netlist reader
  (a Verilog wire and a cell of the same name). The nets are now
  ``spare_rRR_cCC_low_N``.
- The first metal-only trial found no access point on the chosen AND2's
  output: the base's router had run other nets' Metal2 over it, and held as
  special wiring they shut it in. Obstructions over every open spare output
  and 1 um around it on Metal2 and Metal3 then shorted the groups' own tie
  nets (3,622 and then 1,007 violations), which cross the outputs on Metal2.
  The obstructions now cover only the top 0.6 um of each output, Metal2 over
  the pin and Metal3 1 um to each side, and detailed routing ended with no
  violation.
- The ECO stages keep the same obstructions while they route, so the ECO
  revision's outputs stay reachable too.

The ``ring_out`` port buffer now joins the ring fence beside its pin, where
placement had left it about 90 um away. It stands 11 um from the pin.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (81570ab)
     - with spares (e736dde)
   * - standard cells as placed
     - 35,673
     - 36,700, of which 945 spares; 35,755 others
   * - utilization, cells and macros over the core
     - 51.9%
     - 52.4%
   * - setup slack, func, slow (sign-off)
     - +0.748 ns
     - +0.870 ns
   * - hold slack, worst corner (sign-off)
     - +0.095 ns
     - +0.100 ns
   * - gcell edges over capacity before detailed routing
     - 20, by up to 4 tracks
     - 19, by up to 4 tracks
   * - detailed routing violations
     - 0
     - 0
   * - clock insertion, clk at slow; skew
     - 1.859 ns; 0.431 ns
     - 1.610 ns; 0.328 ns
   * - power on the workload (sign-off)
     - 25.95 mW
     - 26.58 mW
   * - scan chains
     - 718 to 719
     - 726 to 727

The 0.63 mW more is the 63 spare flip-flops on the free clock and the tree
leaves that reach them. The overflow stays where it was, at the corners of the
lower even data macro and the foot of the spine, and is still listed in
``signoff/pending``. The cell count other than spares rose by 82 with the new
placement and is also still listed.

Checks
------

The floorplan check holds the grid, the mouths and the fence on the routed
layout (``make signoff-floorplan``)::

   PASS  spare_grid         77 grid points at 200 um, 63 with free sites, 63 complete groups of 15 cells, 945 spare cells, all fixed inside their windows
   PASS  channel_mouths     west 659.36 to 869.36, east 1309.84 to 1519.84 um by 701.90 to 811.90 um: no rows, each under a hard placement blockage, no cells
   PASS  ring_fence         119 ring_clk registers in the group and inside x = 10.08 to 90.08 um, y = 11.34 to 170.00 um; no spare cells in it
   PASS  utilization        0.524 (cells 669294 um2, macros 857621 um2, core 2913538 um2; target 0.52 +/- 0.02)

Each of these three checks fails on a case of its own in
``tests/cases/floorplan`` (a missing or incomplete group, a spare outside its
window or not fixed or in the fence, a row or a cell in a mouth, a ring
register outside the fence or its group). The sign-off's fanout and slack
checks passed with the spare flip-flops on the reset and ``scan_en`` trees,
and ``make scan-shift`` shifted every chain. The cone-by-cone proof of the ECO
left out 945 of 945 spare cells, 63 of them flip-flops, after checking their
outputs.
