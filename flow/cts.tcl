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
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -apply_ndr none
repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Port budgets count from the registers' mean arrival, so the constraints are
# read again now that the tree exists.
set ::clock_tree_built 1
read_constraints $sdc
set flop_mean [mean_clock_arrival core_clk slow]
puts [format "cts: core_clk mean register arrival %.1f ps at SS" $flop_mean]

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
      set cost [expr {abs($arrival - $want) + 0.1 * $distance}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best $tap
      }
    }
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} { $input disconnect }
    $input connect [lindex $best 3]
    lappend next [list $inst $buffer $extra [lindex $best 0]]
  }
  estimate_parasitics -placement
  set branches {}
  foreach branch $next {
    lassign $branch inst buffer extra tap_arrival
    set arrival [clock_arrival_ps [$inst getName]/clk]
    puts [format "cts: round %d %s at %.1f ps, %.1f ps ahead of the registers" $round [$inst getName] $arrival [expr {$flop_mean - $arrival}]]
    lappend branches [list $inst $buffer [expr {$arrival - $tap_arrival}]]
  }
}
foreach entry $srams {
  lassign $entry inst original_net
  if {[llength [$original_net getITerms]] == 0 && [llength [$original_net getBTerms]] == 0} {
    odb::dbNet_destroy $original_net
  }
}

# The registers' mean moved little, but the port delays are taken again.
read_constraints $sdc
report_clock_skew -setup
report_clock_latency -clock core_clk > $::env(BUILD_DIR)/4_cts_latency.rpt
report_worst_slack -max
report_worst_slack -min
report_tns

# setup and hold repair
# Hold is repaired with a margin at both corners, and the buffers it may add
# are capped at 8% of the instances.
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_utilization 75
repair_timing -hold -hold_margin 15 -max_buffer_percent 8 -max_utilization 75

# legalization
fence_new_cells
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# reports
report_design_area
report_clock_skew -setup
foreach corner $corners {
  puts "cts: corner $corner"
  report_worst_slack -max -corner $corner
  report_worst_slack -min -corner $corner
  report_tns -corner $corner
}
report_checks -path_delay max -group_path_count 20 -format end -corner slow > $::env(BUILD_DIR)/4_cts_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout input_pins} -digits 1 -corner slow > $::env(BUILD_DIR)/4_cts_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout input_pins} -digits 1 -corner fast > $::env(BUILD_DIR)/4_cts_hold_paths.rpt
write_db $::env(BUILD_DIR)/4_cts.odb
