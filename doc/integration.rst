Integration notes
=================

The chip top places two copies of ``osu_switch``, one per OTUC4 line port. Each copy is a hard block with an
L-shaped outline whose north-west notch is left for the framer's FEC decoder. The clock, scan and power figures on this page
come from run ``route-9`` (``runs/route_ninth.rst``), whose layout has the frozen outline (a die of 349.488 x
279.720 um) and whose final database passes sign-off (SIGNOFF PASS in run ``signoff-9b``) and
``scripts/check_targets.tcl``. ``route-9`` is a restarted build, not a run from a clean checkout. Figures from
other runs name their run; release 1.0 (run ``route-4``) missed the clock targets, and its figures stand only
where a row names it.

Placement and pins
------------------

The framer's ingress bus enters on the notch's two inner edges in bit order, the egress ports leave on the
east edge with port 0 at the south, and the APB, time of day, clocks and resets are on the south edge. The
scan ports are on the west edge. Every pin is a 0.4 um shape, on M4 on the vertical edges and on M5 on the
horizontal ones. :doc:`pin_table` lists every pin with its edge, layer, position and order along the edge, and
:doc:`floorplan` gives the outline and the pin plan behind it. The committed table comes from run ``route-4``; the table that
``make views`` wrote from ``route-9``'s final database is the same in every row.

.. toctree::
   :hidden:

   pin_table

A LEF macro has only a rectangular size, and the kit defines no overlap layer, so the abstract LEF gives the
block's 5:4 bounding box as its size. Its obstructions cover only the L, on every layer from the wells to M9,
so the notch stays free for the FEC decoder and for the wires to the ingress pins. The top must allow the
decoder to overlap the block's bounding box.

Clocks
------

``core_clk`` must come from the chip PLL, synchronous with the framer and the client mappers. ``tod_clk`` and
``pclk`` are asynchronous to it and to each other. The table gives each clock's insertion delay inside the
block, from its pin to the clock pins of the registers and macros. The mean is taken over the registers and is
the arrival that the port budgets count from. The range runs from the earliest sink to the latest, and the
earliest core_clk sinks are the SRAM clock pins, which are clocked early on purpose (:doc:`clocking`). The
figures were measured on each run's final database with its extracted parasitics and the functional SDC,
derates included (``flow/views_sdc.tcl`` writes them into ``clock_latency.rpt`` of the views' work folder).

.. list-table:: Insertion delay (ps, rising edge)
   :header-rows: 1

   * - Clock
     - Run
     - SS mean
     - SS range
     - FF mean
     - FF range
   * - ``core_clk``, 900 MHz
     - ``route-9``
     - 283.1
     - 190.3 to 342.2
     - 197.5
     - 123.3 to 249.5
   * - ``tod_clk``, 156.25 MHz
     - ``route-9``
     - 58.5
     - 52.0 to 64.5
     - 37.1
     - 32.3 to 41.3
   * - ``pclk``, 100 MHz
     - ``route-9``
     - 98.2
     - 89.5 to 108.1
     - 57.4
     - 51.9 to 63.9
   * - ``core_clk``, 900 MHz
     - ``route-4``
     - 321.7
     - 183.6 to 482.1
     - 221.2
     - 120.0 to 327.4

The specification holds every core_clk sink to 350 ps at SS so that the block balances with its neighbours.
``route-9``'s latest register is at 342.2 ps, an egress output register of port 3; ``route-4`` missed the
limit by 132.1 ps. The earliest core_clk sink is an SRAM clock pin, scheduled early (:doc:`clocking`, Skew
table). The Liberty views carry the insertion delay in
their arcs, so the top times the block from its clock pins. To balance core_clk, the top delivers the edge to
the block's pin earlier than to the framer's and mappers' registers by the block's mean insertion delay.

Port timing window
~~~~~~~~~~~~~~~~~~

The port budgets count from the mean clock arrival at the block's registers at each corner, not from the clock
pin. The functional SDC takes each budget against the register nearest that mean, and the hand-off SDCs name
that register with ``-reference_pin``. The budgets therefore hold for the top only while every register on a
port path is clocked within a window around the mean, at every corner. Sign-off holds the block to 5% of the
period.

.. list-table::
   :header-rows: 1

   * - Clock
     - Window in ``func``
     - Window in ``shift``
     - ``route-9``, largest distance from the mean in ``func``
   * - ``core_clk``
     - 55.6 ps
     - 500 ps
     - 34.4 ps at SS, 35.9 ps at TT, 36.8 ps at FF (0 of 3,074 port registers outside)
   * - ``tod_clk``
     - 320 ps
     - 500 ps
     - 1.7 ps at SS, 2.1 ps at FF
   * - ``pclk``
     - 500 ps
     - 500 ps
     - 1.8 ps at SS, 1.7 ps at FF

The ``route-9`` figures are sign-off's clock check on that run (``signoff-9b``); its farthest core_clk port
registers are egress output registers of ports 2 and 3, late. ``route-4`` missed the core_clk window by 27 ps
(82.6 ps at SS, 638 of 1,786 port registers outside).

Resets
------

The three resets may be asserted and released independently. Each is asserted asynchronously, must stay low for
at least two cycles of its own clock, and is released through a two-stage synchronizer, so its domain leaves
reset at the second edge of its clock after the pin rises. :doc:`interface` (Resets of one domain) is the full
statement, and :doc:`control` gives the handshake arguments behind it.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
     - First access after it
   * - ``core_rst_n``
     - All core_clk state returns to its reset value, and the context tables are cleared again, which takes
       about 2,100 core_clk cycles. Until that ends, ingress beats are ignored, egress valid is low and every
       APB access ends with PSLVERR.
     - Once STATUS bit 0 shows the end of initialization, ingress beats are taken again with the locator in
       HUNT, and the first APB access is carried out exactly once.
   * - ``presetn``
     - The APB front end returns to idle and its outputs are low. An access that the core side was carrying
       out is finished there but not answered. Traffic and the registers are unaffected.
     - An access set up in the first pclk cycle after ``presetn`` rises is served once the bridge leaves reset,
       and no earlier access is replayed.
   * - ``tod_rst_n``
     - Traffic is unaffected. The time of day in core_clk holds its last good value, and STATUS bit 3 reads 0.
     - The time of day follows ``tod_gray`` again three core_clk cycles after the end of the reset reaches
       core_clk.

Port budgets
------------

Every input is driven by a ``BUFx2_ASAP7_75t_L`` and every output drives 4 fF in both modes. An input delay is
the time that the top takes from the clock edge to the pin, and an output delay the time that the top needs
after the pin, both counted from the mean arrival above. Each minimum is 0 ps.

.. list-table:: Maximum delays (ps)
   :header-rows: 1

   * - Ports
     - Clock
     - ``func``
     - ``shift``
   * - ``in_valid``, ``in_sof``, ``in_data[511:0]``
     - core_clk
     - input 450
     - input 3,000
   * - ``out<p>_ready``
     - core_clk
     - input 550
     - input 3,000
   * - ``out<p>_valid``, ``_first``, ``_last``, ``_data``, ``_service``, ``_rate``
     - core_clk
     - output 550
     - output 3,000
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``
     - pclk
     - input 4,500
     - input 3,000
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - pclk
     - output 4,500
     - output 3,000
   * - ``tod_gray[23:0]``
     - tod_clk
     - input 2,900
     - input 3,000
   * - ``scan_in[15:0]``
     - the clock of the chain's first flop
     - input 3,000, hold check only
     - input 3,000
   * - ``scan_out[15:0]``
     - core_clk in ``func``, the clock of the chain's last flop in ``shift``
     - output 3,000, hold check only
     - output 3,000
   * - ``scan_en``, ``test_mode``
     - core_clk in ``shift``
     - held at 0
     - held at 1, input 3,000
   * - ``core_rst_n``, ``presetn``, ``tod_rst_n``
     - their own clocks
     - input 0, at most 1,111 ps to the synchronizers, no removal check
     - input 3,000

Scan
----

Scan shifts at 100 MHz on all three clock ports, with ``scan_en`` and ``test_mode`` at 1. Chain c runs from
``scan_in[c]`` to ``scan_out[c]``. The flow stitches the chains by location after global placement, filling
them with the tod_clk flops first, then pclk, then core_clk (``flow/scan_stitch.tcl``). A DLLx1 lockup latch on
the earlier clock sits wherever a chain passes from one domain to the next. ``make scan-shift`` traces and
shifts every chain of a netlist (``tests/scan/scan_chains.py``).

.. list-table:: Chains of run ``route-9`` (19,456 scan flops)
   :header-rows: 1

   * - Chains
     - Flops each
     - Lockup latches
     - Output
   * - 0
     - 1,216
     - 2, from tod_clk to pclk and from pclk to core_clk
     - not inverted (an even count)
   * - 1 to 15
     - 1,216
     - none
     - not inverted (an even count)

The kit's scan flop has only an inverted output, so a chain with an odd number of flops inverts its data. ``make scan-shift`` on ``route-9``'s final database traced each chain at 1,216 flops, not inverted. What
the tester holds and drives on every port during shift is in :doc:`interface` (Scan shift).

APB clock ratio
---------------

The APB bridge needs a lowest ratio of core_clk to pclk, which :doc:`interface` gives in its APB section
(Clock ratio). The top must keep core_clk at or above that ratio whenever APB accesses can occur.

Power
-----

M8 and M9 carry only power, and the supply pins are the block's M9 straps. The block expects the chip's bumps
directly over them, and its static IR drop is judged with exactly this bump plan. ``signoff/bumps.toml`` holds
the feed points that sign-off takes from it, generated by ``scripts/bump_sources.py``.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - supply pins
     - VDD and VSS, M9 straps 1.6 um wide, a pair every 20 um with VDD and VSS 10 um apart, and in
       ``route-2`` two more pairs over the west buffer column
   * - bumps of each rail
     - a 40 um grid, VDD from 10 um and VSS from 30 um inside the core's south-west corner in both x and y,
       so the two rails' grids are 20 um apart
   * - bump pad
     - 16 um, on the M9 strap of its own net nearest its centre, only where the whole pad lies over the L
   * - block's share of the IR-drop budget
     - 2% of each rail, from the bump pads to the cells
   * - measured drop
     - ``route-9``: VDD 1.28% (9.0 mV) at worst in the 50 um square at x 100, y 150 um, and VSS 1.44%
       (10.1 mV) in the square at x 250, y 50 um, with the workload's activity at TT (sign-off's ir check in
       ``signoff-9b``, ``scripts/ir_map.py``); ``route-4``: VDD 1.68% and VSS 1.83%

The specification gives the block 2% of each rail. In a hierarchy the drops of the levels add, so the chip's
budget must leave the block that 2% on top of the drop from the chip's supply to these bumps. The buffer
region draws about 2.3 W/mm2 before logic, and a sparser bump grid there raises the drop above the limit.

Inside the block, signals route on M2 to M7 and clocks on M4 to M7, and the grid uses M1, M2 and M5 to M9.
The abstract LEF therefore obstructs every layer over the whole L, and the top routes no wire across the block.
It reaches the block only at the signal pins and at the M9 straps.

Hand-off views
--------------

``make views`` writes the hand-off into ``build/flow/views`` from the final database. Each view comes from an
OpenROAD session of its own, so ``make -j4 views`` writes them side by side. On ``route-2`` that took 6 min
40 s with one thread a session, the read-back included.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Written by
   * - layout
     - ``osu_switch.gds``
     - the flow's GDS, copied
   * - abstract
     - ``osu_switch.lef``
     - ``write_abstract_lef -bloat_occupied_layers``, obstructions cut to the L (``flow/views_lef.tcl``)
   * - timing at SS and FF
     - ``osu_switch_slow.lib``, ``osu_switch_fast.lib``
     - ``write_timing_model``, one corner a session (``flow/views.tcl``)
   * - netlist with scan
     - ``osu_switch.v``
     - the final stage, without fill, tap and decap cells
   * - parasitics
     - ``osu_switch.spef``
     - the final stage's extraction
   * - constraints of ``func`` and ``shift``
     - ``osu_switch_func.sdc``, ``osu_switch_shift.sdc``
     - ``write_sdc`` after the mode's SDC, with both corners and the parasitics loaded (``flow/views_sdc.tcl``)
   * - pin table
     - ``pin_table.rst``
     - ``scripts/pin_table.tcl``

Each Liberty view is written in a session with only its corner loaded, because with both loaded the fast view
takes the slow clock-to-output delays. It is written from the functional SDC without its port driver, since
``write_timing_model`` would count the block's own driver into every arc. The parasitics are read before the
SDC, because the SDC already times the design, and parasitics read after it left the clock-to-output arcs of
``route-2`` 12 ps short at SS. ``write_timing_model`` leaves the derates out (a view of ``route-2`` written
without them came out the same), so the arcs are nominal at their corner and the top applies its own OCV
derate to the ``osu_switch`` cell. The block's own sign-off derates its cells by 5% and the SRAMs by 10%. The
views also list VDD and VSS as inputs without timing, which the top leaves unconnected in its netlist.

The hand-off SDCs stand alone. They hold the mode's constraints as plain commands with every figure resolved,
and they source no file. Their port delays name a register of the netlist as reference pin, so they apply to
the block's netlist, for example in flat timing of the chip, and not to the Liberty cell. The reasons for
their exceptions are given in the mode's SDC in ``constraints/``.

``make views`` ends by reading the views back in a fresh OpenROAD session for each mode, with the kit's
libraries and only the views' LEF, Liberty, netlist, SDC and pin table. It fails on a missing or empty view,
a read error, a pin that differs in name, layer or position between the LEF and the pin table, pins that differ
between LEF, Liberty and netlist, an obstruction outside the L, or a port without an input or output delay.
``make views-selftest`` shows it failing on a pin table with one pin moved, an SDC with one input delay
removed, a LEF that obstructs the notch, and a missing Liberty view. ``make pin-table VIEWS_RUN=<run>`` writes
the committed copy of the pin table from the final database.
