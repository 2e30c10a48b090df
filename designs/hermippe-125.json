{
  "top": "hermippe",
  "files": [
    "build/meco/rtl/reset_sync.sv",
    "build/meco/rtl/sync_bits.sv",
    "build/meco/rtl/clock_gate.sv",
    "build/meco/rtl/sram_512x64.sv",
    "build/meco/rtl/sram_256x32.sv",
    "build/meco/rtl/sram_512x32.sv",
    "build/meco/rtl/command_parser.sv",
    "build/meco/rtl/config_bridge.sv",
    "build/meco/rtl/config_registers.sv",
    "build/meco/rtl/threshold_register.sv",
    "build/meco/rtl/group_sequencer.sv",
    "build/meco/rtl/stimulus_tracker.sv",
    "build/meco/rtl/sample_ingest.sv",
    "build/meco/rtl/template_error.sv",
    "build/meco/rtl/threshold_mask.sv",
    "build/meco/rtl/outlier_guard.sv",
    "build/meco/rtl/template_engine.sv",
    "build/meco/rtl/template_store.sv",
    "build/meco/rtl/offset_servo.sv",
    "build/meco/rtl/sample_output.sv",
    "build/meco/rtl/dac_output.sv",
    "build/meco/rtl/hermippe.sv"
  ],
  "inc": [
    "build/meco/rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.0,
      "target_ns": 8.0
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
      "+case=workload_125 +link_phases=2 +period_ns=8.0",
      "+case=eco_125 +period_ns=8.0",
      "+case=guard_125 +period_ns=8.0",
      "+case=probe_125 +link_phases=3 +period_ns=8.0",
      "+case=smoke_125 +link_phases=2 +period_ns=8.0",
      "+case=tracker_125 +period_ns=8.0",
      "+case=frames_125 +period_ns=8.0",
      "+case=numerics_125 +period_ns=8.0",
      "+case=config_125 +link_phases=17 +period_ns=8.0",
      "+case=parser_125 +period_ns=8.0",
      "+case=resets_125 +period_ns=8.0",
      "+case=gating_125 +period_ns=8.0"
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
      "constraints/func_125.sdc"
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
