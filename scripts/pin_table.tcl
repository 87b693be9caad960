# Pin order table of a routed database: openroad -exit scripts/pin_table.tcl
# PIN_TABLE_DB is the database, PIN_TABLE the reStructuredText file to write,
# and PIN_TABLE_RUN, if set, the run named in its header.
read_db $::env(PIN_TABLE_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# outline, as corners in um from the die's south-west corner
set die [$block getDieArea]
set origin_x [$die xMin]
set origin_y [$die yMin]
set vector [[$block getDieAreaPolygon] getPoints]
set corners {}
for {set index 0} {$index < [$vector size]} {incr index} {
  set point [$vector get $index]
  lappend corners [list [expr {[$point getX] - $origin_x}] [expr {[$point getY] - $origin_y}]]
}
if {[lindex $corners 0] eq [lindex $corners end]} {
  set corners [lrange $corners 0 end-1]
}

# Walk the outline clockwise from its south-west corner, so that the edges
# come in the order west, notch, north, east, south for the L.
set area 0
foreach this $corners next [concat [lrange $corners 1 end] [lrange $corners 0 0]] {
  set area [expr {$area + [lindex $this 0] * [lindex $next 1] - [lindex $next 0] * [lindex $this 1]}]
}
if {$area > 0} {
  set corners [lreverse $corners]
}
set start [lsearch -exact $corners [lindex [lsort -integer -index 1 [lsort -integer -index 0 $corners]] 0]]
set corners [concat [lrange $corners $start end] [lrange $corners 0 [expr {$start - 1}]]]

# Each edge is named by the side that it faces. An edge off the bounding box
# borders the notch and is named as the notch's side, so the edge facing
# north below the notch is the notch's south edge.
set width [expr {[$die xMax] - $origin_x}]
set height [expr {[$die yMax] - $origin_y}]
set opposite {north south south north east west west east}
set edges {}
foreach this $corners next [concat [lrange $corners 1 end] [lrange $corners 0 0]] {
  lassign $this x0 y0
  lassign $next x1 y1
  if {$x0 == $x1} {
    set facing [expr {$y1 > $y0 ? "west" : "east"}]
    set outer [expr {$x0 == 0 || $x0 == $width}]
  } else {
    set facing [expr {$x1 > $x0 ? "north" : "south"}]
    set outer [expr {$y0 == 0 || $y0 == $height}]
  }
  set name [expr {$outer ? $facing : "notch [dict get $opposite $facing]"}]
  lappend edges [list $name $x0 $y0 $x1 $y1]
}

# signal pins by edge
set rows [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] != 1} {
    error "pin_table: $name has [llength $boxes] shapes, the table takes one"
  }
  set box [lindex $boxes 0]
  set x0 [expr {[$box xMin] - $origin_x}]
  set y0 [expr {[$box yMin] - $origin_y}]
  set x1 [expr {[$box xMax] - $origin_x}]
  set y1 [expr {[$box yMax] - $origin_y}]
  set found ""
  foreach edge $edges {
    lassign $edge edge_name ex0 ey0 ex1 ey1
    if {$ex0 == $ex1} {
      set touches [expr {$x0 <= $ex0 && $ex0 <= $x1 && min($ey0, $ey1) <= $y0 && $y1 <= max($ey0, $ey1)}]
      set along [expr {$y0 + $y1}]
    } else {
      set touches [expr {$y0 <= $ey0 && $ey0 <= $y1 && min($ex0, $ex1) <= $x0 && $x1 <= max($ex0, $ex1)}]
      set along [expr {$x0 + $x1}]
    }
    if {$touches} {
      set found $edge_name
      break
    }
  }
  if {$found eq ""} {
    error "pin_table: $name at ($x0, $y0) to ($x1, $y1) lies on no edge of the outline"
  }
  set direction [string tolower [$bterm getIoType]]
  dict lappend rows $found [list $along $name $direction [[$box getTechLayer] getName] \
    [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
}

# table
set table [list [list Corner "X (um)" "Y (um)"]]
set index 0
foreach corner $corners {
  lappend table [list [incr index] {*}[lmap value $corner {format %.3f [expr {$value / $dbu}]}]]
}
set corner_table $table

set table [list [list Pin Direction Edge Layer "X (um)" "Y (um)" Order]]
set count 0
foreach edge $edges {
  set edge_name [lindex $edge 0]
  if {![dict exists $rows $edge_name]} continue
  set order 0
  foreach row [lsort -integer -index 0 [lsort -dictionary -index 1 [dict get $rows $edge_name]]] {
    lassign $row along name direction layer x y
    lappend table [list $name $direction $edge_name $layer [format %.3f $x] [format %.3f $y] [incr order]]
    incr count
  }
}
set pin_table $table

proc simple_table {table} {
  set widths {}
  foreach cell [lindex $table 0] {
    lappend widths 0
  }
  foreach row $table {
    set column 0
    foreach cell $row {
      lset widths $column [expr {max([lindex $widths $column], [string length $cell])}]
      incr column
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set lines [list $rule]
  set first 1
  foreach row $table {
    set cells {}
    foreach cell $row width $widths {
      lappend cells [format "%-*s" $width $cell]
    }
    lappend lines [string trimright [join $cells "  "]]
    if {$first} {
      lappend lines $rule
      set first 0
    }
  }
  lappend lines $rule
  return [join $lines "\n"]
}

set source "``[file tail $::env(PIN_TABLE_DB)]``"
if {[info exists ::env(PIN_TABLE_RUN)] && $::env(PIN_TABLE_RUN) ne ""} {
  append source " of run ``$::env(PIN_TABLE_RUN)``"
}
set handle [open $::env(PIN_TABLE) w]
puts $handle "Pin order
=========

This table is generated by ``scripts/pin_table.tcl`` from $source. Do not edit it.

It lists every signal pin of ``osu_switch`` with the edge that it sits on, its layer and the centre of its
shape. Positions are in um from the block's south-west corner, which is the origin of the abstract LEF. The
order counts along each edge from west to east or from south to north. The supply pins are the M9 straps of
the power grid and are not listed.

Outline
-------

The outline runs clockwise through these corners.

[simple_table $corner_table]

Pins
----

[simple_table $pin_table]"
close $handle
puts "pin_table: $count pins on [dict size $rows] edges written to $::env(PIN_TABLE)"
