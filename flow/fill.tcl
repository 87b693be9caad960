# Filler and decap cells in every threshold-voltage flavour, since the rows
# take the implant of the cells beside them
source $::env(FLOW_DIR)/setup.tcl
read_db $::env(BUILD_DIR)/5_3_close.odb

set fillers {}
foreach flavour {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
global_connect
check_placement -verbose
write_db $::env(BUILD_DIR)/5_4_fill.odb
