{
  "top": "bpr_engine",
  "files": [
    "rtl/bpr_pkg.sv",
    "rtl/bpr_clock_gate.sv",
    "rtl/bpr_sram_64x256.sv",
    "rtl/bpr_rf_128x64.sv",
    "rtl/bpr_engine_sequencer.sv",
    "rtl/bpr_engine_window.sv",
    "rtl/bpr_engine_taps.sv",
    "rtl/bpr_engine_fir8.sv",
    "rtl/bpr_engine_hfilter.sv",
    "rtl/bpr_engine_vfilter.sv",
    "rtl/bpr_engine_source.sv",
    "rtl/bpr_engine_blend.sv",
    "rtl/bpr_engine_satd.sv",
    "rtl/bpr_engine_costbuf.sv",
    "rtl/bpr_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.741,
      "target_ns": 0.741
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "bpr_engine_tb",
    "files": [
      "model/bpr_model_pkg.sv",
      "tb/bpr_engine_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=basic",
      "+test=back_to_back",
      "+test=read_behind_fill",
      "+test=extremes",
      "+test=source_fill",
      "+test=cost_backpressure",
      "+test=reset_mid"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/bpr_model_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/bpr_engine.sdc"
    ]
  },
  "goal": {
    "figure": "period_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
