{
  "top": "libourne_bf",
  "files": [
    "rtl/lbf_pkg.sv",
    "rtl/lib/lbf_sram_64x64.sv",
    "rtl/lib/lbf_sram_32x46.sv",
    "rtl/lib/lbf_clock_gate.sv",
    "rtl/lib/lbf_sync2.sv",
    "rtl/lib/lbf_reset_sync.sv",
    "rtl/lbf_ingress.sv",
    "rtl/lbf_cov_acc.sv",
    "rtl/lbf_lane.sv",
    "rtl/lbf_recip.sv",
    "rtl/lbf_update_ctrl.sv",
    "rtl/lbf_weight_ctrl.sv",
    "rtl/lbf_sched.sv",
    "rtl/lbf_beam.sv",
    "rtl/lbf_apb_regs.sv",
    "rtl/lbf_cdc.sv",
    "rtl/libourne_bf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "pclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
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
    "top": "lbf_tb",
    "files": [
      "tb/lbf_tb_pkg.sv",
      "tb/lbf_tb.sv"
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
      "+test=swap_edges +spacing=16",
      "+test=swap_edges +spacing=18",
      "+test=window",
      "+test=window_long",
      "+test=reseed",
      "+test=silent",
      "+test=saturation",
      "+test=commits",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lbf_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
