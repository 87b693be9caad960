# Power grid: M1/M2 rails, M5 to M7 straps, M8/M9 straps for the bumps

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.512 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 8.4 -pitch 20.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 8.4 -pitch 20.0 -offset 5.0

# buffer grid
# The six buffer macros draw most of the block's power, so the vertical layers
# are denser over them: an M7 pair in each column's pin channel, west of the
# west column and east of the mirrored east column, and M9 straps between the
# regular ones. Horizontal M8 crosses every region alike.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set channels {}
set buffer_x0 1e9
set buffer_x1 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    lappend channels [expr {[$inst getOrient] eq "MY" ? $x1 + 7.0 : $x0 - 7.0}]
    set buffer_x0 [expr {min($buffer_x0, $x0)}]
    set buffer_x1 [expr {max($buffer_x1, $x1)}]
  }
}
foreach channel [lsort -real -unique $channels] {
  set offset [expr {floor(($channel - $core_x - 7.4) / 10.8) * 10.8 + 7.4}]
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.512 -pitch 10.8 -offset $offset -number_of_straps 1
}
set first [expr {round(($buffer_x0 - $core_x - 10.0) / 20.0) * 20.0 + 10.0}]
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 8.4 -pitch 20.0 \
  -offset $first -number_of_straps [expr {int(($buffer_x1 - $core_x - $first) / 20.0) + 1}]

# The stock via arrays between M6 and M7, and between M8 and M9, break the
# deck's cut spacing, so both connections get a wider cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macros
# Every macro stands upright, so its horizontal M4 supply stripes are crossed
# by vertical M5 straps of its own grid, which meet the core's M6 above. The
# core grid leaves the macros and their halos to these grids.
# The halo is 1.9 um above and below a macro, inside the rows' 2 um keep-out:
# a rail's M2-M5 via reaches 0.023 um past the rail, and at 2.0 um the VDD
# rail of the last row under the buffer's bank 1 (y 95.85) lay 0.022 um short
# of the halo's edge, so pdngen left it without a via over 75 um and the
# channel's cells dropped 7.98% (run route-3). At 1.9 um every rail of a row
# with cells lies at least 0.05 um clear of a halo edge (doc/floorplan.rst).
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MY MX R180} \
  -halo {2.0 1.9 2.0 1.9} -default
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
