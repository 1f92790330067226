{
  "top": "icc",
  "files": [
    "rtl/icc_sync.sv",
    "rtl/icc_reset_sync.sv",
    "rtl/icc_reset_copy.sv",
    "rtl/icc_clock_gate.sv",
    "rtl/icc_sram_2p_256x32.sv",
    "rtl/icc_sram_2p_256x16.sv",
    "rtl/icc_sram_1p_256x32.sv",
    "rtl/icc_sram_1p_256x48.sv",
    "rtl/icc_ahb.sv",
    "rtl/icc_regs.sv",
    "rtl/icc_input.sv",
    "rtl/icc_notch.sv",
    "rtl/icc_ovl.sv",
    "rtl/icc_fft_product.sv",
    "rtl/icc_fft_twiddle.sv",
    "rtl/icc_fft_lane.sv",
    "rtl/icc_fft.sv",
    "rtl/icc_bin.sv",
    "rtl/icc_resid.sv",
    "rtl/icc_seq.sv",
    "rtl/icc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "hclk",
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
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "icc_tb",
    "files": [
      "tb/icc_tb_pkg.sv",
      "tb/icc_tb_ahb.sv",
      "tb/icc_tb_stream.sv",
      "tb/icc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 3,
    "plusargs": [
      "+test=workload",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=ahb",
      "+test=coef +seed=1",
      "+test=coef +seed=2",
      "+test=delay",
      "+test=early_gap",
      "+test=burst",
      "+test=sweep",
      "+test=sticky",
      "+test=white"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/icc_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/icc_func.sdc"
    ]
  },
  "goal": {
    "figure": "logic_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}