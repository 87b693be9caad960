# Clock tree, early SRAM branches, setup and hold repair
set corners {slow fast}
source $::env(FLOW_DIR)/setup.tcl
read_db $::env(BUILD_DIR)/3_place.odb
set_dont_use $dont_use_cells
set sdc $::env(PROJECT_ROOT)/constraints/osu_switch_flow.sdc
read_constraints $sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um, and the tree routes on M5
# at about 19.
set_wire_rc -clock -layer M5

# SRAM clock pins off the tree
# The tree builder would give the macros a tree of their own, far from the
# registers' arrival, so they are hung back on early branches afterwards.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend srams [list $inst [$pin getNet]]
  $pin disconnect
}

# tree
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 60 -apply_ndr none
repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Port budgets count from the registers' mean arrival, so the constraints are
# read again now that the tree exists.
set ::clock_tree_built 1
read_constraints $sdc
set flop_mean [mean_clock_arrival core_clk slow]
lassign [::clock_arrival::measure core_clk] name pins means
set arrivals [lmap pin_corners [dict values $pins] {sta::time_sta_ui [dict get $pin_corners slow]}]
puts [format "cts: core_clk register arrival at SS %.1f to %.1f ps, mean %.1f ps" \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $flop_mean]

# early SRAM branches
# Each SRAM clock pin gets a BUFx4 of its own beside the pin, fed from the
# tree net whose arrival brings the pin about 80 ps ahead of the registers.
# The buffer and its wire are measured, and the tap is chosen again twice.
proc clock_arrival_ps {pin_name} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise]
  if {![dict exists $times core_clk slow]} { return "" }
  return [sta::time_sta_ui [dict get $times core_clk slow]]
}

set offset 80.0
set taps {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set arrival [clock_arrival_ps [$inst getName]/Y]
  if {$arrival eq ""} continue
  lassign [$inst getLocation] x y
  lappend taps [list $arrival $x $y [[$inst findITerm Y] getNet]]
}
puts "cts: [llength $taps] core_clk tree nets to tap"

set branches {}
foreach entry $srams {
  lassign $entry inst original_net
  set pin [$inst findITerm clk]
  set box [$pin getBBox]
  set macro_box [$inst getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set outward [expr {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? -1 : 1}]
  set name [string map {/ _ . _ \[ _ \] _} [$inst getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] ${name}_early_clock]
  set net [odb::dbNet_create $block ${name}_early_clock]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation [expr {$pin_x + $outward * 3 * $dbu}] $pin_y
  $buffer setPlacementStatus PLACED
  lappend branches [list $inst $buffer 25.0]
}

# A far tap brings a long wire whose delay the next round cannot predict, so
# each micron of distance costs as much as a picosecond of arrival. The tap
# that came nearest the offset in any round is kept.
set kept [dict create]
for {set round 0} {$round < 3} {incr round} {
  set next {}
  foreach branch $branches {
    lassign $branch inst buffer extra
    set want [expr {$flop_mean - $offset - $extra}]
    lassign [$buffer getLocation] bx by
    set best ""
    set best_cost 1e9
    foreach tap $taps {
      lassign $tap arrival x y net
      set distance [expr {(abs($x - $bx) + abs($y - $by)) / double($dbu)}]
      set cost [expr {abs($arrival - $want) + $distance}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best $tap
      }
    }
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} { $input disconnect }
    $input connect [lindex $best 3]
    lappend next [list $inst $buffer $extra $best]
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set branches {}
  foreach branch $next {
    lassign $branch inst buffer extra tap
    set arrival [clock_arrival_ps [$inst getName]/clk]
    set early [expr {$flop_mean - $arrival}]
    puts [format "cts: round %d %s at %.1f ps, %.1f ps ahead of the registers" $round [$inst getName] $arrival $early]
    if {![dict exists $kept $inst] || abs($early - $offset) < abs([lindex [dict get $kept $inst] 0] - $offset)} {
      dict set kept $inst [list $early $tap]
    }
    lappend branches [list $inst $buffer [expr {$arrival - [lindex $tap 0]}]]
  }
}
foreach branch $branches {
  lassign $branch inst buffer
  set input [$buffer findITerm A]
  $input disconnect
  $input connect [lindex [dict get $kept $inst] 1 3]
  puts [format "cts: %s kept %.1f ps ahead of the registers" [$inst getName] [lindex [dict get $kept $inst] 0]]
}
estimate_parasitics -placement

foreach entry $srams {
  lassign $entry inst original_net
  if {[llength [$original_net getITerms]] == 0 && [llength [$original_net getBTerms]] == 0} {
    odb::dbNet_destroy $original_net
  }
}

# The SRAM pins are no sinks of the registers' mean, so the port delays read
# after the tree still hold.
report_clock_skew -setup
report_clock_latency -clock core_clk > $::env(BUILD_DIR)/4_cts_latency.rpt
report_worst_slack -max
report_worst_slack -min
report_tns

# setup and hold repair
# Hold is repaired with a margin at both corners, and the buffers it may add
# are capped at 8% of the instances. Reaching the cap stops the repair with
# RSZ-0060, and the stage then goes on so that the misses left show in the
# reports below.
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_utilization 75
if {[catch {repair_timing -hold -hold_margin 15 -max_buffer_percent 8 -max_utilization 75} message]} {
  puts "cts: hold repair stopped: $message"
}

# legalization
detailed_placement
optimize_mirroring
check_placement -verbose
write_db $::env(BUILD_DIR)/4_cts.odb

# reports
estimate_parasitics -placement
report_design_area
report_clock_skew -setup
foreach corner $corners {
  puts "cts: corner $corner"
  report_checks -path_delay max -corner $corner -format end
  report_checks -path_delay min -corner $corner -format end
}
report_checks -path_delay max -group_path_count 20 -format end -corner slow > $::env(BUILD_DIR)/4_cts_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout input_pins} -digits 1 -corner slow > $::env(BUILD_DIR)/4_cts_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout input_pins} -digits 1 -corner fast > $::env(BUILD_DIR)/4_cts_hold_paths.rpt
report_tns
