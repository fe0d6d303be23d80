{
  "top": "beam_part",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sram_512x48.sv",
    "rtl/sram_64x64.sv",
    "rtl/sram_1024x64.sv",
    "rtl/bp_weights.sv",
    "rtl/bp_lane.sv",
    "rtl/bp_control.sv",
    "rtl/bp_averager.sv",
    "rtl/bp_correct.sv",
    "rtl/bp_covariance.sv",
    "rtl/beam_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_main",
      "period_ns": 8.6956,
      "target_ns": 8.6956
    },
    {
      "port": "clk_half",
      "period_ns": 17.3912,
      "target_ns": 17.3912
    }
  ],
  "reset": {
    "port": "rst_main_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "lambro_dbf_tb",
    "files": [
      "rtl/clock_mux.sv",
      "rtl/dbf_clocks.sv",
      "rtl/dbf_deframer.sv",
      "rtl/dbf_equalizer.sv",
      "rtl/dbf_broadcast.sv",
      "rtl/dbf_merge.sv",
      "tb/lambro_dbf_cut.sv",
      "tb/lambro_dbf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_beam0",
    "plusargs": [
      "+test=workload",
      "+test=reset_short",
      "+test=reset_traffic",
      "+test=phase_align",
      "+test=dwell_boundary",
      "+test=config_after_end",
      "+test=config_in_pulse",
      "+test=gates_1",
      "+test=gates_128",
      "+test=dwell_limits",
      "+test=change_in_dwell",
      "+test=abandoned_dwells"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/lambro_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/beam_part.mk",
    "sdc": [
      "constraints/beam_part_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "rst_half_n",
      "active": "low",
      "sync": true
    }
  ]
}
