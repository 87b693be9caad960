The mended RTL's first layout, run route-12
==========================================

Commits ``a65f7c9`` and ``06912b7`` changed the RTL to mend two defects. PORT_CAP now resets to 64 rather than
128 on each of the four ports, so the four caps add up to the 256 slots, and each reset synchronizer has a
third flop without clear, from which every reset that reaches a flop it does not clear is taken (core_clk's
own reset, each side's view of the other side's reset, and the ToD reset seen in core_clk). ``06912b7`` also
changes the post-route ECO: a pin that round 3's ``repair_design`` leaves over the slew limit gets the next
larger driver that takes it under the limit before round 3's route, in the session that routed the block
(``resize_drivers`` in ``flow/eco_procs.tcl``). In ``route-11`` that driver was grown in the threshold swap,
whose route ran in a session read from the file and did not end clean.

``route-12`` is ``make signoff NUM_CORES=12`` on a clean clone of commit ``06912b7`` in a build folder of its own,
started at 02:31 UTC. The synthesized netlist has 94,528 cells (94,502 before the change): the scan chains
hold 19,461 flops (16 chains of 1,216 or 1,217 flops, 2 lockup latches), five more than before, the third
flops of the five reset synchronizers. The one behind ``u_pclk_reset_sync`` drives nothing but its scan path,
since the pclk side takes its reset from the second flop.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time at 12 threads
     - Result
   * - synthesis, floorplan, global placement, placement
     - 133 s, 52 s, 90 s, 158 s
     -
   * - clock tree, clock route
     - 849 s, 101 s
     -
   * - global route
     - 1,601 s (while a CI run shared the machine)
     - no overflow (M2 38.1%, M3 41.8% of the adjusted tracks)
   * - detailed route
     - 3,691 s
     - 0 violations in 5 passes; the first gave 31,374
   * - post-route ECO
     - from 04:33 UTC
     - before it, setup +12.3 ps and hold -18.2 ps at SS, hold -27.0 ps at FF, 717 electrical violations;
       round 1, 4 clock cells from the tree moves and 2,237 instances added, 107,688 nets routed again
