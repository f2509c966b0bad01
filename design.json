{
  "top": "cabourg_et",
  "files": [
    "rtl/cabourg_pkg.sv",
    "rtl/apb_regs.sv",
    "rtl/bin_update.sv",
    "rtl/binner.sv",
    "rtl/binner_image.sv",
    "rtl/clock_buffer.sv",
    "rtl/clock_ctrl.sv",
    "rtl/clock_enable_gate.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_or.sv",
    "rtl/clock_switch.sv",
    "rtl/config_shadow.sv",
    "rtl/debug_bridge.sv",
    "rtl/edge_finder.sv",
    "rtl/edge_list.sv",
    "rtl/fifo_gray_pointer.sv",
    "rtl/fit_cordic.sv",
    "rtl/fit_divider.sv",
    "rtl/fit_ellipse.sv",
    "rtl/fit_isqrt.sv",
    "rtl/fit_lane.sv",
    "rtl/fit_multiplier.sv",
    "rtl/fit_solver.sv",
    "rtl/fitter.sv",
    "rtl/gaze_tx.sv",
    "rtl/glint_finder.sv",
    "rtl/image_proc.sv",
    "rtl/mean_divider.sv",
    "rtl/pulse_sync.sv",
    "rtl/reset_sync.sv",
    "rtl/smp_fifo.sv",
    "rtl/smp_frontend.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_512x64.sv",
    "rtl/status_snapshot.sv",
    "rtl/sync_bit.sv",
    "rtl/cabourg_et.sv"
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
      "tb/cabourg_tb_pkg.sv",
      "tb/clock_pulse_monitor.sv",
      "tb/cabourg_et_tb.sv"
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
