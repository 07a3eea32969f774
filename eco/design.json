{
  "top": "ptr_analyzer",
  "files": [
    "build/eco/source/rtl/ptr_pkg.sv",
    "build/eco/source/rtl/reset_sync.sv",
    "build/eco/source/rtl/sync_2ff.sv",
    "build/eco/source/rtl/clock_gate.sv",
    "build/eco/source/rtl/sram_deskew.sv",
    "build/eco/source/rtl/sram_tu12_context.sv",
    "build/eco/source/rtl/sram_au4_context.sv",
    "build/eco/source/rtl/sram_demap.sv",
    "build/eco/source/rtl/regfile_bip2.sv",
    "build/eco/source/rtl/line_elastic_buffer.sv",
    "build/eco/source/rtl/line_framer.sv",
    "build/eco/source/rtl/deskew_control.sv",
    "build/eco/source/rtl/au4_interpreter.sv",
    "build/eco/source/rtl/tu12_interpreter.sv",
    "build/eco/source/rtl/bip2_accumulator.sv",
    "build/eco/source/rtl/demapper.sv",
    "build/eco/source/rtl/event_queue.sv",
    "build/eco/source/rtl/counters.sv",
    "build/eco/source/rtl/register_port.sv",
    "build/eco/source/rtl/ptr_analyzer.sv"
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
      "build/eco/source/tb/ptr_model_pkg.sv",
      "build/eco/source/tb/ptr_analyzer_tb.sv"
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
  "model": "build/eco/source/tb/ptr_model_pkg.sv",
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
