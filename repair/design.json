{
  "top": "chehalis_gzc",
  "files": [
    "build/repair/src/rtl/gzc_pkg.sv",
    "build/repair/src/rtl/gzc_clock_gate.sv",
    "build/repair/src/rtl/gzc_sync.sv",
    "build/repair/src/rtl/gzc_reset_sync.sv",
    "build/repair/src/rtl/gzc_sram_256x32.sv",
    "build/repair/src/rtl/gzc_hist_bank.sv",
    "build/repair/src/rtl/gzc_bank_ctrl.sv",
    "build/repair/src/rtl/gzc_finder.sv",
    "build/repair/src/rtl/gzc_desc_gen.sv",
    "build/repair/src/rtl/gzc_lane.sv",
    "build/repair/src/rtl/gzc_desc_store.sv",
    "build/repair/src/rtl/gzc_result_fmt.sv",
    "build/repair/src/rtl/gzc_frame_seq.sv",
    "build/repair/src/rtl/gzc_ring.sv",
    "build/repair/src/rtl/chehalis_gzc.sv"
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
      "build/repair/src/tb/gzc_tb_pkg.sv",
      "build/repair/src/tb/chehalis_gzc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "build/repair/src/tests/cases"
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
      "+test=disable",
      "+test=saturated_lanes +cases=build/repair/src/tests/cases",
      "+test=saturation_edges",
      "+test=saturation_resets"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/repair/src/model/gzc_model.py",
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
