Design review
=============

The plan was reviewed against the requirements before design work began, by reviewers who had no part in it.
They worked concrete cases through it and recomputed its budgets. A second reading of the plan later added the
R2 cases. Every finding below was fixed in the plan or the specification, and each names the test or run that
covers it. Bench runs are named by their ``+test`` argument (see :doc:`verification`).

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - DR-1
     - With one bank beat fetched per visit and a round trip of two to three cycles, one port carried 115 to
       307 Gb/s depending on FIFO depth, so traffic on two or three ports missed 460 Gb/s and the buffer
       filled. The FIFO depth changed throughput.
     - serious
     - A fixed two-beat landing stage per port, outside ``EGRESS_FIFO_DEPTH``. The winner's address reaches the
       bank in the cycle of the win and the data lands in the next cycle.
     - ``workload`` (FIGURE throughput_gbps, at least 460) and ``two_ports`` at depth 2
   * - DR-2
     - A one-block queue is dequeued in the same slot as its service's next block is enqueued. The old-tail link
       write was sampled at the same edge as the dequeue's decision, so the new block was linked behind a freed
       slot and never left. The free map leaked until every block dropped.
     - serious
     - The dequeue decides in phase 1, the enqueue in phase 2 against the updated flops. The old-tail link
       write moved to phase 2, the new-slot write to phase 1.
     - ``same_slot``; every run ends with all 256 slots free
   * - DR-3
     - A port's ring holds one service. In one slot the dequeue pops it and re-appends its next slot while a
       second service's first block appends behind the tail it read. One service leaves the ring with its
       non-empty bit set and its slots never free.
     - serious
     - Ring tails and next-active pointers are shared state. The dequeue re-appends in phase 1 and the enqueue
       appends in phase 2 from the updated tail.
     - ``same_slot``
   * - DR-4
     - An APB write to a context entry is a read-modify-write. APB reads tail 40, the loop writes tail 41, APB
       writes 40 back, and the next block links behind 40.
     - serious
     - The pending APB word stays in the loop bypass from read to write, and every loop write to the entry
       refreshes its loop-owned fields. APB owns only enable and port.
     - ``apb_context``
   * - DR-5
     - After an odd number of transfers both handshake toggles are 1. ``presetn`` alone makes the core run a
       phantom transfer, ``core_rst_n`` alone makes it replay the last write.
     - serious
     - Each side sees the other's reset through a synchronizer of its own, whose output changes only at a
       clock edge. Both halves of the handshake go idle while either side is in reset, and each reloads its
       last-seen toggle then.
     - ``resets``, and the gate-level ``reset-race`` run with ``presetn`` swept across the request cycle
   * - DR-6
     - A port whose mapper holds ready low keeps every block it is given. The free slots fill in about 3,000
       cycles and the other ports then drop every block.
     - serious
     - A slot cap per port (PORT_CAP, 64 at reset, so that the four caps add up to the 256 slots and every
       port can always take its cap's worth). A block for a port at its cap is dropped and counted.
     - ``stall`` (one port stalled for 20,000 cycles), ``two_stalled`` (two ports stalled at the reset caps),
       ``full_buffer`` (every port at or near its cap)
   * - DR-7
     - Each macro shared its offset with the registers on its own pins, so the offsets helped no path. A
       +150 ps group put about 1,566 endpoints short of hold at FF, 10 to 14% of cell area in hold buffers. The
       scheduled groups were also exempt from the 350 ps insertion limit.
     - serious
     - SRAM clock pins early by about 60 to 100 ps, alone. Loop flops get entries of their own only where timing
       asks. Every sink within 350 ps. A hold-buffer estimate in :doc:`clocking`.
     - First clock tree run: insertion, skew, offsets and hold-buffer area (not run yet)
   * - DR-8
     - The six buffer macros put 54 mW into about 24,000 um2. With bumps 50 um apart per rail the drop there
       was about 2.3%.
     - serious
     - Each rail's bumps 40 um apart with 16 um pads, stated in :doc:`integration`. Denser straps over the
       buffer. The drop is derived region by region.
     - Sign-off IR with the bump grid as sources (not run yet)
   * - DR-9
     - Context macros turned on their side had M4 supply stripes parallel to M5, so M5 straps met them only by
       chance.
     - moderate
     - No macro is turned (see R2-3). Every macro's M4 stripes run east to west and the M5 straps cross them.
     - ``check_power_grid`` in the CI flow at the floorplan
   * - DR-10
     - The rate context had no APB phase.
     - moderate
     - The rate context is written only at enqueue and needs no read there, so phase 0 is the APB's.
     - ``apb_context`` (rate entry read under full traffic)
   * - DR-11
     - ``tod_rst_n`` alone cleared the capture register, and on release the Gray value jumped by many bits, so a
       per-bit synchronizer could sample a value that never existed.
     - moderate
     - Capture register without reset. A synchronized valid flag holds the last good time of day during the
       ToD reset and for three cycles after.
     - ``tod_reset``; every run checks each rate word's time of day against the values driven
   * - DR-12
     - A 12-bit APB address reaches 1,024 words and the contexts need 8,192.
     - moderate
     - Indirect context window (index, data, command).
     - ``apb_context``
   * - DR-13
     - With the clock pin at x = 200 um the farthest register was 394 um away and the tree was estimated at 320
       to 400 ps against 350.
     - moderate
     - Pin near x = 225 um, LVT clock buffers, wire estimated on M5.
     - First clock tree run (not run yet)
   * - DR-14
     - The size table counted 2,100 bank-register flops where its own channels held 3,102.
     - minor
     - Channel registers only where timing needs them, and counted when added.
     - Cell count by unit at trial synthesis (:doc:`floorplan`)
   * - DR-15
     - Choosing the FIFO depth to reach a cell count sizes logic to a size.
     - moderate
     - None. The requirements name the depth as the sizing parameter, and with DR-1 it changes only stall time.
     - Stall time for each depth in :doc:`datapath`
   * - R2-1
     - A port change on a non-empty queue. The enqueue context's fields filled all 39 bits, so the queue's
       actual port was stored nowhere. Later blocks were counted on the new port while the old one sent them,
       until the new port sat at its cap holding nothing.
     - serious
     - The count is cut to 26 bits and the two freed bits hold the queue port, written only by a queue's first
       block. The cap check and the slot count use it.
     - ``port_change``
   * - R2-2
     - The CRC-8 with zero initial value passes four zero bytes, so zero-filled payload locked the locator at a
       false boundary for good.
     - serious
     - Type codes 01 (data) and 10 (idle). Codes 00 and 11 are a bad header in every state, so an all-zero word
       never passes.
     - ``locator``
   * - R2-3
     - The context macros were turned 90 degrees to lie flat, which a FinFET process cannot build. Upright they
       are 167 um tall and do not fit in the 145 um arm below the notch.
     - serious
     - Every macro in one orientation family (R0, MX, MY, R180). The contexts stand upright in the east part
       beside the buffer (:doc:`floorplan`).
     - Floorplan check in CI (macro orientation)
   * - R2-4
     - After an odd number of accesses, ``core_rst_n`` alone cleared the completion toggle while the pclk side
       kept its copy at 1. Every later read then returned the previous read's data. ``presetn`` alone did the
       reverse.
     - serious
     - As DR-5: both halves go idle and reload while either side is in reset, and each side sees the other's
       reset through its own synchronizer, which asserts at once and so never misses a short pulse.
     - ``resets``
   * - R2-5
     - A register added in the bank read path makes the fetch round trip three cycles, and with two landing beats
       two ports then carry 419 Gb/s at depth 2.
     - moderate
     - The landing stage holds as many beats as the round trip has cycles, derived in the RTL. There is no
       register in the read path now.
     - ``two_ports`` at depth 2

Review of the second floorplan and clock plan
---------------------------------------------

The floorplan and clocking documents were rewritten for the second pass at the frozen outline (channels and
cell density, the mirrored east column, no fence, the latency budget and the SLVT region tree). A reviewer who had no
part in them read only the requirements and those two pages before the clock tree of the pass was built. The
findings, their disposition and the run or check that answers each:

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Finding
     - Severity
     - Fix, or reason for none
     - Test or run
   * - F-1
     - Bank 2's macros were computed to end 0.56 um above the core, and the 97.3 um bank pitch to miss the M4
       track grid.
     - blocker (as raised)
     - None needed. The page rounds the pitch. Read back from the database, it is 97.296 um (2,027 tracks), and
       bank 2 ends at y 279.168 um, inside the core's top edge at 279.180 um.
     - Floorplan check in CI (macros inside the core and on the track grid), and the readback of this pass
   * - F-2
     - The egress strip holds the egress logic and the east column's pin logic, 20.8 um of cell width at
       density 1 in 29.5 um of rows, a mean of 0.71 before the tree and hold buffers. The 1,240 egress pins on
       its east edge also need access.
     - high
     - Kept for this pass. Placed, the strip's bins stayed below the densest bins on the column's pin edge, so
       the page's estimate from the first pass is not what placement gives. Judged at global and detailed route.
     - Density map after the tree, global-route overflow and detailed-route violations in x 317 to 349 um
   * - F-3
     - Channel densities are against row area, and each 2 um keep-out has no rows, so the loop channel and the
       channel beside the rate context sit at 0.55 and 0.58 of their rows at the first pass's cell area.
     - high
     - The widths follow the cell area measured in the first pass, in which the placer's target was 0.60. At the
       new target of 0.50 the placer spreads that area further, which the density map of the placed pass shows.
     - Density map after the tree, then detailed-route violations in x 100 to 250 um
   * - F-4
     - The extra M9 pairs covered only the west column, the column width and power density were misstated, and
       the M7 sentence was stale after mirroring.
     - high
     - Fixed. The script took the columns' east edge from the last macro it read, and now takes the largest.
       The page gives the read-back straps, 70.6 um and 2.75 W/mm2.
     - Strap readback of this pass, and sign-off's ir check with the bump grid
   * - F-5
     - Write data to the mirrored column and read data from the west column cross the columns on M6, the lowest
       horizontal layer above the macros, not on "M5 and above".
     - medium
     - Fixed in the page. M6 use over the columns is read from the global-route congestion report.
     - Global-route congestion report, M6 over x 246 to 317 um
   * - F-6
     - Scaled from the plan's box, the APB, core_clk and ToD pins on the south edge land under the loop channel,
       the west pin channel and the west column's bank 0.
     - medium
     - None in this pass. The pin plan is part of the block's interface, and the pins sat under the macros in
       the first pass too. Their nets' routing is judged in detailed routing.
     - Detailed-route violations at the south edge, and signoff slack on the ToD and APB ports
   * - F-7
     - The outline's utilization uses the placed cell area, not the synthesized one, and the page does not say
       so where the check reads it.
     - medium-low
     - The outline section names the placed area of ``place-4``. ``scripts/check_targets.tcl`` checks utilization
       at the floorplan with that same figure, and reports the routed figure beside it.
     - ``make check-targets``
   * - F-8
     - The rate context's read, update and write is a loop too, outside the loop channel, and neither page times
       it.
     - medium-low
     - Reported with the context loops in the skew table's path list.
     - Final stage's SRAM path report (read and write slacks of each macro)
   * - F-9
     - The fence's density figure, the arm's height and the columns' width were wrong.
     - low
     - Fixed. The 0.59 is the placer's own minimum feasible density, padded, and the page now says so.
     - None needed
   * - C-1
     - The first tree's listed stages sum to 341 ps against 508.6 ps measured, so wire, the second tree level
       and slew are missing from the budget, and a quarter off the whole would still be 381 ps.
     - high
     - The budget is judged by the tree of this pass, measured level by level on its critical path.
     - ``check_targets`` insertion at SS on the tree and the routed database
   * - C-2
     - The ICGx1 (RVT) is weak for its leaves and is budgeted below the first tree's ICGx4, and RVT and SLVT
       track differently from SS to FF.
     - high
     - Kept, with a BUFx16f after each gate that drives its leaves. The gate-level failure that first pointed at
       the ICG cell came from the bench's ``scan_en`` pulse in reset (:doc:`verification`). In ``cts-4`` an
       unloaded ICGx1 took 71 ps at SS, as budgeted.
     - ``check_targets`` skew at SS and FF, sign-off clocks (clock-pin slew), gatesim
   * - C-3
     - The SRAM offsets shrink from SS to FF while the macros' 50 ps hold does not, and scan-shift hold at FF is
       not counted in the hold-buffer estimate.
     - high
     - Hold is repaired at both corners after the tree and again by the post-route ECO, capped at 8% of the
       cells. The share is checked.
     - ``check_targets`` hold-buffer share, sign-off slack (hold at FF in both modes)
   * - C-4
     - The skew table names read paths, which have 450 ps or more of setup slack, while the offsets serve the
       macro inputs' hold and cost setup on the paths into the macros, the write cycle of the loops included.
     - high
     - The table gets the write-side setup at SS and hold at FF of each macro from the final stage's report,
       beside the read side.
     - Skew table of the final run, ``check_targets`` (15 ps)
   * - C-5
     - No skew budget: spread inside a region, tap steps and far taps are not counted.
     - medium-high
     - Measured on the tree of this pass.
     - ``check_targets`` skew at SS and FF (80 ps)
   * - C-6
     - Clock-pin slew is judged at TT, and SS is slower.
     - medium
     - Sign-off judges clock-pin slew at TT against 60 ps, and slew at SS against the cells' limits in its
       electrical check. Both are run.
     - sign-off clocks and electrical
   * - C-7
     - Each gate's clock pin runs about 100 ps ahead of its registers, which costs its enable path setup, and
       hanging gates on tree buffers loads them.
     - medium
     - The gating check is part of sign-off's setup timing. The taps' load is in the measured rounds.
     - sign-off slack (clock-gating setup), tree rounds in the clock-tree log
   * - C-8
     - The tree is estimated on M5 while the clocks route on M4 to M7.
     - medium
     - The routed, extracted tree is the figure of record.
     - ``check_targets`` on the routed database
   * - C-9
     - Figures that rest on the fakeram models, whose timing is typical only, are not marked as estimates.
     - low
     - The skew table marks its macro slacks as estimates.
     - None needed
   * - C-10
     - ``core_clk`` lies at x 237.6 um on the frozen outline, in the west pin channel, not at 225 um.
     - low
     - Fixed in the clocking page.
     - None needed

Review of the egress output stage
---------------------------------

The egress output stage of two entries changed the datapath after the freeze. A reviewer who had no part in it
read only the requirements, the datapath page's section on the landing stage, FIFO and output entries and the
interface page, and worked the valid/ready, block, reset, scan, budget and cell-count cases through it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Finding
     - Severity
     - Fix, or reason for none
     - Test or run
   * - E-1
     - The FIFO gate table gives each entry the enable of a whole-beat move, while the text has the head's lower
       word go into the FIFO alone when its upper word goes straight to an output entry. Read literally, no
       FIFO gate would open at line rate.
     - medium
     - The page's wording, not the design: the FIFO always writes the whole beat, and a read in the same cycle
       skips the upper word, which the output entry takes from the landing beat. The page now says so.
     - ``workload`` and ``two_ports`` at line rate, depth 2 and 6
   * - E-2
     - The cells that the enable selects cost do not explain the 7,182 between runs ``cts-7`` and ``cts-8``.
     - low
     - Each enable select maps to three or four cells with this library and synthesis script (2,448 selects),
       which accounts for the gap; both runs are at ``FIFO_DEPTH`` = 2.
     - ``cts-7`` and ``cts-8`` synthesis reports
   * - E-3
     - At the planned ``FIFO_DEPTH`` of 4 the block may pass the ceiling of 100,000 cells again, by an estimate of
       98,700 to 100,750.
     - low
     - Confirmed by trial synthesis of commit 2e44f64. Depth 4 gives 105,790 cells and depth 6 gives 117,058,
       against 94,512 at depth 2 (run ``cts-8``). The block stays at depth 2, which the requirements accept.
     - ``synth-fifo4`` and ``synth-fifo6``
   * - E-4
     - The assertion that the pointer's copies equal the pointer fails in an RTL run that shifts the chains.
     - low
     - It is checked only out of reset, like the port's other assertions, and no RTL bench shifts: the chains
       are shifted on the routed netlist, which has no assertions. Left as it is.
     - ``scan_shift`` on the routed netlist

Review of the gate hubs and port regions
----------------------------------------

Runs ``cts-9`` and ``cts-10`` changed the clock tree after the egress output stage. The port registers got small
regions of their own, and every clock gate now hangs on a gate hub with its own trunk from the clock pin. A
reviewer who had no part in it read only the requirements, the clocking page's sections on targets, scheduled
groups, the latency budget, building the tree and the tree ECO, the floorplan page and the run record of
``cts-9`` and ``cts-10``. The insertion, skew, port-window, hold, scan, routing and power cases were worked
through at SS and FF from the figures in those pages.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Finding
     - Severity
     - Fix, or reason for none
     - Test or run
   * - C2-1
     - A gated path now runs through the pin's buffer, a full trunk, the hub, the ICGx1, its BUFx16f and a leaf.
       By the latency budget's levels, with about 20 ps for each BUFx16f, that is some 300 ps against 270 ps
       for an ungated path, and the balancing brings every group up to the latest, while the budget section
       still hangs each gate on an early tap. The latest register of ``cts-10`` is already 359.8 ps at SS on the
       placement estimate, and the far ends of the ingress and egress pin rows lie about 389 um from the pin
       where the budget allows a 320 um trunk.
     - high
     - Confirmed. Routed and extracted before the post-route ECO (run ``route-cts10``), ``cts-10``'s tree has
       408.7 ps of insertion at SS against 350, down from 476.2 ps in ``tree-3``. ``route-6`` ends at 372.6 ps
       and ``cts-14`` at 366.3 ps before its ECOs, where the long trunks on M6 and M7 run a third to a half
       slower extracted than the estimate that balances them. Open.
     - Insertion at SS with the late derate on the routed, extracted tree, with the latest gated and ungated
       clock paths split level by level against the budget table
   * - C2-2
     - Every region and hub has its own trunk, so the clocks of two groups part at the pin's BUFx24. With 5% OCV
       a path between groups then carries about 30 ps of derate in setup at SS (a tenth of some 295 ps of
       uncommon clock) and about 19 ps in hold at FF. The enables into all 136 gates and the loads of the output
       entries are such paths, and ``cts-10`` ends global route at -3.8 ps of setup where ``cts-9`` had +7.5 ps.
     - high
     - Open.
     - Sign-off slack with 5% OCV and common-path credit on the routed, extracted database, listing the worst
       setup at SS and hold at FF of paths whose clocks part at the pin's buffer
   * - C2-3
     - Groups near the pin are balanced with BUFx4 stages, which shrink from 26.5 ps at SS to 16.8 ps at FF,
       while far groups are balanced by trunk wire, whose delay changes much less between corners. A near group
       with five stages then arrives about 48 ps earlier at FF, relative to a far port region, than at SS, which
       nearly uses the 55.6 ps port window and shows up as hold on every path between them. The RVT gate in
       every gated branch adds to the drift, and ``cts-10`` still has -40.2 ps of hold at FF after repair at
       global route against -27.4 ps at SS.
     - high
     - Not seen yet. On the same routed tree the port registers lie -34.6 to +47.3 ps from the mean at SS and
       -29.3 to +47.0 ps at FF, both inside 55.6 ps, and the skew is 81.9 ps at SS and 85.2 ps at FF. Open
       until the ECO and sign-off.
     - Mean arrival of each region and hub at SS and at FF on the routed, extracted tree, set against its count
       of delay stages and its trunk length, and hold at FF on paths between near and far groups
   * - C2-4
     - The SRAM branches still hang on taps of the ungated tree, so a tree ECO step on a port region moves every
       macro clock on its taps by 26.5 ps at SS or 16.8 ps at FF, and the step limit weighs only the registers'
       slack. The east column's macros face the egress strip and its port regions. One later step leaves the
       lower halves of banks 1 and 2 about 9 ps of their 26 ps of write hold at FF, and any step moves a macro
       further from the skew table than its 15 ps tolerance.
     - medium
     - Open.
     - The region of each SRAM branch's tap on the routed tree, then the macro report (write hold at FF) and
       ``check_targets``' skew-table comparison after a tree ECO that moves port regions
   * - C2-5
     - A hub step also moves the clock pins of the hub's gates, and the tree ECO counts only the registers
       behind them, so the gating checks on the ICG enables are not weighed. The gate's clock already runs about
       120 ps ahead of its registers (the gate, its BUFx16f and the leaf in the latency budget), and a hub made
       one stage earlier takes another 26.5 ps off the enable's setup at SS.
     - medium
     - Open.
     - Clock-gating setup at SS and hold at FF on every ICG enable, before and after the tree ECO's hub step, on
       the new extraction
   * - C2-6
     - The 10 regions, 28 port regions and 18 hubs give 56 trunks, each driven by a BUFx16f beside the pin's
       buffer in the 14 um of rows between the enqueue context's keep-out and bank 0's. The floorplan page puts
       the densest bins on that pin edge. In the run record's picture the western trunks leave along the south
       edge and climb the loop channel, where the context loops sit and the APB pins enter, and the record gives
       global-route use only for M2 and M3.
     - medium
     - Confirmed by run. Routed with the signals, the trunks of ``route-7`` (``route-6``'s flow) kept 5.5 mm of
       guides on M2 to M5, much of it along the south edge beside the pin. Since ``cts-14`` the nets above the
       leaves take the guides of a route of their own on M6 and M7 (1.8 mm left below M6, on the gate drivers'
       nets). Open until the routed tree.
     - Count of trunks and stage nets leaving the pin's buffer, global-route congestion on M4 to M7 within 40 um
       of the pin and along the loop channel, and detailed-route violations there
   * - C2-7
     - The scan reorder keeps nine in ten shift paths inside a leaf but does not order the leaves by region or
       hub, so the rest can cross between groups whose clocks part at the pin, with no logic on the path to
       absorb the difference at FF. The shift path from a gated output entry into a landing register at
       -39.3 ps in ``cts-9`` is this case. Hold buffers at the tree rose from 3,880 to 4,391, and the record
       gives no area share against the 8% limit.
     - medium
     - Open.
     - Hold at FF in shift mode on the routed, extracted database, the number of shift paths per chain that
       cross from one region or hub to another, and the hold-buffer area share after the post-route ECO
   * - C2-8
     - The ASAP7 cell models have zero delay, and the ICGx1 model is a latch that is open while its clock is
       low. In a netlist run without SDF the events of one edge follow the number of buffers from the pin, so a
       gate on a hub with more delay stages than the region of its enable flops lets the new enable through on
       the same edge. A shift path whose capture flop has more buffer levels than its launch flop likewise
       shifts two places.
     - medium
     - ``signoff --only gatesim`` on ``cts-10``'s tree netlist (``4_cts.odb``) passed, 24 of 24 items. The
       final netlist of this tree has not been simulated. Open.
     - ``workload`` and ``scan_shift`` on the routed netlist with the extracted tree's SDF, and from the netlist
       the buffer levels from the pin to each ICG clock pin against those to its enable flops
   * - C2-9
     - The 179 stages, the 56 trunk drivers with their repeaters and the hub and gate buffers switch every
       cycle, and the record gives no clock power for them. Release 1.0 left 1.83% of drop on VSS against 2% in
       the square at x 200, y 150 um, where the picture shows the western trunks and their repeaters climbing the
       loop channel.
     - low
     - Confirmed by ``signoff-6``: 2.09% on VDD and 2.01% on VSS at the trunk buffers and splitters beside the
       pin. Since ``cts-14`` they stand 10 to 35 um out along their trunks; the drop of that tree has not been
       measured. Open.
     - Clock network power from the workload's activity on ``cts-10`` against ``cts-8``, and sign-off's IR check
       on the routed database of the new tree

Review of the SLVT gate and the clock routes
--------------------------------------------

Run ``cts-14`` changed the clock gate's cell to SLVT, spread the splitters and trunk buffers away from the pin,
balanced the groups on a correction from a global route of the clock nets alone, and gave the clock nets above
the leaves the guides of that route (``runs/cts_clock_routes.rst``). A reviewer who had no part in it read only
the requirements, the clocking page and the run records of ``route-6`` and ``cts-11`` to ``cts-13``, and
worked the cases from the Liberty views and the figures in those pages.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Finding
     - Severity
     - Fix, or reason for none
     - Test or run
   * - C3-1
     - The correction is taken before any delay stage, so the routed delay of the stages themselves is never
       corrected. A BUFx4 stage takes 21.7 ps on the estimate, and routed stages took 26.5 ps in ``eco-5`` and
       27.8 ps in ``route-cts10``. A group given four stages would then land 19 to 24 ps after the target.
     - medium
     - Not seen. Over the 56 groups of ``cts-14`` the difference between the mean and the corrected mean at
       the tree does not grow with the stage count: 0.03 ps per stage on the global routes and -2.0 ps per
       stage on the routed, extracted tree before the ECOs. The difference follows the trunk length instead
       (up to 72.3 ps on the trunks to the north-east corner), which is open under C2-1.
     - The same fit on ``cts-14``'s global routes and routed extraction (``runs/cts_clock_routes.rst``)
   * - C3-2
     - The SLVT gate cannot help a hub that has delay stages in front of it, such as hub 13, since the balance
       gives the time back as stages. Only the unstaged hubs that set the target gain, 11 to 18 ps at SS and 4
       to 7 ps at FF, which lowers every group equally and leaves the 20 to 30 ps by which gated branches came
       late at global route.
     - medium
     - Confirmed as stated. The target fell from 292 to 280 ps and the stages from 154 to 121, and hub 13
       kept its three. Hub 13 was late because of its trunk's route, which the clock guides address (313.8 ps
       at global route against 368.7 ps, and 319.0 ps against 333.2 ps routed and extracted).
     - ``cts-14`` at global route; the routed tree
   * - C3-3
     - The latency budget table still describes the tree before the hubs and splitters: no row for the
       splitter, the hub or the gate's BUFx16f, a 320 um trunk against some 360 um to port 3's hubs, and the
       gate on an early tap. Summed from measured levels, a port 3 output entry comes to 320 to 347 ps with the
       late derate, which leaves 3 to 30 ps for the spread between groups rather than 10 to 80 ps.
     - low
     - Confirmed, and answered: the latency budget (doc/clocking.rst) now gives each level as measured on
       ``route-8``'s routed, extracted final database (``cts-14``'s tree after the post-route ECO) beside the
       old budget, with rows for the splitters, the trunk buffers, the delay stages and the hub with its gate
       and gate driver. The latest group, region 27, sums to 357.3 ps at SS and hub 12 to 355.5 ps; the trunk
       to the north-east corner takes 110 to 170 ps against 125.
     - The clock paths of hubs 9, 12 and 13 and regions 0, 21 and 27 stage by stage on ``route-8``'s final
       database (``runs/route_eighth.rst``)
   * - C3-4
     - The text after the skew table gave figures of ``tree-3`` (476.2 ps, 194.7 ps, a mean of 321.8 ps, slack
       +0.7 and +3.0 ps, 10.1 ps of hold to spare) beside a table of ``tree-5``, and the budget section gave an
       SLVT share of 12.5% against 16.8% measured.
     - low
     - Fixed: the text now gives ``tree-5`` and ``signoff-6``'s figures, and the budget names its share as that
       of its time.
     - None needed
   * - C3-5
     - Bank 2's lower half is clocked 1.3 ps ahead of the mean at SS and 12.4 ps behind it at FF, not the
       80 ps the tree aims at, so the early clock does not cover its 50 ps write hold. It passes on the data
       path with 9.4 ps to spare, and a shift of that size at FF fails it. The SRAM branches take no
       correction from the clock routes.
     - low
     - Confirmed. In ``cts-14`` that pin came out 9.5 ps ahead at the tree. On ``route-8``'s routed, extracted
       final database it comes 22.8 ps behind the register mean at SS and 24.4 ps behind it at FF, and
       sign-off's slack check (``signoff-8``) fails hold at FF by 4.4 ps on its write data (``wd_in[169]``), the
       one endpoint that misses. Open: the SRAM branches need the correction from the clock routes that the
       register groups take, or the tree ECO's hold repair on a fresh extraction (which fell back in
       ``route-8``). The threshold-swap stage (commit ``93c9395``) took that endpoint to +10.8 ps at FF in its
       trial on ``route-8``'s ECO database (run ``swap-1``: the launching register and its buffer from ``_L``
       to ``_R``); that mends the path, not the pin's late clock.
     - Macro report and sign-off's slack at FF on ``route-8``'s final database (``runs/route_eighth.rst``)
