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
