Balmhorn-L1D integration notes
==============================

Balmhorn-L1D (``l1d``) is the level-one data cache of one core, and the
controller has one instance per core. Each instance is a hard block with seven
SRAM macros. Its wide pins face the core and the interconnect on the south
edge, and its ring and scan pins sit on the west edge near the south. The
ports, their handshakes and every ordering rule are given in the Balmhorn-L1D
interface document, and the floorplan, clocks and budgets in the Balmhorn-L1D
specification. This note lists what you must do at the top level for the block
to keep those rules.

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

The block sends a new AR for a line only after any write of the same line that
it holds has had its B response, so the interconnect needs no further ordering
between one block's reads and writes.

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

Software
--------

The cache is virtually tagged, and store forwarding compares virtual
addresses. Software that reaches the same bytes through two mappings must wait
for ``st_idle`` to be seen high between a store through one mapping and an
access through the other. A read-only mapping is reported through
``mmu_rsp_writable``, and a store through it is dropped with an error report.

The register ring's settings reach the cache some time after an update, within
the bound that the interface document gives. Software that relies on a new way
lock or enable must wait that long after the update.

Port timing reference
---------------------

Input and output delays at every port of the block count from the mean
arrival of ``clk`` at the block's own registers, not from the ``clk`` pin. The
top level must align its own clock so that its registers on the far side of
each port see the edge at that mean. The block's insertion delay then does
not come off the budgets at either level. The budgets of the base and ECO
revisions are in the specification's timing section.

Power
-----

The block's supply pins are its TopMetal2 stripes. Its static IR drop limit
of 3% per rail is the block's own share. The top-level grid's drop adds to it,
so the chip's total budget must leave that share to the block.

Pins and revisions
------------------

Two revisions are delivered. The base revision is signed off at the base port
budgets. The ECO revision is signed off at the final budgets, with the ACE
pins moved 600 um east along the south edge in the same order, and with the
same clock tree cell for cell. The pin-order file of each revision lists every
pin with its edge, layer and position.

Hand-off views
--------------

Each view is built by ``make`` from the repository, for both revisions. None
is kept in the repository. The files below are those of the base revision,
under ``build/l1d/``.

=====================  =============================  ===============  ====================================
view                   file                           make target      contents
=====================  =============================  ===============  ====================================
GDS                    ``6_final.gds``                ``gds``          the layout with the SRAM and cell
                                                                       layouts merged
LEF                    ``views/l1d.lef``              ``views``        the abstract, with pins and
                                                                       blockages
Liberty                ``views/l1d_slow.lib``,        ``views``        timing model at each corner
                       ``l1d_typ.lib``,
                       ``l1d_fast.lib``
netlist                ``6_final.v``                  ``final``        the routed netlist with the scan
                                                                       chains stitched
SPEF                   one file for each corner       ``views``        extracted parasitics
SDC                    ``views/l1d.sdc``              ``views``        the constraints of ``func`` and
                                                                       ``shift``
pin-order file         ``constraints/l1d_pins.txt``   none             every pin in order along its edge,
                                                                       with its layer
=====================  =============================  ===============  ====================================

Every view is still to be delivered. The Liberty views are written from
constraints without the driving cells of the ports, so that the top's own
drivers are not counted twice. The pin-order file is the source that the
floorplan places the pins from. For the ECO revision the ACE stretch moves
600 um east.
