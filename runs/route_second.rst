Detailed routing of the second pass
===================================

Run ``route-3`` routed the global routes of ``grt-4`` (``runs/cts_second.rst``): the mirrored east column and the
channels of ``runs/place_channels.rst``, no fence, the placer's target density at 0.50, the tree of ``cts-4``, and
the global router's adjustments at 0.45 on M2, 0.35 on M3 and 0.15 on M4 to M7. The router ran in full
(``DROUTE_END_ITER`` at its default of 64) at eight threads, from ``make route`` on commit ``8ad777b``.

Global route
------------

Overflow was gone after nine of the 50 congestion passes:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              983656        390212           39.67%             0 /  0 /  0
   M3             1521507        622404           40.91%             0 /  0 /  0
   M4             1570482        439485           27.98%             0 /  0 /  0
   M5             1873340        407107           21.73%             0 /  0 /  0
   M6             1486210        320160           21.54%             0 /  0 /  0
   M7             1491321        135437            9.08%             0 /  0 /  0
   Total          8926516       2314805           25.93%             0 /  0 /  0

The resources are those left after the adjustments, so M2 and M3 show about 40% where the first pass's map at an
adjustment of 0.10 showed 26% over all layers and no sign of the trouble to come. After the global-route repair,
setup stood at -3.3 ps at SS (``u_queue_manager/u_slot_allocator.free_map[132]``) and hold at -143.1 ps at SS
on a scan input of a gated FIFO register, which the post-route ECO repairs.

Detailed route
--------------

::

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 100% with 20071 violations.
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 100% with 3381 violations.
   [INFO DRT-0195] Start 2nd optimization iteration.
       Completing 100% with 2011 violations.
   [INFO DRT-0195] Start 3rd optimization iteration.
       Completing 100% with 56 violations.
   [INFO DRT-0195] Start 4th guides tiles iteration.
       Completing 100% with 10 violations.
   [INFO DRT-0195] Start 5th guides tiles iteration.
       Completing 100% with 1 violations.
   [INFO DRT-0195] Start 6th guides tiles iteration.
       Completing 100% with 1 violations.
   [INFO DRT-0195] Start 7th stubborn tiles iteration.
       Completing 100% with 0 violations.
   [INFO DRT-0267] cpu time = 08:18:56, elapsed time = 01:07:36, memory = 14068.97 (MB), peak = 16021.16 (MB)
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.

The stage took 4,588 s (76.5 minutes) at eight threads, pin access included, and its violation report is empty,
so ``scripts/drc_map.py`` has nothing to map. The routed wire is 1.35 m long (M3 the most, 0.37 m) with 1.27 million vias.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route-1`` (first pass)
     - ``route-3``
   * - violations after the first pass
     - 88,613
     - 20,071
   * - violations after the second pass
     - 48,592
     - 3,381
   * - passes to no violation
     - not reached (stopped at 96 minutes in the third)
     - 8
   * - router time at eight threads
     - 96 minutes, stopped
     - 67.6 minutes, plus 7 minutes of pin access

The cause of the first pass's failure was local density at the macros' pin edges. The queue manager's fence held
its cells at the placer's infeasible 0.59 to 0.75, and the global router's adjustment of 0.10 hid the pin-access
demand on M2 and M3. Both are gone in this pass, together with the closed pin channel between the buffer's
columns.

Not checked here: the kit's DRC deck and LVS, which sign-off runs on the GDS of this pass.

Post-route ECO (``eco-1``, stopped)
-----------------------------------

``flow/eco.tcl`` read the routed database, extracted it and repaired on the extracted parasitics at both corners:

::

   eco: before, slow: setup -8.0 ps, hold -92.6 ps
   eco: before, fast: setup 211.3 ps, hold -106.2 ps
   eco: before, 602 electrical violations
   [INFO RSZ-0034] Found 400 slew violations.
   [INFO RSZ-0038] Inserted 625 buffers in 400 nets.
   [INFO RSZ-0032] Inserted 3808 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.
   eco: 4433 instances added, 11024 nets routed again
       Completing 80% with 39613 violations.

Hold repair reached its cap of 3% of the instances. Legalization then moved the neighbours of the new buffers
as well, so 11,024 nets lost their wires, and the router met 39,613 violations at 80% of its first pass, 30
minutes in. The run was stopped to leave the cores to sign-off, and this pass's final database was made from the
routed database without the ECO (fill, final and GDS in a clean clone of commit ``bc1a714``, since the build
folder's stages after routing would have waited for the ECO). The ECO now locks every cell that it did not add
or resize while it legalizes. On the same database that left 8,601 nets to route again, checked up to the
incremental global route. The ECO's detailed routing and its figures after repair are open.
