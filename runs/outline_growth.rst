Where the larger outline's width goes
=====================================

The working tree of 22:45 (snoop unit in, own synthesis, 33,181 cells) placed at
54.6% on the first outline, 2,129.76 by 1,334.34 um, and the tree, hold cells and
repair still add about a point. The core for 52% on the routed layout is about
3.03 mm2: 4,590 sites by 364 rows, 2,203.20 by 1,375.92 um. The 38 um of height go
to the south band, since the stacks stay against the north edge. For the 73 um of
width two floorplans were placed with three seeds each: all of it in the spine
(stacks 50.40 um from the core's sides, spine 533.44 um), or all of it in the
margins beside the stacks (86.88 um each side, spine 460.48 um).

.. list-table::
   :header-rows: 1

   * - Seed
     - Wide spine: WNS, TNS (ns)
     - Wide spine: overflow (tracks)
     - Wide margins: WNS, TNS (ns)
     - Wide margins: overflow (tracks)
   * - 1
     - -1.93, -197
     - 1,343
     - -1.65, -210
     - 1,497
   * - 2
     - -3.10, -684
     - 2,671
     - -2.33, -309
     - 2,775
   * - 3
     - -2.45, -381
     - 3,206
     - -2.22, -247
     - 2,392
   * - mean
     - -2.49, -420
     - 2,407
     - -2.07, -255
     - 2,221

Wider margins gave the better worst slack in every seed and the better mean in all
three figures, so the larger outline keeps the spine at about 460 um. Room beside the
stacks takes the logic at the far ends of the channels, while a wider spine only moves
the arbitration logic further from the macro pins. On the first outline the same
netlist read -3.15 ns and 5,122 tracks of overflow (seed 1). Slack is read on
estimated wires at the slow corner before the tree; overflow is counted against the
adjusted capacity and every edge still had free tracks. Detailed routing was not run.

The outline with wide margins was committed (51d227e). Placed from the committed RTL
(ce2b981, seed 1) and taken through the clock tree, repair and routing stages, it
reached setup +0.32 ns at slow and hold +0.09 ns at fast on global routes, 630 gcell
edges over the adjusted capacity, no detailed routing violation and 51.8% utilization.
