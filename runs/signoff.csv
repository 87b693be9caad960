name,figure,value
osu_switch,bench_throughput_gbps,460.8
osu_switch,bench_two_port_throughput_gbps,460.8
osu_switch,cell_area_um2,16109.9
osu_switch,core_area_um2,97080.4
osu_switch,die_area_um2,97758.8
osu_switch,excepted_endpoints,385
osu_switch,exceptions,18
osu_switch,hold_slack_ns,-0.004379
osu_switch,max_delays_ns,1.111
osu_switch,period_ns,1.111
osu_switch,power_mw,141.248
osu_switch,setup_slack_ns,0.023698
osu_switch,synth_cells,94502
osu_switch,timed_endpoints,84200
osu_switch,wire_length_um,1.35704e+06
