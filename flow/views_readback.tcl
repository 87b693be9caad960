# Hand-off views read back into a fresh session: the kit's libraries, then
# only the views' LEF, Liberty, netlist, pin table and the SDC of VIEW_MODE.
# Every fault is printed and the script exits 1.
set views $::env(VIEWS_DIR)
set mode $::env(VIEW_MODE)
set problems {}

proc finish {} {
  global problems views mode
  foreach problem $problems {
    puts "readback: FAIL: $problem"
  }
  if {[llength $problems]} {
    puts "readback: faults in $views ($mode): [llength $problems]"
    exit 1
  }
}

# views present
set files {osu_switch.gds osu_switch.lef osu_switch_slow.lib osu_switch_fast.lib osu_switch.v osu_switch.spef
  osu_switch_func.sdc osu_switch_shift.sdc pin_table.rst}
foreach name $files {
  if {![file exists $views/$name] || [file size $views/$name] == 0} {
    lappend problems "$name is missing or empty"
  }
}
finish

set handle [open $views/osu_switch.gds rb]
binary scan [read $handle 4] H8 header
close $handle
if {$header ne "00060002"} {
  lappend problems "osu_switch.gds does not begin with a GDSII header record"
}
set handle [open $views/osu_switch.spef]
set header [read $handle 2000]
close $handle
if {![regexp {^\*SPEF} $header] || ![regexp -line {^\*DESIGN\s+"?osu_switch"?\s*$} $header]} {
  lappend problems "osu_switch.spef has no SPEF header for osu_switch"
}

# kit
set corners slow
source $::env(FLOW_DIR)/setup.tcl

# pin table: the outline's corners and one row for each pin
set handle [open $views/pin_table.rst]
set lines [split [read $handle] "\n"]
close $handle
set tables {}
set rules {}
set rows {}
set previous ""
foreach line $lines {
  if {[regexp {^=+( +=+)*$} $line] && ([llength $rules] || $previous eq "")} {
    if {[llength $rules] == 0} {
      set columns {}
      set position 0
      foreach run [regexp -all -inline {=+| +} $line] {
        if {[string index $run 0] eq "="} {
          lappend columns [list $position [expr {$position + [string length $run] - 1}]]
        }
        incr position [string length $run]
      }
      set last [lindex $columns end]
      lset columns end [list [lindex $last 0] end]
    }
    lappend rules $line
    if {[llength $rules] == 3} {
      lappend tables $rows
      set rules {}
      set rows {}
    }
  } elseif {[llength $rules] && [string trim $line] ne ""} {
    lappend rows [lmap column $columns {string trim [string range $line {*}$column]}]
  }
  set previous $line
}
set outline {}
set table_pins [dict create]
foreach table $tables {
  set header [lindex $table 0]
  if {[lindex $header 0] eq "Corner"} {
    foreach row [lrange $table 1 end] {
      lappend outline [lrange $row 1 2]
    }
  } elseif {[lindex $header 0] eq "Pin"} {
    foreach row [lrange $table 1 end] {
      lassign $row name direction edge layer x y order
      dict set table_pins $name [list $layer $x $y]
    }
  }
}
if {[llength $outline] < 4 || [dict size $table_pins] == 0} {
  lappend problems "pin_table.rst holds no outline or no pin rows"
}

proc inside_outline {x y} {
  global outline
  set inside 0
  foreach this $outline next [concat [lrange $outline 1 end] [lrange $outline 0 0]] {
    lassign $this x0 y0
    lassign $next x1 y1
    if {min($x0, $x1) <= $x && $x <= max($x0, $x1) && min($y0, $y1) <= $y && $y <= max($y0, $y1)
        && ($x0 == $x1 || $y0 == $y1)} {
      return 1
    }
    if {$x0 == $x1 && ($y0 > $y) != ($y1 > $y) && $x < $x0} {
      set inside [expr {!$inside}]
    }
  }
  return $inside
}

# abstract LEF: signal pins, and obstructions only inside the outline
if {[catch {read_lef $views/osu_switch.lef} message]} {
  lappend problems "osu_switch.lef: $message"
}
set master [[ord::get_db] findMaster osu_switch]
set lef_pins [dict create]
set lef_supplies {}
if {$master eq "NULL"} {
  lappend problems "osu_switch.lef has no macro osu_switch"
} else {
  set dbu [expr {double([[ord::get_db] getDbuPerMicron])}]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend lef_supplies [$mterm getName]
      continue
    }
    set boxes {}
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
    if {[llength $boxes] != 1} {
      lappend problems "LEF pin [$mterm getName] has [llength $boxes] shapes"
      continue
    }
    set box [lindex $boxes 0]
    dict set lef_pins [$mterm getName] [list [[$box getTechLayer] getName] \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  if {[llength $outline] >= 4} {
    foreach box [$master getObstructions] {
      set x0 [expr {[$box xMin] / $dbu}]
      set y0 [expr {[$box yMin] / $dbu}]
      set x1 [expr {[$box xMax] / $dbu}]
      set y1 [expr {[$box yMax] / $dbu}]
      set outside 0
      foreach {x y} [list $x0 $y0 $x0 $y1 $x1 $y0 $x1 $y1] {
        if {![inside_outline $x $y]} {
          set outside 1
        }
      }
      foreach corner $outline {
        lassign $corner x y
        if {$x0 < $x && $x < $x1 && $y0 < $y && $y < $y1} {
          set outside 1
        }
      }
      if {$outside} {
        lappend problems [format "LEF obstruction on %s at (%.3f, %.3f) to (%.3f, %.3f) leaves the outline" \
          [[$box getTechLayer] getName] $x0 $y0 $x1 $y1]
      }
    }
  }
}

# LEF against the pin table: same pins, layers and positions
dict for {name entry} $lef_pins {
  if {![dict exists $table_pins $name]} {
    lappend problems "pin table: $name is in the LEF but not in the table"
    continue
  }
  lassign $entry layer x y
  lassign [dict get $table_pins $name] table_layer table_x table_y
  if {$layer ne $table_layer} {
    lappend problems "pin table: $name is on $table_layer in the table and on $layer in the LEF"
  }
  if {![string is double -strict $table_x] || ![string is double -strict $table_y]
      || abs($x - $table_x) > 0.0006 || abs($y - $table_y) > 0.0006} {
    lappend problems [format "pin table: %s is at (%s, %s) in the table and at (%.3f, %.3f) in the LEF" \
      $name $table_x $table_y $x $y]
  }
}
dict for {name entry} $table_pins {
  if {![dict exists $lef_pins $name]} {
    lappend problems "pin table: $name is in the table but not in the LEF"
  }
}

# Liberty views: one cell with the LEF's pins
# write_timing_model lists the supply ports as plain inputs without timing, so
# those of the LEF's supply pins are set aside.
foreach corner {slow fast} {
  if {[catch {read_liberty $views/osu_switch_$corner.lib} message]} {
    lappend problems "osu_switch_$corner.lib: $message"
    continue
  }
  set cell [get_lib_cells -quiet osu_switch_$corner/osu_switch]
  if {$cell eq ""} {
    lappend problems "osu_switch_$corner.lib has no cell osu_switch"
    continue
  }
  set names {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_pwr_gnd] || [$port bus_name] in $lef_supplies} continue
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        lappend names [[$members next] bus_name]
      }
      $members finish
    } else {
      lappend names [$port bus_name]
    }
  }
  $ports finish
  if {[lsort $names] ne [lsort [dict keys $lef_pins]]} {
    lappend problems "osu_switch_$corner.lib has [llength $names] pins that differ from the LEF's [dict size $lef_pins]"
  }
}

# netlist
if {[catch {read_verilog $views/osu_switch.v; link_design osu_switch} message]} {
  lappend problems "osu_switch.v: $message"
  finish
}
set names [lmap port [get_ports *] {get_name $port}]
if {[lsort $names] ne [lsort [dict keys $lef_pins]]} {
  lappend problems "osu_switch.v has [llength $names] ports that differ from the LEF's [dict size $lef_pins] pins"
}

# constraints of the mode: standing alone, every name found, every port
# constrained
set sdc $views/osu_switch_$mode.sdc
set handle [open $sdc]
set text [read $handle]
close $handle
if {[regexp -line {^\s*source\s} $text]} {
  lappend problems "osu_switch_$mode.sdc sources another file"
}
if {[catch {read_constraints $sdc} message]} {
  lappend problems $message
  finish
}
sta::redirect_string_begin
check_setup -verbose -no_input_delay -no_output_delay
set report [sta::redirect_string_end]
set kind ""
foreach line [split $report "\n"] {
  if {[regexp {missing set_(input|output)_delay} $line -> kind]} continue
  if {[regexp {^\s+(\S+)$} $line -> port] && $kind ne ""} {
    lappend problems "$port has no $kind delay in osu_switch_$mode.sdc"
  } elseif {[string trim $line] ne ""} {
    lappend problems "check_setup: $line"
  }
}

finish
puts "readback: PASS $views ($mode): [dict size $lef_pins] pins agree across the views, and every port is constrained"
