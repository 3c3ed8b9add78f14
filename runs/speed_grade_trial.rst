130 MHz trial on the ECO layout
===============================

Before the 130 MHz level was laid out, the routed layout of the ECO revision
of release 1.3 (``build/l1d_eco/6_final.def``, the ACE pins moved) was timed
at 7.69 ns with the level's budgets: 3.85 ns on the core-side ports and
4.20 ns on AXI4 and ACE (``constraints/l1d_130_func.sdc``). The sign-off's
slack check ran on a private copy of ``signoff/l1d_eco.toml`` that includes
``signoff/l1d_130.limits.toml`` and names the new constraints, and
``scripts/timing_classes.tcl`` then sorted the paths by class on the
sign-off's extraction, one corner a session::

   FAIL  slack        35 of 36 items passed, 96 s
     fail setup/func/slow_1p08V_125C: -0.41219 ns (at least 0), ace_cdready to u_snoop.ace_acready$_DFF_PN0_/D; 187 of 12559 endpoints miss, by 19.07 ns in all
   figures: period_ns=7.69 setup_slack_ns=-0.41219 hold_slack_ns=0.062059

Hold did not move (+0.062 ns at fast, all classes positive). A path can fall in
two classes (an input into a clock gate's enable is counted under both).

Setup at slow by class
----------------------

=====================================  ===========  ======  ============================================================
class                                  worst (ns)   misses  worst path and its cause
=====================================  ===========  ======  ============================================================
AXI4 and ACE inputs                    -0.412       167     ``ace_cdready`` to ``u_snoop`` (CD buffer, acready): the
                                                            ACE pins stand 600 um east of their registers, which sat
                                                            midway between the two pin positions
gating enables                         -0.300       10      ``axi_rvalid`` to a fill-data clock gate: 0.91 ns in one
                                                            ``o21ai_1`` driving 0.070 pF, 1.06 ns of slew at GATE
core-side input ``st_req_valid``       -0.378       8       into the store head register: long wire from the pin
snoop physical-tag read and compare    -0.140       3       ``u_ptag/A_DOUT[6]`` to ``u_snoop.read_data``: 5.58 ns
(S3)                                                        clock to output, 1.62 ns of compare and merge, and the
                                                            macro clock 0.10 ns later than the register's
fill physical-tag search               -0.065       4       ``u_ptag`` to ``u_fill_buffer.found_state``, same read
data macro read                        -0.048       3       ``u_data_way0_even/A_DOUT[52]`` to its read-bank
                                                            register: 6.79 ns clock to output, a ``buf_1`` that
                                                            repair put on the 47 fF wire to the register (0.32 ns),
                                                            and no lead (macro 1.417 ns, register 1.423 ns)
S2 colour-0 compare                    -0.041       1       ``u_ptag/A_DOUT[6]`` to ``u_snoop.dirty0[0]``
C3                                     -0.004       1       ``u_array_ctrl.bank_source`` to ``rsp_data``: an
                                                            ``a22oi_1`` (1.16 ns) and a ``buf_1`` (1.04 ns) on
                                                            long nets
virtual-tag compare                    +0.004       0       ``u_vtag1/A_DOUT[38]`` to ``c3_writable``, no lead
forwarding                             +0.697       0       store head address to ``reserve_ok``
outputs                                +0.364       0
=====================================  ===========  ======  ============================================================

Reading of the paths
--------------------

Every macro path starts from a clock pin that arrives with the registers or
later (leads of -0.10 to +0.01 ns), where the budget of doc/plan.rst counts
0.2 ns of lead. The tree builder balances the macro clock pins with the
registers, so the lead has to be made after the tree, per macro.

The data read keeps little beside the lead: the register 47 fF away needed a
buffer for the DOUT pin's 64 fF limit less the repair's margin, which cost
0.32 ns. Registers beside their pins need no buffer.

The snoop's S3 path, physical-tag read, 27-bit compare and race-tracker merge
in one cycle, misses by 0.14 ns with the macro clock late by 0.10 ns. A full
0.2 ns lead would leave it about +0.16 ns on this layout, less than the
0.25 ns setup margin that the layout repair keeps for its wire estimates, and
the physical-tag macro is not among the macros whose lead the plan holds. The
split of the snoop lookup (doc/plan.rst, "Speed grade 130 MHz") is therefore
taken, and it is the only change to the function.

The port and gating misses come from this layout's register places and
drivers, which a layout at 7.69 ns with the port registers beside the moved
pins sets afresh.

Not run: hold and setup of the scan shift mode were not judged at 7.69 ns,
because shift keeps its 40 ns period.
