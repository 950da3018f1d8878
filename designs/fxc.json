{
  "top": "fxc",
  "files": [
    "rtl/fxc_pkg.sv",
    "rtl/fxc_clock_gate.sv",
    "rtl/fxc_sync.sv",
    "rtl/fxc_reset_sync.sv",
    "rtl/fxc_sram_2p_64x64.sv",
    "rtl/fxc_sram_1p_256x128.sv",
    "rtl/fxc_stream_pipe.sv",
    "rtl/fxc_scaler.sv",
    "rtl/fxc_ingest.sv",
    "rtl/fxc_staging.sv",
    "rtl/fxc_fft.sv",
    "rtl/fxc_operand.sv",
    "rtl/fxc_lane.sv",
    "rtl/fxc_accum.sv",
    "rtl/fxc_sched.sv",
    "rtl/fxc_drain.sv",
    "rtl/fxc_chain_pipe.sv",
    "rtl/fxc_regs.sv",
    "rtl/fxc_apb_bridge.sv",
    "rtl/fxc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "apb_clk",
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
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fxc_tb",
    "files": [
      "tb/fxc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=coarse_rate",
      "+test=zoom_rate",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=soft_clear",
      "+test=backpressure",
      "+test=malformed",
      "+test=config",
      "+test=numerics",
      "+test=boundaries"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/fxc_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fxc/config.mk",
    "sdc": [
      "constraints/fxc_func.sdc",
      "constraints/fxc_clocks.sdc",
      "constraints/fxc_ports.sdc"
    ]
  },
  "goal": {
    "figure": "bench_burst_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "VLBA Correlator Hardware Topics"
    ]
  }
}