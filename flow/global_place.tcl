# Global placement
source $::env(FLOW_DIR)/setup.tcl
read_db $::env(BUILD_DIR)/2_floorplan.odb
set_dont_use $dont_use_cells
read_constraints $::env(PROJECT_ROOT)/constraints/osu_switch_flow.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# port buffers
# buffer_ports skips the inputs held by case analysis, so scan enable and test
# mode get theirs by hand.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
foreach port {scan_en test_mode} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets $port] \
    -buffer_name ${port}_input -net_name ${port}_buffered
}

# placement
# Routability mode counts the notch as overflowed tiles and never converges on
# the L. Timing mode spent over seven minutes in its first repair on this
# netlist, so placement is by wire length and the next stage repairs timing.
global_placement -density 0.50 -pad_left 1 -pad_right 1

# scan chains
source $::env(FLOW_DIR)/scan_stitch.tcl

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(BUILD_DIR)/3_1_global_place.odb
