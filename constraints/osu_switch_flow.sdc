# osu_switch functional mode as the flow repairs it (ps, fF)
source [file join [file dirname [info script]] osu_switch_func.sdc]

# Sign-off holds scan_en at 0 in this mode. The flow leaves it free, so that
# repair_design buffers it and hold repair also covers the shift paths and
# their lockup latches. test_mode stays at 0, since it only bypasses the reset
# synchronizers.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core_outside -max 0 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]

# scan_en is static for a whole session and shift runs at a ninth of
# core_clk, so its paths need no setup repair at this period.
set_false_path -setup -from [get_ports scan_en]

# Only the lockup latch between the pclk and tod_clk parts of a chain joins
# these two clocks, and it is used in shift alone.
set_false_path -setup -from [get_clocks pclk] -to [get_clocks tod_clk]

# With scan_en free, every SI pin is the end of a shift path. Shift runs at
# 100 MHz, so these paths keep their hold check and drop the setup check at
# the functional period.
set_false_path -setup -to [get_pins -hierarchical */SI]
