Balmhorn-L1D integration notes
==============================

Balmhorn-L1D (``l1d``) is the level-one data cache of one core, and the
controller has one instance per core. Each instance is a hard block with seven
SRAM macros, ten in the 32 KB derivative. Its wide pins face the core and the interconnect on the south
edge, and its ring and scan pins sit on the west edge near the south. The
ports, their handshakes and every ordering rule are given in the Balmhorn-L1D
interface document, and the floorplan, clocks and budgets in the Balmhorn-L1D
specification. This note gives what you need to place, supply, clock, route
and test the block at the top level, and what you must do for it to keep
those rules.

Two levels are handed to the top level, ``l1d_metal`` at the base port budgets
and ``l1d_eco_metal`` at the final budgets, with the ACE pins moved 600 um east
along the south edge in the same order. Both carry the metal-only change of the
snoop-hit counter (see "Metal-only change" below) on the layouts of the base
revision ``l1d`` and the ECO revision ``l1d_eco``, which stay buildable as the
reference of the base layers. All four have the same outline, supply pins and
clock tree cell for cell, and every pin but ACE stands in the same place.

A third level, ``l1d_130``, is the 130 MHz speed grade for the faster part of
the controller: the same function with one more snoop stage, laid out afresh
at 7.69 ns in the same outline with the ECO revision's pins. "130 MHz speed
grade" below gives what its views change and what they keep.

A fourth level, ``l1d_dual``, serves the dual-core controller, where each
core's cache has a slot of its own between the core to the west and the
crossbar to the south. It has the function of ``l1d_metal`` and
``l1d_eco_metal`` at the final budgets, in its own outline with its own pins.
"Dual-core derivative" below gives its outline, pins and what its views
change.

A fifth level, ``l1d_eco_readonce``, is the next full mask set of the 115 MHz
quad-core part. It is ``l1d_eco_metal`` with one change of function at the ACE
port, a ReadOnce snoop that keeps the line it hits, made on all layers of that
level's routed database with the same pins, budgets and clock tree. "ReadOnce
keeps the line" below gives what changes and how you pick it.

A sixth level, ``l1d_32k``, serves a larger quad-core part with 32 KB of data
cache for each core: the function of ``l1d_eco_readonce`` with twice the sets,
ten SRAM macros, laid out from synthesis in its own outline with its own pins
at the final budgets. "32 KB derivative" below gives its outline, pins,
supply and views.

Outline and pins
----------------

The block is a rectangle of 2,179.20 by 1,372.14 um (2.990 mm2). The abstract's
origin is the die's south-west corner. Standard cells stand 10.08 um or more
inside the west and east edges and 11.34 um or more inside the south and north
edges, and only pins and supply stripes reach the edge itself.

Every pin is a rectangle on a routing track at the edge, 0.20 by 0.72 um on
the south edge and 0.72 by 0.20 um on the west edge. The positions below are
pin centres along the edge, from the south-west corner.

=========================================  =====  ======  ================  ======================  ======================
group                                      pins   edge    layers            base (um)               ECO (um)
=========================================  =====  ======  ================  ======================  ======================
``ld0_``                                   116    south   Metal2, Metal4    39.84 to 213.60         same
``ld1_``                                   116    south   Metal2, Metal4    215.04 to 388.80        same
``st_``                                    150    south   Metal2, Metal4    390.24 to 615.36        same
``mmu_``                                   54     south   Metal2, Metal4    616.80 to 696.96        same
``clk``                                    1      south   Metal2            698.40                  same
``rst_n``                                  1      south   Metal4            699.84                  same
``axi_``                                   271    south   Metal2, Metal4    730.08 to 1,140.00      same
``ace_``                                   115    south   Metal2, Metal4    1,179.84 to 1,355.04    1,779.84 to 1,955.04
``ring_`` (with ``ring_clk``,              7      west    Metal3            39.90 to 62.58          same
``ring_rst_n``)
``scan_``                                  18     west    Metal3            66.36 to 130.20         same
=========================================  =====  ======  ================  ======================  ======================

The pin-order file of each revision lists every signal pin in order along its
edge: ``constraints/l1d_pins.txt`` for the base and
``constraints/l1d_eco_pins.txt`` for the ECO. A ``stretch`` line opens a run
of pins with the edge and the first and last pin centre. The ports below it
are spread evenly over the run in the order given, taking the edge's layers in
turn, and a bus runs from bit 0 upward. The two files differ only in the ACE
stretch, 1,180 to 1,355 um in the base and 1,780 to 1,955 um in the ECO. The
abstract and the DEF of each revision give the exact shapes. If your floorplan
must serve both revisions, leave the interconnect's ACE wiring room for both
positions, because the stretch between them (1,355 to 1,780 um) holds no pin
in either.

Routing over the block and keep-outs
------------------------------------

Nothing may be routed over the block. It routes signals on Metal2 to Metal5,
and its supply grid uses Metal1, TopMetal1 and TopMetal2, so the abstract
obstructs every layer from Metal1 to TopMetal2 over the whole outline. Your
wires must go around it.

The block needs no halo of its own inside your floorplan, because its cells
stay 10 um or more from its edge. Its pins and supply stripes do reach the
edge, so your own shapes on Metal2 to Metal4 and TopMetal2 must keep the
layer's spacing from the edge, apart from the wires and stripes that join the
block. The 770 wide pins leave the south edge about 1.5 um apart on Metal2 and
Metal4, so you should keep the band south of the edge free of macros and of
blockages on those layers wherever the core and the interconnect wire to them.

Supply
------

The block's supply pins are its TopMetal2 stripes, and it has no power ring.
Each stripe is 5 um wide and runs the full width of the block, from the west
edge to the east edge. Each rail has a stripe every 100 um, and the two rails
alternate 50 um apart.

=====  =======  ==============================  ==========================
rail   stripes  first stripe (um from south)    pitch
=====  =======  ==============================  ==========================
VDD    14       33.84 to 38.84                  100 um, the last at 1,333.84
VSS    13       83.84 to 88.84                  100 um, the last at 1,283.84
=====  =======  ==============================  ==========================

Because the abstract also obstructs TopMetal1 and TopMetal2, you must join
every stripe at both short edges, west and east, with a TopMetal2 stripe of
your own in line with it.

The static IR drop limit is 3% per rail, 36 mV of the typical 1.20 V, and it
is shared between the levels, since their drops add. Sign-off's ``ir`` check
feeds each stripe at its west and east ends only, as your grid will. On the
workload (26.58 mW at the typical corner) the block's own drop is 0.17%
(2.05 mV) on VDD and 0.14% (1.69 mV) on VSS. These come from sign-off's
``power`` and ``ir`` checks on the base layout of release 1.3, whose
TopMetal1 stripes are 2.2 um wide. Your grid's drop up to the block's west and
east edges must therefore stay within 2.83% (33.9 mV) on VDD and 2.86%
(34.3 mV) on VSS.

A stripe fed at one end only carries its whole current along its full length,
so its own drop is four times that of a stripe fed at both ends. As an
estimate, from TopMetal2's 0.0145 ohm per square and the workload's 21.6 mA
spread evenly over the stripes of each rail, a stripe adds about 0.1% at its
middle when fed at both ends and about 0.4% at its far end when fed at one.
Fed at one end, the block would then drop about 0.5% on VDD and 0.45% on VSS,
and leave about 2.5% to your grid.

Clocks and port timing
----------------------

The block has two clocks: ``clk`` at 8.70 ns and ``ring_clk`` at 40 ns,
asynchronous to each other in function. Both run at 40 ns from one tester edge
in scan shift.

Input and output delays at every port count from the mean arrival of ``clk``
at the block's own registers, not from the ``clk`` pin (``ring_clk`` for the
ring's ports). The budgets of the base and ECO revisions are in the
specification's timing section: 3.5 ns on the core side and on AXI4 and ACE in
the base, and 4.35 ns on the core side and 4.75 ns on AXI4 and ACE in the ECO,
each on inputs and outputs.

The table gives the block's insertion delay at its port registers, the
registers that a port reaches or that drive a port (2,771 of the 5,700
``clk`` registers and 45 of the 119 ``ring_clk`` registers). Each arrival is
the middle of its early and late times after the clock pin, with sign-off's 5%
derates, as the budgets count it. The mean over every register is the budgets'
reference. It lies 4 ps below the port registers' mean for ``clk`` at slow and
1 to 2 ps at typical and fast, and equals it for ``ring_clk``.
The clock tree is the same at all four levels, and the arrivals are the same
to the picosecond. The ``clk`` tree of release 1.3 is about 0.24 ns earlier
than that of release 1.2 (1.283 ns against 1.521 ns at slow), because the base
layout was placed and its tree built again with the spare cells.

========  ==========  ===========  ===========  ===========  ===========  ===================
corner    clock       mean, base   mean, ECO    least (ns)   most (ns)    mean, all registers
                      (ns)         (ns)                                   (ns)
========  ==========  ===========  ===========  ===========  ===========  ===================
slow      clk         1.287        1.286        1.194        1.342        1.283
typical   clk         0.824        0.824        0.757        0.861        0.822
fast      clk         0.558        0.558        0.516        0.594        0.557
slow      ring_clk    0.340        0.340        0.335        0.343        0.340
typical   ring_clk    0.221        0.221        0.218        0.223        0.221
fast      ring_clk    0.157        0.157        0.155        0.158        0.157
========  ==========  ===========  ===========  ===========  ===========  ===================

The figures were measured by the Liberty check of ``make handoff-check``
(``scripts/check_liberty.py``) on views written by ``flow/views.tcl`` from the
base and ECO layouts of release 1.3, with the views' own SPEF at each
corner. The metal levels give the same figures as their starts. Measure them
again if a layout is rebuilt.

Your tree must deliver the edge to your registers on the far side of each
port at the block's mean, that is the insertion delay above later than at the
block's ``clk`` pin. The block's insertion delay then comes off neither
level's budget. If you clock those registers at the same time as the block's
pin instead, every budget moves by the mean insertion delay (1.283 ns at slow,
0.557 ns at fast):

- Inputs gain that much setup time and lose that much hold time. Launched at
  the block's pin time, their data reach the port registers 0.557 ns
  earlier at fast than the budgets allow, which you must cover with delay.
- Outputs lose that much setup time, so your share of an output path falls
  from the budget to the budget less 1.283 ns at slow, 2.22 ns of the base
  revision's 3.5 ns. They gain the same on hold.

The timing models count from the ``clk`` pin and include the block's
insertion delay, so a top level timed with them shows the effect of its own
alignment. Each model also gives the tree's insertion delay as the
``max_clock_tree_path`` and ``min_clock_tree_path`` arcs of its clock pins, for
your tree builder. The models' setup and hold arcs already include the block's
5% on-chip variation, and their clock-to-output arcs include none. Apply your
5% cell delay derate to the block as to any cell, which covers the
clock-to-output arcs, and set no check derate on it.

Hand-off views
--------------

Each revision's views are built by ``make`` from the repository, one corner
per session, from the functional constraints without their driving cells, so
that your own drivers are not counted twice. None is kept in the repository.
``make handoff`` builds all eight levels, ``make handoff-LEVEL`` one of them
(``l1d``, ``l1d_eco``, ``l1d_metal``, ``l1d_eco_metal``, ``l1d_130``,
``l1d_dual``, ``l1d_eco_readonce``, ``l1d_32k``), into ``build/handoff/LEVEL/``. A metal
level and ``l1d_eco_readonce`` take their start's constraints and pin-order
file, ``l1d_130`` its own constraints and the ECO
revision's pin-order file, and ``l1d_dual`` and ``l1d_32k`` their own
constraints and pin-order files (``l1d_dual_pins.txt``, ``l1d_32k_pins.txt``).

.. list-table::
   :header-rows: 1

   * - view
     - file
     - contents
   * - routed layout
     - ``l1d.odb``, ``l1d.def``
     - the routed database of the layout flow, and the same layout in DEF
   * - GDS
     - ``l1d.gds``
     - the layout with the SRAM and cell layouts merged
   * - LEF
     - ``l1d.lef``
     - the abstract: size, pins, and the obstruction of Metal1 to TopMetal2
   * - Liberty
     - ``l1d_slow.lib``, ``l1d_typ.lib``, ``l1d_fast.lib``
     - timing model of ``func`` at each corner
   * - netlist
     - ``l1d.v``, ``l1d_pg.v``
     - the routed netlist with the scan chains stitched, without and with supply pins
   * - SPEF
     - ``l1d_slow.spef``, ``l1d_typ.spef``, ``l1d_fast.spef``
     - extracted parasitics, with the capacitance scaled to sign-off's corners (1.12, 1 and 0.88)
   * - SDC
     - ``l1d_func.sdc``, ``l1d_shift.sdc``
     - the constraints of each mode as sign-off reads them, with the revision's budgets, flattened
   * - pin-order file
     - ``l1d_pins.txt`` or ``l1d_eco_pins.txt``
     - every pin in order along its edge, with its layer
   * - manifest
     - ``manifest.txt``
     - every file above with its SHA-256 and the commit that the views were built from

``make handoff-check`` (``handoff-check-LEVEL``) checks each level's views
against its layout. ``scripts/check_liberty.py``
times, on the routed netlist with the view's SPEF and SDC, the worst setup and
hold input and the latest and earliest output of every interface (load pipes,
store, MMU, AXI4, ACE, ring and scan) at each corner, and compares them with
the model's arcs. ``scripts/check_abstract.py`` compares every pin of the
abstract with the routed DEF and checks the obstruction on every layer that
the layout uses.

.. list-table::
   :header-rows: 1

   * - Check
     - ``l1d``, ``l1d_metal``
     - ``l1d_eco``, ``l1d_eco_metal``
   * - Liberty, 312 arcs at three corners
     - pass, largest difference 6.9 ps
     - pass, largest difference 6.9 ps
   * - abstract against the DEF
     - pass, 851 pins, Metal1 to TopMetal2 obstructed
     - pass, 851 pins, ACE at 1,779.84 to 1,955.04 um

These checks were run on views written from the layouts of release 1.3, the
same views that gave the insertion delays above. Each output table is read at
your load plus the output pin's own capacitance, which the model gives and
your timer adds to the net. The ``ring_out`` output buffer now stands in the
ring's fence, 11 um from its pin (about 90 um away in release 1.2). The check
fails above 50 ps, half the worst hold slack that the base keeps at sign-off.
It compares only arcs from the clock that a port's own delays name:
``scan_out[7]``, behind the ring's registers at the end of chain 7, also has
``ring_clk`` arcs, which the functional mode does not time against ``clk``.

130 MHz speed grade
-------------------

``l1d_130`` serves a part whose cores and interconnect run at 130 MHz
(7.69 ns). It takes the same cluster slot as ``l1d_eco_metal``, and has its
function, the snoop-hit counter's change included, with one difference at the
ACE port: the snoop's lookup takes one more stage, so without contention CR
comes 6 cycles after the AC transfer and the first CD beat 9 cycles after it,
one cycle later than in the other levels (interface document, snoop channel).
The interconnect's ordering rules below are unchanged.

What its views keep:

- The outline, the supply stripes, and every pin with its layer and shape:
  the DEF's pins equal ``l1d_eco``'s, and the pin-order file is
  ``l1d_eco_pins.txt``. The abstract's shapes and obstructions equal
  ``l1d_eco``'s; only its antenna figures, the metal and gate areas behind
  each pin, are the level's own.
- The second clock, the scan chains' ports and modes and the resets.

What they change:

- The SDC (``l1d_func.sdc`` of the view, from ``constraints/l1d_130_func.sdc``):
  ``clk`` at 7.69 ns, and port budgets of 3.85 ns on the core side and
  4.20 ns on AXI4 and ACE, in and out, counted from the mean arrival of
  ``clk`` at the block's registers as before. ``ring_clk``, scan shift and the
  exceptions are as in the other levels.
- The Liberty models, written from this layout at 7.69 ns. The Liberty check
  holds their 324 arcs at three corners within 8.5 ps of the layout (bound
  50 ps).
- The insertion delay. The mean ``clk`` arrival at the block's registers is
  1.782 ns at slow, 1.159 ns at typical and 0.801 ns at fast (``ring_clk``
  0.419 ns at slow), from sign-off's figures on the layout of release 1.4,
  and the tree's skew over every clock pin is 0.522 ns at slow. The four data
  macros' clocks run 0.20 ns ahead of the registers that capture their read
  data, by design (specification, "Speed grade 130 MHz").
- Power on the workload: 30.27 mW at the typical corner, and a static drop of
  0.20% on VDD and 0.18% on VSS with the stripes fed at both ends.

Dual-core derivative
--------------------

``l1d_dual`` takes a slot with the core to its west, the crossbar to its
south and the die edge to its east. Its function, clocks, modes, scan chains'
ports and resets are those of ``l1d_eco_metal``, the counter change included,
and its port budgets are the final ones (4.35 ns on the core side, 4.75 ns on
AXI4 and ACE, in and out, counted from the mean arrival of ``clk`` at the
block's registers).

The block is a rectangle of 1,840.32 by 1,621.62 um (2.984 mm2), with the
same margins as the other levels. The seven macros stand in one column against
the east edge, so the east edge has no pin, and the core side of the block
faces west.

=========================================  =====  ======  ================  ======================
group                                      pins   edge    layers            span (um)
=========================================  =====  ======  ================  ======================
``clk``                                    1      west    Metal3            590.94
``rst_n``                                  1      west    Metal5            595.14
``ld0_``                                   116    west    Metal3, Metal5    598.92 to 771.54
``ld1_``                                   116    west    Metal3, Metal5    772.80 to 945.42
``st_``                                    150    west    Metal3, Metal5    947.10 to 1,170.54
``mmu_``                                   54     west    Metal3, Metal5    1,171.80 to 1,251.60
``ring_`` (with ``ring_clk``,              7      west    Metal3, Metal5    1,499.82 to 1,522.50
``ring_rst_n``)
``scan_``                                  18     west    Metal3, Metal5    1,526.28 to 1,590.12
``axi_``                                   271    south   Metal2, Metal4    420.00 to 825.12
``ace_``                                   115    south   Metal2, Metal4    829.92 to 1,000.80
=========================================  =====  ======  ================  ======================

West-edge pins are 0.72 by 0.20 um on Metal3 and Metal5 in turn, about 1.5 um
apart, and south-edge pins 0.20 by 0.72 um on Metal2 and Metal4. The pin-order
file is ``constraints/l1d_dual_pins.txt``, in the format described above. The
core-side pins are centred on the virtual-tag channel, so the core's load,
store and MMU wiring meets the block at y = 599 to 1,252 um. The south edge
east of x = 1,001 um and the whole east edge carry no pin.

What its views keep against ``l1d_eco_metal``:

- The function, the counter change included, and the interface document's
  timing: a load hit in 4 cycles, CR 5 cycles after the AC transfer.
- The port names, the clocks and the SDC's modes, budgets and exceptions
  (``l1d_func.sdc`` of the view, from ``constraints/l1d_dual_func.sdc``,
  which sets the same budgets as ``constraints/l1d_eco_func.sdc``).
- The supply scheme: TopMetal2 stripes across the block at a 100 um pitch,
  5 um wide, which you join at the west and east edges, VDD at y = 36.34 to
  1,536.34 um and VSS at 86.34 to 1,586.34 um (16 each).

What they change:

- The outline, every pin position and edge, and the abstract.
- The Liberty models, written from this layout. The Liberty check holds their
  324 arcs at three corners within 41.7 ps of the layout (bound 50 ps). The
  largest differences are the ring inputs' hold arcs, where the model asks
  for 27 to 42 ps more hold than the layout needs, which errs on the safe
  side.
- The insertion delay. The mean ``clk`` arrival at the block's registers is
  1.596 ns at slow, 1.030 ns at typical and 0.702 ns at fast (``ring_clk``
  0.433 ns at slow), from sign-off's figures on this layout, and the tree's
  skew over every clock pin is 0.311 ns at slow. Every SRAM's clock is at
  most 0.101 ns ahead of the registers' mean.
- Power on the workload: 26.32 mW, and a static drop of 0.19% with the
  stripes fed at both ends.
- The scan chains hold the same flip-flops in another order, 725 or 726 in
  each chain, and the spare cells stand in 54 groups (810 cells) on the same
  200 um grid.

Metal-only change
-----------------

``l1d_metal`` and ``l1d_eco_metal`` differ from ``l1d`` and ``l1d_eco`` only in
the metal and via layers. The snoop-hit counter of the register ring counts
only the hits of invalidating snoops (ReadUnique, CleanInvalid, MakeInvalid),
where ``l1d`` and ``l1d_eco`` count every snoop hit (interface document,
register ring). One spare AND2 was wired in and five nets were routed again,
on Metal1 to Metal5 and Via1 to Via4. What stays the same:

- The outline, the abstract (``l1d.lef`` is the same file), the supply
  stripes, every pin and the pin-order files.
- Every cell and filler with its place, the clock tree and every clock wire,
  and TopMetal1, TopMetal2 and their vias.
- The constraint files. The flattened SDC of a view may name another register
  as the reference pin at the mean arrival, within a picosecond of the start's.
- The timing models, which are written again from each metal level's layout.
  Their values lie within 4.5 ps of the start's, and the Liberty check holds
  them to the layout like the others.

The base layout carries 63 groups of spare cells on a 200 um grid (945 cells,
named ``spare_rRR_cCC_KIND_N``), whose flip-flops are in the scan chains. A
later change can use them in the metal layers alone (specification, "Spare
cells").

ReadOnce keeps the line
-----------------------

``l1d_eco_readonce`` is the next full mask set of the 115 MHz quad-core part.
It takes the slot, the pins and the budgets of ``l1d_eco_metal``, and changes
one rule at the ACE port: a ReadOnce snoop (``ace_acsnoop`` 4'b0000) that hits
a line keeps it. S answers 5'b01000 as before, E answers 5'b11000 and stays E,
and M answers 5'b11001 with four CD beats, without PassDirty, and stays M. The
interconnect must therefore take the data of a 5'b11001 answer for its reader
without writing memory, since the block still owes the write-back. Every other
row of the snoop table, and ReadOnce on a write-back entry or a line that is
not present, is unchanged (interface document, "ReadOnce keeps the line").
Your I/O-coherent masters gain, because the core's next store to a buffer that
they read needs no upgrade.

All masks change: the level is an ECO on all layers of ``l1d_eco_metal``'s
routed database, with new logic cells beside the snoop unit's registers and
their nets routed on Metal1 to Metal5. What stays the same:

- The outline, the supply stripes on TopMetal1 and TopMetal2 and their vias,
  every pin with its layer and shape, and the pin-order file
  (``l1d_eco_pins.txt``).
- The clock tree cell for cell and every clock wire, the second clock, the
  scan chains with their lengths, the resets and the register ring with its
  snoop-hit counter, which does not count ReadOnce.
- The constraint files and the port budgets (final: 4.35 ns on the core side,
  4.75 ns on AXI4 and ACE). The timing models and SPEF are written again from
  this level's layout.

To pick the revision, take the views of ``build/handoff/l1d_eco_readonce/``
in place of ``l1d_eco_metal``'s. The cell name (``l1d``), the abstract's pins
and the pin-order file are the same, so nothing else at the top level changes.
``l1d_metal`` keeps the base budgets and the sharing ReadOnce, and
``l1d_130`` and ``l1d_dual`` are unchanged.

32 KB derivative
----------------

``l1d_32k`` serves the 32 KB part of the quad-core controller, whose cores,
interconnect and clocks are those of the 115 MHz part. Each cache again takes
a corner of its cluster, in a larger slot. The level has the function and the
ports of ``l1d_eco_readonce``, the counter change and ReadOnce keeping the
line included, and twice the sets. It is laid out from synthesis in its own
outline, with one pin position and no ECO revision.

The block is a rectangle of 2,681.76 by 1,685.88 um (4.521 mm2), with the
same margins as the other levels. Its abstract obstructs every layer from
Metal1 to TopMetal2 over the whole outline, as theirs do, and you must route
around it. The wide pins are 0.20 by 0.72 um on the south edge, about 1.5 um
apart on Metal2 and Metal4 in turn, and the ring and scan pins are 0.72 by
0.20 um on Metal3 on the west edge near the south, in the order of the base.

=========================================  =====  ======  ================  ======================
group                                      pins   edge    layers            span (um)
=========================================  =====  ======  ================  ======================
``ld0_``                                   116    south   Metal2, Metal4    513.60 to 685.92
``ld1_``                                   116    south   Metal2, Metal4    687.36 to 860.16
``st_``                                    150    south   Metal2, Metal4    861.60 to 1,084.80
``mmu_``                                   54     south   Metal2, Metal4    1,086.72 to 1,165.92
``clk``                                    1      south   Metal2            1,167.36
``rst_n``                                  1      south   Metal4            1,168.80
``axi_``                                   271    south   Metal2, Metal4    1,199.04 to 1,607.04
``ace_``                                   115    south   Metal2, Metal4    1,636.80 to 1,808.16
``ring_`` (with ``ring_clk``,              7      west    Metal3            39.90 to 62.58
``ring_rst_n``)
``scan_``                                  18     west    Metal3            66.36 to 130.20
=========================================  =====  ======  ================  ======================

The pin-order file is ``constraints/l1d_32k_pins.txt``, in the format
described under "Outline and pins". The ACE pins sit below the east part of
the spine between the macro stacks, where the top level of this part takes
them, and they have no second position to leave room for. The south edge
east of x = 1,809 um and the north and east edges carry no pin.

The supply pins are TopMetal2 stripes, 5 um wide, across the whole width of
the block. Each rail has a stripe every 100 um, and the two rails alternate
50 um apart. You must join every stripe at its west and east ends with a
TopMetal2 stripe of your own in line with it. Sign-off's ``ir`` check feeds
each stripe at x = 2.5 and 2,679.26 um, as your grid will (the ``[power]``
table of ``signoff/l1d_32k.toml``).

=====  =======  ===============================
rail   stripes  stripe centres (um from south)
=====  =======  ===============================
VDD    17       36.34 to 1,636.34
VSS    16       86.34 to 1,586.34
=====  =======  ===============================

The clocks and modes are those of ``l1d``, and the port budgets are the final
ones at 8.70 ns: 4.35 ns on the core side and 4.75 ns on AXI4 and ACE, in and
out, counted from the mean arrival of ``clk`` at the block's registers
(``constraints/l1d_32k_func.sdc``). Align your tree with that mean as
described under "Clocks and port timing". The insertion delay of this layout,
the Liberty check's figures, power on the workload and the block's own static
drop, with the share of the 3% per rail that it leaves to your grid, are
recorded with the layout in ``runs/size_layout.rst``.

``make handoff-l1d_32k`` builds the views into ``build/handoff/l1d_32k/``,
and ``make handoff`` builds them with the other levels. They have the file
names of the table under "Hand-off views": the routed layout, GDS, LEF,
Liberty at slow, typ and fast, the netlists without and with supply pins,
SPEF at each corner, the SDC of both modes, the pin-order file
``l1d_32k_pins.txt`` and the manifest. The models take the 1024x64 data
macros from the kit's Liberty. ``make handoff-check-l1d_32k`` checks the
views against the layout, and its abstract check gave the spans above.

The cell name stays ``l1d`` at every level, so a top level takes the views of
exactly one. The 32 KB part takes those of ``l1d_32k``, and the 16 KB parts
keep their levels: ``l1d_metal``, ``l1d_eco_metal`` or ``l1d_eco_readonce``
for the 115 MHz quad-core part, ``l1d_130`` for the 130 MHz part and
``l1d_dual`` for the dual-core part. No other level's outline or pins match
this one, and its slot must be planned for it.

Nothing differs at the ports from ``l1d_eco_readonce``. The handshakes, the
snoop table, the register ring and the latencies are the same (a load hit in
4 cycles and CR 5 cycles after the AC transfer, without contention), and the
rules under "Interconnect ordering" hold unchanged. The minimum reset lengths
are unchanged. After ``rst_n`` the sweep writes both banks of a tag word in
one cycle, so it still takes 256 cycles, and the readies that it holds low
are high by the 262nd rising edge of ``clk`` as in the 16 KB parts.

Inside, the cache holds 512 sets in four page colours (VA[13:12]), where the
16 KB parts hold 256 sets in two. A physical line can be reached through one
set in each colour, but the block keeps every line in one colour, that of
the address of its last fill, and an access through another colour misses
and moves the line. Software that relied on two colours therefore sees no
difference, and the rule on ``st_idle`` under "Software" holds as before. The
interface document gives the details in its section "32 KB per core".

Scan
----

Every flip-flop is a scan flip-flop in one of eight chains, from
``scan_in[N]`` to ``scan_out[N]``. The ``ring_clk`` flip-flops end chain 7,
behind a lockup latch (sg13g2_dllrq_1, its reset tied inactive) that holds
the last ``clk`` flip-flop's data for half a cycle.

=======  ===========  ===================================================
chain    flip-flops   contents
=======  ===========  ===================================================
0 to 3   727 each     ``clk`` flip-flops
4 to 6   726 each     ``clk`` flip-flops
7        726          607 ``clk`` flip-flops, the lockup latch, then the 119
                      ``ring_clk`` flip-flops, ending at the ring's reset
                      synchronizer
=======  ===========  ===================================================

In function, ``scan_en`` and ``scan_mode`` must be held at 0. In shift both
are 1: ``scan_en`` selects the scan data, and ``scan_mode`` bypasses the reset
synchronizers, so that each reset pin reaches its registers directly.
``scan_en`` has a buffer tree of its own. Both clocks must run from the same
tester edge at 40 ns, and the tester must hold ``rst_n`` and ``ring_rst_n``
high for the whole shift, because through the bypass a reset edge would clear
the chains. The scan constraints (``l1d_shift.sdc``) assume exactly that. In
shift every port has a budget of 16 ns, and in function the scan ports have
3.48 ns.

Resets
------

``rst_n`` clears all of the block's ``clk`` state, AXI4 and ACE state included.
You must reset the interconnect's ports to this block, and the MMU's answer
logic, with the same ``rst_n``, because the block forgets every read, write,
snoop and translation in flight. The core's load and store ports must also
drop what they had outstanding. ``ring_rst_n`` resets only the register ring,
and the two resets may come in any order. The minimum length of each, and
what each does, is given in the interface document.

After ``rst_n`` is released the block sweeps its tag arrays and keeps every
ready low until the sweep ends. Nothing needs to wait for it, since the
readies hold the traffic back.

Register ring
-------------

The ring is a shift register on ``ring_clk`` between ``ring_in`` and
``ring_out``, driven by ``ring_shift``, ``ring_update`` and ``ring_capture``.
Its settings reach the cache some time after an update, within the bound that
the interface document gives. Software that relies on a new way lock or
enable must wait that long after the update. The ring's ports are timed
against ``ring_clk`` at 40% of its period.

Interconnect ordering
---------------------

The block keeps its lines coherent only if the interconnect keeps these
rules. The block's race tracker relies on each of them, and the protocol
models found each of them needed.

- The interconnect must never hold any part of a fill's R burst behind a snoop
  to this block. A snoop that meets a fill between its first R beat and its
  install waits for the install, so a held burst would hang both.
- A write whose AWVALID is up must be ordered ahead of every later access to
  the same line. No later write may overtake it, and no later read may be
  served from memory before it has landed. The block gives a snoop the data of
  such a write without PassDirty and lets the write go on, because AXI does not
  allow AWVALID to fall, and after the AW transfer it answers the snoop as a
  miss.
- A snoop that the interconnect ordered after a fill to the same line must not
  have its AC transfer before the cycle after the R transfer of that fill's
  first beat. Until then the block answers a snoop as a miss, which is correct
  only for snoops ordered ahead of the fill. In the other direction, a fill
  ordered after a snoop to the same line must not get its first R beat before
  that snoop's CR transfer.
- The interconnect must complete the block's writes (AW, W and B) without
  waiting for a snoop response of this block. A snoop can wait for an install,
  an install with a dirty victim for a free write-back entry, and that entry
  for its B response, so a B held behind the snoop response would hang both.
- The block takes no part in DVM, so the interconnect must not send it DVM
  messages (``ace_acsnoop`` 4'b1110 and 4'b1111). The block would answer them
  as snoops of the line that the payload names.

The block sends a new AR for a line only after any write of the same line that
it holds has had its B response, so the interconnect needs no further ordering
between one block's reads and writes.

Software
--------

The cache is virtually tagged, and store forwarding compares virtual
addresses. Software that reaches the same bytes through two mappings must wait
for ``st_idle`` to be seen high between a store through one mapping and an
access through the other. A read-only mapping is reported through
``mmu_rsp_writable``, and a store through it is dropped with an error report.
