{
  "top": "ptr_analyzer",
  "files": [
    "rtl/ptr_pkg.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_deskew.sv",
    "rtl/sram_tu12_context.sv",
    "rtl/sram_au4_context.sv",
    "rtl/sram_demap.sv",
    "rtl/regfile_bip2.sv",
    "rtl/line_elastic_buffer.sv",
    "rtl/line_framer.sv",
    "rtl/deskew_control.sv",
    "rtl/au4_interpreter.sv",
    "rtl/tu12_interpreter.sv",
    "rtl/bip2_accumulator.sv",
    "rtl/demapper.sv",
    "rtl/event_queue.sv",
    "rtl/counters.sv",
    "rtl/register_port.sv",
    "rtl/ptr_analyzer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "mgmt_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "rx_clk0",
      "period_ns": 6.429,
      "target_ns": 6.429
    },
    {
      "port": "rx_clk1",
      "period_ns": 6.429,
      "target_ns": 6.429
    },
    {
      "port": "rx_clk2",
      "period_ns": 6.429,
      "target_ns": 6.429
    },
    {
      "port": "rx_clk3",
      "period_ns": 6.429,
      "target_ns": 6.429
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mgmt_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst3_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ptr_analyzer_tb",
    "files": [
      "tb/ptr_model_pkg.sv",
      "tb/ptr_analyzer_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 500,
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=collisions",
      "+test=ready",
      "+test=burst",
      "+test=burst_offset",
      "+test=latency"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/ptr_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_2048x39",
    "fakeregfile_64x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_core_words_per_us",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
