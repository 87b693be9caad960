run,record,stage reached,netlist,WNS_ns,TNS_ns,hold_ns,overflow,DRC,cells,cell_area_um2,note
synth-speed,synth_abc_script.rst,synthesis,full RTL,,,,,,110685,14014,ORFS speed script; over the cell ceiling
synth-area,synth_abc_script.rst,synthesis,full RTL,,,,,,98981,12978,ABC_AREA = 1; kept
gpl-routability,global_place_modes.rst,global placement (stopped),scratch,,,,0.31 to 0.51,,,,no convergence after 30 min on the L
gpl-timing,global_place_modes.rst,global placement (stopped),full RTL,,,,0.63,,,,first timing pass over 7 min
gpl-wirelength,place_first.rst,global placement,full RTL,-0.723,-161.8,,0.099,,100893,14915,before repair; 260 s
place-1,place_first.rst,detailed placement,full RTL,-0.072,-0.144,,,,105772,,pins half outside the die
place-2,place_first.rst,detailed placement,full RTL,-0.073,-0.145,,,,,,second repair after legalization; no gain; removed
ci-flow-1,ci_flow_shift_check.rst,global placement,full RTL,,,,,,,,shift check failed on 10688 endpoints behind clock gates; 637 s
ci-flow-2,ci_flow_shift_check.rst,global placement,full RTL,,,,,,,,checks passed; 133 s for the checks
gpl-pins,pins_on_die_edge.rst,global placement,full RTL,-0.711,-216.1,,0.099,,100893,14915,pins inside the die; 200 s
place-3,pins_on_die_edge.rst,detailed placement,full RTL,-0.075,-0.145,,,,105746,15862,pins inside the die; 2 endpoints from out2_ready
synth-depth2,synth_fifo_depth_2.rst,synthesis,depth 2,,,,,,91791,11929,egress output register ungated; EGRESS_FIFO_DEPTH 2
gpl-scan-sdc1,scan_stitch.rst,global placement,depth 2,-3.907,,,,,,,chains stitched; scan_out timed at the functional period and test_mode freed; fixed in the SDCs
place-fence-1,place_fence.rst,detailed placement (stopped),depth 2,-0.032,,,,,,,flops left out of the fence; legalizer gave no output in 10 min
gpl-fence-15,place_fence.rst,global placement,depth 2,-0.559,,,,,,,fence 75% full against 46% outside; strip under the notch cut to 5 um
place-fence-2,place_fence.rst,detailed placement,depth 2,-0.231,-129.842,,,,,,repair before legalization undone by 1.9 um average moves
place-fence-3,place_fence.rst,detailed placement,depth 2,-0.007,-0.141,,,,99673,14743,legalize then repair then legalize; cells without taps and area with them; 845 s
cts-trial-1,cts_first.rst,clock tree (stopped),depth 2,,,,,,,,build/flow-cts1; stock clustering and BUFx12 root gave a 435.8 ps mean; SRAM branch script read no arrival
cts-trial-2,cts_first.rst,clock tree (stopped),depth 2,-0.022,,,,,,,build/flow-cts1; 24-register clusters and BUFx24 root; SRAM offsets swung between rounds; stopped in hold repair
cts-trial-3,cts_first.rst,clock tree (crashed),depth 2,,,,,,,,build/flow-cts2; one clock gate per cluster; ORD-2008 in the tree builder
cts-1,cts_first.rst,clock tree (stopped),depth 2,-0.017,,-0.085,,,,,insertion 517 ps and spread 164 ps; hold repair hit its 8811-buffer cap (RSZ-0060)
synth-slices,cts_regions.rst,synthesis,sliced gates,,,,,,93335,11774,96 clock gates of 64 bits; cells with the 10 macros; 188 s
place-4,cts_regions.rst,detailed placement,sliced gates,0.009,0.0,,,,99983,,scan chains end on no crossing source; 859 s
cts-2,cts_first.rst,clock tree (failed in reports),depth 2,-0.017,,-0.085,,,,,same tree; report_worst_slack -corner refused; make deleted 4_cts.odb
cts-trial-4,cts_first.rst,clock tree (stopped),depth 2,,,,,,,,-balance_levels; register arrival 352.7 to 516.9 ps as in cts-1; not kept
cts-2,cts_regions.rst,clock tree,sliced gates,-0.024,,-0.128,,,,,stock tree on 96 gates: registers 354.0 to 488.6 ps (mean 403.4); global-route hold repair stopped after 45 min
cts-trial-B-I,cts_regions.rst,clock tree (trials),sliced gates,,,,,,,,root buffer at the pin; regions with own trunks; gates on taps; build/exp not kept
cts-3,cts_regions.rst,clock tree,sliced gates,-0.071,,-0.094,,,114577,15895,region tree: SS insertion 479.8 ps mean 360.9 spread 139.3; 8443 hold buffers (6.03%); SLVT 12.4%
grt-3,cts_regions.rst,global route,sliced gates,-0.059,,-0.084,0,,,,layer adjustment 0.10; clocks on M4 to M7; setup repair only; 955 s
route-1,route_first.rst,detailed route (stopped),sliced gates,,,,,88613,,,full router: 88613 violations after pass 0 and 48592 after pass 1; stopped at 60% of pass 2 after 96 min
route-2,route_first.rst,final and GDS,sliced gates,-3.553,,-0.291,,48592,114873,15940,two router passes (DROUTE_END_ITER=1); fill; extracted; signoff figures; SIGNOFF FAIL
gpl-fence-50,place_channels.rst,global placement,sliced gates,-0.753,-1554.1,,,,,,frozen outline; channels 8 18 14 14; fence; density 0.50; fence region infeasible (0.59)
gpl-nofence-50,place_channels.rst,global placement,sliced gates,-0.531,-502.1,,,,,,frozen outline; channels 8 18 14 14; no fence; density 0.50
place-nofence,place_channels.rst,detailed placement,sliced gates,0.011,0.0,,,,100293,,densest 10 um bin 0.83 on the east column's pin channel
place-W,place_channels.rst,detailed placement,sliced gates,0.013,0.0,,,,,,channels 8 18 18 21; egress strip 15.0 um; densest bin 0.77
place-F,place_channels.rst,detailed placement,sliced gates,0.011,0.0,,,,,,east column mirrored; egress strip 32.0 um; densest bin 0.80; kept
cts-trial-hub,cts_second.rst,clock tree (stopped),sliced gates,,,,,,,,trunks from a hub at the registers' centre; region means 222 to 374 ps before balancing; dropped
cts-trial-icg,cts_second.rst,clock tree (stopped),sliced gates,,,,,,,,ICGx1 driving its leaves; gated branches up to 223 ps off the register mean; STA-2204 on re-read constraints
cts-4,cts_second.rst,clock tree,sliced gates,0.014,0.0,-0.124,,,115989,16038,SLVT region tree from the pin; SS insertion 505.3 ps mean 333.3 skew 202.3; FF skew 110.0; 6718 hold buffers (6.30%)
grt-4,cts_second.rst,global route,sliced gates,-0.003,,-0.143,0,,,,adjustments M2 0.45 M3 0.35 M4-M7 0.15; 25.9% used (M2 39.7% M3 40.9%); setup -3.3 ps after repair
cts-trial-feed,cts_second.rst,clock tree (trial),sliced gates,0.010,,,,,116487,16078,each gate fed by a BUFx4 at its tap and kept off the macros; SS insertion 412.7 skew 128.4; FF skew 126.0; 6355 hold buffers (6.31%); not routed
cts-trial-reorder,cts_second.rst,clock tree (trial),sliced gates,,,,,,110634,15646,feed trial plus scan reorder by leaf; hold margin 15; 8912 hold buffers (3.57% of area); not routed
cts-trial-reorder-m5,cts_second.rst,clock tree (trial),sliced gates,0.014,,-0.029,,,106107,15316,as above with hold margin 5; 4418 hold buffers (1.56%); not routed
route-3,route_second.rst,detailed route,sliced gates,,,,,0,,,full router at 8 threads: 20071 / 3381 / 2011 / 56 / 10 / 1 / 1 / 0 violations in 8 passes; 4588 s with pin access; no antenna violation
grt-trial-m5,cts_second.rst,global route (trial),sliced gates,-0.070,,-0.040,0,,,,tree of cts-trial-reorder-m5; 25.8% used; setup miss behind out1_ready; not routed
eco-1,route_second.rst,post-route ECO (stopped),sliced gates,-0.008,,-0.106,,39613,,,400 slew repairs (625 buffers) and 3808 hold buffers (cap); 11024 nets rerouted; stopped at 80% of the first router pass
signoff-2,signoff_second.rst,sign-off (full),sliced gates,-0.044,,-0.125,,0,116548,16113,"route-3 without ECO; SIGNOFF FAIL: 19 pass, routing/drc/lvs clean (stale pending rows), open: gatesim power ir slack clocks electrical; 59 min"
signoff-2-gatesim,signoff_second.rst,sign-off (gatesim power ir),sliced gates,,,,,,,,"corrected bench: gatesim and power pass (139.5 mW); IR VDD 7.98% in the bank 0-1 channel, VSS 1.40%"
eco-2,eco_second.rst,post-route ECO (stopped),sliced gates,0.002,,-0.086,,1130626,,,ECO on route-3 at 6 threads: 625 slew buffers and 3808 hold buffers (cap); only the 8601 changed nets rerouted; 1130626 violations at 20% of the first router pass; stopped; setup and hold are the repair's own figures
eco-3,eco_second.rst,post-route ECO (stopped),sliced gates,0.002,,-0.086,,22198,,,same repair; every wire destroyed and the block rerouted along its guides; first router pass ended at 22198 violations; stopped for CPU
grt-5,release_1_0.rst,global route,sliced gates,-0.019,,-0.038,0,,,,release pass: M2 37.2% M3 41.9% of adjusted tracks; 652 slew buffers; hold -51.3 ps at FF on scan paths; 1404 s
route-4,release_1_0.rst,detailed route,sliced gates,,,,,0,,,release pass: 0 violations in 5 passes; 5226 s at 8 threads
eco-4,release_1_0.rst,post-route ECO,sliced gates,-0.079,,0.001,,0,,,555 slew buffers and 4050 hold buffers (6% cap not reached); whole block rerouted along guides: 0 violations in 8 passes; after: 103 electrical violations; setup and hold are the ECO's own figures; 6533 s
signoff-3,release_1_0.rst,sign-off (full),sliced gates,-0.022,,-0.055,,,111364,15742,route-4 from make signoff; SIGNOFF FAIL: 22 pass; fail routing drc lvs (patches lost in the ECO's save) and record; open slack clocks electrical; IR 1.68%/1.83% pass; power 140.5 mW
signoff-3-record,release_1_0.rst,sign-off (full; --record),sliced gates,-0.022,,-0.055,,,111364,15742,same build as signoff-3; wrote runs/signoff.csv; SIGNOFF FAIL: fail routing drc lvs; open slack clocks electrical; same figures
release-1.0,release_1_0.rst,sign-off (--release),sliced gates,-0.022,,-0.055,,,111364,15742,route-4; SIGNOFF FAIL: 23 pass; fail routing drc lvs slack clocks electrical; record passes against the renewed runs/signoff.csv
eco-5,eco_third.rst,post-route ECO,sliced gates,-0.003,,0.003,,0,110274,15663,route-4's routed database; clock nets made SPEF-safe (650 were unannotated in eco-4); round 1: 555 slew and 819 hold buffers and a full reroute (0 violations in 6 passes); round 2: 52 slew and 256 hold buffers and 615 nets rerouted (0 in 7 passes); 10518 s at 8 threads; 5 electrical violations left
signoff-4,eco_third.rst,sign-off (full; --record),sliced gates,0.001,,0.003,,0,110274,15663,eco-5; SIGNOFF FAIL: 22 pass; routing drc lvs slack fail only on their stale pending rows; open clocks (port skew 81.2 ps at SS) and electrical (5 pins); IR 1.66%/1.82%; 85 min
signoff-4-rows,eco_third.rst,sign-off (routing drc lvs slack),sliced gates,0.001,,0.003,,0,110274,15663,eco-5 with the pending rows of routing drc lvs slack removed: all four pass; 47 min at 6 checks
tree-1,eco_tree.rst,tree ECO (routed; stopped before fill),sliced gates,-0.0017,,-0.0515,,0,,,eco-5's ECO database; region step moved nothing (region 11 at 3.1 ps of setup); 3 clock leaves split and 4 nets over the slew limit given BUFx12f drivers and new routes (36 nets; 0 violations in 36 min); 0 electrical; hold -51.5 ps at FF behind a split leaf's parent; not carried on
tree-2,eco_tree.rst,tree ECO (stopped),sliced gates,,,,,,,,without the leaf split; repair_timing -setup stopped on RSZ-0074 (no tree from the global routes for u_egress_switch/net4108)
tree-3,eco_tree.rst,tree ECO,sliced gates,-0.0032,,0.0033,,0,110274,15663,eco-5's ECO database with commit a3e7197's flow; setup repair stopped on RSZ-0074 again and the stage went on; 4 nets over the slew limit routed again (10 nets; 0 violations); 0 electrical violations in the flow's extraction; setup -3.0 ps at SS before
cts-6,eco_tree.rst,clock tree (global route stopped),output stage,-0.1225,,,,,,,commit e69b8ba in a scratch clone at 4 threads; one present pointer drives 308 output selects through twelve buffers; logs not kept
cts-7,eco_tree.rst,global route,output stage,-0.0007,,-0.0351,none,,101694,,commit f16a73e at 4 threads; 20 pointer copies; synthesis over the 100000-cell ceiling (enable selects); tree before repair WNS -121.0 ps TNS -775.6 ps (route-4 -62.9 and -26868.6)
cts-8,eco_tree.rst,global route,output stage,-0.0043,,-0.0408,none,,94512,,commit 0ce4f62 at 4 threads; gated output entries; tree before repair WNS -60.7 ps TNS -2479.7 ps; 3880 hold buffers at the tree; M2 38.0% M3 41.5%
signoff-5,eco_tree.rst,sign-off (full),sliced gates,0.0008,,0.0033,,0,110274,15663,tree-3 with fill final GDS and views; SIGNOFF FAIL: 27 pass; electrical fails only on its stale pending row; open clocks (port skew 81.2 ps at SS and 7 clock pins at 74.3 ps of slew at TT); IR 1.82%; 57.5 min at 8 checks
signoff-5-electrical,eco_tree.rst,sign-off (electrical),sliced gates,,,,,,110274,15663,tree-3 with the electrical pending row removed: electrical passes (13 of 13 items; 673 s at 4 checks)
synth-fifo4,synth_fifo_depth_trial.rst,synthesis,depth 4,,,,,,105790,13973,commit 2e44f64 with EGRESS_FIFO_DEPTH 4 at 2 threads; cells with the 10 macros; 5790 over the 100000-cell ceiling (depth 2: 94512 in cts-8); 267 s
synth-fifo6,synth_fifo_depth_trial.rst,synthesis,depth 6,,,,,,117058,15370,commit 2e44f64 with EGRESS_FIFO_DEPTH 6 at 2 threads; cells with the 10 macros; 17058 over the 100000-cell ceiling; 229 s
cts-9,cts_ports.rst,global route,output stage,0.0075,,-0.0852,none,,94512,,commit 2e44f64 with port regions and hubs for the 40 output-entry gates at 4 threads from cts-8's placement; port registers -19.2 to +32.0 ps at SS on the estimate; 193 delay stages; 4213 hold buffers at the tree
cts-10,cts_ports.rst,global route,output stage,-0.0038,,-0.0402,none,,94512,,as cts-9 with all 136 gates on 18 hubs; port registers -19.7 to +30.7 ps at SS and -26.8 to +22.9 at FF on the estimate; all registers 52.7 ps spread at SS; 179 delay stages; 4391 hold buffers at the tree; detailed route started at 6 threads
route-cts10,cts_ports.rst,detailed route,output stage,-0.0453,-0.1319,-0.0387,none,0,,,cts-10 routed in the scratch clone at 6 threads (9 passes; 7406 s); extracted before the post-route ECO (stopped): port registers -34.6 to +47.3 ps at SS and -29.3 to +47.0 at FF; check_targets insertion 408.7 ps and skew 81.9 ps at SS (85.2 at FF); 765 electrical violations; gatesim on its tree netlist passed 24 of 24
route-5,route_fifth.rst,detailed route,output stage,,,,none,0,94512,,make signoff in a clean clone of commit 2e44f64 at 8 threads (tree before port regions and hubs); global route setup -11.9 ps at SS and hold -46.2 ps at FF after repair; 10 passes to 0 violations; 5636 s
eco-6,route_fifth.rst,post-route ECO,output stage,0.0011,,0.0038,,0,,,route-5 ECO in 10491 s: round 1 setup -98.7 ps (hold buffers on out2_ready); after setup +1.1 ps at SS and hold +13.4 ps at SS and +3.8 ps at FF; 25 electrical violations; port registers -60.4 to +108.7 ps at SS and -39.1 to +82.3 at FF; tree ECO and later stages not finished
cts-11,cts_root.rst,global route,output stage,-0.0159,,-0.0203,none,,,,as cts-10 with the pin's buffer driving 7 BUFx24 splitters of 8 trunks each; check_targets on the global router's parasitics: insertion 389.4 ps and skew 64.4 ps at SS (cts-10 417.8 and 78.3); not routed
cts-12,cts_root.rst,clock tree (stopped),output stage,,,,,,,,cts-11 with region buffers driving their trees' first level and hubs taken out; target fell 3 ps while delay stages rose to 202; repair_design then stopped on a segmentation fault; dropped
cts-13,cts_root.rst,global route,output stage,-0.0202,,-0.0306,none,,,,cts-11 with the clock nets above the leaves on M6 and M7 and the tree estimated on M6; insertion 374.9 ps and skew 64.1 ps at SS (65.2 at FF) on the global router's parasitics; 154 delay stages
route-6,route_sixth.rst,detailed route,output stage,0.0055,,-0.0242,none,0,,,make signoff in a clean clone of commit 532168f at 8 threads (cts-13 tree); setup and hold are global route's after repair; 11 passes to 0 violations; 4505 s
eco-8,route_sixth.rst,post-route ECO,output stage,0.0098,,0.0049,,0,,,route-6's ECO in 9269 s: before setup -21.5 ps and hold -36.9 ps at FF with 705 electrical violations; round 1 rerouted 107964 nets along guides (0 violations); after setup +9.8 ps at SS and hold +18.5 ps at SS and +4.9 ps at FF; 9 electrical violations
tree-5,route_sixth.rst,tree ECO,output stage,0.0098,,0.0049,,0,110381,16190,eco-8's database; port registers within 47.2 ps of the mean at SS; hub 4 could not move within its slack; 4 slew nets rerouted (0 violations); 0 electrical violations; check_targets: insertion 372.6 ps and skew 86.0 ps at SS (67.5 at FF); hold buffers 1.83%; SLVT 16.8%
signoff-6,route_sixth.rst,sign-off (full),output stage,0.0097,,0.0049,,0,110381,16190,tree-5 with fill final GDS and views from make signoff; SIGNOFF FAIL: 25 pass; fail ir (VDD 2.09% and VSS 2.01% at the trunk buffers beside the clock pin) and record (figures of release 1.0); open clocks (1 clock pin at 64.5 ps of slew at TT; port-register window passes); power 141.4 mW
route-7,cts_clock_routes.rst,global route,output stage,0.0055,,,none,,107833,16004,make signoff in a clean clone of commit cc9d4ad at 8 threads (route-6's flow) read at the tree and global route; its later stages are recorded when the run ends; check_targets on the global routes: insertion 376.1 ps and skew 65.2 ps at SS; 5.5 mm of clock guides above the leaves on M2 to M5
cts-14-shared,cts_clock_routes.rst,global route,output stage,,,,none,,,,SLVT clock gate; splitters and trunk buffers spread from the pin; balance with a correction from a clock-only global route (121 stages and target 280 ps against 154 and 292); clock guides shared with the signals; group means 274.3 to 342.9 ps and latest register 351.3 ps at SS on the global routes
cts-14,cts_clock_routes.rst,global route,output stage,0.0035,,,none,,107586,15980,cts-14-shared with the clock nets above the leaves on the guides of their own route (654 nets; 1.8 mm below M6 against 4.5 mm); check_targets on the global routes: insertion 333.3 ps SS and 229.3 ps FF; skew 62.7 ps SS and 44.8 ps FF; hold buffers 1.43%; SLVT 17.1%
route-7-drt,cts_clock_routes.rst,detailed route,output stage,,,,,0,107833,16004,route-7's detailed route at 8 threads in 4776 s (12 passes to 0 violations; route-6 took 11 from the same global route); extracted before the ECO: insertion 376.2 ps SS and 267.1 ps FF; skew 88.9 ps SS and 72.4 ps FF
cts-14-route,cts_clock_routes.rst,detailed route,output stage,,,,,0,107586,15980,cts-14 detailed route at 6 threads in 6215 s (14 passes to 0 violations); extracted before any ECO: insertion 366.3 ps SS and 261.9 ps FF; skew 101.0 ps SS and 83.9 ps FF; the trunks to the north-east corner 40 to 53 ps later than on the global routes (M6 and M7 wire a third to a half slower extracted than estimated)
route-8-eco,route_eighth.rst,post-route ECO,output stage,0.0236,,-0.0044,,0,,,cts-14's routed database through flow/eco.tcl at 8 threads (9282 s): setup +23.6 ps SS; hold -4.4 ps FF (bank 2 lower macro write data); 5 electrical violations
route-8-tree,route_eighth.rst,tree ECO,output stage,,,,,171,,,tree ECO of 16b2b23: 11 moves planned (skew 96.9 -> 63.1 ps SS and 82.6 -> 58.7 ps FF; latest 358.9 -> 340.1 ps); 790 hold buffers; routing of 1537 changed nets ended at 171 M2 violations after a DRT-1231 restart; stage kept the ECO database
route-8,route_eighth.rst,sign-off,output stage,,,-0.0044,,,109358,16110,final of the ECO database; check_targets insertion 358.9 ps SS and 259.9 ps FF; skew 96.9 ps SS and 82.6 ps FF; hold buffers 1.61%; SLVT 17.1%; signoff-8: ir 1.28%/1.44% passes; gatesim passes; clocks open on one 63.0 ps pin; slack fails hold -4.4 ps FF; electrical fails 5 slew pins
swap-1,route_eighth.rst,threshold swap (trial),output stage,0.0236,,0.0108,,,,,flow/eco_swap.tcl of commit 93c9395 at 6 threads on route-8's ECO database (5_3_eco.odb as input): hold at FF -4.4 -> +2.0 ps worst (bank 2 lower write data -4.4 -> +10.8 ps by BUFx2 and its launching register _L to _R); 3 of 5 slew pins met by 2 drivers _R to _L; the other 2 have _SL drivers; setup unchanged
swap-2,route_ninth.rst,threshold swap (trial),output stage,0.0225,,0.0030,,,,,flow/eco_swap.tcl with the load step (commit 052ba3d) at 8 threads on tree-9's database: no hold endpoint under 2 ps; the one slew pin (u_block_buffer/_3432_/B; 320.15 ps; _SL driver) met the limit when its load went _SL to _L (319.69 ps); 0 electrical violations
tree-9,route_ninth.rst,tree ECO,output stage,0.0225,,0.0030,,0,110219,16173,tree ECO of 36552dc at 8 threads on route-8's ECO database (9893 s): 11 moves; round 1 routed the whole block again (12 passes to 0 violations; 80.3 min); round 2 133 nets (0 violations); after setup +22.5 ps SS and hold +3.0 ps FF; 1 slew pin; check_targets insertion 342.2 ps and skew 63.0 ps SS (60.6 FF)
route-9,route_ninth.rst,sign-off,output stage,0.0227,,0.0030,,0,110219,16173,tree-9 then swap (052ba3d; 1 slew swap) fill final GDS and signoff-9 at 8 threads: every check passes its items; SIGNOFF FAIL only on the stale pending row of clocks (emptied in d6a6a3d); power 141.3 mW; own checks all pass (insertion 342.2 ps; skew 63.0/60.6 ps; hold buffers 1.74%; SLVT 17.0%)
eco-10,route_ninth.rst,post-route ECO,output stage,0.0253,,-0.0050,,0,,,ECO of d1a873e with the tree moves in round 1 at 7 threads on cts-14's routed database: 2610 instances in round 1 (11 passes to 0 violations; 91.6 min); round 2 597 nets (0 violations); after setup +25.3 ps SS and hold -5.0 ps FF; 8 electrical violations
route-10,route_ninth.rst,sign-off,output stage,0.0255,,0.0026,,0,,16193,eco-10 then swap (e06122f: hold -5.0 -> +10.3 ps; 4 slew pins left) fill final GDS and signoff-10 at 7 threads: SIGNOFF FAIL on electrical (4 slew pins; worst wire11537/A 370.2 ps SS; _SL drivers) and the stale clocks row; check_targets passes (insertion 349.2 ps; skew 70.0/65.6 ps)
signoff-9b,route_ninth.rst,sign-off (full),output stage,0.0227,,0.0030,,0,110219,16173,signoff run at 8 threads with commit d6a6a3d (pending list empty) on route-9's final database: SIGNOFF PASS (28 passed; record 17 of 17 against signoff-9)
round3-1,route_eleventh.rst,post-route ECO,output stage,0.0253,,-0.0050,,5751,,,ECO round 3 of 09a7334 standalone at 4 threads on eco-10's database: 177 slew nets over 288 ps; 247 buffers; 425 nets routed; two DRT-1231 stops on untouched scan-enable pins; third attempt stuck at 5751 violations for 60 passes; round 2's database kept
swap-3,route_eleventh.rst,swap ECO,output stage,,,,,,,,swap stage of 765060c at 4 threads on eco-10's database: hold 2 endpoints mended; 9 flavour swaps; 4 drivers resized (worst slew pin 370.2 -> 306.4 ps); 14 nets rerouted; router stopped on DRT-1231 at the same scan-enable pin as round3-1; stopped by hand in its second attempt
route-11,route_eleventh.rst,sign-off,output stage,,,,none,0,110749,16212,make signoff from a clean clone of 09a7334 (moved to 765060c before the swap) at 12 threads through the GDS; views signoff and own checks by hand side by side; ECO round 3 routed clean in session; swap resize route stuck at 18 violations after 2 DRT-1231 stops; signoff electrical fails on wire11537/A (0.376 ns SS); own checks pass (insertion 349.5 ps; skew 70.4/65.9 ps; hold bufs 1.79%; SLVT 16.9%)
signoff-11,route_eleventh.rst,sign-off (full),output stage,0.0131,,0.0022,,0,110749,16212,signoff run -j 10 (make signoff's command) on route-11: SIGNOFF FAIL (27 passed; failed electrical: wire11537/A 0.376 ns SS and 0.331 ns TT); record 17 of 17; IR VDD 1.29% VSS 1.44%; power 141.3 mW; --release not run
route-12,route_twelfth.rst,GDS,output stage,0.0078,,0.0023,none,0,,,make signoff from a clean clone of 06912b7 at 12 threads to the GDS (5.3 h): RTL with PORT_CAP reset 64 and the reset synchronizers third flop; ECO round 3 resized no driver; swap resize routed clean (no DRT-1231); 1 electrical violation left (wire3747/A 398.5 ps SS; 43.6 fF of wire); views signoff and own checks by hand side by side
signoff-12,route_twelfth.rst,sign-off (full),output stage,0.0079,,0.0023,,0,110735,16220,signoff run -j 9 (make signoff command by hand) on route-12 with main bench files: SIGNOFF FAIL (27 passed; failed electrical: wire3747/A 0.392 ns SS); record 17 of 17; IR 1.62%; power 141.67 mW; own check_targets fails insertion 357.8 ps and two skew-table offsets; --release not run
route-13,route_thirteenth.rst,GDS,spare slot,0.0100,,-0.0087,none,0,,16106,make gds from a clean clone of 3a6fc7b at 14 threads (checked out at 313b48a before the swap stage) to the GDS (6.5 h): setup swaps; insertion pull-in 60 clock cells (343.3 ps expected; 350.9 ps final); own check_targets fails insertion 350.9 ps
signoff-13p,route_thirteenth.rst,sign-off (part),spare slot,,,-0.0087,,,,,signoff run --only parasitics slack electrical clocks routing -j 12 on route-13: electrical PASS; parasitics PASS; slack FAIL (hold/func/FF and hold/shift/FF -8.7 ps; 109 endpoints); routing PASS; clocks PASS; setup +10.5 ps; views and the rest of sign-off not run
close-1,close_stage.rst,closing ECO,spare slot,0.0100,,-0.0087,,110,,,make gds NUM_CORES=14 in route-13's build at eb4d5c4 (closing ECO only): pass 1 pull-in 25 clock resizes + 148 hold swaps + 9 buffers; 457 nets routed; DRT-1231 then 110 violations; stage kept its input
close-2,close_stage.rst,closing ECO,spare slot,0.0100,,-0.0087,,112,,,as close-1 at 320e10f with cells and nets compared without the flavour: 54 nets routed; DRT-1231 then 112 violations (108 at close-1's places); stage kept its input
close-3,close_stage.rst,closing ECO,spare slot,0.0100,,-0.0087,,78,,,at 4df8fb3: pass 1 hold and setup alone (235 swaps + 28 buffers; 56 nets); DRT-1231 then 78 violations (41 at close-2's places); stage kept its input
probe-1,close_stage.rst,router probe,spare slot,,,,,0,,,scripts/probe_route_swaps.tcl on route-13's swap database: one 2-pin net (net104) routed alone at 14 threads: 0 violations and no DRT-1231
probe-2,close_stage.rst,router probe,spare slot,,,,,,,,as probe-1 after close-3's 235 hold swaps at 7 threads: 782 violations by 70% of the router's first pass; stopped there
close-4,close_stage.rst,closing ECO,spare slot,0.0100,,-0.0087,,,,,at 5b38beb (swaps taken back for the route): router counted the same violations as close-3 (1827 then 142) and stopped on DRT-1231 at the same pin; stopped by hand there
