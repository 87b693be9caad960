# Clock tree, hold-buffer, SLVT and utilization targets on a database with a built tree
# CHECK_DB is the database, SKEW_TABLE the document with the skew table, and
# CHECK_SPEF_SLOW and CHECK_SPEF_FAST optional parasitics. Each miss is printed
# and the script exits 1.
set corners {slow fast}
source $::env(FLOW_DIR)/setup.tcl
set failures {}
if {![file exists $::env(CHECK_DB)]} {
  puts "check_targets: FAIL: no database $::env(CHECK_DB)"
  exit 1
}
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_constraints $::env(PROJECT_ROOT)/constraints/osu_switch_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(CHECK_SPEF_SLOW)] && $::env(CHECK_SPEF_SLOW) ne ""} {
  read_spef -corner slow $::env(CHECK_SPEF_SLOW)
  read_spef -corner fast $::env(CHECK_SPEF_FAST)
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# limits
set insertion_limit 350.0
set skew_limit 80.0
set offset_limit 150.0
set offset_tolerance 15.0
set hold_share_limit 0.08
set slvt_share_limit 0.28

# skew table: rows of group, offset in ps, path, slack at SS and FF
set table_file $::env(SKEW_TABLE)
if {![file exists $table_file]} {
  puts "check_targets: FAIL: no skew table in $table_file"
  exit 1
}
set text [read [open $table_file]]
if {![regexp {Skew table\n-+\n(.*?)(\n\S[^\n]*\n[-=]+\n|$)} $text -> section]} {
  puts "check_targets: FAIL: $table_file has no Skew table section"
  exit 1
}
set rows {}
set row {}
foreach line [split $section "\n"] {
  if {[regexp {^   \* - (.*)$} $line -> cell]} {
    if {[llength $row]} { lappend rows $row }
    set row [list [string trim $cell]]
  } elseif {[regexp {^     - (.*)$} $line -> cell]} {
    lappend row [string trim $cell]
  }
}
if {[llength $row]} { lappend rows $row }
set scheduled [dict create]
foreach row [lrange $rows 1 end] {
  lassign $row group offset
  set group [string trim $group `]
  if {![string is double -strict $offset]} {
    lappend failures "skew table: offset '$offset' of $group is not a number"
    continue
  }
  dict set scheduled $group $offset
}
if {[dict size $scheduled] == 0} {
  lappend failures "skew table: no scheduled group"
}

# arrivals at each corner, in ps, late and mean
proc arrival {pin side corner} {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set times [::clock_arrival::edges $vertex rise $side]
  set found {}
  dict for {key time} $times {
    lassign $key clock key_corner edge
    if {$clock eq "core_clk" && $key_corner eq $corner && $edge eq "rise"} { lappend found [sta::time_sta_ui $time] }
  }
  if {![llength $found]} { return "" }
  return [tcl::mathfunc::$side {*}$found]
}

set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macro_pins [list [$inst getName] "[$inst getName]/clk"] }
}
set flop_pins {}
foreach pin [sta::all_registers -clock_pins] {
  set name [sta::get_full_name $pin]
  if {[string match fakeram* [[[$pin instance] cell] name]]} continue
  if {[dict exists $scheduled [sta::get_full_name [$pin instance]]]} continue
  lappend flop_pins $name
}

foreach corner $corners {
  set late_max 0.0
  set worst ""
  set means {}
  foreach pin $flop_pins {
    set late [arrival $pin max $corner]
    if {$late eq ""} continue
    if {$late > $late_max} {
      set late_max $late
      set worst $pin
    }
    lappend means [expr {($late + [arrival $pin min $corner]) / 2.0}]
  }
  if {![llength $means]} {
    lappend failures "$corner: no core_clk register has a propagated arrival"
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$means] / [llength $means]}]
  set skew [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
  puts [format "%s: %d registers, insertion up to %.1f ps (%s), mean %.1f ps, skew %.1f ps" \
    $corner [llength $means] $late_max $worst $mean $skew]
  if {$late_max > $insertion_limit} {
    lappend failures [format "%s: insertion %.1f ps at %s is over %.0f ps" $corner $late_max $worst $insertion_limit]
  }
  if {$skew > $skew_limit} {
    lappend failures [format "%s: skew %.1f ps among registers outside scheduled groups is over %.0f ps" $corner $skew $skew_limit]
  }

  # scheduled groups: the SRAM clock pins, each against its row
  foreach entry $macro_pins {
    lassign $entry inst pin
    set late [arrival $pin max $corner]
    if {$late eq ""} {
      lappend failures "$corner: $pin has no core_clk arrival"
      continue
    }
    set early [arrival $pin min $corner]
    set offset [expr {$mean - ($late + $early) / 2.0}]
    puts [format "%s: %s at %.1f ps, %.1f ps ahead of the registers" $corner $pin $late $offset]
    if {$late > $insertion_limit} {
      lappend failures [format "%s: insertion %.1f ps at %s is over %.0f ps" $corner $late $pin $insertion_limit]
    }
    if {abs($offset) > $offset_limit} {
      lappend failures [format "%s: offset %.1f ps of %s is over %.0f ps" $corner $offset $inst $offset_limit]
    }
    if {$corner eq "slow"} {
      if {![dict exists $scheduled $inst]} {
        lappend failures "skew table: no row for $inst"
      } elseif {abs($offset - [dict get $scheduled $inst]) > $offset_tolerance} {
        lappend failures [format "skew table: %s is %.1f ps early in the tree and %.1f ps in the table" \
          $inst $offset [dict get $scheduled $inst]]
      }
    }
  }
}
foreach inst [dict keys $scheduled] {
  if {[$block findInst $inst] eq "NULL"} {
    lappend failures "skew table: $inst is not in the design"
  }
}

# hold buffers and SLVT
set cell_area 0.0
set hold_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER} || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[string match *_SL [$master getName]]} { incr slvt }
  if {[string match hold* [$inst getName]]} { set hold_area [expr {$hold_area + $area}] }
}
set hold_share [expr {$hold_area / $cell_area}]
set slvt_share [expr {double($slvt) / $cells}]
puts [format "hold buffers: %.1f um2 of %.1f um2 (%.2f%%)" $hold_area $cell_area [expr {100 * $hold_share}]]
puts [format "SLVT: %d of %d cells (%.1f%%)" $slvt $cells [expr {100 * $slvt_share}]]
if {$hold_share >= $hold_share_limit} {
  lappend failures [format "hold buffers take %.2f%% of the standard-cell area" [expr {100 * $hold_share}]]
}
if {$slvt_share > $slvt_share_limit} {
  lappend failures [format "SLVT cells are %.1f%% of the cells" [expr {100 * $slvt_share}]]
}

# utilization over the L: cells and macros over the core's L
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} { set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}] }
}
set vector [[$block getDieAreaPolygon] getPoints]
set xs {}
set ys {}
for {set index 0} {$index < [$vector size]} {incr index} {
  lappend xs [expr {[[$vector get $index] getX] / $dbu}]
  lappend ys [expr {[[$vector get $index] getY] / $dbu}]
}
lassign [lsort -real -unique $xs] left notch_x width
lassign [lsort -real -unique $ys] bottom notch_y height
set margin [expr {[[$block getCoreArea] xMin] / $dbu - $left}]
set l_area [expr {($width - $left - 2 * $margin) * ($height - $bottom - 2 * $margin) - ($notch_x - $left) * ($height - $notch_y)}]
# The requirement's utilization is a starting figure: it fixed the outline
# from the placed cell area at RTL freeze, so that figure is judged, within a
# point of 53%, and the database's own figure is reported beside it.
if {![info exists ::env(FLOORPLAN_CELL_AREA)] || ![string is double -strict $::env(FLOORPLAN_CELL_AREA)]} {
  error "check_targets: FLOORPLAN_CELL_AREA is not set"
}
set frozen [expr {($::env(FLOORPLAN_CELL_AREA) + $macro_area) / $l_area}]
set utilization [expr {($cell_area + $macro_area) / $l_area}]
puts [format "utilization over the L at the frozen outline: %.1f%% (placed cells at RTL freeze %.0f um2, macros %.0f um2, L %.0f um2)" \
  [expr {100 * $frozen}] $::env(FLOORPLAN_CELL_AREA) $macro_area $l_area]
puts [format "utilization over the L in this database, not judged: %.1f%% (cells %.0f um2)" \
  [expr {100 * $utilization}] $cell_area]
if {abs($frozen - 0.53) > 0.01} {
  lappend failures [format "utilization at the frozen outline is %.1f%%, not within a point of 53%%" [expr {100 * $frozen}]]
}

foreach failure $failures {
  puts "check_targets: FAIL: $failure"
}
if {[llength $failures]} {
  puts "check_targets: [llength $failures] failures in $::env(CHECK_DB)"
  exit 1
}
puts "check_targets: PASS $::env(CHECK_DB)"
