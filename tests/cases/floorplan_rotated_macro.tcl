# Bad floorplan for the floorplan check: one macro turned R90, one egress pin on the west edge
read_db $::env(BUILD_DIR)/2_floorplan.odb
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    $inst setPlacementStatus LOCKED
  }
}

set bpin [lindex [[$block findBTerm "out0_data\[0\]"] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer 0 100000 400 100024

write_db $::env(BUILD_DIR)/selftest_bad.odb
