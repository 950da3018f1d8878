{
  "top": "fxc_pair",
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
    "rtl/fxc.sv",
    "rtl/fxc_pair.sv"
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
    "top": "fxc_pair_tb",
    "files": [
      "tb/fxc_pair_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=pair_workload",
      "+test=soft_clear_pair",
      "+test=pair_zoom",
      "+test=pair_core_reset",
      "+test=pair_apb_reset",
      "+test=pair_config",
      "+test=pair_boundaries",
      "+test=pair_backpressure",
      "+test=pair_malformed",
      "+test=pair_numerics"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/fxc_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64",
    "fxc"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fxc_pair/config.mk",
    "sdc": [
      "constraints/fxc_pair_func.sdc",
      "constraints/fxc_pair_clocks.sdc",
      "constraints/fxc_pair_ports.sdc"
    ]
  },
  "goal": {
    "figure": "bench_stream_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "VLBA Correlator Hardware Topics"
    ]
  }
}