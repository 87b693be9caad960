# Threshold-swap ECO on the routed database (5_3_eco.odb): the last hold and
# slew misses, mended without moving a cell or a wire where a swap serves; a
# slew pin that no swap mends gets a larger driver, the latest register's
# clock path gets larger clock cells while its arrival stands over the aim, and
# those cells' nets are routed again (the last section).
#
# The kit's cells come in three threshold flavours, _SL, _L and _R, fastest
# first. In its LEF the three flavours of a cell have the same size, pins and
# obstructions and differ only in the implant layer, so a swap keeps every
# route and the extraction of the database stays valid for it.
#
# - Hold: each endpoint under the hold margin at a corner has the cells of its
#   data path (the launching register included, the clock tree and the macros
#   not) taken one flavour slower, one cell at a time from the endpoint back,
#   until it meets the margin. In route-8 the post-route ECO left one such
#   endpoint, the write data into bank 2's lower macro, at -4.4 ps at FF, after
#   the ECO's second round had repaired it to +5 ps with hold buffers and its
#   route had moved it again.
# - Setup: each endpoint under the setup margin at SS has the cells of its
#   data path taken one flavour faster, in the same way.
# - Slew: the driver of each pin over the slew limit is taken one flavour
#   faster, then each load on its net one flavour slower, whose input
#   capacitance is smaller.
# A swap stays only if it improves what it is for and no corner's worst setup
# or hold slack falls below the smaller of its value before the swap and the
# margin; otherwise the cell goes back. Every swap kept is logged, and the
# stage ends with the figures after it.
set eco_prefix 5_3_swap
set eco_tag swap_eco
set eco_input 5_3_eco.odb
# make's ECO_DB names another routed database of the build folder
if {[info exists ::env(ECO_DB)] && $::env(ECO_DB) ne ""} {
  set eco_input $::env(ECO_DB)
}
source $::env(FLOW_DIR)/eco_open.tcl
set db [ord::get_db]

extract 5_3_swap_before
eco_report before

set time_unit_ps [expr {[sta::time_ui_sta 1.0] * 1e12}]
set flavours {SL L R}

# The same cell one flavour slower (step 1) or faster (step -1), or "".
proc flavour_master {inst step} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $name -> base flavour]} { return "" }
  set index [expr {[lsearch -exact $::flavours $flavour] + $step}]
  if {$index < 0 || $index >= [llength $::flavours]} { return "" }
  set master [$::db findMaster $base[lindex $::flavours $index]]
  return [expr {$master eq "NULL" ? "" : $master}]
}
# ---- Hold
set swapped 0
set endpoints 0
set unmet {}
# Each corner's endpoints and their data-path cells are read before any swap:
# a swap updates the timing, and the path objects found before it are no
# longer valid (the first run on eco-10's database aborted in the timer when
# it read the second endpoint's path after the first one's swaps).
set work {}
foreach corner $corners {
  set paths [find_timing_paths -path_delay min -corner $corner \
    -slack_max [expr {$hold_margin_ps / $time_unit_ps}] -group_path_count 1000 -endpoint_path_count 1]
  foreach path $paths {
    set endpoint_pin [get_property $path endpoint]
    set endpoint [get_full_name $endpoint_pin]
    set start_inst [sta::sta_to_db_inst [[get_property $path startpoint] instance]]
    # the data path's cells from the endpoint back to the launching register;
    # the endpoint's own cell (the capturing register or macro) stays, and so
    # do macros and the clock tree in front of the launching register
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
foreach item $work {
  lassign $item corner endpoint_pin endpoint insts
  incr endpoints
  # the slack now, after the swaps for the endpoints before it
  set slack_ps [expr {[get_property [lindex [find_timing_paths -path_delay min -corner $corner -to $endpoint_pin] 0] slack] * $time_unit_ps}]
  set start_ps $slack_ps
  foreach inst $insts {
    while {$slack_ps < $hold_margin_ps} {
      set master [flavour_master $inst 1]
      if {$master eq ""} break
      set before [worst_ps]
      set old [swap $inst $master]
      if {$old eq ""} break
      set new_ps [expr {[get_property [lindex [find_timing_paths -path_delay min -corner $corner -to $endpoint_pin] 0] slack] * $time_unit_ps}]
      if {$new_ps <= $slack_ps || ![keeps_figures $before]} {
        swap $inst $old
        break
      }
      puts [format "swap_eco: hold %s at %s: %s %s to %s, %.1f to %.1f ps" $endpoint $corner \
        [$inst getName] [$old getName] [$master getName] $slack_ps $new_ps]
      set slack_ps $new_ps
      incr swapped
    }
    if {$slack_ps >= $hold_margin_ps} break
  }
  if {$slack_ps < $hold_margin_ps} {
    lappend unmet [format "%s at %s (%.1f ps, %.1f before)" $endpoint $corner $slack_ps $start_ps]
  }
}
puts "swap_eco: hold: $endpoints endpoints under $hold_margin_ps ps, $swapped swaps"
foreach line $unmet {
  puts "swap_eco: hold still under the margin: $line"
}

# ---- Setup
# Each endpoint under the setup margin at SS has the cells of its data path
# (the launching register included, the clock tree and the macros not) taken
# one flavour faster, one cell at a time from the endpoint back, until it meets
# the margin, with the same rule for keeping a swap as for hold. In route-13
# the ECO's second round left setup at -2.2 ps at SS, and its third round
# repairs only slew and capacitance. A Tcl error here is logged and the stage
# goes on with the swaps made so far, each of which is whole.
proc setup_swaps {} {
  set swapped 0
  set work {}
  set paths [find_timing_paths -path_delay max -corner slow \
    -slack_max [expr {$::setup_margin_ps / $::time_unit_ps}] -group_path_count 200 -endpoint_path_count 1]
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
    lappend work [list $endpoint_pin $endpoint $insts]
  }
  set unmet {}
  foreach item $work {
    lassign $item endpoint_pin endpoint insts
    set slack_ps [expr {[get_property [lindex [find_timing_paths -path_delay max -corner slow -to $endpoint_pin] 0] slack] * $::time_unit_ps}]
    set start_ps $slack_ps
    foreach inst $insts {
      while {$slack_ps < $::setup_margin_ps} {
        set master [flavour_master $inst -1]
        if {$master eq ""} break
        set before [worst_ps]
        set old [swap $inst $master]
        if {$old eq ""} break
        set new_ps [expr {[get_property [lindex [find_timing_paths -path_delay max -corner slow -to $endpoint_pin] 0] slack] * $::time_unit_ps}]
        if {$new_ps <= $slack_ps || ![keeps_figures $before]} {
          swap $inst $old
          break
        }
        puts [format "swap_eco: setup %s at slow: %s %s to %s, %.1f to %.1f ps" $endpoint \
          [$inst getName] [$old getName] [$master getName] $slack_ps $new_ps]
        set slack_ps $new_ps
        incr swapped
      }
      if {$slack_ps >= $::setup_margin_ps} break
    }
    if {$slack_ps < $::setup_margin_ps} {
      lappend unmet [format "%s (%.1f ps, %.1f before)" $endpoint $slack_ps $start_ps]
    }
  }
  puts "swap_eco: setup: [llength $work] endpoints under $::setup_margin_ps ps at slow, $swapped swaps"
  foreach line $unmet {
    puts "swap_eco: setup still under the margin: $line"
  }
}
if {[catch {setup_swaps} message]} {
  puts "swap_eco: setup swaps stopped: $message"
}

# ---- Slew
set slew_limits [slew_violators 5_3_swap_slew.rpt]
set slew_swaps 0
dict for {name limit} $slew_limits {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} continue
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net]} continue
  set driver ""
  foreach driver_pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set driver [sta::sta_to_db_inst [$driver_pin instance]]
  }
  if {$driver eq "" || $driver eq "NULL" || [[$driver getMaster] isBlock]} continue
  # the driver one flavour faster; then, while the pin is still over, each
  # load on the net one flavour slower, for its smaller input capacitance
  # (pin B of NAND3x1 at SS: 1.253 fF _SL, 1.215 fF _L, 1.171 fF _R). In
  # tree-9 the one pin left over the limit, 0.15 ps over, had an _SL driver.
  set moves [list [list $driver -1]]
  foreach load_pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set load [sta::sta_to_db_inst [$load_pin instance]]
    if {$load ne "" && $load ne "NULL" && ![[$load getMaster] isBlock]} { lappend moves [list $load 1] }
  }
  foreach move $moves {
    lassign $move inst step
    while 1 {
      set slew [slew_of $pin]
      if {$slew <= $limit} break
      set master [flavour_master $inst $step]
      if {$master eq ""} break
      set before [worst_ps]
      set old [swap $inst $master]
      if {$old eq ""} break
      set new_slew [slew_of $pin]
      if {$new_slew >= $slew || ![keeps_figures $before]} {
        swap $inst $old
        break
      }
      puts [format "swap_eco: slew %s (limit %s): %s %s to %s, %.2f to %.2f" $name $limit [$inst getName] \
        [$old getName] [$master getName] $slew $new_slew]
      incr slew_swaps
    }
  }
}
puts "swap_eco: slew: [dict size $slew_limits] pins over the limit, $slew_swaps swaps"

# ---- Slew: a stronger driver, routed again
# A pin still over the limit after the swaps has a driver that no flavour
# mends: in run route-10, four pins up to 370 ps against 320 at SS, behind a
# BUFx2_SL wire buffer that drove 43 fF over 81 um, and the ECO's round 3,
# which buffers such nets anew, left 5,751 routing violations on its 425 nets
# in run round3-1. So each such driver becomes the next larger cell of the same
# function and flavour (BUFx2 to BUFx3, BUFx4 and on), the smallest that takes
# the pin under the limit while no corner's setup or hold falls below the
# smaller of its value before and the margin. Only the resized cells may move
# in legalization, and only their nets are routed again, together with those
# of the insertion resizes below. The database of the swaps above is kept if
# the router stops or ends with violations (5_3_swap_resize.failed says why).
set still_over [dict create]
dict for {name limit} $slew_limits {
  set pin [get_pins -quiet $name]
  if {[llength $pin] && [slew_of $pin] > $limit} { dict set still_over $name $limit }
}
file delete -force $::env(BUILD_DIR)/5_3_swap_resize.failed
write_db $::env(BUILD_DIR)/5_3_swap_flavours.odb
proc keep_flavours {reason} {
  keep_earlier "resize: $reason" 5_3_swap.odb 5_3_swap_flavours.odb 5_3_swap_resize.failed
}
set pins_before [net_pins]
set masters_before [masters]
global_route -start_incremental
# ---- Insertion: larger clock cells on the latest register's path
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
# Larger clock cells on the latest register's path, one resize at a time,
# while that arrival stands over aim_ps at the slow corner: each turn tries
# the next three larger sizes of every cell on the path and keeps the one that
# lowers that register's arrival most, by 1 ps at least, while no
# corner's setup or hold falls below the smaller of its value before and the
# margin. Route-12's latest register, an egress port 3 output register behind
# hub 11's long trunk and its clock gate (ICGx1 driving a BUFx16f), read
# 357.8 ps against the target of 350 ps. Returns the number of cells resized;
# the caller legalizes and routes.
proc pull_latest {label aim_ps {turns 8}} {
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

# The clock-tree target is an insertion of at most 350 ps at SS (doc/clocking.rst).
# Route-12's tree moves expected 337.2 ps, and its final database read 357.8 ps
# on an egress port 3 output register; the aim stands 8 ps inside the target
# for the route of the resized cells' nets. A turn took about 28 s on
# route-12's final database, where eight turns took the latest arrival from
# 357.8 to 353.3 ps, most of them leaf buffers from BUFx8 to BUFx12f.
set pulled [pull_latest insertion 342.0 60]
puts "swap_eco: insertion: $pulled clock cells resized"
set resized 0
if {[dict size $still_over]} {
  set resized [resize_drivers resize $still_over 0]
  puts "swap_eco: resize: [dict size $still_over] pins over the limit after the swaps, $resized drivers resized"
}
if {$resized + $pulled > 0} {
  legalize_new $masters_before
  set changed [destroy_changed $pins_before]
  global_route -end_incremental -congestion_report_file $::env(BUILD_DIR)/5_3_swap_congestion.rpt
  puts "swap_eco: resize: $changed nets routed again"
  set violations [route_changed_again 5_3_swap_drc.rpt keep_flavours]
  puts "swap_eco: resize: $violations routing violations"
  if {$violations > 0} {
    keep_flavours "the router ended at $violations violations"
  }
} else {
  global_route -end_incremental
}

write_db $::env(BUILD_DIR)/5_3_swap.odb
eco_report after
