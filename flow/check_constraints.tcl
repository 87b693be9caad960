# Constraints of one mode on a placed database: every name matches and every endpoint is constrained
source $::env(FLOW_DIR)/setup.tcl
read_db $::env(CHECK_DB)
read_constraints $::env(CHECK_SDC)

sta::redirect_string_begin
check_setup -verbose
set report [sta::redirect_string_end]

# With scan enable held at 1, OpenSTA passes no clock edge through the clock
# gates, so in shift mode their registers, the outputs they drive and the SI
# pins they shift into show as unconstrained here although sign-off times
# them. Those are counted apart in that mode; anything else fails.
proc gated_clock {instance} {
  set clock_pin [get_pins -quiet -of_objects $instance -filter "name == CLK"]
  if {$clock_pin eq ""} { return 0 }
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
  if {$driver eq ""} { return 0 }
  string match */GCLK [get_full_name $driver]
}

proc launching_register {net} {
  for {set step 0} {$step < 8 && $net ne ""} {incr step} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} { return "" }
    set instance [get_cells -of_objects $driver]
    if {[get_pins -quiet -of_objects $instance -filter "name == CLK"] ne ""} { return $instance }
    set net [get_nets -quiet -of_objects [get_pins -of_objects $instance -filter "direction == input"]]
  }
  return ""
}

proc clock_gate_register {endpoint} {
  if {[get_ports -quiet $endpoint] ne ""} {
    set launch [launching_register [get_nets -quiet $endpoint]]
    return [expr {$launch ne "" && [gated_clock $launch]}]
  }
  set instance [get_cells -of_objects [get_pins $endpoint]]
  if {[gated_clock $instance]} { return 1 }
  if {[string match */SI $endpoint]} {
    set launch [launching_register [get_nets -of_objects [get_pins $endpoint]]]
    return [expr {$launch ne "" && [gated_clock $launch]}]
  }
  return 0
}

set gated 0
set problems {}
foreach line [split $report "\n"] {
  if {$::env(CHECK_MODE) eq "shift" && [regexp {^  (\S+)$} $line -> endpoint] && [clock_gate_register $endpoint]} {
    incr gated
  } elseif {[string trim $line] ne "" && ![regexp {unconstrained endpoints} $line]} {
    lappend problems $line
  }
}
set listed [regexp {There are (\d+) unconstrained endpoints} $report -> unconstrained]
if {$listed && $unconstrained != $gated + [llength [lsearch -all -regexp $problems {^  \S+$}]]} {
  lappend problems "unconstrained endpoints: $unconstrained, of which $gated behind clock gates"
}
puts "check_constraints: $gated endpoints behind clock gates held open by scan enable"
foreach line [lrange $problems 0 20] {
  puts "check_constraints: $line"
}
if {[llength $problems]} {
  error "check_constraints: check_setup is not clean for $::env(CHECK_SDC)"
}
puts "check_constraints: clean for $::env(CHECK_SDC)"
