# osu_switch scan shift mode (ps, fF)

# clocks
# The tester drives all three clock ports from one 100 MHz clock, so they rise
# together and the chain hops between domains are timed as synchronous paths.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name tod_clk -period 10000 [get_ports tod_clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# held ports
# The tester holds scan enable and test mode high through shift, so every
# flop takes SI and the reset synchronizers pass the reset ports through.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# The tester also holds every reset port released through shift. No reset
# edge happens in this mode, so the reset synchronizers' clear pins keep no
# removal or recovery check here. The functional mode times the release.
set_case_analysis 1 [get_ports {core_rst_n tod_rst_n presetn}]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have only a typical view, so they take a 10% derate where
# the kit's cells take 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_*]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# core_clk: test controls, framer ingress, egress and reset
set core_outside [at_mean_arrival core_clk]
set core_inputs [get_ports {scan_en test_mode in_valid in_sof in_data[*] out*_ready core_rst_n}]
set_input_delay {*}$core_outside -max 3000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set core_outputs [get_ports {out0_* out1_* out2_* out3_*} -filter "direction == output"]
set_output_delay {*}$core_outside -max 3000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# pclk: APB and its reset
set apb_outside [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_* presetn} -filter "direction == input"]
set apb_outputs [get_ports apb_* -filter "direction == output"]
set_input_delay {*}$apb_outside -max 3000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 3000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# tod_clk: time of day and its reset
set tod_outside [at_mean_arrival tod_clk]
set tod_inputs [get_ports {tod_gray[*] tod_rst_n}]
set_input_delay {*}$tod_outside -max 3000 $tod_inputs
set_input_delay {*}$tod_outside -min 0 $tod_inputs

# scan chains
# The stitch fills the chains domain by domain, so a chain can start or end in
# any of the three clocks. Each scan_in is timed against the clock of the flop
# that it reaches, and each scan_out against the clock of the flop that drives
# it, both read from the netlist. Before the chains are stitched a port
# reaches no flop and has no path, and it is then given core_clk.
set scan_outside [dict create core_clk $core_outside pclk $apb_outside tod_clk $tod_outside]

proc scan_clock {port pins} {
  set flops {}
  set names {}
  foreach pin $pins {
    set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "name == CLK"]
    if {$clock_pin eq ""} continue
    lappend flops [get_full_name $clock_pin]
    foreach clock [get_property $clock_pin clocks] {
      lappend names [get_name $clock]
    }
  }
  if {![llength $flops]} {
    return core_clk
  }
  set names [lsort -unique $names]
  if {[llength $names] != 1} {
    error "[get_full_name $port] meets the flops $flops with clocks {$names}"
  }
  return $names
}

foreach port [get_ports scan_in[*]] {
  set clock [scan_clock $port [get_fanout -from $port -flat -endpoints_only]]
  set_input_delay {*}[dict get $scan_outside $clock] -max 3000 $port
  set_input_delay {*}[dict get $scan_outside $clock] -min 0 $port
}

foreach port [get_ports scan_out[*]] {
  set clock [scan_clock $port [get_fanin -to $port -flat -startpoints_only]]
  set_output_delay {*}[dict get $scan_outside $clock] -max 3000 $port
  set_output_delay {*}[dict get $scan_outside $clock] -min 0 $port
}

# functional crossings
# With scan_en at 1 the flops below capture SI, so no functional crossing is
# captured in shift. Each crossing drops its hold check and keeps the setup
# check at the shift period as its bound. The lockup latches between domains
# end on SI pins, so they stay timed.

# Gray time of day into its synchronizers
set_false_path -hold -from [get_clocks tod_clk] -to [get_pins u_tod_sync/u_gray_sync.stage1*/D]

# APB request toggle, address, write flag and write data into core_clk
set_false_path -hold -from [get_clocks pclk] -to [get_pins {u_apb_bridge/u_request_sync.stage1*/D u_apb_bridge/register_address*/D u_apb_bridge/register_write*/D}]

# APB answer toggle, read data, error and init busy level into pclk
set_false_path -hold -from [get_clocks core_clk] -to [get_pins {u_apb_bridge/u_done_sync.stage1*/D u_apb_bridge/u_busy_sync.stage1*/D u_apb_bridge/answer_data*/D u_apb_bridge/answer_error*/D}]
