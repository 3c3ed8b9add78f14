Release 1.6
===========

Release 1.6 is commit b845b63 (RTL frozen at 6e9e2c2, NUM_FILL = 3, patches
``eco/snoop_count.patch``, ``eco/snoop_split.patch`` and
``eco/readonce.patch``). It adds the ReadOnce level ``l1d_eco_readonce``
(``runs/readonce_change.rst``) to the six levels of release 1.5, which it
builds from the same files. A clean clone was placed beside a copy of the
locked limits and built with::

   make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8 CPUS=0-3

The run took 117 minutes on 2026-12-25 and ended::

   MAKE SIGNOFF OPEN: 68 steps passed, open in signoff/pending: signoff-cell-count signoff-route-overflow l1d_130-signoff-cell-count l1d_130-signoff-route-overflow l1d_dual-signoff-cell-count l1d_dual-signoff-route-overflow
   68 passed, 0 failed

Its routed DEFs equal those of the working runs to the byte (SHA-256
``l1d`` 2ea353d7..., ``l1d_eco`` 06541dae..., ``l1d_metal`` 4cb64ef9...,
``l1d_eco_metal`` cf3f2b42..., ``l1d_130`` 49f1d2ac..., ``l1d_dual``
bdc1b821..., ``l1d_eco_readonce`` 7e5d9ea2...), and the step
``release-digests`` found the six earlier levels' synthesized netlists and
routed DEFs equal to the releases' own::

   DIGESTS PASS: 6 files equal to runs/release_1_3.sha256
   DIGESTS PASS: 8 files equal to runs/release_1_4.sha256
   DIGESTS PASS: 10 files equal to runs/release_1_5.sha256

The digest check of release 1.5 was seen to fail once. On a copy of the ten
files with one line added to ``l1d_dual``'s DEF, it exited 1::

   CHANGED build/l1d_dual/6_final.def e691c4070a6a, kept bdc1b8210eaf
   DIGESTS FAIL: 1 of 10 files differ from runs/release_1_5.sha256

Sign-off
--------

Each level with the release bars (``signoff run signoff/LEVEL.toml
--release``), a few lines of ``l1d_eco_readonce``::

   PASS  slack        36 of 36 items passed, 140 s
   PASS  drc          3 of 3 items passed, 521 s
   PASS  mutants      2 of 2 items passed, 528 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS l1d_eco_readonce: 31 passed; not applicable: rebuilt, levels, faults

and the verdicts of the others::

   SIGNOFF PASS l1d: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS l1d_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS l1d_metal: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS l1d_eco_metal: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS l1d_130: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS l1d_dual: 30 passed; not applicable: frozen, rebuilt, levels, faults

The ReadOnce level's own steps all passed: the edit table, the cone-by-cone
proof, the disturbance (12 of 36,707), the clock wires, the clock tree
against ``l1d_eco_metal``'s arrivals of the same run, scan shift, the
four-state run, the pin order, the bench's cross runs, the upgrade counts
(0 and 256), and its hand-off views with their Liberty and abstract checks.

Worst paths by ``scripts/worst_paths.py``, setup in ``func`` at slow and hold
in ``func`` at fast:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup
     - Path
     - Hold
     - Path
   * - ``l1d``, ``l1d_metal``
     - +0.870 ns
     - ``u_ptag.u_macro`` to ``u_snoop.read_data``
     - +0.100 ns
     - ``spare_r00_c04_flop_0`` to ``u_store_buffer.g_entry[5].data[44]``
   * - ``l1d_eco``
     - +0.048 ns
     - ``ace_cdready`` to ``u_snoop.ace_acready``
     - +0.062 ns
     - ``ace_acaddr[23]`` to ``u_snoop.line[23]``
   * - ``l1d_eco_metal``
     - +0.044 ns
     - ``ace_cdready`` to ``u_snoop.ace_acready``
     - +0.062 ns
     - ``ace_acaddr[23]`` to ``u_snoop.line[23]``
   * - ``l1d_130``
     - +0.165 ns
     - ``u_ptag.u_macro`` to ``u_fill_buffer.found_state[3]``
     - +0.094 ns
     - ``st_req_vaddr[9]`` to ``u_store_buffer.g_entry[3].vaddr[9]``
   * - ``l1d_dual``
     - +0.665 ns
     - ``u_ptag.u_macro`` to ``u_snoop.read_data``
     - +0.087 ns
     - ``ace_acaddr[30]`` to ``u_snoop.line[30]``
   * - ``l1d_eco_readonce``
     - +0.054 ns
     - ``ace_cdready`` to ``u_snoop.ace_acready``
     - +0.062 ns
     - ``ace_acaddr[23]`` to ``u_snoop.line[23]``

Continuous integration
----------------------

CI (``bash .ci/run``, empty HOME, clean clone) passed 13 of 13 steps at the
release commit b845b63 in 10 min 41 s, ``ci-readonce-signoff`` (lock, design
and the level's 12 bench runs) among them in 58 s.

What was not run: releases 1.0.1 to 1.2 were not rebuilt or checked again.
The levels of releases 1.3 to 1.5 are covered by the digest checks above.
