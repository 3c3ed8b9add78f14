Channel mouths kept for their wires
===================================

Release 1.1 (5861ab6) ended global routing with 166 gcell edges over their
adjusted capacity, 141 of them at the spine-side mouth of the even data
channel (runs/layout_recovery.rst). This record reads that overflow on the
global-route DEF of release 1.1 and follows the three changes that took it to
5 edges: rows cut in the last 200 um of each data channel, a density cap over
the rest of it in global placement, and TopMetal1 stripes of 2.2 um instead
of 5 um. A fourth change keeps the leaves of the ``scan_en`` and reset trees
within one channel or band.

Every figure below is from the flow at its fixed thread count of 4: edges over
capacity after global routing's repair, as ``flow/global_route.tcl`` reports
them, and setup at the slow corner on the global routes, in ns. Cell and net
counts come from the global-route DEF (a channel is the area between the two
macros of a pair, halos included).

What overflowed
---------------

The even data channel held 1,639 cells against 741 in the odd one, and 665
signal nets crossed its edge against 431. Its two macros have 312 signal nets
(128 ``A_DOUT``, 128 ``A_DIN``, 32 ``A_BM``, 18 ``A_ADDR`` and 6 enables) and 38
tie nets, and all but 39 of the signal nets end inside the channel, at the read
bank's registers and at the drivers of the macros' inputs. The wires across
the mouth were therefore mostly those of other logic that global placement had
spread into the channel from the spine: 109 of the fill buffer's registers
(``entry_vaddr``, ``entry_asid``, ``mmu_req_vpn``), 33 of the load pipes' and
741 unnamed cells, where the odd channel held its read bank and little else.

The worst edges formed one column of gcells at x = 828 um, 24 um inside the
channel's end, each with a horizontal capacity of 25 where its neighbours had
31::

   comment: capacity:25 usage:30 congestion:5
   bbox = (828.0000, 720.0000) - (835.2000, 727.2000) on Layer -

A TopMetal1 stripe runs over that column at x = 835.08 um. Its via stack down
to each Metal1 rail is a 5,000 x 440 nm array on every layer from Metal2 to
Metal5 (``via2_3_5000_440_1_12_410_410`` and the like in the DEF), so every
row takes horizontal tracks under the stripe, and the stacks close the upright
tracks under it altogether: a gcell column under a stripe kept 5 of its 20
upright tracks, and the upright overflow at the foot of the spine sat in those
columns.

Changes, one after another
--------------------------

Seed 1, the flow's own. Each line keeps the changes above it.

.. list-table::
   :header-rows: 1

   * - Layout
     - Edges over, worst (tracks)
     - Setup (ns)
   * - Release 1.1
     - 166, 6
     - +0.51
   * - No cells in the last 200 um of each data channel
     - 56, 6
     - +0.40
   * - and no rows there either, so no rail vias; TopMetal1 stripes 2.5 um
     - 13, 4
     - +0.52
   * - and the trees' leaves kept to one channel or band
     - 9, 4
     - +0.66
   * - and the rest of each data channel held to 30% in global placement
     - 11, 2
     - +0.39
   * - and TopMetal1 stripes 2.2 um (kept)
     - 5, 2
     - +0.58

With the rows cut, no overflowing edge is left in a mouth. The density cap
changed little at seed 1 but halved the overflow at other seeds (30 edges
against 54 at seed 4), and it took the even channel from 1,495 cells to 699,
with 488 nets crossing its edge instead of 606.

The placement seed moves the count a good deal, so both the release 1.1 flow
(ca52229) and the kept one were run at four seeds:

.. list-table::
   :header-rows: 1

   * - Seed
     - Release 1.1 flow: edges over
     - Kept flow: edges over
   * - 1
     - 166
     - 5
   * - 2
     - 327
     - 23
   * - 3
     - 131
     - 15
   * - 4
     - 82
     - 15

All 5 edges left at seed 1 are upright ones in the gcell row from y = 504 to
511.2 um, where the spine meets the south band beside the lower data macros,
at x = 856.8 to 864 um and 1,267.2 to 1,324.8 um, by 1 or 2 tracks. The
gcells that straddle a macro's edge there keep 6 to 12 upright tracks of 20.

Tried and not kept
------------------

- A density cap kept through detailed placement: the detailed placer treats
  every blockage as closed and emptied the channel. At 40% over each data
  channel: 1,551 edges over and setup -1.94 ns; at 90%: 1,085 edges and
  -4.05 ns. The caps are therefore taken away after global placement.
- A region holding the fill buffer's cells out of the data channels: the
  placer closes a region that holds cells to every other cell, and stopped
  (GPL-0301, 495% utilization outside it).
- A data channel of 120 um and a tag channel of 100 um (38 edges), or 130 and
  90 um (49 edges, setup +0.16 ns), before the rows were cut; after it, 110 um
  for both gave 13.
- Mouths of 150 um (11 edges) and 100 um (28 edges) instead of 200 um (9
  edges at that step).
- Layer reservations of 0.45 or 0.4 on Metal2, or 0.05 on Metal4: 20, 18 and
  27 edges against 16, inside the seeds' spread; 0.45 on Metal2 with the kept
  flow gave 6 at seed 1 and 12 at seed 2.
- 200 rounds of global routing instead of 50: the same 13 edges.
- The stacks moved 2.40 um west and 2.24 um west, so that their spine-side
  edges lie on or within 0.16 um of the 7.2 um gcell grid: 11, 11 and 28 edges
  at seeds 1, 2 and 4, against 5, 23 and 15.
- Density caps of 25% and 35%: 15 and 27 edges, against 5 at 30%.
- TopMetal1 stripes of 2.0 um: the SRAM straps' TopVia1 up to them could not
  be built, and the grid check stopped the power stage (PSM-0069).

Not met
-------

The target of no edge over capacity is still open at 5 edges (own check
``route_overflow``, listed in ``signoff/pending``).

The floorplan check (``scripts/check_floorplan.py``) holds the halos, pins,
orientation, chains and layers, but not the cut rows or the blockages of the
mouths: those are built by ``flow/floorplan.tcl`` and were read in its log and
the global-route DEF, not held by a check.

Placement with these changes also moved the ring's 119 registers from beside
the ring pins on the west edge (x 10 to 122 um) to the south band near the
snoop unit (x 28 to 1,914 um, 1,771 um on average), which made the ``ring_clk``
tree later (0.927 ns mean at slow in the flow, against 0.487 ns). It stays
within the tree's limits, and the cause was not traced.
