# Hinojosite-ODS: OSU demapper and switch

`osu_switch` is the OSU demapper and switch of one OTUC4 line port. It takes the framer's OPUC4 payload as a
512-bit stream, finds the 192-byte OSU blocks, checks each header, queues the block on its service in a 256-slot
SRAM buffer and sends it on one of four 256-bit egress ports, one block every three cycles (460.8 Gb/s at
900 MHz). It is one flat ASAP7 block with ten SRAM macros, built from SystemVerilog with ORFS synthesis and our
own OpenROAD stages. The specification starts at `doc/specification.rst`, and the ports and registers are in
`doc/interface.rst`.

<img src="runs/place_slices.png" width="420" alt="placed layout">

The picture is the placed design of run `place-4`, cells coloured by unit (`runs/route_first.png` shows the
routed one, under its fill). The block is not signed off: its clock tree misses its targets, and its detailed
routing was cut short with violations left, so that the first full `signoff` run could judge a whole layout.

## Targets and results

The flow figures come from the runs named (`runs/runs.csv`, with a record of each run in `runs/`), made on
commit `ccd9875` with the pre-freeze outline. The `signoff` figures come from the full run on that layout
(`runs/signoff_first.rst`). The bench, coverage and mutant figures come from the same run, and from CI on a
clean clone of `2b476e4`.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Throughput, workload | at least 460 Gb/s | 460.8 Gb/s | bench `workload` |
| Throughput, all traffic on two ports | at least 460 Gb/s | 460.8 Gb/s at depth 2 and at depth 6 | bench `two_ports` |
| Latency, last ingress byte to last beat in the buffer | at most 9 cycles | 4 to 6 cycles | unit bench, `doc/datapath.rst` |
| Line and branch coverage | 90% each | 99.9% and 99.8% (99.7% and 99.3% by the bench alone) | signoff coverage |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | signoff mutants |
| Cells | about 50,000 (ceiling 100,000) | 93,335 at synthesis with the macros, 99,983 placed, 114,873 routed | `synth-slices`, `place-4`, `route-2` |
| Placed WNS at SS (scan, OCV, uncertainty in) | within -55 ps | +9.0 ps (TNS 0) | `place-4` |
| Setup and hold in every mode and corner | no violation | setup -3.55 ns (scan_in to a ToD flop in func), hold -131.8 ps at SS and -77.2 ps at FF (func), -238.6 ps (shift); missed | signoff slack, `route-2` |
| SLVT share | at most 28% of cells | 12.5% | `route-2` |
| Utilization over the L | 53% at the floorplan | 58.2% routed | `route-2` |
| core_clk insertion delay at SS | at most 350 ps | 508.6 ps (late edge, derated, extracted), missed | `route-2` |
| Skew outside scheduled groups | at most 80 ps | 182.2 ps at SS, 112.1 ps at FF, missed | `route-2` |
| Each scheduled offset at SS | at most 150 ps | 36.6 to 150.4 ps, the enqueue context 0.4 ps over | `route-2` |
| Hold buffers at FF | under 8% of cell area | 6.01% (8,443 buffers), hold not met | `route-2` |
| Global route overflow | none | none (M2 to M7, 26% used) | `grt-3` |
| Detailed routing | no violation | 48,592 after two passes (cut short) | `route-2` |
| Static IR drop | at most 2% per rail | not measured: the workload fails on the final netlist, so power and IR could not run | signoff power, ir |
| DRC, LVS, antennas | clean | DRC fails on 15 rules (M3 to M7 spacing, M4 bends, V3) in 191 of 952 windows; LVS finds 1,000 shorts; the kit has no antenna rules | signoff drc, lvs, antenna |
| Equivalence of the final netlist to synthesis | proved | proved | signoff equiv |

## Test command

    make ci

It runs `signoff` on the sources (lock, design, bench, coverage, mutants), the four-state simulation and its
self-test, the scan shift simulation's self-test, the flow through global placement with its own constraint
and floorplan checks, the floorplan check's self-test, and `signoff --early` on the placed database. `.ci/run`
calls it; it took 16 min 42 s on a clean clone with 8 threads. The flow needs OpenROAD-flow-scripts in
`/opt/orfs/flow`, OpenROAD, Yosys, Verilator and Icarus Verilog as installed on the machine. `signoff` (the
machine's sign-off command, version 1.6d) is required: it is the project's sign-off, and only its SIGNOFF PASS
counts.

`make gds` runs the flow to the GDS, `make views` writes the hand-off views into `build/flow/views`, and
`make signoff` rebuilds everything from an empty build folder and runs `signoff` in full with our own checks
(floorplan, clock-tree targets, scan shift on the routed netlist, four-state simulation).

## Status

RTL freeze is declared on the RTL of commit `54cef6c`, unchanged since. From here on an RTL change needs a reason
from a report, a review or a failing test. The outline is frozen with it, from the placed cell area of run `place-4` (14,935
um2) and the macros (27,270 um2) at 53%: a core L of 79,620 um2 in a 348.408 x 278.640 um box with a
139.374 x 125.280 um notch, and a die of 349.488 x 279.720 um (80,298 um2). `FLOORPLAN_CELL_AREA` in the
Makefile holds it. The runs in this README were made on the earlier outline from the synthesized area (core
L 74,292 um2, `doc/floorplan.rst`).

Closed:
- RTL of the whole block at full size, with the specification, the interface page and the design-review table
  (DR-1 to DR-15 and the second review's R2-1 to R2-5, each with its test or run).
- Testbench and reference model written from the interface page: eleven runs, a second configuration at FIFO
  depth 6, coverage and mutants above their bars, all in CI.
- Four-state simulation of the RTL, and the scan shift simulation with its self-test, both in CI. The scan
  shift passed on the routed database of `route-2` (16 chains of 1,132 to 1,134 flops).
- Constraints for the functional and shift modes, synthesis, the L floorplan with every macro upright, the
  power grid to M9, scan chains that end on no crossing source, placement within the timing target, a clock
  tree by regions, global routing without overflow, fill, the GDS, `make views` and `make signoff`.
- The first full `signoff` run (`runs/signoff_first.rst`, SIGNOFF FAIL): lock, design, bench, coverage,
  mutants, size, structure, crossings, equiv, rtl, placement, grid, macros, corners, parasitics, sdc,
  constrained, exceptions and goals pass. Every failed check stands in `signoff/pending` with its figure.

Open (each with its figure in `signoff/pending`):
- Detailed routing does not converge: 88,613 violations after the first pass and 48,592 after the second, four
  fifths of them in the queue manager's fence (`runs/route_first.rst`). The layout of `route-2` is the second
  pass's, so LVS finds shorts and DRC and electrical checks fail on it.
- The clock tree misses insertion (508.6 ps against 350) and skew (182.2 ps against 80). The ungated registers
  come within 310 to 348 ps before routing, but the gated registers east of the SRAM columns arrive up to
  90 ps after the mean (`runs/cts_regions.rst`). Hold misses follow on scan shift paths into the gated
  registers.
- The functional SDC times `scan_in` against core_clk, while chain 0 now starts in tod_clk, which gives a
  -3.55 ns setup path. In shift mode the ToD synchronizer's data input and `tod_rst_n` removal miss hold.
- Gate-level simulation of the final netlist fails from cycle 17 in every run, while the synthesized netlist
  passes and the two are proved equal. The tree swapped the RTL's ICGx1_ASAP7_75t_R for ICGx4_ASAP7_75t_L,
  which the simulation takes from Liberty as a latch that Verilator opens in the same step, while the RTL's
  cell gets a cell model. The workload therefore fails too, and power and IR drop have no figure. The tree is
  to keep the RTL's gate cell.
- The cell count is about twice the 50,000 planned, at the smallest FIFO depth the requirements allow
  (`runs/synth_fifo_depth_2.rst`).
- One mutant survives: the APB bridge's new-request term, which no request at the specified clocks reaches.
  With core_clk slower than pclk (17 ns) the unmutated bridge fails `apb_back_to_back`; the interface page
  states no lowest core_clk to pclk ratio (`doc/verification.rst`).
- The tree of `route-2` named its SRAM branch buffers with stray backslashes, which the final stage cleans.
  `flow/clock_tree.tcl` no longer makes them, so the next tree run differs from `cts-3` in those names.
