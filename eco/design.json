{
  "top": "cabourg_et",
  "files": [
    "build/eco/src/rtl/cabourg_pkg.sv",
    "build/eco/src/rtl/apb_regs.sv",
    "build/eco/src/rtl/bin_update.sv",
    "build/eco/src/rtl/binner.sv",
    "build/eco/src/rtl/binner_image.sv",
    "build/eco/src/rtl/clock_buffer.sv",
    "build/eco/src/rtl/clock_ctrl.sv",
    "build/eco/src/rtl/clock_enable_gate.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/clock_mux.sv",
    "build/eco/src/rtl/clock_or.sv",
    "build/eco/src/rtl/clock_switch.sv",
    "build/eco/src/rtl/config_shadow.sv",
    "build/eco/src/rtl/debug_bridge.sv",
    "build/eco/src/rtl/edge_finder.sv",
    "build/eco/src/rtl/edge_list.sv",
    "build/eco/src/rtl/fifo_gray_pointer.sv",
    "build/eco/src/rtl/fit_cordic.sv",
    "build/eco/src/rtl/fit_divider.sv",
    "build/eco/src/rtl/fit_ellipse.sv",
    "build/eco/src/rtl/fit_isqrt.sv",
    "build/eco/src/rtl/fit_lane.sv",
    "build/eco/src/rtl/fit_multiplier.sv",
    "build/eco/src/rtl/fit_solver.sv",
    "build/eco/src/rtl/fitter.sv",
    "build/eco/src/rtl/gaze_tx.sv",
    "build/eco/src/rtl/glint_finder.sv",
    "build/eco/src/rtl/image_proc.sv",
    "build/eco/src/rtl/mean_divider.sv",
    "build/eco/src/rtl/pulse_sync.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/smp_fifo.sv",
    "build/eco/src/rtl/smp_frontend.sv",
    "build/eco/src/rtl/sram_256x32.sv",
    "build/eco/src/rtl/sram_512x32.sv",
    "build/eco/src/rtl/sram_512x64.sv",
    "build/eco/src/rtl/status_snapshot.sv",
    "build/eco/src/rtl/sync_bit.sv",
    "build/eco/src/rtl/cabourg_et.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_hi",
      "period_ns": 7.8125,
      "target_ns": 7.8125
    },
    {
      "port": "clk_lo",
      "period_ns": 31.25,
      "target_ns": 31.25
    },
    {
      "port": "clk_smp",
      "period_ns": 25.0,
      "target_ns": 25.0
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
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
    "top": "cabourg_et_tb",
    "files": [
      "build/eco/src/tb/cabourg_tb_pkg.sv",
      "build/eco/src/tb/clock_pulse_monitor.sv",
      "build/eco/src/tb/cabourg_et_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=low",
      "+test=clock_switch +seed=1",
      "+test=clock_switch +seed=2",
      "+test=rate_overflow",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=overscan",
      "+test=short_frames",
      "+test=back_pressure",
      "+test=edge_cases",
      "+test=apb_debug"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cabourg.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_result_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}