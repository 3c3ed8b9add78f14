Placed-cell breakdown
=====================

The requirement counts about 30,000 standard cells as placed, and the plan's
cell estimate added up to about 32,400. The base layout built from commit
a3f9453 (RTL of da8c29f, NUM_FILL = 3) holds 38,654 standard cells and the
seven SRAM macros, and this record says where they come from. It replaces the
breakdown of the release layout (d23a296, 39,499 cells), which the rebuild
after the general merge hand-back left out of date. The base of release 1.1
holds 37,387 cells; ``runs/layout_recovery.rst`` gives its breakdown by origin
against this one, and ``runs/clock_tree_settings.rst`` confirms why the two
trees below differ.

The tables below are printed by ``scripts/cell_breakdown.py`` and copied here
as they came out::

   python3 scripts/cell_breakdown.py --synth build/l1d/synth/l1d.v \
     --routed build/l1d/6_final.v --power build/signoff-ir/power/instances.tsv \
     --rtl rtl/l1d.sv --liberty $PLATFORM/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
     $KIT/sg13g2_sram/lib/RM_IHPSG13_1P_{512x64,256x64,256x48}_c2_bm_bist_typ_1p20V_25C.lib

``PLATFORM`` and ``KIT`` are the folders that the Makefile names. The script
counts the routed netlist against the synthesized netlist of the same build
by instance name. Each instance's power comes from the per-instance report of
sign-off's ``power`` check, which was run with the ``ir`` check alone on the
same DEF (SHA-256 3ec130c9) at the typical corner, with the activity of the
workload testbench run. That run's testbench predates the port tests merged
since, which left the workload test unchanged. The power report of the whole
sign-off of this layout at a3f9453 (``build/signoff/l1d/power/instances.tsv``)
gives the same tables to the last digit. Nothing was rebuilt for this record.

By origin
---------

A cell of the synthesized netlist keeps its name through layout. Of the cells
that layout adds, ties, antenna diodes, registers and the clock tree are told
apart by their function. The clock tree is every buffer between a clock port
and the clock pins. The rest are told apart by the names that each step gives
its cells: ``input``, ``output`` and ``port_buffer`` for the port buffers,
``hold`` for hold repair, and ``rebuffer``, ``split``, ``remap``, ``fanout``,
``load_slew`` and ``max_cap`` for setup, slew and capacitance repair. No cell
was left without an origin.

.. list-table::
   :header-rows: 1

   * - Origin
     - Cells
     - Power (mW)
     - Cell types
   * - synthesis, kept through layout
     - 27,318
     - 15.71
     - 5,748 flip-flops (all swapped for scan flip-flops), 37 clock gates, 3,649 buffers and inverters, 17,884 gates; 446 resized
   * - setup, slew and capacitance repair: buffers and inverters
     - 8,274
     - 0.82
     - 3,499 sg13g2_buf_1, 2,589 sg13g2_inv_1, 1,124 sg13g2_buf_2, 533 sg13g2_inv_2, 529 others
   * - setup repair: gates restructured in place of synthesized ones
     - 360
     - 0.01
     - 50 sg13g2_a22oi_1, 46 sg13g2_nor2_1, 42 sg13g2_nand2_1, 24 sg13g2_and2_1, 198 others
   * - clock tree buffers and inverters
     - 1,063
     - 5.59
     - 660 sg13g2_buf_4, 335 sg13g2_buf_8, 68 sg13g2_buf_16
   * - port buffers
     - 779
     - 0.75
     - 673 sg13g2_buf_1, 90 sg13g2_buf_2, 14 sg13g2_buf_4, 1 sg13g2_dlygate4sd3_1, 1 other
   * - hold repair
     - 707
     - 0.04
     - 591 sg13g2_buf_1, 60 sg13g2_dlygate4sd3_1, 41 sg13g2_dlygate4sd2_1, 10 sg13g2_dlygate4sd1_1, 5 others
   * - ties
     - 152
     - 0.00
     - 136 sg13g2_tielo, 16 sg13g2_tiehi
   * - registers added in layout
     - 1
     - 0.01
     - 1 sg13g2_dllrq_1
   * - antenna diodes
     - 0
     - 0.00
     -
   * - SRAM macros
     - 7
     - 14.60
     - 4 RM_IHPSG13_1P_512x64_c2_bm_bist, 2 RM_IHPSG13_1P_256x64_c2_bm_bist, 1 RM_IHPSG13_1P_256x48_c2_bm_bist
   * - total as placed
     - 38,654 and 7 macros
     - 37.53
     -
   * - fillers, apart
     - 107,347
     -
     - 78,991 sg13g2_fill_8, 10,517 sg13g2_fill_1, 9,574 sg13g2_fill_2, 8,265 sg13g2_fill_4

The one register added in layout is the lockup latch of chain 7. No antenna
diode is placed, and the final check of the layout found no net that breaks
the antenna rules.

Synthesis gave 30,219 standard cells. Layout removed 2,901 of them (2,032 buffers, 567 inverters and 302 gates) and added 11,336, so the block grew by 8,435 cells.

.. list-table::
   :header-rows: 1

   * - Where the cells after synthesis go
     - Cells
     - Share of the 8,435
   * - repair buffers and inverters, less the synthesized buffers and inverters removed
     - 5,675
     - 67.3%
   * - clock tree
     - 1,063
     - 12.6%
   * - port buffers
     - 779
     - 9.2%
   * - hold repair
     - 707
     - 8.4%
   * - restructured gates, less the gates removed
     - 58
     - 0.7%
   * - ties, antenna diodes and registers added in layout
     - 153
     - 1.8%

Repair buffering is two thirds of the growth. This record does not split it
by net or by repair step.

The clock tree has 1,063 buffers, where the release layout had 2,250 and the
plan counted 550 leaves. Its 1,040 buffers on ``clk`` include 816 leaves (the
router's log), and 607 of the 1,040 stand behind the 37 clock gates. The 23 on
``ring_clk`` include 17 leaves. Every leaf drives at most 8 clock pins.

The tree's settings did not change after the release run. The router's log of
this layout says that the tree was built balanced, with no skew planned on
purpose. An earlier layout whose tree had 2,221 and 29 buffers, the 2,250 of
the release layout, was built with skew planned on purpose, within 153 ps
(``build/flow-route/freeze/logs/cts.log``). The tree builder makes that choice
itself, which is the likely cause of the difference. The release layout's own
log was not read for this record, so this is not confirmed.

By unit
-------

Synthesis flattens the design, so only the flip-flops and clock gates keep
their module's name. Every other synthesized cell is counted with the unit
whose flip-flops, clock gates or macros its output reaches, by the most paths.
The way multiplexers of the read banks therefore count with the load pipes,
whose response registers they feed, and the address, data and mask
multiplexers in front of each SRAM count with its wrapper.

.. list-table::
   :header-rows: 1

   * - Unit
     - Synthesized
     - Kept through layout
     - Registers and clock gates
   * - ``l1d_array_ctrl``
     - 3,640
     - 3,347
     - 280
   * - ``l1d_fill_buffer``
     - 7,399
     - 6,622
     - 1,323
   * - ``l1d_load_pipe`` (2)
     - 4,963
     - 4,528
     - 1,306
   * - ``l1d_race_tracker``
     - 121
     - 121
     - 4
   * - ``l1d_read_bank`` (2)
     - 258
     - 258
     - 258
   * - ``l1d_reset_sync``
     - 2
     - 2
     - 2
   * - ``l1d_ring``
     - 398
     - 366
     - 119
   * - ``l1d_ring_sync``
     - 274
     - 265
     - 80
   * - ``l1d_snoop``
     - 2,114
     - 1,859
     - 335
   * - ``l1d_sram_256x48``
     - 145
     - 109
     - 0
   * - ``l1d_sram_256x64`` (2)
     - 155
     - 136
     - 0
   * - ``l1d_sram_512x64`` (4)
     - 1,030
     - 792
     - 0
   * - ``l1d_store_buffer``
     - 6,154
     - 5,741
     - 1,269
   * - ``l1d_writeback_buffer``
     - 3,509
     - 3,121
     - 809
   * - cells that reach only output ports
     - 57
     - 51
     - 0
   * - total
     - 30,219
     - 27,318
     - 5,785

Against the plan
----------------

The plan's estimate rested on about 30,000 cells of logic with four fill
entries, and 2,405 for the tree leaves, hold cells, ties and port buffers. It
left out repair buffering.

.. list-table::
   :header-rows: 1

   * - Part
     - Plan
     - Measured
   * - logic, port registers and glue, at synthesis
     - 30,000 (four fill entries)
     - 30,219 (three fill entries)
   * - repair buffers and gates, less the synthesized cells removed
     - not counted
     - 5,733
   * - clock tree
     - 550 leaves
     - 1,063 (833 leaves)
   * - hold repair
     - 924 delay cells on macro inputs
     - 707 (111 delay cells)
   * - ties, and the lockup latch
     - 121
     - 153
   * - port buffers
     - 810
     - 779
   * - total as placed
     - about 32,400
     - 38,654

The units that hold data came out over their estimates, the store buffer by
23%, the write-back buffer by 35%, and the fill buffer by 23% with three
entries against four in the estimate (``runs/num_fill.rst``). The read banks
count 258 cells against 2,000 because their multiplexers count with the load
pipes. The plan's 2,300 cells for port registers and glue are inside the
units here, since every port register belongs to one.

Power in the clock tree
-----------------------

Sign-off's ``power`` check gave 37.53 mW in all on the workload. Its
per-instance report splits it as follows.

.. list-table::
   :header-rows: 1

   * - Part
     - Instances
     - Power (mW)
     - of it internal (mW)
     - Share
   * - clock tree buffers and inverters
     - 1,063
     - 5.59
     - 2.45
     - 14.9%
   * - clock gates
     - 37
     - 0.08
     - 0.07
     - 0.2%
   * - flip-flops and latches
     - 5,749
     - 14.68
     - 14.57
     - 39.1%
   * - SRAM macros
     - 7
     - 14.60
     - 14.59
     - 38.9%
   * - logic, repair and port buffers, ties
     - 31,805
     - 2.58
     - 0.49
     - 6.9%
   * - total
     - 38,661
     - 37.53
     - 32.17
     - 100%

``clk`` reaches 5,637 clock pins through 1,040 tree buffers and inverters, 607 of them behind a clock gate.

``ring_clk`` reaches 119 clock pins through 23 tree buffers and inverters, 0 of them behind a clock gate.

The tree's buffers and the clock gates draw 5.67 mW, 15.1% of the block,
which is also the clock power that sign-off reports. That is more than twice
what the logic, repair and port buffers draw together. The flip-flops draw
14.68 mW, nearly all of it internal power. A flip-flop draws internal power
on every clock edge whether its data change or not, but the report does not
split it by pin, so this record does not give the clock pins' share. The
clock gates draw little themselves, and what they save does not show here,
because no run without them was made. The activity comes from a run without
cell delays, so glitch power is left out.

Against the release layout
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release layout (d23a296)
     - This layout (a3f9453)
   * - standard cells as placed
     - 39,499
     - 38,654
   * - standard cells of synthesis
     - 30,212
     - 30,219
   * - kept through layout
     - 27,031
     - 27,318
   * - repair buffers and inverters
     - 7,860
     - 8,274
   * - restructured gates
     - 805
     - 360
   * - clock tree buffers
     - 2,250
     - 1,063
   * - port buffers
     - 779
     - 779
   * - hold repair
     - 623
     - 707
   * - ties
     - 150
     - 152
   * - power on the workload
     - 40.63 mW
     - 37.53 mW
   * - clock tree buffers' power
     - 8.47 mW
     - 5.59 mW

The smaller tree accounts for 2.88 mW of the 3.10 mW that the block saves.
The ECO revision is not broken down here. Its layout adds no cell to the
base, resizes 20 and moves the 109 ACE port buffers with their pins.

Release 1.3
-----------

The base of release 1.3 (layouts of e736dde, release commit ff9c882) carries
63 groups of spare cells, which the breakdown now counts on a line of their
own. The table is printed by the same command on the release run's routed
netlist and the per-instance report of its whole sign-off
(``build/signoff/l1d/power/instances.tsv``)::

   36,700 standard cells, 945 of them spare, and 7 macros placed, 101,784 fillers, 26.58 mW

.. list-table::
   :header-rows: 1

   * - Origin
     - Cells
     - Area (um2)
     - Power (mW)
     - Cell types
   * - synthesis, kept through layout
     - 26,857
     - 570,254
     - 6.63
     - 5,749 flip-flops (all swapped for scan flip-flops), 85 clock gates, 4,127 buffers and inverters, 16,896 gates; 1,555 resized
   * - setup, slew and capacitance repair: buffers and inverters
     - 4,431
     - 33,517
     - 0.56
     - 1,634 sg13g2_inv_1, 1,595 sg13g2_buf_1, 490 sg13g2_buf_2, 289 sg13g2_inv_2, 423 others
   * - setup repair: gates restructured in place of synthesized ones
     - 328
     - 3,492
     - 0.02
     - 31 sg13g2_nand2_2, 30 sg13g2_a22oi_1, 26 sg13g2_nor2_2, 25 sg13g2_nand2_1, 216 others
   * - clock tree buffers and inverters
     - 1,160
     - 25,630
     - 4.18
     - 534 sg13g2_buf_8, 498 sg13g2_buf_4, 128 sg13g2_buf_16
   * - buffer trees of scan_en and the synchronized resets
     - 1,692
     - 16,872
     - 0.00
     - 1,476 sg13g2_buf_2, 185 sg13g2_buf_4, 28 sg13g2_buf_8, 3 sg13g2_buf_16
   * - port buffers
     - 778
     - 5,721
     - 0.27
     - 760 sg13g2_buf_1, 16 sg13g2_buf_2, 1 sg13g2_buf_16, 1 sg13g2_buf_4
   * - hold repair
     - 357
     - 2,798
     - 0.02
     - 332 sg13g2_buf_1, 14 sg13g2_dlygate4sd3_1, 6 sg13g2_dlygate4sd2_1, 5 sg13g2_dlygate4sd1_1
   * - ties
     - 151
     - 1,096
     - 0.00
     - 135 sg13g2_tielo, 16 sg13g2_tiehi
   * - registers added in layout
     - 1
     - 29
     - 0.00
     - 1 sg13g2_dllrq_1
   * - antenna diodes
     - 0
     - 0
     - 0.00
     -
   * - spare cells and their ties
     - 945
     - 12,117
     - 0.31
     - 63 groups: 189 sg13g2_tielo, 126 sg13g2_inv_1, 63 sg13g2_a21oi_1, 63 sg13g2_and2_1, 504 others
   * - SRAM macros
     - 7
     - 857,621
     - 14.58
     - 4 RM_IHPSG13_1P_512x64_c2_bm_bist, 2 RM_IHPSG13_1P_256x64_c2_bm_bist, 1 RM_IHPSG13_1P_256x48_c2_bm_bist
   * - total as placed
     - 36,700 and 7 macros
     - 1,529,146
     - 26.58
     -
   * - fillers, apart
     - 101,784
     - 1,222,242
     -
     - 77,402 sg13g2_fill_8, 8,838 sg13g2_fill_1, 8,298 sg13g2_fill_2, 7,246 sg13g2_fill_4

The spare cells draw 0.31 mW, most of it the 63 spare flip-flops' clock pins.
The 35,755 other cells are still over the target of 35,000
(``signoff/pending``).

