# Closing ECO on the routed database of the threshold swap (5_3_swap.odb):
# the clock insertion and the hold and setup margins judged on a fresh
# extraction, mended, routed, and judged again on the next extraction.
#
# The swap stage judges its clock resizes and swaps on the extraction it read
# before them; the route of the resized cells' nets then moves the figures. In
# route-13 its insertion pull-in expected 343.3 ps at the latest register and
# the final database read 350.9 ps (target 350 ps), and hold at FF went from
# -2.6 ps to -8.7 ps on 109 egress scan inputs. So each pass here starts with
# an extraction of the database as it stands, and stops the stage when the
# figures meet their aims; otherwise it mends and routes, and the next pass
# reads what the route made:
# - Insertion, from the second pass on: while the latest register clock
#   arrival at SS stands over insertion_judge_ps, larger clock cells on that
#   register's clock path, one resize a turn, down to insertion_aim_ps
#   (pull_latest).
# - Hold: each endpoint under the hold margin at a corner has the cells of its
#   data path taken one flavour slower, from the endpoint back; an endpoint
#   that no swap mends gets a BUFx2_ASAP7_75t_R in front of it.
# - Setup: each endpoint under the setup margin at SS has the cells of its
#   data path taken one flavour faster.
# A change stays only if it improves what it is for and no corner's worst setup
# or hold slack falls below the smaller of its value before and the margin
# (keeps_figures). Only new and resized cells move in legalization, and only
# the nets whose pins changed are routed again. A pass whose route stops or
# ends with violations ends the stage with the database that the pass judged,
# which is routed clean (5_3_close.failed says why). After the last pass that
# changed anything, one more extraction judges the result.
#
# The first pass mends hold and setup alone, so that a later pass whose clock
# resizes do not route leaves a database with those margins met. No run of
# this stage has yet routed clean: on route-13's swap database the router
# stopped at 110, 112 and 78 violations (runs close-1 to close-3), with the
# pull-in and without it, largely at the same places (runs/close_stage.rst).
#
# The flavour and insertion procedures below are those of the swap stage
# (flow/eco_swap.tcl), which keeps its own copy inline.
set eco_prefix 5_3_close
set eco_tag close_eco
set eco_input 5_3_swap.odb
source $::env(FLOW_DIR)/eco_open.tcl
set db [ord::get_db]
set time_unit_ps [expr {[sta::time_ui_sta 1.0] * 1e12}]
set flavours {SL L R}

# The clock-tree target is an insertion of at most 350 ps at SS
# (doc/clocking.rst); a pass pulls in when the latest arrival stands over the
# judge figure, down to the aim.
set insertion_judge_ps 348.0
set insertion_aim_ps 345.0
set insertion_turns 12
set insertion_first_pass 2
set passes 2

# The same cell one flavour slower (step 1) or faster (step -1), or "".
proc flavour_master {inst step} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $name -> base flavour]} { return "" }
  set index [expr {[lsearch -exact $::flavours $flavour] + $step}]
  if {$index < 0 || $index >= [llength $::flavours]} { return "" }
  set master [$::db findMaster $base[lindex $::flavours $index]]
  return [expr {$master eq "NULL" ? "" : $master}]
}

# The slack in ps of the worst path of the given delay (min or max) at a
# corner to an endpoint pin.
proc endpoint_slack_ps {delay corner pin} {
  return [expr {[get_property [lindex [find_timing_paths -path_delay $delay -corner $corner -to $pin] 0] slack] * $::time_unit_ps}]
}

# Endpoints under the margin of the given delay (min: hold, max: setup) at the
# corners, each with its data path's cells from the endpoint back to the
# launching register (the endpoint's own cell, macros and the clock tree in
# front of the launching register stay). All paths are read before any swap:
# a swap updates the timing, and path objects found before it are no longer
# valid. Returns a list of {corner endpoint_pin endpoint cells}.
proc endpoints_under {delay corners margin_ps} {
  set work {}
  foreach corner $corners {
    set paths [find_timing_paths -path_delay $delay -corner $corner \
      -slack_max [expr {$margin_ps / $::time_unit_ps}] -group_path_count 1000 -endpoint_path_count 1]
    foreach path $paths {
      set endpoint_pin [get_property $path endpoint]
      set endpoint [get_full_name $endpoint_pin]
      set start_inst [sta::sta_to_db_inst [[get_property $path startpoint] instance]]
      set insts {}
      foreach point [lreverse [get_property $path points]] {
        set pin [get_property $point pin]
        if {[get_full_name $pin] eq $endpoint} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst eq "NULL" || $inst eq ""} continue
        if {![[$inst getMaster] isBlock] && [lsearch -exact $insts $inst] < 0} { lappend insts $inst }
        if {$inst eq $start_inst} break
      }
      lappend work [list $corner $endpoint_pin $endpoint $insts]
    }
  }
  return $work
}

# Flavour swaps on the data paths of work (from endpoints_under): step 1 for
# hold (slower), -1 for setup (faster). Returns the endpoints still under the
# margin as {corner endpoint}.
proc path_swaps {label delay step margin_ps work} {
  set swapped 0
  set left {}
  foreach item $work {
    lassign $item corner endpoint_pin endpoint insts
    set slack_ps [endpoint_slack_ps $delay $corner $endpoint_pin]
    set start_ps $slack_ps
    foreach inst $insts {
      while {$slack_ps < $margin_ps} {
        set master [flavour_master $inst $step]
        if {$master eq ""} break
        set before [worst_ps]
        set old [swap $inst $master]
        if {$old eq ""} break
        set new_ps [endpoint_slack_ps $delay $corner $endpoint_pin]
        if {$new_ps <= $slack_ps || ![keeps_figures $before]} {
          swap $inst $old
          break
        }
        puts [format "$::eco_tag: %s %s at %s: %s %s to %s, %.1f to %.1f ps" $label $endpoint $corner \
          [$inst getName] [$old getName] [$master getName] $slack_ps $new_ps]
        set slack_ps $new_ps
        incr swapped
        incr ::swaps_made
      }
      if {$slack_ps >= $margin_ps} break
    }
    if {$slack_ps < $margin_ps} {
      puts [format "$::eco_tag: %s still under the margin: %s at %s (%.1f ps, %.1f before)" $label $endpoint $corner $slack_ps $start_ps]
      lappend left [list $corner $endpoint]
    }
  }
  puts "$::eco_tag: $label: [llength $work] endpoints under $margin_ps ps, $swapped swaps"
  return $left
}

# A delay buffer, BUFx2_ASAP7_75t_R beside the endpoint and driving that pin
# alone, in front of each hold endpoint that no swap mends (in route-13 a scan
# input fed straight from its neighbour's output, whose slowest flavour was
# not enough). It stays only if the endpoint gains and keeps_figures holds.
proc hold_buffers {label hold_left} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inserted 0
  foreach item $hold_left {
    lassign $item corner endpoint
    # brackets in the name are escaped, or get_pins reads them as a pattern
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $endpoint]]
    if {[llength $pin] != 1} {
      puts "$::eco_tag: $label: $endpoint not found"
      continue
    }
    set slack_ps [endpoint_slack_ps min $corner $pin]
    if {$slack_ps >= $::hold_margin_ps} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    lassign [$inst getLocation] x y
    set before [worst_ps]
    incr ::hold_buffer_count
    set name hold_fix_5_3_close_$::hold_buffer_count
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name $name -net_name ${name}_net
    set name [[net_driver_inst $pin] getName]
    set new_ps [endpoint_slack_ps min $corner $pin]
    if {$new_ps <= $slack_ps || ![keeps_figures $before]} {
      remove_buffers [list $name]
      puts [format "$::eco_tag: %s: a buffer in front of %s would not serve (%.1f to %.1f ps at %s)" $label $endpoint $slack_ps $new_ps $corner]
      continue
    }
    puts [format "$::eco_tag: %s: %s inserted in front of %s, %.1f to %.1f ps at %s" $label $name $endpoint $slack_ps $new_ps $corner]
    incr inserted
  }
  return $inserted
}

# The late clock arrival in ps at the slow corner of a register clock pin, as
# scripts/check_targets.tcl reads insertion (rising edge of core_clk, late
# side, the SDC's derates included).
proc late_arrival_ps {pin} {
  set latest ""
  dict for {key seconds} [::clock_arrival::edges [lindex [$pin vertices] 0] rise max] {
    lassign $key clock corner edge
    if {$clock ne "core_clk" || $corner ne "slow" || $edge ne "rise"} continue
    set ps [expr {$seconds * 1e12}]
    if {$latest eq "" || $ps > $latest} { set latest $ps }
  }
  return $latest
}
# The register clock pin with the latest arrival and that arrival, {pin ps};
# the macros are scheduled groups of their own and are left out.
proc latest_register {} {
  sta::worst_slack_cmd max
  set worst ""
  set worst_ps -1e9
  foreach pin [sta::all_registers -clock_pins] {
    if {[string match fakeram* [[[$pin instance] cell] name]]} continue
    set late [late_arrival_ps $pin]
    if {$late ne "" && $late > $worst_ps} {
      set worst $pin
      set worst_ps $late
    }
  }
  return [list $worst $worst_ps]
}
# The cells of the clock path to a register clock pin, leaf first, up to the
# clock port.
proc clock_path_cells {pin} {
  set cells {}
  # the timer's name lacks the database's escapes: take the pin itself
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq ""} { set iterm "NULL" }
  for {set step 0} {$step < 60 && $iterm ne "NULL"} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL"} break
    set driver ""
    foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver $other } }
    if {$driver eq ""} break
    set cell [$driver getInst]
    lappend cells $cell
    set iterm "NULL"
    foreach name {A CLK} {
      set input [$cell findITerm $name]
      if {$input ne "NULL"} { set iterm $input; break }
    }
  }
  return $cells
}
# Larger clock cells on the latest register's path, one resize a turn, while
# that arrival stands over aim_ps at the slow corner: each turn tries the next
# three larger sizes of every cell on the path and keeps the one that lowers
# that register's arrival most, by 1 ps at least, while keeps_figures holds.
# Returns the number of cells resized; the caller legalizes and routes.
proc pull_latest {label aim_ps turns} {
  set resized 0
  for {set turn 0} {$turn < $turns} {incr turn} {
    lassign [latest_register] pin late
    if {$pin eq ""} {
      puts "$::eco_tag: $label: no register clock arrival found"
      return $resized
    }
    puts [format "$::eco_tag: %s: latest arrival %.1f ps at %s" $label $late [sta::get_full_name $pin]]
    if {$late <= $aim_ps} break
    set best ""
    set best_late [expr {$late - 1.0}]
    foreach cell [clock_path_cells $pin] {
      set tried {}
      foreach master [lrange [larger_masters $cell] 0 2] {
        set before [worst_ps]
        set old [swap $cell $master]
        if {$old eq ""} continue
        # keeps_figures updates the timing that the arrival is read from
        set keeps [keeps_figures $before]
        set trial [late_arrival_ps $pin]
        lappend tried [format "%s %.1f%s" [$master getName] $trial [expr {$keeps ? "" : " (figures)"}]]
        if {$trial ne "" && $trial < $best_late && $keeps} {
          set best [list $cell $old $master]
          set best_late $trial
        }
        swap $cell $old
      }
      puts "$::eco_tag: $label: [$cell getName] [[$cell getMaster] getName]: [join $tried {, }]"
    }
    if {$best eq ""} {
      puts "$::eco_tag: $label: no larger clock cell lowers the latest arrival by 1 ps"
      break
    }
    lassign $best cell old master
    swap $cell $master
    puts [format "$::eco_tag: %s: %s %s to %s, this register's arrival %.1f to %.1f ps" $label [$cell getName] \
      [$old getName] [$master getName] $late $best_late]
    incr resized
  }
  return $resized
}

# The master's name without its threshold flavour. The flavours of a cell
# share its LEF geometry, so a flavour swap moves no pin and keeps every wire:
# the cells and nets that a pass compares before and after its changes are
# compared by these names, and a flavour-swapped cell stays locked in
# legalization and keeps its nets' wires. Compared by the full names, as the
# other ECO stages do (legalize_new, destroy_changed), the first trial of this
# stage on route-13's swap database unlocked its 148 hold-swapped cells and
# routed 457 nets again, and the router stopped at 110 violations.
proc shape_name {name} {
  regsub {_ASAP7_75t_(SL|L|R)$} $name {_ASAP7_75t} name
  return $name
}
proc shape_masters {} {
  set shapes [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set shapes [$inst getName] [shape_name [[$inst getMaster] getName]]
  }
  return $shapes
}
proc shape_net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set entry {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend entry [$inst getName]/[[$iterm getMTerm] getName] {*}[$inst getLocation] [shape_name [[$inst getMaster] getName]]
    }
    dict set pins [$net getName] [lsort $entry]
  }
  return $pins
}
# Only new and resized cells move in legalization.
proc legalize_resized {shapes_before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $shapes_before $name] && [dict get $shapes_before $name] eq [shape_name [[$inst getMaster] getName]] \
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
# The nets whose pins changed shape or moved lose their detailed wires.
# Returns their number.
proc destroy_rewired {pins_before} {
  set pins_after [shape_net_pins]
  set changed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [dict get $pins_after $name]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr changed
  }
  return $changed
}

# A pass whose route stops or fails keeps the database that it judged.
proc keep_pass {reason} {
  keep_earlier "pass $::pass: $reason" 5_3_close.odb $::judged.odb 5_3_close.failed
}
set hold_buffer_count 0
set swaps_made 0
file delete -force $::env(BUILD_DIR)/5_3_close.failed
for {set pass 1} {1} {incr pass} {
  set judged 5_3_close_pass$pass
  extract $judged
  eco_report pass$pass
  lassign [latest_register] latest_pin latest_ps
  set hold_work [endpoints_under min $corners $hold_margin_ps]
  set setup_work [endpoints_under max slow $setup_margin_ps]
  puts [format "$::eco_tag: pass %d: latest arrival %.1f ps at %s; %d hold and %d setup endpoints under their margins" \
    $pass $latest_ps [sta::get_full_name $latest_pin] [llength $hold_work] [llength $setup_work]]
  if {$latest_ps <= $insertion_judge_ps && ![llength $hold_work] && ![llength $setup_work]} {
    puts "$::eco_tag: pass $pass: the figures meet their aims"
    break
  }
  if {$pass > $passes} {
    puts "$::eco_tag: pass $pass: $passes passes made, the figures above stand"
    break
  }
  set pins_before [shape_net_pins]
  set shapes_before [shape_masters]
  set swaps_before $swaps_made
  global_route -start_incremental
  set pulled 0
  if {$latest_ps > $insertion_judge_ps && $pass >= $insertion_first_pass} {
    set pulled [pull_latest "pass $pass insertion" $insertion_aim_ps $insertion_turns]
  }
  puts "$::eco_tag: pass $pass: insertion: $pulled clock cells resized"
  # the hold and setup endpoints again, after the clock resizes
  set hold_left [path_swaps "pass $pass hold" min 1 $hold_margin_ps [endpoints_under min $corners $hold_margin_ps]]
  set held [hold_buffers "pass $pass hold" $hold_left]
  puts "$::eco_tag: pass $pass: hold: $held delay buffers inserted"
  path_swaps "pass $pass setup" max -1 $setup_margin_ps [endpoints_under max slow $setup_margin_ps]
  if {$pulled + $held > 0} {
    legalize_resized $shapes_before
    set changed [destroy_rewired $pins_before]
    global_route -end_incremental -congestion_report_file $::env(BUILD_DIR)/5_3_close_congestion.rpt
    puts "$::eco_tag: pass $pass: $changed nets routed again"
    set violations [route_changed_again 5_3_close_drc.rpt keep_pass]
    puts "$::eco_tag: pass $pass: $violations routing violations"
    if {$violations > 0} {
      keep_pass "the router ended at $violations violations"
    }
  } else {
    global_route -end_incremental
    if {$swaps_made == $swaps_before && $pass >= $insertion_first_pass} {
      puts "$::eco_tag: pass $pass: nothing changed, the figures above stand"
      break
    }
  }
}

write_db $::env(BUILD_DIR)/5_3_close.odb
eco_report after
