# Detailed route and fill
source $::env(FLOW_DIR)/setup.tcl
read_db $::env(BUILD_DIR)/5_1_grt.odb
set_routing_layers -signal M2-M7 -clock M4-M7

detailed_route \
  -output_drc $::env(BUILD_DIR)/5_2_route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $::env(BUILD_DIR)/5_2_antenna.rpt
write_db $::env(BUILD_DIR)/5_2_route.odb

# fill
filler_placement {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement -verbose
write_db $::env(BUILD_DIR)/5_3_fill.odb
