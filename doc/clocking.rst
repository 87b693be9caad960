Clock tree and scheduled skew
=============================

The core_clk tree starts at the ``core_clk`` pin on the south edge, at x = 237.6 um, close to the middle of the
east part where the macros and most sinks lie. It is built from SLVT clock buffers with its wires estimated on
M5, whose resistance is about 19 ohm/um against the 51 ohm/um that the platform assumes by default. tod_clk and
pclk drive a few hundred flops each near the south edge and get plain trees.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Reason
   * - insertion delay, every core_clk sink
     - 350 ps or less
     - balances with the neighbouring blocks
   * - skew among flops outside scheduled groups
     - 80 ps or less
     - 
   * - each scheduled offset
     - 150 ps or less
     - 
   * - hold buffers at the fast corner
     - under 8% of standard-cell area
     - 
   * - clock pin slew at typical
     - 60 ps or less
     - the sign-off limit for ASAP7

Scheduled groups
----------------

An offset helps only the paths between its group and the rest, so a macro never shares its offset with the
registers on its own pins. We plan two kinds of groups.

The SRAM clock pins are clocked early, by about 60 to 100 ps. The fakeram models ask for 50 ps of hold on every
input at every corner, and an early macro clock covers it, so the 1,794 macro inputs (six buffers of 266 inputs,
three contexts of 52, the link macro's 42) need no hold buffers. The read data gets the same time in hand on its
way to the capture flops, which matters most in the context loop. The cost is setup time on the paths into the
macros, which start at flops placed close to the pins.

Loop flops that static timing shows need a late clock get an entry of their own. None is planned before the
first tree, since the context loop is cut into a read cycle, an update cycle and a write cycle.

Hold-buffer estimate
--------------------

Without offsets, each macro input would need about 50 ps of added delay at the fast corner, three to five delay
cells each, or some 5,400 to 9,000 cells. With the macro clocks early by at least 60 ps, the estimate is the
paths that cross a group edge the other way: the read data of each macro into flops clocked on time gains hold
margin, and only paths from flops with a late offset into plain flops lose it. With no late group planned, the
estimate is a few hundred delay cells, well under 8% of the standard-cell area. It is checked at the first tree.

Latency budget
--------------

The insertion target is 350 ps at SS with the late derate, at the farthest register. The first region tree, in
LVT with delay stages in front of the early regions, reached 508.6 ps in run ``route-2``, and its critical path
shows where the time went: 44 ps to the pin's buffer, 63 ps of trunk and its repeater, 80 ps in three BUFx4
delay stages, 32 ps in the region buffer and its first tree level, 82 ps in an ICGx4, 40 ps in the leaf. We
budget each level of the new tree in SLVT, whose buffers are about a quarter faster than LVT at SS. SLVT cells
are 12.5% of the cells against a limit of 28%, and the tree adds a few hundred.

.. list-table::
   :header-rows: 1

   * - Level
     - Cell
     - Wire
     - Budget at SS (ps)
   * - port to the pin's buffer
     - BUFx24 (SLVT)
     - pin
     - 35
   * - trunk from the pin to a region
     - BUFx16f and repeaters (SLVT)
     - up to 320 um on M5 to M7
     - 125
   * - region buffer and its tree, two levels
     - BUFx24, BUFx4 to BUFx16f (SLVT)
     - within the region
     - 80
   * - clock gate (gated registers only)
     - ICGx1 (RVT), the wrapper's cell
     - to its leaves
     - 70
   * - leaf
     - BUFx8 (SLVT), 16 registers
     - within 20 um or so
     - 30

The ungated path sums to 270 ps, and the gated path would sum to 340 ps if the gate hung at the end of a region
tree. It hangs on an earlier tap instead, chosen so that its registers arrive with the rest, so the gate's delay
is taken from the tree's upper levels and not added to them. The remaining 10 to 80 ps are for the spread
between regions.

Building the tree
-----------------

``flow/clock_tree.tcl`` builds the tree in four steps, because the tree builder left alone puts the SRAMs and
the clock gates on a macro tree of its own and delays the registers to match, and because one tree over the L
puts its branch points on the SRAM columns (``runs/cts_regions.rst``).

1. The SRAM and clock-gate clock pins are taken off the clock net, and a BUFx24 at the pin drives the rest.
2. The ungated registers are split by location into regions of about a thousand (k-means). Each region gets a
   BUFx24 at its centre and a tree of its own, fed by a trunk of its own from a BUFx16f beside the pin's
   buffer. SLVT BUFx4 delay stages in front of the early regions bring every region's mean to that of the
   latest. We tried trunks from a hub at the registers' centre, so that their lengths would differ less (run
   ``cts-trial-hub``). The hub stood at (143.4, 128.0) um, 222 um of wire from the pin, which put the farthest
   region 413 um from the pin against 323 um without it, and the region means before balancing were 222 to
   374 ps against 188 to 290 ps from the pin. The trunks start at the pin.
3. Each clock gate keeps the ICGx1_ASAP7_75t_R that the RTL instantiates, moved to the middle of its registers,
   because the gate-level simulation models that cell as a gate and the other ICG cells as a plain latch (run
   ``route-2`` swapped in an ICGx4 and its final netlist failed from cycle 17). The gate drives one BUFx8 for every
   16 registers, each at the centre of a cluster of its registers (k-means), so that no leaf wire crosses the
   whole register. The first tree cut the registers into strips along their longer side, and 257 clock pins
   behind those leaves had 197.9 ps of slew at TT against the 60 ps limit. The gate is hung on the tap of the
   ungated tree whose arrival brings its registers to the registers' mean, chosen again from the measured branch
   delay in three rounds.
4. Each SRAM clock pin gets a BUFx4 beside it, on the tap that brings the pin about 80 ps ahead of the
   registers' mean, also in three rounds.

A tap is the output of any buffer of the ungated tree, and a far tap costs a picosecond a micron in the choice,
since its wire is the part of the estimate least to be trusted. The offsets are then in the routed tree and not
only in the SDC. The skew table below is filled from the tree of the named run.

Skew table
----------

Each SRAM clock pin is a scheduled group of its own. The figures below come from the routed tree of run
``route-2`` (``runs/route_first.rst``), with parasitics extracted from the layout, whose detailed routing still
has violations. The offset is the pin's lead on the registers' mean at SS, from ``scripts/check_targets.tcl``.
The slacks are those of the read data from the macro, the path the offset serves: setup at SS and hold at FF,
from the macro report of ``flow/final.tcl``. ``scripts/check_targets.tcl`` reads this table and fails when the
tree and a row differ by more than 15 ps.

.. list-table::
   :header-rows: 1

   * - Group
     - Offset (ps)
     - Path served
     - Slack at SS (ps)
     - Slack at FF (ps)
   * - ``u_block_buffer/g_bank\[0\].u_lower.u_macro``
     - 90.2
     - bank 0 read data into the egress landing stages
     - 667.1
     - 135.6
   * - ``u_block_buffer/g_bank\[0\].u_upper.u_macro``
     - 85.2
     - bank 0 read data into the egress landing stages
     - 672.3
     - 136.6
   * - ``u_block_buffer/g_bank\[1\].u_lower.u_macro``
     - 118.6
     - bank 1 read data into the egress landing stages
     - 709.0
     - 113.6
   * - ``u_block_buffer/g_bank\[1\].u_upper.u_macro``
     - 64.3
     - bank 1 read data into the egress landing stages
     - 695.2
     - 116.6
   * - ``u_block_buffer/g_bank\[2\].u_lower.u_macro``
     - 36.6
     - bank 2 read data into the egress landing stages
     - 650.4
     - 113.7
   * - ``u_block_buffer/g_bank\[2\].u_upper.u_macro``
     - 43.1
     - bank 2 read data into the egress landing stages
     - 670.9
     - 115.7
   * - ``u_queue_manager/u_dequeue_context.u_macro``
     - 62.9
     - dequeue context read into the update cycle of its loop
     - 451.1
     - 138.8
   * - ``u_queue_manager/u_enqueue_context.u_macro``
     - 150.4
     - enqueue context read into the update cycle of its loop
     - 527.4
     - 96.0
   * - ``u_queue_manager/u_rate_context.u_macro``
     - 99.3
     - rate context read into the egress rate word
     - 782.2
     - 127.3
   * - ``u_queue_manager/u_slot_links.u_macro``
     - 87.3
     - link read into the dequeue's ring update
     - 781.1
     - 155.5

No loop flop has a late offset yet. In the routed tree the enqueue context leads by 150.4 ps, just over the
150 ps limit, and bank 2's halves by only 37 and 43 ps, under the planned 60 to 100 ps. The tree misses its
insertion and skew targets, so the offsets are taken against a register mean of 360.8 ps at SS that itself
must come down.