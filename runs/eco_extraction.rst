Extraction for the ECO repair
=============================

The ECO repairs timing on the base's routed wires, so its repair must read those
wires as the sign-off does. It was first timed at the final budgets with the flow's
own extraction (the RCX rules after the platform's RC script, as in the finish
stage), on a base layout built before the outline change of c9a77ca, and compared
with the parasitics that ``signoff run`` extracted from the same layout.

The same path was worst in both, an AXI4 input into a fill-entry state register::

   flow extraction:     axi_rvalid to u_fill_buffer.entry_state[9]$_DFFE_PN0P_/D   slack  0.002
   sign-off parasitics: axi_rvalid to u_fill_buffer.entry_state[9]$_DFFE_PN0P_/D   slack -0.158

Compared net by net, the sign-off's SPEF has about 1.10 times the flow's wire
capacitance at the slow corner (its own values times the capacitance unit of
1.12 pF that it writes, 0.88 pF at the fast corner) and 3.4 times its resistance
(median over 1,828 nets, from 1.3 to 7.7). The resistance is the vias: the
platform's RC script gives Via1 to Via4 2 ohms each, where the technology LEF gives
20 ohms a cut, and the sign-off takes the LEF's.

The ECO stages therefore extract with each cut layer's resistance from the
technology LEF, and write one SPEF a corner whose capacitance unit is scaled by
``ECO_CORNER_CAP`` (1.12 at slow, 0.88 at fast). The via resistances are set back
after the extraction, so the repair's estimates for new wires stay the flow's.

.. list-table:: Worst setup at slow, final budgets, in ns
   :header-rows: 1

   * - Layout
     - Flow extraction
     - ECO extraction
     - Sign-off
   * - base built before c9a77ca
     - +0.002
     - -0.182
     - -0.158
   * - release layout of d23a296
     - not run
     - -0.050
     - -0.057 (``final_budget_trial.rst``)

The ECO's extraction reads up to 25 ps worse than the sign-off's, which leaves the
repair on the safe side. Hold at the fast corner agreed within 10 ps on both
layouts.
