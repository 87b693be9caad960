# osu_switch sign-off configuration
include = "signoff/osu_switch.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/osu_switch_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/osu_switch_shift.sdc"]

# macros
[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeram7_256x32"

# the same bench at the deepest egress FIFO, to show line rate at both ends of the range
[[extra_bench]]
top = "osu_switch_tb"
files = ["model/osu_switch_model_pkg.sv", "tb/osu_bench_if.sv", "tb/osu_bench_pkg.sv", "tb/osu_egress_checker.sv", "tb/osu_switch_tb.sv"]
inc = ["tb"]
timescale = "1ns/1ps"
defines = ["OSU_EGRESS_FIFO_DEPTH=6"]
plusargs = ["+test=two_ports"]
