AR order among fill entries
===========================

A slave that takes one AR in every 144 cycles, which AMBA AXI, A3.2.1 allows,
left one fill entry in its AR step for ever, against the interface document
(Fills and write-backs: every fill "goes on to answer its loads"). The RTL of
72be174 sends the AR of the oldest entry that may send one, every level is laid
out again from it, and every level is signed off.

Cause and fix
-------------

``l1d_fill_buffer`` issued the AR of the lowest-numbered entry in its AR step
whose line no write-back held. With ARREADY high in one cycle of every 144,
entries 0 and 1 each took their four beats, installed, took a new miss and were
back in their AR step long before the next ARREADY, and took it ahead of entry
2, which waited there from the start. The pick now takes, among the entries in
their AR step with no write-back of their line, the one with no older such
entry by ``entry_older``, as the MMU pick and the array sequencer's picks do
(72be174). The interface document states the order (Fills and write-backs).

The module's other picks among entries were read for the same cause: the MMU
request, the search and the install already take the oldest; allocation takes
any free entry and leaves no entry waiting; a miss joins the one open entry of
its line. The pipes' answer slots are taken in turn, not by entry number.

Test
----

``ar_rate`` in the extra bench (``tests/extra_bench/l1d_extra_tb.sv``) offers
the loads of ``fill_order`` (both pipes in every cycle, 128 lines that meet
eight to a set, the MMU answering in the next cycle, R right after each AR
transfer) while the read slave asserts ARREADY in one cycle of every
``ar_period`` (144 unless ``+ar_period=`` says otherwise), for 60 AR periods.
It fails a load that is not answered within 24 AR periods (3,456 cycles at
144): a load may wait for an entry behind the other seven miss slots and the
store port, then at AR behind at most five older entries, and a refused miss
asks again. Every level's sign-off configuration runs it at the level's count
of 3 entries, and the own check ``fill_order`` (``make fill-order``) runs it at
4, 5 and 6 entries with seeds 1 to 3, beside ``fill_order`` at 5 and 6
(c475fdc).

The first column ran on a copy of ``rtl/`` from b87a470, the commit before the
mend, the second on 72be174. All runs are the simulator on the extra bench of
b87a470 (the test as committed), outside sign-off, at 8.70 ns.

.. list-table::
   :header-rows: 1

   * - run
     - pick by entry number (b87a470)
     - oldest-first pick (72be174)
   * - ``ar_rate``, 3 entries, seed 1, period 144
     - fails at cycle 3,738: entry 2 sent no AR until the loads stopped; its
       load answered after 10,521 cycles; entries 0 and 1 sent 36 ARs each
     - passes: longest wait 1,730 cycles
   * - ``ar_rate``, 4 entries, seed 1; 5 and 6 entries, seed 2
     - fail: entries 2 and 3 (4 entries) send no AR within the bound; 3 and 4
       errors at 5 and 6 entries, longest waits 10,663 and 10,662 cycles
     - pass
   * - ``ar_rate``, 3 to 6 entries, seeds 1 to 3
     - not run beyond the rows above
     - 12 runs pass, longest wait 1,730 to 2,156 cycles
   * - ``ar_rate``, 3 entries, seed 1, periods 26, 30, 36, 40, 80
     - 26 passes (longest wait 337 cycles); 30, 36, 40 and 80 fail (longest
       waits 2,198, 2,636, 2,928, 5,848 cycles)
     - 36, 40, 80 and 160 pass (longest waits 434, 482, 962, 1,922 cycles)
   * - ``fill_order``, 3 to 6 entries, seed 1
     - not run
     - pass, longest wait 225 to 254 cycles
   * - ``replacement``, ``miss_slot_reset``, ``fill_error_reuse``,
       ``wvalid_first``, ``handback_exclusive``, 3 entries
     - not run
     - pass
   * - ``make fill-order`` (15 runs)
     - not run
     - 15 pass

Layouts
-------

Every level was laid out again at ``THREADS = 4`` from the RTL of 72be174; the
flow's settings are those of 681dc8d. The ECO revision, the metal levels and
the ReadOnce level ran on the new base as before, and the ReadOnce stage
stopped: its third keep-out round (which obstructs the runs beside clock wires
that the rerouted nets took and routes them again) walled in the GATE and SCE
pins of ``u_fill_buffer.g_entry[0].g_dword[2].u_gate`` and ``_27949_/C`` behind
the keep-outs and the held signal wires, detailed routing ended with 3 shorts
(``DRT-9911``), and extraction refused the layout. The ECO routes now take back
a keep-out round whose route leaves violations, remove its obstructions, repair
the route without them and end the rounds there; and every round draws the
runs found so far outside the pin windows of every net that a round has routed
again (d520a9d). The ReadOnce stage then routed with no violation and 11
segments of 5 nets beside clock wires after round 3 was taken back; the ECO
revision's pin stage ended its rounds with 3 such segments of 3 nets. Two forms
of the change were run first and not kept: one that cut every cell pin's
window out of the runs routed the ReadOnce stage with no violation but left 23
segments of 11 nets beside clock wires there, and 14 of 12 in the ECO
revision's pin stage; the present draw of the runs without the take-back
walled in the same three pins.

====================  ================  ==================  ==================
level                 flow, finish      cells other than    gcell edges over
                      (setup, hold)     spares              capacity
====================  ================  ==================  ==================
``l1d``               +0.88, +0.10      35,985              16, 4 tracks
``l1d_eco``           +0.31, +0.06      as ``l1d``
``l1d_130``           +0.28, +0.09      36,318              16, 2 tracks
``l1d_dual``          +0.61, +0.10      35,778              18, 3 tracks
``l1d_32k``           +0.46, +0.08      39,890              1, 1 track
====================  ================  ==================  ==================

The base's overflow lies at the lower even data macro's pin edge and below
both lower data macros' ends beside the spine, that of ``l1d_130`` at the
same macro ends and one edge in its south band, that of ``l1d_dual`` west of
its odd data channel's mouth, at the height of ``u_data_way1_odd``'s south
edge, and that of ``l1d_32k`` at one upright edge at x 1,433 um, y 439 um
(``signoff/pending``). Detailed routing ends with no violation at every level.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10 CPUS=0-3`` ran at d520a9d.
It rebuilt the ECO, metal and ReadOnce stages and the route ECO stages of
``l1d_dual`` and ``l1d_32k`` on the base layouts above, with the results
described there, took 2 h 20 min and ended::

  MAKE SIGNOFF OPEN: 81 steps passed, open in signoff/pending: signoff-cell-count signoff-route-overflow l1d_130-signoff-cell-count l1d_130-signoff-route-overflow l1d_dual-signoff-cell-count l1d_dual-signoff-route-overflow l1d_32k-signoff-route-overflow
  81 passed, 0 failed

The verdict lines::

  SIGNOFF PASS l1d: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS l1d_eco: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS l1d_metal: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS l1d_eco_metal: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS l1d_130: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS l1d_dual: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS l1d_eco_readonce: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS l1d_32k: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

======================  ==========  =========  ================
level                   setup       hold       before (fdb784d)
                        (slow)      (fast)
======================  ==========  =========  ================
``l1d``                 +0.860      +0.096     +0.534, +0.094
``l1d_eco``             +0.089      +0.083     +0.176, +0.052
``l1d_metal``           +0.860      +0.096     +0.534, +0.094
``l1d_eco_metal``       +0.089      +0.083     +0.176, +0.052
``l1d_130``             +0.278      +0.091     +0.170, +0.098
``l1d_dual``            +0.584      +0.099     +0.804, +0.090
``l1d_eco_readonce``    +0.088      +0.083     +0.174, +0.047
``l1d_32k``             +0.444      +0.104     +0.501, +0.102
======================  ==========  =========  ================

Clock sinks against the start, at slow: ``l1d_eco`` -6.0 ps, the metal
levels +0.2 and +0.1 ps, ``l1d_eco_readonce`` -1.7 ps, all within 10 ps, so
the ReadOnce level's 19.1 ps miss of the layouts of fdb784d does not recur.
The ReadOnce stage changed 14 of 36,937 instances (11 cells added, 2 resized,
1 removed) and rerouted 61 nets, 30 of them with new connections (read by
``scripts/check_metal_change.py`` against ``l1d_eco_metal``'s DEF, outside
``make signoff``). Mutants: survivors 16 (fill entry 2's error bit cleared
while the entry is free) and 28 (the miss-slot address without a reset) at
every level but the metal levels, where the sign-off proved 16 equivalent
and 28 alone survived; 86.7% of all mutants by the locked testbench alone
(90.0% at the metal levels, ``l1d_eco_readonce`` and ``l1d_32k``), and 95.0%
of the control mutants by it at ``l1d_130``.

While the pictures were drawn afterwards, ``make route-pictures`` and ``make
readonce-picture`` ran side by side, raced on the base's stage stamps and
rebuilt the ECO, metal and ReadOnce stages once more. Every DEF, GDS and
netlist that a sign-off read was then compared with the SHA-256 in its
``report.json``, and all are equal.

Not run
-------

No release was run on these layouts. The own check ``fill_order`` runs on the
RTL, not on the netlists. The ECO route rule of d520a9d was not run on the
layouts of fdb784d.
