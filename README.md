# Hinojosite-ODS: OSU demapper and switch

`osu_switch` is the OSU demapper and switch of one OTUC4 line port. It takes the framer's OPUC4 payload as a
512-bit stream, finds the 192-byte OSU blocks, checks each header, queues the block on its service in a 256-slot
SRAM buffer and sends it on one of four 256-bit egress ports, one block every three cycles (460.8 Gb/s at
900 MHz). It is one flat ASAP7 block with ten SRAM macros, built from SystemVerilog with ORFS synthesis and our
own OpenROAD stages. The specification starts at `doc/specification.rst`, and the ports and registers are in
`doc/interface.rst`.

<img src="runs/route_ninth.png" width="420" alt="routed layout">

The picture is the final layout of run `route-9` (`runs/route_ninth.rst`), cells coloured by unit.

**Status.** **No layout of the current RTL is signed off.** The current RTL is that of commit `31bd833`. Its
first layout, `route-13` (`runs/route_thirteenth.rst`), ran from a clean clone of commit `3a6fc7b`, checked out
at `313b48a` before its threshold-swap stage, to the GDS in 6.5 hours at 14 threads. Its final report has setup
+10.0 ps at SS and hold -8.7 ps at FF on a scan input, and `scripts/check_targets.tcl` reads insertion 350.9 ps at
SS against 350; only a part of sign-off ran on it (see Open). Its misses stand in `signoff/pending` with their
figures. The closing ECO stage (`flow/eco_close.tcl`), which judges those figures on a fresh extraction and
routes its mends, has not yet ended clean: in three runs on `route-13`'s swap database (`close-1` to `close-3`,
`runs/close_stage.rst`) the router stopped at 110, 112 and 78 violations and the stage kept its input. The sign-off figures below are those of `route-9`, on the RTL before commit `a65f7c9`.

`route-9` is a restarted build with SIGNOFF PASS: run `cts-14`'s build (synthesis to detailed route with the RTL
and flow of commit `066baf3`, post-route ECO of `b9dee30`), restarted at the tree ECO of commit `36552dc`, then
the threshold swap, fill, final and GDS of commit `052ba3d`. Its sign-off with `signoff/pending` empty (commit
`d6a6a3d`, run `signoff-9b`) ended **SIGNOFF PASS: 28 passed** (not applicable: lock, frozen, antenna, rebuilt,
levels, faults), and every own check of `make signoff` passed on its final database.

Release 1.0 (tag `v1.0`, run `route-4`) is the hand-off of record; it was not signed off.

## Targets and results

Every figure below comes from run `route-9` and its sign-off `signoff-9b` (`runs/route_ninth.rst`), on the RTL
before commit `a65f7c9`, unless the row says otherwise. Flow figures are the stages' own (synthesis to detailed routing from `cts-14`,
`runs/cts_clock_routes.rst`), clock-tree figures are `scripts/check_targets.tcl` on the extracted final
database, and the rest are `signoff` 1.6d on that build.

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Throughput, workload | at least 460 Gb/s | 460.8 Gb/s | signoff bench `workload` |
| Throughput, all traffic on two ports | at least 460 Gb/s | 460.8 Gb/s | signoff bench `two_ports` |
| Latency, last ingress byte to last beat in the buffer | at most 9 cycles | 4 to 6 cycles | unit bench, `doc/datapath.rst` |
| Line and branch coverage | 90% each | 99.9% and 99.8% | signoff coverage |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30 (96.7%; the survivor is the APB bridge's new-request term), 20 of 20 in control | signoff mutants |
| Cells | about 50,000 (ceiling 100,000) | 94,502 at synthesis, 110,219 placed (fill and taps aside) | signoff size, placement |
| Die | the frozen outline, 97,700 to 97,760 um2 | 349.488 x 279.720 um, 97,758.8 um2 | signoff goals |
| Utilization over the L at the floorplan | 53% | 53.0% (54.6% in the final database, not judged) | `scripts/check_targets.tcl` |
| Global route overflow | none | none (M2 37.9%, M3 41.5% of the adjusted tracks), `cts-14` | global route |
| Detailed routing | no violation | the router: none in `cts-14` (14 passes, 6,215 s at 6 threads), none after each round of the ECO and of the tree ECO; sign-off: no marker | detailed route, ECO, signoff routing |
| DRC, LVS, antennas | clean | DRC: no marker in the judged rules on the deck's 196 windows (120,114 in the 16 rules that stock blocks break too, not judged); LVS passes (metal and vias traced to the cells' pins; the kit has no LVS deck); the kit has no antenna rules | signoff drc, lvs |
| Setup and hold in every mode and corner | no violation | setup +22.7 ps at SS, +139.6 ps at TT, +209.1 ps at FF; hold +16.5 ps at SS, +11.1 ps at TT, +3.0 ps at FF, in func and shift alike | signoff slack |
| core_clk insertion delay at SS | at most 350 ps | 342.2 ps (249.5 ps at FF) | `scripts/check_targets.tcl` |
| Skew outside scheduled groups | at most 80 ps | 63.0 ps at SS, 60.6 ps at FF | `scripts/check_targets.tcl` |
| Each scheduled offset at SS | at most 150 ps | the macros' clock pins 17.2 ps behind to 78.4 ps ahead of the registers' mean, each within 15 ps of the skew table | `scripts/check_targets.tcl` |
| Port-register window and clock-pin slew | signoff clocks | passes: port-register skew 36.8 ps, clock-pin slew up to 56.3 ps at TT | signoff clocks |
| Slew, capacitance | signoff electrical | no pin over the slew, capacitance or fanout limits | signoff electrical |
| Hold buffers | under 8% of cell area | 1.74% | `scripts/check_targets.tcl` |
| SLVT share | at most 28% of cells | 17.0% | `scripts/check_targets.tcl` |
| Gate-level simulation | every bench run on the final netlist | 24 of 24 items pass | signoff gatesim |
| Power, workload at TT | a figure for the IR check | 141.3 mW (89.9 mW in the macros) | signoff power |
| Static IR drop | at most 2% per rail | VDD 1.28% (9.0 mV), VSS 1.44% (10.1 mV) | signoff ir |
| Equivalence of the final netlist to synthesis | proved | proved, but for 8 of 61,528 compare points that rest on 20,000 random cycles | signoff equiv |
| Own checks | pass | floorplan check, `scripts/check_targets.tcl`, scan shift on the final database, four-state simulation and the views' read-back pass | `make signoff`'s own checks, run on this build |

## Test command

    make ci

It runs `signoff` on the sources (lock, design, bench, coverage, mutants), the four-state simulation and its
self-test, the scan shift simulation's self-test, the gate-level reset race run and its self-test, the flow through global placement with its own constraint
and floorplan checks, the floorplan check's self-test, and `signoff --early` on the placed database. `.ci/run`
calls it; the last CI run by hand, on a clean clone of `5084ad5` with an empty HOME, passed in 1,243 s while
a closing-ECO run shared the machine. The flow needs OpenROAD-flow-scripts in
`/opt/orfs/flow`, OpenROAD, Yosys, Verilator and Icarus Verilog as installed on the machine. `signoff` (the
machine's sign-off command, version 1.6d) is required: it is the project's sign-off, and only its SIGNOFF PASS
counts.

`make gds` runs the flow to the GDS, `make views` writes the hand-off views into `build/flow/views` and reads
them back (`make -j4 views` writes them side by side; `make views-selftest` shows the read-back failing on bad
views), and
`make signoff` rebuilds everything from an empty build folder and runs `signoff` in full with our own checks
(floorplan, clock-tree targets, scan shift on the routed netlist, four-state simulation).

## Status

RTL freeze was declared on the RTL of commit `54cef6c`. It has changed three times since. The third change is
the slot allocator's spare slot (merge commit `31bd833`): a slot returned within its search's two-cycle lag is
offered to the next header check. The second is PORT_CAP's reset value of 64 and the reset synchronizers' third
flop (commits `a65f7c9` and `06912b7`). The first was in the egress output stage
(commits `e69b8ba`, `f16a73e`, `0ce4f62`), for the reason that run `eco-5`'s timing gave: the output registers'
captures from `out<p>_ready` held their clock late, outside the port-register window (`runs/eco_tree.rst`). Release
1.0 has the RTL from before that change; `route-6` is the first full build of the new RTL, and `route-9` in the
table above has it. The clock-gate wrapper then changed its cell from ICGx1_ASAP7_75t_R to
ICGx1_ASAP7_75t_SL (run `cts-14`), because every gated path runs through it and the gated hubs were among the
latest groups of `route-6`. An RTL change needs a reason from a report, a review or a failing test. The outline is frozen with it, from the placed cell area of run
`place-4` (14,935 um2) and the macros (27,270 um2) at 53%: a core L of 79,620 um2 in a 348.408 x 278.640 um box
with a 139.374 x 125.280 um notch, and a die of 349.488 x 279.720 um. `FLOORPLAN_CELL_AREA` in the Makefile holds
it. `route-3` was the first layout at that outline and release 1.0 (`route-4`) the second; `runs/runs.csv`
lists every run since with its record.

Release 1.0 is tagged `v1.0`. It is the hand-off of a block that was not signed off (run `route-4`): its views,
pin table, skew table and integration notes came from its final database, and its misses are listed in
`runs/release_1_0.rst`. The figures of the table above come from `route-9`, which is not a release: its views
were written and read back in the run's build but are not tagged.

Closed:
- RTL of the whole block at full size, with the specification, the interface page and the design-review table
  (DR-1 to DR-15, R2-1 to R2-5, the review of the second floorplan and clock plan, F-1 to F-9 and C-1 to
  C-10, and the review of the egress output stage, E-1 to E-4, each with its test or run). Trial synthesis for
  E-3 gives 105,790 cells at FIFO depth 4 and 117,058 at depth 6 against the ceiling of 100,000, so the block
  stays at depth 2 (runs `synth-fifo4` and `synth-fifo6`).
- Testbench and reference model written from the interface page: twelve runs (one at the lowest core_clk to
  pclk ratio that the interface allows, 2:1; `two_stalled` runs inside `stall`), two more configurations at FIFO
  depth 6, coverage and mutants above
  their bars, all in CI. The order of service across ports is defined in the interface and checked by
  `port_turns`.
- Constraints for the functional and shift modes: each `scan_in` and `scan_out` timed against the clock of the
  flop at its end of the chain, the tester's holds during shift written in the interface and constrained, and
  the shift-mode exceptions named on the synchronizers' pins. signoff sdc, constrained and exceptions pass.
- Floorplan at the frozen outline with channels derived from measured density, the east buffer column mirrored
  and no fence (`runs/place_channels.rst`); global routing without overflow and detailed routing without
  violations in one run (`runs/release_1_0.rst`, `runs/cts_clock_routes.rst`).
- Clock tree: insertion 342.2 ps and skew 63.0 ps at SS in `route-9` (`doc/clocking.rst`: the latency budget,
  the region tree, the tree moves on the routed extraction), and signoff clocks passing with the port-register
  window. The skew table is now generated from `route-13`'s final database by `scripts/skew_table.py`.
- Setup and hold at every corner in both modes, signoff electrical, routing, DRC, LVS, power, IR (VDD 1.28%,
  VSS 1.44%), gate-level simulation, equivalence and the structural checks: all pass in `signoff-9b`.
- Post-route ECO as a scripted stage (`flow/eco.tcl`): the tree moves, repair and a whole-block reroute along
  the guides in round 1, repair of what that changed in round 2, and a third round for slew and capacitance
  when the second leaves a miss; then the threshold swap (`flow/eco_swap.tcl`), which mends the last hold and
  slew misses without moving a cell or a wire, and resizes a driver that no swap mends; then the closing ECO
  (`flow/eco_close.tcl`), which judges insertion, hold and setup on a fresh extraction and routes its mends
  (it has not yet ended clean in a run; see Open).
- Hand-off views with a read-back in fresh sessions (`make views`, one session a corner), a generated pin table
  (`doc/pin_table.rst`), the skew table and the integration notes.

- PORT_CAP's reset value of 64, the reset synchronizers' third flop and the slot allocator's spare slot, each
  with a test that fails without it (`two_stalled`, `make reset-race` with its self-test, `full_buffer`), and
  the interface, control, queue-manager and design-review pages true of them.

Open:
- No layout of the current RTL is signed off. `route-13` (`runs/route_thirteenth.rst`) reached the GDS with no
  routing or electrical violation in the flow's reports, setup +10.0 ps at SS, and hold -8.7 ps at FF on the scan
  input of an egress landing register (more egress scan inputs near -7.3 ps). `scripts/check_targets.tcl` fails
  on insertion alone, 350.9 ps at SS against 350, with the skew table filled from this layout (skew 63.9 ps at
  SS, 63.0 ps at FF). Both misses come from the threshold-swap stage's insertion pull-in, which judged each clock
  resize on the parasitics from before its route: it expected 343.3 ps and a worst FF hold of -2.6 ps. Views, the whole sign-off run, the scan shift and four-state runs were
  not run on `route-13` in the session's time; `signoff --release` was not run. The part of sign-off that ran
  (`signoff-13p`: parasitics, slack, electrical, clocks, routing) has electrical and parasitics passing and slack
  failing on hold at FF alone, -8.7 ps in func and shift (109 of 40,823 endpoints, 0.367 ns in all), setup
  +10.5 ps; routing and clocks pass.
- The closing ECO does not yet route clean (`runs/close_stage.rst`). On `route-13`'s swap database its first
  pass finds 167 hold endpoints under 2 ps and mends them on paper (235 flavour swaps and 28 delay buffers in
  `close-3`; with the pull-in in `close-1` and `close-2`, 25 clock resizes, 148 swaps and 9 buffers), but the
  router's first attempt stops on DRT-1231 at the same untouched scan input in every run and its second ends at
  78 to 112 violations, largely at the same places in the egress rows whatever the change set. The swap stage's
  own route in `route-13` went 1,387, 85, 22, 0; what differs is that DRT-1231 stop, after which the second
  attempt does not come down. The flavour swaps are not the cause: `close-4`, which took them back for the
  route, counted the same violations as `close-3` and stopped on DRT-1231 at the same pin. The cause is not
  known.
  `route-13`'s own DRC has not been run.
- `route-12` (`runs/route_twelfth.rst`), the layout of the RTL before the spare slot, failed sign-off's
  electrical check on `wire3747/A` (0.392 ns at SS); the ECO's `split_net` (commit `3297238`) buffered the same
  kind of net in `route-13`'s round 3.
- `same_slot` fails at FIFO depth 6 (built by hand, seeds 1 to 4): its round-robin check on the stalled port 2
  sees the order 2000 163 2000 374 163 2000 374 374 374, on the RTL before and after the reset changes alike.
  Sign-off's bench runs the default depth only, where it passes. The cause is not known yet.
- No SIGNOFF PASS from a clean checkout. `route-9` passes sign-off, but it is a restarted build whose tree moves
  ran in a stage that main no longer has; `route-11`, from a clean checkout of main, fails electrical on one pin.
  `route-11` took 7.1 hours at 12 threads to the end of sign-off, 3.0 of them in the post-route ECO and 1.0 in
  the swap's three route attempts. `signoff --release` has not been run on it, and release 1.0 stays on `route-4`.
- Slew at one pin in main's flow. In `route-11` (`make signoff` from a clean checkout, `runs/route_eleventh.rst`)
  the ECO's third round routed clean but left `wire11537/A` at 376.1 ps against 320 at SS, and the swap's
  resize of its driver (`BUFx2_SL` to `BUFx4_SL`, 310.9 ps) did not route: the router stopped twice on DRT-1231
  at untouched scan-enable pins, as in the trials `round3-1` and `swap-3`, and then stuck at 18 violations, so
  the stage kept the flavour-swapped database. The router's DRT-1231 stops come only in sessions that read
  the routed database from a file, and their cause is not known. Commit `06912b7` grows such a driver in
  round 3 itself, before its route, in the session that routed the block. In `route-12`, its first run, round 3
  resized no driver and printed no reason, although a session on its round-2 database took three of its five
  pins under the limit with the next flop size; the threshold swap's resize from the file then routed clean,
  with no DRT-1231 stop. So the DRT-1231 stops do not come in every session read from a file.
- Bank 2's lower macro clock pin comes 15 to 24 ps behind the register mean, not ahead (design review C3-5);
  its write-data hold passes in `route-9` but is the path the repair and the swap keep mending.
- The cell count is about twice the 50,000 planned, at the smallest FIFO depth the requirements allow
  (`runs/synth_fifo_depth_2.rst`).
- One mutant survives: the APB bridge's new-request term, which only a core_clk slower than about 1.5 pclk
  periods reaches, outside the 2:1 ratio that the interface allows (`doc/verification.rst`).
- Equivalence rests on 20,000 random cycles for 8 of 61,528 compare points (signoff equiv's note).
- Global routing is not repeatable: an earlier pass of the same commit at the same thread count, lost with its
  machine, reported setup -34.1 ps and hold -23.8 ps at SS after the global-route repair, where `route-4`
  reported -18.5 ps and -37.7 ps from a tree with the same hold-buffer count and latency report. Its logs are
  lost, so the cause is not known.
