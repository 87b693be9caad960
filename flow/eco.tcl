# Post-route ECO in two rounds on extracted parasitics, and a third for slew
# and capacitance when the second leaves a miss. Round 1 moves the
# clock tree's regions and hubs on the extracted delays (flow/tree_moves.tcl),
# repairs slew, capacitance, hold and setup on the routed database and routes
# the whole block again along its guides; round 2 repairs what that reroute changed and
# routes only the nets that round 2 touches.
set eco_prefix 5_3_eco
set eco_tag eco
set eco_input 5_2_route.odb
source $::env(FLOW_DIR)/eco_open.tcl

extract 5_3_eco_before
eco_report before


# ---- Round 1: repair on the routed database, then the whole block rerouted
set pins_before [net_pins]
set insts_before [llength [$block getInsts]]
set masters_before [masters]

global_route -start_incremental

# The tree moves of doc/clocking.rst (Tree ECO after routing) on this
# extraction: region and hub steps towards the port window and the clock
# targets, and a buffer for each far clock pin. The reroute below routes their
# nets with the rest, and the repair sees the moved tree. Until commit
# 36552dc they ran as a stage of their own after this one, whose reroute of
# the whole block took as long again (on route-8's database, routing only its
# 1,537 changed nets stuck at 171 violations).
source $::env(FLOW_DIR)/ports.tcl
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set eco_tag tree_eco
source $::env(FLOW_DIR)/tree_moves.tcl
set eco_tag eco
puts "eco: round 1: $added_cells clock cells added by the tree moves"
# The buffer cap is 6% of the instances: at 3%, the ECO of route-4's first
# pass stopped (RSZ-0060) with hold still 13.5 ps short, margin included.
repair_all 5 6 "round 1"

# Every input port that switches drives a buffer and nothing else. A port
# whose net reaches another cell gets a buffer beside its pin in front of all
# its loads: scan_in[4] and scan_in[5] on route-3, and scan_in[5] on route-4's
# first pass, drove a scan flop's SI directly, since their chains were stitched
# to ports without a port buffer. It goes in after the repair, which may
# otherwise remove it again.
set port_buffers 0
set core [$block getCoreArea]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {$name in {core_clk pclk tod_clk}} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set direct 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} { set direct 1 }
  }
  if {!$direct} continue
  set base [string map {[ _ ] {}} $name]
  set buffer [odb::dbInst_create $block $buffer_master ${base}_eco_input]
  set buffered [odb::dbNet_create $block ${base}_eco_buffered]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [expr {max([$core xMin], min([$core xMax] - 1000, [$box xMin]))}] \
    [expr {max([$core yMin], min([$core yMax] - 1000, [$box yMin]))}]
  $buffer setPlacementStatus PLACED
  puts "eco: port buffer in front of $name"
  incr port_buffers
}
puts "eco: $port_buffers port buffers"

legalize_new $masters_before
set changed [destroy_changed $pins_before]
global_route -end_incremental -congestion_report_file $::env(BUILD_DIR)/5_3_eco_congestion.rpt

# Routing only the changed nets around the old wires did not converge: on
# route-3 the router's first pass stood at 1,130,626 violations a fifth of the
# way through, with 8,601 nets changed. So every signal and clock wire goes,
# the guides stay (those of the changed nets are new from the incremental
# global route), and the router routes the whole block again along them.
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: round 1: [expr {[llength [$block getInsts]] - $insts_before}] instances added, $changed nets changed, $destroyed nets routed again along their guides"

# A router that stops with an error leaves a partly routed database. On
# DRT-1231 (a pin without an access point, seen in ECOs of routed blocks) the
# named pins' nets lose their wires and the router runs again (up to four
# attempts, route_changed_again); on any other error, or a fourth DRT-1231,
# the stage passes the routed database through unrepaired, says so in its log
# and in 5_3_eco.failed, and the sign-off judges the design without the ECO.
proc keep_route {reason} {
  keep_earlier $reason 5_3_eco.odb 5_2_route.odb 5_3_eco.failed
}
file delete -force $::env(BUILD_DIR)/5_3_eco.failed
set violations [route_changed_again 5_3_eco_drc.rpt keep_route]
puts "eco: round 1: $violations routing violations"

# Round 1's database (written by the extraction) is the fallback of round 2.
extract 5_3_eco_round1
eco_report round1

# ---- Round 2: the reroute changed every wire, so slew, hold and setup are
# repaired again on its extraction, and only the nets that this touches are
# routed again around the others. Round 2's router must end clean; otherwise
# the stage keeps round 1's database and says so in 5_3_eco_round2.failed.
set pins_before [net_pins]
set insts_before [llength [$block getInsts]]
set masters_before [masters]
global_route -start_incremental
repair_all 5 2 "round 2"
legalize_new $masters_before
set changed [destroy_changed $pins_before]
global_route -end_incremental -congestion_report_file $::env(BUILD_DIR)/5_3_eco_round2_congestion.rpt
puts "eco: round 2: [expr {[llength [$block getInsts]] - $insts_before}] instances added, $changed nets changed and routed again"

proc keep_round1 {reason} {
  keep_earlier "round 2: $reason" 5_3_eco.odb 5_3_eco_round1.odb 5_3_eco_round2.failed
}
file delete -force $::env(BUILD_DIR)/5_3_eco_round2.failed
if {$changed > 0} {
  set violations [route_changed_again 5_3_eco_round2_drc.rpt keep_round1]
  puts "eco: round 2: $violations routing violations"
  if {$violations > 0} {
    keep_round1 "the router ended at $violations violations"
  }
}

# ---- Round 3: the pins that round 2's routing left over the slew or
# capacitance limit, repaired on round 2's extraction with a margin of 10%
# (repair_electrical in flow/eco_procs.tcl). The router must end clean;
# otherwise the stage keeps round 2's database and says so in
# 5_3_eco_round3.failed. Without a miss the round does nothing.
proc keep_round2 {reason} {
  keep_earlier "round 3: $reason" 5_3_eco.odb 5_3_eco_round2.odb 5_3_eco_round3.failed
}
file delete -force $::env(BUILD_DIR)/5_3_eco_round3.failed
extract 5_3_eco_round2
if {[eco_report round2] > 0} {
  repair_electrical "round 3" 10 5_3_eco_round3 keep_round2
}
check_antennas -report_file $::env(BUILD_DIR)/5_3_eco_antenna.rpt

write_db $::env(BUILD_DIR)/5_3_eco.odb
extract 5_3_eco_after
eco_report after
file delete -force $::env(BUILD_DIR)/5_3_eco_before.odb $::env(BUILD_DIR)/5_3_eco_after.odb
