# osu_switch functional mode (ps, fF)

# clocks
create_clock -name core_clk -period 1111 [get_ports core_clk]
create_clock -name tod_clk -period 6400 [get_ports tod_clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Scan is off in functional mode, so the scan flops capture D and the reset
# synchronizers drive the functional resets.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# core_clk: framer ingress
set core_outside [at_mean_arrival core_clk]
set ingress [get_ports {in_valid in_sof in_data[*]}]
set_input_delay {*}$core_outside -max 450 $ingress
set_input_delay {*}$core_outside -min 0 $ingress

# core_clk: egress ports
set egress_ready [get_ports {out0_ready out1_ready out2_ready out3_ready}]
set_input_delay {*}$core_outside -max 550 $egress_ready
set_input_delay {*}$core_outside -min 0 $egress_ready
set egress [get_ports {out0_* out1_* out2_* out3_*} -filter "direction == output"]
set_output_delay {*}$core_outside -max 550 $egress
set_output_delay {*}$core_outside -min 0 $egress

# core_clk: scan ports, quiet in this mode
# A chain can start in any of the three clocks, so each scan_in is timed
# against the clock of the flop that it reaches, read from the netlist as in
# the shift constraints. A port that reaches no clocked flop, before the
# chains are stitched or while the tree is being built, is given core_clk.
set scan_outside [dict create core_clk $core_outside pclk [at_mean_arrival pclk] tod_clk [at_mean_arrival tod_clk]]
foreach port [get_ports scan_in[*]] {
  set clock core_clk
  foreach pin [get_fanout -from $port -flat -endpoints_only] {
    set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "name == CLK"]
    if {$clock_pin eq ""} continue
    set clocks [get_property $clock_pin clocks]
    if {[llength $clocks]} {
      set clock [get_name [lindex $clocks 0]]
    }
  }
  set_input_delay {*}[dict get $scan_outside $clock] -max 3000 $port
  set_input_delay {*}[dict get $scan_outside $clock] -min 0 $port
}
# scan_en is held at 0 here, so no flop captures its SI pin. The setup check
# at the functional period goes, and the hold check keeps the chain's first
# SI pin constrained.
set_false_path -setup -from [get_ports scan_in[*]]
set_output_delay {*}$core_outside -max 3000 [get_ports scan_out[*]]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out[*]]
# The last flop of each chain drives its scan_out in every mode, but the tester
# reads scan_out only in shift, so it keeps no setup check here.
set_false_path -setup -to [get_ports scan_out[*]]

# pclk: APB
set apb_outside [at_mean_arrival pclk]
set apb_inputs [get_ports apb_* -filter "direction == input"]
set apb_outputs [get_ports apb_* -filter "direction == output"]
set_input_delay {*}$apb_outside -max 4500 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4500 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# tod_clk: time of day
set tod_outside [at_mean_arrival tod_clk]
set_input_delay {*}$tod_outside -max 2900 [get_ports tod_gray[*]]
set_input_delay {*}$tod_outside -min 0 [get_ports tod_gray[*]]

# resets
set_input_delay {*}$core_outside -max 0 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
set_input_delay {*}$apb_outside -max 0 [get_ports presetn]
set_input_delay {*}$apb_outside -min 0 [get_ports presetn]
set_input_delay {*}$tod_outside -max 0 [get_ports tod_rst_n]
set_input_delay {*}$tod_outside -min 0 [get_ports tod_rst_n]

# The reset pins assert asynchronously and are released through a reset
# synchronizer in every domain that sees them, so they keep only a bound on
# their wire to the synchronizers' clear pins and no removal check.
set_max_delay 1111 -ignore_clock_latency -from [get_ports {core_rst_n presetn tod_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n presetn tod_rst_n}]

# crossings
# The APB request toggle, address and write data cross into core_clk through
# a two-flop synchronizer on the toggle while the data is held stable. Bound
# the crossing to one core_clk period and drop its hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks core_clk]

# The completion toggle, read data and core status cross back into pclk the
# same way, so they get the same bound.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pclk]

# The Gray time of day crosses bit by bit into two-flop synchronizers. One
# core_clk period keeps the skew between bits below one Gray step.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks tod_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks tod_clk] -to [get_clocks core_clk]
