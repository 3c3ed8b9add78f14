Release 1.3
===========

Release 1.3 is commit ff9c882 (RTL frozen at 6e9e2c2, NUM_FILL = 3, patch
``eco/snoop_count.patch``). It lays out the base again with 63 groups of spare
cells (``runs/spare_cells.rst``), builds the ECO revision again on it, and
makes the snoop-hit counter's change in the metal and via layers alone on both
(``runs/metal_change.rst``), which gives the levels ``l1d_metal`` and
``l1d_eco_metal``. A clean clone was placed beside a copy of the locked limits
and built with::

   make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8 CPUS=0-3

The run took 67.8 minutes. Its routed DEFs equal those of the working runs to
the byte (SHA-256 ``l1d`` 2ea353d7..., ``l1d_eco`` 06541dae...,
``l1d_metal`` 4cb64ef9..., ``l1d_eco_metal`` cf3f2b42...), from which
``runs/signoff.csv`` was recorded.

Sign-off
--------

Each level with the release bars (``signoff run signoff/LEVEL.toml
--release``), a few lines each::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 185 s
   PASS  drc          3 of 3 items passed, 555 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS l1d: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  frozen       5 of 5 items passed, 242 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS l1d_eco: 31 passed; not applicable: rebuilt, levels, faults

   PASS  frozen       9 of 9 items passed, 169 s
   PASS  mutants      2 of 2 items passed, 574 s
   SIGNOFF PASS l1d_metal: 31 passed; not applicable: rebuilt, levels, faults

   PASS  frozen       9 of 9 items passed, 173 s
   PASS  mutants      2 of 2 items passed, 582 s
   SIGNOFF PASS l1d_eco_metal: 31 passed; not applicable: rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - ``l1d``
     - ``l1d_eco``
     - ``l1d_metal``
     - ``l1d_eco_metal``
   * - setup slack, func, slow
     - +0.870 ns
     - +0.048 ns
     - +0.870 ns
     - +0.043 ns
   * - hold slack, worst corner
     - +0.100 ns
     - +0.062 ns
     - +0.100 ns
     - +0.062 ns
   * - power on the workload (goal 36.0 mW)
     - 26.58 mW
     - 26.58 mW
     - 26.59 mW
     - 26.59 mW
   * - IR drop, VDD and VSS
     - 0.17%, 0.14%
     - 0.17%, 0.14%
     - 0.17%, 0.14%
     - 0.17%, 0.14%
   * - synthesized cells
     - 28,508
     - 28,508
     - 28,549 (patched RTL)
     - 28,549
   * - mutants at the release, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20

A release counts the locked bench alone, and for the metal levels the patched
bench, but not the extra bench. The survivors are the slot address without a
reset at every level, the LRU compare of set 211 (mutant 4), which the extra
bench catches, and on the metal levels' draw fill entry 2's error bit cleared
while the entry is free, which no port can see (``runs/mutants.rst``). The
patched bench could take the extra bench's replacement test, which would catch
mutant 4 at the metal levels' release; it was not added in this release.

Own checks
----------

``make signoff`` ran 39 steps: 37 passed and 2 were open in
``signoff/pending`` (``signoff-cell-count``, 35,755 cells other than spares
against 35,000, and ``signoff-route-overflow``, 19 edges), and none failed::

   MAKE SIGNOFF OPEN: 37 steps passed, open in signoff/pending: signoff-cell-count signoff-route-overflow
   37 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - step
     - ``l1d``
     - ``l1d_eco``
     - ``l1d_metal``
     - ``l1d_eco_metal``
   * - floorplan, spare grid, mouths, fence
     - pass (17 checks)
     - pass
     - (same cells as ``l1d``)
     - (same cells as ``l1d_eco``)
   * - clock tree, every sink against the start
     - pass, insertion 1.610 ns, skew 0.328 ns at slow
     - pass, 0 sinks over 10 ps
     - pass, 0 sinks over 10 ps
     - pass, 0 sinks over 10 ps
   * - clock wires against the start
     -
     - pass
     - pass
     - pass
   * - disturbance
     -
     - pass (0.35%)
     -
     -
   * - wires against the start (metal change check)
     -
     -
     - pass, 5 nets
     - pass, 5 nets
   * - cone-by-cone proof
     -
     - pass, frozen RTL
     - pass, patched RTL
     - pass, patched RTL
   * - scan shift, 8 chains
     - pass
     - pass
     - pass
     - pass
   * - random-start resets
     - pass, 3 seeds
     - (same RTL)
     -
     -
   * - four-state run
     - pass
     - pass
     - pass, patched bench
     - pass, patched bench
   * - hand-off views, Liberty and abstract
     - pass
     - pass
     - pass
     - pass

The pin-order check of the ECO also passed. The layouts were not run through
the kit's stricter antenna deck, and the extra bench does not run at gate
level.

CI (``bash .ci/run``, empty HOME, clean clone of ff9c882 with the locked
limits beside it) passed 10 of 10 steps in 8.4 minutes.

Later commits
-------------

0303213 adds a fill error test to the extra bench and removes a second copy of
the ``[[extra_bench]]`` block from ``signoff/l1d_metal.toml``, which ran the
extra bench twice. Neither counts at a release. With its configuration,
``signoff run signoff/l1d_metal.toml --only coverage,mutants`` passed: lines
99.2% and branches 98.9%, mutants 28 of 30 with the extra bench (90.0% by the
design's own bench, which binds at a release), survivors 16 and 28. The
commits after it change documents and records only.
