# Tree moves on the routed and extracted database, sourced by the post-route
# ECO (flow/eco.tcl) in its round 1, before its repair and its reroute of the
# whole block (doc/clocking.rst, Tree ECO after routing).
#
# 1. Port window, skew and insertion. Sign-off holds every port register
#    within 5% of the period of the mean clock arrival of all registers, at
#    every corner (doc/clocking.rst, port-register window), and the clock
#    targets are insertion at most 350 ps at SS and skew at most 80 ps among
#    the registers, on the extracted tree. The region trees were balanced on
#    placement estimates, and routed they miss: run cts-14's routed tree had
#    the trunks to the north-east corner 40 to 53 ps later than their global
#    routes, since their extracted wire capacitance is 1.6 times the estimate
#    that balanced them, and every one of those late groups has delay stages
#    in front of it that the balance put there. Each region and hub moves by
#    whole steps measured on this database: a delay stage taken out from in
#    front of its buffer, a repeater on a long trunk wire, or a delay stage
#    put in.
# 1c. A register clock pin over 62 ps of slew at SS gets a BUFx8 beside it on
#    its leaf's net.
# The caller has opened the database with both corners and its extraction,
# sourced flow/ports.tcl, set db, dbu and block, and started the incremental
# global route. With TREE_ECO_PLAN_ONLY=1 the stage stops after the plan.
#
# A step splitting clock leaves whose registers lie more than 60 um apart was
# taken out after its one trial on eco-5's database: the new leaf buffers hung
# on their parents' nets, whose wire then grew, and a leaf of region 11 behind
# such a parent came 80 ps late at FF, for hold -51.5 ps.

# ---- 1. Port window
# Latency of a pin in ps at each corner, midway between early and late, as
# the SDC's mean arrival takes it.
proc latency_ps {pin_name} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set found [dict create]
  dict for {clock times} [::clock_arrival::at_vertex $vertex rise 1] {
    if {$clock ne "core_clk"} continue
    dict for {corner seconds} $times { dict set found $corner [expr {$seconds * 1e12}] }
  }
  return $found
}
proc driver_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return "" }
  foreach other [$net getITerms] { if {[$other isOutputSignal]} { return $other } }
  return ""
}
proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}
proc input_of {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} { return $iterm }
  }
  return "NULL"
}
# First region or hub buffer on the clock path of a register, or "". The
# walk goes through clock gates, so that a gated register counts with the
# region or hub that moves it.
proc region_of {inst} {
  set iterm [$inst findITerm CLK]
  for {set step 0} {$step < 60 && $iterm ne "NULL"} {incr step} {
    set driver [driver_of $iterm]
    if {$driver eq ""} { return "" }
    set cell [$driver getInst]
    if {[regexp {^core_clk_(region|hub)_\d+$} [$cell getName]]} { return [$cell getName] }
    set iterm [input_of $cell]
  }
  return ""
}

sta::worst_slack_cmd max
set period_ps [expr {[[sta::find_clock core_clk] period] * 1e12}]
# The window is 5% of the period; the moves aim 10 ps inside it, for what the
# repair and the reroute change afterwards.
set window_ps [expr {0.05 * $period_ps}]
set aim_ps [expr {$window_ps - 10.0}]
lassign [::clock_arrival::measure core_clk] clock_name sink_pins means
set sink_count [dict size $sink_pins]
set mean_ps [dict map {corner seconds} $means { expr {$seconds * 1e12} }]
# every register's region; the port registers' offsets from the mean
set sides [port_register_sides $block]
set members [dict create]
set port_offsets [dict create]
set setup_ps [dict create]
set hold_ps [dict create]
# get_property reports time in the session's unit
set time_unit_ps [expr {[sta::time_ui_sta 1.0] * 1e12}]
# Each group's earliest and latest mean arrival and latest late arrival at
# each corner, in ps, as scripts/check_targets.tcl reads skew and insertion;
# the registers of no region or hub are the group "".
set group_of [dict create]
set arrivals [dict create]
proc late_ps {vertex} {
  set found [dict create]
  dict for {key seconds} [::clock_arrival::edges $vertex rise max] {
    lassign $key clock corner edge
    if {$clock ne "core_clk" || $edge ne "rise"} continue
    dict set found $corner [expr {$seconds * 1e12}]
  }
  return $found
}
dict for {pin times} $sink_pins {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {$inst eq "NULL" || $inst eq ""} continue
  set region [region_of $inst]
  dict set group_of [$inst getName] $region
  set late [late_ps [lindex [$pin vertices] 0]]
  dict for {corner seconds} $times {
    if {![dict exists $late $corner]} continue
    set mean [expr {$seconds * 1e12}]
    set value [list $mean $mean [dict get $late $corner]]
    if {[dict exists $arrivals $region $corner]} {
      lassign [dict get $arrivals $region $corner] low high latest
      set value [list [expr {min($low, $mean)}] [expr {max($high, $mean)}] [expr {max($latest, [dict get $late $corner])}]]
    }
    dict set arrivals $region $corner $value
  }
  if {$region eq ""} continue
  dict incr members $region
  # the worst setup slack into and out of the region's registers, in ps
  foreach {key pin_name} [list capture [$inst getName]/D launch [$inst getName]/Q*] {
    set data_pins [get_pins -quiet $pin_name]
    if {![llength $data_pins]} continue
    foreach {table property} {setup_ps slack_max hold_ps slack_min} {
      set slack [get_property [lindex $data_pins 0] $property]
      if {![string is double -strict $slack]} continue
      set slack [expr {$slack * $time_unit_ps}]
      if {![dict exists [set $table] $region $key] || $slack < [dict get [set $table] $region $key]} {
        dict set $table $region $key $slack
      }
    }
  }
  if {![dict exists $sides [$inst getName]]} continue
  dict for {corner seconds} $times {
    set values {}
    if {[dict exists $port_offsets $region $corner]} { set values [dict get $port_offsets $region $corner] }
    lappend values [expr {$seconds * 1e12 - [dict get $mean_ps $corner]}]
    dict set port_offsets $region $corner $values
  }
}
dict for {region offsets} $port_offsets {
  puts "tree_eco: $region, [dict get $members $region] registers, port registers [join [lmap {corner values} $offsets {format "%s %+.1f to %+.1f ps" $corner [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]}] {, }]"
}

# The steps each region can take, with their shift in ps at each corner.
# A delay stage driving only the next buffer of the chain can go: the region
# gains what the stage and its wire took. A clock wire on the chain that takes
# more than 25 ps at the fast corner gets a repeater: the estimate is half its
# wire delay plus the slew it costs the buffer at its end (a third of that
# buffer's delay). A new delay stage adds the mean delay of the single-load
# stages in front of the regions.
set stage_ps [dict create slow 0.0 fast 0.0]
set stage_count 0
foreach inst [$block getInsts] {
  if {![string match core_clk_delay_* [$inst getName]]} continue
  set loads [input_loads [[$inst findITerm Y] getNet]]
  if {[llength $loads] != 1} continue
  set load [lindex $loads 0]
  set here [latency_ps [$inst getName]/A]
  set there [latency_ps [[$load getInst] getName]/[[$load getMTerm] getName]]
  foreach corner $corners { dict set stage_ps $corner [expr {[dict get $stage_ps $corner] + [dict get $there $corner] - [dict get $here $corner]}] }
  incr stage_count
}
foreach corner $corners { dict set stage_ps $corner [expr {[dict get $stage_ps $corner] / max(1, $stage_count)}] }
puts "tree_eco: a delay stage takes [join [lmap corner $corners {format "%.1f ps at %s" [dict get $stage_ps $corner] $corner}] {, }] ($stage_count stages measured)"

# Steps for every region and hub. A step moves every group below the cell it
# changes, so a group takes only steps on cells that lie on its own path
# alone (in cts-14 each group has a trunk buffer of its own below the
# splitters, and its delay stages and repeaters lie below that).
set steps [dict create]
set path_users [dict create]
foreach region [dict keys $members] {
  set earlier {}
  set buffer [$block findInst $region]
  set load [$buffer findITerm A]
  while {1} {
    set driver [driver_of $load]
    if {$driver eq ""} break
    set cell [$driver getInst]
    set load_pin [[$load getInst] getName]/[[$load getMTerm] getName]
    set at_load [latency_ps $load_pin]
    set at_driver [latency_ps [$cell getName]/[[$driver getMTerm] getName]]
    set wire_fast [expr {[dict get $at_load fast] - [dict get $at_driver fast]}]
    set load_cell [$load getInst]
    if {$wire_fast > 25.0} {
      set output [$load_cell findITerm Y]
      set load_delay [dict create slow 0.0 fast 0.0]
      if {$output ne "NULL"} {
        set out_times [latency_ps [$load_cell getName]/Y]
        foreach corner $corners { dict set load_delay $corner [expr {[dict get $out_times $corner] - [dict get $at_load $corner]}] }
      }
      set shift [dict create]
      foreach corner $corners {
        dict set shift $corner [expr {-0.5 * ([dict get $at_load $corner] - [dict get $at_driver $corner]) - [dict get $load_delay $corner] / 3.0}]
      }
      lappend earlier [list repeater $load $shift]
    }
    if {[string match core_clk_delay_* [$cell getName]]} {
      set fanout [llength [input_loads [$driver getNet]]]
      if {$fanout == 1} {
        set at_input [latency_ps [$cell getName]/A]
        set shift [dict map {corner value} $at_load { expr {[dict get $at_input $corner] - $value} }]
        lappend earlier [list remove $cell $shift]
      }
    }
    dict lappend path_users [$cell getName] $region
    if {[string match core_clk_root* [$cell getName]]} break
    set load [input_of $cell]
    if {$load eq "NULL"} break
  }
  dict lappend path_users $region $region
  dict set steps $region [list $earlier 0]
}
proc step_cell {step} {
  lassign $step kind object
  return [expr {$kind eq "remove" ? [$object getName] : [[$object getInst] getName]}]
}
dict for {region entry} $steps {
  set own {}
  foreach step [lindex $entry 0] {
    set cell [step_cell $step]
    if {[llength [lsort -unique [dict get $path_users $cell]]] == 1} { lappend own $step }
  }
  dict set steps $region [list $own 0]
}

# The worst port-register offset, in ps, after the chosen steps: a region
# that takes k steps earlier moves by the sum of their shifts, one that adds
# k delay stages by k stages, and the mean moves with the registers.
proc shifts_of {chosen} {
  global steps stage_ps corners
  set result [dict create]
  dict for {region count} $chosen {
    set earlier [lindex [dict get $steps $region] 0]
    foreach corner $corners {
      set shift 0.0
      if {$count > 0} {
        set shift [expr {$count * [dict get $stage_ps $corner]}]
      } else {
        foreach step [lrange $earlier 0 [expr {-$count - 1}]] {
          set shift [expr {$shift + [dict get [lindex $step 2] $corner]}]
        }
      }
      dict set result $region $corner $shift
    }
  }
  return $result
}
# Returns the worst offset and the region and side (1 late, -1 early) of the
# register that has it.
proc worst_offset {chosen} {
  global port_offsets members sink_count corners
  set shifts [shifts_of $chosen]
  set worst 0.0
  set where ""
  set side 0
  foreach corner $corners {
    set moved 0.0
    dict for {region count} $chosen {
      set moved [expr {$moved + [dict get $members $region] * [dict get $shifts $region $corner]}]
    }
    set mean_shift [expr {$moved / $sink_count}]
    dict for {region offsets} $port_offsets {
      set shift [expr {[dict exists $shifts $region] ? [dict get $shifts $region $corner] : 0.0}]
      foreach value [dict get $offsets $corner] {
        set offset [expr {$value + $shift - $mean_shift}]
        if {abs($offset) > $worst} {
          set worst [expr {abs($offset)}]
          set where $region
          set side [expr {$offset > 0 ? 1 : -1}]
        }
      }
    }
  }
  return [list $worst $where $side]
}
dict for {region values} $setup_ps {
  set holds [expr {[dict exists $hold_ps $region] ? [dict get $hold_ps $region] : {}}]
  puts [format "tree_eco: %s: worst slack, setup %.1f ps captured and %.1f ps launched, hold %.1f ps captured and %.1f ps launched" $region \
    [expr {[dict exists $values capture] ? [dict get $values capture] : 1e9}] [expr {[dict exists $values launch] ? [dict get $values launch] : 1e9}] \
    [expr {[dict exists $holds capture] ? [dict get $holds capture] : 1e9}] [expr {[dict exists $holds launch] ? [dict get $holds launch] : 1e9}]]
}
set chosen [dict map {region step} $steps { expr 0 }]
lassign [worst_offset $chosen] worst region side
puts [format "tree_eco: port registers within %.1f ps of the mean before (window %.1f, aim %.1f)" $worst $window_ps $aim_ps]

# ---- 1b. Skew and insertion
# The skew and latest arrival at each corner after the chosen steps.
proc tree_figures {chosen} {
  global arrivals corners
  set shifts [shifts_of $chosen]
  set figures [dict create]
  foreach corner $corners {
    set low 1e9
    set high -1e9
    set latest -1e9
    dict for {region values} $arrivals {
      if {![dict exists $values $corner]} continue
      set shift [expr {[dict exists $shifts $region $corner] ? [dict get $shifts $region $corner] : 0.0}]
      lassign [dict get $values $corner] group_low group_high group_late
      set low [expr {min($low, $group_low + $shift)}]
      set high [expr {max($high, $group_high + $shift)}]
      set latest [expr {max($latest, $group_late + $shift)}]
    }
    dict set figures $corner [list [expr {$high - $low}] $latest]
  }
  return $figures
}
# What the moves minimise: the worse skew of the two corners, plus twice what
# the latest arrival at the slow corner stands over its aim, plus four times
# what the worst port register stands outside its aim. The port aim stands
# 10 ps inside its target. The insertion aim stands 30 ps inside: on route-12
# the moves expected a latest arrival of 337.2 ps at SS, and after the repair,
# the reroute and the swap stage sign-off's extraction gave 357.8 ps.
set insertion_aim_ps 320.0
proc tree_cost {chosen} {
  global insertion_aim_ps aim_ps
  set figures [tree_figures $chosen]
  set skew [tcl::mathfunc::max {*}[lmap {corner values} $figures { lindex $values 0 }]]
  set late [lindex [dict get $figures slow] 1]
  set port [lindex [worst_offset $chosen] 0]
  return [expr {$skew + 2.0 * max(0.0, $late - $insertion_aim_ps) + 4.0 * max(0.0, $port - $aim_ps)}]
}
proc figures_text {chosen} {
  join [lmap {corner values} [tree_figures $chosen] {format "%s skew %.1f ps, latest %.1f ps" $corner {*}$values}] {, }
}
# A group's worst setup slack at the slow corner over paths to or from
# registers of other groups, in ps: a shift of the whole group leaves its
# paths inside the group as they are. The worst 40 paths (3 an endpoint) are
# read; where all of them stay inside the group, the 40th slack bounds the
# rest.
proc cross_setup_ps {region side} {
  global block group_of time_unit_ps
  set pins {}
  dict for {name group} $group_of {
    if {$group ne $region} continue
    if {$side eq "capture"} {
      foreach pin [get_pins -quiet $name/D] { lappend pins $pin }
    } else {
      foreach pin [get_pins -quiet $name/CLK] { lappend pins $pin }
    }
  }
  if {![llength $pins]} { return 1e9 }
  set direction [expr {$side eq "capture" ? "-to" : "-from"}]
  set paths [find_timing_paths $direction $pins -path_delay max -corner slow -group_path_count 40 -endpoint_path_count 3]
  set bound 1e9
  set last 1e9
  foreach path $paths {
    set slack [expr {[get_property $path slack] * $time_unit_ps}]
    set last $slack
    set other [get_property $path [expr {$side eq "capture" ? "startpoint" : "endpoint"}]]
    set other_inst [get_full_name [get_cells -of_objects $other]]
    if {[dict exists $group_of $other_inst] && [dict get $group_of $other_inst] eq $region} continue
    set bound [expr {min($bound, $slack)}]
  }
  if {[llength $paths] >= 40} { set bound [expr {min($bound, $last)}] }
  return $bound
}
# A step earlier costs setup on the paths that the group captures from other
# groups, a step later on those that it launches into them; either may take
# at most that slack less 5 ps. Hold is left to the repair below: its slack
# per group comes mostly from paths inside the group, which the shift leaves
# as they are, and the stage keeps the earlier database if hold or setup ends
# worse than before.
set cross_slack [dict create]
proc cross_allows {chosen region} {
  global cross_slack
  set shift [dict get [shifts_of $chosen] $region slow]
  if {abs($shift) < 0.1} { return 1 }
  set side [expr {$shift < 0 ? "capture" : "launch"}]
  if {![dict exists $cross_slack $region $side]} {
    dict set cross_slack $region $side [cross_setup_ps $region $side]
    puts [format "tree_eco: %s: worst setup slack %s other groups %.1f ps" $region       [expr {$side eq "capture" ? "from" : "into"}] [dict get $cross_slack $region $side]]
  }
  return [expr {abs($shift) <= [dict get $cross_slack $region $side] - 5.0}]
}
# The moves: at each turn, the one step of one group that lowers the cost
# most, by 1 ps at least (2 ps for a repeater). On cts-14's routed database
# before its ECOs, the moves took out the delay stages in front of seven late
# groups, put one in front of two early ones, and expected the skew to fall
# from 101.0 to 63.0 ps at SS and the latest arrival from 366.3 to 341.3 ps.
set cost [tree_cost $chosen]
puts "tree_eco: before the tree moves: [figures_text $chosen]"
for {set move 0} {$move < 30} {incr move} {
  set best ""
  set best_cost $cost
  dict for {region count} $chosen {
    set options {}
    if {$count <= 0 && -$count < [llength [lindex [dict get $steps $region] 0]]} { lappend options [expr {$count - 1}] }
    if {$count > 0} { lappend options [expr {$count - 1}] }
    if {$count < 0 || ($count >= 0 && $count < 3)} { lappend options [expr {$count + 1}] }
    foreach option $options {
      set trial [dict replace $chosen $region $option]
      set trial_cost [tree_cost $trial]
      # A new repeater cuts into a routed trunk and must gain 2 ps.
      set gain 1.0
      if {$option < min(0, $count)} {
        set step [lindex [dict get $steps $region] 0 [expr {-$option - 1}]]
        if {[lindex $step 0] eq "repeater"} { set gain 2.0 }
      }
      if {$trial_cost > $best_cost - $gain} continue
      if {![cross_allows $trial $region]} continue
      set best $trial
      set best_cost $trial_cost
      set best_region $region
    }
  }
  if {$best eq ""} break
  puts [format "tree_eco: %s to step %d: %s" $best_region [dict get $best $best_region] [figures_text $best]]
  set chosen $best
  set cost $best_cost
}
puts "tree_eco: after the tree moves (expected): [figures_text $chosen]"
puts [format "tree_eco: port registers within %.1f ps of the mean expected after all moves" [lindex [worst_offset $chosen] 0]]
if {[info exists ::env(TREE_ECO_PLAN_ONLY)] && $::env(TREE_ECO_PLAN_ONLY) eq "1"} {
  puts "tree_eco: TREE_ECO_PLAN_ONLY set: the stage stops after its plan and writes no database"
  exit 0
}

# apply
set delay_master [$db findMaster BUFx4_ASAP7_75t_SL]
set repeater_master [$db findMaster BUFx16f_ASAP7_75t_SL]
set added_cells 0
proc new_buffer {master name feed load_iterms x y} {
  global block
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach iterm $load_iterms {
    $iterm disconnect
    $iterm connect $net
  }
  [$inst findITerm A] connect $feed
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}
dict for {region count} $chosen {
  if {$count == 0} continue
  set buffer [$block findInst $region]
  if {$count > 0} {
    for {set k 0} {$k < $count} {incr k} {
      set input [$buffer findITerm A]
      lassign [$buffer getLocation] x y
      new_buffer $delay_master ${region}_eco_delay_$k [$input getNet] [list $input] $x [expr {$y - 2 * $dbu}]
      incr added_cells
    }
    puts "tree_eco: $region: $count delay stages in front"
    continue
  }
  foreach step [lrange [lindex [dict get $steps $region] 0] 0 [expr {-$count - 1}]] {
    lassign $step kind object shift
    if {$kind eq "remove"} {
      set feed [[$object findITerm A] getNet]
      set output [[$object findITerm Y] getNet]
      set name [$object getName]
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
          $iterm connect $feed
        }
      }
      odb::dbInst_destroy $object
      odb::dbNet_destroy $output
      puts "tree_eco: $region: delay stage $name taken out"
    } else {
      set driver [driver_of $object]
      lassign [[$driver getInst] getLocation] x0 y0
      lassign [[$object getInst] getLocation] x1 y1
      set name ${region}_eco_repeater_$added_cells
      new_buffer $repeater_master $name [$object getNet] [list $object] [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]
      incr added_cells
      puts "tree_eco: $region: repeater $name in front of [[$object getInst] getName]"
    }
  }
}

# ---- 1c. Clock pins over the slew limit
# Sign-off holds every register clock pin to 60 ps of slew at TT. On cts-14's
# routed database one register of port 1's output pointer, placed 80 um from
# the other three registers of its leaf, read 66.6 ps at SS and 62.9 ps at
# TT: the slew comes from the leaf's wire, so it hardly changes with the
# corner, and the next pins read 60.6 ps at SS and 56.3 ps at TT. The
# registers of a leaf net over 62 ps at the slow corner get a BUFx8 of their
# own beside them, on the leaf net.
set slew_limit_ps 62.0
set far_pins [dict create]
foreach pin [dict keys $sink_pins] {
  set slew [get_property $pin slew_max_rise]
  if {![string is double -strict $slew]} continue
  set slew [expr {$slew * $time_unit_ps}]
  if {$slew <= $slew_limit_ps} continue
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} continue
  set net [$iterm getNet]
  if {$net eq "NULL" || [driver_of $iterm] eq ""} continue
  puts [format "tree_eco: clock pin %s at %.1f ps of slew on %s" [get_full_name $pin] $slew [$net getName]]
  dict lappend far_pins [$net getName] $iterm
}
set far_master [$db findMaster BUFx8_ASAP7_75t_SL]
dict for {net_name iterms} $far_pins {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set net [$block findNet $net_name]
  set name "[[[driver_of [lindex $iterms 0]] getInst] getName]_eco_far_$added_cells"
  new_buffer $far_master $name $net $iterms [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] + 2 * $dbu}] \
    [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  incr added_cells
  puts "tree_eco: $name drives [llength $iterms] clock pins of $net_name"
}
