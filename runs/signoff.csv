name,figure,value
osu_switch,bench_throughput_gbps,460.8
osu_switch,bench_two_port_throughput_gbps,460.8
osu_switch,cell_area_um2,16173.4
osu_switch,core_area_um2,97080.4
osu_switch,die_area_um2,97758.8
osu_switch,excepted_endpoints,385
osu_switch,exceptions,18
osu_switch,hold_slack_ns,0.002989
osu_switch,max_delays_ns,1.111
osu_switch,period_ns,1.111
osu_switch,power_mw,141.291
osu_switch,setup_slack_ns,0.022685
osu_switch,synth_cells,94502
osu_switch,timed_endpoints,84200
osu_switch,wire_length_um,1.35756e+06
