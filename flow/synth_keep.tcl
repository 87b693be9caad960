# Keep every module that the top instantiates, so cells can be counted by unit
foreach module [split [string trim [tee -q -s result.string select -list-mod *]] "\n"] {
  if {[regexp {^[^$]+\$osu_switch\.[^.]+$} $module]} {
    setattr -mod -set keep_hierarchy 1 $module
  }
}
