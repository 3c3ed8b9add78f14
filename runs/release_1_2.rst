Release 1.2
===========

Release 1.2 is commit 81570ab (RTL frozen at 6e9e2c2, NUM_FILL = 3). It adds
clock gates to every group of 16 or more flip-flops that loads on one enable
held in under a tenth of the workload's cycles, holds the store and read data
at zero between transfers, and fences the ring's registers beside the ring
pins (``runs/clock_gating.rst``). The power goal of release 1.1 is judged in
both revisions. A clean clone was placed beside a copy of the locked limits
and built with::

   make signoff SIGNOFF_FLAGS=--release CPUS=0-3

The run took 41.4 minutes. Its routed DEFs equal those of the working run of
6e9e2c2 to the byte (base SHA-256 37ce01ab..., ECO b422aa6f...), from which
``runs/signoff.csv`` was recorded.

Sign-off
--------

Base, ``signoff run signoff/l1d.toml --release``::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 320 s
   PASS  power        4 of 4 items passed, 616 s
   PASS  ir           2 of 2 items passed, 700 s
   PASS  lvs          12 of 12 items passed, 796 s
   PASS  drc          3 of 3 items passed, 809 s
   PASS  mutants      2 of 2 items passed, 946 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=25.954 period_ns=8.7 setup_slack_ns=0.74811 hold_slack_ns=0.094983 ...
   SIGNOFF PASS l1d: 30 passed; not applicable: frozen, rebuilt, levels, faults

ECO, ``signoff run signoff/l1d_eco.toml --release``::

   PASS  frozen       5 of 5 items passed, 207 s
   PASS  slack        36 of 36 items passed, 325 s
   PASS  drc          3 of 3 items passed, 663 s
   PASS  power        4 of 4 items passed, 680 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=25.954 period_ns=8.7 setup_slack_ns=0.1296 hold_slack_ns=0.0461 ...
   SIGNOFF PASS l1d_eco: 31 passed; not applicable: rebuilt, levels, faults

Both revisions pass with the release bars. The mutants check caught 28 of 30
mutants of all modules and 20 of 20 in control logic; the two survivors are
listed in ``runs/mutants.rst``.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Step
     - Base
     - ECO
   * - floorplan (utilization 51.9%, outline, pins, macros, chains, layers)
     - pass
     - pass
   * - placed cells, at most 35,000
     - open: 35,673 (``signoff/pending``)
     -
   * - global-route overflow, none
     - open: 20 edges, worst by 4 tracks (``signoff/pending``)
     -
   * - clock tree (skew, insertion, SRAM lead)
     - pass: clk 1.859 ns and 0.431 ns at slow, ring_clk 0.491 ns and 0.100 ns
     - pass, equal to the base
   * - clock sinks and wires against the base
     - (saved)
     - pass: 0 of 5,757 sinks over 10 ps (largest -5.6 ps); 1,265 clock nets, none differ
   * - scan shift, every chain
     - pass, 8 chains
     - pass, 8 chains
   * - resets from random start states, four-state outputs
     - pass, pass
     - four-state outputs pass
   * - equivalence proof against the frozen RTL
     - (sign-off equiv and rtl)
     - pass, 19,899 of 19,899 cones, 5,834 registers paired
   * - disturbance, pin order
     -
     - pass: 118 of 35,680 instances (0.33%); 849 pins
   * - hand-off views and their checks
     - pass: Liberty within 41.3 ps (bound 50 ps), abstract
     - pass: Liberty within 41.3 ps, abstract

``make signoff`` ended with ``MAKE SIGNOFF OPEN: 19 steps passed, open in
signoff/pending: signoff-cell-count signoff-route-overflow``.

Against release 1.1.1
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1.1
     - Release 1.2
   * - power (mW): total, flip-flops, clock tree
     - 37.48, 14.71, 5.68
     - 25.95, 5.87, 3.88
   * - clock gates, tree buffers
     - 37, 1,002
     - 85, 1,178
   * - placed cells
     - 36,988
     - 35,673
   * - gcell edges over capacity, worst
     - 5, 2 tracks
     - 20, 4 tracks
   * - base setup, hold (ns)
     - +0.656, +0.101
     - +0.748, +0.095
   * - ECO setup, hold (ns), disturbance
     - +0.066, +0.101, 113 (0.31%)
     - +0.130, +0.046, 118 (0.33%)
   * - IR drop VDD, VSS
     - 0.38%, 0.30%
     - 0.20%, 0.15%
   * - clk insertion, skew at slow (own check)
     - 1.539, 0.356 ns
     - 1.859, 0.431 ns
   * - ring_clk mean arrival at slow (Liberty check)
     - 0.900 ns
     - 0.370 ns

The ``clk`` tree is about 0.3 ns later, because most registers now sit behind
a gate, and its skew is larger, within the 0.6 ns limit. Global-route overflow
rose from 5 to 20 edges; detailed routing still ends with no violation, and
the target stays open. Neither was aimed at.

CI passed on 81570ab from a clean clone with an empty HOME (``.ci/run``, 9
steps).
