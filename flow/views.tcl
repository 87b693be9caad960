# Hand-off timing view at one corner (VIEW_CORNER), and the abstract LEF
# Each corner is written in a session of its own, since with both loaded the
# fast view takes the slow clock-to-output delays.
set corners [list $::env(VIEW_CORNER)]
if {$::env(VIEW_CORNER) eq "slow"} { set corners slow }
source $::env(FLOW_DIR)/setup.tcl
read_db $::env(BUILD_DIR)/6_final.odb
set ::clock_tree_built 1

# The top drives the ports, so the port driver of the block's SDC stays out
# of the view's arcs.
set sdc [read [open $::env(PROJECT_ROOT)/constraints/osu_switch_func.sdc]]
regsub -all -line {^set_driving_cell .*$} $sdc {} sdc
set view_sdc $::env(VIEWS_DIR)/osu_switch_view.sdc
set handle [open $view_sdc w]
puts $handle $sdc
close $handle
read_constraints $view_sdc

if {$::env(VIEW_CORNER) eq "slow"} {
  read_spef $::env(BUILD_DIR)/6_final.spef
} else {
  read_spef -corner $::env(VIEW_CORNER) $::env(BUILD_DIR)/6_final.spef
}
write_timing_model -library_name osu_switch_$::env(VIEW_CORNER) -cell_name osu_switch \
  $::env(VIEWS_DIR)/osu_switch_$::env(VIEW_CORNER).lib
if {$::env(VIEW_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/osu_switch.lef
}
