{
  "top": "hermippe",
  "files": [
    "rtl/reset_sync.sv",
    "rtl/sync_bits.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x32.sv",
    "rtl/command_parser.sv",
    "rtl/config_bridge.sv",
    "rtl/config_registers.sv",
    "rtl/group_sequencer.sv",
    "rtl/stimulus_tracker.sv",
    "rtl/sample_ingest.sv",
    "rtl/template_error.sv",
    "rtl/template_engine.sv",
    "rtl/template_store.sv",
    "rtl/offset_servo.sv",
    "rtl/sample_output.sv",
    "rtl/dac_output.sv",
    "rtl/hermippe.sv"
  ],
  "inc": [
    "rtl"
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
      "+case=workload +link_phases=2",
      "+case=smoke +link_phases=2",
      "+case=tracker",
      "+case=frames",
      "+case=numerics",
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
