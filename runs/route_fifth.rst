First layout of the egress output stage: runs route-5 and eco-6
===============================================================

``make signoff`` was started in a clean clone of commit ``2e44f64`` at the Makefile's 8 threads: the RTL of the
egress output stage (commit ``0ce4f62``) with the clock tree from before the port regions and gate hubs. This
record covers the stages that had finished when it was written, through the post-route ECO. The tree ECO was
running when the record was written, and fill, final, GDS, views and sign-off had not started.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synthesis
     - 177
     - 94,512 cells with the 10 macros, as in ``cts-8``
   * - floorplan, global placement, placement
     - 53, 238, 277
     -
   * - clock tree
     - 1,031
     - the same figures as ``cts-8`` at 4 threads: before repair WNS -60.7 ps, TNS -2,479.7 ps, hold -107.1 ps;
       3,880 hold buffers
   * - global route
     - 1,293
     - no overflow, M2 38.1%, M3 41.6%; after repair setup -11.9 ps at SS (``cts-8``: -4.3), hold -35.2 ps at
       SS and -46.2 ps at FF
   * - detailed route
     - 5,636
     - 10 passes, 30,389 violations after the first and none after the last, 81.3 min of routing
   * - post-route ECO
     - 10,491
     - round 1: 738 buffers for slew and 1,147 hold buffers, 0 routing violations; round 2: 482 hold buffers,
       1,071 nets routed again, 0 violations

The ECO's own figures on its extractions:

::

   eco: before, slow: setup -3.0 ps, hold -58.8 ps
   eco: before, fast: setup 195.0 ps, hold -61.5 ps
   eco: before, 738 electrical violations
   eco: round1, slow: setup -98.7 ps, hold -7.4 ps
   eco: round1, fast: setup 190.6 ps, hold -18.8 ps
   eco: round1, 72 electrical violations
   eco: after, slow: setup 1.1 ps, hold 13.4 ps
   eco: after, fast: setup 204.4 ps, hold 3.8 ps
   eco: after, 25 electrical violations

Round 1's -98.7 ps is a path from ``out2_ready`` into the output pointer copies of port 2 in region 9. The
hold repair of the same round had put three hold buffers on the input (186 ps at SS), whose delay counts from
a register clock of region 8 (353.5 ps at SS) while the copies capture at 302.1 ps. Round 2 took the setup back
by resizing 15 cells.

Port registers after the ECO
----------------------------

Read in an OpenROAD session on the ECO's database and its last extraction with the flow's constraints, the same
session that gives sign-off's figure on ``tree-3`` (``runs/cts_ports.rst``):

.. list-table::
   :header-rows: 1

   * - Port registers, offset from the mean (ps)
     - SS
     - FF
   * - ingress capture registers
     - -60.4 to -16.9
     - -39.1 to +4.6
   * - output pointer and its copies
     - -7.0 to +108.7
     - -17.4 to +82.3
   * - gated output entries
     - -5.7 to +81.3
     - -24.5 to +50.7
   * - all port registers
     - -60.4 to +108.7
     - -39.1 to +82.3

With this tree the egress output stage does not bring the port registers into the 55.6 ps window: the
pointer copies in the large regions and the gated output entries on far taps are late, as ``cts-8``'s
estimate showed. The tree of ``cts-10`` keeps them within 47.3 ps at SS on its routed layout before the ECO.

Not run
-------

The tree ECO, fill, final, GDS, views, sign-off and the own checks of this ``make signoff`` had not finished
when the record was written. ``scripts/check_targets.tcl`` was not run
on this database.
