# core_clk tree: a root buffer at the pin, the register tree, then the clock
# gates and SRAM clock pins hung on taps of that tree by their arrival
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# A tap is any clock buffer output on the ungated tree, trunks and region
# buffers included. Buffers behind a clock gate must not drive an SRAM or
# another gate.
proc is_gated {inst} {
  for {set step 0} {$step < 40} {incr step} {
    if {[string match ICG* [[$inst getMaster] getName]]} { return 1 }
    set input [$inst findITerm A]
    if {$input eq "NULL"} { return 0 }
    set net [$input getNet]
    if {$net eq "NULL"} { return 0 }
    set driver [net_driver $net]
    if {$driver eq ""} { return 0 }
    set inst [$driver getInst]
  }
  return 0
}

proc clock_arrival_ps {pin_name} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise]
  if {![dict exists $times core_clk]} { return "" }
  set corner_times [dict get $times core_clk]
  set corner [expr {[dict exists $corner_times slow] ? "slow" : [lindex [dict keys $corner_times] 0]}]
  return [sta::time_sta_ui [dict get $corner_times $corner]]
}

proc tree_taps {} {
  set taps {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(clkbuf|wire|core_clk_)} [$inst getName]]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    if {[is_gated $inst]} continue
    set arrival [clock_arrival_ps [$inst getName]/Y]
    if {$arrival eq ""} continue
    lassign [$inst getLocation] x y
    lappend taps [list $arrival $x $y [$output getNet]]
  }
  return $taps
}

# The tap nearest a wanted arrival, where each micron of wire counts as a
# picosecond, since a far tap brings a wire that the estimate misses.
proc nearest_tap {taps want x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best ""
  set best_cost 1e9
  foreach tap $taps {
    lassign $tap arrival tap_x tap_y net
    set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
    set cost [expr {abs($arrival - $want) + $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $tap
    }
  }
  return $best
}

# A point outside every macro and its keep-out, where a buffer placed by the
# script stays near its wires after legalization.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [expr {3 * $dbu}]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
proc legal_point {x y} {
  global macro_boxes
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    }
  }
  return [list $x $y]
}

# sinks taken off the tree
# The tree builder would put the SRAMs and the clock gates on a tree of their
# own and delay the registers to match, so both are hung on the register tree
# afterwards.
set core_net [[$block findBTerm core_clk] getNet]
set srams {}
set gates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set pin [$inst findITerm clk]
    if {[$pin getNet] ne $core_net} { error "clock_tree: [$inst getName] is not clocked by core_clk" }
    lappend srams $inst
    $pin disconnect
  } elseif {[string match ICG* [$master getName]]} {
    set pin [$inst findITerm CLK]
    if {[$pin getNet] ne $core_net} { error "clock_tree: [$inst getName] is not clocked by core_clk" }
    lappend gates $inst
    $pin disconnect
  }
}
puts "clock_tree: [llength $srams] SRAM clock pins and [llength $gates] clock gates off the tree"

# root buffer at the pin
# The tree builder puts its root at the registers' centre, 130 um from the
# pin. A BUFx24 at the pin drives that wire instead of the port's driver.
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set root [odb::dbInst_create $block [$db findMaster BUFx24_ASAP7_75t_SL] core_clk_root]
set root_net [odb::dbNet_create $block core_clk_root]
$root_net setSigType CLOCK
foreach iterm [$core_net getITerms] {
  $iterm disconnect
  $iterm connect $root_net
}
[$root findITerm A] connect $core_net
[$root findITerm Y] connect $root_net
set core_box [$block getCoreArea]
$root setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {[$core_box yMin] + 2 * $dbu}]
$root setPlacementStatus PLACED

# regions
# One tree over the whole L puts its branch points on the SRAMs and reaches
# the registers in the channels between them over long wires. The registers
# are split by location into regions of about a thousand, each region gets
# its own tree from a BUFx24 at its centre. Each region buffer is fed by a
# trunk of its own from a BUFx16f beside the pin's buffer, repeated along
# its length.
proc cluster {sinks count} {
  set centres {}
  set sorted [lsort -integer -index 0 $sinks]
  for {set k 0} {$k < $count} {incr k} {
    lappend centres [lrange [lindex $sorted [expr {int(($k + 0.5) * [llength $sorted] / $count)}]] 0 1]
  }
  for {set pass 0} {$pass < 25} {incr pass} {
    set sums [lrepeat $count {0 0 0}]
    set members [lrepeat $count {}]
    foreach sink $sinks {
      lassign $sink x y
      set best 0
      set best_distance 1e18
      for {set k 0} {$k < $count} {incr k} {
        lassign [lindex $centres $k] cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $k
        }
      }
      lassign [lindex $sums $best] sx sy n
      lset sums $best [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$n + 1}]]
      lset members $best [concat [lindex $members $best] [list $sink]]
    }
    set centres [lmap sum $sums centre $centres {
      lassign $sum sx sy n
      expr {$n ? [list [expr {$sx / $n}] [expr {$sy / $n}]] : $centre}
    }]
  }
  return [list $centres $members]
}

set sinks {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  lassign [[$iterm getInst] getLocation] x y
  lappend sinks [list $x $y $iterm]
}
set region_count [expr {max(1, round([llength $sinks] / 1000.0))}]
lassign [cluster $sinks $region_count] centres members

set region_master [$db findMaster BUFx24_ASAP7_75t_SL]
set trunk_master [$db findMaster BUFx16f_ASAP7_75t_SL]
set region_buffers {}
set clock_nets {}
for {set k 0} {$k < $region_count} {incr k} {
  if {![llength [lindex $members $k]]} continue
  set buffer [odb::dbInst_create $block $region_master core_clk_region_$k]
  set net [odb::dbNet_create $block core_clk_region_$k]
  $net setSigType CLOCK
  foreach sink [lindex $members $k] {
    set iterm [lindex $sink 2]
    $iterm disconnect
    $iterm connect $net
  }
  set trunk [odb::dbInst_create $block $trunk_master core_clk_trunk_$k]
  set trunk_net [odb::dbNet_create $block core_clk_trunk_$k]
  $trunk_net setSigType CLOCK
  [$trunk findITerm A] connect $root_net
  [$trunk findITerm Y] connect $trunk_net
  $trunk setLocation {*}[$root getLocation]
  $trunk setPlacementStatus PLACED
  [$buffer findITerm A] connect $trunk_net
  [$buffer findITerm Y] connect $net
  lassign [lindex $centres $k] cx cy
  $buffer setLocation [expr {round($cx)}] [expr {round($cy)}]
  $buffer setPlacementStatus PLACED
  lappend region_buffers $buffer
  lappend clock_nets [$net getName]
  puts [format "clock_tree: region %d, %d registers around %.1f %.1f um" $k [llength [lindex $members $k]] [expr {$cx / $dbu}] [expr {$cy / $dbu}]]
}
lappend clock_nets pclk tod_clk

# region trees
clock_tree_synthesis -clk_nets [join $clock_nets " "] \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 60 \
  -apply_ndr none
repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $sdc

# region balance
# Each region whose registers are ahead of the latest region gets BUFx4 delay
# stages in front of its buffer, one at a time, until it is within 10 ps.
proc region_mean_ps {buffer} {
  set times {}
  set nets [list [[$buffer findITerm Y] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} {
        set arrival [clock_arrival_ps [$inst getName]/[[$iterm getMTerm] getName]]
        if {$arrival ne ""} { lappend times $arrival }
      } else {
        set output [$inst findITerm Y]
        if {$output ne "NULL"} { lappend nets [$output getNet] }
      }
    }
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
set delay_master [$db findMaster BUFx4_ASAP7_75t_SL]
set delays 0
set stage_ps 21.0
proc add_stage {buffer} {
  global block delay_master delays dbu
  set input [$buffer findITerm A]
  set feed [$input getNet]
  set stage [odb::dbInst_create $block $delay_master core_clk_delay_$delays]
  set net [odb::dbNet_create $block core_clk_delay_$delays]
  $net setSigType CLOCK
  $input disconnect
  [$stage findITerm A] connect $feed
  [$stage findITerm Y] connect $net
  $input connect $net
  lassign [$buffer getLocation] x y
  $stage setLocation $x [expr {$y - 2 * $dbu}]
  $stage setPlacementStatus PLACED
  incr delays
}
sta::worst_slack_cmd max
set means [lmap buffer $region_buffers {region_mean_ps $buffer}]
set target [tcl::mathfunc::max {*}$means]
for {set pass 0} {$pass < 3} {incr pass} {
  puts [format "clock_tree: balance pass %d, region means %s ps, target %.0f ps" $pass [join [lmap mean $means {format %.0f $mean}] " "] $target]
  set added 0
  foreach buffer $region_buffers mean $means {
    set count [expr {round(($target - $mean) / $stage_ps)}]
    for {set stage 0} {$stage < $count} {incr stage} {
      add_stage $buffer
      incr added
    }
  }
  if {!$added} break
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set means [lmap buffer $region_buffers {region_mean_ps $buffer}]
}
puts [format "clock_tree: region means %s ps" [join [lmap mean $means {format %.0f $mean}] " "]]
puts "clock_tree: $delays delay stages in front of region buffers"

# gated branches
# Each gate keeps the cell that the RTL instantiates, since the gate-level
# simulation models that cell and no other. It moves to the middle of its
# registers and drives one BUFx16f beside it, which drives a BUFx8 for every
# 16 registers, each at the centre of a cluster of its registers, like a leaf
# of the tree. Driving the leaves itself, the ICGx1 left the gated registers
# up to 223 ps behind the rest (run cts-trial-icg).
set leaf_master [$db findMaster BUFx8_ASAP7_75t_SL]
set driver_master [$db findMaster BUFx16f_ASAP7_75t_SL]
set leaves 0
foreach gate $gates {
  set gate_output [[$gate findITerm GCLK] getNet]
  set name "clkdrv_[string map {/ _ . _ \[ _ \] _ \\ {}} [$gate getName]]"
  set driver [odb::dbInst_create $block $driver_master $name]
  set gated_net [odb::dbNet_create $block $name]
  $gated_net setSigType CLOCK
  foreach iterm [$gate_output getITerms] {
    if {[$iterm isOutputSignal]} continue
    $iterm disconnect
    $iterm connect $gated_net
  }
  [$driver findITerm A] connect $gate_output
  [$driver findITerm Y] connect $gated_net
  set sinks {}
  set xs {}
  set ys {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list $x $y $iterm]
    lappend xs $x
    lappend ys $y
  }
  $gate setLocation {*}[legal_point [expr {round(([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2.0)}] \
    [expr {round(([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2.0)}]]
  $gate setPlacementStatus PLACED
  lassign [$gate getLocation] x y
  $driver setLocation {*}[legal_point [expr {$x + 2 * $dbu}] $y]
  $driver setPlacementStatus PLACED
  lassign [cluster $sinks [expr {([llength $sinks] + 15) / 16}]] leaf_centres leaf_members
  set group 0
  foreach members $leaf_members centre $leaf_centres {
    if {![llength $members]} continue
    set name "clkleaf_[string map {/ _ . _ \[ _ \] _ \\ {}} [$gate getName]]_$group"
    set buffer [odb::dbInst_create $block $leaf_master $name]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $gated_net
    [$buffer findITerm Y] connect $net
    foreach member $members {
      set iterm [lindex $member 2]
      $iterm disconnect
      $iterm connect $net
    }
    $buffer setLocation {*}[legal_point {*}[lmap value $centre {expr {round($value)}}]]
    $buffer setPlacementStatus PLACED
    incr leaves
    incr group
  }
}
puts "clock_tree: $leaves leaf buffers behind the clock gates"
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $sdc
set flop_mean [mean_clock_arrival core_clk slow]
puts [format "clock_tree: register tree mean arrival at SS %.1f ps" $flop_mean]

# Each gate is fed by a BUFx4 at its tap, so that the wire to the gate does
# not load the tap and delay the registers already behind it. It goes first on
# a tap about 160 ps ahead of the mean.
set feed_master [$db findMaster BUFx4_ASAP7_75t_SL]
set feeds [dict create]
set taps [tree_taps]
foreach gate $gates {
  set name "clkfeed_[string map {/ _ . _ \[ _ \] _ \\ {}} [$gate getName]]"
  set feed [odb::dbInst_create $block $feed_master $name]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$feed findITerm Y] connect $net
  [$gate findITerm CLK] connect $net
  dict set feeds $gate $feed
  lassign [$gate getLocation] x y
  set tap [nearest_tap $taps [expr {$flop_mean - 160.0}] $x $y]
  [$feed findITerm A] connect [lindex $tap 3]
  $feed setLocation {*}[legal_point [lindex $tap 1] [lindex $tap 2]]
  $feed setPlacementStatus PLACED
}
estimate_parasitics -placement

proc gate_branch_ps {gate} {
  set loads {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} {
        lappend loads [$inst getName]/[[$iterm getMTerm] getName]
      } else {
        set output [$inst findITerm Y]
        if {$output ne "NULL"} { lappend nets [$output getNet] }
      }
    }
  }
  set times {}
  foreach pin $loads {
    set arrival [clock_arrival_ps $pin]
    if {$arrival ne ""} { lappend times $arrival }
  }
  if {![llength $times]} { error "clock_tree: no arrival behind [$gate getName]" }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

set kept [dict create]
for {set round 0} {$round < 3} {incr round} {
  sta::worst_slack_cmd max
  set flop_mean [mean_clock_arrival core_clk slow]
  set taps [tree_taps]
  set worst 0.0
  foreach gate $gates {
    set error [expr {[gate_branch_ps $gate] - $flop_mean}]
    set worst [expr {max($worst, abs($error))}]
    set feed [dict get $feeds $gate]
    set pin [$feed findITerm A]
    set tap_arrival [clock_arrival_ps [$feed getName]/A]
    if {![dict exists $kept $gate] || abs($error) < abs([lindex [dict get $kept $gate] 0])} {
      dict set kept $gate [list $error [$pin getNet] [$feed getLocation]]
    }
    lassign [$gate getLocation] x y
    set tap [nearest_tap $taps [expr {$tap_arrival - $error}] $x $y]
    $pin disconnect
    $pin connect [lindex $tap 3]
    $feed setLocation {*}[legal_point [lindex $tap 1] [lindex $tap 2]]
  }
  puts [format "clock_tree: round %d, register mean %.1f ps, gated branches up to %.1f ps off it" $round $flop_mean $worst]
  estimate_parasitics -placement
}
foreach gate $gates {
  set feed [dict get $feeds $gate]
  set pin [$feed findITerm A]
  $pin disconnect
  $pin connect [lindex [dict get $kept $gate] 1]
  $feed setLocation {*}[lindex [dict get $kept $gate] 2]
}

estimate_parasitics -placement
sta::worst_slack_cmd max
set flop_mean [mean_clock_arrival core_clk slow]
set worst 0.0
foreach gate $gates {
  set worst [expr {max($worst, abs([gate_branch_ps $gate] - $flop_mean))}]
}
puts [format "clock_tree: gated branches kept, up to %.1f ps off the register mean of %.1f ps" $worst $flop_mean]

# SRAM branches
# Each SRAM clock pin gets a BUFx4 of its own beside the pin, on the tap that
# brings the pin about 80 ps ahead of the registers. The buffer and its wire
# are measured, and the tap is chosen again twice.
set offset 80.0
set branches {}
foreach inst $srams {
  set pin [$inst findITerm clk]
  set box [$pin getBBox]
  set macro_box [$inst getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set outward [expr {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? -1 : 1}]
  set name [string map {/ _ . _ \[ _ \] _ \\ {}} [$inst getName]]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_SL] ${name}_early_clock]
  set net [odb::dbNet_create $block ${name}_early_clock]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation [expr {$pin_x + $outward * 3 * $dbu}] $pin_y
  $buffer setPlacementStatus PLACED
  lappend branches [list $inst $buffer 25.0]
}

set taps [tree_taps]
set kept [dict create]
for {set round 0} {$round < 3} {incr round} {
  set next {}
  foreach branch $branches {
    lassign $branch inst buffer extra
    lassign [$buffer getLocation] x y
    set tap [nearest_tap $taps [expr {$flop_mean - $offset - $extra}] $x $y]
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} { $input disconnect }
    $input connect [lindex $tap 3]
    lappend next [list $inst $buffer $extra $tap]
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set branches {}
  foreach branch $next {
    lassign $branch inst buffer extra tap
    set arrival [clock_arrival_ps [$inst getName]/clk]
    set early [expr {$flop_mean - $arrival}]
    puts [format "clock_tree: round %d %s at %.1f ps, %.1f ps ahead of the registers" $round [$inst getName] $arrival $early]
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
  puts [format "clock_tree: %s kept %.1f ps ahead of the registers" [$inst getName] [lindex [dict get $kept $inst] 0]]
}
estimate_parasitics -placement
