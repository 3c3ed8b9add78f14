Final budgets on the base layout
================================

The ECO revision tightens the port budgets to 4.35 ns on the core side and
4.75 ns on AXI4 and ACE. Before the clock tree of the base revision is taken as
frozen, the routed layout of the release run (d23a296, ``runs/release.rst``)
was timed at those budgets, with the pins where they are. The functional
constraints read them from ``CORE_BUDGET_NS`` and ``SYSTEM_BUDGET_NS``, and
``signoff run --only slack`` was run on a private copy of the configuration
that points at the release layout::

   CORE_BUDGET_NS=4.35 SYSTEM_BUDGET_NS=4.75 signoff run <copy> --only slack -j 4
   FAIL  slack        38 of 39 items passed, 84 s
           fail setup/func/slow_1p08V_125C: -0.057421 ns (at least 0), axi_rvalid to u_fill_buffer.g_entry[0].g_dword[2].u_gate.u_cell/GATE; 1 of 12446 endpoints miss

Hold did not move (+0.100 ns), and every output and every core-side input met
the final budgets. One endpoint misses, by 57 ps: axi_rvalid into the enable
of a fill-data clock gate. From the input at 6.37 ns the path runs through an
input buffer and five gates of the R-beat decode to the gate's enable, and
1.20 ns of its 2.57 ns are two weak drivers on long nets (a sg13g2_buf_2 of
0.57 ns and a sg13g2_buf_1 of 0.63 ns, with 0.71 ns of slew at the enable).
Resizing those two drivers recovers more than the miss, so sizing alone can
close the final budgets here, without touching the tree.

Not run: the ACE pins were not moved, so the wire that the 600 um move adds to
the ACE ports is not in these figures. The ACE port registers stand midway
between the two pin positions (x 1,480 to 1,655 um, against pins at about
1,180 to 1,355 um now and 1,780 to 1,955 um after the move), so the wire from
pin to register should stay about 300 um long, and the ACE ports had positive
slack at these budgets. The ECO
revision's own sign-off remains to be done.
