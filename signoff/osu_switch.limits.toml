# osu_switch: the specification's limits
kind = "block"
kit = "asap7"
cells = 100000                      # synthesized cells: the requirements estimate 50,000, synthesis gives about 93,000

[limits]
ir_drop_pct = 2.0                   # static drop on each rail

[routing]
top_layer = "M7"                    # M8 and M9 carry power only
top_supply_layer = "M9"

[power.macro_mw]                    # macro power for IR
fakeram7_256x256 = 9.0
fakeram7_2048x39 = 3.0
fakeram7_256x32 = 1.0

# clocks, functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111                   # 900 MHz
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "tod_clk"
modes = ["func"]
period_ns = 6.4                     # 156.25 MHz
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0                    # 100 MHz
uncertainty_ns = [0.010, 0.035]

# clocks, scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                    # 100 MHz shift on every clock port
uncertainty_ns = [0.010, 0.035]

# framer ingress
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.45]

# egress ready comes back across the same distance as the egress data
[[timing.port]]
name = "out*_ready"
modes = ["func"]
input_ns = [0.0, 0.55]

# egress outputs
[[timing.port]]
name = "out*"
modes = ["func"]
output_ns = [0.0, 0.55]

# APB3
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# time-of-day bus
[[timing.port]]
name = "tod_gray*"
modes = ["func"]
input_ns = [0.0, 2.9]

# scan ports in functional mode, where the SDC times them at all
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
optional = true

# every port in scan shift, as the tester drives it
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# every port, every mode
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# throughput from the workload run
[[goal]]
figure = "bench_throughput_gbps"
min = 460.0

# outline frozen with the RTL: a 349.488 x 279.720 um die, from 53% starting utilization
[[goal]]
figure = "die_area_um2"
min = 97700.0
max = 97760.0
