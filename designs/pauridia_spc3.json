{
  "top": "pauridia_spc3",
  "files": [
    "rtl/spc_sync.sv",
    "rtl/spc_reset_sync.sv",
    "rtl/spc_clock_gate.sv",
    "rtl/spc_sram_256x32.sv",
    "rtl/spc_sram_256x64.sv",
    "rtl/spc_frame.sv",
    "rtl/spc_lookahead.sv",
    "rtl/spc_lane.sv",
    "rtl/spc_rls.sv",
    "rtl/spc_cancel.sv",
    "rtl/spc_predictor.sv",
    "rtl/spc_capture.sv",
    "rtl/spc_apb.sv",
    "rtl/pauridia_spc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dsp",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_dsp_n",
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
    "top": "spc_tb",
    "files": [
      "tb/spc_tb_pkg.sv",
      "tb/spc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=converge",
      "+test=retune_queue",
      "+test=retune_phase",
      "+test=overlap",
      "+test=restart_staged",
      "+test=sat_angle",
      "+test=lane_toggle",
      "+test=reset_dsp +seed=3",
      "+test=reset_apb +seed=5 +then=retune_merged",
      "+test=reset_both +seed=7 +then=select_source",
      "+test=regs"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/spc_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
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
  "defines": {
    "SPC_THREE_LANES": "1"
  }
}
