# Procedures of the post-route ECO stages (flow/eco.tcl, flow/eco_swap.tcl).
# A stage sets ::eco_prefix, the first part of its report and log names, and
# ::eco_tag, the first word of its messages.

proc eco_report {label} {
  foreach corner $::corners {
    puts [format "$::eco_tag: %s, %s: setup %.1f ps, hold %.1f ps" $label $corner \
      [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(BUILD_DIR)/${::eco_prefix}_electrical_$label.rpt
  set file [open $::env(BUILD_DIR)/${::eco_prefix}_electrical_$label.rpt]
  set violators [regexp -all -line {VIOLATED} [read $file]]
  close $file
  puts "$::eco_tag: $label, $violators electrical violations"
  return $violators
}

# Extraction runs in a session of its own on the database written here, so
# that this session keeps the router's patch shapes, which extract_parasitics
# drops (route-4 lost 183,281 that way and failed sign-off's routing and DRC).
proc extract {name} {
  write_db $::env(BUILD_DIR)/$name.odb
  set ::env(EXTRACT_DB) $::env(BUILD_DIR)/$name.odb
  set ::env(EXTRACT_SPEF) $::env(BUILD_DIR)/$name.spef
  file delete -force $::env(BUILD_DIR)/$name.spef
  if {[catch {exec [info nameofexecutable] -exit -no_init $::env(FLOW_DIR)/extract.tcl \
    > $::env(BUILD_DIR)/${::eco_prefix}_extract_$name.log 2>@1} message] || ![file exists $::env(BUILD_DIR)/$name.spef]} {
    error "$::eco_tag: extraction of $name failed: $message (${::eco_prefix}_extract_$name.log)"
  }
  foreach corner $::corners {
    sta::redirect_string_begin
    read_spef -corner $corner $::env(BUILD_DIR)/$name.spef
    set log [sta::redirect_string_end]
    puts -nonewline $log
    # A net that the SPEF names but the timer cannot find keeps no parasitics,
    # and the repair would work on a wrong view.
    if {[regexp {STA-1652|not found} $log]} {
      error "$::eco_tag: $name.spef: nets not annotated at $corner"
    }
  }
  # The port budgets count from the mean clock arrival, which the SDC takes
  # from the timer when it is read: read it again on the new parasitics.
  read_constraints $::env(PROJECT_ROOT)/constraints/osu_switch_flow.sdc
}
# Each net's pins and their places, to find the nets that a repair touches.
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set entry {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend entry [$inst getName]/[[$iterm getMTerm] getName] {*}[$inst getLocation] [[$inst getMaster] getName]
    }
    dict set pins [$net getName] [lsort $entry]
  }
  return $pins
}
proc masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Only new and resized cells move in legalization. Without the lock, route-3's
# ECO moved their neighbours too, and the router met 39,613 violations in its
# first pass over the 11,024 nets it had to route again.
proc legalize_new {masters_before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName] \
      && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# The nets whose pins changed or moved lose their detailed wires. Returns
# their number.
proc destroy_changed {pins_before} {
  set pins_after [net_pins]
  set changed 0
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [dict get $pins_after $name]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr changed
  }
  return $changed
}


# Ends the stage with an earlier database as its result: says why in the log
# and in the failed file, copies the kept database over the output, and exits.
proc keep_earlier {reason output kept failed} {
  puts "$::eco_tag: FAILED, $reason; $output is $kept"
  set handle [open $::env(BUILD_DIR)/$failed w]
  puts $handle $reason
  close $handle
  file copy -force $::env(BUILD_DIR)/$kept $::env(BUILD_DIR)/$output
  # The copy keeps the earlier database's date, older than the stage's stamp,
  # and the next make ran the stage again (the views after run tree-4).
  file mtime $::env(BUILD_DIR)/$output [clock seconds]
  exit 0
}

# Routes the nets without wire; a router that stops or ends with violations
# calls fallback with the reason. Returns the number of violations.
proc route_changed {drc_report fallback} {
  if {[catch {detailed_route -output_drc $::env(BUILD_DIR)/$drc_report -droute_end_iter $::end_iteration -verbose 1} message]} {
    $fallback "detailed route stopped: $message"
  }
  set violations [detailed_route_num_drvs]
  puts "$::eco_tag: $violations routing violations"
  if {$violations > 0} {
    $fallback "the router ended at $violations violations"
  }
  return $violations
}

# Routes the nets without wire, as route_changed, but a router that stops on
# DRT-1231 (a pin without an access point) does not end the round: the net of
# each pin that it names loses its wire too, and the router runs again, up to
# three more times. The first full trial of the tree ECO, on cts-14's routed
# database, stopped so on the scan-enable pin of an egress landing register
# that it had not touched, and went on at the second attempt. Returns the
# number of violations; the caller judges them.
proc route_changed_again {drc_report fallback} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $::env(BUILD_DIR)/$drc_report -droute_end_iter $::end_iteration -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} break
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {![string match *DRT-1231* $message] || ![llength $pins] || $attempt >= 4} {
      $fallback "detailed route stopped: $message"
    }
    foreach {line pin} $pins {
      set split [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
      if {$inst eq "NULL"} { $fallback "detailed route stopped on $pin, which is not in the database" }
      set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
      set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
      if {$net eq "NULL"} { $fallback "detailed route stopped on $pin, which has no net" }
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
      puts "$::eco_tag: route attempt $attempt stopped on DRT-1231 at $pin; [$net getName] loses its wire"
    }
  }
  return [detailed_route_num_drvs]
}

# Slew and capacitance, then hold to the margin with at most buffer_percent
# hold buffers, then setup. A hold repair that stops at its buffer cap
# (RSZ-0060) is logged and the setup repair still runs. A setup repair that
# stops is logged too: in run tree-2 it stopped on RSZ-0074 (no tree from the
# global routes for a net it wanted to buffer), and the stage's checks after
# routing judge what it left.
proc repair_all {hold_margin buffer_percent label} {
  repair_design
  if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $buffer_percent -max_utilization 75} message]} {
    puts "$::eco_tag: $label: hold repair stopped: $message"
  }
  if {[catch {repair_timing -setup -setup_margin 0 -repair_tns 100 -max_utilization 75} message]} {
    puts "$::eco_tag: $label: setup repair stopped: $message"
  }
}

# Margins of the timing figures that a swap or a resize must keep, in ps
set setup_margin_ps 5.0
set hold_margin_ps 2.0

proc worst_ps {} {
  set unit [expr {[sta::time_ui_sta 1.0] * 1e12}]
  set figures {}
  foreach corner $::corners {
    lappend figures [expr {[worst_slack -corner $corner -max] * $unit}] \
      [expr {[worst_slack -corner $corner -min] * $unit}]
  }
  return $figures
}
# True when no corner's setup or hold falls below the smaller of its value in
# before and the margin.
proc keeps_figures {before} {
  foreach {setup hold} [worst_ps] {setup_before hold_before} $before {
    if {$setup < min($setup_before, $::setup_margin_ps) - 1e-3} { return 0 }
    if {$hold < min($hold_before, $::hold_margin_ps) - 1e-3} { return 0 }
  }
  return 1
}
proc swap {inst master} {
  set old [$inst getMaster]
  if {![$inst swapMaster $master]} { return "" }
  return $old
}

# a pin's worst slew over corners and edges, in the report's unit
proc slew_of {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}
# The pins over the slew limit and their limits, from the timer's report
proc slew_violators {report} {
  report_check_types -max_slew -violators > $::env(BUILD_DIR)/$report
  set file [open $::env(BUILD_DIR)/$report]
  set limits [dict create]
  foreach line [split [read $file] \n] {
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} {
      dict set limits $pin $limit
    }
  }
  close $file
  return $limits
}
# The driving cell of a pin's net, or "" for a port or a macro
proc net_driver_inst {pin} {
  set driver ""
  foreach driver_pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
    set driver [sta::sta_to_db_inst [$driver_pin instance]]
  }
  if {$driver eq "NULL" || ($driver ne "" && [[$driver getMaster] isBlock])} { return "" }
  return $driver
}

# The next larger cells of inst's function and flavour, smallest drive first;
# x1p and xp cells are in the flow's don't-use list.
proc larger_masters {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^([A-Z0-9]+)x([0-9]+)(f?)_ASAP7_75t_(SL|L|R)$} $name -> function drive fast flavour]} { return {} }
  set found {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp "^${function}x(\[0-9\]+)(f?)_ASAP7_75t_${flavour}\$" [$master getName] -> other other_fast]} {
        if {$other > $drive || ($other == $drive && $other_fast eq "f" && $fast eq "")} {
          lappend found [list [expr {$other * 2 + ($other_fast eq "f")}] $master]
        }
      }
    }
  }
  set masters {}
  foreach entry [lsort -integer -index 0 $found] { lappend masters [lindex $entry 1] }
  return $masters
}

# A buffer halfway between driver and pin, driving the pin alone, for a pin
# whose slew comes from the wire: in route-12, wire3747/A read 382 ps behind a
# BUFx6f whose routed net had 43.6 fF of wire for 130 um between its pins, and
# even BUFx24 left 350 ps. The buffer stays only if no corner's setup or hold
# falls below the smaller of its value before and the margin. Returns 1 if it
# stays.
set split_count 0
proc split_net {label name driver} {
  set block [ord::get_db_block]
  set split [string last / $name]
  set load [$block findInst [string range $name 0 [expr {$split - 1}]]]
  if {$load eq "NULL"} { return 0 }
  set dbu [$block getDbUnitsPerMicron]
  lassign [$driver getLocation] driver_x driver_y
  lassign [$load getLocation] load_x load_y
  set x [expr {($driver_x + $load_x) / 2.0 / $dbu}]
  set y [expr {($driver_y + $load_y) / 2.0 / $dbu}]
  set pin [get_pins -quiet $name]
  set before [worst_ps]
  # insert_buffer without names of its own crashed in the naming of the new cell (OpenROAD 26Q2).
  incr ::split_count
  set buffer_name slew_split_${::eco_prefix}_$::split_count
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_SL -load_pins $pin -location [list $x $y] \
    -buffer_name $buffer_name -net_name ${buffer_name}_net
  # the name given is made unique with a suffix
  set buffer_name [[net_driver_inst $pin] getName]
  if {![keeps_figures $before]} {
    remove_buffers [list $buffer_name]
    puts "$::eco_tag: $label: a buffer in front of $name would cost timing; none inserted"
    return 0
  }
  puts [format "$::eco_tag: $label: %s inserted at (%.1f, %.1f) um in front of %s, %.2f" $buffer_name $x $y $name \
    [slew_of $pin]]
  return 1
}

# Each pin of limits (pin, limit) still over its limit gets its driver resized
# to the smallest next larger cell that takes the pin under the limit less
# margin percent, or else under the limit, while no corner's setup or hold
# falls below the smaller of its value before and the margin, or else a buffer
# in front of it (split_net). Returns the number of drivers resized and buffers
# inserted; the caller legalizes and routes.
proc resize_drivers {label limits margin} {
  set resized 0
  dict for {name limit} $limits {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} continue
    set driver [net_driver_inst $pin]
    if {$driver eq ""} continue
    set slew [slew_of $pin]
    if {$slew <= $limit} continue
    set kept ""
    set tried {}
    foreach target [list [expr {$limit * (1.0 - $margin / 100.0)}] $limit] {
      foreach master [larger_masters $driver] {
        set before [worst_ps]
        set old [swap $driver $master]
        if {$old eq ""} {
          lappend tried "[$master getName] not swapped"
          continue
        }
        set new_slew [slew_of $pin]
        set keeps [keeps_figures $before]
        if {$new_slew <= $target && $keeps} {
          set kept [list $old $master $new_slew]
          break
        }
        lappend tried [format "%s %.2f%s" [$master getName] $new_slew [expr {$keeps ? "" : " (figures)"}]]
        swap $driver $old
      }
      if {$kept ne ""} break
    }
    # In route-12's round 3 every pin was refused with no reason printed, although a session on round 2's
    # database took the flop pins under the limit with the next size, so each try is logged.
    if {$kept eq ""} {
      puts [format "$::eco_tag: $label: no larger driver takes %s under %s (%s %.2f; tried %s)" $name $limit \
        [[$driver getMaster] getName] $slew [join [lrange $tried 0 5] ", "]]
      incr resized [split_net $label $name $driver]
      continue
    }
    lassign $kept old master new_slew
    puts [format "$::eco_tag: $label: resize for slew %s (limit %s): %s %s to %s, %.2f to %.2f" $name $limit \
      [$driver getName] [$old getName] [$master getName] $slew $new_slew]
    incr resized
  }
  return $resized
}

# Slew and capacitance once more, on the extraction of the routed database,
# with a margin, and only the nets that this touches routed again. In run
# route-10 round 2's repair (on round 1's extraction) left 8 slew misses once
# its own nets were routed, up to 370 ps against 320 on a wire buffer
# (BUFx2_SL) that drove 43 fF over 81 um, which no threshold swap can mend.
# The margin leaves room for the difference between the global router's
# estimate of a new net and its extraction. A pin that repair_design leaves
# over the limit gets a larger driver here (resize_drivers), so that its route
# runs in the session that routed the block: in run route-11 repair_design left
# wire11537/A at 376 ps with its net unchanged, and the threshold swap's resize
# of its driver, routed in a session of its own read from the file, stopped
# twice on DRT-1231 and ended at 18 violations. fallback names the procedure
# that ends the stage with the earlier database when the router does not end
# clean.
proc repair_electrical {label margin prefix fallback} {
  set block [ord::get_db_block]
  set pins_before [net_pins]
  set insts_before [llength [$block getInsts]]
  set masters_before [masters]
  global_route -start_incremental
  repair_design -slew_margin $margin -cap_margin $margin
  set left [slew_violators ${prefix}_slew.rpt]
  puts "$::eco_tag: $label: [dict size $left] pins over the slew limit after repair_design"
  if {[dict size $left]} {
    puts "$::eco_tag: $label: [resize_drivers $label $left $margin] drivers resized"
  }
  legalize_new $masters_before
  set changed [destroy_changed $pins_before]
  global_route -end_incremental -congestion_report_file $::env(BUILD_DIR)/${prefix}_congestion.rpt
  puts "$::eco_tag: $label: [expr {[llength [$block getInsts]] - $insts_before}] instances added, $changed nets changed and routed again"
  if {$changed > 0} {
    set violations [route_changed_again ${prefix}_drc.rpt $fallback]
    puts "$::eco_tag: $label: $violations routing violations"
    if {$violations > 0} {
      $fallback "the router ended at $violations violations"
    }
  }
}
