# Hinojosite-ODS: OSU demapper and switch

`osu_switch` is the OSU demapper and switch of one OTUC4 line port. It takes the framer's OPUC4 payload as a
512-bit stream, finds the 192-byte OSU blocks, checks each header, queues the block on its service in a 256-slot
SRAM buffer and sends it on one of four 256-bit egress ports, one block every three cycles (460.8 Gb/s at
900 MHz). It is one flat ASAP7 block with ten SRAM macros, built from SystemVerilog with ORFS synthesis and our
own OpenROAD stages. The specification starts at `doc/specification.rst`, and the ports and registers are in
`doc/interface.rst`.

<img src="runs/place_slices.png" width="420" alt="placed layout">

The picture is the placed design of run `place-4`, cells coloured by unit. The block is not signed off: its
clock tree misses its targets and its detailed routing had not finished when these figures were taken.

## Targets and results

The flow figures come from the runs named (`runs/runs.csv`, with a record of each run in `runs/`), made on
commit `4621318` (RTL, constraints and stages through global routing as they stand). The bench, coverage and
mutant figures come from `signoff run ... --only lock,design,bench,coverage,mutants` on commit `94c56f1`
(also run by CI on a clean clone of `5f27af0`).

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Throughput, workload | at least 460 Gb/s | 460.8 Gb/s | bench `workload` |
| Throughput, all traffic on two ports | at least 460 Gb/s | 460.8 Gb/s at depth 2 and at depth 6 | bench `two_ports` |
| Latency, last ingress byte to last beat in the buffer | at most 9 cycles | 4 to 6 cycles | unit bench, `doc/datapath.rst` |
| Line and branch coverage | 90% each | 99.9% and 99.8% | signoff coverage |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | signoff mutants |
| Cells | about 50,000 (ceiling 100,000) | 93,335 at synthesis with the macros, 99,983 placed, 114,577 after the tree | `synth-slices`, `place-4`, `cts-3` |
| Placed WNS at SS (scan, OCV, uncertainty in) | within -55 ps | +9.0 ps (TNS 0) | `place-4` |
| WNS at SS after the tree and at global route | no violation | -70.9 ps after the tree, -59.1 ps at global route | `cts-3`, `grt-3` |
| SLVT share | at most 28% of cells | 12.4% after the tree | `cts-3` |
| Utilization over the L | 53% at the floorplan | 58.1% after the tree | `cts-3` |
| core_clk insertion delay at SS | at most 350 ps | 479.8 ps (late edge, derated), missed | `cts-3` |
| Skew outside scheduled groups | at most 80 ps | 139.3 ps at SS, 87.8 ps at FF, missed | `cts-3` |
| Each scheduled offset at SS | at most 150 ps | 60.7 to 138.9 ps | `cts-3` |
| Hold buffers at FF | under 8% of cell area | 6.03% (8,443 buffers), hold still -68.6 ps at FF | `cts-3` |
| Global route overflow | none | none (M2 to M7, 26% used) | `grt-3` |
| Setup and hold in every mode and corner | no violation | not judged: no routed database yet | |
| Static IR drop | at most 2% per rail | not run | |
| DRC, LVS, antennas | clean | not run | |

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
  shift passed on the netlist of the clock-tree database (16 chains of 1,133 flops).
- Constraints for the functional and shift modes, synthesis, the L floorplan with every macro upright, the
  power grid to M9, scan chains that end on no crossing source, placement within the timing target, a clock
  tree by regions, and global routing without overflow.
- `make views` (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDCs) and `make signoff`.

Open:
- Detailed routing, the GDS and the full `signoff` run (see below).
- The clock tree misses insertion and skew. The ungated registers come within 310 to 348 ps, but the gated
  registers east of the SRAM columns arrive up to 90 ps after the mean (`runs/cts_regions.rst`). Hold at FF
  is still -68.6 ps after 8,443 buffers, on scan shift paths into the gated registers.
- Setup at SS misses by 59 ps at global route, on the egress output register behind `out<p>_ready`.
- The skew table in `doc/clocking.rst` still holds the first tree's offsets, so `scripts/check_targets.tcl`
  fails on it until it is refilled from the routed tree.
- The cell count is about twice the 50,000 planned, at the smallest FIFO depth the requirements allow
  (`runs/synth_fifo_depth_2.rst`).
- One mutant survives: the APB bridge's new-request term, which no request at the specified clocks reaches.
  With core_clk slower than pclk (17 ns) the unmutated bridge fails `apb_back_to_back`; the interface page
  states no lowest core_clk to pclk ratio (`doc/verification.rst`).
- `signoff/pending` lists every miss with its figure.
