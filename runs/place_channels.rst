Channels, density and the fence at the frozen outline
=====================================================

The first detailed routing (``route-1``) left four fifths of its violations at x 100 to 200 um and y 0 to
150 um, in the channels beside the contexts and the queue manager's fence. These runs decide the floorplan of
the second pass at the frozen outline (die 349.488 x 279.720 um). All use the synthesized netlist of this pass
(93,335 cells with the macros, no RTL change), global placement at a target density of 0.50 in place of 0.60,
and ``scripts/density_map.tcl`` for the cell area against the row area in 10 um bins. The derivation of the
channel widths is in the floorplan document (channels and cell density). They ran at four threads each in
``build/exp``, and only the floorplan that was kept was run again by ``make``.

Fence or no fence
-----------------

With channels of 8, 18, 14 and 14 um, global placement ran once with the queue manager's fence and once
without it. The fence's region was infeasible at the new target:

::

   fence/3_1_global_place.log:[INFO GPL-1016] Region 'queue_manager' placement finished at iteration 372
   fence/3_1_global_place.log:[INFO GPL-1002] Placed Cell Area             7659.6825
   fence/3_1_global_place.log:[INFO GPL-1003] Available Free Area         13173.0908
   fence/3_1_global_place.log:[INFO GPL-1004] Minimum Feasible Density        0.5900 (cell_area / free_area)
   nofence/3_1_global_place.log:[INFO GPL-1004] Minimum Feasible Density        0.3800 (cell_area / free_area)

.. list-table::
   :header-rows: 1

   * - Global placement
     - WNS at SS (ps)
     - TNS at SS (ns)
     - densest 10 um bin
   * - fence (``gpl-fence-50``)
     - -752.8
     - -1,554.1
     - 0.64
   * - no fence (``gpl-nofence-50``)
     - -530.7
     - -502.1
     - 0.46

Without the fence the queue manager spreads over the south-west arm, and the egress fetch logic that reads the
dequeue context takes the loop channel. The fence is gone from the floorplan. Placed, the run without it reached
+10.7 ps (``place-nofence``), with its densest bins on the east buffer column's pin channel (0.83 and 0.81 at
x 280 um, y 110 to 130 um).

Channel widths
--------------

Two more floorplans, each through global placement, repair and legalization:

.. list-table::
   :header-rows: 1

   * - Run
     - Channels (um): rate, loop, west column, east column
     - Egress strip (um)
     - WNS at SS after global placement (ps)
     - WNS at SS placed (ps)
     - 10 um bins over 0.5 / 0.6 / 0.7 / 0.8
   * - ``place-nofence``
     - 8, 18, 14, 14
     - 26.0
     - -530.7
     - +10.7
     - 32 / 15 / 8 / 2
   * - ``place-W``
     - 8, 18, 18, 21
     - 15.0
     - -489.4
     - +12.7
     - 20 / 10 / 5 / 0
   * - ``place-F``
     - 8, 18, 18, east column mirrored (4 um gap)
     - 32.0
     - -367.0
     - +11.2
     - 21 / 6 / 4 / 1

Widening the east column's channel from 14 to 21 um took its densest bin only from 0.83 to 0.77: the cells
gather level with the macro's pins whatever the channel's width. ``place-F`` mirrors the east column so that
its pins face the egress strip. It has the fewest bins over 0.6, keeps a 32 um egress strip for the 1,240
egress pins and has no channel closed between two columns, so it is the floorplan of this pass. Its densest
bins (0.80 and 0.79) lie on the east column's pin edge at x 320 um, level with its pins at y 110 and 180 um.

.. figure:: place_channels.png
   :width: 600

   ``place-F``, placed: queue manager blue, ingress orange, egress yellow, buffer logic green. Macros grey with
   their pin edge in red.

Not checked here: routing. Global route and detailed routing of this floorplan are in the route record of this
pass.
