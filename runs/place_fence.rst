Placement with the queue manager fenced
=======================================

The first placement left the queue manager in the far corner of the south-west arm and filled the loop channel
between the dequeue and enqueue contexts with egress logic (``place_first.rst``). The floorplan now fences the
queue manager, the register file, the APB bridge and the ToD synchronizer into the south-west arm and the macro
columns up to the loop channel (``odb::dbRegion_create``, type EXCLUSIVE, one group). These runs use the
netlist of ``synth_fifo_depth_2.rst``, the scan chains of ``scan_stitch.rst`` and the denser grid over the buffer.

Fence made before the scan swap
-------------------------------

The fence was first filled before ``scan_swap.tcl``, which destroys every flop and creates its scan twin, so
none of the 18,128 flops was in the group. Global placement put the queue manager's logic inside the fence and
scattered its flops across the notch, which is not core, and into the buffer's pin channels:

.. image:: global_place_fence_flops_free.png
   :width: 600

``repair_timing`` reached -32.0 ps before legalization, and the detailed placer then ran for over ten minutes
without a line of output, so the run was stopped. The fence is now made after the scan swap, and a placement
blockage covers the notch in case the placer treats it as free again.

Fence size
----------

With every queue manager cell in the group, the fence's share of the cells no longer matched its share of the
free area. The fence first stopped 15 um below the notch, to leave room for the ingress capture registers under
their pins:

::

   [INFO GPL-1016] Region 'queue_manager' placement finished at iteration 346
   [INFO GPL-1002] Placed Cell Area             7469.0177
   [INFO GPL-1003] Available Free Area          9959.8121
   [INFO GPL-1004] Minimum Feasible Density        0.7500 (cell_area / free_area)
   [INFO GPL-1002] Placed Cell Area            10139.4111
   [INFO GPL-1003] Available Free Area         22437.1474
   [INFO GPL-1004] Minimum Feasible Density        0.4600 (cell_area / free_area)

The capture registers took only a thin line along the notch edge, so the strip is now 5 um, which brings the
fence to 63% and the rest to 49%.

Legalization
------------

The stage used to repair timing on the global placement and then legalize. With the fence, legalization moved
cells much further than before and undid the repair:

::

    final |       4 |     479 |       12 |      1 |     8 |    +0.0% |    4.787 |   -13500.0 |        0.0 |     13 | ...out_data\[216\]$_DFFE_PP_/D
   average displacement        1.9 u
   max displacement           37.5 u
   worst slack max -231.10

The worst paths after legalization run from ``launch_slot`` through the slot allocator's lowest-free search
into ``free_map`` (20 cells, 1,262 ps), all inside the fence. The fence is removed before legalization (the
detailed placer honours it, and repair buffers would join no group), so it shapes global placement only. The
stage now legalizes first, repairs timing on the legal placement and legalizes again.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``place-3`` (no fence, depth 4)
     - repair, then legalize
     - legalize, repair, legalize
   * - WNS at SS after global placement (ps)
     - -711.0
     - -485.3
     - -485.3
   * - WNS at SS after repair (ps)
     - -72.3
     - +4.8
     - -7.7
   * - WNS at SS placed (ps)
     - -74.7
     - -231.1
     - -6.8
   * - TNS at SS placed (ps)
     - -144.7
     - -129,842
     - -141.0
   * - average legalization move (um)
     - 0.4
     - 1.9
     - 1.9, then 0.0 (largest 5.1)
   * - buffers from ``repair_design``
     - 
     - 4,623
     - 4,623
   * - run time of the place stage
     - 203 s
     - 759 s
     - 845 s
   * - utilization over the L
     - 56.8%
     - 
     - 56.8%

The placed result is ``build/flow/3_place.odb``:

.. image:: place_fence.png
   :width: 600

The queue manager (blue) fills the arm and the loop channel, with the register file (pink) and the APB and ToD
logic at the foot of the contexts. The egress logic (yellow) keeps to the buffer's pin channels, the strip at
the east edge and the space north of the contexts. The worst endpoints left are ``out0_ready`` into the output
data register's enable (-6.8 ps, 130 endpoints of port 0's output word):

::

   u_egress_switch/g_port[0].u_egress_port.out_data[124]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1046.99 1053.74   -6.75 (VIOLATED)

``scripts/check_floorplan.tcl`` passes on this database, chains included.

Not checked here: congestion, which global routing will show, and hold, which needs the tree.
