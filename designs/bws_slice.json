{
  "top": "bws_slice",
  "files": [
    "rtl/bws_clock_gate.sv",
    "rtl/bws_sram_256x64.sv",
    "rtl/bws_rf_128x64.sv",
    "rtl/bws_sram_128x64.sv",
    "rtl/bws_sram_64x21.sv",
    "rtl/bws_slice_cfg.sv",
    "rtl/bws_track_interp.sv",
    "rtl/bws_sweep_ctrl.sv",
    "rtl/bws_phase_lane.sv",
    "rtl/bws_weight_buf.sv",
    "rtl/bws_link_ctrl.sv",
    "rtl/bws_link_tx.sv",
    "rtl/bws_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "bws_slice_tb",
    "files": [
      "model/bws_model_pkg.sv",
      "tb/bws_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=virus",
      "+test=sram",
      "+test=regs",
      "+test=maps",
      "+test=overrun",
      "+test=startup",
      "+test=run_edges",
      "+test=reset_mid",
      "+test=reset_random"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/bws_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeram7_128x64",
    "fakeram7_64x21"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bws_slice.vars.tcl",
    "sdc": [
      "constraints/bws_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_refresh_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
