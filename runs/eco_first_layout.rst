First ECO layout
================

The ECO revision was built with ``make eco`` (scripts of bea22ca) on the release
layout of d23a296 (``release.rst``) and timed with
``signoff run signoff/l1d_eco.toml --only slack,electrical``, then
``--only frozen``. The run took 47 s to GDS.

Pin move
--------

The stage ``eco_pins`` placed the 115 ACE pins 600 um east, on the tracks and
layers that ``constraints/l1d_eco_pins.txt`` gives them, and moved their 109 port
buffers as far. The port registers stand midway between both pin positions, but
the first gate behind ``ace_cdready`` (``_29648_``, at x = 1,257 um) was placed
beside the old pins, so its input buffer now drives 600 um of wire. After the
route of the moved nets, at the final budgets::

   4.75    6.33 ^ input external delay
   0.00    0.04    0.01    6.34 ^ ace_cdready (in)
   0.10    0.60    0.51    6.85 ^ input10180/X (sg13g2_buf_1)
   ...
   0.16    0.52    0.63    8.40 ^ _43239_/X (sg13g2_and2_2)
   ...
   0.18    0.56    0.53    9.72 ^ rebuffer4867/X (sg13g2_buf_2)
                   0.04    9.77 ^ u_snoop.ace_acready$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
   -0.40   slack (VIOLATED)

The same path ends on an 860 um net from ``rebuffer4867``, a ``sg13g2_buf_2`` in
the middle of the die, to the port register, which the base met. The base's own
miss at the final budgets stayed as it was: ``axi_rvalid`` into the
enable of ``u_fill_buffer.g_entry[0].g_dword[2].u_gate``, -0.05 ns, behind a
``sg13g2_buf_2`` and a ``sg13g2_buf_1`` on long nets and a ``sg13g2_nand2_1``
between them with 0.35 ns of slew.

Repair
------

One round of ``eco_repair`` found 61 endpoints under the setup margin of 0.15 ns
and resized 13 cells, all upward, and added none: the ACE input buffers
``input10179`` and ``input10180`` and ``rebuffer4867`` on the snoop path, the
NAND gate ``_29555_`` and the weak ``load_slew13724`` on the fill-data enables, and
eight gates of the R-beat and snoop decode. No hold repair was needed. The second
round read setup +0.16 ns on the ECO's extraction and stopped.

.. list-table:: Sign-off, worst slack in ns
   :header-rows: 1

   * - Check
     - Release layout, final budgets
     - ECO layout
   * - setup, func, slow
     - -0.057
     - +0.188 (``axi_rid[1]`` to ``g_entry[2].g_dword[1].u_gate`` enable)
   * - setup, func, typ and fast
     - not recorded
     - +1.585, +2.362
   * - hold, func, slow, typ and fast
     - fast +0.100
     - +0.329, +0.187, +0.100
   * - setup, shift, slow, typ and fast
     - not recorded
     - +17.12, +18.13, +18.70
   * - hold, shift, slow, typ and fast
     - not recorded
     - +0.329, +0.187, +0.100
   * - electrical
     - not run
     - 19 of 19 items pass

Changes and checks
------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - frozen (sign-off): clock_tree, logic, ports, pin_order, outline
     - pass; 0 cells added, 0 removed, 13 resized, 113 moved, 250 nets rerouted
   * - disturbance (``check_disturbance.py``)
     - 120 of 39,506 instances (0.30%): 13 resized, 107 moved; 115 pins moved
   * - router
     - 0 violations from ``drt::check_drc``, 0 antenna nets; 8 antenna faults on
       the moved nets were cured by bridges during their route
   * - pin order, ECO file
     - pass, 849 pins
   * - floorplan
     - pass, 14 checks
   * - clock tree, on the sign-off's extraction
     - pass; clk insertion 1.714 ns at slow and 0.765 at fast, skew 0.319 and
       0.154, as on the release layout; the 23,024 sink arrivals of both modes and
       corners are within 6.7 ps of the release layout's
   * - scan shift, the base's chains
     - pass, 8 chains
   * - four-state run of test=xcheck on the ECO's routed netlist
     - pass
   * - area
     - 1,540,846 um2, 39 um2 over the release layout

The sign-off's frozen count takes a resized cell that the legalizer moved as both;
the disturbance check counts each instance once.

On the rebuilt base
-------------------

The base was then rebuilt after e41f71a, and ``make eco`` ran unchanged on it in
23 s. There the worst path at the final budgets was already an ACE one,
``ace_acvalid`` to ``u_snoop.ace_acready``, at -0.08 ns; after the pin move
``ace_cdready`` to the same register read -0.53 ns. One round resized 12 cells,
among them ``rebuffer3328``, the ``sg13g2_buf_2`` of the AXI4 path in
``final_budget_trial.rst``, and ``input10180``.

.. list-table:: ECO layout on the rebuilt base, sign-off
   :header-rows: 1

   * - Check
     - Result
   * - setup, func, slow, typ and fast
     - +0.230 (``st_req_valid`` to ``u_store_buffer.head_vaddr[22]``), +1.642, +2.389
   * - hold, func and shift, slow, typ and fast
     - +0.329, +0.188, +0.099
   * - electrical, frozen
     - pass; 0 cells added, 0 removed, 12 resized, 112 moved, 245 nets rerouted
   * - disturbance
     - 119 of 39,321 instances (0.30%): 12 resized, 107 moved
   * - router
     - 0 violations, 0 antenna nets
   * - pin order, floorplan, scan shift, four-state run
     - pass
   * - clock tree
     - pass; clk insertion 1.707 and 0.783 ns, skew 0.311 and 0.169 ns, as on the
       base; 23,024 sink arrivals within 5.2 ps of the base's

Not run
-------

The whole sign-off of the ECO (equivalence, gate simulation, crossings, DRC and LVS
decks, IR drop and the rest) was not run on either layout. ``make signoff``
rebuilds the base and then the ECO from it.
