Release 1.1
===========

Release 1.1 is commit 5861ab6 (RTL frozen at da8c29f, NUM_FILL = 3). It
rebuilds the base with the layout changes of ``runs/layout_recovery.rst`` and
the ECO on that base, and adds release 1.1's targets: the workload power at most
36.0 mW as a goal in ``signoff/l1d.toml``, and at most 35,000 placed cells as
the own check ``cell_count``. Both are missed and stand in ``signoff/pending``.
A clean clone was placed beside a copy of the locked limits and built with::

   make signoff SIGNOFF_FLAGS=--release CPUS=0-3

The run took 38 minutes. Its routed DEFs equal those of the working runs of
de73ed2 to the byte (base SHA-256 ce4f9cf5...), so the layouts repeat exactly.

Sign-off
--------

Base, ``signoff run signoff/l1d.toml --release``::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 384 s
   PASS  power        4 of 4 items passed, 598 s
   PASS  ir           2 of 2 items passed, 731 s
   PASS  drc          3 of 3 items passed, 761 s
   FAIL  goals        4 of 5 items passed, 0 s
           fail power_mw: 37.595 (at most 36) [open: 37.6 mW on the workload against 36.0: ...]
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL l1d (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults

The release bars allow nothing open, so the power goal that
``signoff/pending`` lists fails this run. Without ``--release`` the same layout
gives SIGNOFF OPEN on that goal alone (``runs/layout_recovery.rst``). Every other
check passes: setup +0.638 ns, hold +0.087 ns, DRC, LVS and antennas clean, IR
drop 0.27% on VDD and 0.22% on VSS.

ECO, ``signoff run signoff/l1d_eco.toml --release``::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       5 of 5 items passed, 210 s
   PASS  slack        36 of 36 items passed, 356 s
   PASS  drc          3 of 3 items passed, 704 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=37.598 period_ns=8.7 setup_slack_ns=0.17391 hold_slack_ns=0.087175 ...
   SIGNOFF PASS l1d_eco: 31 passed; not applicable: rebuilt, levels, faults

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Step
     - Base
     - ECO
   * - floorplan (utilization 52.2%, outline, pins, macros, chains, layers)
     - pass, 14 checks
     - pass, 14 checks
   * - placed cells, at most 35,000
     - open: 37,387 (``signoff/pending``)
     -
   * - clock tree (skew, insertion, SRAM lead)
     - pass: clk 1.797 ns and 0.324 ns at slow
     - pass, equal to the base
   * - clock sinks and wires against the base
     - (saved)
     - pass: 0 of 5,756 sinks over 10 ps (largest -3.7 ps); 1,046 clock nets, none differ
   * - scan shift, every chain
     - pass, 8 chains
     - pass, 8 chains
   * - resets from random start states, four-state outputs
     - pass, pass
     - four-state outputs pass
   * - equivalence proof against the frozen RTL
     - (sign-off equiv and rtl)
     - pass, every cone decided
   * - disturbance, pin order
     -
     - pass: 122 of 37,394 instances (0.33%); 849 pins
   * - hand-off views and their checks
     - pass: Liberty within 33.1 ps (bound 50 ps), abstract
     - pass: Liberty within 32.2 ps, abstract

``make signoff`` ended with ``MAKE SIGNOFF FAIL: signoff-run``, 18 steps passed
and 1 failed, the base sign-off above; the cell count is open.

The own check of global-route overflow (``make signoff-route-overflow``) was
added after this run, in 2889315. Run on this run's congestion report of the
same layout, it fails with 166 edges over capacity, worst by 6 tracks, which
``signoff/pending`` lists. Release 1.0.1
(a8e55e4), with the same locked limits and without the two new targets, stays
buildable and gives SIGNOFF PASS at both levels (``runs/release_1_0_1.rst``).
