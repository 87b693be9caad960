# osu_switch sign-off configuration
include = ["signoff/osu_switch.limits.toml", "signoff/bumps.toml"]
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

# two stalled ports at their reset caps, at the deepest egress FIFO
[[extra_bench]]
top = "osu_switch_tb"
files = ["model/osu_switch_model_pkg.sv", "tb/osu_bench_if.sv", "tb/osu_bench_pkg.sv", "tb/osu_egress_checker.sv", "tb/osu_switch_tb.sv"]
inc = ["tb"]
timescale = "1ns/1ps"
defines = ["OSU_EGRESS_FIFO_DEPTH=6"]
plusargs = ["+test=two_stalled"]

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after global placement; the RTL ties scan_out low and leaves scan_in unread"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request_toggle"]
reason = "APB request toggle, flips once per access"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.request_write", "u_apb_bridge.request_word", "u_apb_bridge.request_write_data"]
reason = "loaded at the edge that flips the request toggle and held until the next access"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.done_toggle"]
reason = "APB completion toggle, flips once per answered access"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.response_data", "u_apb_bridge.response_error"]
reason = "loaded at the edge that flips the completion toggle and held until the next answered access"

[[crossing]]
scheme = "synchroniser"
from = ["u_queue_manager.init_busy"]
reason = "a level that changes once for each core reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_tod_sync.gray_captured"]
reason = "Gray count, one bit changes per tod_clk cycle; the core side holds its value around ToD resets"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "presetn", "tod_rst_n"]
modes = ["func"]
reason = "each raw reset feeds only two-stage reset synchronizers, in its own domain and in the other side of the APB handshake"

# netlist structure
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "registers are word-aligned, so the byte-offset bits are ignored; the bridge captures a transfer on apb_psel in its setup phase and holds it until it answers, so apb_penable adds nothing it needs"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a scan chain passes from one clock domain to the next; transparent only in shift"
