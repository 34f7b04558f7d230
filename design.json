{
  "top": "varde_hlr",
  "files": [
    "rtl/hlr_sync.sv",
    "rtl/hlr_reset_sync.sv",
    "rtl/hlr_clock_gate.sv",
    "rtl/hlr_sram_512x64.sv",
    "rtl/hlr_sram_512x32.sv",
    "rtl/hlr_sram_512x16.sv",
    "rtl/hlr_regs.sv",
    "rtl/hlr_cdc.sv",
    "rtl/hlr_p1_ingress.sv",
    "rtl/hlr_linebuf.sv",
    "rtl/hlr_labeler.sv",
    "rtl/hlr_merge.sv",
    "rtl/hlr_stats.sv",
    "rtl/hlr_divider.sv",
    "rtl/hlr_resolver.sv",
    "rtl/hlr_p2_fill.sv",
    "rtl/varde_hlr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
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
    "top": "varde_hlr_tb",
    "files": [
      "tb/hlr_model.sv",
      "tb/hlr_frames.sv",
      "tb/hlr_bus_if.sv",
      "tb/hlr_bench.sv",
      "tb/varde_hlr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backtoback",
      "+test=backpressure",
      "+test=labels511",
      "+test=merges",
      "+test=statistics",
      "+test=border",
      "+test=framing",
      "+test=apb",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_min"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/hlr_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/varde_hlr/config.mk",
    "sdc": [
      "constraints/varde_hlr_func.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
