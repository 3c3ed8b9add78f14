ECO repair settings
===================

Two trial rounds decided how the ECO repairs: when it reads the timing, and how
much margin its slew repair keeps. Both kept the clock tree dont_touch and used
sizing and buffering alone.

Repair on estimates after the pin move
--------------------------------------

The first script moved the ACE pins and their port buffers and repaired at once,
before routing the moved nets, on a base layout built before c9a77ca. The
resizer's estimate of the moved nets was stale: the net from ``ace_cdready`` to its
input buffer, 3 um long after the move, read 0.21 pF, and the buffer's output
0.15 pF::

   4.75    6.33 ^ input external delay
   0.21    0.29    0.15    6.48 ^ ace_cdready (in)
   0.15    0.23    0.74    7.22 ^ input9868/X (sg13g2_buf_4)
   ...
   -0.83   slack (VIOLATED)

The repair then saw 252 endpoints under its margin and resized 141 cells. With the
base's ``REPAIR_MAX_SLEW`` of 1.5 ns and 35% margin it also found 239 slew misses
(134 cells resized, 103 buffers), and hold repair padded 84 endpoints that met
their margin with 55 buffers.

The ECO now routes the moved nets first (stage ``eco_pins``) and repairs on the
extraction of that route (stage ``eco_repair``). Slew and load are held to the
cells' own limits, and hold repair (``-hold_missed_only``) mends only the endpoints
that miss ``HOLD_MARGIN``. Run again this way, the same base needed 18 resized cells
and one buffer.

Slew margin at the SRAM inputs
------------------------------

On the release layout of d23a296, the repair with the base's ``SLEW_MARGIN`` of 35%
found 9 nets over the cells' and SRAMs' limits less that margin. Two of them were
hold delay cells in front of SRAM data inputs (``rebuffer9638``, a
``sg13g2_dlygate4sd3_1``, and ``load_slew16150``, a ``sg13g2_dlygate4sd1_1``), which
it turned into ``sg13g2_buf_1``. Hold into the SRAM then fell by half:

.. list-table:: Hold at the fast corner, sign-off
   :header-rows: 1

   * - Layout
     - Worst hold (ns)
     - Endpoint
   * - release layout, final budgets
     - +0.100
     - ld1_req_asid[0] to u_load_pipe1.second_asid[0]
   * - ECO with 35% slew margin
     - +0.053
     - u_store_buffer.head_data[57] to u_data_way0_even.u_macro/A_DIN[57]
   * - ECO with 10% slew margin
     - +0.100
     - ld1_req_asid[0] to u_load_pipe1.second_asid[0]

The base flow keeps the wide margin because it repairs on estimates, ahead of the
detours of detailed routing. The ECO repairs on extracted wires, so
``ECO_SLEW_MARGIN`` and ``ECO_CAP_MARGIN`` are 10%. With them no net needed a slew
repair, the delay cells stayed, and the sign-off's electrical check passed.
