{
  "top": "hermippe",
  "files": [
    "build/hermippe_lp/rtl/reset_sync.sv",
    "build/hermippe_lp/rtl/sync_bits.sv",
    "build/hermippe_lp/rtl/clock_gate.sv",
    "build/hermippe_lp/rtl/sram_512x64.sv",
    "build/hermippe_lp/rtl/sram_256x32.sv",
    "build/hermippe_lp/rtl/sram_512x32.sv",
    "build/hermippe_lp/rtl/command_parser.sv",
    "build/hermippe_lp/rtl/config_bridge.sv",
    "build/hermippe_lp/rtl/config_registers.sv",
    "build/hermippe_lp/rtl/threshold_register.sv",
    "build/hermippe_lp/rtl/group_sequencer.sv",
    "build/hermippe_lp/rtl/stimulus_tracker.sv",
    "build/hermippe_lp/rtl/sample_ingest.sv",
    "build/hermippe_lp/rtl/template_error.sv",
    "build/hermippe_lp/rtl/threshold_mask.sv",
    "build/hermippe_lp/rtl/outlier_guard.sv",
    "build/hermippe_lp/rtl/template_engine.sv",
    "build/hermippe_lp/rtl/template_store.sv",
    "build/hermippe_lp/rtl/offset_servo.sv",
    "build/hermippe_lp/rtl/sample_output.sv",
    "build/hermippe_lp/rtl/dac_output.sv",
    "build/hermippe_lp/rtl/sleep_control.sv",
    "build/hermippe_lp/rtl/hermippe.sv"
  ],
  "inc": [
    "build/hermippe_lp/rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.5,
      "target_ns": 8.5
    },
    {
      "port": "link_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "link_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hermippe_tb",
    "files": [
      "tb/hermippe_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=workload_lp +link_phases=2",
      "+case=eco_lp",
      "+case=guard_lp",
      "+case=probe_lp +link_phases=3",
      "+case=smoke_lp +link_phases=2",
      "+case=tracker_lp",
      "+case=frames_lp",
      "+case=numerics_lp",
      "+case=config_lp +link_phases=17",
      "+case=parser_lp",
      "+case=resets_lp",
      "+case=gating_lp"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hermippe_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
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
  }
}
