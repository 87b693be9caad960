# Hinojosite-ODS: OSU demapper and switch

`osu_switch` is the OSU demapper and switch of one OTUC4 line port. It takes the framer's OPUC4 payload as a
512-bit stream, finds the 192-byte OSU blocks, checks each header, queues the block on its service in a 256-slot
SRAM buffer and sends it on one of four 256-bit egress ports, one block every three cycles (460.8 Gb/s at
900 MHz). It is one flat ASAP7 block with ten SRAM macros, built from SystemVerilog with ORFS synthesis and our
own OpenROAD stages. The specification starts at `doc/specification.rst`, and the ports and registers are in
`doc/interface.rst`.

<img src="runs/place_fence.png" width="420" alt="placed layout">

The picture is the placed design of run `place-fence-3`, cells coloured by unit. The block is not signed off:
it has not been routed.

## Targets and results

The flow figures come from commit `b8a5b2b` and the runs named (`runs/runs.csv`, with a record of each run in
`runs/`). The bench, coverage and mutant figures come from `signoff run ... --only
lock,design,bench,coverage,mutants` on commit `34ccd73`, whose RTL, bench and model are those of `b8a5b2b`.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Throughput, workload | at least 460 Gb/s | 460.8 Gb/s | bench `workload` |
| Throughput, all traffic on two ports | at least 460 Gb/s | 460.8 Gb/s at depth 2 and at depth 6 | bench `two_ports` |
| Latency, last ingress byte to last beat in the buffer | at most 9 cycles | 4 to 6 cycles | unit bench, `doc/datapath.rst` |
| Line and branch coverage | 90% each | 99.9% and 99.8% | signoff coverage |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | signoff mutants |
| Cells | about 50,000 (ceiling 100,000) | 91,791 at synthesis, 99,673 placed | `synth-depth2`, `place-fence-3` |
| Placed WNS at SS (scan, OCV, uncertainty in) | within -55 ps | -6.8 ps (TNS -141 ps) | `place-fence-3` |
| SLVT share | at most 28% of cells | 15.3% placed | `place-fence-3` |
| Utilization over the L | 53% at the floorplan | 53% at the floorplan, 56.8% placed | `place-fence-3` |
| core_clk insertion delay | at most 350 ps | 517 ps, missed | `cts-1` (stopped) |
| Skew outside scheduled groups | at most 80 ps | 164 ps, missed | `cts-1` (stopped) |
| Each scheduled offset | at most 150 ps | 43 to 119 ps | `cts-1` (stopped) |
| Hold buffers at FF | under 8% of cell area | hold not met at the 8,811-buffer cap (+2.2% area) | `cts-1` (stopped) |
| Setup and hold in every mode and corner | no violation | not run (no routed database) | |
| Static IR drop | at most 2% per rail | not run | |
| DRC, LVS, antennas | clean | not run | |

## Test command

    make ci

It runs `signoff` on the sources (lock, design, bench, coverage, mutants), the four-state simulation and its
self-test, the flow through global placement with its own constraint and floorplan checks, the floorplan
check's self-test, and `signoff --early` on the placed database. `.ci/run` calls it; it takes about 20 minutes
on 8 threads. The flow needs OpenROAD-flow-scripts in `/opt/orfs/flow`, OpenROAD, Yosys, Verilator and Icarus
Verilog as installed on the machine. `signoff` (the machine's sign-off command, version 1.6d) is required: it is
the project's sign-off, and only its SIGNOFF PASS counts. `make place` runs the flow through detailed
placement, and `make cts` runs the first clock tree.

## Status

Closed:
- RTL of the whole block at full size, with the specification, the interface page and the design-review table
  (DR-1 to DR-15 and the second review's R2-1 to R2-5, each with its test or run).
- Testbench and reference model written from the interface page: eleven runs, a second configuration at FIFO
  depth 6, coverage and mutants above their bars.
- Four-state simulation of the RTL, and the scan shift simulation script with its self-test.
- Constraints for the functional and shift modes, synthesis, the L floorplan with every macro upright, the
  power grid to M9, scan chains, placement within the timing target.

Open:
- The clock tree misses insertion (517 ps against 350) and skew (164 ps against 80), and hold repair at FF does
  not converge. The 16 clock gates' branches sit on a tree of their own, which delays the register tree to
  match. These rows stand in `signoff/pending`.
- Routing, GDS, the full `signoff` run, static IR drop, the skew table's SS and FF slack, the scan shift
  simulation of the routed netlist, and the hand-off views are not done.
- The cell count is about twice the 50,000 planned, at the smallest FIFO depth the requirements allow. The
  queue manager (36,595 cells) and the ingress pipeline (19,454) are the largest departures from the plan
  (`runs/synth_fifo_depth_2.rst`).
- RTL freeze has not been declared, so the outline still follows the synthesized area.
- A trial of signoff's crossings check on the stitched placement (`build/flow/3_place.odb`) fails one item:
  the last scan chain ends on a time-of-day capture flop (`u_tod_sync.gray_captured[10]`), which then drives
  `scan_out[15]` beside its synchronizer. The stitch order must end every chain on a flop that starts no
  crossing. Structure and size pass on the same database.
