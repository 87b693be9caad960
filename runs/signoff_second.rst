Second full sign-off run
========================

``signoff run signoff/osu_switch.toml -j 10 --record`` on the layout of run ``route-3``
(``runs/route_second.rst``): the RTL of commit ``54cef6c``, the flow of commit ``8ad777b`` at the frozen outline,
the tree of ``cts-4``, detailed routing without violations, and no post-route ECO (the ECO was stopped, so fill,
final and GDS read the routed database, in a clean clone of commit ``bc1a714`` beside the build folder). It took
59 minutes, with ``drc`` the longest check (3,565 s) while other runs shared the cores. The verdict is SIGNOFF
FAIL: 19 checks pass, routing, drc and lvs fail only on their pending rows, which nothing fails under any more,
and six checks stay open.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or cause
   * - lock, design, size, structure, placement, grid, macros, rtl, goals
     - pass
     - 93,325 synthesized cells against the 100,000 ceiling; die 97,758.8 um2 within the goal of 97,700 to
       97,760; throughput 460.8 Gb/s
   * - bench, coverage, mutants
     - pass
     - 17 of 17 runs; 99.9% of lines and 99.8% of branches; 29 of 30 mutants, 20 of 20 in control
   * - crossings, equiv, corners, parasitics, sdc, constrained, exceptions
     - pass
     - 9 of 9 crossings; the final netlist proved equal to the synthesized one; 18 exceptions
   * - routing, drc, lvs
     - pass on the layout, fail on the pending rows
     - routing clean; the kit's deck on 196 of 980 windows finds only the 17 rules that stock blocks break; LVS
       traces every net to its pins with no short or open
   * - gatesim, power, ir
     - open
     - every gate-level run of the final netlist fails from core cycle 17: the bench pulses ``scan_en`` during
       reset, which on the scan-inserted netlist shifts the chains through the egress output registers, and the
       bench then saw ``out<p>_valid`` high in reset. The workload fails the same way, so power and IR have no
       figure in this run.
   * - slack
     - open
     - setup -43.9 ps at SS in func from ``out2_ready`` into the port's output register (161 endpoints); hold
       -124.6 ps at SS, -104.9 ps at TT and -101.4 ps at FF in func and shift, on scan shift paths into the
       egress FIFO and output registers (509, 1,279 and 2,929 endpoints)
   * - clocks
     - open
     - port-register skew 87.1 ps at SS, 73.7 ps at TT and 69.6 ps at FF against 55.6 ps, at the egress output
       registers; clock-pin slew 71.0 ps at TT on 7 of 18,140 pins against 60 ps
   * - electrical
     - open
     - 595 pins over the slew limit at SS (worst 0.514 ns against 0.32 ns, the block buffer's bank-select logic),
       20 at TT, 8 at FF (clock-gate clock pins at 0.329 ns); one output at 24.1 fF against 23.04 fF

Against the first full run (``runs/signoff_first.rst``), routing, drc and lvs are clean, the functional
``scan_in`` path and the shift-mode ToD and reset misses are gone, setup is 44 ps short instead of 3.55 ns,
hold is about as short as before (the tree is the cause in both), and the clock-pin slew misses on 7 pins
instead of 257.

Gate-level simulation after the bench correction
------------------------------------------------

The bench now pauses its quiet-output check while ``scan_en`` is 1 and starts it again three cycles after the
pulse, since the interface gives outputs no meaning in shift (``doc/verification.rst``). With that bench,
``signoff run --only gatesim,power,ir`` on the same final netlist gave:

::

   FAIL  power        5 of 6 items passed, 934 s
           fail pending/*: nothing fails under the pending row osu_switch:power: remove the row
   FAIL  gatesim      24 of 25 items passed, 1660 s
           fail pending/*: nothing fails under the pending row osu_switch:gatesim: remove the row
   figures: power_mw=139.52

Every bench run passes on the synthesized and the final netlist, with four initial states each, and the workload
gives 139.5 mW at TT. Power and gate-level simulation fail only on their pending rows, which are removed. The IR
check of that run stopped on a bump source that lay on no VSS strap: the committed bump sources came from an
earlier floorplan. They were regenerated (``make bumps``) and the IR check run again:

::

   OPEN  ir           1 of 2 items passed, 1126 s
           fail drop/VDD: 7.9754 % (at most 2), 55.8 mV at wire2620 (280.692, 95.85)
           note: static, with ideal supplies: VDD at the 459 points of power.sources; VSS at the 396 points of power.sources

VSS passes with 9.8 mV (1.40%) at worst. ``scripts/ir_map.py`` on the VDD result (worst drop in mV in each
25 um square, rows by y, columns by x):

::

     y \ x    150    175    200    225    250    275    300    325
      100            4.1    6.7    6.6                  7.6    6.1
       75    3.2    3.8    5.1   17.7   54.6   55.8   44.2    5.3
       50            5.0    5.8    6.0                  4.7    3.8

Outside that one row of squares the drop stays at or under 9.8 mV (1.4%), the buffer columns included. The 55.8
mV sits in the channel between the buffer's banks 0 and 1 (y 84.6 to 97.9 um) across both columns, where VSS
shows no such drop, so the VDD rails of that channel reach the grid through far fewer vias than elsewhere. Read back
from the final database over the rows of the two channels (x 246 to 317 um), VDD and VSS have the same straps
and via stacks in both: 13 M5, 2 M6 and 7 M7 shapes, 221 stacks from M2 to M5 and 26 via5 cuts for each net, so
no strap is missing there. The cause is open. One candidate is the buffer macros' own supply current, 9 mW each
by the sign-off configuration, which may enter the grid through that channel for bank 0. The bank 1 to 2 channel
does not show the drop (7.8 mV at most).


Not run in this pass: the post-route ECO to its end, and with it the electrical and hold repair on extracted
parasitics; the tree of the next pass (``runs/cts_second.rst``) beyond global route.
