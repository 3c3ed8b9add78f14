Metal-only change of the snoop-hit counter
==========================================

The snoop-hit counter now counts only hits of invalidating snoops. The change
is one AND2 term on the next state of ``u_snoop.snoop_hit``
(``eco/snoop_count.patch``, ``runs/metal_patch.rst``), made by the metal stage
(``flow/metal.tcl``) on the routed databases of both revisions, which gives
``l1d_metal`` on ``l1d`` and ``l1d_eco_metal`` on ``l1d_eco``. The figures
below are from the working builds of 207947d on the layouts of e736dde.

Netlist edit
------------

The register stands 1.4 mm west of the snoop unit, beside the ring's counter,
and a repair buffer (``load_slew26290``, ``sg13g2_buf_2``) carries its next
state along that wire. The stage follows the D pin back through that buffer
and puts the spare in front of it, at the output of the next-state logic, so
the buffer still drives the long wire. Both levels took the same spare::

   metal: u_snoop.snoop_hit$_DFF_PN0_ takes _20075_ from _42691_ through 1 buffers (load_slew26290), and the term u_snoop.invalidate
   metal: spare_r00_c07_and2_0 to load_slew26290: 177.5 um
   metal: spare_r00_c07_and2_0 to _42691_: 175.1 um
   metal: spare_r00_c07_and2_0 to u_snoop.invalidate$_DFF_PN0_: 77.6 um
   metal: cells 0 added, 0 resized, 0 moved, 0 removed; 0 ports moved; 5 nets changed

.. list-table::
   :header-rows: 1

   * - net
     - before
     - after
   * - ``_20075_``
     - ``_42691_/Y`` to ``load_slew26290/A``
     - ``_42691_/Y`` to ``spare_r00_c07_and2_0/A``
   * - ``u_snoop.invalidate``
     - ``invalidate`` register Q to its loads
     - the same, and ``spare_r00_c07_and2_0/B``
   * - ``spare_r00_c07_and2_0_out``
     - (new)
     - ``spare_r00_c07_and2_0/X`` to ``load_slew26290/A``
   * - ``spare_r00_c07_low_0``, ``spare_r00_c07_low_1``
     - tie-low outputs to the group's inputs, the AND2's among them
     - the same without the AND2's two inputs

Routing
-------

The five changed nets were routed alone. The other 35,520 signal nets and the
1,247 clock nets were held as special wiring, which the router neither moves
nor crosses, and the free tracks beside the clock wires near the changed nets
were obstructed::

   metal: wires of 35520 signal nets held as special wiring
   metal: 1967 obstructions on the free tracks beside 759 clock segments near 5 nets
   metal: keep-out round 2, 1 segments of 1 nets ran beside clock wires; 5001 runs obstructed, nets routed again
   metal: no rerouted signal wire runs beside a clock wire
   metal: routed, 0 violations
   metal: every held signal wire is as it was
   metal: 0 nets break the antenna rules

On ``l1d_eco_metal`` the first route already kept off the clock wires. The
metal change check (``scripts/check_metal_change.py``) compared every net of
each level with its start. Only the five nets above have new connections, and
only they have new wires. The supply wiring is unchanged. The masks that
changed, as segments added or removed:

=========  ===========  ===============
layer      l1d_metal    l1d_eco_metal
=========  ===========  ===============
Metal1     9            9
Via1       9            9
Metal2     37           31
Via2       15           13
Metal3     29           28
Via3       12           12
Metal4     18           17
Via4       6            4
Metal5     3            2
=========  ===========  ===============

TopVia1, TopMetal1, TopVia2 and TopMetal2 did not change, and no cell, filler
included, was added, removed, moved or resized.

Changed path
------------

The stage timed the path through the spare on its own extraction, with the
technology LEF's via resistance and the sign-off's capacitance factors:

==================  ==========  ===========
slack (ns)          l1d_metal   l1d_eco_metal
==================  ==========  ===========
setup, slow         +4.02       +4.04
hold, slow          +1.64       +1.62
setup, fast         +6.85       +6.86
hold, fast          +0.56       +0.56
==================  ==========  ===========

The worst setup path runs from ``u_snoop.stage[0]`` through the next-state
logic, the spare (0.44 ns) and the buffer (0.61 ns) to the register at
5.28 ns, against 9.30 ns required. The worst hold path starts at
``invalidate``.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - l1d_metal
     - l1d_eco_metal
   * - metal change (``make LEVEL-changes``)
     - pass, 5 reconnected, 5 rewired
     - pass, 5 reconnected, 5 rewired
   * - clock wires against the start (``make LEVEL-clock-wires``)
     - pass, 1,247 clock nets, 44,655 segments equal
     - pass, 1,247 clock nets, 44,655 segments equal
   * - proof against the patched RTL (``make metal-equivalence``,
       ``make eco-metal-equivalence``)
     - pass, 19,893 of 19,893 cones, 5,834 registers, 944 of 945 spares left
       out (63 flip-flops), 1 in use; RTL as a whole proved
     - pass, the same figures
   * - scan shift (``make LEVEL-scan-shift``)
     - pass, 8 chains
     - pass, 8 chains
   * - four-state run of the patched bench (``make LEVEL-xcheck``)
     - pass
     - pass

The proof of the metal levels takes no cut point, because the patched
synthesis names its gates apart from the routed netlist's. The largest cone
(1,578 cells) was proved whole.

Sign-off
--------

``signoff run signoff/l1d_metal.toml`` passed every check but ``record``, which
had no row for the new level yet; the figures were then recorded with
``--record``. ``signoff run signoff/l1d_eco_metal.toml --record`` passed::

   PASS  frozen       9 of 9 items passed, 229 s
   PASS  mutants      2 of 2 items passed, 556 s
   figures: ... synth_cells=28549 ... power_mw=26.589 period_ns=8.7 setup_slack_ns=0.043451 hold_slack_ns=0.062039 ...
   SIGNOFF PASS l1d_eco_metal: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - l1d_metal
     - l1d_eco_metal
   * - setup, func, slow
     - +0.870 ns (as ``l1d``)
     - +0.043 ns (``l1d_eco`` +0.048 ns)
   * - hold, worst corner
     - +0.100 ns
     - +0.062 ns
   * - power on the workload
     - 26.59 mW
     - 26.59 mW
   * - IR drop, VDD and VSS
     - 0.17%, 0.14%
     - 0.17%, 0.14%
   * - clock sinks against the start
     - 0 of 5,820 over 10 ps, largest +0.3 ps
     - 0 of 5,820 over 10 ps, largest +0.5 ps
   * - coverage, lines and branches (patched bench)
     - 99.2%, 98.9%
     - 99.2%, 98.9%
   * - mutants of the patched draw, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20

The patched RTL's draw differs from the frozen RTL's, since the files differ.
Its two survivors are the slot address without a reset and fill entry 2's
error bit cleared while the entry is free, where nothing reads it. No port can
see either (``runs/mutants.rst``, "Metal level draw").
