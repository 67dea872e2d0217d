{
  "top": "scioto_bmc",
  "files": [
    "build/sg2/rtl/bmc_reset_sync.sv",
    "build/sg2/rtl/bmc_sync.sv",
    "build/sg2/rtl/bmc_clock_gate.sv",
    "build/sg2/rtl/bmc_hist_ram.sv",
    "build/sg2/rtl/bmc_profile_ram.sv",
    "build/sg2/rtl/bmc_csa_tree.sv",
    "build/sg2/rtl/bmc_fir_lane.sv",
    "build/sg2/rtl/bmc_sample_input.sv",
    "build/sg2/rtl/bmc_regressor.sv",
    "build/sg2/rtl/bmc_coef_bank.sv",
    "build/sg2/rtl/bmc_weighted_sum.sv",
    "build/sg2/rtl/bmc_image_filter.sv",
    "build/sg2/rtl/bmc_capture.sv",
    "build/sg2/rtl/bmc_correlator.sv",
    "build/sg2/rtl/bmc_update.sv",
    "build/sg2/rtl/bmc_cal_control.sv",
    "build/sg2/rtl/bmc_reg_port.sv",
    "build/sg2/rtl/bmc_reg_handshake.sv",
    "build/sg2/rtl/scioto_bmc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8465,
      "target_ns": 0.8465
    },
    {
      "port": "clk_reg",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "scioto_bmc_tb",
    "files": [
      "build/eco_release14/tb/scioto_bmc_tb.sv"
    ],
    "inc": [],
    "data": [
      "eco/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=edges",
      "+test=bursty",
      "+test=single_tone",
      "+test=limit",
      "+test=regmap",
      "+test=profile",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_handshake",
      "+test=reset_min +seed=1",
      "+test=reset_min +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/scioto_bmc_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/sg2/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": 8.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
