# osu_switch scan shift mode (ps, fF)

# clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name tod_clk -period 10000 [get_ports tod_clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# The tester holds scan enable and test mode high through shift, so every
# flop takes SI and the reset pins reach the flops directly.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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

# core_clk: scan ports, framer ingress, egress and resets
set core_outside [at_mean_arrival core_clk]
set core_inputs [get_ports {scan_en test_mode scan_in[*] in_valid in_sof in_data[*] out*_ready core_rst_n}]
set_input_delay {*}$core_outside -max 3000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set core_outputs [get_ports {scan_out[*] out0_* out1_* out2_* out3_*} -filter "direction == output"]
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
