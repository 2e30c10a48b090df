{
  "top": "hermippe_1k",
  "files": [
    "build/hermippe_1k/rtl/reset_sync.sv",
    "build/hermippe_1k/rtl/sync_bits.sv",
    "build/hermippe_1k/rtl/clock_gate.sv",
    "build/hermippe_1k/rtl/sram_1024x64.sv",
    "build/hermippe_1k/rtl/sram_256x32.sv",
    "build/hermippe_1k/rtl/command_parser.sv",
    "build/hermippe_1k/rtl/config_bridge.sv",
    "build/hermippe_1k/rtl/config_registers.sv",
    "build/hermippe_1k/rtl/threshold_register.sv",
    "build/hermippe_1k/rtl/group_sequencer.sv",
    "build/hermippe_1k/rtl/stimulus_tracker.sv",
    "build/hermippe_1k/rtl/sample_ingest.sv",
    "build/hermippe_1k/rtl/template_error.sv",
    "build/hermippe_1k/rtl/threshold_mask.sv",
    "build/hermippe_1k/rtl/outlier_guard.sv",
    "build/hermippe_1k/rtl/template_engine.sv",
    "build/hermippe_1k/rtl/template_store.sv",
    "build/hermippe_1k/rtl/offset_servo.sv",
    "build/hermippe_1k/rtl/sample_output.sv",
    "build/hermippe_1k/rtl/dac_output.sv",
    "build/hermippe_1k/rtl/sleep_control.sv",
    "build/hermippe_1k/rtl/hermippe.sv"
  ],
  "inc": [
    "build/hermippe_1k/rtl"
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
      "build/hermippe_1k/tb/hermippe_tb.sv"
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
      "+case=workload_1k +link_phases=2",
      "+case=eco_1k",
      "+case=guard_1k",
      "+case=probe_1k +link_phases=3",
      "+case=smoke_1k +link_phases=2",
      "+case=tracker_1k",
      "+case=frames_1k",
      "+case=numerics_1k",
      "+case=config_1k +link_phases=17",
      "+case=parser_1k",
      "+case=resets_1k",
      "+case=gating_1k"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hermippe_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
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
