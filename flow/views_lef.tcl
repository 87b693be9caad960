# Abstract LEF of the final database
read_db $::env(BUILD_DIR)/6_final.odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set lef $::env(VIEWS_DIR)/osu_switch.lef
write_abstract_lef -bloat_occupied_layers $lef.raw

# outline as rectangles, one for each band of rows between its corners
set die [$block getDieArea]
set vector [[$block getDieAreaPolygon] getPoints]
set corners {}
for {set index 0} {$index < [$vector size]} {incr index} {
  set point [$vector get $index]
  lappend corners [list [expr {[$point getX] - [$die xMin]}] [expr {[$point getY] - [$die yMin]}]]
}
set ys [lsort -integer -unique [lmap corner $corners {lindex $corner 1}]]
set rectangles {}
foreach low [lrange $ys 0 end-1] high [lrange $ys 1 end] {
  set middle [expr {($low + $high) / 2.0}]
  set crossings {}
  foreach this $corners next [concat [lrange $corners 1 end] [lrange $corners 0 0]] {
    lassign $this x0 y0
    lassign $next x1 y1
    if {$x0 == $x1 && min($y0, $y1) < $middle && $middle < max($y0, $y1)} {
      lappend crossings $x0
    }
  }
  foreach {left right} [lsort -integer $crossings] {
    lappend rectangles [list $left $low $right $high]
  }
}

# The writer obstructs the whole bounding box on every layer, which would
# close the notch to the framer's FEC decoder and to the wires that reach the
# ingress pins. Each full-box obstruction is replaced by the outline's
# rectangles.
set width [format %g [expr {([$die xMax] - [$die xMin]) / $dbu}]]
set height [format %g [expr {([$die yMax] - [$die yMin]) / $dbu}]]
set input [open $lef.raw]
set output [open $lef w]
set in_obstructions 0
set replaced 0
while {[gets $input line] >= 0} {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstructions 1
  } elseif {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
    set in_obstructions 0
  }
  if {$in_obstructions && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]
      && $x0 == 0 && $y0 == 0 && $x1 == $width && $y1 == $height} {
    foreach rectangle $rectangles {
      puts $output "${indent}RECT [join [lmap value $rectangle {format %g [expr {$value / $dbu}]}] " "] ;"
    }
    incr replaced
    continue
  }
  puts $output $line
}
close $input
close $output
file delete $lef.raw
if {$replaced == 0} {
  error "views_lef: no obstruction over the bounding box in the abstract; the notch fix found nothing to replace"
}
puts "views_lef: $replaced layer obstructions cut to the outline's [llength $rectangles] rectangles"
