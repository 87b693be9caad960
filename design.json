{
  "top": "osu_switch",
  "files": [
    "rtl/wrappers/sync_2ff.sv",
    "rtl/wrappers/reset_sync.sv",
    "rtl/wrappers/clock_gate.sv",
    "rtl/wrappers/sram_256x256.sv",
    "rtl/wrappers/sram_2048x39.sv",
    "rtl/wrappers/sram_256x32.sv",
    "rtl/slot_timer.sv",
    "rtl/apb_bridge.sv",
    "rtl/register_file.sv",
    "rtl/tod_sync.sv",
    "rtl/ingress_capture.sv",
    "rtl/block_locator.sv",
    "rtl/byte_rotator.sv",
    "rtl/header_unit.sv",
    "rtl/bank_aligner.sv",
    "rtl/ingress_pipeline.sv",
    "rtl/slot_allocator.sv",
    "rtl/port_rings.sv",
    "rtl/context_window.sv",
    "rtl/queue_manager.sv",
    "rtl/block_buffer.sv",
    "rtl/word_fifo.sv",
    "rtl/egress_fetch.sv",
    "rtl/egress_port.sv",
    "rtl/egress_switch.sv",
    "rtl/osu_switch.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "tod_clk",
      "period_ns": 6.4,
      "target_ns": 6.4
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "tod_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "osu_switch_tb",
    "files": [
      "model/osu_switch_model_pkg.sv",
      "tb/osu_bench_if.sv",
      "tb/osu_bench_pkg.sv",
      "tb/osu_egress_checker.sv",
      "tb/osu_switch_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=two_ports",
      "+test=same_slot",
      "+test=apb_context",
      "+test=resets",
      "+test=stall",
      "+test=tod_reset",
      "+test=locator",
      "+test=port_change",
      "+test=port_turns",
      "+test=apb_back_to_back",
      "+test=apb_back_to_back +core_period_ns=5"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/osu_switch_model_pkg.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_2048x39",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/osu_switch_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
