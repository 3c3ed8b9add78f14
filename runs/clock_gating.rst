Clock gating measured and widened
=================================

Release 1.1.1 (4e2b701) drew 37.48 mW on the workload against the goal of
36.0 mW, and its records put the flip-flops' 14.7 mW down to the RTL. The 37
clock gates of that RTL had never been measured. This record measures them on
the release run's own power check, finds where the flip-flops' power goes, and
follows the two RTL changes of release 1.2 that took the block to 25.95 mW.

Every figure here comes from sign-off's ``power`` check (typical corner,
activity of the workload run on the routed netlist, extracted parasitics) and
from ``scripts/gating_report.py``, which reads that check's activity, its
``power/instances.tsv`` and the routed netlist of the same run::

   python3 scripts/gating_report.py --activity DIR/activity/activity.tcl \
     --power DIR/power/instances.tsv --netlist DIR/layout/final.v --period-ns 8.70

``DIR`` was ``build/signoff/l1d`` of the release 1.1.1 run (clean clone of
4e2b701) for the figures before, and of the whole sign-off of 6e9e2c2 for the
figures after. The script traces every clock tree from its port through
buffers and gates to the clock pins, and checks that each clock pin toggles
as often as the port or gate output that drives it. All 6,795 clock pins of
the release 1.1.1 netlist did, and the parts add up to the power report's
total to the microwatt.

What the gates did
------------------

The gates work, both in the netlist and in the activity. Each of the 37
gates drives its own registers through its own branch of the tree, no
register is reached by both a gate and the free clock, every test enable
(SCE) stays low through the run, and each gated clock pulses in exactly the
share of cycles in which its enable is high. Per group of gates:

.. list-table::
   :header-rows: 1

   * - Gates
     - Count
     - Enable duty (share of cycles)
     - Flip-flops behind
     - Tree buffers behind
     - Flip-flops (mW)
   * - ``u_fill_buffer`` dwords
     - 12
     - 0.0091 to 0.0125
     - 768
     - 148
     - 1.690
   * - ``u_store_buffer`` entries
     - 8
     - 0.0012 to 0.0014
     - 872
     - 150
     - 0.975
   * - ``u_store_buffer`` head and error
     - 2
     - 0.0103, 0.0003
     - 143
     - 26
     - 0.010
   * - ``u_writeback_buffer`` data pairs
     - 4
     - 0.0002 to 0.0011
     - 512
     - 84
     - 0.086
   * - ``u_writeback_buffer`` address, snoop and W
     - 3
     - 0.0000 to 0.0050
     - 163
     - 29
     - 0.013
   * - ``u_fill_buffer`` AR address
     - 1
     - 0.0311
     - 37
     - 6
     - 0.010
   * - ``u_snoop`` buffer
     - 1
     - 0.0365
     - 256
     - 39
     - 0.052
   * - load pipes' C3 and response
     - 4
     - 0.2383 to 0.2675
     - 282
     - 55
     - 0.436
   * - read banks
     - 2
     - 0.2478, 0.2656
     - 256
     - 52
     - 0.363
   * - all gates
     - 37
     -
     - 3,289
     - 589
     - 3.634

Figures per gate (enable duty, GATE toggles, GCLK pulses per cycle,
flip-flops and buffers behind it) are printed by the script in its first
table. The 589 buffers below the gates drew 0.47 mW together, and the gates
themselves 0.08 mW.

Where the flip-flops' 14.7 mW went
----------------------------------

.. list-table::
   :header-rows: 1

   * - Flip-flops on ``clk``
     - Count
     - Clock pulses per cycle
     - D toggles per cycle
     - Power (mW)
     - Per flip-flop (uW)
   * - ungated
     - 2,340
     - 1.0
     - 0.010
     - 10.947
     - 4.68
   * - gated
     - 3,289
     - 0.048
     - 0.183
     - 3.634
     - 1.10
   * - of them, fill dwords
     - 768
     - 0.012
     - 0.444
     - 1.690
     - 2.20
   * - of them, store-buffer entries
     - 872
     - 0.002
     - 0.205
     - 0.975
     - 1.12

The ungated 41% of the flip-flops drew three quarters of their power. The
gated ones were clocked in 4.8% of the cycles on average, and what they still
drew came mostly from their data pins. A fit over the 3,289 gated flip-flops
gives about 4.6 uW for a clock pulse in every cycle and the same again for a
D toggle in every cycle. The fill dwords take ``axi_rdata`` and the store
entries take ``st_req_data`` on their D pins, and the bench's interconnect and
core drive those buses with new values between transfers: ``axi_rdata`` toggled
0.46 times a bit per cycle while ``axi_rvalid`` was high in 12% of the time,
and ``st_req_data`` 0.40 times with 66 stores in the run. The interface allows
that, so the block has to hold its own copy still.

The tree above the gates (384 buffers between the port and the gates, the
ungated flip-flops and the macros) drew 5.07 mW of the tree's 5.68 mW, because
it drove the 2,340 ungated clock pins in every cycle.

So the gated clocks did not switch through the workload, and sign-off's
handling of the activity was right. The figure was high because most
registers that load on an enable were not behind a gate, and because two
broadcast data buses kept the gated registers' data pins busy.

Changes
-------

Two RTL changes, both proved equal to the netlist by sign-off's ``equiv``
check and run against the whole bench:

- 7751b59 gated the LRU bits (16 groups of 16 sets), each pipe's four miss-slot
  addresses, each fill entry's address and translation, the write-back line
  and error addresses, the store age matrix and the forwarding registers, and
  held ``st_req_data`` at zero while ``st_req_valid`` is low and ``axi_rdata``
  at zero while ``axi_rvalid`` is low (73 gates).
- 6e9e2c2 gated the second skid entry, the candidate address, the slot ages,
  the snoop request, the MMU answer, the fill answer and the sequencer's tags,
  so that every group of 16 or more flip-flops that loads on one enable held
  in under a tenth of the workload's cycles has a gate (85 gates). The rule and
  the list are in the specification's section on clock gating.

Each gated register holds the value that the ungated one had wherever it is
read: the slot ages change only when a store leaves or a slot takes a load,
the forwarding registers hold zero whenever the buffer has been empty for a
cycle, the candidate is read only behind ``candidate_valid`` and the fill
answer only in the cycle after ``answer_valid``.

The ring registers are fenced beside the ring pins in the same release
(378b5b9), which took the ``ring_clk`` tree from 29 buffers to 18.

Results
-------

.. list-table::
   :header-rows: 1

   * - Part (mW)
     - Release 1.1.1
     - 7751b59, flow layout
     - 6e9e2c2, whole sign-off
   * - flip-flops behind gates
     - 3.634 (3,289)
     - 1.560 (4,360)
     - 1.811 (4,799)
   * - flip-flops on free clocks
     - 11.075 (2,459)
     - 6.079 (1,389)
     - 4.055 (950)
   * - clock tree above the gates, and the ``ring_clk`` tree
     - 5.208 (413)
     - 4.040 (336)
     - 3.287 (291)
   * - clock tree below the gates
     - 0.470 (589)
     - 0.633 (805)
     - 0.596 (887)
   * - clock gates
     - 0.076 (37)
     - 0.144 (73)
     - 0.170 (85)
   * - SRAM macros
     - 14.602
     - 14.688
     - 14.584
   * - other logic
     - 2.415
     - 1.733
     - 1.451
   * - total
     - 37.48
     - 28.88
     - 25.95

The middle column is sign-off's ``power`` check alone (``--only power``) on
the flow's layout of 7751b59 with the ring fence; it was not signed off. The
other two are from whole sign-off runs.

Cells as placed, from ``scripts/cell_breakdown.py`` on the same runs:

.. list-table::
   :header-rows: 1

   * - Origin
     - Release 1.1.1 cells
     - mW
     - 6e9e2c2 cells
     - mW
   * - synthesis, kept through layout (and gates restructured by repair)
     - 28,698
     - 15.87
     - 27,026
     - 6.67
   * - setup, slew and capacitance repair
     - 4,556
     - 0.66
     - 4,446
     - 0.52
   * - clock tree
     - 1,002
     - 5.68
     - 1,178
     - 3.88
   * - ``scan_en`` and reset trees
     - 1,660
     - 0.00
     - 1,673
     - 0.00
   * - port buffers
     - 778
     - 0.66
     - 778
     - 0.24
   * - hold repair
     - 142
     - 0.00
     - 419
     - 0.06
   * - ties, lockup latch, antenna diodes
     - 152
     - 0.00
     - 153
     - 0.00
   * - SRAM macros
     - 7
     - 14.60
     - 7
     - 14.58
   * - total as placed
     - 36,988
     - 37.48
     - 35,673
     - 25.95

Synthesis keeps 1,672 fewer cells, because an enable that a gate takes over no
longer needs a multiplexer in front of each flip-flop. The tree has 176 more
buffers, most of them below the new gates.

Flip-flops by unit
------------------

Count and power (mW) of each unit's flip-flops behind a gate and on a free
clock, before (release 1.1.1) and after (6e9e2c2):

.. list-table::
   :header-rows: 1

   * - Unit
     - Gated before
     - Free before
     - Gated after
     - Free after
   * - ``u_array_ctrl``
     - 0, 0.000
     - 280, 1.321
     - 256, 0.025
     - 24, 0.116
   * - ``u_fill_buffer``
     - 805, 1.700
     - 505, 2.385
     - 1,150, 0.352
     - 160, 0.766
   * - ``u_load_pipe0``
     - 141, 0.225
     - 510, 2.356
     - 422, 0.331
     - 229, 1.078
   * - ``u_load_pipe1``
     - 141, 0.211
     - 510, 2.353
     - 422, 0.320
     - 229, 1.074
   * - ``u_race_tracker``
     - 0, 0.000
     - 4, 0.020
     - 0, 0.000
     - 4, 0.020
   * - ``u_read_bank_even``
     - 128, 0.185
     - 0, 0.000
     - 128, 0.190
     - 0, 0.000
   * - ``u_read_bank_odd``
     - 128, 0.178
     - 0, 0.000
     - 128, 0.173
     - 0, 0.000
   * - ``u_reset_sync``
     - 0, 0.000
     - 2, 0.010
     - 0, 0.000
     - 2, 0.010
   * - ``u_ring_sync``
     - 0, 0.000
     - 80, 0.380
     - 0, 0.000
     - 80, 0.381
   * - ``u_snoop``
     - 256, 0.052
     - 78, 0.366
     - 287, 0.066
     - 47, 0.225
   * - ``u_store_buffer``
     - 1,015, 0.984
     - 244, 1.139
     - 1,223, 0.254
     - 37, 0.165
   * - ``u_writeback_buffer``
     - 675, 0.098
     - 127, 0.616
     - 783, 0.099
     - 19, 0.093
   * - ``u_ring`` (ring_clk)
     - 0, 0.000
     - 119, 0.128
     - 0, 0.000
     - 119, 0.127
   * - total on clk
     - 3,289, 3.634
     - 2,340, 10.947
     - 4,799, 1.811
     - 831, 3.928
   * - all flip-flops on a clock
     - 3,289, 3.634
     - 2,459, 11.075
     - 4,799, 1.811
     - 950, 4.055

Each gate of release 1.1.1
--------------------------

Enable duty (share of the workload's time that GATE is high), GCLK pulses per
clock cycle, and flip-flops behind each gate, as ``scripts/gating_report.py``
printed them for the release 1.1.1 run::

   u_fill_buffer.g_entry[0].g_dword[0].u_gate          0.0120  0.0120    64
   u_fill_buffer.g_entry[0].g_dword[1].u_gate          0.0125  0.0125    64
   u_fill_buffer.g_entry[0].g_dword[2].u_gate          0.0120  0.0120    64
   u_fill_buffer.g_entry[0].g_dword[3].u_gate          0.0123  0.0123    64
   u_fill_buffer.g_entry[1].g_dword[0].u_gate          0.0111  0.0111    64
   u_fill_buffer.g_entry[1].g_dword[1].u_gate          0.0108  0.0108    64
   u_fill_buffer.g_entry[1].g_dword[2].u_gate          0.0108  0.0108    64
   u_fill_buffer.g_entry[1].g_dword[3].u_gate          0.0108  0.0108    64
   u_fill_buffer.g_entry[2].g_dword[0].u_gate          0.0091  0.0091    64
   u_fill_buffer.g_entry[2].g_dword[1].u_gate          0.0092  0.0092    64
   u_fill_buffer.g_entry[2].g_dword[2].u_gate          0.0091  0.0091    64
   u_fill_buffer.g_entry[2].g_dword[3].u_gate          0.0092  0.0092    64
   u_fill_buffer.u_address_gate                        0.0311  0.0311    37
   u_load_pipe0.u_c3_gate                              0.2675  0.2675    72
   u_load_pipe0.u_response_gate                        0.2433  0.2433    69
   u_load_pipe1.u_c3_gate                              0.2613  0.2613    72
   u_load_pipe1.u_response_gate                        0.2383  0.2383    69
   u_read_bank_even.u_gate                             0.2656  0.2656   128
   u_read_bank_odd.u_gate                              0.2478  0.2478   128
   u_snoop.u_buffer_gate                               0.0365  0.0365   256
   u_store_buffer.g_entry[0].u_gate                    0.0014  0.0014   109
   u_store_buffer.g_entry[1].u_gate                    0.0014  0.0014   109
   u_store_buffer.g_entry[2].u_gate                    0.0012  0.0012   109
   u_store_buffer.g_entry[3].u_gate                    0.0012  0.0012   109
   u_store_buffer.g_entry[4].u_gate                    0.0012  0.0012   109
   u_store_buffer.g_entry[5].u_gate                    0.0012  0.0012   109
   u_store_buffer.g_entry[6].u_gate                    0.0012  0.0012   109
   u_store_buffer.g_entry[7].u_gate                    0.0012  0.0012   109
   u_store_buffer.u_error_gate                         0.0003  0.0003    34
   u_store_buffer.u_head_gate                          0.0103  0.0103   109
   u_writeback_buffer.g_entry[0].g_pair[0].u_gate      0.0011  0.0011   128
   u_writeback_buffer.g_entry[0].g_pair[1].u_gate      0.0011  0.0011   128
   u_writeback_buffer.g_entry[1].g_pair[0].u_gate      0.0002  0.0002   128
   u_writeback_buffer.g_entry[1].g_pair[1].u_gate      0.0002  0.0002   128
   u_writeback_buffer.u_address_gate                   0.0012  0.0012    35
   u_writeback_buffer.u_snoop_gate                     0.0000  0.0000    64
   u_writeback_buffer.u_w_gate                         0.0050  0.0050    64

Registers left on a free clock
------------------------------

After 6e9e2c2, 950 flip-flops (4.06 mW) stay on a free clock. By unit, with
their largest groups and, in parentheses, the largest share of cycles in which
one of a group's bits changed, which bounds the share in which it loads from
below:

.. list-table::
   :header-rows: 1

   * - Unit
     - Flip-flops, mW
     - Largest groups
     - Load condition
   * - load pipes (each)
     - 229, 1.07
     - C2 and C3 address 29 each (0.25), skid head 29 (0.22), slot state and entry 12 each
     - C2 and C3 load in every cycle; the head with most accepted loads; state on each slot event
   * - fill buffer
     - 160, 0.77
     - MMU request 32 (0.014), entry states 12 (0.093), translate queue 9, entry ages 9, beat counts 6
     - the MMU request whenever none is pending (96% of cycles); the rest are state and counters
   * - ``u_ring_sync``
     - 80, 0.38
     - counter and its payload 32 each (0.029, 0.007)
     - clock-domain crossing, kept ungated by the plan
   * - ``u_ring`` (``ring_clk``)
     - 119, 0.13
     - shift register 37, counter stage and copy 32 each
     - the ring's side of the crossing, kept ungated by the plan
   * - snoop
     - 47, 0.23
     - CR response 5, stage 3, phase 3
     - handshake and state, loaded on every snoop step
   * - store buffer
     - 37, 0.17
     - entry valid 8, lookup wait 4, count 4, head state 3, pointers 3 each
     - state and counters
   * - array controller
     - 24, 0.12
     - sweep set 8, capture and bank sources 4 each
     - the sweep after reset; the bank selects with every read
   * - write-back buffer, race tracker, reset synchronizer
     - 25, 0.12
     - entry states 6, W count 3, flags
     - state, counters and synchronizers

No remaining group of 16 or more flip-flops loads on one enable held in under a
tenth of the cycles. The MMU request loads whenever no request is pending, so
that ``mmu_req_vpn`` shows the next entry's page; a narrower enable would
change that port between requests.


Not measured
------------

Sign-off's activity comes from a run without cell delays, so glitch power is
left out, as it was before. The split of a gated flip-flop's power between its
clock and data pins is a fit, not a Liberty figure. Clock-gating setup and
hold at every gate are timed by sign-off's ``slack`` check in both modes, and
are not reported apart.
