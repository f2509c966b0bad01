// ============================================================================
// clock_switch.sv   Glitch-free switch between clk_hi and clk_lo
// ============================================================================

module clock_switch (
  input  logic clk_hi,
  input  logic clk_lo,
  input  logic rst_n,
  input  logic test_mode,
  input  logic mode_high,
  input  logic switch_request,
  output logic gated_clk,
  output logic switch_answer,
  output logic switch_toggle
);

  // --------------------------------------------------------------------------
  // Power-up resets of the two halves
  // --------------------------------------------------------------------------

  logic hi_rst_n;
  logic lo_rst_n;

  reset_sync u_hi_reset (
    .clk       (clk_hi),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (hi_rst_n)
  );

  reset_sync u_lo_reset (
    .clk       (clk_lo),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (lo_rst_n)
  );

  // --------------------------------------------------------------------------
  // Request, applied in clk_lo
  // --------------------------------------------------------------------------

  logic request_high;
  logic applied_high;
  logic switching;
  logic hi_copy;
  logic hi_copy_seen;
  logic lo_enable;
  logic lo_copy;
  logic switch_done;

  // The request is MODE.LOW inverted, so that the synchronizer's reset
  // value asks for CLK_LO. It comes from a pclk register behind the
  // handshake's own synchronizer of MODE (apb_regs), so every value applied
  // here is one that the handshake sees and covers with a request.
  sync_bit u_request_sync (
    .clk   (clk_lo),
    .rst_n (lo_rst_n),
    .d     (mode_high),
    .q     (request_high)
  );

  sync_bit u_hi_copy_sync (
    .clk   (clk_lo),
    .rst_n (lo_rst_n),
    .d     (hi_copy),
    .q     (hi_copy_seen)
  );

  assign switch_done = applied_high ? (hi_copy_seen && !lo_copy)
                                    : (lo_enable && !hi_copy_seen);

  always_ff @(posedge clk_lo or negedge lo_rst_n) begin
    if (!lo_rst_n) begin
      applied_high  <= 1'b0;
      switching     <= 1'b0;
      switch_toggle <= 1'b0;
    end else if (!switching) begin
      if (request_high != applied_high) begin
        applied_high  <= request_high;
        switching     <= 1'b1;
        switch_toggle <= ~switch_toggle;
      end
    end else if (switch_done) begin
      switching <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Answer to the APB side
  // --------------------------------------------------------------------------

  logic switch_request_seen;

  sync_bit u_switch_request_sync (
    .clk   (clk_lo),
    .rst_n (lo_rst_n),
    .d     (switch_request),
    .q     (switch_request_seen)
  );

  // The answer may rise only while no switch is in progress or waiting, and
  // it then stays high until the request falls. The APB side raises the
  // request at least three pclk cycles (60 ns) after the change of
  // mode_high that it covers, and both crossings are bounded at 20 ns, so
  // the change reaches u_request_sync more than a clk_lo period ahead of the
  // request. Even when
  // its first stage goes metastable, request_high is current by the cycle
  // in which the request is seen here.
  always_ff @(posedge clk_lo or negedge lo_rst_n) begin
    if (!lo_rst_n) begin
      switch_answer <= 1'b0;
    end else begin
      switch_answer <= switch_request_seen &&
                       (switch_answer || (!switching && request_high == applied_high));
    end
  end

  // --------------------------------------------------------------------------
  // clk_lo half
  // --------------------------------------------------------------------------

  sync_bit u_lo_enable_sync (
    .clk   (clk_lo),
    .rst_n (lo_rst_n),
    .d     (~applied_high & ~hi_copy),
    .q     (lo_enable)
  );

  // Copy taken once the gate's latch holds the enable for the next pulse
  always_ff @(negedge clk_lo or negedge lo_rst_n) begin
    if (!lo_rst_n) begin
      lo_copy <= 1'b0;
    end else begin
      lo_copy <= lo_enable;
    end
  end

  // --------------------------------------------------------------------------
  // clk_hi half
  // --------------------------------------------------------------------------

  logic hi_enable;

  // Both inputs are clk_lo registers on opposite edges, so at most one of
  // them changes at a time and the gate in front of the synchronizer
  // cannot glitch.
  sync_bit u_hi_enable_sync (
    .clk   (clk_hi),
    .rst_n (hi_rst_n),
    .d     (applied_high & ~lo_copy),
    .q     (hi_enable)
  );

  always_ff @(negedge clk_hi or negedge hi_rst_n) begin
    if (!hi_rst_n) begin
      hi_copy <= 1'b0;
    end else begin
      hi_copy <= hi_enable;
    end
  end

  // --------------------------------------------------------------------------
  // Gates and OR
  // --------------------------------------------------------------------------

  logic hi_gated;
  logic lo_gated;

  clock_enable_gate u_hi_gate (
    .clk    (clk_hi),
    .enable (hi_enable),
    .gclk   (hi_gated)
  );

  clock_enable_gate u_lo_gate (
    .clk    (clk_lo),
    .enable (lo_enable),
    .gclk   (lo_gated)
  );

  clock_or u_or (
    .clk0 (hi_gated),
    .clk1 (lo_gated),
    .clk  (gated_clk)
  );

endmodule
