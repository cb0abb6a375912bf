{
  "top": "tcr",
  "files": [
    "rtl/tcr.sv",
    "rtl/tcr_band_edge.sv",
    "rtl/tcr_carrier_nco.sv",
    "rtl/tcr_cfg.sv",
    "rtl/tcr_clock_gate.sv",
    "rtl/tcr_derotator.sv",
    "rtl/tcr_detector.sv",
    "rtl/tcr_farrow.sv",
    "rtl/tcr_frame_grid.sv",
    "rtl/tcr_lock_detect.sv",
    "rtl/tcr_loop_filter.sv",
    "rtl/tcr_phase_interp.sv",
    "rtl/tcr_phase_step.sv",
    "rtl/tcr_pilot_arbiter.sv",
    "rtl/tcr_pilot_cordic.sv",
    "rtl/tcr_pilot_phase.sv",
    "rtl/tcr_pilot_ring.sv",
    "rtl/tcr_reset_sync.sv",
    "rtl/tcr_sample_ring.sv",
    "rtl/tcr_sine_table.sv",
    "rtl/tcr_sram_1p_256x48.sv",
    "rtl/tcr_sram_1p_64x64.sv",
    "rtl/tcr_sram_2p_256x32.sv",
    "rtl/tcr_symbol_out.sv",
    "rtl/tcr_timing_nco.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.41,
      "target_ns": 7.41
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tcr_tb",
    "files": [
      "tb/tcr_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=open_loop",
      "+test=open_restart",
      "+test=slow_10",
      "+test=frames_mix",
      "+test=frames_late",
      "+test=pilots_off",
      "+test=grid_origin",
      "+test=backpressure",
      "+test=reset",
      "+test=capture",
      "+test=coef_reload"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/tcr_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/tcr_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
