{
  "top": "peq_top",
  "files": [
    "rtl/peq_apb_bridge.sv",
    "rtl/peq_apb_bridge_apb.sv",
    "rtl/peq_apb_bridge_core.sv",
    "rtl/peq_capture.sv",
    "rtl/peq_clock_gate.sv",
    "rtl/peq_delay_est.sv",
    "rtl/peq_delay_est_peak.sv",
    "rtl/peq_fir.sv",
    "rtl/peq_fir_bank.sv",
    "rtl/peq_fir_booth.sv",
    "rtl/peq_fir_csa.sv",
    "rtl/peq_fir_csa_levels.sv",
    "rtl/peq_fir_encode.sv",
    "rtl/peq_fir_phase.sv",
    "rtl/peq_fir_tree.sv",
    "rtl/peq_lms.sv",
    "rtl/peq_lms_gradient.sv",
    "rtl/peq_passthrough.sv",
    "rtl/peq_regs.sv",
    "rtl/peq_reset_sync.sv",
    "rtl/peq_sequencer.sv",
    "rtl/peq_sram_256x48.sv",
    "rtl/peq_sram_fb_256x48.sv",
    "rtl/peq_sync.sv",
    "rtl/peq_top.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.51,
      "target_ns": 6.51
    },
    {
      "port": "pclk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "peq_tb",
    "files": [
      "model/peq_model_pkg.sv",
      "tb/peq_apb_master.sv",
      "tb/peq_bench.sv",
      "tb/peq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=manual +seed=2",
      "+test=resets +seed=3",
      "+test=meeting +seed=4",
      "+test=sweep +seed=6",
      "+test=extremes +seed=5",
      "+test=clip +seed=8",
      "+test=resets +seed=7 +verilator+rand+reset+2 +verilator+seed+7"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/peq_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/peq/setup.tcl",
    "sdc": [
      "constraints/peq_func.sdc"
    ],
    "port_loading": "cells_at_pins",
    "port_cells": {
      "input": "sg13g2_buf_2",
      "output": "sg13g2_buf_2",
      "clock": "sg13g2_buf_16",
      "tx_in_data": "sg13g2_buf_4",
      "tx_in_valid": "sg13g2_buf_4",
      "fb_in_data": "sg13g2_buf_4",
      "scan_in": "sg13g2_buf_4",
      "rp_in_data": "sg13g2_buf_1",
      "rp_in_valid": "sg13g2_buf_1",
      "rp_out_data": "sg13g2_buf_1",
      "rp_out_valid": "sg13g2_buf_1"
    },
    "port_column_um": 12.0,
    "spare_aim_um": 87.0,
    "memory_advance_trim": "both"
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
