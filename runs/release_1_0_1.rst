Release 1.0.1
=============

Release 1.0.1 is commit a8e55e4 (RTL frozen at da8c29f, NUM_FILL = 3). It
changes only the ECO revision: the ECO's routes hold the clock wires in place
and keep new wires off the tracks beside them (``runs/eco_clock_tree.rst``),
and the clock wire check joins the ECO's own checks. A clean clone was placed
beside a copy of the locked limits, where sign-off's ``lock`` check looks for
them, and built with::

   make signoff SIGNOFF_FLAGS=--release CPUS=0-3

The run rebuilt both revisions from RTL to GDS, ran both sign-offs with the
release bars and every own check, and built and checked both revisions' views.
It took 34 minutes. The routed base DEF equals release 1.0's to the byte
(SHA-256 3ec130c9...), and the routed ECO DEF equals the working checkout's
build of c24ea4c.

Sign-off
--------

Base, ``signoff run signoff/l1d.toml --release``::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 214 s
   PASS  drc          3 of 3 items passed, 698 s
   figures: ... power_mw=37.531 period_ns=8.7 setup_slack_ns=0.67215 hold_slack_ns=0.084725 ...
   SIGNOFF PASS l1d: 30 passed; not applicable: frozen, rebuilt, levels, faults

ECO, ``signoff run signoff/l1d_eco.toml --release``::

   PASS  frozen       5 of 5 items passed, 160 s
   PASS  slack        36 of 36 items passed, 628 s
   PASS  drc          3 of 3 items passed, 732 s
   figures: ... power_mw=37.532 period_ns=8.7 setup_slack_ns=0.12611 hold_slack_ns=0.084709 ...
   SIGNOFF PASS l1d_eco: 31 passed; not applicable: rebuilt, levels, faults

The base's ``lock`` check now also compares ``tb/``, which the locked folder
holds, and passes.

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
     - pass: 0 of 5,756 over 10 ps in each mode and corner, largest -7.0 ps
   * - clock wires against the base
     -
     - pass: 1,102 clock nets, 50,784 segments, none differ
   * - scan shift, every chain
     - pass, 8 chains
     - pass, 8 chains
   * - resets from random start states, four-state outputs
     - pass, pass
     - four-state outputs pass
   * - equivalence proof against the frozen RTL
     - (sign-off equiv and rtl)
     - pass: every cone decided, 5 cut points
   * - disturbance
     -
     - pass: 126 of 38,661 instances (0.33%)
   * - pin order
     - (floorplan)
     - pass, 849 pins
   * - hand-off views and their checks
     - pass: Liberty within 19.9 ps of routed timing (bound 50 ps)
     - pass: the same

``make signoff`` ended with ``MAKE SIGNOFF PASS``, 19 passed and 0 failed.
The clock sink comparison and the clock wire check were run on the ECO's
routed DEF against the base of the same run.
