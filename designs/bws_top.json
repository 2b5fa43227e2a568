{
  "top": "bws_top",
  "files": [
    "rtl/bws_clock_gate.sv",
    "rtl/bws_reset_sync.sv",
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
    "rtl/bws_slice.sv",
    "rtl/bws_axi_slave.sv",
    "rtl/bws_ctl_bridge.sv",
    "rtl/bws_table_loader.sv",
    "rtl/bws_slot_seq.sv",
    "rtl/bws_attitude.sv",
    "rtl/bws_bcast.sv",
    "rtl/bws_rb_collect.sv",
    "rtl/bws_top.sv"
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
      "model/bws_model_pkg.sv",
      "model/bws_top_model_pkg.sv",
      "tb/bws_top_tb.sv"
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
      "+test=reset_axi",
      "+test=run_stop",
      "+test=run_restart",
      "+test=run_bring_up",
      "+test=reset_ports"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/bws_top_model_pkg.sv",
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
