ECO clock tree against the base
===============================

The ECO revision keeps the base's clock tree. Sign-off's ``frozen`` check of
``clock_tree`` compares the tree's cells, places and sinks, and the project's
own checks hold every sink's arrival to the base's within 10 ps in each mode
and corner (``make eco-clock-tree``) and every clock net's wires to the base's
(``make eco-clock-wires``). This record follows the comparison from its first
miss to the fix.

First miss
----------

The ECO of release 1.0 (base of a3f9453, ECO scripts of bea22ca) passed its
whole sign-off, ``frozen`` included, but not the arrival comparison at the slow
corner::

   FAIL  func  slow 5756 sinks compared, 24 over 10 ps, largest +12.5 ps at u_writeback_buffer.axi_wdata[63]$_DFF_PN0_/CLK
   PASS  func  slow clk       insertion 1.862 ns against 1.862 (+0.0 ps), skew 0.418 ns against 0.418 (+0.0 ps)

The 24 sinks are the ``axi_wdata`` registers on ``clknet_leaf_7__00462_``.
None of the 1,102 clock nets changed in the routed DEF, but sign-off's slow
SPEF gives the leaf's parent net ``clknet_2_2__f__00462_`` 20.0 in place of
16.6 (+20%, in the SPEF's unit). Two of the rerouted nets to the moved ACE
output buffers run beside that net's Metal5 wire on the second track, 0.64 um
away: ``net10428`` for 61 um and ``net10473`` for 26 um. A third,
``net10462``, runs 0.72 um of Metal3 on the second track.

The twice-spacing trial
-----------------------

A first attempt gave every rerouted net a non-default rule of twice the
spacing (``create_ndr -spacing *2``, ``assign_ndr``). Its record reported every
sink moved, with insertion +14.0 ps and skew +28.9 ps, and left the cause open.
Both of the figures were wrong, and the trial did move clock wires.

The figures came from running ``scripts/check_clock_tree.py`` by hand. Outside
make, the script read the kit's standard-cell Liberty from ``libs.ref``, and
make passes the platform's earlier revision. Timed by hand on its own DEF and
SPEF, the base itself then moves as far against its saved arrivals, for
example at a ring register whose tree no layout changed::

   make (saved)   PIN ring_clk register 0.6328 0.5725 u_ring.u_reset_sync.held_n$_DFF_PN0_/CLK
   by hand        PIN ring_clk register 0.6400 0.5646 u_ring.u_reset_sync.held_n$_DFF_PN0_/CLK

Timed with the same libraries as the base, the trial's layout gives 300 sinks
over 10 ps at slow (largest +24.4 ps at ``axi_wdata[32]``) and 166 at fast
(+13.7 ps), with insertion +0.0 ps and skew +1.3 ps. The check now prints a
digest of the libraries into every block of arrivals and refuses to compare
blocks with different digests (exit 2, case ``eco_other_libraries.txt``).

The trial's routed DEF differs from the base's in 34 clock nets. No clock net
got the trial's rule: the base and the trial each have 20 clock nets under
``CTS_NDR_0``, and ``eco_spacing`` sits on 263 signal nets only. The router
itself moved the clock wires, as it moves wires already in place to make way
for new ones. Among them are two trunk nets that feed clock gates::

   clknet_2_2__f_clk       CTS_NDR_0, 2,019 sinks below   1 of 64 segments removed, 9 added
   clknet_leaf_6_clk       CTS_NDR_0,   192 sinks below   3 of 44 segments removed, 17 added
   clknet_leaf_18__00485_                 8 sinks below  25 of 84 segments removed, 27 added

Sign-off's slow extraction changed 80 of 1,064 clock nets by more than 0.5% in
capacitance or 1% in resistance, up to +27.1% on ``clknet_leaf_28__00485_``.
At fast, the hold path into ``u_read_bank_odd.way1_held[58]`` shows the moved
trunk, with the same libraries and each layout's own SPEF::

   base   0.4014 ^ clkbuf_leaf_6_clk/X   0.5406 ^ u_read_bank_odd.u_gate.u_cell/GCLK   0.7535 ^ .../CLK
   trial  0.4062 ^ clkbuf_leaf_6_clk/X   0.5535 ^ u_read_bank_odd.u_gate.u_cell/GCLK   0.7663 ^ .../CLK

The wider spacing crowded the south band, so the router moved more of its
neighbours, clock nets among them. The rule was dropped.

Fix
---

Each ECO route (``route_changes`` in ``flow/eco_common.tcl``) now does this:

#. Draws every clock net's wires as special wiring, which the router keeps
   clear of and never moves, and keeps a copy of each net's own wire.
#. Obstructs the free tracks within 1 um of the clock wires (the first two
   tracks on each side) on each wire's own layer, near the nets that are to be
   routed. Shapes already there, with the layer's spacing around them, are cut
   out of each obstruction, so no existing wire is disturbed.
#. Routes. Any new run of 1 um or more within 1 um of a clock wire is then
   obstructed where it lay and its net routed again, with the tracks beside the
   clock wires near it obstructed too, in up to four rounds.
#. Removes the obstructions and gives every clock net its own wire back. A
   route that changed a clock wire stops the stage.

The settings are ``ECO_CLOCK_KEEPOUT_*`` in ``mk/eco.mk``. The method needs no
knowledge of which nets moved, so a later ECO on another base uses it as it is.

Results
-------

All three layouts start from the same routed base (DEF SHA-256 prefix
3ec130c9). The fix was built in the working tree at c24ea4c and timed with
``signoff run signoff/l1d_eco.toml --only slack,electrical,frozen,routing``;
the clock figures are ``make eco-clock-tree`` and ``make eco-clock-wires`` on
that layout. The release run of a8e55e4 rebuilt the same ECO DEF to the byte
and gave the same figures in its whole sign-off (``runs/release_1_0_1.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO of release 1.0
     - Twice the spacing
     - Clock wires held, tracks beside them kept free
   * - clock nets whose wires differ from the base
     - 0
     - 34
     - 0
   * - new signal runs within 1 um of a clock wire
     - not counted
     - not counted
     - 0
   * - sinks over 10 ps from the base, slow / fast
     - 24 / 0
     - 300 / 166
     - 0 / 0
   * - largest sink change, slow
     - +12.5 ps
     - +24.4 ps
     - -7.0 ps
   * - clk insertion and skew against the base, slow
     - +0.0, +0.0 ps
     - +0.0, +1.3 ps
     - +0.0, +0.0 ps
   * - setup, func, slow (sign-off)
     - +0.119 ns
     - +0.093 ns
     - +0.126 ns
   * - hold, worst (sign-off)
     - +0.085 ns
     - +0.084 ns
     - +0.085 ns
   * - instances changed (disturbance)
     - 127 (0.33%)
     - not run
     - 126 (0.33%)

The first route of the pin move drew its 218 nets with no new run beside a clock
wire, over 4,994 obstructions. Two nets of the first repair round and none of
the final check needed a second round. The pin stage's route ends with 20
violations of the router's own check, which the repair stage's routes clear.
The largest change, -7.0 ps at ``axi_wdata[35]``, is a sink that arrives earlier
because a wire that ran beside its leaf in the base was rerouted away from it.
The 10 ps tolerance was set before the first miss and is unchanged.
