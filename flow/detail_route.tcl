# Detailed route and fill
source $::env(FLOW_DIR)/setup.tcl
read_db $::env(BUILD_DIR)/5_1_grt.odb
set_routing_layers -signal M2-M7 -clock M4-M7

# DROUTE_END_ITER cuts the router's passes short for a trial pass through the
# whole flow; the violations left stay in the database and its report.
set end_iteration 64
if {[info exists ::env(DROUTE_END_ITER)] && $::env(DROUTE_END_ITER) ne ""} {
  set end_iteration $::env(DROUTE_END_ITER)
}
detailed_route \
  -output_drc $::env(BUILD_DIR)/5_2_route_drc.rpt -droute_end_iter $end_iteration -verbose 1
check_antennas -report_file $::env(BUILD_DIR)/5_2_antenna.rpt
write_db $::env(BUILD_DIR)/5_2_route.odb

# fill
filler_placement {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement -verbose
write_db $::env(BUILD_DIR)/5_3_fill.odb
