{
  "top": "chehalis_gzc",
  "files": [
    "rtl/gzc_pkg.sv",
    "rtl/gzc_clock_gate.sv",
    "rtl/gzc_sync.sv",
    "rtl/gzc_reset_sync.sv",
    "rtl/gzc_sram_256x32.sv",
    "rtl/gzc_hist_bank.sv",
    "rtl/gzc_bank_ctrl.sv",
    "rtl/gzc_finder.sv",
    "rtl/gzc_desc_gen.sv",
    "rtl/gzc_lane.sv",
    "rtl/gzc_desc_store.sv",
    "rtl/gzc_result_fmt.sv",
    "rtl/gzc_frame_seq.sv",
    "rtl/gzc_ring.sv",
    "rtl/chehalis_gzc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.352,
      "target_ns": 7.352
    },
    {
      "port": "ring_clk",
      "period_ns": 50,
      "target_ns": 50
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "chehalis_gzc_tb",
    "files": [
      "tb/gzc_tb_pkg.sv",
      "tb/chehalis_gzc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=traffic",
      "+test=skew",
      "+test=zoom_counts",
      "+test=errors",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=stall",
      "+test=disable"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/gzc_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
