First routed layouts against sign-off's timing checks
=====================================================

The stages after placement (clock tree, repair, global and detailed routing,
fill) were run seven times on the working-tree RTL between 22:18 and 23:10,
each time followed by ``signoff run signoff/l1d.toml --only slack,electrical``.
The RTL changed between runs as the units were filled in, so a figure moves
with both the RTL and the flow. Each run reached GDS with no router violation
and no antenna violation.

Scan shift hold
---------------

The first run met setup and hold in the functional mode at every corner, but
failed hold in scan shift::

   fail output_hold/shift/slow_1p08V_125C: -0.3814 ns, u_ring.u_reset_sync.held_n$_DFF_PN0_/Q to scan_out[7]
   fail hold/shift/slow_1p08V_125C: -0.27131 ns, u_ring.field_payload[1]$_DFFE_PN1P_/Q to u_ring_sync.field_stage[1]$_DFFE_PN1P_/D; 6 of 12925 endpoints miss

In shift, clk and ring_clk come from one tester edge. The ring_clk tree has
0.55 ns of insertion delay against 1.4 ns for clk, so the ring's payload
crossings and the ring's end of chain 7 launch early. The functional mode
treats these paths as crossings with no hold check, so repair never saw them.
The repair and global-route stages now switch the session to the shift
constraints after the functional repair and repair hold there too.

Ports, SRAM outputs and SRAM inputs
-----------------------------------

The next runs failed electrical items only:

* ``port_buffers``: rst_n reached the reset synchronizer straight, because
  setup repair had removed its port buffer. The repair stages now buffer any
  port whose net reaches logic.
* ``capacitance``: u_ptag A_DOUT[27] drove 77 fF against 64 fF. The platform's
  SRAM Liberty writes that limit as a quoted value in farads, which the router
  reads as picofarads, so repair saw a limit of nothing on all 416 A_DOUT pins
  and checked none of them properly. The stages after placement read the kit's
  SRAM Liberty, which differs only in that line.
* ``slew``: A_DIN pins of the west data macros reached 0.61 to 0.74 ns against
  0.595 ns. Setup and slew repair had taken delay cells as buffers, and
  detailed routing detoured long nets in the crowded west data channel. Delay
  cells are now free only during hold repair, slew is repaired with a 35%
  margin, and after the first detailed route the wires are extracted, slew and
  load repaired again and the changed nets routed again.

One run also missed setup by 7 ps on a fill-data path into data way0 even that
the flow had read as 0.71 ns positive. Sign-off extracts the slow corner with
about 11% more RC than the flow's nominal rules, and the path had slews of up
to 1.8 ns behind single-drive cells. Setup is now repaired with 0.3 ns in hand
and every net held to about 1 ns of slew.

Results
-------

Slack is sign-off's, at its worst corner and mode.

.. list-table::
   :header-rows: 1

   * - Run
     - Scripts
     - Setup slack (ns)
     - Hold slack (ns)
     - Failed items
   * - 1
     - cf75eae
     - 0.514
     - -0.381
     - hold and output_hold in shift, three corners
   * - 2
     - 780f055
     - 0.150
     - 0.048
     - capacitance (ptag A_DOUT[27]), port_buffers (rst_n)
   * - 3
     - 4f4ded4
     - 0.057
     - 0.056
     - slew (one A_DIN pin)
   * - 4
     - 2bad3eb
     - -0.007
     - 0.048
     - setup (one path), slew (one A_DIN pin)
   * - 5
     - 4f33548
     - 0.686
     - 0.057
     - slew (one A_DIN pin)
   * - 6
     - 4f33548 with delay cells for hold alone
     - 0.058
     - 0.054
     - slew (three A_DIN pins)

Run 7 (33827cd) left no slew, load or fanout miss in the flow's own report on
nominal wires and went through the whole sign-off (31 minutes with ``-j 4``).
Every layout check passed: placement, grid, antenna, parasitics, electrical,
slack, routing, power, clocks, LVS, DRC, IR drop and macros. Setup slack was
0.864 ns and hold slack 0.010 ns, the latter in scan shift at the fast corner
into the physical-tag macro, so the hold margin was raised from 0.03 to
0.05 ns for the next run. The project's clock check on the same layout read an
insertion delay of 1.685 ns and a skew of 0.360 ns at the slow corner, with
the SRAM clocks 0.010 ns ahead of the registers. The checks that failed were
not the layout's: unread inputs without an entry under ``[[allow]]``, the
``test=ring`` gate-level run (which fails on the synthesized netlist too) and
the missing row in ``runs/signoff.csv``.

The repair round after the first detailed route was then extended to hold in
both modes on the extracted wires (ba89468), since the last reroutes at global
route had taken shift-mode hold back below zero in the flow's own estimate. The
second whole sign-off, on that layout and the RTL of 7eca908, passed 28 checks,
every layout check among them, with setup slack 0.684 ns and hold slack
0.105 ns. It failed only ``gatesim`` (the same ``test=ring`` failure on both
netlists) and ``record``.

On the frozen RTL (d23a296) the same stages, run from a clean clone by
``make signoff``, gave a layout that passed the whole sign-off: setup slack
0.782 ns, hold slack 0.100 ns, clock insertion 1.535 ns and skew 0.164 ns by
sign-off's own measure, and no router violation.

Global routing left about 1,000 to 1,150 gcell edges over their adjusted
capacity, by up to 13 tracks, each with free tracks left, mostly at the west
data channel's mouth and in the spine between the data pairs. Power, IR drop,
DRC and LVS were not run for runs 1 to 6.
