Release 1.0
===========

Release 1.0 is commit e3998c9 (RTL frozen at da8c29f, NUM_FILL = 3). A clean
clone of it was placed beside a copy of the locked limits, where sign-off's
``lock`` check looks for them, so that the check compared the project's copy.
It was built with::

   make signoff SIGNOFF_FLAGS=--release CPUS=8-11

The run rebuilt both revisions from RTL to GDS, ran both sign-offs with the
release bars, every own check of both revisions, and built and checked both
revisions' hand-off views. It took 49 minutes. The routed base DEF equals the
working checkout's to the byte (SHA-256 3ec130c9...), so the layouts repeat
exactly at four threads.

Sign-off
--------

Base, ``signoff run signoff/l1d.toml --release``::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 397 s
   PASS  drc          3 of 3 items passed, 879 s
   PASS  mutants      2 of 2 items passed, 1015 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=37.531 period_ns=8.7 setup_slack_ns=0.67215 hold_slack_ns=0.084725 timed_endpoints=31504 exceptions=11 excepted_endpoints=94 max_delays_ns=8.7
   SIGNOFF PASS l1d: 30 passed; not applicable: frozen, rebuilt, levels, faults

ECO, ``signoff run signoff/l1d_eco.toml --release``::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       5 of 5 items passed, 203 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=37.533 period_ns=8.7 setup_slack_ns=0.11885 hold_slack_ns=0.084723 timed_endpoints=31504 exceptions=11 excepted_endpoints=94 max_delays_ns=8.7
   SIGNOFF PASS l1d_eco: 31 passed; not applicable: rebuilt, levels, faults

Both ``record`` checks compared the run with ``runs/signoff.csv``, which the
working checkout's runs of the same layouts wrote (b15c360).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Step
     - Base
     - ECO
   * - floorplan (utilization, outline, pins, macros, chains, layers)
     - pass, 14 checks
     - pass, 14 checks
   * - clock tree (skew, insertion, SRAM lead)
     - pass: clk 1.862 ns and 0.418 ns at slow
     - pass, equal to the base
   * - clock sinks against the base
     - (saved)
     - open: 24 sinks 12.5 ps later at slow (``runs/eco_clock_tree.rst``)
   * - scan shift, every chain
     - pass, 8 chains
     - pass, 8 chains
   * - random-start resets
     - pass, seeds 1 to 3
     - same RTL
   * - four-state outputs after reset
     - pass on the RTL
     - pass on the routed netlist
   * - equivalence with the frozen RTL
     - sign-off ``equiv`` and ``rtl``
     - pass: 19,751 of 19,751 cones, 5 cut points, 7 black boxes
   * - pin order, own file
     - (CI)
     - pass, 849 pins
   * - disturbance
     - 
     - pass: 127 of 38,661 instances (0.33%)
   * - hand-off views and manifest
     - built, 16 files
     - built, 16 files
   * - Liberty against the routed timing
     - pass: 312 arcs, worst 19.9 ps
     - pass: 312 arcs, worst 19.9 ps
   * - abstract: pins and obstructions
     - pass
     - pass

``make signoff`` ended ``MAKE SIGNOFF OPEN: 17 steps passed, open in
signoff/pending: eco-clock-tree``, with no failed step.

What this run did not cover
---------------------------

CI was run apart, on the same commit with an empty home folder (``bash
.ci/run``): CI PASS, 9 steps, about 7 minutes. The protocol models
(``make model``) run outside both and were last run on the merge hand-back
change (``runs/four_way_wait.rst``).
