Tie cells shared at the SRAMs
=============================

The SRAMs' BIST inputs and A_DLY are held by tie cells that synthesis left as two
cells with about 1,000 loads. The floorplan gives each load its own tie, so that
placement never buffers a constant, and this made about 1,000 tie cells, against the
plan's 121. Repair after placement then splits any tie that serves several pins::

   [INFO RSZ-9912] Tie cells held too many pins or too much wire: added 850, moved 0, removed 0 buffers behind them.

The floorplan now lets up to eight neighbouring pins along one SRAM edge share a tie
(eight is the library's fanout limit) and marks the shared nets dont_touch, so that
the repair keeps them. Placement puts each tie beside its pins. On the partial RTL
(commit adbfd23, own synthesis, seed 1):

.. list-table::
   :header-rows: 1

   * - Run
     - Tie cells placed
     - Cells placed
     - Cell area (um2)
     - Utilization
   * - One tie for each pin
     - 1,005
     - 36,495
     - 622,909
     - 52.1%
   * - Shared ties
     - 155
     - 35,293
     - 613,182
     - 51.8%

Slack moved with the placement seed by more than the change itself, so it is not
compared here. Whether the shared nets pass the antenna rules is left to the routed
layout's checks.
