{
  "top": "berm_sec",
  "files": [
    "rtl/berm_sync.sv",
    "rtl/berm_clock_gate.sv",
    "rtl/berm_sram_512x64.sv",
    "rtl/berm_sram_64x64.sv",
    "rtl/berm_clock.sv",
    "rtl/berm_ingress.sv",
    "rtl/berm_fusion_lane.sv",
    "rtl/berm_fusion.sv",
    "rtl/berm_error.sv",
    "rtl/berm_grid.sv",
    "rtl/berm_isqrt.sv",
    "rtl/berm_metrics.sv",
    "rtl/berm_ilc.sv",
    "rtl/berm_ahb_slave.sv",
    "rtl/berm_regs.sv",
    "rtl/berm_sec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_comp",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "clk_fab",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_comp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "berm_sec_tb",
    "files": [
      "tb/berm_sec_model.sv",
      "tb/berm_sec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stepping",
      "+test=idle",
      "+test=arrival",
      "+test=reset_comp",
      "+test=reset_fab",
      "+test=ahb",
      "+test=limits",
      "+test=errors",
      "+test=strobes",
      "+test=ilc"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/berm_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/berm_sec_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
