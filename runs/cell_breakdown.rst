Placed-cell breakdown
=====================

The requirement counts about 30,000 standard cells as placed, and the plan's
cell estimate added up to about 32,400. The routed base revision holds 39,499,
so this record says where they come from. It counts the routed netlist of the
release run (commit d23a296, RTL 55daae5, NUM_FILL = 3) against the
synthesized netlist of the same run, by instance name, and takes the power of
each instance from that run's sign-off power check on the workload. Nothing
was rebuilt for it.

By origin
---------

A cell of the synthesized netlist keeps its name through the layout stages, and
the cells that the layout adds are named by the step that adds them, so each
routed cell falls in one row.

.. list-table::
   :header-rows: 1

   * - Origin
     - Cells
     - Cell types
   * - synthesis, kept through layout
     - 27,031
     - 5,748 flip-flops (swapped for scan flip-flops), 37 clock gates, 2,134
       buffers of synthesis less those removed, the logic
   * - setup, slew and capacitance repair: buffers and inverters
     - 7,860
     - 3,637 sg13g2_buf_1, 2,207 sg13g2_inv_1, 999 sg13g2_buf_2, 689 larger
       inverters, 107 sg13g2_buf_4 and others, 21 delay cells for slew
   * - setup repair: gates restructured in place of synthesized ones
     - 805
     - inverters, nor2, a22oi, nand2 and the like
   * - clock tree
     - 2,250
     - 1,772 sg13g2_buf_4, 412 sg13g2_buf_8, 66 sg13g2_buf_16
   * - port buffers
     - 779
     - 659 sg13g2_buf_1, 112 sg13g2_buf_2, 8 larger
   * - hold repair
     - 623
     - 570 sg13g2_buf_1, 47 delay cells, 6 sg13g2_buf_2
   * - ties
     - 150
     - 134 sg13g2_tielo, 16 sg13g2_tiehi, mostly on the SRAM test and delay pins
   * - lockup latch of chain 7
     - 1
     - sg13g2_dllrq_1
   * - antenna diodes
     - 0
     - the router's own repair left no antenna fault
   * - total as placed
     - 39,499
     -
   * - fillers, apart
     - 106,245
     - sg13g2_fill_1 to sg13g2_fill_8

Synthesis gave 30,212 cells. Repair then removed 3,181 of them: 2,083
buffers, 584 inverters and 514 gates, the last replaced by the 805 restructured
gates. Layout added 12,468 cells, so the block grew by 12,468 - 3,181 = 9,287
cells after synthesis. The table gives the shares of that growth.

.. list-table::
   :header-rows: 1

   * - Where the cells after synthesis go
     - Cells
     - Share of the 9,287
   * - repair buffers and inverters, less the synthesized buffers and inverters removed
     - 7,860 - 2,667 = 5,193
     - 56%
   * - clock tree
     - 2,250
     - 24%
   * - port buffers
     - 779
     - 8%
   * - hold repair
     - 623
     - 7%
   * - restructured gates, less the gates they replaced
     - 805 - 514 = 291
     - 3%
   * - ties and the lockup latch
     - 151
     - 2%

Repair buffering is most of the growth. This record does not split it by net
or by repair step. The clock tree is the second share. The plan counted 550
leaf buffers for it, one for each eight flip-flops. The tree that was built has
2,250 buffers. Of them 1,236 stand behind the 37 clock gates, each of which
drives a tree of its own that is balanced against the free branches, and 1,014
on the ungated ``clk`` and ``ring_clk`` nets, the trunk and the levels between
trunk and leaves included. Every level is held to the fanout of 8.

By unit
-------

Synthesis flattens the design, so only the flip-flops keep their module's name.
Every other synthesized cell is counted with the unit whose flip-flops or
macros its output reaches, by the most paths. The way multiplexers of the read
banks therefore count with the load pipes, whose response registers they feed,
and the address, data and mask multiplexers in front of each SRAM count with
its wrapper.

.. list-table::
   :header-rows: 1

   * - Unit
     - Synthesized
     - Kept through layout
     - Flip-flops and clock gates
     - Plan estimate
   * - ``l1d_load_pipe`` (two)
     - 4,920
     - 4,463
     - 1,306
     - 5,000
   * - ``l1d_read_bank`` (two)
     - 258
     - 258
     - 258
     - 2,000
   * - ``l1d_store_buffer``
     - 6,238
     - 5,739
     - 1,269
     - 5,000
   * - ``l1d_fill_buffer`` (three entries)
     - 7,362
     - 6,547
     - 1,323
     - 6,000 (four entries)
   * - ``l1d_writeback_buffer``
     - 3,653
     - 3,202
     - 809
     - 2,600
   * - ``l1d_snoop``
     - 1,936
     - 1,687
     - 335
     - 1,800
   * - ``l1d_race_tracker``
     - 117
     - 117
     - 4
     - 700
   * - ``l1d_array_ctrl``
     - 3,642
     - 3,319
     - 280
     - 4,000
   * - SRAM wrappers and their input multiplexers
     - 1,355
     - 1,018
     - 0
     - 100
   * - ``l1d_ring``, ``l1d_ring_sync``
     - 672
     - 630
     - 199
     - 500
   * - reset synchronizer
     - 2
     - 2
     - 2
     - in the wrappers
   * - buffers that drive only output ports
     - 57
     - 49
     - 0
     - in port registers and glue
   * - total
     - 30,212
     - 27,031
     - 5,785
     - 27,700, and 2,300 for port registers and glue

The units that hold data (the store, fill and write-back buffers) came out 20
to 40% over their estimates, which the fill entries' size explains
(``runs/num_fill.rst``). The plan's 2,300 cells for port registers and glue
are inside the units here, since every port register belongs to one.

Against the plan
----------------

The plan's estimate of about 32,400 cells as placed rested on about 30,000
cells of logic with four fill entries and 2,405 for the tree leaves, hold
cells, ties and port buffers, and it left out repair buffering. NUM_FILL = 3
brought the logic to 30,212 cells at synthesis (``runs/num_fill.rst``), and the
estimate was then corrected to the size measured on the routed layout, 39,499
cells. The additions that the plan named came to 3,802 against its 2,405, and
the clock tree alone to 2,250 against 550. Hold repair needed 623 cells,
against the 924 delay cells that the plan counted for the SRAM inputs, and
only 47 of them are delay cells.

Power in the clock tree
-----------------------

The release run's power check (``signoff run``, typical corner, the activity
of the workload testbench run) gave 40.63 mW in all. Its per-instance report
splits it as follows.

.. list-table::
   :header-rows: 1

   * - Part
     - Instances
     - Power (mW)
     - Share
   * - clock tree buffers
     - 2,250
     - 8.47
     - 20.8%
   * - clock gates
     - 37
     - 0.08
     - 0.2%
   * - flip-flops and the lockup latch
     - 5,749
     - 14.77
     - 36.4%
   * - SRAM macros
     - 7
     - 14.79
     - 36.4%
   * - logic, repair and port buffers, ties
     - 31,463
     - 2.54
     - 6.2%

The tree's buffers take a fifth of the block's power, more than three times
what the logic draws. Of the flip-flops' 14.77 mW, 14.63 mW is internal power,
which the clock edge draws in every flip-flop whether its data change or not,
so the clock reaches more than half of the block's power. The 37 clock gates
draw little themselves. What they save does not show here, because no run
without them was made.

Sources: ``build/l1d/6_final.v`` and ``build/l1d/synth/l1d.v`` of the release
run, and its ``build/signoff/l1d/power/instances.tsv`` and ``clocks.log``.
