{
  "top": "hermippe",
  "files": [
    "build/eco/rtl/reset_sync.sv",
    "build/eco/rtl/sync_bits.sv",
    "build/eco/rtl/clock_gate.sv",
    "build/eco/rtl/sram_512x64.sv",
    "build/eco/rtl/sram_256x32.sv",
    "build/eco/rtl/sram_512x32.sv",
    "build/eco/rtl/command_parser.sv",
    "build/eco/rtl/config_bridge.sv",
    "build/eco/rtl/config_registers.sv",
    "build/eco/rtl/threshold_register.sv",
    "build/eco/rtl/group_sequencer.sv",
    "build/eco/rtl/stimulus_tracker.sv",
    "build/eco/rtl/sample_ingest.sv",
    "build/eco/rtl/template_error.sv",
    "build/eco/rtl/threshold_mask.sv",
    "build/eco/rtl/outlier_guard.sv",
    "build/eco/rtl/template_engine.sv",
    "build/eco/rtl/template_store.sv",
    "build/eco/rtl/offset_servo.sv",
    "build/eco/rtl/sample_output.sv",
    "build/eco/rtl/dac_output.sv",
    "build/eco/rtl/hermippe.sv"
  ],
  "inc": [
    "build/eco/rtl"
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
      "+case=workload_eco +link_phases=2",
      "+case=eco",
      "+case=eco_landing +link_phases=6",
      "+case=eco_raise +link_phases=6",
      "+case=eco_guard",
      "+case=smoke +link_phases=2",
      "+case=tracker",
      "+case=frames",
      "+case=config +link_phases=17",
      "+case=parser",
      "+case=resets",
      "+case=gating"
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
