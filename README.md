# Hinojosite-ODS: OSU demapper and switch

`osu_switch` is the OSU demapper and switch of one OTUC4 line port. It takes the framer's OPUC4 payload as a
512-bit stream, finds the 192-byte OSU blocks, checks each header, queues the block on its service in a 256-slot
SRAM buffer and sends it on one of four 256-bit egress ports, one block every three cycles (460.8 Gb/s at
900 MHz). It is one flat ASAP7 block with ten SRAM macros, built from SystemVerilog with ORFS synthesis and our
own OpenROAD stages. The specification starts at `doc/specification.rst`, and the ports and registers are in
`doc/interface.rst`.

<img src="runs/release_1_0.png" width="420" alt="routed layout">

The picture is the routed layout of release 1.0 (run `route-4`) at the frozen outline, cells coloured by unit
under the fill. **Release 1.0 is not signed off.** Its `signoff` verdict is SIGNOFF FAIL: the router ends
without violations, but the clock tree misses insertion and skew, hold misses by up to 55 ps and setup by
22 ps, 102 pins miss the slew limit after the post-route ECO's reroute, and routing, DRC and LVS fail because
the ECO stage saved its database after a parasitic extraction that drops the router's patches. `route-3`,
routed without the ECO, was clean in all three.

## Targets and results

Every figure below comes from release 1.0, run `route-4` (`runs/release_1_0.rst`): `make signoff` in a clean
clone with an empty build folder, from commit `f86d2dd` through detailed routing and commit `e73ae6f` from the
post-route ECO on (the two differ only in `flow/eco.tcl`), with the skew table of commit `50a2fd3`. Flow figures
are the stages' own, clock-tree figures are `scripts/check_targets.tcl` on the extracted final database, and the
rest are `signoff` on that build.

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Throughput, workload | at least 460 Gb/s | 460.8 Gb/s | signoff bench `workload` |
| Throughput, all traffic on two ports | at least 460 Gb/s | 460.8 Gb/s at depth 2 and at depth 6 | signoff bench `two_ports` |
| Latency, last ingress byte to last beat in the buffer | at most 9 cycles | 4 to 6 cycles | unit bench, `doc/datapath.rst` |
| Line and branch coverage | 90% each | 99.9% and 99.8% | signoff coverage |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | signoff mutants |
| Cells | about 50,000 (ceiling 100,000) | 93,325 at synthesis with the macros, 111,364 routed (fill and taps aside) | signoff size, `scripts/check_targets.tcl` |
| Die | the frozen outline, 97,700 to 97,760 um2 | 349.488 x 279.720 um, 97,758.8 um2 | signoff goals |
| Utilization over the L at the floorplan | 53% | 53.0% (54.0% routed, not judged) | `scripts/check_targets.tcl` |
| Global route overflow | none | none (M2 37.2%, M3 41.9% of the adjusted tracks) | global route |
| Detailed routing | no violation | the router: none, in 5 passes and 87 min at 8 threads, and none in the ECO's 8 passes; sign-off on the saved database: 39,765 Min_Area, 10,905 Corner_Spacing and 42 other markers, the patches lost; missed | detailed route, ECO, signoff routing |
| DRC, LVS, antennas | clean | DRC: six rule classes that stock blocks do not break, 39,419 markers of V1 enclosure by M2 (V1.M2.EN.2) the most, on the 196 windows that the deck drew, missed; LVS: 20 routed shapes of the database missing from the GDS, missed; the kit has no antenna rules | signoff drc, lvs |
| Setup and hold in every mode and corner | no violation | setup -22.2 ps at SS (13 endpoints, bank read select into port 0's landing stage); hold -50.9 ps at SS, -51.0 ps at TT, -54.6 ps at FF (418 endpoints at FF, port 1's word FIFO); missed | signoff slack |
| core_clk insertion delay at SS | at most 350 ps | 482.1 ps (327.4 ps at FF), missed | `scripts/check_targets.tcl` |
| Skew outside scheduled groups | at most 80 ps | 199.3 ps at SS, 128.1 ps at FF, missed | `scripts/check_targets.tcl` |
| Each scheduled offset at SS | at most 150 ps | 14.5 to 124.7 ps, each within 15 ps of the skew table | `scripts/check_targets.tcl` |
| Port-register window and clock-pin slew | signoff clocks | port registers within 82.6 ps of the mean at SS (638 of 1,786 outside 55.6 ps), 71.3 ps at TT, 78.5 ps at FF; clock-pin slew 75.0 ps at TT on 7 of 18,140 pins against 60; missed | signoff clocks |
| Slew, capacitance | signoff electrical | 102 pins over the slew limit at SS (worst 0.937 ns against 0.32), one pin at 48.6 fF against 23.04; missed | signoff electrical |
| Hold buffers | under 8% of cell area | 2.01% (4,418 at the tree, 4,050 in the ECO) | `scripts/check_targets.tcl` |
| SLVT share | at most 28% of cells | 13.6% | `scripts/check_targets.tcl` |
| Gate-level simulation | every bench run on the final netlist | every run passes, four initial states each | signoff gatesim |
| Power, workload at TT | a figure for the IR check | 140.5 mW | signoff power |
| Static IR drop | at most 2% per rail | VDD 1.68% (11.7 mV), VSS 1.83% (12.8 mV), both worst in the 50 um square at x 200, y 150 um, beside the buffer's bank 1 (7.98% on VDD in `route-3`) | signoff ir, `scripts/ir_map.py` |
| Equivalence of the final netlist to synthesis | proved | proved, but for 8 of 57,544 compare points that rest on 20,000 random cycles | signoff equiv |
| Own checks | pass | scan shift on the routed netlist and four-state simulation pass; `scripts/check_targets.tcl` fails on insertion and skew (the skew table matches); `scripts/check_floorplan.tcl` fails on the final database, since it counts the filler cells into utilization (94.2%), a fault of the check | `make signoff` |

## Test command

    make ci

It runs `signoff` on the sources (lock, design, bench, coverage, mutants), the four-state simulation and its
self-test, the scan shift simulation's self-test, the flow through global placement with its own constraint
and floorplan checks, the floorplan check's self-test, and `signoff --early` on the placed database. `.ci/run`
calls it; it took 18 min 29 s on a clean clone of `f86d2dd` with 8 threads and an empty HOME, on a new machine
while the release pass shared it. The flow needs OpenROAD-flow-scripts in
`/opt/orfs/flow`, OpenROAD, Yosys, Verilator and Icarus Verilog as installed on the machine. `signoff` (the
machine's sign-off command, version 1.6d) is required: it is the project's sign-off, and only its SIGNOFF PASS
counts.

`make gds` runs the flow to the GDS, `make views` writes the hand-off views into `build/flow/views` and reads
them back (`make -j4 views` writes them side by side; `make views-selftest` shows the read-back failing on bad
views), and
`make signoff` rebuilds everything from an empty build folder and runs `signoff` in full with our own checks
(floorplan, clock-tree targets, scan shift on the routed netlist, four-state simulation).

## Status

RTL freeze is declared on the RTL of commit `54cef6c`, unchanged since. From here on an RTL change needs a reason
from a report, a review or a failing test. The outline is frozen with it, from the placed cell area of run
`place-4` (14,935 um2) and the macros (27,270 um2) at 53%: a core L of 79,620 um2 in a 348.408 x 278.640 um box
with a 139.374 x 125.280 um notch, and a die of 349.488 x 279.720 um. `FLOORPLAN_CELL_AREA` in the Makefile holds
it. `route-3` was the first layout at that outline and release 1.0 (`route-4`) is the second.

Release 1.0 is tagged `v1.0`. It is the hand-off of a block that is not signed off: the views, the pin table,
the skew table and the integration notes are complete and come from its final database, and every figure that
misses is listed below and in `signoff/pending`.

Closed:
- RTL of the whole block at full size, with the specification, the interface page and the design-review table
  (DR-1 to DR-15, R2-1 to R2-5, and the review of the second floorplan and clock plan, F-1 to F-9 and C-1 to
  C-10, each with its test or run).
- Testbench and reference model written from the interface page: twelve runs (one at the lowest core_clk to
  pclk ratio that the interface allows, 2:1), a second configuration at FIFO depth 6, coverage and mutants above
  their bars, all in CI. The order of service across ports is defined in the interface and checked by
  `port_turns`.
- Constraints for the functional and shift modes: each `scan_in` and `scan_out` timed against the clock of the
  flop at its end of the chain, the tester's holds during shift written in the interface and constrained, and
  the shift-mode exceptions named on the synchronizers' pins. signoff sdc, constrained and exceptions pass.
- Floorplan at the frozen outline with channels derived from measured density, the east buffer column mirrored
  and no fence (`runs/place_channels.rst`); global routing without overflow and detailed routing without
  violations in one run, before and after the ECO (`runs/release_1_0.rst`).
- Power grid: the macro grid's halo gives the rail under bank 1 its vias back, and static IR drop passes in
  `route-4` (7.98% on VDD in `route-3`).
- Gate-level simulation, power, equivalence, crossings, macros and the other structural checks of `signoff`
  pass on release 1.0.
- Hand-off views with a read-back in fresh sessions, a generated pin table (`doc/pin_table.rst`), the skew table
  (`doc/clocking.rst`, generated by `scripts/skew_table.py`) and the integration notes.

Open (each with its figure in `signoff/pending`):
- The clock tree of `route-4` misses insertion (482.1 ps against 350 at SS) and skew (199.3 ps against 80),
  after three trees; the latest leaves are the egress word FIFOs and output registers.
- Hold misses by up to 54.6 ps at FF and setup by 22.2 ps at SS, and 102 pins miss the slew limit. The post-route
  ECO repaired hold (4,050 buffers), slew and setup on its extraction, then rerouted the whole block, clock nets
  included, and stopped without a second repair on the extracted reroute. That second repair, and a reroute
  that keeps the clock wires, are the next steps; neither has been run.
- Routing, DRC and LVS: the router ended the ECO's reroute at 0 violations, but sign-off's routing check finds
  39,765 Min_Area markers (33,437 on M2), 10,905 Corner_Spacing and 42 other markers, and notes that no wire has a
  patch: `extract_parasitics` drops the router's patches, and the ECO stage wrote its database after its last
  extraction (the final stage writes before it). The GDS then breaks V1.M2.EN.2 (39,419 markers, the enclosures
  that the M2 patches supply), M3.S.6 (2,858), M2.S.6 (419), V1.S.3, M2.S.2 and M4.S.2 on the deck's 196 windows,
  and 20 routed M2 shapes of the database are missing from it (cause not found). `route-3`, written before
  extraction, had none of them. The fix in `flow/eco.tcl` (write the database, then extract) is committed after
  the tag `v1.0`; no flow has run with it.
- The port-register window misses by 27.1 ps at SS (82.6 ps against 55.6, at port 3's output registers), and
  7 clock pins of port 0's landing stage reach 75.0 ps of slew at TT against 60; both follow from the tree.
- The `out<p>_ready` path into the port's output register (setup -18.5 ps after global route, met after the
  ECO): in valid/ready semantics the ready must reach the output register's enable in the same cycle, so a skid
  entry does not take it off that path; the RTL was not changed.
- The cell count is about twice the 50,000 planned, at the smallest FIFO depth the requirements allow
  (`runs/synth_fifo_depth_2.rst`).
- One mutant survives: the APB bridge's new-request term, which only a core_clk slower than about 1.5 pclk
  periods reaches, outside the 2:1 ratio that the interface allows (`doc/verification.rst`).
- `scripts/check_floorplan.tcl` counted filler and decap cells into utilization and so failed on the final
  database of release 1.0 (94.2%). After the tag it leaves them out: on the same database it reads 54.4% and
  passes, and CI with the change passed (21 min 50 s on a clean clone, empty HOME, while the release run shared
  the machine).
- Global routing is not repeatable: an earlier pass of the same commit at the same thread count, lost with its
  machine, reported setup -34.1 ps and hold -23.8 ps at SS after the global-route repair, where `route-4`
  reported -18.5 ps and -37.7 ps from a tree with the same hold-buffer count and latency report. Its logs are lost, so the cause
  is not known.
