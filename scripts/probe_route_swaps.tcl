# Probe of the router on a routed database: does an ECO route of one short net
# end clean, with or without a list of flavour swaps made first? Not a flow
# stage; run probe-1 and probe-2 (runs/close_stage.rst) ran this script.
#
#   BUILD_DIR   build folder holding the database named by PROBE_DB
#   PROBE_DB    routed database (default 5_3_swap.odb)
#   PROBE_SWAPS optional file of swaps, one "cell old_master new_master" a
#               line as the closing ECO logs them; made before the route
# The rest of the environment is that of the flow's stages (FLOW_DIR,
# PLATFORM_DIR, PROJECT_ROOT and the library lists, as the Makefile's
# STAGE_ENV sets them). The router's violations go to probe_drc.rpt.
set eco_prefix probe
set eco_tag probe
set eco_input 5_3_swap.odb
if {[info exists ::env(PROBE_DB)] && $::env(PROBE_DB) ne ""} { set eco_input $::env(PROBE_DB) }
source $::env(FLOW_DIR)/eco_open.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# the first routed 2-pin net with both cells west of x = 60 um, between
# y = 120 and 200 um, far from the egress rows
set chosen ""
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} continue
  if {[$net getWire] eq "NULL"} continue
  set ok 1
  foreach it [$net getITerms] {
    lassign [[$it getInst] getLocation] x y
    if {$x > 60 * $dbu || $y < 120 * $dbu || $y > 200 * $dbu} { set ok 0 }
  }
  if {$ok} { set chosen $net; break }
}
if {$chosen eq ""} { error "probe: no net found" }
puts "probe: net [$chosen getName] loses its wire"
global_route -start_incremental
if {[info exists ::env(PROBE_SWAPS)] && $::env(PROBE_SWAPS) ne ""} {
  set db [ord::get_db]
  set handle [open $::env(PROBE_SWAPS)]
  set count 0
  foreach line [split [string trim [read $handle]] \n] {
    # split, not list parsing: the names carry backslash escapes
    lassign [split $line " "] name old new
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "probe: $name not found" }
    if {![$inst swapMaster [$db findMaster $new]]} { error "probe: swap of $name to $new failed" }
    incr count
  }
  close $handle
  puts "probe: $count swaps"
}
odb::dbWire_destroy [$chosen getWire]
global_route -end_incremental
proc note {reason} { puts "probe: router: $reason" }
set violations [route_changed_again probe_drc.rpt note]
puts "probe: $violations routing violations"
