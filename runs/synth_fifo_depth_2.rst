Synthesis at egress FIFO depth 2
================================

Two RTL changes came in after the first placement. ``out<p>_ready`` no longer reaches a clock-gate enable,
because the egress output register is now a plain enabled register (``egress_port``), and
``EGRESS_FIFO_DEPTH`` is 2 instead of 4. Depth 2 is the end of the accepted range nearest the planned cell
count. We synthesized the new RTL with the same settings (``ABC_AREA = 1``, LVT first, slow corner):

::

   91801 3.88E+04 cells
   Chip area for top module '\osu_switch': 38846.078780
   of which used for sequential elements: 5289.915600 (13.62%)

The cell counts by unit come from ``build/flow/1_synth_units.rpt``, which the floorplan writes from the
netlist (cell area from the LEF, macros left out).

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells, depth 4
     - Cells, depth 2
     - Flops, depth 4
     - Flops, depth 2
     - Area, depth 2 (um2)
   * - egress switch
     - 35,766
     - 28,364
     - 10,291
     - 8,195
     - 4,189.9
   * - queue manager
     - 36,264
     - 36,595
     - 5,417
     - 5,417
     - 4,356.4
   * - ingress pipeline
     - 19,573
     - 19,454
     - 3,765
     - 3,765
     - 2,454.1
   * - register file
     - 3,855
     - 3,855
     - 496
     - 496
     - 438.6
   * - block buffer (logic)
     - 2,411
     - 2,411
     - 2
     - 2
     - 327.5
   * - APB bridge
     - 710
     - 710
     - 168
     - 168
     - 101.8
   * - ToD synchronizer
     - 347
     - 347
     - 99
     - 99
     - 53.2
   * - reset synchronizers, slot timer, top
     - 55
     - 55
     - 12
     - 12
     - 7.5
   * - total
     - 98,981
     - 91,791
     - 20,250
     - 18,154
     - 11,929.2

The egress switch lost 2,096 flops (two FIFO words of 262 bits in each of four ports, and the output
registers' clock gates) and 7,402 cells. The queue manager and the ingress pipeline moved by a few hundred
cells between ABC runs with unchanged RTL. The block is still about twice the planned 45,300 cells at
synthesis, and the excess is the same combinational logic as before, so the planned size needs correcting
rather than the depth. The outline follows the new area: the core's L is 73,960 um2 where it was 75,923 um2.

Synthesis took 229 s.
