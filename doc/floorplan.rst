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

The contexts are 166.6 um tall and cannot stand in the 153 um arm below the notch, so all three stand east of
the notch in one row on the core's south edge. Every macro keeps the kit's orientation family (R0 or MY) and
sits on the M4 track grid, with a 2 um keep-out in which no row is made. Every macro has its pins on one
vertical edge, so its orientation decides which channel its logic and wires use.

.. list-table::
   :header-rows: 1

   * - Macro
     - Place (x, y in um)
     - Orientation
     - Why
   * - rate context
     - 147.9, 0.6
     - R0, pins west
     - Its dequeue read feeds the egress rate word, and its pins face the queue manager in the south-west arm.
   * - dequeue context
     - 169.8, 0.6
     - MY, pins east
     - Faces the loop channel.
   * - enqueue context
     - 208.1, 0.6
     - R0, pins west
     - Faces the dequeue context across the 18 um loop channel, where both context loops sit.
   * - slot links
     - 104.5, 0.6
     - R0, pins west
     - Among the queue manager's maps and rings in the south-west arm.
   * - buffer, bank k, upper half
     - 246.4, 0.6 + 97.3 k
     - R0, pins west
     - West column, facing its 18 um pin channel. Bank k is row k, so one sweep reads one row.
   * - buffer, bank k, lower half
     - 283.7, 0.6 + 97.3 k
     - MY, pins east
     - East column, 4 um behind the west one and facing the 32 um egress strip.

Channels and cell density
-------------------------

The first full pass (runs ``route-1`` and ``route-2``) had its buffer columns both facing west, a 6 um channel
beside the rate context, a 16 um loop channel, two 12 um buffer pin channels and the queue manager fenced into
the south-west arm and the columns up to the loop channel. Its first router pass left 88,613 violations, four
fifths of them at x 100 to 200 um and y 0 to 150 um, although the standard cells fill only about 29% of the L
outside the macros. We measured the cell area against the row area in 2 um bins on that pass's clock-tree
database (``scripts/density_map.tcl``):

.. list-table::
   :header-rows: 1

   * - Area
     - Width (um)
     - Mean density
     - 90th percentile
   * - south-west arm
     - 134
     - 0.23
     - 0.46
   * - beside the rate context
     - 6
     - 0.63
     - 0.99
   * - loop channel
     - 16
     - 0.48
     - 0.99
   * - buffer pin channel, west column
     - 12
     - 0.55
     - 0.94
   * - buffer pin channel, east column
     - 12
     - 0.58
     - 0.95
   * - egress strip
     - 27
     - 0.51
     - 0.70

The cells that a macro's pins pull to them fill a channel at about the same area whatever its width, so a
channel's width follows from that area and the density that we allow in it. We hold every channel to a mean
of 0.45 at placement, which leaves room for the clock tree and the hold buffers (8 to 10 points in the first
pass) below the 0.55 or so at which the first pass's M2 and M3 pin access began to fail. The global placer
gets a target density of 0.50 with one site of padding on each side of every cell, about 0.40 of real cell
area, in place of 0.60. The channel widths follow:

.. list-table::
   :header-rows: 1

   * - Channel
     - First pass (um)
     - Cell area in it, as a width at density 1 (um)
     - Width for 0.45 (um)
     - Now (um)
   * - beside the rate context
     - 6
     - 3.8
     - 8.4
     - 8
   * - loop channel
     - 16
     - 7.7
     - 17.1
     - 18
   * - buffer pin channel, west column
     - 12
     - 6.6
     - 14.7
     - 18
   * - buffer pin channel, east column
     - 12
     - 7.0
     - 15.5
     - none, the column faces the egress strip
   * - egress strip
     - 27
     - 13.8 plus the east column's 7.0
     - 46
     - 32

The outline is frozen, so the channels cannot all grow. Widened to 8, 18, 18 and 16 um, they would leave the
egress strip 20 um wide where it needs 46. The east column is mirrored instead, so that its pins face the egress strip, where its read
data goes. Its write data then crosses the west column on M6, the lowest horizontal layer above the macros'
obstruction, as the west column's read data already did. The channel between the columns, which was closed on three sides, becomes a 4 um gap with no rows, and
the egress strip, 32 um wide, holds both the egress logic and the east column's pin logic. It misses the 0.45
mean on paper. It borders no macro pins on its east side, so its cells spread across its whole width.

The queue manager is no longer fenced. The fence held its 43% of the cells in 35% of the free area, and the
placer found the region's minimum feasible density (padded cell area over free area) at 0.59 against its 0.50
target, and legalization had to drop it before detailed
placement. Without it the queue manager spreads over the south-west arm at the placer's target density, the
context loops' logic sits between the contexts, and the egress fetch logic that reads the dequeue context sits
in the loop channel beside it. We compared three floorplans at placement, all at the frozen outline, with the
same netlist:

.. list-table::
   :header-rows: 1

   * - Floorplan
     - WNS at SS, placed (ps)
     - 10 um bins over 0.6
     - over 0.7
     - densest bin
   * - channels 8, 18, 14, 14, no fence
     - +10.7
     - 15
     - 8
     - 0.83
   * - channels 8, 18, 18, 21, no fence
     - +12.7
     - 10
     - 5
     - 0.77
   * - channels 8, 18, 18, east column mirrored, no fence
     - +11.2
     - 6
     - 4
     - 0.80

The densest bins in every case lie on a buffer column's pin edge, level with the pins. We keep the mirrored
east column for its wider egress strip, which also takes the 1,240 egress pins' access, and for having no
closed channel. With the fence and the same target density, global placement was 222 ps worse at WNS and three
times worse at TNS than without it.

.. figure:: ../runs/place_channels.png
   :width: 600

   Placement of run ``place-F``. Queue manager blue, ingress orange, egress yellow, buffer logic green, register
   file pink, APB bridge red-orange, ToD synchronizer dark blue. Macros are grey with their pin edge in red.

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

The six buffer macros draw 54 mW of the block's power (9 mW each), in two columns 70.6 um wide together that span the
full height, about 2.75 W/mm2 before logic. The grid is therefore denser there on the vertical layers: an extra M7
pair in the west column's pin channel and one east of the mirrored east column, and extra M9 pairs between the
regular ones, which halves the pitch of both. Horizontal M8 crosses every region, so it keeps one pitch. Read
back from the floorplan database of this pass, the extra M7 pairs stand at x 234.5 and 320.9 um and the extra M9
pairs at x 249.7 to 319.7 um, four pairs over the two columns. The first pass had only two of them, over the west
column, because the script took the columns' east edge from whichever macro it read last. It now takes the
largest.

.. list-table::
   :header-rows: 1

   * - Region
     - Power drawn
     - M7 (0.544 um)
     - M8 (1.6 um)
     - M9 (1.6 um)
   * - buffer columns (x 246 to 317 um)
     - 54 mW from macros, plus egress and buffer logic
     - a pair every 10.8 um, and one more in each pin channel
     - a pair every 20 um
     - a pair every 10 um over the west column, every 20 um over the east one
   * - contexts and loop channel (x 148 to 228 um)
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
On run ``route-3`` it gave 7.98% on VDD (55.8 mV) in the channel between the buffer's banks 0 and 1 and at most
1.4% elsewhere (``runs/signoff_second.rst``). The lowest points all lay on one rail, the VDD rail at y 95.85 um,
from x 244 to 319 um: the top rail of the last row under bank 1. Read back from that run's database, the core
grid's M5 straps over the channel ended at y 95.333 um, so that rail had no M2 to M5 via over those 75 um and
was fed through its M1 and M2 wires alone. The macro grid's halo decides where the core grid stops. At 2.0 um it
ended at y 95.872 um, and the rail's via, which reaches 0.023 um past the rail, would have crossed that edge by
1 nm, so pdngen left it out and cut the straps back to the last via.

The macro grid's halo is now 1.9 um above and below each macro, inside the rows' 2 um keep-out, and 2.0 um at
the sides. With the rails 0.27 um apart, every macro's top and bottom edge then has its nearest rail at least
0.05 um clear of the halo's edge: 0.053 um under bank 0's top, 0.122 um under bank 1's bottom, 0.098 um over
its top, 0.052 um under bank 2's bottom, 0.056 um under the contexts' top and 0.074 um over the slot links'.
On the floorplan database with the 1.9 um halo, the thirteen M5 straps over the channel reach y 95.873 um and
each has a via on the rail at y 95.85 um. The next full run, release 1.0 (``route-4``, ``runs/release_1_0.rst``),
gave 1.68% on VDD (11.7 mV) and 1.83% on VSS at worst, both in the 50 um square at x 200, y 150 um beside bank 1,
and sign-off's IR check passed.
