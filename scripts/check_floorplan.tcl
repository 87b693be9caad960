# Floorplan and scan targets on a database: openroad -exit scripts/check_floorplan.tcl
# The database is CHECK_DB. Every failed rule is printed and the script exits 1.
set db_file $::env(CHECK_DB)
if {![file exists $db_file]} {
  puts "check_floorplan: FAIL: no database $db_file"
  exit 1
}
read_db $db_file
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures {}

# outline: the die L for the pin edges, and the core L inside it
set vector [[$block getDieAreaPolygon] getPoints]
set points {}
for {set index 0} {$index < [$vector size]} {incr index} {
  set point [$vector get $index]
  lappend points [list [expr {[$point getX] / $dbu}] [expr {[$point getY] / $dbu}]]
}
if {[lindex $points 0] eq [lindex $points end]} {
  set points [lrange $points 0 end-1]
}
set xs [lsort -unique -real [lmap point $points {lindex $point 0}]]
set ys [lsort -unique -real [lmap point $points {lindex $point 1}]]
if {[llength $points] != 6 || [llength $xs] != 3 || [llength $ys] != 3} {
  puts "check_floorplan: FAIL: outline: the die is not an L ([llength $points] vertices)"
  exit 1
}
lassign $xs left notch_x width
lassign $ys bottom notch_y height
set margin [expr {[[$block getCoreArea] xMin] / $dbu - $left}]
set core_left [expr {$left + $margin}]
set core_bottom [expr {$bottom + $margin}]
set core_right [expr {$width - $margin}]
set core_top [expr {$height - $margin}]
set core_notch_x [expr {$notch_x + $margin}]
set core_notch_y [expr {$notch_y - $margin}]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set core_notch_width [expr {$core_notch_x - $core_left}]
set core_notch_height [expr {$core_top - $core_notch_y}]
set l_area [expr {$core_width * $core_height - $core_notch_width * $core_notch_height}]
puts [format "outline: core %.3f x %.3f um, notch %.3f x %.3f um, L %.0f um2, die margin %.3f um" \
  $core_width $core_height $core_notch_width $core_notch_height $l_area $margin]
if {abs($core_width / $core_height - 1.25) > 0.01} {
  lappend failures "outline: aspect [format %.3f [expr {$core_width / $core_height}]] is not 5:4"
}
if {abs($core_notch_width / $core_width - 0.40) > 0.01 || abs($core_notch_height / $core_height - 0.45) > 0.01} {
  lappend failures "outline: notch is not 40% by 45% of the box"
}

# macros: orientation, placement, grid, notch, overlaps
set macros {}
set cell_area 0.0
set macro_area 0.0
set flops 0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set name [$master getName]
  # Filler and decap cells come with the fill stage and are no part of the
  # utilization, which would otherwise read about 94% on a filled database.
  if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} $name]} continue
  set cell_area [expr {$cell_area + $area}]
  if {[string match SDFH* $name]} {
    incr scan_flops
    incr flops
  } elseif {[string match DFFHQ* $name]} {
    incr flops
  }
}
foreach inst $macros {
  set name [$inst getName]
  set orient [$inst getOrient]
  if {$orient ni {R0 MY MX R180}} {
    lappend failures "macro: $name is $orient, rotated against the rows"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro: $name is [$inst getPlacementStatus], not fixed"
  }
  set box [$inst getBBox]
  foreach coordinate [list [$box xMin] [$box yMin]] {
    if {$coordinate % 1 != 0} {
      lappend failures "macro: $name is off the manufacturing grid"
    }
  }
  set x0 [expr {[$box xMin] / $dbu}]
  set y0 [expr {[$box yMin] / $dbu}]
  set x1 [expr {[$box xMax] / $dbu}]
  set y1 [expr {[$box yMax] / $dbu}]
  if {$x0 < $core_left || $y0 < $core_bottom || $x1 > $core_right || $y1 > $core_top || ($x0 < $core_notch_x && $y1 > $core_notch_y)} {
    lappend failures "macro: $name lies outside the L"
  }
  foreach other $macros {
    if {$other eq $inst} break
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      lappend failures "macro: $name overlaps [$other getName]"
    }
  }
}
puts "macros: [llength $macros], orientations [lsort -unique [lmap inst $macros {$inst getOrient}]]"

# keep-outs: no standard cell within 1.9 um of a macro
# Global placement leaves cells overlapping until legalization, so a database
# from that stage (CHECK_LEGAL=0) only reports the count.
set legal [expr {![info exists ::env(CHECK_LEGAL)] || $::env(CHECK_LEGAL)}]
set keepout [expr {round(1.9 * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced] || !$legal} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set mbox [$macro getBBox]
    if {[$box xMin] < [$mbox xMax] + $keepout && [$mbox xMin] - $keepout < [$box xMax] &&
        [$box yMin] < [$mbox yMax] + $keepout && [$mbox yMin] - $keepout < [$box yMax]} {
      if {[incr intruders] <= 5} {
        lappend failures "keep-out: [$inst getName] within 1.9 um of [$macro getName]"
      }
    }
  }
}
puts "keep-out: $intruders cells within 1.9 um of a macro"

# utilization over the L
set utilization [expr {($cell_area + $macro_area) / $l_area}]
puts [format "utilization: %.1f%% (cells and taps without fill, %.0f um2, macros %.0f um2)" [expr {100 * $utilization}] \
  $cell_area $macro_area]
if {$utilization < 0.50 || $utilization > 0.65} {
  lappend failures [format "utilization: %.1f%% is outside 50%% to 65%%" [expr {100 * $utilization}]]
}

# pins: side and order for each group
proc pin_center {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} { return {} }
  set box [lindex [$bterm getBPins] 0]
  if {$box eq ""} { return {} }
  set rect [$box getBBox]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  list [expr {([$rect xMin] + [$rect xMax]) / 2.0 / $dbu}] [expr {([$rect yMin] + [$rect yMax]) / 2.0 / $dbu}]
}

# Each group: ports in order, the edge as an axis and a value, the span along
# the edge, and the direction of increasing bit.
set groups {}
set names {}
for {set bit 0} {$bit < 256} {incr bit} { lappend names "in_data\[$bit\]" }
lappend groups [list "in_data\[255:0\]" $names y $notch_y 0 $notch_x]
set names {}
for {set bit 256} {$bit < 512} {incr bit} { lappend names "in_data\[$bit\]" }
lappend groups [list "in_data\[511:256\]" $names x $notch_x $notch_y $height]
foreach port {0 1 2 3} {
  set names [list out${port}_valid out${port}_ready out${port}_first out${port}_last]
  for {set bit 0} {$bit < 11} {incr bit} { lappend names "out${port}_service\[$bit\]" }
  for {set bit 0} {$bit < 39} {incr bit} { lappend names "out${port}_rate\[$bit\]" }
  for {set bit 0} {$bit < 256} {incr bit} { lappend names "out${port}_data\[$bit\]" }
  lappend groups [list "egress $port" $names x $width [expr {$port * $height / 4.0}] [expr {($port + 1) * $height / 4.0}]]
}
set names {}
foreach port [$block getBTerms] {
  if {[regexp {^(apb_|tod_|pclk$|presetn$|core_clk$|core_rst_n$)} [$port getName]]} { lappend names [$port getName] }
}
lappend groups [list "south edge" $names y 0 0 $width unordered]
set names {}
foreach port [$block getBTerms] {
  if {[regexp {^(scan_|test_mode$)} [$port getName]]} { lappend names [$port getName] }
}
lappend groups [list "scan" $names x 0 [expr {90.0 * $height / 264.0 - 1}] [expr {140.0 * $height / 264.0 + 1}] unordered]

set checked 0
foreach group $groups {
  lassign $group label names axis edge low high order
  set previous -1e9
  foreach name $names {
    set center [pin_center $block $name]
    incr checked
    if {$center eq ""} {
      lappend failures "pins: $name is missing or unplaced"
      continue
    }
    lassign $center x y
    set on_edge [expr {$axis eq "x" ? $x : $y}]
    set along [expr {$axis eq "x" ? $y : $x}]
    if {abs($on_edge - $edge) > 0.5 || $along < $low || $along > $high} {
      lappend failures [format "pins: %s at (%.2f, %.2f) is off its edge for %s" $name $x $y $label]
      continue
    }
    if {$order ne "unordered"} {
      if {$along <= $previous} {
        lappend failures "pins: $name is out of bit order in $label"
      }
      set previous $along
    }
  }
}
foreach name {in_valid in_sof} {
  set center [pin_center $block $name]
  incr checked
  if {$center eq "" || hypot([lindex $center 0] - $notch_x, [lindex $center 1] - $notch_y) > 5.0} {
    lappend failures "pins: $name is not at the notch's inner corner"
  }
}
set core_clk [pin_center $block core_clk]
if {$core_clk ne "" && abs([lindex $core_clk 0] - 225.0 * $width / 330.0) > 5.0} {
  lappend failures "pins: core_clk is not near x [format %.0f [expr {225.0 * $width / 330.0}]]"
}
set outside 0
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  foreach bpin [$port getBPins] {
    set box [$bpin getBBox]
    set x0 [expr {[$box xMin] / $dbu}]
    set y0 [expr {[$box yMin] / $dbu}]
    set x1 [expr {[$box xMax] / $dbu}]
    set y1 [expr {[$box yMax] / $dbu}]
    if {$x0 < $left || $y0 < $bottom || $x1 > $width || $y1 > $height || ($x0 < $notch_x && $y1 > $notch_y)} {
      if {[incr outside] <= 5} {
        lappend failures "pins: [$port getName] reaches outside the die"
      }
    }
  }
}
set all_ports [llength [lsearch -all -not [lmap port [$block getBTerms] {$port getSigType}] {[PG][OR]*}]]
puts "pins: $checked of $all_ports ports checked"
if {$checked != $all_ports} {
  lappend failures "pins: $all_ports ports but $checked in the groups"
}

# routing layers
set tech [[ord::get_db] getTech]
set max_layer [$block getMaxRoutingLayer]
set m7 [[$tech findLayer M7] getRoutingLevel]
puts "routing: signal layers up to level $max_layer (M7 is $m7)"
if {$max_layer <= 0 || $max_layer > $m7} {
  lappend failures "routing: the top signal layer is not set to M7 or below"
}
foreach net [$block getNets] {
  set special [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $m7 && !$special} {
        lappend failures "routing: [$net getName] has a special wire on [$layer getName]"
      }
    }
  }
}
foreach port [$block getBTerms] {
  foreach bpin [$port getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $m7 && [$port getSigType] ni {POWER GROUND}} {
        lappend failures "routing: port [$port getName] lies on [$layer getName]"
      }
    }
  }
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set layers {}
  if {$net ne "NULL"} {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire getTechLayer] ne "NULL"} { dict set layers [[$wire getTechLayer] getName] 1 }
      }
    }
  }
  foreach layer_name {M8 M9} {
    if {![dict exists $layers $layer_name]} {
      lappend failures "routing: $net_name has no straps on $layer_name"
    }
  }
}

# scan: chains once stitched, else the share of scan flops
# Each chain is traced back from its scan_out through buffers, inverters and
# lockup latches to scan_in, over the SI pins of the scan flops.
set lengths {}
set ends {}
for {set chain 0} {$chain < 16} {incr chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set length 0
  set last ""
  set visited [dict create]
  while {[llength [$net getBTerms]] == 0 || $length == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {[dict exists $visited [$inst getName]]} {
      lappend failures "scan: chain $chain loops at [$inst getName]"
      break
    }
    dict set visited [$inst getName] 1
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      if {$last eq ""} { set last [$inst getName] }
      incr length
      set net [[$inst findITerm SI] getNet]
    } else {
      set input ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { set input $iterm }
      }
      if {$input eq ""} break
      set net [$input getNet]
    }
  }
  lappend lengths $length
  lappend ends [list $chain $last $net]
}
set stitched [llength [lsearch -all -not $lengths 0]]
if {$stitched == 0} {
  set share [expr {$flops ? double($scan_flops) / $flops : 0.0}]
  puts [format "scan: chains not stitched yet, %d of %d flops are scan flops (%.1f%%)" $scan_flops $flops [expr {100 * $share}]]
  if {$share < 0.99} {
    lappend failures "scan: only [format %.1f [expr {100 * $share}]]% of the flops are scan flops"
  }
} else {
  puts "scan: $stitched chains, lengths [lsort -integer $lengths]"
  foreach entry $ends {
    lassign $entry chain last net
    set start [$net getBTerms]
    if {[llength $start] != 1 || [[lindex $start 0] getName] ne "scan_in\[$chain\]"} {
      lappend failures "scan: chain $chain does not start at scan_in\[$chain\]"
    }
    if {[regexp {stage1} $last]} {
      lappend failures "scan: chain $chain ends on a synchronizer's first stage ($last)"
    }
  }
}

# verdict
foreach failure $failures {
  puts "check_floorplan: FAIL: $failure"
}
if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] failures in $db_file"
  exit 1
}
puts "check_floorplan: PASS $db_file"
