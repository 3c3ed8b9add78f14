Release 1.5
===========

Release 1.5 is commit 25eddff (RTL frozen at 6e9e2c2, NUM_FILL = 3, patches
``eco/snoop_count.patch`` and ``eco/snoop_split.patch``). It adds the
dual-core derivative ``l1d_dual`` (``runs/dual_floorplan_trial.rst``,
``runs/dual_layout.rst``) to the five levels of release 1.4, which it builds
from the same files. A clean clone was placed beside a copy of the locked
limits and built with::

   make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8 CPUS=0-3

The run took 113 minutes on 2026-12-25 and ended::

   MAKE SIGNOFF OPEN: 55 steps passed, open in signoff/pending: signoff-cell-count signoff-route-overflow l1d_130-signoff-cell-count l1d_130-signoff-route-overflow l1d_dual-signoff-cell-count l1d_dual-signoff-route-overflow
   55 passed, 0 failed

Its routed DEFs equal those of the working runs to the byte (SHA-256
``l1d`` 2ea353d7..., ``l1d_eco`` 06541dae..., ``l1d_metal`` 4cb64ef9...,
``l1d_eco_metal`` cf3f2b42..., ``l1d_130`` 49f1d2ac..., ``l1d_dual``
bdc1b821...), and the step ``release-digests`` found the five earlier levels'
synthesized netlists and routed DEFs equal to the releases' own::

   DIGESTS PASS: 6 files equal to runs/release_1_3.sha256
   DIGESTS PASS: 8 files equal to runs/release_1_4.sha256

The digest check of release 1.4 was seen to fail once. On a copy of the eight
files with one line added to ``l1d_130``'s DEF, it exited 1::

   CHANGED build/l1d_130/6_final.def cf3c98bb4836, kept 49f1d2ace1a3
   DIGESTS FAIL: 1 of 8 files differ from runs/release_1_4.sha256

A first release run of commit 59029dd was stopped after the four 115 MHz
levels had passed: its ``release-digests`` step came before ``l1d_130`` was
built, so the check of release 1.4's digests could not find two of its files
and failed (``DIGESTS CANNOT RUN: 2 of 8 files missing``). Commit 25eddff
moves the step to the end, and the run above started again from a new clone.

Sign-off
--------

Each level with the release bars (``signoff run signoff/LEVEL.toml
--release``), a few lines of ``l1d_dual``::

   PASS  slack        36 of 36 items passed, 184 s
   PASS  drc          3 of 3 items passed, 664 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS l1d_dual: 30 passed; not applicable: frozen, rebuilt, levels, faults

and the verdicts of the others::

   SIGNOFF PASS l1d: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS l1d_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS l1d_metal: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS l1d_eco_metal: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS l1d_130: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - ``l1d``
     - ``l1d_eco``
     - ``l1d_metal``
     - ``l1d_eco_metal``
     - ``l1d_130``
     - ``l1d_dual``
   * - clock period
     - 8.70 ns
     - 8.70 ns
     - 8.70 ns
     - 8.70 ns
     - 7.69 ns
     - 8.70 ns
   * - setup slack, func, slow
     - +0.870 ns
     - +0.048 ns
     - +0.870 ns
     - +0.043 ns
     - +0.165 ns
     - +0.665 ns
   * - hold slack, worst corner
     - +0.100 ns
     - +0.062 ns
     - +0.100 ns
     - +0.062 ns
     - +0.094 ns
     - +0.087 ns
   * - setup slack, shift, slow
     - +17.11 ns
     - +17.11 ns
     - +17.11 ns
     - +17.11 ns
     - +17.09 ns
     - +17.36 ns
   * - power on the workload (goal 36.0 mW)
     - 26.58 mW
     - 26.58 mW
     - 26.59 mW
     - 26.59 mW
     - 30.27 mW
     - 26.32 mW
   * - IR drop, VDD
     - 0.17%
     - 0.17%
     - 0.17%
     - 0.17%
     - 0.20%
     - 0.19%
   * - standard cells as placed
     - 36,700
     - 36,700
     - 36,700
     - 36,700
     - 37,516
     - 36,294
   * - utilization
     - 52.41%
     - 52.42%
     - 52.41%
     - 52.42%
     - 52.75%
     - 52.33%
   * - die area
     - 2,990,167 um2
     - 2,990,167 um2
     - 2,990,167 um2
     - 2,990,167 um2
     - 2,990,167 um2
     - 2,984,300 um2
   * - coverage, lines and branches
     - 99.2%, 98.9%
     - 99.2%, 98.9%
     - 99.2%, 98.9%
     - 99.2%, 98.9%
     - 99.3%, 99.0%
     - 99.2%, 98.9%

The release counts each level's own bench and not the extra bench. Mutants at
the release: 28 of 30 at ``l1d`` and ``l1d_eco``, 27 of 30 at both metal
levels and at ``l1d_dual``, whose draw is the metal levels' (survivors 16 and
28), and 26 of 30 at ``l1d_130``, with 20 of 20 control mutants at every
level. The survivors are discussed in ``runs/mutants.rst``.

Own checks
----------

The 55 steps that passed include those of ``l1d_dual``::

   FLOORPLAN CHECK PASS: 17 checks, 2 not applicable
   CLOCK TREE CHECK PASS (propagated clocks, parasitics from spef; SRAM leads within 0.2 ns in every mode and corner)
   SCAN SHIFT PASS
   gate-xcheck: passed
   PIN ORDER CHECK PASS: 849 pins
   LIBERTY CHECK PASS: 324 arcs at 3 corners, largest difference 41.7 ps, bound 50 ps
   ABSTRACT CHECK PASS

The six open steps are the cell counts and the global-route overflows in
``signoff/pending``. The layouts were not run through the kit's stricter
antenna deck, and the extra bench does not run at gate level. Breaking one
chain of ``l1d_dual``'s routed netlist in each of two ways
(``make l1d_dual-scan-shift-bad``, outside the release run) failed exactly
the broken chains.

Releases 1.0.1 (a8e55e4), 1.1.1 (4e2b701), 1.2 (81570ab), 1.3 (ff9c882) and
1.4 (0d7a21d) were each cloned and ``make -n gds`` resolved every rule to GDS
with exit 0. That is a dry run: only release 1.4's and 1.3's results were
rebuilt, through the digests above.

Worst paths
-----------

The worst setup path at slow and the worst hold path at fast of each level in
``func``, as ``scripts/worst_paths.py --keep 2`` prints them from the release
run's ``build/signoff/LEVEL/timing/func/CORNER/setup.rpt`` and ``hold.rpt``.
The five earlier levels' paths are those of release 1.4, whose DEFs these equal
(``runs/release_1_4.rst`` prints them in full). The worst hold slack of scan
shift at fast equals that of ``func`` at every level.

=================  ===========  =================================================================
level              slack (ns)   worst path
=================  ===========  =================================================================
``l1d``            +0.8696      ``u_ptag.u_macro`` to ``u_snoop.read_data``
                   +0.1000      ``spare_r00_c04_flop_0`` to ``u_store_buffer.g_entry[5].data[44]``
``l1d_eco``        +0.0478      ``ace_cdready`` to ``u_snoop.ace_acready``
                   +0.0621      ``ace_acaddr[23]`` to ``u_snoop.line[23]``
``l1d_metal``      +0.8696      ``u_ptag.u_macro`` to ``u_snoop.read_data``
                   +0.1000      ``spare_r00_c04_flop_0`` to ``u_store_buffer.g_entry[5].data[44]``
``l1d_eco_metal``  +0.0435      ``ace_cdready`` to ``u_snoop.ace_acready``
                   +0.0620      ``ace_acaddr[23]`` to ``u_snoop.line[23]``
``l1d_130``        +0.1649      ``u_ptag.u_macro`` to ``u_fill_buffer.found_state[3]``
                   +0.0943      ``st_req_vaddr[9]`` to ``u_store_buffer.g_entry[3].vaddr[9]``
``l1d_dual``       +0.6647      ``u_ptag.u_macro`` to ``u_snoop.read_data``
                   +0.0867      ``ace_acaddr[30]`` to ``u_snoop.line[30]``
=================  ===========  =================================================================

``l1d_dual``, setup at slow, then hold at fast::

   worst of 20 paths in build/signoff/l1d_dual/timing/func/slow_1p08V_125C/setup.rpt: +0.6647 ns
   Startpoint: u_ptag.u_macro (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_snoop.read_data$_DFF_PN0_
   Path Group: clk
   Path Type: max
      ... launch clock: 9 pins, last:
        1    7.8362    0.0427    0.2216    1.6307 ^ clkbuf_leaf_157_clk/X (sg13g2_buf_4)
                       0.0570    0.0005    1.6312 ^ u_ptag.u_macro/A_CLK (RM_IHPSG13_1P_256x48_c2_bm_bist)
        1   23.5027    0.0940    5.6065    7.2377 ^ u_ptag.u_macro/A_DOUT[28] (RM_IHPSG13_1P_256x48_c2_bm_bist)
      ... 13 more pins of the data path ...
        1    4.7000    0.0681    0.0882    8.9926 ^ _41464_/Y (sg13g2_nor2_2)
                       0.0681    0.0003    8.9929 ^ u_snoop.read_data$_DFF_PN0_/D (sg13g2_sdfrbpq_2)
                                           8.9929   data arrival time
      ... capture clock: 9 pins, last:
                       0.0721    0.0017   10.1836 ^ u_snoop.read_data$_DFF_PN0_/CLK (sg13g2_sdfrbpq_2)
                                -0.2500    9.9336   clock uncertainty
                                 0.0484    9.9820   clock reconvergence pessimism
                                -0.3244    9.6576   library setup time
                                           9.6576   data required time
                                           0.6647   slack (MET)

   worst of 15 paths in build/signoff/l1d_dual/timing/func/fast_1p32V_m40C/hold.rpt: +0.0867 ns
   Startpoint: ace_acaddr[30] (input port clocked by clk)
   Endpoint: u_snoop.line[30]$_DFF_PN0_
   Path Group: clk
   Path Type: min
      ... launch clock: 10 pins, last:
                       0.0227    0.0031    0.6666 ^ u_store_buffer.g_entry[4].data[50]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                 0.0000    0.6666 v input external delay
        1   15.1334    0.0168    0.0072    0.6738 v ace_acaddr[30] (in)
        1   11.4376    0.0300    0.0505    0.7243 v input23833/X (sg13g2_buf_1)
      ... 1 more pins of the data path ...
        1    3.3024    0.0137    0.0373    0.8040 v hold31719/X (sg13g2_buf_1)
                       0.0137    0.0002    0.8042 v u_snoop.line[30]$_DFF_PN0_/D (sg13g2_sdfrbpq_2)
                                           0.8042   data arrival time
      ... capture clock: 10 pins, last:
                       0.0379    0.0045    0.7587 ^ u_snoop.line[30]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_2)
                                 0.0500    0.8087   clock uncertainty
                                 0.0000    0.8087   clock reconvergence pessimism
                                -0.0912    0.7175   library hold time
                                           0.7175   data required time
                                           0.0867   slack (MET)

CI
--

CI (``bash .ci/run``, empty HOME, clean clone) passed 12 of 12 steps at
216be16, which adds only records and documents to the release commit, in
549 s of steps, ``ci-dual-signoff`` (lock, design and bench of ``l1d_dual``)
among them in 35 s. A clean clone of the release commit 25eddff passed the
same 12 steps, on other cores at the same time. Its first attempt stopped at
``apt-get update``, whose lock the other run held, and passed when run again.
