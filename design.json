{
  "top": "htd",
  "files": [
    "rtl/htd_clock_gate.sv",
    "rtl/htd_corr.sv",
    "rtl/htd_corr_lane.sv",
    "rtl/htd_egress.sv",
    "rtl/htd_fma.sv",
    "rtl/htd_ingest.sv",
    "rtl/htd_inv.sv",
    "rtl/htd_inv_conv.sv",
    "rtl/htd_inv_quant.sv",
    "rtl/htd_inv_seed.sv",
    "rtl/htd_library.sv",
    "rtl/htd_mbist.sv",
    "rtl/htd_regs.sv",
    "rtl/htd_reset_sync.sv",
    "rtl/htd_revision.sv",
    "rtl/htd_score.sv",
    "rtl/htd_score_lane.sv",
    "rtl/htd_sram_256x32.sv",
    "rtl/htd_sram_512x16.sv",
    "rtl/htd_sram_512x64.sv",
    "rtl/htd_sram_64x64.sv",
    "rtl/htd_sync.sv",
    "rtl/htd_tap.sv",
    "rtl/htd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "jtag_tck",
      "period_ns": 80.0,
      "target_ns": 80.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "jtag_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "htd_tb",
    "files": [
      "model/htd_model_pkg.sv",
      "tb/htd_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=sustained",
      "+test=virus",
      "+test=idle",
      "+test=packets",
      "+test=library",
      "+test=resets",
      "+test=tap",
      "+test=cancel",
      "+test=testmode",
      "+test=wrap",
      "+test=order",
      "+test=crossing"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/htd_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/htd_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_pixel_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Multiparadigm Space Processing for Hyperspectral Imaging"
    ]
  }
}
