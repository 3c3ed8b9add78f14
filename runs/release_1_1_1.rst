Release 1.1.1
=============

Release 1.1.1 is commit 4e2b701 (RTL frozen at da8c29f, NUM_FILL = 3). It
rebuilds the base with the data channels' mouths kept for their wires, the
density cap over the channels in global placement, TopMetal1 stripes of
2.2 um and the trees' leaves grouped by channel (``runs/channel_mouth_rows.rst``),
and the ECO on that base. The targets are those of release 1.1. A clean clone
was placed beside a copy of the locked limits and built with::

   make signoff SIGNOFF_FLAGS=--release CPUS=0-3

The run took 37.5 minutes. Its routed DEFs equal those of the working run of
f194f6f to the byte (base SHA-256 98e86fb0..., ECO 34217085...), so the
layouts repeat exactly, and ``runs/signoff.csv`` was recorded from that working
build.

Sign-off
--------

Base, ``signoff run signoff/l1d.toml --release``::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 411 s
   PASS  power        4 of 4 items passed, 510 s
   PASS  ir           2 of 2 items passed, 621 s
   PASS  lvs          12 of 12 items passed, 707 s
   PASS  drc          3 of 3 items passed, 732 s
   FAIL  goals        4 of 5 items passed, 0 s
           fail power_mw: 37.48 (at most 36) [open: 37.5 mW on the workload against 36.0: ...]
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL l1d (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults

The release bars allow nothing open, so the power goal that
``signoff/pending`` lists fails this run, as in release 1.1. Every other check
passes: setup +0.656 ns, hold +0.101 ns, DRC, LVS and antennas clean, IR drop
0.38% on VDD and 0.30% on VSS (0.27% and 0.22% with the 5 um stripes of
release 1.1).

ECO, ``signoff run signoff/l1d_eco.toml --release``::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       5 of 5 items passed, 196 s
   PASS  slack        36 of 36 items passed, 325 s
   PASS  drc          3 of 3 items passed, 738 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=37.483 period_ns=8.7 setup_slack_ns=0.066126 hold_slack_ns=0.10106 ...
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
     - open: 36,988 (``signoff/pending``)
     -
   * - global-route overflow, none
     - open: 5 edges, worst by 2 tracks (``signoff/pending``)
     -
   * - clock tree (skew, insertion, SRAM lead)
     - pass: clk 1.539 ns and 0.356 ns at slow
     - pass, equal to the base
   * - clock sinks and wires against the base
     - (saved)
     - pass: 0 of 5,756 sinks over 10 ps (largest -2.1 ps); 1,041 clock nets, none differ
   * - scan shift, every chain
     - pass, 8 chains
     - pass, 8 chains
   * - resets from random start states, four-state outputs
     - pass, pass
     - four-state outputs pass
   * - equivalence proof against the frozen RTL
     - (sign-off equiv and rtl)
     - pass, 19,751 of 19,751 cones
   * - disturbance, pin order
     -
     - pass: 113 of 36,995 instances (0.31%); 849 pins
   * - hand-off views and their checks
     - pass: Liberty within 38.8 ps (bound 50 ps), abstract
     - pass: Liberty within 37.8 ps, abstract

``make signoff`` ended with ``MAKE SIGNOFF FAIL: signoff-run``, 18 steps passed
and 1 failed, the base sign-off above; the cell count and the overflow are
open.

Against release 1.1
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.1.1
   * - gcell edges over capacity, worst
     - 166, 6 tracks
     - 5, 2 tracks
   * - placed cells
     - 37,387
     - 36,988
   * - base setup, hold (ns)
     - +0.638, +0.087
     - +0.656, +0.101
   * - ECO setup (ns), disturbance
     - +0.174, 122 (0.33%)
     - +0.066, 113 (0.31%)
   * - power (mW), clock tree share
     - 37.59, 5.58
     - 37.48, 5.68
   * - IR drop VDD, VSS
     - 0.27%, 0.22%
     - 0.38%, 0.30%
   * - clk insertion, skew at slow (own check)
     - 1.797, 0.324 ns
     - 1.539, 0.356 ns

The ECO keeps less setup than in release 1.1 (+0.066 ns against +0.174 ns),
and the ``ring_clk`` tree is later (``doc/integration.rst``): placement moved
the ring's 119 registers from beside the ring pins on the west edge to the
south band near the snoop unit. Both are within their limits; neither was
aimed at.
