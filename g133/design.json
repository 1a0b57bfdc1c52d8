{
  "top": "ocu",
  "files": [
    "rtl/ocu_pkg.sv",
    "rtl/ocu_clock_gate.sv",
    "rtl/ocu_reset_sync.sv",
    "rtl/ocu_sram_512x64.sv",
    "rtl/ocu_sram_256x32.sv",
    "rtl/ocu_sram_256x16.sv",
    "rtl/ocu_sram_64x64.sv",
    "rtl/ocu_axis_in.sv",
    "rtl/ocu_config.sv",
    "rtl/ocu_pixel.sv",
    "rtl/ocu_run_acc.sv",
    "rtl/ocu_run_queue.sv",
    "rtl/ocu_front.sv",
    "rtl/ocu_label_search.sv",
    "rtl/ocu_label_pool.sv",
    "rtl/ocu_matcher.sv",
    "rtl/ocu_record_slice.sv",
    "rtl/ocu_record.sv",
    "rtl/ocu_mac_lane.sv",
    "rtl/ocu_scorer_close_queue.sv",
    "rtl/ocu_scorer.sv",
    "rtl/ocu_axis_out.sv",
    "rtl/ocu_back.sv",
    "rtl/ocu_passthru.sv",
    "rtl/ocu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ocu_tb",
    "files": [
      "tb/ocu_tb_pkg.sv",
      "tb/ocu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload +idle=0",
      "+test=workload +case=belt +idle=0",
      "+test=peak +idle=0",
      "+test=shapes",
      "+test=shapes +stalls=short +seed=3",
      "+test=limit",
      "+test=overflow",
      "+test=config",
      "+test=backpressure",
      "+test=reset",
      "+test=random1 +seed=1",
      "+test=random2 +seed=2"
    ],
    "defines": [
      "FUNCTIONAL"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/ocu_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/ocu_func_133.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
