ECO clock tree against the base
===============================

The ECO revision on the base rebuilt at da8c29f (layouts of a3f9453, ECO
scripts of bea22ca) passed its whole sign-off, the ``frozen`` check of
``clock_tree`` included (0 changes), and its clock skew and insertion equal the
base's to 0.1 ps in every mode and corner. The project's own comparison of
every sink's arrival with the base's (``make eco-clock-tree``, tolerance
10 ps) failed at the slow corner::

   FAIL  func  slow 5756 sinks compared, 24 over 10 ps, largest +12.5 ps at u_writeback_buffer.axi_wdata[63]$_DFF_PN0_/CLK
   PASS  func  slow clk       insertion 1.862 ns against 1.862 (+0.0 ps), skew 0.418 ns against 0.418 (+0.0 ps)
   PASS  func  fast 5756 sinks compared, 0 over 10 ps, largest +4.1 ps at u_writeback_buffer.axi_wdata[45]$_DFF_PN0_/CLK

The same 24 sinks fail in shift at slow. On the layout of the first release
run the ECO had moved no sink by more than 6.7 ps.

Diagnosis
---------

The 24 sinks are the ``axi_wdata`` registers on one leaf net,
``clknet_leaf_7__00462_``, in the south band. A comparison of the two routed
DEFs found none of the 1,102 clock nets changed, in connections or in wires,
and sign-off finds no clock cell changed. The extracted capacitance did
change: sign-off's slow-corner SPEF gives the leaf's parent net
``clknet_2_2__f__00462_`` 20.0 in place of 16.6 (in the SPEF's unit, +20%),
and the leaf itself 7.06 in place of 6.91 (+2%). The ECO rerouted 267 nets,
most of them the moved ACE pins' nets, which now run along the same band from
the pins at 1,780 to 1,955 um to the port registers, so the added capacitance
is that of new signal wires beside unchanged clock wires. Of the rerouted
nets, three come within 1 um of the parent net's wires on the same layer in
the ECO and none did in the base: ``net10428``, ``net10462`` and
``net10473``, which join ``u_snoop.buffer`` registers to the moved output
buffers of ``ace_cddata[22]``, ``[53]`` and ``[63]``. They delay the leaf by
12.5 ps at slow and 4.1 ps at fast.

Decision
--------

No fix was tried before the release. After it, one was tried and dropped:
every net that the ECO reroutes was given a non-default rule of twice the
spacing (``create_ndr -spacing *2``, ``assign_ndr``) in its route stages, on
the same base layout, and timed with ``signoff run signoff/l1d_eco.toml
--only slack,electrical,frozen,routing``:

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO of release 1.0
     - Twice the spacing
   * - setup, func, slow
     - +0.119 ns
     - +0.093 ns
   * - hold, worst
     - +0.085 ns
     - +0.084 ns
   * - sinks over 10 ps from the base, slow
     - 24
     - 5,637
   * - clk insertion and skew against the base, slow
     - +0.0 ps, +0.0 ps
     - +14.0 ps, +28.9 ps

Every sink moved, which points at the clock nets' own wires or at how they
were extracted, not at their neighbours alone. Neither was checked, and the
change was not kept. The next step is to keep the ECO's rerouted nets off the clock wires
that those three nets now follow, for example with temporary blockages beside
them, since the tree's own wires must stay as they are. The 10 ps tolerance was chosen before this run and is not
widened. The miss stands in ``signoff/pending`` under ``eco_clock_tree`` with
its figure and cause, so ``make signoff`` reports that step as open. Sign-off
times every path with these arrivals, and the ECO's setup slack is +0.119 ns
and its hold slack +0.085 ns with them.
