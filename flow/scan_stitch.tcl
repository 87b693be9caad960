# Scan chains stitched by location after global placement
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set port_buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# The clock port behind a register, through buffers, inverters and clock gates.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    set ports [$net getBTerms]
    if {[llength $ports]} { return [[lindex $ports 0] getName] }
    set driver [net_driver $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  error "scan_stitch: no clock port behind [[$iterm getInst] getName]"
}

# A synchronizer's second stage is the flop whose D its first stage drives,
# directly or through one inverter.
proc second_stage {inst} {
  foreach load [[[$inst findITerm QN] getNet] getITerms] {
    set other [$load getInst]
    set pin [[$load getMTerm] getName]
    if {$other ne $inst && $pin eq "D" && [string match SDFH* [[$other getMaster] getName]]} {
      return $other
    }
    if {[string match INV* [[$other getMaster] getName]] && $pin eq "A"} {
      foreach next [[[$other findITerm Y] getNet] getITerms] {
        if {[[$next getMTerm] getName] eq "D" && [string match SDFH* [[[$next getInst] getMaster] getName]]} {
          return [$next getInst]
        }
      }
    }
  }
  error "scan_stitch: no second stage behind [$inst getName]"
}

# flops by clock domain
set domains [dict create]
set followers [dict create]
set seconds [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  dict lappend domains [clock_port [$inst findITerm CLK]] $inst
  if {[regexp {\.stage1(\\?\[\d+\\?\])?\$} [$inst getName]]} {
    set second [second_stage $inst]
    dict set followers $inst $second
    dict set seconds $second 1
  }
}
dict for {domain insts} $domains {
  puts "scan_stitch: $domain [llength $insts] flops"
}
puts "scan_stitch: [dict size $followers] synchronizer first stages"

# Order: tod_clk and pclk first, then core_clk, each in vertical stripes of
# 10 um walked up and down in turn. A second stage rides right behind its
# first stage, so a first stage never feeds a flop outside its synchronizer.
set order {}
foreach domain {tod_clk pclk core_clk} {
  set keyed {}
  foreach inst [dict get $domains $domain] {
    if {[dict exists $seconds $inst]} continue
    lassign [$inst getLocation] x y
    set stripe [expr {int($x / (10.0 * $dbu))}]
    lappend keyed [list $stripe [expr {$stripe % 2 ? -$y : $y}] $inst]
  }
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    set inst [lindex $entry 2]
    lappend order [list $domain $inst]
    if {[dict exists $followers $inst]} {
      lappend order [list $domain [dict get $followers $inst]]
    }
  }
}
if {[llength $order] != [llength [concat {*}[dict values $domains]]]} {
  error "scan_stitch: [llength $order] flops ordered of [llength [concat {*}[dict values $domains]]]"
}
set flop_domain [dict create]
foreach entry $order {
  dict set flop_domain [lindex $entry 1] [lindex $entry 0]
}

# A chain's last flop also drives its scan_out port, so it must start no
# crossing: it is neither stage of a synchronizer, and no flop of another
# domain lies in its output's fan-out cone up to the next registers. A cone
# larger than 4,000 cells counts as crossing.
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

# Chains of equal length. Where a chain would end on a flop that starts a
# crossing, the nearest flop before it of the same domain that starts none is
# moved to the end.
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set end [expr {round(double($chain + 1) * [llength $order] / $chain_count) - 1}]
  if {[dict exists $followers [lindex $order $end 1]]} { incr end }
  set members [lrange $order $start $end]
  lassign [lindex $members end] end_domain end_inst
  if {[starts_crossing $end_inst $end_domain]} {
    set moved ""
    for {set index [expr {[llength $members] - 2}]} {$index >= 0} {incr index -1} {
      lassign [lindex $members $index] domain inst
      if {$domain ne $end_domain} break
      if {![starts_crossing $inst $domain]} {
        set moved $index
        break
      }
    }
    if {$moved eq ""} {
      error "scan_stitch: chain $chain ends on [$end_inst getName], which starts a crossing, and no flop of $end_domain before it starts none"
    }
    puts "scan_stitch: chain $chain would end on [$end_inst getName]; [[lindex $members $moved 1] getName] moved to its end"
    set members [concat [lreplace $members $moved $moved] [list [lindex $members $moved]]]
  }
  lappend chains $members
  set start [expr {$end + 1}]
}

# stitching
# Each SI leaves its own QN for the previous flop's QN. A DLLx1 lockup latch,
# clocked by the previous flop's clock, sits wherever the domain changes.
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set previous_net [$scan_in getNet]
  if {$previous_net eq "NULL"} {
    set previous_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous_net
  }
  foreach iterm [$previous_net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set previous_net [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  set previous_domain ""
  set previous_inst ""
  foreach entry [lindex $chains $chain] {
    lassign $entry domain inst
    if {$previous_domain ne "" && $domain ne $previous_domain} {
      set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$lockups"]
      set lockup_net [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
      [$lockup findITerm D] connect $previous_net
      [$lockup findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      [$lockup findITerm Q] connect $lockup_net
      $lockup setLocation {*}[$previous_inst getLocation]
      $lockup setPlacementStatus PLACED
      set previous_net $lockup_net
      incr lockups
    }
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous_net
    set previous_net [[$inst findITerm QN] getNet]
    set previous_domain $domain
    set previous_inst $inst
  }

  # The RTL ties scan_out low. The tie cell goes, and a port buffer beside the
  # chain's last flop drives the port.
  set out_net [$scan_out getNet]
  set driver [net_driver $out_net]
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $previous_net
  } else {
    set tie_net $out_net
    $scan_out disconnect
    set out_net [odb::dbNet_create $block "scan_out_${chain}_port"]
    $scan_out connect $out_net
    set buffer [odb::dbInst_create $block $port_buffer_master "scan_out_${chain}_buffer"]
    [$buffer findITerm A] connect $previous_net
    [$buffer findITerm Y] connect $out_net
    $buffer setLocation {*}[$previous_inst getLocation]
    $buffer setPlacementStatus PLACED
  }
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    foreach iterm [$tie_net getITerms] {
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    if {[llength [$tie_net getITerms]] == 0} { odb::dbNet_destroy $tie_net }
  }
}
puts "scan_stitch: $chain_count chains of [lsort -integer -unique [lmap chain $chains {llength $chain}]] flops, $lockups lockup latches"
