# Hand-off timing view at one corner (VIEW_CORNER)
# Each corner is written in a session of its own, since with both loaded the
# fast view takes the slow clock-to-output delays.
set corner $::env(VIEW_CORNER)
set corners $corner
source $::env(FLOW_DIR)/setup.tcl
read_db $::env(BUILD_DIR)/6_final.odb
set ::clock_tree_built 1

# The parasitics go in before the constraints. The SDC times the design while
# it finds the mean clock arrival, and parasitics read after that left the
# clock-to-output arcs 12 ps short at SS.
if {$corner eq "slow"} {
  read_spef $::env(BUILD_DIR)/6_final.spef
} else {
  read_spef -corner $corner $::env(BUILD_DIR)/6_final.spef
}

# The top drives the ports, and write_timing_model would count the block's
# own port driver into every arc, so the view's constraints leave it out.
set handle [open $::env(PROJECT_ROOT)/constraints/osu_switch_func.sdc]
set sdc [read $handle]
close $handle
regsub -all -line {^set_driving_cell .*$} $sdc {} sdc
set view_sdc $::env(VIEWS_WORK)/osu_switch_view_$corner.sdc
set handle [open $view_sdc w]
puts -nonewline $handle $sdc
close $handle
read_constraints $view_sdc
write_timing_model -library_name osu_switch_$corner -cell_name osu_switch \
  $::env(VIEWS_DIR)/osu_switch_$corner.lib
