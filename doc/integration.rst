Integration notes
=================

These notes are for the chip top, which places two copies of ``osu_switch``, one per OTUC4 line port.

Placement and pins
------------------

The block is an L-shaped outline whose north-west notch is left for the framer's FEC decoder. The framer's
ingress bus enters on the notch's two inner edges in bit order, the egress ports leave on the east edge with
port 0 at the south, and the APB, time of day, clocks and resets are on the south edge. The scan ports are on
the west edge. :doc:`floorplan` gives the outline and the pin order.

Clocks and resets
-----------------

``core_clk`` must come from the chip PLL, synchronous with the framer and the client mappers, and its insertion
delay inside the block is held to 350 ps so that it balances with them. ``tod_clk`` and ``pclk`` are
asynchronous to it and to each other. The three resets may be asserted and released independently, and
:doc:`interface` states what each does alone.

Power
-----

Signals route on M2 to M7, clocks on M4 to M7. M8 and M9 carry only power, and the block expects the chip's
bumps over its M9 straps: each rail's bumps 40 um apart, with a 16 um pad over the straps. The static drop
inside the block is held to 2% of the supply with this bump plan. The buffer region draws about 2.3 W/mm2 before
logic, and a sparser bump grid there raises the drop above the limit. The chip top must add its own drop to the
block's, since the IR-drop limit is shared between the levels.

Hand-off views
--------------

``make views`` writes the hand-off into ``build/flow/views``: the GDS, an abstract LEF
(``write_abstract_lef -bloat_occupied_layers``), Liberty views for the slow and fast corners, the final netlist
with scan, the SPEF and the SDCs of both modes. Each Liberty view is written in a session with only its corner
loaded, from the functional SDC without its port driver, so that the fast view carries the fast clock-to-output
and no arc counts the block's own assumption of the driver. The first views come from run ``route-2``, whose
detailed routing stopped after two passes with violations left (``runs/route_first.rst``), so they serve for a
trial of the chip top only.
