{
  "top": "vcr",
  "files": [
    "rtl/lib/vcr_lib_sram_256x64.sv",
    "rtl/lib/vcr_lib_regfile_128x64.sv",
    "rtl/lib/vcr_lib_clock_mux.sv",
    "rtl/lib/vcr_lib_sync.sv",
    "rtl/vcr_ecc_pkg.sv",
    "rtl/vcr_ecc.sv",
    "rtl/vcr_clkrst.sv",
    "rtl/vcr_csr_events.sv",
    "rtl/vcr_csr.sv",
    "rtl/vcr_ingress.sv",
    "rtl/vcr_ftable.sv",
    "rtl/vcr_map.sv",
    "rtl/vcr_queue.sv",
    "rtl/vcr_order.sv",
    "rtl/vcr_egress.sv",
    "rtl/vcr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941176,
      "target_ns": 0.941176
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
    "top": "vcr_tb",
    "files": [
      "tb/macros/fakeram_256x64.sv",
      "tb/macros/fakeregfile_128x64.sv",
      "tb/vcr_model.sv",
      "tb/vcr_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/murphi_posted_then_read.hex",
      "tests/cases/murphi_posted_rank.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=ordering +seed=1",
      "+test=ordering +seed=2",
      "+test=backpressure",
      "+test=table_ecc",
      "+test=core_reset",
      "+test=ctrl_reset",
      "+test=cases",
      "+test=registers",
      "+test=counters",
      "+test=scoreboard"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/vcr_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/vcr_func.sdc"
    ]
  },
  "goal": {
    "figure": "throughput_mheaders_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
