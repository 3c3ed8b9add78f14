Clock tree settings
===================

The clock tree of the base layout drives 5,637 clock pins on ``clk``, the
seven SRAMs' among them, and 119 on ``ring_clk``. The base layout has 1,063
tree buffers and the earlier layout of the frozen RTL
(``build/flow-route/freeze``) had 2,250, with the same settings, and the cell
breakdown (``cell_breakdown.rst``) left the cause open. This record gives the
cause, the setting that keeps the tree balanced, and the leaf settings as
derived from where the registers sit. Every run was made on the scripts of
a8e55e4.

Cause and fix
-------------

Both trees come back cell for cell when the current CTS stage is run on each
layout's own detailed placement (the earlier layout's CTS database even byte
for byte), so the choice follows the placement and not a setting.
``CTS_TOOL_ARGS`` bounded only the total skew, at 0.25 ns. Within that bound
the tree builder plans skew on purpose wherever the data paths gain and the
register moves that it wants fit into what the bound leaves beside the tree's
own skew. On the base placement the moves wanted 262 ps and 80 ps were left,
so the tree came out balanced. On the earlier placement the builder planned
skew within 153 ps and split the leaves to about three sinks each (1,841 leaf
buffers on ``clk`` against 816). That more than doubled the tree and raised
its power by half. The router's lines that state each choice are kept in
``tools/README.rst``.

``CTS_TOOL_ARGS`` (``tools/tools.mk``) now keeps the 0.25 ns bound and gives
the builder no skew to spend on data paths. The earlier placement then gets a
balanced tree of 1,009 buffers, and the base placement the same tree as
before, cell for cell. A zero limit on skew between registers alone left the
earlier tree as it was. A zero total bound built the same balanced tree, but
it drops the 0.25 ns bound that the builder checks its own skew against.

The skew bought nothing that repair did not reach on its own. Behind the
balanced tree of the earlier placement, the repair stage adds 78 hold buffers
against 56, ends at 0.72 ns of setup slack against 0.66 ns, and leaves 21,300
um2 less cell area::

   skewed tree:   repair: setup 0.66 (slow), hold 0.19 (slow), hold 0.05 (fast), tns max 0.00, tns min 0.00; Design area 1534493 um^2 53% utilization.
   balanced tree: repair: setup 0.72 (slow), hold 0.17 (slow), hold 0.05 (fast), tns max 0.00, tns min 0.00; Design area 1513236 um^2 52% utilization.

Leaf size and diameter
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - clock pins (``clk`` and ``ring_clk``)
     - 5,756
   * - registers per 10,000 um2, over the core (2.91 mm2)
     - 19.7
   * - registers per 10,000 um2 within 40 um of each register
     - 52 at the median, 32 at the 10th and 72 at the 90th percentile
   * - half perimeter of a register and its seven nearest
     - 57 um at the median, 75 um at the 95th percentile
   * - clock pin of ``sg13g2_sdfrbpq_1``, slow corner
     - 2.75 fF
   * - clock wire (``setRC.tcl``)
     - 0.145 fF/um
   * - slew that the leaves aim at, slow corner
     - 83.6 ps
   * - load at which a driver reaches that slew, slow corner, 80 ps at its input
     - ``sg13g2_buf_2`` 21 fF, ``sg13g2_buf_4`` 37 fF, ``sg13g2_buf_8`` 81 fF

A leaf takes at most eight sinks, because the cells' fanout limit of 8 binds
the tree, so ``CTS_CLUSTER_SIZE`` stays at 8. Eight clock pins load a leaf
with 22 fF at the slow corner. That leaves 15 fF, about 100 um of clock wire,
before a ``sg13g2_buf_4`` passes the aim. A ``sg13g2_buf_2`` reaches the aim
below the load of the eight pins alone, so it can only drive a leaf of five
sinks or fewer on a short wire.

The registers sit 2.6 times denser than the die average, since logic, SRAMs
and channels take the rest of the core. A leaf of eight with a
``sg13g2_buf_4`` driver would therefore fit a diameter of about 75 um almost
everywhere. The tree builder does not reach that packing. It fills its
clusters greedily and closes them early under a tighter diameter: its leaves
averaged 3.4 sinks at 60 um, 4.9 at 100 um and 6.2 at 150 um, against 6.9 at
250 um, where the fanout limit closes them. Every split leaf is one more
buffer with its own wire, and the tree drew more power at each tighter
diameter than at 250 um. ``CTS_CLUSTER_DIAMETER`` stays at 250 um. Note that
the leaves that stretch over sparse areas (312 of the 823 leaf nets span more
than 100 um in half perimeter) get ``sg13g2_buf_8`` drivers and still miss the
aim a little: 1,007 of the 5,756 clock pins see more than 83.6 ps at the slow
corner, 99 ps at most. At the typical corner the largest is 66 ps, against
sign-off's limit of 150 ps.

The buffer list stays too. With ``sg13g2_buf_2`` added, the builder used 36 of
them at 250 um and 535 at 100 um, and the tree drew 1.3% and 2.5% less power
than the base tree. More than half of the tree's power (3.4 of 5.95 mW) is
the switching of its pins and wire, which a smaller driver does not change. At 100 um the ``sg13g2_buf_2``
leaves missed the aim at 1,211 clock pins (up to 100 ps). At 250 um the skew
at the slow corner rose from 0.36 to 0.44 ns, the SRAMs' clocks led the
registers by 0.19 ns against 0.10 ns, and hold repair took 60 delay cells
against 35. Without ``sg13g2_buf_16`` the tree took 107 more buffers and 3%
more power, and its skew at the slow corner reached 0.53 ns of the 0.6 ns
limit. ``CTS_ROOT_BUFFER`` stays ``sg13g2_buf_16``.

Runs
----

Each run is the CTS stage alone. The base placement's runs are ``make cts``
with the setting given on the command line. The earlier placement's runs are
``flow/cts.tcl`` with ``IN_DB`` set to a copy of that placement, because
``DETAIL_PLACE_DB`` on make's command line makes make rebuild the detailed
placement into the file that it names.

Latency and skew are the tree builder's own estimate. The check columns are
``scripts/check_clock_tree.py`` on a DEF of the CTS database, with placement
parasitics, as insertion delay and skew of ``clk`` in ns. ``ring_clk`` stayed
within 0.59 ns of insertion delay and 0.10 ns of skew in every run. The tree's
power is ``report_power -instances`` on the CTS database, summed over every
buffer between a clock port and the clock pins, with the typical Liberty, the
functional SDC with propagated clocks, placement parasitics and the default
activity. For the base this gives 5.95 mW where sign-off's power check found
5.59 mW on the workload, so the column ranks the runs and is no sign-off
figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Buffers (buf_2, 4, 8, 16)
     - Leaves
     - Levels
     - ``clk`` latency, skew (ns)
     - ``ring_clk`` latency, skew (ns)
     - Check, slow
     - Check, fast
     - Clock wire (mm)
     - Tree power (mW)
   * - Earlier placement, skew bound alone (before)
     - 2,250 (0, 1,772, 412, 66)
     - 1,841 + 23
     - 8, 4
     - 1.40 to 1.53, 0.130
     - 0.58 to 0.66, 0.078
     - 1.143, 0.330
     - 0.494, 0.140
     - 196.9
     - 8.79
   * - Earlier placement, no skew to spend (after)
     - 1,009 (0, 584, 353, 72)
     - 777 + 17
     - 7 to 9, 4
     - 1.42 to 1.56, 0.145
     - 0.66 to 0.67, 0.012
     - 1.153, 0.416
     - 0.502, 0.181
     - 186.1
     - 5.75
   * - Base placement, before and after
     - 1,063 (0, 660, 335, 68)
     - 816 + 17
     - 7 to 8, 4
     - 1.49 to 1.61, 0.123
     - 0.64 to 0.66, 0.014
     - 1.158, 0.362
     - 0.502, 0.158
     - 184.8
     - 5.95
   * - Base, diameter 60 um
     - 2,027 (0, 1,718, 243, 66)
     - 1,646 + 19
     - 8 to 9, 5
     - 1.52 to 1.67, 0.153
     - 0.72 to 0.73, 0.012
     - 1.245, 0.413
     - 0.539, 0.176
     - 191.3
     - 6.63
   * - Base, diameter 100 um
     - 1,441 (0, 1,048, 316, 77)
     - 1,142 + 19
     - 7 to 9, 4
     - 1.29 to 1.44, 0.156
     - 0.66 to 0.67, 0.004
     - 1.202, 0.460
     - 0.522, 0.199
     - 185.9
     - 6.02
   * - Base, diameter 150 um
     - 1,185 (0, 849, 271, 65)
     - 915 + 19
     - 7 to 9, 5
     - 1.50 to 1.65, 0.145
     - 0.80, 0.007
     - 1.220, 0.415
     - 0.529, 0.181
     - 186.7
     - 6.08
   * - Base, ``sg13g2_buf_2`` added
     - 1,051 (36, 460, 482, 73)
     - 811 + 17
     - 7 to 8, 4
     - 1.30 to 1.46, 0.157
     - 0.65 to 0.66, 0.009
     - 1.143, 0.442
     - 0.495, 0.190
     - 181.8
     - 5.87
   * - Base, ``sg13g2_buf_2`` added, diameter 100 um
     - 1,433 (535, 677, 158, 63)
     - 1,139 + 19
     - 7 to 9, 4
     - 1.51 to 1.69, 0.171
     - 0.65, 0.009
     - 1.228, 0.486
     - 0.533, 0.210
     - 187.6
     - 5.80
   * - Base, ``sg13g2_buf_16`` left out of the list (root kept)
     - 1,170 (0, 561, 571, 38)
     - 850 + 17
     - 6 to 9, 3
     - 1.45 to 1.59, 0.133
     - 0.64 to 0.66, 0.024
     - 1.162, 0.531
     - 0.503, 0.229
     - 181.2
     - 6.13

The repair stage was run behind five of them. Its hold buffers are counted
over its setup, hold and scan-shift steps, and its delay cells over the hold
step.

.. list-table::
   :header-rows: 1

   * - Run
     - Hold buffers
     - Delay cells (at SRAM inputs)
     - Setup after repair (ns)
   * - Earlier placement, skew bound alone
     - 56
     - 23 (19)
     - +0.66
   * - Earlier placement, no skew to spend
     - 78
     - 32 (18)
     - +0.72
   * - Base placement, before and after
     - 108
     - 35 (28)
     - +0.48
   * - Base, diameter 100 um
     - 108
     - 34 (15)
     - +0.59
   * - Base, ``sg13g2_buf_2`` added
     - 120
     - 60 (41)
     - +0.46

Unchecked
---------

No run was routed. Routing added 0.06 ns to the base's skew at the slow
corner (0.418 ns in the routed check against 0.362 ns here), and insertion
delay reads about 0.7 ns longer once extracted, so the columns above rank the
runs without giving their routed figures. The power column uses default
activity, not the workload's. Only two placements were tried. At top effort
the builder also plans skew between registers for area unless told not to.
The flow runs at the default effort, so that limit was left at its default.
