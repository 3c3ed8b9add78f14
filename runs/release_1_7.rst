Release 1.7
===========

Release 1.7 is commit 07c226f (RTL frozen at 6e9e2c2, NUM_FILL = 3, patches
``eco/snoop_count.patch``, ``eco/snoop_split.patch``, ``eco/readonce.patch``
and ``eco/size_32k.patch``). It adds the 32 KB derivative ``l1d_32k``
(``runs/size_trial_synthesis.rst``, ``runs/size_floorplan_trial.rst``,
``runs/size_layout.rst``, ``runs/size_change.rst``) to the seven levels of
release 1.6, which it builds from the same files. A clean clone was placed
beside a copy of the locked limits and built with::

   make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=10 CPUS=0-3

The run took 130 minutes on 2026-12-25 and ended::

   MAKE SIGNOFF OPEN: 78 steps passed, open in signoff/pending: signoff-cell-count signoff-route-overflow l1d_130-signoff-cell-count l1d_130-signoff-route-overflow l1d_dual-signoff-cell-count l1d_dual-signoff-route-overflow l1d_32k-signoff-route-overflow
   78 passed, 0 failed

Its routed DEFs equal those of the working runs to the byte (SHA-256
``l1d`` 2ea353d7..., ``l1d_eco`` 06541dae..., ``l1d_metal`` 4cb64ef9...,
``l1d_eco_metal`` cf3f2b42..., ``l1d_130`` 49f1d2ac..., ``l1d_dual``
bdc1b821..., ``l1d_eco_readonce`` 7e5d9ea2..., ``l1d_32k`` 68d3220a...),
and the step ``release-digests`` found the seven earlier levels' synthesized
netlists and routed DEFs equal to the releases' own::

   DIGESTS PASS: 6 files equal to runs/release_1_3.sha256
   DIGESTS PASS: 8 files equal to runs/release_1_4.sha256
   DIGESTS PASS: 10 files equal to runs/release_1_5.sha256
   DIGESTS PASS: 12 files equal to runs/release_1_6.sha256

The digest check of release 1.6 was seen to fail once. On a copy of its
twelve files with one line added to ``l1d_eco_readonce``'s DEF, it exited 1
(8acc17f)::

   CHANGED build/l1d_eco_readonce/6_final.def 1fce92445900, kept 7e5d9ea2cefd
   DIGESTS FAIL: 1 of 12 files differ from runs/release_1_6.sha256

Sign-off
--------

Each level with the release bars (``signoff run signoff/LEVEL.toml
--release``), a few lines of ``l1d_32k``::

   PASS  slack        36 of 36 items passed, 121 s
   PASS  coverage     3 of 3 items passed, 231 s
   PASS  ir           2 of 2 items passed, 496 s
   PASS  mutants      2 of 2 items passed, 513 s
           note: survivor 28 (all): build/l1d_32k/design/rtl/l1d_load_pipe.sv:626: u_load_pipe1.g_slot[0].vaddr is never reset
   PASS  drc          3 of 3 items passed, 634 s
   PASS  lvs          12 of 12 items passed, 653 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... die_area_um2=4.5211e+06 ... cell_area_um2=7.3109e+05 ... power_mw=33.01 period_ns=8.7
            setup_slack_ns=0.47872 hold_slack_ns=0.08873 ...
   SIGNOFF PASS l1d_32k: 30 passed; not applicable: frozen, rebuilt, levels, faults

and the verdicts of the others::

   SIGNOFF PASS l1d: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS l1d_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS l1d_metal: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS l1d_eco_metal: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS l1d_130: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS l1d_dual: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS l1d_eco_readonce: 31 passed; not applicable: rebuilt, levels, faults

The mutant check of ``l1d_32k`` caught 29 of 30 of all mutants (96.7%, at
least 85) and 20 of 20 control mutants (100%, at least 70) on the level's
own bench. Survivor 97 of the working run is caught by the errors run's new
sub-test, and survivor 28 is the known slot address that no port can see.
Coverage was 99.3% of lines and 98.9% of branches. The level's own steps all
passed but the route overflow, which is open in ``signoff/pending``: the
floorplan, the cell count (41,240 against 41,500), the clock tree with every
macro's lead, scan shift, the four-state run, the pin order, the bench's
cross runs, and its hand-off views with their Liberty and abstract checks.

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
   * - ``l1d_32k``
     - +0.479 ns
     - ``u_data_way1_even.u_macro`` to ``u_read_bank_even.way1_held[36]``
     - +0.089 ns
     - ``spare_r05_c07_flop_0`` to ``u_fill_buffer.way_tag[31]`` (scan input)


Continuous integration
----------------------

CI (``bash .ci/run``, empty HOME, clean clone) passed 15 of 15 steps at the
release commit 07c226f in 11 min 19 s, ``ci-size-signoff`` (lock, design and
the level's 12 bench runs) in 56 s and ``ci-size-early`` in 31 s among them.

What was not run: releases 1.0.1 to 1.2 were not rebuilt or checked again.
The levels of releases 1.3 to 1.6 are covered by the digest checks above.
