Floorplan
=========

The block is an L. Its bounding box is 5:4, and the framer's FEC decoder takes a north-west notch of 40% of the
width and 45% of the height. The framer's payload enters on the notch's two inner edges, the four egress ports
leave on the east edge, and the APB, time of day, clocks and resets are on the south edge. Between them the
payload crosses the block from the notch to the buffer macros and from the buffer to the east edge, and the
macros are placed along that path. ``flow/floorplan.tcl`` builds all of it from the synthesized netlist,
finding every macro and port by query, and ``scripts/check_floorplan.tcl`` holds the result to this page in CI.

Outline
-------

The outline is frozen with the RTL. It follows from the cell area measured after placement (run ``place-4``)
at a starting utilization of 53%:

.. math::

   A_L = \frac{A_\mathrm{cells} + A_\mathrm{macros}}{0.53}
       = \frac{14\,935 + 27\,270}{0.53}\ \mathrm{um^2} = 79\,632\ \mathrm{um^2}

The notch takes 0.40 x 0.45 = 18% of the box, so the L is 0.82 of it, and a 5:4 box of that area is about
348.4 x 278.7 um. Widths are rounded to the 0.054 um site and heights to the 0.270 um row. The die is the core
grown by two rows on every side, so that the rails along the core's edge stay inside the die.
``FLOORPLAN_CELL_AREA`` in the Makefile holds the measured cell area.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen outline
     - Outline of the first routed run (``route-1``)
   * - cell area behind the outline (LEF, macros excluded)
     - 14,935 um2, placed
     - 12,128 um2, synthesized with scan flops
   * - macro area (six 256x256, three 2048x39, one 256x32)
     - 27,270 um2
     - 27,270 um2
   * - core bounding box
     - 348.408 x 278.640 um
     - 336.636 x 269.190 um
   * - notch
     - 139.374 x 125.280 um
     - 134.676 x 121.230 um
   * - core L
     - 79,620 um2
     - 74,292 um2
   * - die bounding box
     - 349.488 x 279.720 um
     - 337.716 x 270.270 um
   * - die L
     - 80,298 um2
     - 74,948 um2

Macro placement
---------------

The contexts are 166.6 um tall and cannot stand in the 148 um arm below the notch, so all three stand east of
the notch in one row on the core's south edge. Every macro keeps the kit's orientation family (R0 or MY) and
sits on the M4 track grid, with a 2 um keep-out in which no row is made.

.. list-table::
   :header-rows: 1

   * - Macro
     - Place (x, y in um)
     - Orientation
     - Why
   * - rate context
     - 140.8, 0.6
     - R0, pins west
     - Its dequeue read feeds the egress rate word, and its pins face the queue manager in the south-west arm.
   * - dequeue context
     - 162.7, 0.6
     - MY, pins east
     - Faces the loop channel.
   * - enqueue context
     - 199.0, 0.6
     - R0, pins west
     - Faces the dequeue context across the 16 um loop channel, where both context loops sit.
   * - slot links
     - 100.7, 0.6
     - R0, pins west
     - Among the queue manager's maps and rings in the south-west arm.
   * - buffer, bank k, upper half
     - 231.3, 0.6 + 92.3 k
     - R0, pins west
     - West column. Bank k is row k, so one sweep reads one row.
   * - buffer, bank k, lower half
     - 276.6, 0.6 + 92.3 k
     - R0, pins west
     - East column, beside the egress strip.

Each buffer column has a 12 um pin channel on its west side for the write and read buses and their repeaters.
The strip east of the buffer (26.5 um) takes the egress FIFOs and output registers of all four ports.

The queue manager, the register file, the APB bridge and the ToD synchronizer are fenced into the south-west
arm and the columns up to the loop channel (x 0.5 to 197.0 um, y 0.5 to 143.2 um). Without the fence, global
placement filled the loop channel with egress logic and left the queue manager in the far corner of the arm.
The fence stops 5 um below the notch, so that the ingress capture registers can sit under their pins. It
shapes global placement only: the detailed placer did not finish with it in place, so the place stage removes
it before legalization, and cells then move only to the nearest legal site.

.. figure:: ../runs/place_fence.png
   :width: 600

   Placement of run ``place-fence-3`` (``build/flow/3_place.odb``). Queue manager blue, ingress orange, egress
   yellow, buffer logic green, register file pink, APB bridge red-orange, ToD synchronizer dark blue. Macros
   are grey with their pin edge in red.

Pin plan
--------

Every port is a 0.4 um pin whose centre sits 0.2 um inside its edge, on M4 on the vertical edges and on M5 on the
horizontal ones. Positions along the south and west edges are given on the plan's 330 x 264 um box and scale with
the outline.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports, in order
     - Span
   * - notch, south edge (M5)
     - ``in_data[0]`` to ``in_data[255]``, west to east, then ``in_valid`` at the inner corner
     - x 2 um to the corner
   * - notch, east edge (M4)
     - ``in_sof`` at the inner corner, then ``in_data[256]`` to ``in_data[511]``, south to north
     - the corner to 2 um below the top
   * - east edge (M4)
     - port 0 to port 3 from south to north, each in its own quarter. Within a port: ``valid``, ``ready``,
       ``first``, ``last``, ``service[0]`` to ``[10]``, ``rate[0]`` to ``[38]``, ``data[0]`` to ``[255]``
     - one quarter of the height per port
   * - south edge (M5)
     - ``presetn``, ``pclk``, APB controls, ``apb_paddr``, ``apb_pwdata``, ``apb_prdata``
     - x 180 to 220 (plan's box)
   * - south edge (M5)
     - ``core_clk`` and ``core_rst_n``
     - x 225 and 227 (plan's box)
   * - south edge (M5)
     - ``tod_rst_n``, ``tod_clk``, ``tod_gray[0]`` to ``[23]``
     - x 232 to 260 (plan's box)
   * - west edge (M4)
     - ``scan_en``, ``test_mode``, then ``scan_in[c]`` and ``scan_out[c]`` for chain c = 0 to 15
     - y 90 to 140 (plan's box)

Power grid
----------

M1 and M2 carry the rails. Above them the core grid has M5 and M6 straps at 5.4 um, M7 pairs at 10.8 um and
M8 and M9 pairs at 20 um, with VDD and VSS 10 um apart on the top two layers. Each macro gets a grid of its own
whose M5 straps cross its horizontal M4 supply stripes and meet the core's M6 above. The chip's bumps land on
the M9 straps.

The six buffer macros draw 54 mW of the block's power (9 mW each), in a column 79 um wide that spans the full
height, about 2.5 W/mm2 before logic. The grid is therefore denser there on the vertical layers: an extra M7
pair in each column's pin channel, and extra M9 pairs between the regular ones, which halves the pitch of both.
Horizontal M8 crosses every region, so it keeps one pitch. The script asks for extra M9 pairs across both
columns, but the floorplan of run ``place-fence-3`` has them only from x 230 to 261 um, over the west column
(read back from the database: VDD at 240.5 and 260.5 um, VSS at 230.5 and 250.5 um). Why ``pdngen`` made two of
the four pairs is not yet understood.

.. list-table::
   :header-rows: 1

   * - Region
     - Power drawn
     - M7 (0.544 um)
     - M8 (1.6 um)
     - M9 (1.6 um)
   * - buffer columns (x 231 to 310 um)
     - 54 mW from macros, plus egress and buffer logic
     - a pair every 10.8 um, and one more in each pin channel
     - a pair every 20 um
     - a pair every 10 um over the west column, every 20 um over the east one
   * - contexts and loop channel (x 141 to 219 um)
     - 9 mW from macros, plus the context loops
     - a pair every 10.8 um
     - a pair every 20 um
     - a pair every 20 um
   * - south-west arm, ingress region and egress strip
     - logic only, and 1 mW in the slot links
     - a pair every 10.8 um
     - a pair every 20 um
     - a pair every 20 um

The stock via arrays break the deck's cut spacing at two levels, so the M6 to M7 connection uses a cut pitch
of 0.078 um and the M8 to M9 connection 0.114 um. The platform gives M8 and M9 no resistance, so the final
stage gives them the extraction rules' values before any drop analysis.

The drop itself is judged by sign-off's IR check with the bump grid of the integration notes as its sources.
That check has not been run on this grid yet, so no drop figure is given here.
