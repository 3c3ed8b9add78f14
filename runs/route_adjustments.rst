Global-route layer adjustments
==============================

Global routing keeps part of each layer free for the detailed router: 0.65 of
Metal2, 0.5 of Metal3 and 0.15 of Metal4 and Metal5 (``ROUTING_ADJUSTMENTS`` in
``flow/settings.mk``). On the working-tree RTL of 23:10 these left about 1,100
gcell edges over their adjusted capacity, by up to 12 tracks::

   [INFO GRT-9010] 1099 gcell edges exceed the adjusted capacity by ... tracks; all have free tracks.

No edge was over its real capacity, and detailed routing ended with no
violation. One trial with smaller adjustments (0.5, 0.35 and 0.1 above) was run
on the same placement in ``build/flow-route/l1d``, to see whether the overflow
came from the adjustments or from the placement:

.. list-table::
   :header-rows: 1

   * - Adjustments (Metal2, Metal3, above)
     - Edges over adjusted capacity
     - Worst edge (tracks)
     - Detailed route
   * - 0.65, 0.5, 0.15
     - 1,099
     - 12
     - 0 violations, 1 min 10 s
   * - 0.5, 0.35, 0.1
     - 323
     - 8
     - 0 violations, 1 min 46 s

With the smaller adjustments the spine between the data pairs' channels cleared,
and what was left stood at the mouth of the west data channel, where its buses
enter from the spine, and in the 50 um strip west of the west stack. The
adjustments were kept, since the router closes with them and the remaining hot
spot is a matter of placement density at that mouth. You can draw the map of any
run with ``make route-pictures`` (``reports/congestion.png``).
