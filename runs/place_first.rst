First placement of the full RTL
===============================

This is the first run of the full RTL through ``make place``: the netlist of ``ABC_AREA = 1``, the L outline at 53%,
scan flops in place of every plain flop, port buffers, placement by wire length, ``repair_design``,
``repair_timing`` and detailed placement. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% derates, 10% on
the SRAM macros, 35 ps of setup uncertainty and ideal clocks. The SRAM timing comes from the kit's typical-only
fakeram views, so every figure that involves a macro is an estimate.

.. image:: place_first.png
   :width: 600

The picture is written by ``flow/picture.py`` (``make build/flow/3_place.png``) from ``build/flow/3_place.odb``, with cells coloured by unit: queue
manager blue, ingress orange, egress yellow, buffer green, register file pink, APB bridge red-orange and ToD
synchronizer dark blue. Macros are grey with their pin edge in red.

.. list-table::
   :header-rows: 1

   * - Figure
     - After global placement
     - After repair and legalization
   * - WNS at SS (ps)
     - -711.0
     - -74.7
   * - TNS at SS (ps)
     - -216,074
     - -144.7
   * - violating endpoints
     -
     - 2
   * - standard cells (taps excluded)
     - 100,893
     - 105,746
   * - SLVT share of cells
     -
     - 14.2%
   * - utilization over the L
     - 55.6%
     - 56.8%
   * - run time, 8 threads
     - 200 s
     - 203 s

These figures are from the run after the pin fix (``pins_on_die_edge.rst``). The run before it, with the pins
half outside the die, gave -72.3 ps and -144.4 ps, and two runs of the same inputs gave the same figures to the
picosecond.

The two failing endpoints both start at ``out2_ready``:

::

   Startpoint: out2_ready (input port clocked by core_clk)
   Endpoint: u_egress_switch/g_port[2].u_egress_port.u_out_info_gate.u_icg
             (rising clock gating-check end-point clocked by core_clk)
                         550.0  550.0 ^ input external delay
                  142.2   46.6 1066.9 ^ u_egress_switch/g_port[2].u_egress_port.u_out_info_gate.u_icg/ENA
                         -83.8  992.2   library setup time
                                -74.7   slack (VIOLATED)
   u_egress_switch/g_port[2].u_egress_port.info_read$_SDFFE_PN0P_/D      -69.97 (VIOLATED)
   u_egress_switch/g_port[3].u_egress_port.info_read$_SDFFE_PN0P_/D        6.20 (MET)

After its 550 ps budget outside, ``out<p>_ready`` goes through ten cells to the enables of the egress port's clock
gates and to the output word multiplexers (``load_out`` in ``egress_port``). About 115 ps of that is wire, because
the egress logic spreads across the whole east part. Ports 0, 1 and 3 pass by 6 ps or more. A second
``repair_timing`` after legalization was tried and gave -72.6 ps against -72.3 ps, so it was taken out again. The cause is in the
RTL: ``out_ready`` should reach only a register or a small cone (a skid register on the output), and the clock gate
enable should come from a flop.

The rest of the core_clk paths meet timing. The APB, ToD and reset crossings are bounded at one core_clk period and
use less than 280 ps of it.

Not checked in this run: hold (no clock tree yet), scan chains (not stitched), the shift mode's timing, routing and
congestion. The egress logic also fills the loop channel between the dequeue and enqueue contexts, which the plan
keeps for the queue manager's loop logic, and the queue manager sits in the south-west arm away from those two
macros. A fence or soft blockage for the channel is the next floorplan step.
