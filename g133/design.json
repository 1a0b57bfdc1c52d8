{
  "top": "ocu",
  "files": [
    "build/eco1/src/rtl/ocu_pkg.sv",
    "build/eco1/src/rtl/ocu_clock_gate.sv",
    "build/eco1/src/rtl/ocu_reset_sync.sv",
    "build/eco1/src/rtl/ocu_sram_512x64.sv",
    "build/eco1/src/rtl/ocu_sram_256x32.sv",
    "build/eco1/src/rtl/ocu_sram_256x16.sv",
    "build/eco1/src/rtl/ocu_sram_64x64.sv",
    "build/eco1/src/rtl/ocu_axis_in.sv",
    "build/eco1/src/rtl/ocu_config.sv",
    "build/eco1/src/rtl/ocu_pixel.sv",
    "build/eco1/src/rtl/ocu_run_acc.sv",
    "build/eco1/src/rtl/ocu_run_queue.sv",
    "build/eco1/src/rtl/ocu_front.sv",
    "build/eco1/src/rtl/ocu_label_search.sv",
    "build/eco1/src/rtl/ocu_label_pool.sv",
    "build/eco1/src/rtl/ocu_matcher.sv",
    "build/eco1/src/rtl/ocu_record_slice.sv",
    "build/eco1/src/rtl/ocu_record.sv",
    "build/eco1/src/rtl/ocu_mac_lane.sv",
    "build/eco1/src/rtl/ocu_scorer_close_queue.sv",
    "build/eco1/src/rtl/ocu_scorer.sv",
    "build/eco1/src/rtl/ocu_axis_out.sv",
    "build/eco1/src/rtl/ocu_back.sv",
    "build/eco1/src/rtl/ocu_passthru.sv",
    "build/eco1/src/rtl/ocu.sv"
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
      "build/eco1/src/tb/ocu_tb_pkg.sv",
      "build/eco1/src/tb/ocu_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/src/tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload +cases=build/eco1/src/tests/cases",
      "+test=peak +cases=build/eco1/src/tests/cases",
      "+test=peak +idle=0 +cases=build/eco1/src/tests/cases",
      "+test=shapes +cases=build/eco1/src/tests/cases",
      "+test=shapes +stalls=short +seed=3 +cases=build/eco1/src/tests/cases",
      "+test=limit +cases=build/eco1/src/tests/cases",
      "+test=overflow +cases=build/eco1/src/tests/cases",
      "+test=config +cases=build/eco1/src/tests/cases",
      "+test=backpressure +cases=build/eco1/src/tests/cases",
      "+test=reset +cases=build/eco1/src/tests/cases",
      "+test=random1 +seed=1 +cases=build/eco1/src/tests/cases",
      "+test=random2 +seed=2 +cases=build/eco1/src/tests/cases"
    ],
    "defines": [
      "FUNCTIONAL"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "build/eco1/src/model/ocu_model.py",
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
