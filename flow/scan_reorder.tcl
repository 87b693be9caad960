# Scan chains reordered along the clock tree's leaves
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reorder_start [clock milliseconds]
set chain_count 16

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# The clock port behind a register, through buffers, inverters and clock
# gates, as the stitching finds it. Known nets are cached, since every
# register walks the same tree.
set clock_ports [dict create]
proc clock_port {iterm} {
  global clock_ports
  set net [$iterm getNet]
  set walked {}
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    set name [$net getName]
    if {[dict exists $clock_ports $name]} {
      set port [dict get $clock_ports $name]
      foreach known $walked { dict set clock_ports $known $port }
      return $port
    }
    lappend walked $name
    set ports [$net getBTerms]
    if {[llength $ports]} {
      set port [[lindex $ports 0] getName]
      foreach known $walked { dict set clock_ports $known $port }
      return $port
    }
    set driver [net_driver $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  error "scan_reorder: no clock port behind [[$iterm getInst] getName]"
}

# A synchronizer's second stage is the flop whose D its first stage drives,
# directly or through one inverter. Repair and hold buffers on the way are
# looked through, since the stitching saw the netlist before they came.
proc second_stage {inst} {
  set nets [list [list [[$inst findITerm QN] getNet] 0]]
  for {set step 0} {$step < 16 && [llength $nets]} {incr step} {
    set next {}
    foreach entry $nets {
      lassign $entry net inverters
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set other [$load getInst]
        set master [[$other getMaster] getName]
        set pin [[$load getMTerm] getName]
        if {$other ne $inst && $pin eq "D" && [string match SDFH* $master]} {
          return $other
        }
        if {[string match INV* $master] && $inverters == 0} {
          lappend next [list [[$other findITerm Y] getNet] 1]
        } elseif {[regexp {^(BUF|HB)} $master]} {
          lappend next [list [[$other findITerm Y] getNet] $inverters]
        }
      }
    }
    set nets $next
  }
  error "scan_reorder: no second stage behind [$inst getName]"
}

# Same rule as at stitching: a flop starts a crossing when it is either stage
# of a synchronizer or a flop of another domain lies in its output's fan-out
# cone up to the next registers. A cone larger than 4,000 cells counts as
# crossing.
proc starts_crossing {inst domain} {
  global flop_domain followers seconds
  if {[dict exists $followers $inst] || [dict exists $seconds $inst]} { return 1 }
  set nets [list [[$inst findITerm QN] getNet]]
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {$net eq "NULL"} continue
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set other [$load getInst]
      if {[dict exists $seen $other]} continue
      dict set seen $other 1
      if {[dict size $seen] > 4000} { return 1 }
      if {[dict exists $flop_domain $other]} {
        if {[dict get $flop_domain $other] ne $domain} { return 1 }
        continue
      }
      set master [$other getMaster]
      if {[$master isBlock] || [$master isSequential]} continue
      foreach output [$other getITerms] {
        if {[$output isOutputSignal]} { lappend nets [$output getNet] }
      }
    }
  }
  return 0
}

proc is_repeater {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} { return 0 }
  return [regexp {^(BUF|HB|INV)} [$master getName]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc leaf {inst} {
  set driver [net_driver [[$inst findITerm CLK] getNet]]
  if {$driver eq ""} { error "scan_reorder: no clock driver at [$inst getName]" }
  return [[$driver getInst] getName]
}

proc is_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

proc scan_input {inst} {
  expr {[is_flop $inst] ? [$inst findITerm SI] : [$inst findITerm D]}
}

proc scan_output {inst} {
  expr {[is_flop $inst] ? [$inst findITerm QN] : [$inst findITerm Q]}
}

# chain tracing
# A chain is walked from its scan_out port back to scan_in over SI pins and
# lockup D pins. The repeaters met on the way are placement, repair and hold
# buffers, except the one driven by scan_in, which is the port buffer and
# starts the chain. The result holds the start net, the start and end
# positions, the port buffer input at scan_out, the scan elements in shift
# order and the repeaters.
proc trace_chain {chain} {
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_driver [net_driver [$port getNet]]
  if {$port_driver eq "" || ![is_repeater [$port_driver getInst]]} {
    error "scan_reorder: scan_out\[$chain\] has no port buffer"
  }
  set tail_inst [$port_driver getInst]
  set tail [$tail_inst findITerm A]
  set net [$tail getNet]
  set elements {}
  set repeaters {}
  set inversions 0
  set visited [dict create]
  while {1} {
    if {$net eq "NULL"} { error "scan_reorder: chain $chain is open behind [[lindex [concat $elements [list $tail_inst]] end] getName]" }
    set ports [$net getBTerms]
    if {[llength $ports]} {
      if {[[lindex $ports 0] getName] ne "scan_in\[$chain\]"} {
        error "scan_reorder: chain $chain starts at [[lindex $ports 0] getName]"
      }
      break
    }
    set driver [net_driver $net]
    if {$driver eq ""} { error "scan_reorder: chain $chain: net [$net getName] has no driver" }
    set inst [$driver getInst]
    if {[dict exists $visited $inst]} { error "scan_reorder: chain $chain loops at [$inst getName]" }
    dict set visited $inst 1
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] || [string match DLL* $master]} {
      if {$inversions % 2} { error "scan_reorder: chain $chain inverts on the link into [$inst getName]" }
      lappend elements $inst
      set inversions 0
      set net [[scan_input $inst] getNet]
    } elseif {[is_repeater $inst]} {
      lappend repeaters [$inst getName]
      if {[string match INV* $master]} { incr inversions }
      set net [[$inst findITerm A] getNet]
    } else {
      error "scan_reorder: chain $chain passes [$inst getName] ($master), which is no scan element"
    }
  }
  set scan_in [lindex $ports 0]
  set start_net $net
  set box [[lindex [$scan_in getBPins] 0] getBBox]
  set start_point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[llength $repeaters]} {
    set port_buffer [[ord::get_db_block] findInst [lindex $repeaters end]]
    if {[[$port_buffer findITerm A] getNet] eq $net} {
      set repeaters [lrange $repeaters 0 end-1]
      set start_net [[$port_buffer findITerm Y] getNet]
      set start_point [centre $port_buffer]
    }
  }
  if {$inversions % 2} { error "scan_reorder: chain $chain inverts on the link from scan_in\[$chain\]" }
  return [dict create start_net $start_net start_point $start_point tail $tail tail_point [centre $tail_inst] \
    elements [lreverse $elements] repeaters $repeaters]
}

# Shift paths are the links between two flops of one segment. The wire is
# estimated as the distance between the cells that a link joins, port
# buffers included and repeaters on the way left out.
proc chain_figures {chains} {
  global flop_domain dbu
  set figures [dict create]
  set wire 0
  foreach chain $chains {
    set point [dict get $chain start_point]
    set previous ""
    foreach inst [dict get $chain elements] {
      set here [centre $inst]
      set wire [expr {$wire + [distance $point $here]}]
      set point $here
      if {[is_flop $inst] && $previous ne "" && [is_flop $previous]} {
        set domain [dict get $flop_domain $inst]
        dict update figures $domain counts {
          if {![info exists counts]} { set counts {0 0} }
          lset counts 0 [expr {[lindex $counts 0] + 1}]
          if {[leaf $inst] eq [leaf $previous]} { lset counts 1 [expr {[lindex $counts 1] + 1}] }
        }
      }
      set previous $inst
    }
    set wire [expr {$wire + [distance $point [dict get $chain tail_point]]}]
  }
  dict set figures wire [expr {$wire / double($dbu)}]
  return $figures
}

# flops by clock domain
set flop_domain [dict create]
set followers [dict create]
set seconds [dict create]
set scan_flops 0
foreach inst [$block getInsts] {
  if {![is_flop $inst]} continue
  dict set flop_domain $inst [clock_port [$inst findITerm CLK]]
  incr scan_flops
  if {[regexp {\.stage1(\\?\[\d+\\?\])?\$} [$inst getName]]} {
    set second [second_stage $inst]
    dict set followers $inst $second
    dict set seconds $second 1
  }
}

# chains as stitched
set old_chains {}
set traced 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set traced_chain [trace_chain $chain]
  lappend old_chains $traced_chain
  foreach inst [dict get $traced_chain elements] {
    if {[is_flop $inst]} { incr traced }
  }
}
if {$traced != $scan_flops} {
  error "scan_reorder: the chains hold $traced of $scan_flops scan flops"
}
set before [chain_figures $old_chains]

# Segments are the runs of flops between lockup latches. Each synchronizer
# first stage travels with its second stage as one unit.
proc split_segments {elements} {
  set segments {}
  set lockups {}
  set segment {}
  foreach inst $elements {
    if {[is_flop $inst]} {
      lappend segment $inst
    } else {
      lappend segments $segment
      lappend lockups $inst
      set segment {}
    }
  }
  lappend segments $segment
  return [list $segments $lockups]
}

proc segment_units {segment chain} {
  global followers
  set units {}
  for {set index 0} {$index < [llength $segment]} {incr index} {
    set inst [lindex $segment $index]
    if {[dict exists $followers $inst]} {
      set second [lindex $segment [expr {$index + 1}]]
      if {$second ne [dict get $followers $inst]} {
        error "scan_reorder: chain $chain: [$inst getName] is not followed by its second stage"
      }
      lappend units [list [list $inst $second] [leaf $inst] [centre $inst] [centre $second]]
      incr index
    } else {
      lappend units [list [list $inst] [leaf $inst] [centre $inst] [centre $inst]]
    }
  }
  return $units
}

# Units of one leaf are walked from the one nearest the current position,
# each time to the nearest one left.
proc walk_leaf {units members point} {
  set order {}
  while {[llength $members]} {
    set best 0
    set best_distance ""
    for {set k 0} {$k < [llength $members]} {incr k} {
      set d [distance $point [lindex $units [lindex $members $k] 2]]
      if {$best_distance eq "" || $d < $best_distance} {
        set best $k
        set best_distance $d
      }
    }
    set unit [lindex $members $best]
    lappend order $unit
    set point [lindex $units $unit 3]
    set members [lreplace $members $best $best]
  }
  return $order
}

# Segment order: the last unit is chosen first, on the leaf of the lockup
# latch that follows where it has one, else nearest the segment's end, and at
# the chain's end it must start no crossing. From the start, the leaf with
# the nearest unit is taken next and walked, until only the last unit's leaf
# is left, which is walked last and closed by that unit.
proc order_segment {units start end end_leaf chain_end domain chain} {
  set groups [dict create]
  for {set index 0} {$index < [llength $units]} {incr index} {
    dict lappend groups [lindex $units $index 1] $index
  }

  set candidates {}
  for {set index 0} {$index < [llength $units]} {incr index} {
    lappend candidates [list [expr {[lindex $units $index 1] ne $end_leaf}] [distance [lindex $units $index 3] $end] $index]
  }
  set final ""
  foreach candidate [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $candidates]]] {
    set index [lindex $candidate 2]
    if {!$chain_end || ![starts_crossing [lindex $units $index 0 end] $domain]} {
      set final $index
      break
    }
  }
  if {$final eq ""} {
    error "scan_reorder: chain $chain has no flop of $domain that may end it"
  }
  set final_leaf [lindex $units $final 1]
  set final_members [lsearch -all -inline -not -integer [dict get $groups $final_leaf] $final]
  dict unset groups $final_leaf

  set order {}
  set point $start
  while {[dict size $groups]} {
    set best_leaf ""
    set best_distance ""
    dict for {name members} $groups {
      foreach index $members {
        set d [distance $point [lindex $units $index 2]]
        if {$best_distance eq "" || $d < $best_distance} {
          set best_leaf $name
          set best_distance $d
        }
      }
    }
    set walked [walk_leaf $units [dict get $groups $best_leaf] $point]
    lappend order {*}$walked
    set point [lindex $units [lindex $walked end] 3]
    dict unset groups $best_leaf
  }
  lappend order {*}[walk_leaf $units $final_members $point] $final
  return [concat {*}[lmap index $order {lindex $units $index 0}]]
}

# new order
set new_chains {}
set chain 0
foreach old $old_chains {
  lassign [split_segments [dict get $old elements]] segments lockups
  set order {}
  set start [dict get $old start_point]
  foreach segment $segments lockup [concat $lockups [list ""]] {
    if {![llength $segment]} { error "scan_reorder: chain $chain has an empty segment" }
    set domain [dict get $flop_domain [lindex $segment 0]]
    foreach inst $segment {
      if {[dict get $flop_domain $inst] ne $domain} {
        error "scan_reorder: chain $chain mixes $domain and [dict get $flop_domain $inst] without a lockup latch"
      }
    }
    if {$lockup ne ""} {
      set end [centre $lockup]
      set end_leaf [leaf $lockup]
    } else {
      set end [dict get $old tail_point]
      set end_leaf ""
    }
    lappend order {*}[order_segment [segment_units $segment $chain] $start $end $end_leaf [expr {$lockup eq ""}] $domain $chain]
    if {$lockup ne ""} {
      lappend order $lockup
      set start $end
    }
  }
  lappend new_chains [dict replace $old elements $order]
  incr chain
}

# rewiring
# Each scan input goes straight onto the net of the element before it. The
# nets that it leaves are pruned afterwards: a repeater whose output no longer
# drives anything goes, with its net, and so on back towards the source, so
# a repair or hold buffer stays only where it still drives other loads.
set left_nets [dict create]
proc connect_scan_input {sink net} {
  global left_nets
  set old [$sink getNet]
  if {$old eq $net} return
  if {$old ne "NULL"} {
    dict set left_nets [$old getName] 1
    $sink disconnect
  }
  $sink connect $net
}
foreach chain $new_chains {
  set net [dict get $chain start_net]
  foreach inst [dict get $chain elements] {
    connect_scan_input [scan_input $inst] $net
    set net [[scan_output $inst] getNet]
  }
  connect_scan_input [dict get $chain tail] $net
}

set removed 0
foreach name [dict keys $left_nets] {
  while {1} {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} break
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads} break
    set driver [net_driver $net]
    if {$driver eq ""} {
      odb::dbNet_destroy $net
      break
    }
    set inst [$driver getInst]
    if {![is_repeater $inst]} break
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    if {$input eq "NULL"} break
    set name [$input getName]
  }
}

# checks
# The chains are traced again from the database and must match the order
# just planned, with the same flops in each segment, direct links, a safe
# last flop and every first stage right ahead of its second stage.
set failures {}
set after_chains {}
set kept 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {[catch {trace_chain $chain} traced_chain]} {
    lappend failures $traced_chain
    continue
  }
  lappend after_chains $traced_chain
  set old [lindex $old_chains $chain]
  set planned [dict get [lindex $new_chains $chain] elements]
  set elements [dict get $traced_chain elements]
  if {$elements ne $planned} {
    lappend failures "chain $chain: traced order differs from the planned one"
  }
  if {[llength [dict get $traced_chain repeaters]]} {
    lappend failures "chain $chain: [llength [dict get $traced_chain repeaters]] repeaters left on its links"
  }
  lassign [split_segments [dict get $old elements]] old_segments old_lockups
  lassign [split_segments $elements] new_segments new_lockups
  if {$old_lockups ne $new_lockups} {
    lappend failures "chain $chain: lockup latches [join [lmap inst $old_lockups {$inst getName}]] before, [join [lmap inst $new_lockups {$inst getName}]] now"
  } else {
    foreach old_segment $old_segments new_segment $new_segments {
      if {[lsort $old_segment] ne [lsort $new_segment]} {
        lappend failures "chain $chain: a segment of [llength $old_segment] flops holds [llength $new_segment] flops, or other ones"
      }
    }
  }
  set last [lindex $elements end]
  if {![is_flop $last] || [starts_crossing $last [dict get $flop_domain $last]]} {
    lappend failures "chain $chain ends on [$last getName], which starts a crossing"
  }
  for {set index 0} {$index < [llength $elements]} {incr index} {
    set inst [lindex $elements $index]
    if {[dict exists $followers $inst] && [lindex $elements [expr {$index + 1}]] ne [dict get $followers $inst]} {
      lappend failures "chain $chain: [$inst getName] is not followed by its second stage"
    }
  }
  foreach name [dict get $old repeaters] {
    if {[$block findInst $name] ne "NULL"} { incr kept }
  }
}
foreach name [dict keys $left_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  if {!$loads && ![llength [$net getBTerms]]} {
    lappend failures "net $name drives nothing after the reorder"
  }
}
foreach failure [lrange $failures 0 19] {
  puts "scan_reorder: FAIL: $failure"
}
if {[llength $failures] > 20} {
  puts "scan_reorder: FAIL: [expr {[llength $failures] - 20}] more"
}
if {[llength $failures]} {
  error "scan_reorder: [llength $failures] failures"
}

# summary
set after [chain_figures $after_chains]
puts "scan_reorder: shift paths between flops on one clock leaf"
puts [format "scan_reorder: %-10s %6s %8s %8s" domain paths before after]
dict for {domain counts} $before {
  if {$domain eq "wire"} continue
  lassign $counts paths same
  set same_after [lindex [dict get $after $domain] 1]
  puts [format "scan_reorder: %-10s %6d %7.1f%% %7.1f%%" $domain $paths [expr {100.0 * $same / $paths}] [expr {100.0 * $same_after / $paths}]]
}
puts [format "scan_reorder: scan wire estimate %.0f um before, %.0f um after" [dict get $before wire] [dict get $after wire]]
puts "scan_reorder: $removed repeaters removed from the scan links, $kept kept for their other loads"
estimate_parasitics -placement
puts [format "scan_reorder: %.1f s" [expr {([clock milliseconds] - $reorder_start) / 1000.0}]]
