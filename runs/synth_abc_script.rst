Synthesis: ABC script
=====================

The first synthesis of the full RTL used ORFS's speed script for ABC, with the stock adder map removed and
``SYNTH_ARGS = -noabc``. It gave 110,685 cells, which is more than twice the planned 45,300 and above the
specification's ceiling of 100,000 before scan, taps and repair buffers are even added. The egress switch alone
took 50,509 cells.

We ran the same RTL again with ``ABC_AREA = 1``. In ORFS that script still maps for delay on this kit, and it
packs the wide multiplexers of the egress FIFOs and landing stages into fewer cells. The count fell by 11% and the
SLVT share from 19.9% to 15.1%. The flow now uses ``ABC_AREA = 1`` (``flow/config.mk``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Speed script
     - ``ABC_AREA = 1``
   * - cells
     - 110,685
     - 98,981
   * - flip-flops
     - 20,218
     - 20,218
   * - buffers
     - 10,236
     - 10,290
   * - cell area (um2, macros excluded)
     - 14,014
     - 12,978
   * - egress switch cells
     - 50,509
     - 35,766
   * - queue manager cells
     - 33,840
     - 36,264
   * - ingress pipeline cells
     - 19,261
     - 19,573
   * - SLVT share of cells
     - 19.9%
     - 15.1%
   * - run time
     - 346 s
     - 225 s

The flip-flop count matches the plan's 20,000, so the excess is combinational. Against the plan's sizes, the egress
switch has 25,000 other cells where 8,000 were planned, the queue manager 31,000 where 9,500 were planned and the
ingress pipeline 15,800 where 4,400 were planned. The cell count is still 1% below the ceiling at synthesis, and
placement adds taps and buffers, so the ceiling will be missed unless the RTL shrinks.

Not checked here: placed timing of the speed script's netlist. The choice rests on the cell count and on the slow
corner's results with this script on other designs of this kit.
