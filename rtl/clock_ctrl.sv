// ============================================================================
// clock_ctrl.sv   Core clock switch, test muxes and reset synchronizers
// ============================================================================

module clock_ctrl (
  input  logic clk_hi,
  input  logic clk_lo,
  input  logic clk_smp_in,
  input  logic pclk_in,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic rst_n,
  input  logic presetn,
  input  logic mode_high,
  input  logic switch_request,
  output logic core_clk,
  output logic smp_clk,
  output logic apb_clk,
  output logic fifo_rst_n,
  output logic binner_rst_n,
  output logic image_rst_n,
  output logic fitter_rst_n,
  output logic gaze_rst_n,
  output logic core_apb_rst_n,
  output logic smp_rst_n,
  output logic apb_rst_n,
  output logic apb_block_rst_n,
  output logic apb_power_rst_n,
  output logic switch_answer,
  output logic switch_toggle
);

  // --------------------------------------------------------------------------
  // Test muxes at the clock roots
  // --------------------------------------------------------------------------

  logic hi_root;
  logic lo_root;
  logic gated_clk;

  clock_mux u_hi_mux (
    .clk0   (clk_hi),
    .clk1   (scan_clk),
    .select (test_mode),
    .clk    (hi_root)
  );

  clock_mux u_lo_mux (
    .clk0   (clk_lo),
    .clk1   (scan_clk),
    .select (test_mode),
    .clk    (lo_root)
  );

  clock_mux u_smp_mux (
    .clk0   (clk_smp_in),
    .clk1   (scan_clk),
    .select (test_mode),
    .clk    (smp_clk)
  );

  clock_mux u_apb_mux (
    .clk0   (pclk_in),
    .clk1   (scan_clk),
    .select (test_mode),
    .clk    (apb_clk)
  );

  clock_mux u_core_mux (
    .clk0   (gated_clk),
    .clk1   (scan_clk),
    .select (test_mode),
    .clk    (core_clk)
  );

  // --------------------------------------------------------------------------
  // Core clock switch
  // --------------------------------------------------------------------------

  // Only power-up, with both resets low, resets the switch. A reset of one
  // side alone reaches it as a CLK_LO request through the mode register and
  // the handshake's synchronizer in pclk.
  logic power_rst_n;

  assign power_rst_n = rst_n | presetn;

  clock_switch u_switch (
    .clk_hi         (hi_root),
    .clk_lo         (lo_root),
    .rst_n          (power_rst_n),
    .test_mode      (test_mode),
    .mode_high      (mode_high),
    .switch_request (switch_request),
    .gated_clk      (gated_clk),
    .switch_answer  (switch_answer),
    .switch_toggle  (switch_toggle)
  );

  // --------------------------------------------------------------------------
  // Reset synchronizers
  // --------------------------------------------------------------------------

  // Core resets
  // Each core unit has its own synchronizer, placed among its registers, so
  // that no recovery path crosses the die. The units may leave reset a
  // cycle apart, which is harmless: none of them acts before the binner has
  // cleared both images, 512 cycles later.
  reset_sync u_fifo_reset (
    .clk       (core_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (fifo_rst_n)
  );

  reset_sync u_binner_reset (
    .clk       (core_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (binner_rst_n)
  );

  reset_sync u_image_reset (
    .clk       (core_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (image_rst_n)
  );

  reset_sync u_fitter_reset (
    .clk       (core_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (fitter_rst_n)
  );

  reset_sync u_gaze_reset (
    .clk       (core_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (gaze_rst_n)
  );

  reset_sync u_core_apb_reset (
    .clk       (core_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_apb_rst_n)
  );

  reset_sync u_smp_reset (
    .clk       (smp_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (smp_rst_n)
  );

  reset_sync u_apb_reset (
    .clk       (apb_clk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n)
  );

  reset_sync u_apb_block_reset (
    .clk       (apb_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (apb_block_rst_n)
  );

  // Calibration sets and COMMIT handshake
  // Only power-up resets them, so that presetn alone never changes what the
  // sample domain copies and never cuts the hold handshake in half.
  reset_sync u_apb_power_reset (
    .clk       (apb_clk),
    .rst_n_in  (power_rst_n),
    .test_mode (test_mode),
    .rst_n_out (apb_power_rst_n)
  );

endmodule
