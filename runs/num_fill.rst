Fill entry count
================

NUM_FILL is set once, to the value in 3 to 6 whose placed cell count, with the clock
tree and the repair cells, comes nearest 30,000. The committed RTL (5c4e79c, RTL as of
ce2b981) was synthesized at NUM_FILL = 3, 4 and 5 and placed by the layout flow with
seed 1. The cells that the tree and the later repairs add were measured once, at
NUM_FILL = 4, by taking that placement through the clock tree, repair and routing
stages.

.. list-table::
   :header-rows: 1

   * - NUM_FILL
     - Cells after synthesis
     - Flip-flops
     - Cells placed
     - Cell area placed (um2)
     - Cells routed
   * - 3
     - 29,956
     - 5,743
     - 35,677
     - 628,973
     - about 39,800 (estimate)
   * - 4
     - 32,073
     - 6,082
     - 37,916
     - 669,118
     - 42,168 (measured)
   * - 5
     - 35,154
     - 6,423
     - 41,020
     - 716,155
     - about 45,400 (estimate)

One fill entry costs about 2,100 to 3,100 cells after synthesis and 2,200 to 3,100 as
placed, about 340 flip-flops and 40,000 to 47,000 um2, against the plan's 1,200 cells.
At NUM_FILL = 4 the clock tree added 2,327 cells and hold and slew repair through
routing another 1,925, of them 181 delay cells: 4,252 in all, against the plan's 1,474
for the tree leaves and hold cells. The estimates for 3 and 5 add the same share, 11%.

Every value in the range lies above 30,000, so the rule picks the smallest, NUM_FILL = 3.
The outline is then derived again from the placed area at NUM_FILL = 3, because the
utilization target is measured on the routed layout. Timing at NUM_FILL = 3 placed with
+0.53 ns of setup slack at slow on estimated wires, against -0.04 ns at 4. The bench
was not run here at NUM_FILL = 3.

NUM_FILL = 3 was committed in 1464e26, and the outline was derived again from it
(c9a77ca): a core of 4,498 sites by 357 rows, 2,159.04 by 1,349.46 um (the commit
message says 364 rows in error). Placed by the layout flow at 1464e26 it holds 36,021
cells and 631,193 um2 of cells, 51.1% with the macros, at +0.48 ns of setup slack at
slow on estimated wires; a trial through the route stages at NUM_FILL = 3 read 52.3%
on the routed layout.
