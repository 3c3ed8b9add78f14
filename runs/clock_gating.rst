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

Not measured
------------

Sign-off's activity comes from a run without cell delays, so glitch power is
left out, as it was before. The split of a gated flip-flop's power between its
clock and data pins is a fit, not a Liberty figure. Clock-gating setup and
hold at every gate are timed by sign-off's ``slack`` check in both modes, and
are not reported apart.
