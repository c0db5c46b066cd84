{
  "top": "tarn_eq",
  "files": [
    "build/eco1/rtl/tarn_async_fifo.sv",
    "build/eco1/rtl/tarn_axis_rx.sv",
    "build/eco1/rtl/tarn_axis_tx.sv",
    "build/eco1/rtl/tarn_back.sv",
    "build/eco1/rtl/tarn_broadcast.sv",
    "build/eco1/rtl/tarn_clock_gate.sv",
    "build/eco1/rtl/tarn_clock_mux.sv",
    "build/eco1/rtl/tarn_context.sv",
    "build/eco1/rtl/tarn_ctrl.sv",
    "build/eco1/rtl/tarn_ctrl_desc.sv",
    "build/eco1/rtl/tarn_eq.sv",
    "build/eco1/rtl/tarn_front.sv",
    "build/eco1/rtl/tarn_lane.sv",
    "build/eco1/rtl/tarn_reset_sync.sv",
    "build/eco1/rtl/tarn_rls.sv",
    "build/eco1/rtl/tarn_rls_mac.sv",
    "build/eco1/rtl/tarn_rls_mult.sv",
    "build/eco1/rtl/tarn_rls_recip.sv",
    "build/eco1/rtl/tarn_sram.sv",
    "build/eco1/rtl/tarn_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "dsp_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "mac_clk",
      "period_ns": 2.572,
      "target_ns": 2.572
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "dsp_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mac_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tarn_eq_tb",
    "files": [
      "tb/tarn_eq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "build/eco1/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=grants",
      "+test=runt",
      "+test=b2b",
      "+test=config",
      "+test=backpressure",
      "+test=align",
      "+test=gatereset",
      "+test=resets",
      "+test=minreset",
      "+test=count"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/__main__.py",
  "macros": [
    "fakeram_256x128",
    "tarn_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tarn_eq/config.mk",
    "sdc": [
      "constraints/tarn_eq.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_cycle",
    "claimed": 8.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
