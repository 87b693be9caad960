Global placement on the L outline
=================================

The die and core are both L-shaped polygons (``initialize_floorplan -die_area`` and ``-core_area`` with six
vertices), which OpenROAD 26Q2 supports. Rows are made only inside the L, and the global placer fills the notch
with dummy cells so that nothing is placed there.

Routability mode does not converge on this outline. While the scripts were brought up on a scratch netlist, before
the RTL had landed, the placer reached an overflow below 0.3 and then ran its routability passes. Each pass counted
about 17% of the routing tiles as overflowed, which is close to the notch's share of the bounding box (18%), so it
inflated the cells, went back to its snapshot and tried again. After 30 minutes it was at iteration 5,400 with the
overflow swinging between 0.31 and 0.51 and the density penalty at 1e19.

::

   [INFO GPL-0042] Number of overflowed tiles: 47067 (16.62%)
   [INFO GPL-0087] Routability end iteration: increase inflation and revert back to snapshot.
        5400 |   0.4817 |  7.864387e+06 |   -0.94% |  1.11e+19 |

The same placement without routability mode converged at iteration 416.

Timing mode was then tried on the full netlist (103,000 nets). Its first timing pass, at an overflow of 0.63,
inserted 3,900 buffers and then spent over seven minutes removing buffers before the run was stopped, so one stage
would have used most of the CI's time. Global placement is now driven by wire length alone, and
``flow/place.tcl`` repairs the design and the timing afterwards.

.. list-table::
   :header-rows: 1

   * - Mode
     - Netlist
     - Result
   * - timing and routability
     - scratch
     - no convergence after 30 min (overflow 0.31 to 0.51)
   * - wire length only
     - scratch
     - converged at iteration 416
   * - timing only
     - full RTL
     - first timing pass still running after 7 min, stopped
   * - wire length only
     - full RTL
     - see the placement run

Not checked: whether a routability pass with the notch blocked for the router (rather than left out of the core)
converges. Congestion is judged at global routing instead.
