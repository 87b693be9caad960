First full sign-off run
=======================

``signoff run signoff/osu_switch.toml -j 12 --record`` on the layout of run ``route-2`` (``route_first.rst``):
the RTL of commit ``54cef6c``, the flow of commit ``ccd9875`` with the outline from the synthesized area, the
region clock tree of ``cts-3``, and detailed routing cut after two passes. It took 48 minutes (2,855 s for the
longest check). The verdict is SIGNOFF FAIL: 19 checks pass, 9 fail, and 6 have nothing to judge.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or cause
   * - lock, design, size, structure, placement, grid, macros, rtl, goals
     - pass
     - 93,325 synthesized cells against the 100,000 ceiling; throughput 460.8 Gb/s
   * - bench, coverage, mutants
     - pass
     - 16 of 16 runs; 99.7% of lines and 99.3% of branches by the bench alone; 29 of 30 and 20 of 20 mutants
   * - crossings
     - pass
     - 9 of 9, now that no scan chain ends on a crossing source
   * - equiv
     - pass
     - the final netlist is proved equal to the synthesized one, register by register
   * - corners, parasitics, sdc, constrained, exceptions
     - pass
     -
   * - gatesim
     - fail
     - the synthesized netlist passes every run; the final netlist fails every run from core cycle 17
   * - power, ir
     - error
     - the workload run fails on the final netlist, so there is no activity
   * - slack
     - fail
     - setup -3.55 ns in func (``scan_in[0]`` to a tod_clk flop's SI); hold -131.8 ps at SS and -77.2 ps at FF
       in func, -238.6 ps in shift; removal -290.5 ps on ``tod_rst_n`` in shift
   * - clocks
     - fail
     - clock-pin slew 197.9 ps at TT (limit 60) behind the gated leaves; port-register skew 80.0 ps at SS
       (limit 55.6)
   * - electrical
     - fail
     - 662 pins over the slew limit at SS (worst 0.514 ns against 0.32); one output at 30.8 fF against 23.0
   * - routing
     - fail
     - the router's violations left after two passes
   * - drc
     - fail
     - 15 rules on 191 of 952 windows, mostly M4 spacing (1,492) and bends (380) near x 135 um
   * - lvs
     - fail
     - 1,000 shorts listed, VDD to VSS among them
   * - frozen, antenna, rebuilt, levels, faults, record
     - N/A
     - nothing listed; the kit has no antenna rules; ``runs/signoff.csv`` written by ``--record``

Gate-level simulation
---------------------

The two netlists are proved equal, yet only the final one fails. The flattened final netlist
(``gatesim/final/flat.sv``) holds no clock-gate cell: the tree's ICGx4_ASAP7_75t_L gates come from their
Liberty statetable as ``always_latch`` blocks, while ``models.sv`` gives a cell model only to
ICGx1_ASAP7_75t_R, the gate that the RTL's wrapper instantiates. ``signoff help function`` states that
Verilator opens such a latch in the same step as the flops on its edge, so that a flop takes the new value.
Every gated register then loads a cycle's data early or late. The tree must keep the wrapper's cell
(``flow/clock_tree.tcl`` swaps it for drive strength), and its branches get the drive from their BUFx8 leaves.
This is inferred from the files named and the help text; a run with the gate kept has not been made.

Own checks on the same layout
-----------------------------

``make check-targets`` with the extracted SPEF fails on insertion (508.6 ps at SS against 350), spread (182.2 ps
at SS and 112.1 ps at FF against 80) and the enqueue context's offset (150.4 ps against 150). Hold buffers take
6.01% of the cell area and SLVT cells 12.5% of the cells, within their limits. The skew table was then refilled
from this tree (``doc/clocking.rst``). ``tests/scan/scan_shift.sh build/flow/6_final.odb`` passed: 16 chains of
1,132 to 1,134 flops, each shifted through and seen at its ``scan_out``. The drop map by region
(``scripts/ir_map.py``) has no input, since the IR check did not run.

Not run: the scan shift and four-state simulations with the tree's delays, a fresh floorplan at the frozen
outline, and an ECO for hold on the routed database.
