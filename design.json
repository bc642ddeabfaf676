{
  "top": "ember_cp",
  "files": [
    "rtl/ember_cp_pkg.sv",
    "rtl/macros/fakeram_256x128.sv",
    "rtl/macros/fakeram_256x64.sv",
    "rtl/macros/fakeram7_256x32.sv",
    "rtl/macros/fakeregfile_128x64.sv",
    "rtl/macros/fakeregfile_32x46.sv",
    "rtl/ember_ram_256x128.sv",
    "rtl/ember_ram_256x64.sv",
    "rtl/ember_ram_256x32.sv",
    "rtl/ember_regfile_128x64.sv",
    "rtl/ember_regfile_32x46.sv",
    "rtl/ember_reset_sync.sv",
    "rtl/ember_round_robin.sv",
    "rtl/ember_pick_arbiter.sv",
    "rtl/ember_skid_buffer.sv",
    "rtl/ember_intake.sv",
    "rtl/ember_ring_cache.sv",
    "rtl/ember_picker.sv",
    "rtl/ember_parser.sv",
    "rtl/ember_dispatch.sv",
    "rtl/ember_fence.sv",
    "rtl/ember_completion.sv",
    "rtl/ember_tracker.sv",
    "rtl/ember_signal_cache.sv",
    "rtl/ember_regs.sv",
    "rtl/ember_core_port.sv",
    "rtl/ember_cp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ctrl_clk",
      "period_ns": 2.222,
      "target_ns": 2.222
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctrl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ember_cp_tb",
    "files": [
      "model/ember_ref_pkg.sv",
      "tb/ember_cp_env.sv",
      "tb/ember_cp_bench.sv",
      "tb/ember_cp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=release_order",
      "+test=credits",
      "+test=barrier",
      "+test=signal_cache",
      "+test=resets",
      "+test=errors",
      "+test=invalid_header",
      "+test=read_index_wrap",
      "+test=axi",
      "+test=backpressure",
      "+test=wrap"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ember_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_128x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "mk/flow.mk",
    "sdc": [
      "constraints/ember_cp.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_packet",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "HSA Platform System Architecture Specification, section 2.9"
    ]
  }
}
