# Hinojosite-ODS: OSU demapper and switch

`osu_switch` is the OSU demapper and switch of one OTUC4 line port. It takes the framer's OPUC4 payload as a
512-bit stream, finds the 192-byte OSU blocks, checks each header, queues the block on its service in a 256-slot
SRAM buffer and sends it on one of four 256-bit egress ports, one block every three cycles (460.8 Gb/s at
900 MHz). It is one flat ASAP7 block with ten SRAM macros, built from SystemVerilog with ORFS synthesis and our
own OpenROAD stages. The specification starts at `doc/specification.rst`, and the ports and registers are in
`doc/interface.rst`.

<img src="runs/route_second.png" width="420" alt="routed layout">

The picture is the routed layout of run `route-3` at the frozen outline, cells coloured by unit under the fill.
The block is not signed off. Its layout now routes and passes DRC and LVS, but its clock tree misses insertion
and skew, hold and the clock-pin and port-register windows miss with it, and the post-route ECO that repairs
slew and hold did not finish in this pass.

## Targets and results

The flow figures come from the runs named (`runs/runs.csv`, with a record of each run in `runs/`). The layout
figures are those of run `route-3`: the flow of commit `8ad777b` (floorplan, placement, tree, global and detailed
route), with fill, final and GDS from the same scripts at commit `bc1a714` and no post-route ECO. The `signoff`
figures come from its full run on that layout (`runs/signoff_second.rst`), and the gate-level, power and IR
figures from its rerun with the bench of commit `0cab6a3`. Bench, coverage and mutant figures are from the same
run and from CI on a clean clone of `34c4102`.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Throughput, workload | at least 460 Gb/s | 460.8 Gb/s | bench `workload` |
| Throughput, all traffic on two ports | at least 460 Gb/s | 460.8 Gb/s at depth 2 and at depth 6 | bench `two_ports` |
| Latency, last ingress byte to last beat in the buffer | at most 9 cycles | 4 to 6 cycles | unit bench, `doc/datapath.rst` |
| Line and branch coverage | 90% each | 99.9% and 99.8% | signoff coverage |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | signoff mutants |
| Cells | about 50,000 (ceiling 100,000) | 93,325 at synthesis with the macros, 116,548 routed | `synth-slices`, `route-3` |
| Die | the frozen outline, 97,700 to 97,760 um2 | 349.488 x 279.720 um, 97,758.8 um2 | signoff goals, `route-3` |
| Utilization over the L at the floorplan | 53% | 53.0% (54.5% routed, not judged) | `scripts/check_targets.tcl` |
| Global route overflow | none | none (M2 39.7%, M3 40.9% of the adjusted tracks) | `grt-4` |
| Detailed routing | no violation | none, in 8 passes and 76.5 min at 8 threads | `route-3` |
| DRC, LVS, antennas | clean | DRC clean but for the rules that stock blocks break; LVS clean; the kit has no antenna rules | signoff drc, lvs, `route-3` |
| Setup and hold in every mode and corner | no violation | setup -43.9 ps at SS (`out2_ready` into its output register); hold -124.6 ps at SS, -101.4 ps at FF (scan paths); missed | signoff slack, `route-3` |
| core_clk insertion delay at SS | at most 350 ps | 534.7 ps (370.8 ps at FF), missed | `route-3`, extracted |
| Skew outside scheduled groups | at most 80 ps | 242.2 ps at SS, 163.7 ps at FF, missed | `route-3` |
| Each scheduled offset at SS | at most 150 ps | 66.5 to 119.9 ps | `route-3` |
| Port-register window and clock-pin slew | signoff clocks | 87.1 ps against 55.6 ps at SS; 71.0 ps at TT on 7 of 18,140 clock pins against 60; missed | signoff clocks, `route-3` |
| Slew, capacitance | signoff electrical | 595 pins over the slew limit at SS, one output 1.1 fF over; missed (the ECO that repairs them did not finish) | signoff electrical, `route-3` |
| Hold buffers at FF | under 8% of cell area | 6.27% (6,718 buffers), hold not met | `route-3` |
| SLVT share | at most 28% of cells | 12.7% | `route-3` |
| Gate-level simulation | every bench run on the final netlist | every run passes, four initial states each, with the bench of `0cab6a3` | signoff gatesim, `route-3` |
| Power, workload at TT | a figure for the IR check | 139.5 mW | signoff power, `route-3` |
| Static IR drop | at most 2% per rail | VDD 7.98% (55.8 mV) in the channel between the buffer's banks 0 and 1, at most 1.4% elsewhere; VSS 1.40%; missed | signoff ir, `route-3`, `scripts/ir_map.py` |
| Equivalence of the final netlist to synthesis | proved | proved | signoff equiv |

## Test command

    make ci

It runs `signoff` on the sources (lock, design, bench, coverage, mutants), the four-state simulation and its
self-test, the scan shift simulation's self-test, the flow through global placement with its own constraint
and floorplan checks, the floorplan check's self-test, and `signoff --early` on the placed database. `.ci/run`
calls it; it took 16 min 16 s on a clean clone of `34c4102` with 8 threads, while other runs shared the machine. The flow needs OpenROAD-flow-scripts in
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
it, and `route-3` is the first layout at that outline.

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
  and no fence (`runs/place_channels.rst`); detailed routing without violations, and DRC and LVS clean
  (`runs/route_second.rst`, `runs/signoff_second.rst`).
- Hand-off views with a read-back in fresh sessions, a generated pin table (`doc/pin_table.rst`) and the
  integration notes; four-state simulation and the scan shift simulation on the routed netlist.

Open (each with its figure in `signoff/pending`):
- The clock tree of `route-3` misses insertion (534.7 ps against 350) and skew (242.2 ps against 80). Two clock
  gates were legalized 58 um from their drivers. The flow now builds the next tree (gate feeds, buffers kept off
  the macros, chains ordered by leaf, hold margin 5 ps), which reached 412.7 ps and 128.2 ps at SS before routing
  with 1.56% hold buffers (`runs/cts_second.rst`), but it has not been routed or signed off.
- Hold misses by 124.6 ps at SS and 101.4 ps at FF on scan shift paths, and 595 pins miss the slew limit at SS.
  The post-route ECO that repairs both (on `route-3` it inserted 625 slew buffers and 3,808 hold buffers) moved
  unchanged cells and its reroute did not converge. It now locks them, and has run to the incremental global
  route only.
- Setup misses by 43.9 ps at SS from `out<p>_ready` into the port's output register. A registered ready with a
  skid entry would remove the path, and that is an RTL change that has not been made.
- The port-register window misses by 31.5 ps at SS, at the egress output registers, which follows from the tree.
- IR drop on VDD reaches 7.98% in the channel between the buffer's banks 0 and 1 and stays under 1.4% elsewhere
  (`runs/signoff_second.rst`). The VDD grid over that channel is to be read back and mended.
- Release 1.0 (a `make signoff` from a clean checkout, `signoff --release` and the tag) has not been made, since
  the flow changed after `route-3`.
- The cell count is about twice the 50,000 planned, at the smallest FIFO depth the requirements allow
  (`runs/synth_fifo_depth_2.rst`).
- One mutant survives: the APB bridge's new-request term, which only a core_clk slower than about 1.5 pclk
  periods reaches, outside the 2:1 ratio that the interface allows (`doc/verification.rst`).
