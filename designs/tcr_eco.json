{
  "top": "tcr",
  "files": [
    "build/eco/src/rtl/tcr.sv",
    "build/eco/src/rtl/tcr_band_edge.sv",
    "build/eco/src/rtl/tcr_carrier_nco.sv",
    "build/eco/src/rtl/tcr_cfg.sv",
    "build/eco/src/rtl/tcr_clock_gate.sv",
    "build/eco/src/rtl/tcr_derotator.sv",
    "build/eco/src/rtl/tcr_detector.sv",
    "build/eco/src/rtl/tcr_farrow.sv",
    "build/eco/src/rtl/tcr_frame_grid.sv",
    "build/eco/src/rtl/tcr_lock_detect.sv",
    "build/eco/src/rtl/tcr_loop_filter.sv",
    "build/eco/src/rtl/tcr_phase_interp.sv",
    "build/eco/src/rtl/tcr_phase_step.sv",
    "build/eco/src/rtl/tcr_pilot_arbiter.sv",
    "build/eco/src/rtl/tcr_pilot_cordic.sv",
    "build/eco/src/rtl/tcr_pilot_phase.sv",
    "build/eco/src/rtl/tcr_pilot_ring.sv",
    "build/eco/src/rtl/tcr_reset_sync.sv",
    "build/eco/src/rtl/tcr_sample_ring.sv",
    "build/eco/src/rtl/tcr_sine_table.sv",
    "build/eco/src/rtl/tcr_sram_1p_256x48.sv",
    "build/eco/src/rtl/tcr_sram_1p_64x64.sv",
    "build/eco/src/rtl/tcr_sram_2p_256x32.sv",
    "build/eco/src/rtl/tcr_symbol_out.sv",
    "build/eco/src/rtl/tcr_timing_nco.sv"
  ],
  "inc": [
    "build/eco/src/rtl"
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
      "build/eco/src/tb/tcr_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "data": [
      "build/eco/src/tests/cases"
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
