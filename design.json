{
  "top": "bpr_top",
  "files": [
    "rtl/bpr_pkg.sv",
    "rtl/bpr_clock_gate.sv",
    "rtl/bpr_sync.sv",
    "rtl/bpr_reset_sync.sv",
    "rtl/bpr_sram_64x256.sv",
    "rtl/bpr_rf_128x64.sv",
    "rtl/bpr_sram_256x256.sv",
    "rtl/bpr_sram_256x128.sv",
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
    "rtl/bpr_engine.sv",
    "rtl/bpr_top_queue.sv",
    "rtl/bpr_top_apb.sv",
    "rtl/bpr_top_config.sv",
    "rtl/bpr_top_cand.sv",
    "rtl/bpr_top_dispatch.sv",
    "rtl/bpr_top_ref.sv",
    "rtl/bpr_top_src.sv",
    "rtl/bpr_top_align.sv",
    "rtl/bpr_top_fill.sv",
    "rtl/bpr_top_collect.sv",
    "rtl/bpr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.741,
      "target_ns": 0.741
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bpr_top_tb",
    "files": [
      "model/bpr_model_pkg.sv",
      "tb/bpr_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 25,
    "plusargs": [
      "+test=workload",
      "+test=fill_race",
      "+test=ctu_change",
      "+test=config",
      "+test=config_reset",
      "+test=reset_core +seed=1",
      "+test=reset_core +seed=2",
      "+test=reset_apb",
      "+test=edges",
      "+test=apb",
      "+test=mixed +seed=3",
      "+test=dispatch"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/bpr_model_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_128x64",
    "fakeram7_256x256",
    "fakeram_256x128",
    "bpr_engine"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/bpr_top.sdc"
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
