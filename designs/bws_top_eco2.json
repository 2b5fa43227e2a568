{
  "top": "bws_top",
  "files": [
    "build/eco2/src/rtl/bws_clock_gate.sv",
    "build/eco2/src/rtl/bws_reset_sync.sv",
    "build/eco2/src/rtl/bws_sync.sv",
    "build/eco2/src/rtl/bws_sram_256x64.sv",
    "build/eco2/src/rtl/bws_rf_128x64.sv",
    "build/eco2/src/rtl/bws_sram_128x64.sv",
    "build/eco2/src/rtl/bws_sram_64x21.sv",
    "build/eco2/src/rtl/bws_slice_cfg.sv",
    "build/eco2/src/rtl/bws_track_interp.sv",
    "build/eco2/src/rtl/bws_sweep_ctrl.sv",
    "build/eco2/src/rtl/bws_phase_lane.sv",
    "build/eco2/src/rtl/bws_weight_buf.sv",
    "build/eco2/src/rtl/bws_link_ctrl.sv",
    "build/eco2/src/rtl/bws_link_tx.sv",
    "build/eco2/src/rtl/bws_slice.sv",
    "build/eco2/src/rtl/bws_axi_slave.sv",
    "build/eco2/src/rtl/bws_ctl_bridge.sv",
    "build/eco2/src/rtl/bws_table_loader.sv",
    "build/eco2/src/rtl/bws_slot_seq.sv",
    "build/eco2/src/rtl/bws_attitude.sv",
    "build/eco2/src/rtl/bws_bcast.sv",
    "build/eco2/src/rtl/bws_rb_collect.sv",
    "build/eco2/src/rtl/bws_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "ctl_clk",
      "period_ns": 1.818,
      "target_ns": 1.818
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bws_top_tb",
    "files": [
      "build/eco2/src/model/bws_model_pkg.sv",
      "build/eco2/src/model/bws_top_model_pkg.sv",
      "build/eco2/src/tb/bws_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=virus",
      "+test=handover",
      "+test=axi",
      "+test=strobes",
      "+test=resets",
      "+test=reset_axi"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco2/src/model/bws_top_model_pkg.sv",
  "macros": [
    "bws_slice",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeram7_128x64",
    "fakeram7_64x21"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bws_top.vars.tcl",
    "sdc": [
      "constraints/bws_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slot_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
