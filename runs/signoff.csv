name,figure,value
osu_switch,bench_throughput_gbps,460.8
osu_switch,bench_two_port_throughput_gbps,460.8
osu_switch,cell_area_um2,15939.6
osu_switch,core_area_um2,90619
osu_switch,die_area_um2,91274.5
osu_switch,excepted_endpoints,266
osu_switch,exceptions,13
osu_switch,hold_slack_ns,-0.290516
osu_switch,max_delays_ns,1.111
osu_switch,period_ns,1.111
osu_switch,setup_slack_ns,-3.55306
osu_switch,synth_cells,93325
osu_switch,timed_endpoints,78835
osu_switch,wire_length_um,1.47844e+06
