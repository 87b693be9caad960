# Repair and detailed placement
source $::env(FLOW_DIR)/setup.tcl
read_db $::env(BUILD_DIR)/3_1_global_place.odb
set_dont_use $dont_use_cells
read_constraints $::env(PROJECT_ROOT)/constraints/osu_switch_flow.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# electrical repair
repair_design
report_worst_slack -max
report_tns

# legalization
detailed_placement

# setup repair
# Timing is repaired on the legal placement and the repair legalized again,
# since legalization can undo a repair made before it.
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_utilization 70
detailed_placement
optimize_mirroring
check_placement -verbose

# reports at the slow corner
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -format end > $::env(BUILD_DIR)/3_place_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout input_pins} -digits 1 > $::env(BUILD_DIR)/3_place_paths.rpt
write_db $::env(BUILD_DIR)/3_place.odb
