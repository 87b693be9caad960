# Hinojosite-ODS: OSU demapper and switch

`osu_switch` is the OSU demapper and switch of one OTUC4 line port. It takes the framer's OPUC4 payload as a
512-bit stream, finds the 192-byte OSU blocks, checks each header, queues the block on its service in a 256-slot
SRAM buffer and sends it on one of four 256-bit egress ports, one block every three cycles (460.8 Gb/s at
900 MHz). It is one flat ASAP7 block with ten SRAM macros, built from SystemVerilog with ORFS synthesis and our
own OpenROAD stages. The specification starts at `doc/specification.rst`, and the ports and registers are in
`doc/interface.rst`.

<img src="runs/route_ninth.png" width="420" alt="routed layout">

The picture is the final layout of run `route-9` (`runs/route_ninth.rst`), cells coloured by unit. **The
block has SIGNOFF PASS on a restarted build, not yet from a clean checkout.** `route-9` is run `cts-14`'s build (synthesis to
detailed route with the RTL and flow of commit `066baf3`, post-route ECO of `b9dee30`), restarted at the tree
ECO of commit `36552dc` (its moves routed with the whole block again), then the threshold swap, fill, final and
GDS of commit `052ba3d`, `signoff run ... -j 8 --record` (`signoff-9`) and the own checks of `make signoff`:

- `signoff-9`: every check passes its items (slack +22.7 ps setup, +3.0 ps hold; electrical with no pin over
  a limit; clocks with the port-register window and every clock pin within 60 ps at TT; drc, lvs, routing, ir,
  gatesim, equiv, mutants). Its verdict is SIGNOFF FAIL on one line only: the pending row of `route-8`'s
  clock-pin slew had nothing left to hold ("remove the row"). Commit `d6a6a3d` empties `signoff/pending`, and
  a second full run on the same build with it (`signoff-9b`, 11:49 to 12:54 UTC) gives **SIGNOFF PASS: 28
  passed** (record compared against `signoff-9`'s figures, 17 of 17).
- Own checks on `route-9`'s final database all pass: `scripts/check_targets.tcl` (insertion 342.2 ps at SS,
  skew 63.0 ps at SS and 60.6 ps at FF, hold buffers 1.74%, SLVT 17.0%, the skew table within 15 ps), the
  floorplan check, scan shift on the final database, four-state simulation, and the views' read-back.

The flow of main has changed since `route-9`'s tree ECO: commit `d1a873e` moved the tree moves into the
post-route ECO's round 1 and took the tree ECO stage out, since a second whole-block route would make a clean
`make signoff` about 8.7 hours long. Its build, `route-10` (same routed database, 7 threads), meets the clock
targets (349.2 ps, 70.0 ps) and slack, but fails sign-off's electrical check on 4 slew pins (worst 370.2 ps
against 320 at SS), since the step that gave such nets a stronger driver went out with the tree ECO stage.
That step is the next change; then `make signoff` from a clean checkout.

Release 1.0 (tag `v1.0`, `route-4`) stays the hand-off of record. The table below still gives run `tree-3`'s
figures (the RTL before the egress output stage) where no row names a later run; `runs/route_ninth.rst` has
`route-9`'s and `route-10`'s figures in full.

## Targets and results

Every figure below comes from run `tree-3` (`runs/eco_tree.rst`) unless the row says otherwise. `tree-3`
restarted `eco-5`'s build (`runs/eco_third.rst`: `route-4`, release 1.0, from `make signoff` in a clean clone of
commit `f86d2dd` through detailed routing, then the post-route ECO of commit `05e0344`) at the new tree ECO, with
the flow of commit `a3e7197` and the RTL of commit `5310187` (before the egress output stage), and ran the rest
of `make signoff` on it (fill, final, GDS, views, `signoff` in full, our own checks); it is not a run from a clean
checkout. The skew table's slacks come from `flow/final.tcl` of commit `8f3879e` on `eco-5`'s database, whose
clock tree `tree-3` left unchanged. Flow figures are the stages'
own, clock-tree figures are `scripts/check_targets.tcl` on the extracted final database, and the rest are
`signoff` on that build.

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Throughput, workload | at least 460 Gb/s | 460.8 Gb/s | signoff bench `workload` |
| Throughput, all traffic on two ports | at least 460 Gb/s | 460.8 Gb/s at depth 2 and at depth 6 | signoff bench `two_ports` |
| Latency, last ingress byte to last beat in the buffer | at most 9 cycles | 4 to 6 cycles | unit bench, `doc/datapath.rst` |
| Line and branch coverage | 90% each | 99.9% and 99.8% | signoff coverage |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | signoff mutants |
| Cells | about 50,000 (ceiling 100,000) | 93,325 at synthesis with the macros, 110,274 routed (fill and taps aside) | signoff size, placement |
| Die | the frozen outline, 97,700 to 97,760 um2 | 349.488 x 279.720 um, 97,758.8 um2 | signoff goals |
| Utilization over the L at the floorplan | 53% | 53.0% (53.9% routed, not judged) | `scripts/check_targets.tcl` |
| Global route overflow | none | none (M2 37.2%, M3 41.9% of the adjusted tracks), `route-4` | global route |
| Detailed routing | no violation | the router: none in `route-4` (5 passes, 87 min at 8 threads), none after each of the ECO's two rounds (6 passes, 78.6 min; 7 passes, 40.0 min) and after the tree ECO (10 nets); sign-off: no marker | detailed route, ECO, signoff routing |
| DRC, LVS, antennas | clean | DRC: no marker in the judged rules on the deck's 196 windows (118,812 in the 17 rules that stock blocks break too, not judged), and the GDS holds every shape of the database; LVS passes (metal and vias traced to the cells' pins; the kit has no LVS deck); the kit has no antenna rules | signoff drc, lvs |
| Setup and hold in every mode and corner | no violation | setup +0.8 ps at SS, +114.8 ps at TT, +171.6 ps at FF; hold +6.7 ps at SS, +7.5 ps at TT, +3.3 ps at FF, in func and shift alike | signoff slack |
| core_clk insertion delay at SS | at most 350 ps | 476.2 ps (329.5 ps at FF), missed | `scripts/check_targets.tcl` |
| Skew outside scheduled groups | at most 80 ps | 194.6 ps at SS, 129.0 ps at FF, missed | `scripts/check_targets.tcl` |
| Each scheduled offset at SS | at most 150 ps | 16.9 to 124.8 ps, each within 15 ps of the skew table | `scripts/check_targets.tcl` |
| Port-register window and clock-pin slew | signoff clocks | port registers within 81.2 ps of the mean at SS (684 of 1,786 outside 55.6 ps), 72.9 ps at TT, 79.9 ps at FF; clock-pin slew 74.3 ps at TT on 7 of 18,140 pins against 60; missed | signoff clocks, `scripts/port_window.py` |
| Slew, capacitance | signoff electrical | no pin over the slew, capacitance or fanout limits (in `eco-5` 5 pins were over the slew limit, worst 0.586 ns against 0.32); the full run failed only on its stale pending row, and `signoff --only electrical` without the row passes | signoff electrical |
| Hold buffers | under 8% of cell area | 1.94% (4,418 at the tree, 819 and 256 in the ECO's two rounds) | `scripts/check_targets.tcl` |
| SLVT share | at most 28% of cells | 13.8% | `scripts/check_targets.tcl` |
| Gate-level simulation | every bench run on the final netlist | every run passes, four initial states each | signoff gatesim |
| Power, workload at TT | a figure for the IR check | 140.6 mW | signoff power |
| Static IR drop | at most 2% per rail | 1.82% (12.7 mV) on the worse rail; in `eco-5` VDD 1.66%, VSS 1.82%, both worst in the 50 um square at x 200, y 150 um, beside the buffer's bank 1 | signoff ir, `scripts/ir_map.py` |
| Equivalence of the final netlist to synthesis | proved | proved, but for 8 of 57,544 compare points that rest on 20,000 random cycles | signoff equiv |
| Own checks | pass | floorplan check (54.3% on the final database, fill left out), scan shift on the routed netlist and four-state simulation pass; `scripts/check_targets.tcl` fails on insertion and skew (the skew table matches) | `make signoff`'s own checks, run by hand on this build |

## Test command

    make ci

It runs `signoff` on the sources (lock, design, bench, coverage, mutants), the four-state simulation and its
self-test, the scan shift simulation's self-test, the flow through global placement with its own constraint
and floorplan checks, the floorplan check's self-test, and `signoff --early` on the placed database. `.ci/run`
calls it; it took 14 min 0 s on a clean clone of `75d0d78` with 8 threads and an empty HOME, and passed in 19 min
24 s on a clean clone of `d6a6a3d` at lower priority while two layout runs of 7 and 8 threads shared the machine. The flow needs OpenROAD-flow-scripts in
`/opt/orfs/flow`, OpenROAD, Yosys, Verilator and Icarus Verilog as installed on the machine. `signoff` (the
machine's sign-off command, version 1.6d) is required: it is the project's sign-off, and only its SIGNOFF PASS
counts.

`make gds` runs the flow to the GDS, `make views` writes the hand-off views into `build/flow/views` and reads
them back (`make -j4 views` writes them side by side; `make views-selftest` shows the read-back failing on bad
views), and
`make signoff` rebuilds everything from an empty build folder and runs `signoff` in full with our own checks
(floorplan, clock-tree targets, scan shift on the routed netlist, four-state simulation).

## Status

RTL freeze was declared on the RTL of commit `54cef6c`. It has changed once since, in the egress output stage
(commits `e69b8ba`, `f16a73e`, `0ce4f62`), for the reason that run `eco-5`'s timing gave: the output registers'
captures from `out<p>_ready` held their clock late, outside the port-register window (`runs/eco_tree.rst`). Every
layout run in the table, and release 1.0, has the RTL from before that change; `route-6` is the first full
build of the new RTL. The clock-gate wrapper then changed its cell from ICGx1_ASAP7_75t_R to
ICGx1_ASAP7_75t_SL (run `cts-14`), because every gated path runs through it and the gated hubs were among the
latest groups of `route-6`. An RTL change needs a reason from a report, a review or a failing test. The outline is frozen with it, from the placed cell area of run
`place-4` (14,935 um2) and the macros (27,270 um2) at 53%: a core L of 79,620 um2 in a 348.408 x 278.640 um box
with a 139.374 x 125.280 um notch, and a die of 349.488 x 279.720 um. `FLOORPLAN_CELL_AREA` in the Makefile holds
it. `route-3` was the first layout at that outline and release 1.0 (`route-4`) is the second; `eco-5` is
`route-4`'s routed database after the corrected post-route ECO, and `tree-3` is `eco-5`'s after the tree ECO.

Release 1.0 is tagged `v1.0`. It is the hand-off of a block that is not signed off: the views, the pin table,
the skew table and the integration notes are complete and come from its final database, and every figure that
misses is listed below and in `signoff/pending`. The figures of the table above come from `tree-3`, which is not
a release: its views were written and read back in the run's build but are not tagged.

Closed:
- RTL of the whole block at full size, with the specification, the interface page and the design-review table
  (DR-1 to DR-15, R2-1 to R2-5, the review of the second floorplan and clock plan, F-1 to F-9 and C-1 to
  C-10, and the review of the egress output stage, E-1 to E-4, each with its test or run). Trial synthesis for
  E-3 gives 105,790 cells at FIFO depth 4 and 117,058 at depth 6 against the ceiling of 100,000, so the block
  stays at depth 2 (runs `synth-fifo4` and `synth-fifo6`).
- Testbench and reference model written from the interface page: twelve runs (one at the lowest core_clk to
  pclk ratio that the interface allows, 2:1), a second configuration at FIFO depth 6, coverage and mutants above
  their bars, all in CI. The order of service across ports is defined in the interface and checked by
  `port_turns`.
- Constraints for the functional and shift modes: each `scan_in` and `scan_out` timed against the clock of the
  flop at its end of the chain, the tester's holds during shift written in the interface and constrained, and
  the shift-mode exceptions named on the synchronizers' pins. signoff sdc, constrained and exceptions pass.
- Floorplan at the frozen outline with channels derived from measured density, the east buffer column mirrored
  and no fence (`runs/place_channels.rst`); global routing without overflow and detailed routing without
  violations in one run (`runs/release_1_0.rst`).
- signoff electrical: the tree ECO gives each net over the slew limit a stronger driver and a fresh route;
  `eco-5`'s five misses were detoured routes across bank 1, and `tree-3` has none (`runs/eco_tree.rst`).
- `flow/final.tcl` reads its SPEF back at each corner (commit `8f3879e`), which `tree-3` ran.
- Routing, DRC and LVS: `signoff` passes all three on `eco-5` and `tree-3`. The post-route ECO keeps the router's patches
  (it no longer extracts in its own session), which `route-4` lost (`runs/eco_third.rst`).
- Setup and hold at every corner in both modes (`signoff` slack on `eco-5` and `tree-3`). The post-route ECO repairs on a
  clock tree whose nets all carry parasitics: `route-4`'s ECO read 650 clock nets back from its SPEF without
  them, because the tree names a net like its driver, and repaired hold on that view. A second ECO round repairs
  what the reroute changed and routes only those nets. Hold buffers are 1.94% of the cell area.
- Power grid: the macro grid's halo gives the rail under bank 1 its vias back, and static IR drop passes
  (`eco-5`: VDD 1.66%, VSS 1.82%; 7.98% on VDD in `route-3`). With the clock root spread out (`cts-14`) it
  passes again on the current RTL: `signoff-8` VDD 1.28%, VSS 1.44%, where `signoff-6` failed at 2.09%.
- Gate-level simulation, power, equivalence, crossings, macros and the other structural checks of `signoff`
  pass on release 1.0, on `eco-5` and on `tree-3`.
- Hand-off views with a read-back in fresh sessions, a generated pin table (`doc/pin_table.rst`), the skew table
  (`doc/clocking.rst`, generated by `scripts/skew_table.py`, now from `route-8`'s final database; release 1.0's
  table came from `eco-5`) and the integration notes (release 1.0's figures). The latency budget in
  `doc/clocking.rst` gives every level as measured on `route-8`'s routed tree beside the old budget.

Open:
- No run from a clean checkout of the current flow has passed sign-off. `route-9` passes every check's items
  and the own checks, but it is a restarted build with the tree ECO stage that main no longer has, and
  its SIGNOFF PASS (`signoff-9b`) needs repeating from `make signoff` on a clean checkout.
- Main's flow (`route-10`) fails signoff electrical on 4 slew pins with `_SL` drivers (worst `wire11537/A`,
  370.2 ps at SS): the driver-upsizing step for slew nets is to be put back after the ECO's round 2.
- Bank 2's lower macro clock pin comes 15 to 24 ps behind the register mean, not ahead (design review C3-5);
  its write-data hold passes in `route-9` (+7.5 ps) but is the path the repair and the swap keep mending.
- `make signoff` on a clean checkout of main is estimated at about 6.5 hours at 8 threads (stage times of
  `cts-14`'s build), 2.6 of them in the post-route ECO; it has not been run with the current flow.
- The cell count is about twice the 50,000 planned, at the smallest FIFO depth the requirements allow
  (`runs/synth_fifo_depth_2.rst`).
- One mutant survives: the APB bridge's new-request term, which only a core_clk slower than about 1.5 pclk
  periods reaches, outside the 2:1 ratio that the interface allows (`doc/verification.rst`).
- `scripts/check_floorplan.tcl` counted filler and decap cells into utilization and so failed on the final
  database of release 1.0 (94.2%). It now leaves them out, and passes on `eco-5`'s final database (54.3%).
- Global routing is not repeatable: an earlier pass of the same commit at the same thread count, lost with its
  machine, reported setup -34.1 ps and hold -23.8 ps at SS after the global-route repair, where `route-4`
  reported -18.5 ps and -37.7 ps from a tree with the same hold-buffer count and latency report. Its logs are
  lost, so the cause is not known.
