# Floorplan: L outline, macros, rows, taps, pins, scan flops and power grid
source $::env(FLOW_DIR)/setup.tcl
read_verilog $::env(BUILD_DIR)/1_synth.v
link_design osu_switch
set_dont_use $dont_use_cells
read_constraints $::env(PROJECT_ROOT)/constraints/osu_switch_func.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cells by unit, as synthesized
set cell_area 0.0
set macro_area 0.0
set units [dict create]
set unit_areas [dict create]
set unit_flops [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set path [split [$inst getName] /]
  set unit [expr {[llength $path] > 1 ? [lindex $path 0] : "top"}]
  dict incr units $unit
  dict set unit_areas $unit [expr {[dict exists $unit_areas $unit] ? [dict get $unit_areas $unit] + $area : $area}]
  if {[$master isSequential]} { dict incr unit_flops $unit }
}
set report [open $::env(BUILD_DIR)/1_synth_units.rpt w]
puts $report [format "%-28s %8s %8s %10s" unit cells flops "area um2"]
foreach unit [lsort [dict keys $units]] {
  set flops [expr {[dict exists $unit_flops $unit] ? [dict get $unit_flops $unit] : 0}]
  puts $report [format "%-28s %8d %8d %10.1f" $unit [dict get $units $unit] $flops [dict get $unit_areas $unit]]
}
close $report

# The outline freezes at RTL freeze by setting FLOORPLAN_CELL_AREA to the
# figure measured then.
if {[info exists ::env(FLOORPLAN_CELL_AREA)] && $::env(FLOORPLAN_CELL_AREA) ne ""} {
  set cell_area $::env(FLOORPLAN_CELL_AREA)
}
puts [format "floorplan: cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]

# L outline
# The bounding box is 5:4 and the notch takes 40% of the width and 45% of the
# height, so the L covers 0.82 of the box. Widths snap to the site and heights
# to the row. The die is the core grown by two rows on every side, so that the
# rails along the core's edges stay inside the die.
set utilization 0.53
set l_area [expr {($cell_area + $macro_area) / $utilization}]
set scale [expr {sqrt($l_area / (20.0 * 0.82))}]
set site_width 0.054
set row_height 0.270
set margin 0.540
set core_width [expr {round(5.0 * $scale / $site_width) * $site_width}]
set core_height [expr {round(4.0 * $scale / $row_height) * $row_height}]
set core_notch_width [expr {round(0.40 * $core_width / $site_width) * $site_width}]
set core_notch_height [expr {round(0.45 * $core_height / $row_height) * $row_height}]
set width [expr {$core_width + 2 * $margin}]
set height [expr {$core_height + 2 * $margin}]
set notch_x $core_notch_width
set notch_y [expr {$height - $core_notch_height}]
set die [list 0 0 $width 0 $width $height $notch_x $height $notch_x $notch_y 0 $notch_y]
set core [list $margin $margin [expr {$width - $margin}] $margin [expr {$width - $margin}] [expr {$height - $margin}] \
  [expr {$notch_x + $margin}] [expr {$height - $margin}] [expr {$notch_x + $margin}] [expr {$notch_y - $margin}] \
  $margin [expr {$notch_y - $margin}]]
puts [format "floorplan: core %.3f x %.3f um, notch %.3f x %.3f um, L area %.0f um2" \
  $core_width $core_height $core_notch_width $core_notch_height \
  [expr {$core_width * $core_height - $core_notch_width * $core_notch_height}]]

initialize_floorplan -die_area $die -core_area $core -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

# macros by role
set buffer_macros {}
set context_macros [dict create]
set link_macro ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  switch -glob $master {
    fakeram7_256x256 {
      if {![regexp {bank\D*(\d)} $name -> bank]} {
        error "floorplan: no bank number in buffer macro $name"
      }
      set half [expr {[regexp -nocase {high|upper|hi\y} $name] ? "high" : "low"}]
      lappend buffer_macros [list $bank $half $inst]
    }
    fakeram7_2048x39 {
      regexp {(enqueue|dequeue|rate)} $name -> role
      dict set context_macros $role $inst
    }
    fakeram7_256x32 {
      set link_macro $inst
    }
  }
}
if {[llength $buffer_macros] != 6 || [dict size $context_macros] != 3 || $link_macro eq ""} {
  error "floorplan: expected six buffer macros, three contexts and one link macro"
}

# macro columns, west to east
# The contexts stand upright (166.6 um) and only fit east of the notch. The
# rate context faces west into the queue manager, the dequeue and enqueue
# contexts face each other across the loop channel. The buffer's west column
# faces west into its pin channel, and its east column is mirrored to face
# the egress strip at the east edge, so that no channel is closed in between
# the two columns. Channel widths are derived in the floorplan document.
set context_width 20.330
set buffer_width 33.250
set buffer_height 84.000
set rate_channel 8.0
set back_gap 1.512
set loop_channel 18.0
set buffer_channel 18.0
set column_gap 4.0

set rate_x [expr {$notch_x + $margin + $rate_channel}]
set dequeue_x [expr {$rate_x + $context_width + $back_gap}]
set enqueue_x [expr {$dequeue_x + $context_width + $loop_channel}]
set buffer_west_x [expr {$enqueue_x + $context_width + $buffer_channel}]
set buffer_east_x [expr {$buffer_west_x + $buffer_width + $column_gap}]
set egress_strip [expr {$width - $margin - $buffer_east_x - $buffer_width}]
puts [format "floorplan: egress strip %.2f um" $egress_strip]
if {$egress_strip < 15.0} {
  error "floorplan: egress strip below 15 um"
}

# Macro origins sit on the M4 track grid (48 nm) so that their M4 pins are on
# track, and on the site grid in x. The macros stand on the core's south edge
# and the buffer's top bank reaches its north edge, so that no short rows are
# left between a macro and the edge.
set track_y 0.048
set bottom [expr {ceil($margin / $track_y) * $track_y}]
set buffer_gap [expr {(floor(($height - $margin - $buffer_height) / $track_y) * $track_y - $bottom - 2 * $buffer_height) / 2.0}]
foreach entry $buffer_macros {
  lassign $entry bank half inst
  set x [expr {$half eq "high" ? $buffer_west_x : $buffer_east_x}]
  set y [expr {$bottom + $bank * ($buffer_height + $buffer_gap)}]
  set x [expr {round($x / $site_width) * $site_width}]
  set y [expr {round($y / $track_y) * $track_y}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [expr {$half eq "high" ? "R0" : "MY"}]
}

foreach {role x orientation} [list rate $rate_x R0 dequeue $dequeue_x MY enqueue $enqueue_x R0] {
  set inst [dict get $context_macros $role]
  set x [expr {round($x / $site_width) * $site_width}]
  place_macro -macro_name [$inst getName] -location [list $x $bottom] -orientation $orientation
}

# The slot links sit in the south-west arm among the queue manager's maps.
set link_x [expr {round(0.75 * $notch_x / $site_width) * $site_width}]
place_macro -macro_name [$link_macro getName] -location [list $link_x $bottom] -orientation R0

# rows and taps
# Rows are cut 2 um around every macro, which is the macros' keep-out.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2

# pins
# Positions are given on the 330 um box of the plan and scale with the width.
set pin_scale [expr {$width / 330.0}]
set pin_step_x 0.054
set pin_step_y 0.048

# place_pin takes the pin's centre, so each pin sits half its length (0.4 um)
# inside the edge.
set pin_inset 0.2

# framer ingress: bits 0 to 255 west to east on the notch's south edge, bits
# 256 to 511 south to north on its east edge, valid and start at the corner
set south_start 2.0
set south_end [expr {$notch_x - 3.0}]
set pitch [expr {($south_end - $south_start) / 255.0}]
for {set bit 0} {$bit < 256} {incr bit} {
  set x [expr {round(($south_start + $bit * $pitch) / $pin_step_x) * $pin_step_x}]
  place_pin -pin_name "in_data\[$bit\]" -layer M5 -location [list $x [expr {$notch_y - $pin_inset}]] -pin_size {0.024 0.4}
}
set east_start [expr {$notch_y + 3.0}]
set east_end [expr {$height - 2.0}]
set pitch [expr {($east_end - $east_start) / 255.0}]
for {set bit 256} {$bit < 512} {incr bit} {
  set y [expr {round(($east_start + ($bit - 256) * $pitch) / $pin_step_y) * $pin_step_y}]
  place_pin -pin_name "in_data\[$bit\]" -layer M4 -location [list [expr {$notch_x + $pin_inset}] $y] -pin_size {0.4 0.024}
}
place_pin -pin_name in_valid -layer M5 -location [list [expr {round(($notch_x - 1.0) / $pin_step_x) * $pin_step_x}] [expr {$notch_y - $pin_inset}]] -pin_size {0.024 0.4}
place_pin -pin_name in_sof -layer M4 -location [list [expr {$notch_x + $pin_inset}] [expr {round(($notch_y + 1.0) / $pin_step_y) * $pin_step_y}]] -pin_size {0.4 0.024}

# egress: port 0 at the south to port 3 at the north, each port in a quarter
# of the east edge, its bits in order from south to north
set egress_bits {}
foreach port {0 1 2 3} {
  set names [list out${port}_valid out${port}_ready out${port}_first out${port}_last]
  for {set bit 0} {$bit < 11} {incr bit} { lappend names "out${port}_service\[$bit\]" }
  for {set bit 0} {$bit < 39} {incr bit} { lappend names "out${port}_rate\[$bit\]" }
  for {set bit 0} {$bit < 256} {incr bit} { lappend names "out${port}_data\[$bit\]" }
  set start [expr {$port * $height / 4.0 + 1.0}]
  set pitch [expr {($height / 4.0 - 2.0) / ([llength $names] - 1)}]
  set index 0
  foreach name $names {
    set y [expr {round(($start + $index * $pitch) / $pin_step_y) * $pin_step_y}]
    place_pin -pin_name $name -layer M4 -location [list [expr {$width - $pin_inset}] $y] -pin_size {0.4 0.024}
    incr index
  }
}

# south edge: APB from x 180, core clock and reset near x 225, time of day after
set names [list presetn pclk apb_psel apb_penable apb_pwrite apb_pready apb_pslverr]
for {set bit 0} {$bit < 12} {incr bit} { lappend names "apb_paddr\[$bit\]" }
for {set bit 0} {$bit < 32} {incr bit} { lappend names "apb_pwdata\[$bit\]" }
for {set bit 0} {$bit < 32} {incr bit} { lappend names "apb_prdata\[$bit\]" }
set start [expr {180.0 * $pin_scale}]
set pitch [expr {(220.0 - 180.0) * $pin_scale / ([llength $names] - 1)}]
set index 0
foreach name $names {
  set x [expr {round(($start + $index * $pitch) / $pin_step_x) * $pin_step_x}]
  place_pin -pin_name $name -layer M5 -location [list $x $pin_inset] -pin_size {0.024 0.4}
  incr index
}
place_pin -pin_name core_clk -layer M5 -location [list [expr {round(225.0 * $pin_scale / $pin_step_x) * $pin_step_x}] $pin_inset] -pin_size {0.024 0.4}
place_pin -pin_name core_rst_n -layer M5 -location [list [expr {round(227.0 * $pin_scale / $pin_step_x) * $pin_step_x}] $pin_inset] -pin_size {0.024 0.4}
set names [list tod_rst_n tod_clk]
for {set bit 0} {$bit < 24} {incr bit} { lappend names "tod_gray\[$bit\]" }
set start [expr {232.0 * $pin_scale}]
set pitch [expr {(260.0 - 232.0) * $pin_scale / ([llength $names] - 1)}]
set index 0
foreach name $names {
  set x [expr {round(($start + $index * $pitch) / $pin_step_x) * $pin_step_x}]
  place_pin -pin_name $name -layer M5 -location [list $x $pin_inset] -pin_size {0.024 0.4}
  incr index
}

# scan on the west edge, y 90 to 140
set names [list scan_en test_mode]
for {set bit 0} {$bit < 16} {incr bit} { lappend names "scan_in\[$bit\]" "scan_out\[$bit\]" }
set start [expr {90.0 * $height / 264.0}]
set pitch [expr {50.0 * $height / 264.0 / ([llength $names] - 1)}]
set index 0
foreach name $names {
  set y [expr {round(($start + $index * $pitch) / $pin_step_y) * $pin_step_y}]
  place_pin -pin_name $name -layer M4 -location [list $pin_inset $y] -pin_size {0.4 0.024}
  incr index
}

# tie cells
# One tie cell for each load, placed beside it, instead of one for each module.
repair_tie_fanout -separation 0 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 0 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

# scan flops
source $::env(FLOW_DIR)/scan_swap.tcl

# The global placer once put flops into the notch, which is not core, so a
# placement blockage covers it.
odb::dbBlockage_create $block 0 [expr {round($notch_y * $dbu)}] [expr {round($notch_x * $dbu)}] [expr {round($height * $dbu)}]

# power grid
source $::env(FLOW_DIR)/pdn.tcl

report_design_area
write_db $::env(BUILD_DIR)/2_floorplan.odb
write_sdc $::env(BUILD_DIR)/2_floorplan.sdc

# supply check
# The standard cells are not placed yet, so only rails, straps and macros count.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    error "floorplan: $net grid: $message"
  }
}
