Release 1.4
===========

Release 1.4 is commit 0d7a21d (RTL frozen at 6e9e2c2, NUM_FILL = 3, patches
``eco/snoop_count.patch`` and ``eco/snoop_split.patch``). It adds the 130 MHz
speed grade ``l1d_130`` (``runs/speed_grade_trial.rst``,
``runs/snoop_split.rst``, ``runs/speed_grade_layout.rst``) to the four levels
of release 1.3, which it builds from the same files. A clean clone was placed
beside a copy of the locked limits and built with::

   make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8 CPUS=0-3

The run took 93 minutes on 2026-12-25. Its routed DEFs equal those of the
working runs to the byte (SHA-256 ``l1d`` 2ea353d7..., ``l1d_eco``
06541dae..., ``l1d_metal`` 4cb64ef9..., ``l1d_eco_metal`` cf3f2b42...,
``l1d_130`` 49f1d2ac...), and the step ``release-digests`` found the four
levels' synthesized netlists and routed DEFs equal to release 1.3's::

   DIGESTS PASS: 6 files equal to runs/release_1_3.sha256

Sign-off
--------

Each level with the release bars (``signoff run signoff/LEVEL.toml
--release``), a few lines each::

   PASS  slack        36 of 36 items passed, 127 s
   PASS  drc          3 of 3 items passed, 634 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS l1d: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  frozen       5 of 5 items passed, 207 s
   SIGNOFF PASS l1d_eco: 31 passed; not applicable: rebuilt, levels, faults

   PASS  frozen       9 of 9 items passed, 230 s
   SIGNOFF PASS l1d_metal: 31 passed; not applicable: rebuilt, levels, faults

   PASS  frozen       9 of 9 items passed, 219 s
   SIGNOFF PASS l1d_eco_metal: 31 passed; not applicable: rebuilt, levels, faults

   PASS  slack        36 of 36 items passed, 167 s
   PASS  drc          3 of 3 items passed, 568 s
   PASS  mutants      2 of 2 items passed, 630 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS l1d_130: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - ``l1d``
     - ``l1d_eco``
     - ``l1d_metal``
     - ``l1d_eco_metal``
     - ``l1d_130``
   * - clock period
     - 8.70 ns
     - 8.70 ns
     - 8.70 ns
     - 8.70 ns
     - 7.69 ns
   * - setup slack, func, slow
     - +0.870 ns
     - +0.048 ns
     - +0.870 ns
     - +0.043 ns
     - +0.165 ns
   * - hold slack, worst corner
     - +0.100 ns
     - +0.062 ns
     - +0.100 ns
     - +0.062 ns
     - +0.094 ns
   * - setup slack, shift, slow
     - +17.11 ns
     - +17.11 ns
     - +17.11 ns
     - +17.11 ns
     - +17.09 ns
   * - power on the workload (goal 36.0 mW)
     - 26.58 mW
     - 26.58 mW
     - 26.59 mW
     - 26.59 mW
     - 30.27 mW
   * - IR drop, VDD
     - 0.17%
     - 0.17%
     - 0.17%
     - 0.17%
     - 0.20%
   * - standard cells as placed
     - 36,700
     - 36,700
     - 36,700
     - 36,700
     - 37,516
   * - utilization
     - 52.41%
     - 52.42%
     - 52.41%
     - 52.42%
     - 52.75%
   * - coverage, lines and branches
     - 99.2%, 98.9%
     - 99.2%, 98.9%
     - 99.2%, 98.9%
     - 99.2%, 98.9%
     - 99.3%, 99.0%
   * - mutants at the release, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20
     - 26 of 30, 20 of 20

The release counts each level's own bench and not the extra bench. The
survivors of ``l1d_130`` at the release are mutant 4 (the LRU compare of set
211, which the extra bench catches), 9 (the even read bank's way-1 register
without a reset), 16 and 28, each discussed in ``runs/mutants.rst``; 26 of 30
is 86.7% against the bar of 85%.

Own checks
----------

``make signoff`` ran 51 steps: 47 passed and 4 were open in
``signoff/pending`` (the cell count and the overflow of the 115 MHz levels and
of ``l1d_130``), and none failed::

   MAKE SIGNOFF OPEN: 47 steps passed, open in signoff/pending: signoff-cell-count signoff-route-overflow l1d_130-signoff-cell-count l1d_130-signoff-route-overflow
   47 passed, 0 failed

The steps of the four levels of release 1.3 passed as in that release
(``runs/release_1_3.rst``). Those of ``l1d_130``::

   FLOORPLAN CHECK PASS: 21 checks
   PASS  func  slow clk       5745 registers, 7 macro pins: insertion 1.978 ns (limit 2.7), skew 0.522 ns (limit 0.6), SRAM lead 0.194 ns
   PASS  func  slow lead      u_data_way0_even.u_macro: ... lead 0.203 ns (clk, no derate; limits 0.15 to 0.25 ns)
   PASS  func  slow lead      u_data_way1_even.u_macro: ... lead 0.200 ns (clk, no derate; limits 0.15 to 0.25 ns)
   PASS  func  slow lead      u_data_way0_odd.u_macro: ... lead 0.207 ns (clk, no derate; limits 0.15 to 0.25 ns)
   PASS  func  slow lead      u_data_way1_odd.u_macro: ... lead 0.199 ns (clk, no derate; limits 0.15 to 0.25 ns)
   CLOCK TREE CHECK PASS (propagated clocks, parasitics from spef; read-bank leads of 4 macros judged in func at slow)
     SCAN SHIFT PASS
   gate-xcheck: passed
   PIN ORDER CHECK PASS: 849 pins
   speed-bench-cross: 2 passed, 0 failed (the patched bench fails the copy without the split on CR timing)
   LIBERTY CHECK PASS: 324 arcs at 3 corners, largest difference 8.5 ps, bound 50 ps
   ABSTRACT CHECK PASS

The layouts were not run through the kit's stricter antenna deck, and the extra
bench does not run at gate level.

Worst paths
-----------

The worst setup path at slow and the worst hold path at fast of each level, as
``scripts/worst_paths.py --keep 2`` prints them from the release run's
``build/signoff/LEVEL/timing/func/CORNER/setup.rpt`` and ``hold.rpt``. The
clock trees are counted, not printed. The worst hold slack of scan shift at
fast equals that of ``func`` at each level (by the same script on the shift
reports); its paths are not copied here.

``l1d``
~~~~~~~

Setup at slow, then hold at fast, both in ``func``::

   worst of 20 paths in build/signoff/l1d/timing/func/slow_1p08V_125C/setup.rpt: +0.8696 ns
   Startpoint: u_ptag.u_macro (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_snoop.read_data$_DFF_PN0_
   Path Group: clk
   Path Type: max
      ... launch clock: 8 pins, last:
        1   17.2907    0.0539    0.1846    1.4672 ^ clkbuf_leaf_88_clk/X (sg13g2_buf_4)
                       0.0718    0.0012    1.4684 ^ u_ptag.u_macro/A_CLK (RM_IHPSG13_1P_256x48_c2_bm_bist)
        1   10.0461    0.0798    5.5802    7.0487 ^ u_ptag.u_macro/A_DOUT[6] (RM_IHPSG13_1P_256x48_c2_bm_bist)
      ... 9 more pins of the data path ...
        1    7.4944    0.1048    0.1202    8.6673 ^ remap30912/Y (sg13g2_a21oi_2)
                       0.1048    0.0006    8.6678 ^ u_snoop.read_data$_DFF_PN0_/D (sg13g2_sdfrbpq_2)
                                           8.6678   data arrival time
      ... capture clock: 9 pins, last:
                       0.0749    0.0016   10.0682 ^ u_snoop.read_data$_DFF_PN0_/CLK (sg13g2_sdfrbpq_2)
                                -0.2500    9.8182   clock uncertainty
                                 0.0556    9.8738   clock reconvergence pessimism
                                -0.3363    9.5375   library setup time
                                           9.5375   data required time
                                           0.8696   slack (MET)

   worst of 15 paths in build/signoff/l1d/timing/func/fast_1p32V_m40C/hold.rpt: +0.1000 ns
   Startpoint: spare_r00_c04_flop_0
   Endpoint: u_store_buffer.g_entry[5].data[44]$_DFF_PN0_
   Path Group: clk
   Path Type: min
      ... launch clock: 9 pins, last:
        2   34.0333    0.0206    0.0597    0.5437 ^ clkbuf_leaf_163_clk/X (sg13g2_buf_8)
                       0.0215    0.0033    0.5469 ^ spare_r00_c04_flop_0/CLK (sg13g2_sdfrbp_1)
        1    7.6703    0.0232    0.1235    0.6704 v spare_r00_c04_flop_0/Q (sg13g2_sdfrbp_1)
                       0.0232    0.0005    0.6709 v u_store_buffer.g_entry[5].data[44]$_DFF_PN0_/SCD (sg13g2_sdfrbpq_1)
                                           0.6709   data arrival time
      ... capture clock: 10 pins, last:
                       0.0259    0.0035    0.6445 ^ u_store_buffer.g_entry[5].data[44]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                 0.0500    0.6945   clock uncertainty
                                -0.0310    0.6635   clock reconvergence pessimism
                                -0.0926    0.5709   library hold time
                                           0.5709   data required time
                                           0.1000   slack (MET)

``l1d_eco``
~~~~~~~~~~~

Setup at slow, then hold at fast, both in ``func``::

   worst of 20 paths in build/signoff/l1d_eco/timing/func/slow_1p08V_125C/setup.rpt: +0.0478 ns
   Startpoint: ace_cdready (input port clocked by clk)
   Endpoint: u_snoop.ace_acready$_DFF_PN0_
   Path Group: clk
   Path Type: max
      ... launch clock: 9 pins, last:
                       0.0889    0.0020    1.5369 ^ u_writeback_buffer.g_entry[0].g_pair[1].pair[55]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                 4.7500    6.2869 ^ input external delay
        1   19.1663    0.0546    0.0264    6.3133 ^ ace_cdready (in)
        1   83.8969    0.0511    0.1294    6.4427 ^ input24609/X (sg13g2_buf_16)
      ... 14 more pins of the data path ...
        1  181.4552    0.1573    0.2038    9.2276 ^ load_slew26497/X (sg13g2_buf_8)
                       0.2475    0.1030    9.3306 ^ u_snoop.ace_acready$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                                           9.3306   data arrival time
      ... capture clock: 9 pins, last:
                       0.0684    0.0036   10.0153 ^ u_snoop.ace_acready$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                -0.2500    9.7653   clock uncertainty
                                 0.0000    9.7653   clock reconvergence pessimism
                                -0.3869    9.3784   library setup time
                                           9.3784   data required time
                                           0.0478   slack (MET)

   worst of 15 paths in build/signoff/l1d_eco/timing/func/fast_1p32V_m40C/hold.rpt: +0.0621 ns
   Startpoint: ace_acaddr[23] (input port clocked by clk)
   Endpoint: u_snoop.line[23]$_DFF_PN0_
   Path Group: clk
   Path Type: min
      ... launch clock: 10 pins, last:
                       0.0377    0.0015    0.5803 ^ u_load_pipe1.head_vaddr[7]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_2)
                                 0.0000    0.5803 v input external delay
        1    3.6962    0.0115    0.0018    0.5821 v ace_acaddr[23] (in)
        1   23.8960    0.0547    0.0678    0.6499 v input24588/X (sg13g2_buf_1)
                       0.0549    0.0026    0.6524 v u_snoop.line[23]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                                           0.6524   data arrival time
      ... capture clock: 9 pins, last:
                       0.0377    0.0059    0.6395 ^ u_snoop.line[23]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                 0.0500    0.6895   clock uncertainty
                                 0.0000    0.6895   clock reconvergence pessimism
                                -0.0991    0.5904   library hold time
                                           0.5904   data required time
                                           0.0621   slack (MET)

``l1d_metal``
~~~~~~~~~~~~~

Setup at slow, then hold at fast, both in ``func``::

   worst of 20 paths in build/signoff/l1d_metal/timing/func/slow_1p08V_125C/setup.rpt: +0.8696 ns
   Startpoint: u_ptag.u_macro (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_snoop.read_data$_DFF_PN0_
   Path Group: clk
   Path Type: max
      ... launch clock: 8 pins, last:
        1   17.2907    0.0539    0.1846    1.4672 ^ clkbuf_leaf_88_clk/X (sg13g2_buf_4)
                       0.0718    0.0012    1.4684 ^ u_ptag.u_macro/A_CLK (RM_IHPSG13_1P_256x48_c2_bm_bist)
        1   10.0461    0.0798    5.5802    7.0487 ^ u_ptag.u_macro/A_DOUT[6] (RM_IHPSG13_1P_256x48_c2_bm_bist)
      ... 9 more pins of the data path ...
        1    7.4944    0.1049    0.1202    8.6673 ^ remap30912/Y (sg13g2_a21oi_2)
                       0.1049    0.0006    8.6678 ^ u_snoop.read_data$_DFF_PN0_/D (sg13g2_sdfrbpq_2)
                                           8.6678   data arrival time
      ... capture clock: 9 pins, last:
                       0.0749    0.0016   10.0682 ^ u_snoop.read_data$_DFF_PN0_/CLK (sg13g2_sdfrbpq_2)
                                -0.2500    9.8182   clock uncertainty
                                 0.0556    9.8738   clock reconvergence pessimism
                                -0.3363    9.5375   library setup time
                                           9.5375   data required time
                                           0.8696   slack (MET)

   worst of 15 paths in build/signoff/l1d_metal/timing/func/fast_1p32V_m40C/hold.rpt: +0.1000 ns
   Startpoint: spare_r00_c04_flop_0
   Endpoint: u_store_buffer.g_entry[5].data[44]$_DFF_PN0_
   Path Group: clk
   Path Type: min
      ... launch clock: 9 pins, last:
        2   34.0333    0.0206    0.0597    0.5437 ^ clkbuf_leaf_163_clk/X (sg13g2_buf_8)
                       0.0215    0.0033    0.5469 ^ spare_r00_c04_flop_0/CLK (sg13g2_sdfrbp_1)
        1    7.6703    0.0232    0.1235    0.6704 v spare_r00_c04_flop_0/Q (sg13g2_sdfrbp_1)
                       0.0232    0.0005    0.6709 v u_store_buffer.g_entry[5].data[44]$_DFF_PN0_/SCD (sg13g2_sdfrbpq_1)
                                           0.6709   data arrival time
      ... capture clock: 10 pins, last:
                       0.0259    0.0035    0.6445 ^ u_store_buffer.g_entry[5].data[44]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                 0.0500    0.6945   clock uncertainty
                                -0.0310    0.6635   clock reconvergence pessimism
                                -0.0926    0.5709   library hold time
                                           0.5709   data required time
                                           0.1000   slack (MET)

``l1d_eco_metal``
~~~~~~~~~~~~~~~~~

Setup at slow, then hold at fast, both in ``func``::

   worst of 20 paths in build/signoff/l1d_eco_metal/timing/func/slow_1p08V_125C/setup.rpt: +0.0435 ns
   Startpoint: ace_cdready (input port clocked by clk)
   Endpoint: u_snoop.ace_acready$_DFF_PN0_
   Path Group: clk
   Path Type: max
      ... launch clock: 9 pins, last:
                       0.0581    0.0025    1.5370 ^ u_fill_buffer.g_entry[1].g_dword[3].dword[52]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
                                 4.7500    6.2870 ^ input external delay
        1   19.1663    0.0546    0.0264    6.3134 ^ ace_cdready (in)
        1   83.8969    0.0511    0.1294    6.4427 ^ input24609/X (sg13g2_buf_16)
      ... 14 more pins of the data path ...
        1  181.4552    0.1573    0.2038    9.2320 ^ load_slew26497/X (sg13g2_buf_8)
                       0.2475    0.1030    9.3350 ^ u_snoop.ace_acready$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                                           9.3350   data arrival time
      ... capture clock: 9 pins, last:
                       0.0684    0.0036   10.0154 ^ u_snoop.ace_acready$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                -0.2500    9.7654   clock uncertainty
                                 0.0000    9.7654   clock reconvergence pessimism
                                -0.3869    9.3784   library setup time
                                           9.3784   data required time
                                           0.0435   slack (MET)

   worst of 15 paths in build/signoff/l1d_eco_metal/timing/func/fast_1p32V_m40C/hold.rpt: +0.0620 ns
   Startpoint: ace_acaddr[23] (input port clocked by clk)
   Endpoint: u_snoop.line[23]$_DFF_PN0_
   Path Group: clk
   Path Type: min
      ... launch clock: 9 pins, last:
                       0.0208    0.0029    0.5803 ^ u_fill_buffer.g_request[1].ppn[12]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                 0.0000    0.5803 v input external delay
        1    3.6962    0.0115    0.0018    0.5821 v ace_acaddr[23] (in)
        1   23.8960    0.0547    0.0678    0.6499 v input24588/X (sg13g2_buf_1)
                       0.0549    0.0026    0.6525 v u_snoop.line[23]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                                           0.6525   data arrival time
      ... capture clock: 9 pins, last:
                       0.0377    0.0059    0.6396 ^ u_snoop.line[23]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                 0.0500    0.6896   clock uncertainty
                                 0.0000    0.6896   clock reconvergence pessimism
                                -0.0991    0.5904   library hold time
                                           0.5904   data required time
                                           0.0620   slack (MET)

``l1d_130``
~~~~~~~~~~~

Setup at slow, then hold at fast, both in ``func``::

   worst of 20 paths in build/signoff/l1d_130/timing/func/slow_1p08V_125C/setup.rpt: +0.1649 ns
   Startpoint: u_ptag.u_macro (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_fill_buffer.found_state[3]$_DFFE_PN0P_
   Path Group: clk
   Path Type: max
      ... launch clock: 9 pins, last:
        1   43.6287    0.0534    0.1404    1.6778 ^ clkbuf_leaf_30_clk/X (sg13g2_buf_8)
                       0.0742    0.0088    1.6866 ^ u_ptag.u_macro/A_CLK (RM_IHPSG13_1P_256x48_c2_bm_bist)
        1   23.4331    0.0938    5.6116    7.2983 ^ u_ptag.u_macro/A_DOUT[34] (RM_IHPSG13_1P_256x48_c2_bm_bist)
      ... 14 more pins of the data path ...
        1    5.5956    0.0769    0.1102    8.7792 ^ remap37613/Y (sg13g2_a21oi_2)
                       0.0769    0.0003    8.7795 ^ u_fill_buffer.found_state[3]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_2)
                                           8.7795   data arrival time
      ... capture clock: 11 pins, last:
                       0.0664    0.0026    9.4141 ^ u_fill_buffer.found_state[3]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_2)
                                -0.2500    9.1641   clock uncertainty
                                 0.1088    9.2729   clock reconvergence pessimism
                                -0.3285    8.9445   library setup time
                                           8.9445   data required time
                                           0.1649   slack (MET)

   worst of 15 paths in build/signoff/l1d_130/timing/func/fast_1p32V_m40C/hold.rpt: +0.0943 ns
   Startpoint: st_req_vaddr[9] (input port clocked by clk)
   Endpoint: u_store_buffer.g_entry[3].vaddr[9]$_DFF_PN0_
   Path Group: clk
   Path Type: min
      ... launch clock: 12 pins, last:
                       0.0240    0.0026    0.7605 ^ u_load_pipe0.g_slot[0].asid[1]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                 0.0000    0.7605 v input external delay
        1    4.2799    0.0117    0.0021    0.7626 v st_req_vaddr[9] (in)
        1    3.0812    0.0133    0.0365    0.7990 v hold43049/X (sg13g2_buf_1)
        5   28.0551    0.0633    0.0747    0.8737 v input29892/X (sg13g2_buf_1)
                       0.0635    0.0022    0.8759 v u_store_buffer.g_entry[3].vaddr[9]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                                           0.8759   data arrival time
      ... capture clock: 11 pins, last:
                       0.0267    0.0041    0.8342 ^ u_store_buffer.g_entry[3].vaddr[9]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                 0.0500    0.8842   clock uncertainty
                                 0.0000    0.8842   clock reconvergence pessimism
                                -0.1027    0.7815   library hold time
                                           0.7815   data required time
                                           0.0943   slack (MET)

CI
--

CI (``bash .ci/run``, empty HOME, clean clone of 3a011ad, which adds only the
record script, its cases and documents to the release commit) passed 11 of 11
steps in 8.8 minutes, ``ci-speed-signoff`` (lock, design and bench of
``l1d_130``) among them in 35 s. A clean clone of the release commit 0d7a21d
passed the same 11 steps in 10 minutes while the release run was going.
