Reset exceptions by mode
========================

The release run (d23a296) recorded 11,590 excepted endpoints of 37,252 timed,
from 10 exceptions. The reset exceptions (``set_max_delay 8.70`` and
``set_false_path -hold`` from ``rst_n`` and ``ring_rst_n``) stood in
``constraints/l1d_ports.sdc``, which both modes read. Their reason, that each
reset reaches only its two-flop synchronizer, holds in the functional mode,
where ``scan_mode`` is held at 0. In scan shift ``scan_mode`` is 1 and the
bypass takes both resets straight to every register, so there the two
exceptions removed the recovery and removal checks of 5,748 reset pins.

Endpoints by exception, from the sign-off's own audit of the release run
(``timing/MODE/slow_1p08V_125C/audit.tsv``, lines ``covers``):

.. list-table::
   :header-rows: 1

   * - Exception
     - func
     - shift
   * - resets, ``set_max_delay 8.70``
     - 6
     - 5,748
   * - resets, ``set_false_path -hold``
     - 6
     - 5,748
   * - ``clk`` to ``ring_clk``, ``set_max_delay 8.70``
     - 34
     - (clocks timed together)
   * - ``ring_clk`` to ``clk``, ``set_max_delay 8.70``
     - 7
     - (clocks timed together)
   * - ``clk`` to ``ring_clk``, ``set_false_path -hold``
     - 34
     - (clocks timed together)
   * - ``ring_clk`` to ``clk``, ``set_false_path -hold``
     - 7
     - (clocks timed together)
   * - total
     - 94
     - 11,496

Fix
---

The scan shift procedure holds both resets high for the whole shift, and the
scan shift simulation (``scripts/scan_shift/scan_shift_tb.sv``) does the
same. The reset exceptions moved to the functional constraints
(``constraints/l1d_func_common.sdc``), and ``constraints/l1d_shift.sdc`` holds
``rst_n`` and ``ring_rst_n`` at 1 by case analysis, so shift times no reset
edge at all. The integration notes tell the tester to hold them so.

The timing group of sign-off was then run on the base layout in the build
folder (``signoff run signoff/l1d.toml --only timing``, constraints of e41f71a)::

   PASS  slack        36 of 36 items passed, 80 s
   PASS  exceptions   3 of 3 items passed, 171 s
   PASS  sdc          23 of 23 items passed, 172 s
   figures: period_ns=8.7 setup_slack_ns=0.46061 hold_slack_ns=0.10564 timed_endpoints=31484 exceptions=11 excepted_endpoints=94 max_delays_ns=8.7

That layout turned out to be older than the RTL freeze of 55daae5, so its
slack figures stand for nothing. The exception figures were confirmed by the
whole sign-off of the base rebuilt with these constraints and the RTL of
da8c29f (``runs/README.rst``), which recorded 94 excepted endpoints of 31,504
timed, from 11 exceptions.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (release run, d23a296)
     - After (base rebuilt at da8c29f, whole sign-off)
   * - excepted endpoints
     - 11,590
     - 94
   * - timed endpoints
     - 37,252
     - 31,504
   * - exceptions counted by sign-off
     - 10
     - 11 (the reset case analysis of shift is one)
   * - setup, shift, slow
     - +4.486 ns
     - +16.90 ns (no reset recovery check in shift)
   * - hold, worst
     - +0.100 ns
     - +0.085 ns

Every check of the group passed, so nothing needed repair on the base. The
endpoints that are no longer timed are the recovery and removal checks
of shift, which now see constant resets.

The crossing entry that described the reset bypass in shift then matched
nothing (``signoff run signoff/l1d.toml --only crossings``)::

   FAIL  crossings    6 of 7 items passed, 18 s
     fail other/rst_n: rst_n, ring_rst_n: matches no crossing that an earlier entry has not taken

It was removed from ``signoff/l1d.toml``, and the check then passed (6 of 6).
