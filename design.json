{
  "top": "mantella_fmu",
  "files": [
    "rtl/fmu_sync.sv",
    "rtl/fmu_reset_sync.sv",
    "rtl/fmu_clock_gate.sv",
    "rtl/fmu_sram_256x256.sv",
    "rtl/fmu_sram_256x64.sv",
    "rtl/fmu_sram_256x34.sv",
    "rtl/fmu_chain.sv",
    "rtl/fmu_lm_intake.sv",
    "rtl/fmu_kp_loader.sv",
    "rtl/fmu_mahalanobis.sv",
    "rtl/fmu_gate.sv",
    "rtl/fmu_fetch.sv",
    "rtl/fmu_sqdiff_lane.sv",
    "rtl/fmu_dist_array.sv",
    "rtl/fmu_tracker.sv",
    "rtl/fmu_final_pass.sv",
    "rtl/fmu_ctrl.sv",
    "rtl/fmu_ahb_bridge.sv",
    "rtl/mantella_fmu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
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
      "sync": false
    }
  ],
  "bench": {
    "top": "mantella_fmu_tb",
    "files": [
      "tb/mantella_fmu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=typical",
      "+test=frames",
      "+test=gate_corners",
      "+test=conflict",
      "+test=chain",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=reset_sweep",
      "+test=abort",
      "+test=backpressure",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fmu_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x64",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_cycles_per_candidate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
