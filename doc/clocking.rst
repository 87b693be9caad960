Clock tree and scheduled skew
=============================

The core_clk tree starts at the ``core_clk`` pin on the south edge, at x = 237.6 um, close to the middle of the
east part where the macros and most sinks lie. It is built from SLVT clock buffers. The clock nets above the leaves route on M6 and M7,
whose resistance is about 12 ohm/um against 19 on M5 and the 51 ohm/um that the platform assumes by default,
and the tree is estimated on M6. tod_clk and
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
were 12.5% of the cells against a limit of 28% when this budget was drawn up (16.8% in ``route-6``), and the tree adds a few hundred.

.. list-table::
   :header-rows: 1

   * - Level
     - Cell
     - Wire
     - Budget at SS (ps)
     - Routed, ``route-8`` (ps)
   * - port to the pin's buffer
     - BUFx24 (SLVT)
     - pin
     - 35
     - 8 to its input
   * - pin's buffer to the splitters
     - BUFx24 (SLVT), one of 7 splitters
     - 10 um from the pin's buffer
     - (none planned)
     - 31 to 34
   * - splitter to the trunk buffers
     - BUFx16f (SLVT), one trunk buffer per group
     - 15 to 35 um out
     - (none planned)
     - 33 to 37
   * - trunk from its buffer to a group
     - BUFx16f and 0 to 2 repeaters (BUFx12f, BUFx16f, SLVT)
     - up to 320 um on M6 and M7 (about 360 um to the north-east hubs)
     - 125
     - 34 to 51 for the first segment, 33 to 68 for each further one; 34 to 170 in all
   * - delay stages
     - 0 to 3 BUFx4 (SLVT)
     - beside the group buffer
     - (none planned)
     - 22 to 42 each
   * - region buffer and its tree, two levels, then the leaf
     - BUFx24, BUFx4 to BUFx16f, BUFx8 (SLVT)
     - within the region
     - 80 + 30
     - 117 to 140 (regions of 500 registers and more), 58 to 103 (the small port regions)
   * - hub buffer, clock gate, the gate's BUFx16f and the leaf
     - BUFx16f, ICGx1 (SLVT), BUFx16f, BUFx8 (SLVT)
     - within the hub's registers
     - 45 + 30
     - 103 to 158

The budget column is the plan of ``route-2``'s time; the last column is measured level by level on the
routed, extracted final database of run ``route-8`` (``runs/route_eighth.rst``), as late arrivals at SS at the
input of each cell on the clock paths of hubs 9, 12 and 13 and regions 0, 21 and 27, and from each group
buffer's input to its latest register for every group. Summed, the latest group (region 27) comes to 8.3 +
32.4 + 36.0 + 47.0 + 50.1 + 60.8 (the trunk in three segments) + 62.5 (two delay stages) + 60.2 = 357.3 ps, and
hub 12 to 8.3 + 32.3 + 37.2 + 50.6 + 67.8 (two segments) + 41.7 (one delay stage) + 117.5 = 355.5 ps. Three levels that the plan did not have (the splitters, the
trunk buffers and, on gated registers, the hub with its gate and gate driver) take about 70 ps and 100 ps,
and the trunk to the north-east corner takes 110 to 170 ps against its budget of 125, so the fastest path to a
north-east group leaves no room for a delay stage. The delay stages in front of those groups came from a balance
on the global routes, whose trunks were faster than the extracted ones (``runs/cts_clock_routes.rst``); the
tree moves (Tree ECO after routing, step 1) take them out on the routed database.

The routed tree of ``route-cts10`` overran this budget where the plan changed (``runs/cts_root.rst``): from the
port through the pin's buffer to a trunk buffer's output took 82 to 102 ps against 35 ps for the pin's buffer,
since that buffer drove all 56 trunks; the trunk to the hubs of port 3's output entries, some 360 um from the
pin, took about 140 ps; and since every gate now hangs on a hub, its gate, the gate's driver and the leaf (about
115 ps after the hub) add to the trunk instead of replacing the tree's upper levels. Those hubs set the balance
target. The splitters of step 1 and the upper clock layers on M6 and M7 bring the insertion to 374.9 ps at SS at
global route (run ``cts-13``), still over the target.

Building the tree
-----------------

``flow/clock_tree.tcl`` builds the tree in five steps, because the tree builder left alone puts the SRAMs and
the clock gates on a macro tree of its own and delays the registers to match, and because one tree over the L
puts its branch points on the SRAM columns (``runs/cts_regions.rst``).

1. The SRAM and clock-gate clock pins are taken off the clock net, and a BUFx24 at the pin drives the rest.
   Since run ``cts-11`` the pin's buffer drives a BUFx24 splitter for every eight trunks (7 for the 56 trunks
   of the current tree), each with the trunks whose far ends lie in one direction from the pin. Driving all 56
   trunk buffers itself, the pin's buffer and its net took the port to a trunk buffer's output to 82 to 102 ps
   in the routed tree of ``route-cts10``; at global route the splitters took 28 ps off the insertion delay
   (``runs/cts_root.rst``). The splitters and trunk buffers switch every cycle, and standing together beside
   the pin they gave 2.09% of static drop on VDD in ``signoff-6`` against the 2% limit. Since run ``cts-14``
   each splitter stands 10 um out from the pin's buffer towards its trunks, and each trunk buffer 15 to 35 um
   out along its own trunk (at most half way to its far end), which spreads them over about 1,500 um2 of the
   rows around the pin.
2. The ungated registers other than port registers are split by location into regions of about a thousand
   (k-means). Each region gets a BUFx24 at its centre and a tree of its own, fed by a trunk of its own from a
   BUFx16f beside the pin's buffer. We tried trunks from a hub at the registers' centre, so that their lengths
   would differ less (run ``cts-trial-hub``). The hub stood at (143.4, 128.0) um, 222 um of wire from the pin,
   which put the farthest region 413 um from the pin against 323 um without it, and the region means before
   balancing were 222 to 374 ps against 188 to 290 ps from the pin. The trunks start at the pin.
3. The port registers (the ingress capture registers, the egress output entries and the output pointer and
   its copies) must arrive within the port window at every corner, and in the large regions they took each
   region tree's spread. The ungated port registers are split into regions of their own, at most 120 um across
   (half perimeter), with a trunk each like the other regions.
4. Each clock gate keeps the ICGx1_ASAP7_75t_SL that the RTL instantiates, moved to the middle of its registers.
   The wrapper named the RVT cell until run ``cts-14``. Every gated path runs through the gate, and the gated
   hubs were the latest groups of ``route-6``, so the wrapper now names the SLVT cell: with a BUFx16f as its
   load (2.3 fF) it takes about 24 ps at SS against about 40 ps for the RVT cell, and it tracks the SLVT buffers around
   it from SS to FF.
   The gate drives one BUFx16f beside it, which drives one BUFx8 for every 16 registers, each at the centre of a
   cluster of its registers (k-means), so that no leaf wire crosses the whole register. The first tree cut the
   registers into strips along their longer side, and 257 clock pins behind those leaves had 197.9 ps of slew at
   TT against the 60 ps limit. A cluster wider than 40 um is cut in two across its longer side until none is,
   since such a leaf of port 0's landing stage gave 7 clock pins 74.3 ps of slew at TT in run ``tree-3``.
   Driving its leaves itself, the ICGx1 left the gated registers up to 223 ps late (``cts-trial-icg``). The
   gates are grouped by location, at most 60 um across, and each group hangs on a gate hub: a BUFx16f among
   its gates that drives their clock pins directly, on a trunk of its own from the pin. Until commit
   ``2e44f64`` each gate hung instead on the tap of the register tree whose arrival brought its registers to the
   mean, through a BUFx4 at the tap. Few taps lay near the gates, so the BUFx4 drove up to 125 um of wire, and
   the gated output entries of run ``cts-8`` lay 2 to 65 ps late at SS against the mean of all registers
   (``runs/cts_ports.rst``).

   SLVT BUFx4 delay stages in front of the early regions and hubs then bring every group's mean to that of the
   latest. Each group's mean is read on the placement estimate plus a correction, the difference between a
   global route of the clock nets alone and that estimate before any delay stage (0 to 19 ps in ``cts-14``). Every buffer that the script places lies outside the macros and their keep-outs, since a gate put
   on a macro was legalized 58 um from its driver in ``cts-4``.
5. Each SRAM clock pin gets a BUFx4 beside it, on the tap that brings the pin about 80 ps ahead of the
   registers' mean, also in three rounds.

After the tree, ``flow/scan_reorder.tcl`` orders each scan chain's flops leaf by leaf, so that nine in ten shift
paths run between flops of one leaf (``runs/cts_second.rst``).

The route of the second pass, ``route-3``, used the tree of ``cts-4``, with neither the gate feeds nor the
reorder. Both came after it and have been run up to the tree and global route only.

Clock routes
------------

The global router takes the clock nets above the leaves to M6 and M7 when it routes them alone, but routed
with the signals the trunks of ``route-6`` kept 5.5 mm of their guides on M2 to M5, most of it along the south
edge beside the pin. The trunk of hub 13 had 123 um of its 149 um there, and its registers came 47 ps later at
global route than at the tree. ``flow/clock_route.tcl`` therefore routes the nets above the leaves alone from
the tree's database, and the global route stage gives each of them those guides, provided its pins are still
where they were routed. The clock buffers and gates are held in place through the stage's repair for this.
With those guides ``cts-14`` met both targets at global route (333.3 ps, 62.7 ps) but not once routed and
extracted (366.3 ps, 101.0 ps before the ECOs): the extracted trunks on M6 and M7 carry about 1.6 times the
wire capacitance of the estimate, from the coupling to the signal wires beside them, so the long trunks to the
north-east corner come out 40 to 53 ps late (``runs/cts_clock_routes.rst``).

A tap is the output of any buffer of the ungated tree, and a far tap costs a picosecond a micron in the SRAM
branches' choice, since its wire is the part of the estimate least to be trusted. The offsets are then in the
routed tree and not only in the SDC. The skew table below is filled from the tree of the named run.

Tree ECO after routing
----------------------

The tree balances its regions on placement estimates, and routed they spread further: in run ``eco-5`` the
port registers of regions 10 and 11 (the egress output registers) were 48 to 81 ps behind the mean arrival of
all registers at SS and those of region 9 (the ingress capture registers) up to 69 ps ahead of it, against the
port-register window of 5% of the period (55.6 ps) that sign-off holds at every corner. The tree moves change
the tree from the measured delays of the routed database's extraction. Since commit ``d1a873e`` they run in the
post-route ECO's round 1 (``flow/tree_moves.tcl``, sourced by ``flow/eco.tcl``), before its repair and its
reroute of the whole block; until then ``flow/eco_tree.tcl`` ran them as a stage of its own after the ECO, with
steps 1 and 2 below:

1. Port window, skew and insertion (since commit ``07bf21d``). For every region and hub the steps are measured
   on the database: a delay stage in front of the group's buffer that drives only the next buffer can go (the
   group gains what the stage and its wire took), a clock wire on the group's trunk that takes more than 25 ps
   at the fast corner can take a repeater, and up to three BUFx4 delay stages can be added (the mean of the
   database's single-load stages: 24.8 ps at SS and 15.9 ps at FF on ``cts-14``'s routed tree). A group takes
   only steps on cells that lie on its own path alone, since a step moves every group below its cell. At each
   turn the one step of one group that lowers the cost most, by 1 ps at least (2 ps for a repeater, which cuts
   into a routed trunk), is taken. The cost is the worse skew of the two corners, plus twice what the latest
   register arrival at SS stands over 340 ps, plus four times what the worst port register stands outside 10 ps
   inside the window; skew and latest arrival are read as ``scripts/check_targets.tcl`` reads them, from the
   mean and late arrival of every register. A step earlier may take at most the worst setup slack at SS of
   the paths that the group captures from other groups, less 5 ps, and a step later that of the paths it
   launches into them: a shift of the whole group leaves its paths inside the group as they are. The worst 40
   such paths (3 an endpoint) are read for each group. Hold is left to the repair after the moves, since a
   group's worst hold slack comes mostly from paths inside it. Until commit ``07bf21d`` the step served the port
   window alone, moved only the region of the worst port register, and took each group's worst setup and hold
   slack over all its paths, inside the group too; on ``cts-14``'s routed tree that stopped it at once (region
   27, late, had 11.9 ps of hold slack on the paths it launches). With ``TREE_ECO_PLAN_ONLY=1`` the stage stops
   after printing its plan.
   Clock pins over 62 ps of slew at SS then get a BUFx8 beside them on their leaf's net (step 1c). On
   ``cts-14``'s routed tree one register of port 1's output pointer, placed some 80 um from the other three
   registers of its leaf, read 66.6 ps at SS and 62.9 ps at TT (sign-off's limit is 60 ps at TT); its slew comes
   from the leaf's wire and hardly changes with the corner, and the next pins read 60.6 and 56.3 ps. The new
   buffer hangs on the leaf's output, not on the leaf's parent as the step taken out below did.
2. (The stage of its own only.) Signal nets over the slew limit got a BUFx12f driver and were routed again. The five slew misses of
   ``eco-5`` were on four nets across bank 1 whose routes had detoured (one had about 250 um of wire and 128
   vias for 77 um between its pins).

In the stage of its own, hold, setup and slew were then repaired on the extraction (hold to zero, not to the
post-route ECO's 5 ps margin), and only the nets that changed were routed again; on ``route-8``'s database that
stuck at 171 violations for 60 passes (``runs/route_eighth.rst``), each pass as long as one over the whole
block. Commit ``36552dc`` made that stage route as the post-route ECO does (the whole block again along its
guides, then a second repair and a route of the nets it touches), which doubled the whole-block routes of a
build: a clean ``make signoff`` would have taken about 8.7 hours. So the moves went into the ECO's round 1,
whose repair (hold to 5 ps) sees the moved tree and whose reroute routes the new clock nets with the rest; the
ECO's round 2 then repairs on the reroute's extraction. Both ECO routes take a pin's net off its wire and run
again when the router stops on DRT-1231 (a pin without an access point), up to four attempts.

Step 2 of the stage of its own (a stronger driver for each net over the slew limit) did not move into the ECO.
On ``route-10``'s ECO database, round 2's routing left 8 slew misses, 4 of them beyond the threshold swap
(worst 370 ps against 320 at SS, a ``BUFx2_SL`` wire buffer driving 43 fF over 81 um). Since commit ``09a7334``
the ECO has a round 3, which runs only when round 2's extraction shows a slew or capacitance miss:
``repair_design`` with a margin of 10% on that extraction, legalization of the new cells alone, and a route of
the nets that it touches, with round 2's database kept if the router does not end clean. The margin covers the
difference between the global router's estimate of a new net and its extraction, which is how round 2's own
buffers came out over the limit.
On ``eco-10``'s database (run ``round3-1``, ``runs/route_eleventh.rst``) round 3 buffered 177 nets with 247
buffers, but the router stuck at 5,751 violations around the 425 nets it had to route, and the stage kept round
2's database. Since commit ``765060c`` the threshold swap ends with a smaller step for the pins that no flavour
mends: the driver becomes the next larger cell of its function and flavour (on that database, ``BUFx2_SL`` to
``BUFx4_SL`` took the worst pin from 370.2 to 306.4 ps), and only its nets are routed again (14 nets for 4
drivers).

Threshold swap after the ECO
----------------------------

``flow/eco_swap.tcl`` runs on the post-route ECO's database and mends the last hold and slew misses without
moving a cell or a wire. In the kit's LEF the three threshold flavours of a cell (``_SL``, ``_L``, ``_R``) have
the same size, pins and obstructions and differ only in the implant layer, so a swap keeps every route and the
extraction stays valid. Each endpoint under 2 ps of hold at a corner has the cells of its data path, from the
endpoint back to the launching register, taken one flavour slower one at a time until it meets 2 ps; the
driver of each pin over the slew limit is taken one flavour faster, then each load on its net one flavour
slower, for its smaller input capacitance (pin B of NAND3x1 at SS: 1.253 fF ``_SL``, 1.215 fF ``_L``, 1.171 fF
``_R``). A swap stays only if it improves its
endpoint or pin and no corner's worst setup or hold falls below the smaller of its value before and the
margin (5 ps setup, 2 ps hold). Its trial on ``route-8``'s ECO database (run ``swap-1``): the write data into
bank 2's lower macro went from -4.4 ps to +10.8 ps of hold at FF (its ``BUFx2`` and its launching register from
``_L`` to ``_R``), setup stayed at +23.6 ps at SS, and three of the five slew pins met the limit (two drivers from
``_R`` to ``_L``); the other two have ``_SL`` drivers already and need a larger cell, which the swap cannot give.
On ``tree-9``'s database (run ``swap-2``) the one pin left over the limit, 0.15 ps over with an ``_SL`` driver,
met it when its load went from ``_SL`` to ``_L`` (320.15 to 319.69 ps).

The swap stage also takes the data-path cells of each endpoint under 5 ps of setup at SS one flavour faster,
and, while the latest register clock arrival at SS stands over 342 ps, resizes one clock cell a turn on that
register's clock path (up to 60 turns; ``pull_latest``); the resized cells' nets are then routed again. Those
resizes are judged on the extraction read before them.

Closing ECO
-----------

``flow/eco_close.tcl`` runs on the swap stage's routed database and judges the clock insertion and the hold and
setup margins on a fresh extraction of the database as it stands. Each pass mends what it finds, routes the nets
whose pins changed, and the next pass starts with a new extraction, so every figure that ends the stage was
read on the route that made it:

* the first pass mends hold and setup alone: each endpoint under 2 ps of hold at a corner gets the flavour swaps
  of the threshold swap and, if still under, a ``BUFx2_ASAP7_75t_R`` in front of it; each endpoint under 5 ps of
  setup at SS gets flavour swaps one step faster;
* from the second pass on, while the latest register clock arrival at SS stands over 348 ps, one clock-cell
  resize a turn on that register's clock path, down to 345 ps (at most 12 turns), then the hold and setup mends
  again.

Each change stays under the swap stage's rule (it must improve its register or endpoint, and no corner's worst
setup or hold may fall below the smaller of its value before and the margin). Only the new and resized cells move
in legalization and only the nets whose pins changed are routed again; cells and nets are compared by master
name without the threshold flavour, since a flavour swap moves no pin. The stage makes at most two passes of
change; a pass whose route does not end clean ends the stage with the database it judged, so a pull-in that does
not route leaves the first pass's result.

The stage was added because in ``route-13`` the swap stage's pull-in expected 343.3 ps and a worst hold of
-2.6 ps at FF, and the final database read 350.9 ps and -8.7 ps (``runs/route_thirteenth.rst``). It has not yet
routed clean: in its three runs on that run's swap database (``close-1`` to ``close-3``,
``runs/close_stage.rst``), with 25 clock resizes and without any, the router stopped at 110, 112 and 78
violations, largely at the same places in the egress rows, and the stage kept its input. In each run the
router's first attempt stopped on DRT-1231 at the same untouched scan input in its third pass, and the second
attempt never came down as the swap stage's route did (1,387, 85, 22, 0 violations in ``route-13``). The first pass mends
hold and setup alone since ``close-3``, so that a pull-in whose route fails leaves those margins met.

A step that split clock leaves whose registers lie more than 60 um apart, for the clock-pin slew of
``eco-5``'s port 0 landing leaf, was tried once on ``eco-5``'s database (run ``tree-1``) and taken out: each new leaf buffer hung
on its parent's net, whose wire grew with it, and a leaf of region 11 behind such a parent came 80 ps late at
FF, for hold -51.5 ps on 40 and more egress output registers. The repair in that session did not see it, since
it works on the extraction from before the change. Driving the far half from the old leaf's output instead
would leave the parent alone; it has not been tried.

On ``eco-5``'s database the first step moved nothing: region 11 held the worst register, 81.2 ps late at SS,
and the paths it captures from ``out<p>_ready`` had 3.1 ps of setup slack, so it could not move a step earlier.
That path is why the output registers sat late; the egress output stage of two entries (commit ``e69b8ba``)
takes the ready input off the registers' enables, so that a later layout can move them.

Since commit ``0ce4f62`` the output entries load through clock gates, so they are gated port registers (2,448
of them). With every gate on a gate hub (Building the tree, step 4), the region step treats each hub as a
region: a register counts with the first region or hub buffer on its clock path, through its gate, and a hub
moves by the same steps as a region. Until then a gated register belonged to no region, and a region that moved
also moved the gates hung on its taps without weighing their slack. The hub step has not yet run on a routed
tree.

Skew table
----------

Each SRAM clock pin is a scheduled group of its own. The figures below come from the final database of run
``route-13`` (``runs/route_thirteenth.rst``): a clean build of the RTL of commit ``31bd833`` to the GDS, whose
threshold-swap stage is that of commit ``313b48a``, with parasitics extracted from the layout (offsets from ``scripts/check_targets.tcl`` and
slacks from the macro report of the same final database; they were filled by ``scripts/skew_table.py``). The offset is the pin's lead on the registers' mean, from ``scripts/check_targets.tcl`` at SS
and at FF. The slacks are from the macro report of ``flow/final.tcl`` with the flow's constraints: the read
data out of the macro, which the offset helps, and the write, address and enable paths into it, which the
offset costs, each as setup at SS and hold at FF, with the SPEF read back at each corner as in sign-off (the
report of commit ``05e0344`` and earlier timed the extraction in memory and did not match sign-off; the slacks
here are from the corrected ``flow/final.tcl`` on the same database). They rest on the fakeram models, whose timing is typical only,
so they are estimates. ``scripts/check_targets.tcl`` reads the SS offset of this table and fails when the tree
and a row differ by more than 15 ps. The offset and slack columns are generated: ``scripts/skew_table.py`` writes
them from the log of ``scripts/check_targets.tcl`` and the macro report of ``flow/final.tcl``, and stops on a row
that either lacks.

.. list-table::
   :header-rows: 1

   * - Group
     - Offset at SS (ps)
     - Offset at FF (ps)
     - Paths served
     - Read setup, SS (ps)
     - Read hold, FF (ps)
     - Write setup, SS (ps)
     - Write hold, FF (ps)
   * - ``u_block_buffer/g_bank\[0\].u_lower.u_macro``
     - 67.3
     - 48.0
     - bank 0 read into the egress landing stages
     - 328.7
     - 179.0
     - 137.5
     - 116.5
   * - ``u_block_buffer/g_bank\[0\].u_upper.u_macro``
     - 72.1
     - 57.1
     - bank 0 read into the egress landing stages
     - 383.6
     - 128.3
     - 210.7
     - 96.0
   * - ``u_block_buffer/g_bank\[1\].u_lower.u_macro``
     - 40.9
     - 25.3
     - bank 1 read into the egress landing stages
     - 456.5
     - 144.5
     - 198.4
     - 48.2
   * - ``u_block_buffer/g_bank\[1\].u_upper.u_macro``
     - 72.3
     - 51.2
     - bank 1 read into the egress landing stages
     - 512.4
     - 119.1
     - 258.9
     - 56.0
   * - ``u_block_buffer/g_bank\[2\].u_lower.u_macro``
     - 7.6
     - -1.6
     - bank 2 read into the egress landing stages
     - 296.9
     - 234.4
     - 127.2
     - 19.3
   * - ``u_block_buffer/g_bank\[2\].u_upper.u_macro``
     - 30.1
     - 21.0
     - bank 2 read into the egress landing stages
     - 309.8
     - 205.9
     - 147.5
     - 16.7
   * - ``u_queue_manager/u_dequeue_context.u_macro``
     - 74.3
     - 53.7
     - dequeue context: read into the update cycle, and the write back
     - 445.2
     - 123.9
     - 693.9
     - 39.5
   * - ``u_queue_manager/u_enqueue_context.u_macro``
     - 94.5
     - 66.2
     - enqueue context: read into the update cycle, and the write back
     - 413.6
     - 127.4
     - 629.6
     - 51.6
   * - ``u_queue_manager/u_rate_context.u_macro``
     - 78.7
     - 58.7
     - rate context: read into the egress rate word, and its count update
     - 747.0
     - 112.2
     - 708.2
     - 24.2
   * - ``u_queue_manager/u_slot_links.u_macro``
     - 74.1
     - 56.3
     - links: read into the dequeue's ring update, and the link write
     - 794.8
     - 135.4
     - 723.1
     - 57.0

No loop flop has a scheduled offset. The loops' worst paths run through the context macros, whose read setup
has 367.0 ps or more at SS and whose write setup has 717.1 ps or more (``route-9``), so no loop flop needs a late
clock for setup. The offsets cost hold on the macro inputs at FF instead, against the 50 ps hold of the fakeram
models. Every macro input meets it in ``route-9``, the rate context's write with the least to spare (5.1 ps),
then bank 2's lower half (7.5 ps), whose clock pin comes 17.2 ps behind the register mean at SS and 15.2 ps
behind it at FF (design review C3-5), then bank 2's upper half (11.4 ps). In ``route-8`` bank 2's lower half
missed by 4.4 ps (run ``signoff-8``); the threshold swap mended that path (run ``swap-1``), and in ``route-9``
the tree ECO's repair had already met it, so the swap found no hold endpoint under 2 ps. Sign-off's slack
check passes on ``route-9``'s database at every corner in both modes (setup +22.7 ps, hold +3.0 ps, run
``signoff-9``). The tree meets its targets there: insertion 342.2 ps and skew 63.0 ps at SS, skew 60.6 ps at FF,
against a register mean of 283.1 ps at SS.
