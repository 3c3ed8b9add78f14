Release run of the base revision
================================

The base revision was built from a clean clone of commit d23a296 (RTL frozen at
55daae5, NUM_FILL = 3) with ``make signoff SIGNOFF_RECORD=--record CPUS=0-3``,
in a folder of its own outside the working checkout. The layout flow took
about three minutes from RTL to GDS, and the whole sign-off 29 minutes at
``-j 4``. The sign-off figures are in ``runs/signoff.csv``, which that run
wrote.

Sign-off
--------

The sign-off command passed every check that applies::

   PASS  slack        39 of 39 items passed, 342 s
   PASS  lvs          12 of 12 items passed, 588 s
   PASS  gatesim      18 of 18 items passed, 1278 s
   PASS  drc          3 of 3 items passed, 1381 s
   PASS  mutants      2 of 2 items passed, 1546 s
   SIGNOFF PASS l1d: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``lock`` was not applicable there because the clone had no copy of the locked
limits beside it. In the working checkout, ``signoff lock`` compared the one
locked file and passed, and CI compares it on every landing. ``record`` only
wrote the figures in this run. DRC ran without the density rules, which the
command leaves out of a plain block.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, slow
     - +0.782 ns
   * - setup slack, shift, slow
     - +4.486 ns
   * - hold slack, worst (fast, both modes)
     - +0.100 ns
   * - clock skew at the port registers (sign-off)
     - 0.164 ns
   * - clock slew at typical
     - 48.8 ps
   * - static IR drop, worst rail
     - 0.152%
   * - power on the workload
     - 40.6 mW
   * - cells synthesized, placed
     - 30,212, 39,499
   * - utilization (cells and macros over the core)
     - 52.9%
   * - die
     - 2,179.20 by 1,372.14 um (2.990 mm2)
   * - lines and branches covered
     - 98.5%, 98.1%
   * - mutants caught, all and control
     - 90%, 80%

Seven mutants survived: four in the fill buffer's and the load pipe's
bookkeeping of freed entries and older stores, the LRU update, the wait of a
candidate answer, and the ring's commit enable. The victim choice is free and
the other six change only when something happens, not what the ports see, so
no port test reached them. They stand as listed weaknesses in the README.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock tree (scripts/check_clock_tree.py, sign-off's parasitics)
     - pass: clk insertion 1.714 ns and skew 0.319 ns at slow, 0.765 and 0.154 at fast; SRAM clock lead -0.019 ns at slow
   * - scan shift through every chain (6_final.v)
     - pass: eight chains of 718 and 719 flip-flops, the lockup latch in chain 7
   * - random-start resets, four-state outputs after reset
     - pass, pass
   * - hand-off views
     - built
   * - floorplan and scan targets (scripts/check_floorplan.py)
     - failed, then passed after a fix of the check

The floorplan check failed on the routed DEF::

   FAIL  scan_chains        chain 1: chain stops at net u_fill_buffer.entry_vaddr[18]; lengths 108 to 719 differ by 85.0%
   FAIL  scan_coverage      611 flops on no chain, first u_array_ctrl.pipe1_first$_DFF_PN0_

Hold repair in shift mode had put seven sg13g2_buf_1 between
``u_fill_buffer.entry_vaddr[18]`` and the next flip-flop's SCD pin, and the
check followed at most six buffers. The scan shift simulation of the same
netlist passed, so the chain was whole. The check now follows up to 64
buffers (commit after d23a296) and passes on the same DEF, with its test
cases still failing as they should::

   PASS  scan_chains        8 chains of 719 719 719 719 718 718 718 718 flops, spread 0.1%
   PASS  scan_coverage      all 5748 flops are scan flops on a chain
   FLOORPLAN CHECK PASS: 14 checks

CI (``bash .ci/run`` with an empty HOME, in a second clean clone of d23a296)
passed all seven steps in about seven minutes.
