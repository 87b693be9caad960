# Port registers of core_clk and the region of the clock tree that clocks each.
# A port register is a flop that an input port reaches through logic alone, or
# that reaches an output port so. The scan, test-mode and reset ports are left
# out: the functional mode holds the first two, and the resets are asynchronous.
# Writes one line per core_clk register to PORT_LIST: name, side (in, out or
# both) and the first region buffer (core_clk_region_N) or gate hub
# (core_clk_hub_N) on its clock path, or "gated" behind a clock gate fed from
# a region's tree or a trunk, or "root" if none. Registers of the other
# clocks are counted and left out.
source $::env(FLOW_DIR)/setup.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

source $::env(FLOW_DIR)/ports.tcl
set side [port_register_sides $block]

set out [open $::env(PORT_LIST) w]
set kept 0
set other 0
dict for {name where} $side {
  set inst [$block findInst $name]
  set iterm [$inst findITerm CLK]
  set region ""
  set gated 0
  set clock ""
  for {set step 0} {$step < 60 && $iterm ne "NULL"} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL"} break
    set driver ""
    foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver $candidate } }
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] { set clock [$bterm getName] }
      break
    }
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} { set gated 1 }
    if {$region eq "" && [regexp {^core_clk_hub_\d+$} [$cell getName]]} { set region [$cell getName] }
    if {$region eq "" && [regexp {^core_clk_region_\d+$} [$cell getName]]} { set region [expr {$gated ? "gated" : [$cell getName]}] }
    set iterm [$cell findITerm A]
    if {$iterm eq "NULL"} { set iterm [$cell findITerm CLK] }
  }
  if {$clock ne "core_clk"} {
    incr other
    continue
  }
  if {$region eq ""} { set region [expr {$gated ? "gated" : "root"}] }
  puts $out "$name $where $region"
  incr kept
}
close $out
puts "port_registers: $kept core_clk port registers in $::env(PORT_LIST), $other of other clocks left out"
