# Delays of the reset race harness at the slow corner (sta)
set lib_dir $::env(KIT_LIB_DIR)
foreach library {
    asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
    asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz
    asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
    asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz
    asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz
} {
    read_liberty $lib_dir/$library
}
read_verilog $::env(WORK)/reset_race_top.v
link_design reset_race_top
set_cmd_units -time ps

# The race starts at the clear pin of the synchronizer, so clear-to-output arcs are timed and presetn gets
# an input delay.
set sta_preset_clear_arcs_enabled 1

# clocks
create_clock -name core_clk -period 1111 [get_ports core_clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_groups -asynchronous -group core_clk -group pclk
set_input_delay 0 -clock core_clk [get_ports presetn]

write_sdf -no_timestamp -divider . -digits 1 $::env(WORK)/reset_race_top.sdf

# pclk_reset_seen_n to the two D pins that new_request drives
set seen [get_pins u_pclk_reset_to_core_stage*_reg/QN]
foreach flop {u_apb_bridge_register_request_reg u_apb_bridge_core_waiting_reg} {
    report_checks -through $seen -fall_to [get_pins $flop/D] -digits 1
    set path [find_timing_paths -through $seen -fall_to [get_pins $flop/D]]
    set arrival [get_property [lindex [get_property $path points] end] arrival]
    set start [get_full_name [get_property $path startpoint]]
    if {[string first / $start] >= 0} {
        set start "the clock edge at [file dirname $start]"
    }
    puts "ARRIVAL $flop/D [format %.1f $arrival] $start"
}
