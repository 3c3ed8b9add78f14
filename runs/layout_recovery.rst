Cells, power and routing of the base layout
===========================================

Release 1.0 placed 38,654 standard cells, 28% over the 30,219 of synthesis, drew
37.53 mW on the workload, and reached detailed routing with 678 gcell edges over
their adjusted capacity. This record follows the runs that took the base back
from there, with the RTL (da8c29f, NUM_FILL = 3) and the outline unchanged.
Release 1.1 aims at 35,000 cells, 36.0 mW and no edge over capacity. Every run
below is a complete layout from synthesis unless it says otherwise, at four
threads, in working trees of the commits named.

What the layout added
---------------------

Four causes were read from the logs of a clean rebuild of release 1.0:

- Every stage after placement left ``scan_en`` and ``scan_mode`` free in the
  functional constraints. Its worst path then ran from ``scan_mode`` through
  ``u_reset_sync.u_bypass`` to the recovery checks of 5,627 registers, a path
  that neither signed-off mode has, and repair strung buffers on it.
- The nets of ``scan_en`` and the synchronized resets were built by repair, with
  about five pins a buffer (1,201 and 1,031 buffers). Before that, timing-driven
  placement saw the unbuffered nets (5,628 and 5,785 pins) hundreds of ns late::

     worst slack max -314.91

- Timing-driven placement repaired on its own estimated wires and added 5,386
  buffers (``Timing-driven: repair_design delta area ... (+6.11%)``), most of
  which detailed placement removed and rebuilt.
- The repair margins (0.3 ns of setup, about 0.98 ns of slew on every net) were
  guesses against an RC error that had not been measured.

Changes
-------

- Each stage reads the functional constraints as sign-off does, with scan held
  off, and switches to scan shift for its hold repair (a59de80). The reset
  deassertion is timed from each synchronizer to every register.
- ``scan_en`` and the synchronized resets get planned buffer trees after a first
  placement by wire length, and the timed placement runs with the trees in
  place. Their cells and nets are ``dont_touch`` (b4fd8b4). The derivation is in
  ``doc/plan.rst``, "Layout repair".
- Timing-driven placement no longer repairs; detailed placement repairs once on
  the placed cells (b4fd8b4).
- The tree builder gets no skew to spend on data paths (b407c27,
  ``runs/clock_tree_settings.rst``).
- The flow's wire RC after placement is fitted to sign-off's extraction, and the
  setup margin (0.25 ns) and the slew limits (0.53 ns at SRAM inputs, 2.0 ns
  elsewhere) come from what is left (c57effc, ``runs/rc_correlation.rst``).
- The global router keeps less of each layer for the detailed router (Metal2
  0.5, Metal3 0.2, Metal4 0.1, Metal5 0.05), and the timed placement reads the
  routes against those reservations (6f3c6e1).

Runs
----

Cells are standard cells as placed, fillers and macros apart, counted on the
final database (at global route where no final layout was made). Overflow is
gcell edges over their adjusted capacity after global route's repair. Slack and
power are sign-off's (``signoff run signoff/l1d.toml --only
slack,electrical,power``) where given, else the flow's.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - Overflow
     - Setup, hold (ns)
     - Power (mW)
   * - Release 1.0 (e3998c9)
     - 38,654
     - 678
     - +0.672, +0.085 sign-off
     - 37.53
   * - Scan held off, planned trees built at detailed placement
     - 38,262 at global route
     - 466
     - +0.34, +0.06 flow
     - not run
   * - and no repair in timed placement
     - 37,382 at global route
     - 804
     - +0.77, +0.02 flow
     - not run
   * - and the trees built before the timed placement
     - 37,388 at global route
     - 978
     - +0.78, +0.07 flow
     - not run
   * - and smaller reservations, placement reading the routes
     - 37,265
     - 130
     - +0.322, +0.104 sign-off
     - 37.78
   * - and registers drawn together by the placer (not kept)
     - 37,214
     - 75
     - +0.736, +0.109 sign-off
     - 38.53
   * - and the fitted RC, derived margins, balanced tree (kept)
     - 37,387
     - 166
     - +0.638, +0.087 sign-off
     - 37.59

With the trees planned, the placement starts sound: the timed placement reads a
worst slack of -8.96 ns on unrepaired wires instead of -314.91 ns, and
detailed placement ends at +0.53 ns. Drawing the registers together cut the
overflow but raised the power by 0.9 mW, so it was not kept.

Where the cells are now
-----------------------

``scripts/cell_breakdown.py`` on the kept layout, with the power report of its
whole sign-off (the same DEF), against the release 1.0 record
(``runs/cell_breakdown.rst``):

.. list-table::
   :header-rows: 1

   * - Origin
     - Release 1.0 cells (mW)
     - Kept layout cells (mW)
   * - synthesis, kept through layout
     - 27,318 (15.71)
     - 28,725 (15.94)
   * - setup, slew and capacitance repair
     - 8,634 (0.83)
     - 4,726 (0.67)
   * - clock tree
     - 1,063 (5.59)
     - 1,007 (5.58)
   * - buffer trees of ``scan_en`` and the resets
     - counted in repair
     - 1,654 (0.00)
   * - port buffers
     - 779 (0.75)
     - 778 (0.80)
   * - hold repair
     - 707 (0.04)
     - 345 (0.00)
   * - ties and the lockup latch
     - 153
     - 152
   * - total
     - 38,654 (37.53)
     - 37,387 (37.59)

Layout now removes 1,494 of the synthesized cells instead of 2,901, mostly
synthesis buffers that the old placement repair replaced by its own.

Routing
-------

Most of the overflow stands at the east mouth of the west data channel, between
``u_data_way0_even`` and ``u_data_way1_even``. Both macros face the channel and
spread their pins over its 785 um length, and about 410 of their nets leave it
by that mouth, eastward, on Metal3 and Metal5. Global routing alone on one
placement, with the reservations varied, read:

.. list-table::
   :header-rows: 1

   * - Reservations (Metal2, Metal3, Metal4, Metal5)
     - Edges over capacity
     - Worst (tracks)
   * - 0.65, 0.5, 0.15, 0.15 (release 1.0)
     - 1,123
     - 13
   * - 0.5, 0.3, 0.15, 0.15
     - 453
     - 9
   * - 0.5, 0.2, 0.1, 0.05
     - 107
     - 6
   * - 0.5, 0.0, 0.1, 0.0
     - 84
     - 6

Even with nothing kept on Metal3 and Metal5, about 80 edges at the mouth stay
over, so the last of the overflow is a shortage of horizontal tracks at the
mouth, not a reservation. Three placement changes were tried against it and
dropped:

- Blockages at 30% density over the channels between stacked SRAMs: 4,708
  edges over, and setup -2.85 ns at global route, because the channel's logic
  went to the spine and its wires grew.
- A 140 um channel in place of 110 um (the stacks move and the south band
  shrinks): 377 edges over.
- Placement aiming the routes at 0.8 of their capacity: 298 edges over.

Detailed routing closes with no violation on every kept layout, in about one
minute. The overflow target of zero stays open (README).

Not met
-------

- Cells: 37,387 against 35,000. Synthesis keeps 28,877 cells, and the port
  buffers (777), the clock tree (1,007) and the fanout-8 trees of ``scan_en``
  and the resets (1,654, the least that the fanout limit allows) leave about
  2,300 for repair and hold cells to reach 35,000; repair adds about 4,700
  (``fanout`` 1,190, ``load_slew`` 694, ``rebuffer`` 2,793). The own check
  ``cell_count`` is listed in ``signoff/pending``.
- Power: about 37.6 mW against 36.0. Of it, the scan flip-flops take 14.7 mW
  (their clock pins' internal power) and the SRAMs 14.6 mW, both set by the RTL
  and the workload. The clock tree takes 5.6 to 5.8 mW, and more than half of
  that is the switching of its pins and wires. The trees of ``scan_en`` and the
  resets do not switch in the workload, so removing repair buffers saved next to
  nothing. No setting tried lowered the tree's power by more than 3%
  (``runs/clock_tree_settings.rst``), and drawing the registers together raised
  it. The goal is listed in ``signoff/pending``.
- Overflow: 166 edges over, 141 of them at the mouth above and 25
  elsewhere, by 1 to 6 tracks. The own check
  ``route_overflow`` is listed in ``signoff/pending``.
