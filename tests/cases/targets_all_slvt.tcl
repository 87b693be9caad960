# Bad database for the targets check: every LVT and RVT logic cell turned SLVT
read_db $::env(BUILD_DIR)/4_cts.odb
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem]} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP|SDF|DFF|DLL|ICG)} $name]} continue
  set master [$db findMaster ${stem}SL]
  if {$master eq "NULL"} continue
  $inst swapMaster $master
  incr swapped
}
puts "targets_all_slvt: $swapped cells turned SLVT"
write_db $::env(BUILD_DIR)/targets_bad.odb
