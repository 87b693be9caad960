# Standard-cell density in square bins, against the row area in each bin
# CHECK_DB: database to read; DENSITY_BIN: bin edge in um (10)
# DENSITY_REPORT: file for the bin table (optional)
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bin_um [expr {[info exists ::env(DENSITY_BIN)] ? $::env(DENSITY_BIN) : 10.0}]
set bin [expr {round($bin_um * $dbu)}]
set die [$block getDieArea]
set columns [expr {([$die xMax] + $bin - 1) / $bin}]
set lines [expr {([$die yMax] + $bin - 1) / $bin}]

# area of a box spread over the bins it covers
proc spread {table_name x0 y0 x1 y1} {
  upvar $table_name table
  global bin
  for {set i [expr {$x0 / $bin}]} {$i * $bin < $x1} {incr i} {
    for {set j [expr {$y0 / $bin}]} {$j * $bin < $y1} {incr j} {
      set w [expr {min($x1, ($i + 1) * $bin) - max($x0, $i * $bin)}]
      set h [expr {min($y1, ($j + 1) * $bin) - max($y0, $j * $bin)}]
      if {$w > 0 && $h > 0} {
        set key $i,$j
        set table($key) [expr {([info exists table($key)] ? $table($key) : 0.0) + double($w) * $h}]
      }
    }
  }
}

# row area
array set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  spread rows [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# cell area, taps and fill left out
array set cells {}
set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  spread cells [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  incr placed
}

# bins with at least half their area in rows
set figures {}
set report ""
foreach key [array names rows] {
  lassign [split $key ,] i j
  if {$rows($key) < 0.5 * $bin * $bin} continue
  set density [expr {([info exists cells($key)] ? $cells($key) : 0.0) / $rows($key)}]
  lappend figures [list $density $i $j]
  append report [format "%7.1f %7.1f %6.3f\n" [expr {$i * $bin_um}] [expr {$j * $bin_um}] $density]
}
if {![llength $figures]} { error "density_map: no bins with rows" }
set figures [lsort -real -decreasing -index 0 $figures]
set count [llength $figures]
puts [format "density_map: %d cells in %d bins of %.0f um" $placed $count $bin_um]
foreach limit {0.40 0.50 0.60 0.70 0.80} {
  set over 0
  foreach figure $figures {
    if {[lindex $figure 0] > $limit} { incr over }
  }
  puts [format "density_map: %4d bins over %.0f%%" $over [expr {$limit * 100}]]
}
puts "density_map: densest bins (x y um, density)"
foreach figure [lrange $figures 0 14] {
  lassign $figure density i j
  puts [format "density_map:   %6.1f %6.1f  %.3f" [expr {$i * $bin_um}] [expr {$j * $bin_um}] $density]
}
if {[info exists ::env(DENSITY_REPORT)]} {
  set file [open $::env(DENSITY_REPORT) w]
  puts -nonewline $file $report
  close $file
}
