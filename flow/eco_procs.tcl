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

# Slew and capacitance once more, on the extraction of the routed database,
# with a margin, and only the nets that this touches routed again. In run
# route-10 round 2's repair (on round 1's extraction) left 8 slew misses once
# its own nets were routed, up to 370 ps against 320 on a wire buffer
# (BUFx2_SL) that drove 43 fF over 81 um, which no threshold swap can mend.
# The margin leaves room for the difference between the global router's
# estimate of a new net and its extraction. fallback names the procedure that
# ends the stage with the earlier database when the router does not end clean.
proc repair_electrical {label margin prefix fallback} {
  set block [ord::get_db_block]
  set pins_before [net_pins]
  set insts_before [llength [$block getInsts]]
  set masters_before [masters]
  global_route -start_incremental
  repair_design -slew_margin $margin -cap_margin $margin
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
