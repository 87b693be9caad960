# Synthesis of the reset race harness to ASAP7 cells (yosys -c)
yosys -import

# The flow maps its first threshold flavour at the slow corner.
set lib_dir $::env(KIT_LIB_DIR)
set flops $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set logic [list \
    $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz]

set liberty_args {}
foreach library [concat $flops $logic] {
    lappend liberty_args -liberty $library
}

# The flow's list of cells not to use
set dont_use_args {}
foreach cell {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*} {
    lappend dont_use_args -dont_use $cell
}

# read
foreach library [concat $flops $logic] {
    read_liberty -overwrite -setattr liberty_cell -lib $library
}
read_slang --top reset_race_top {*}$::env(SOURCE_FILES)
hierarchy -check -top reset_race_top

# map
synth -flatten -top reset_race_top

# The flops that the testbench and the timing report look at get names without a hierarchy separator,
# because the SDF reader in Icarus takes no escaped names.
yosys rename -wire -suffix _reg w:u_apb_bridge.register_request w:u_apb_bridge.core_waiting %u %ci1 t:*DFF* %i
yosys rename -wire -suffix _reg w:u_pclk_reset_to_core.stage* %ci1 t:*DFF* %i
yosys rename -unescape c:*_reg

dfflibmap -liberty $flops {*}$dont_use_args
opt
setundef -zero

set constraints [open $::env(WORK)/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.898"
close $constraints
abc -script $::env(FLOW_HOME)/scripts/abc_area.script -D 1111 -constr $::env(WORK)/abc.constr {*}$liberty_args {*}$dont_use_args
splitnets
opt_clean -purge

# Each constant gets its own tie cell. With a single one, a flop's D and SETN can share a net, and Icarus
# then merges the two ports and cannot match the SDF path from SETN.
hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L

# write
check -assert -mapped
tee -o $::env(WORK)/synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -nohex -nodec $::env(WORK)/reset_race_top.v
