// ============================================================================
// config_shadow.sv   Calibration shadow copied at frame starts
// ============================================================================

module config_shadow #(
  parameter int               WIDTH = 8,
  parameter logic [WIDTH-1:0] RESET = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             load,
  input  logic             hold_request,
  output logic             hold_ack,
  input  logic [WIDTH-1:0] committed,
  output logic [WIDTH-1:0] shadow
);

  logic [WIDTH-1:0] settled;
  logic             shadow_clk;

  sync_bit u_hold_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (hold_request),
    .q     (hold_ack)
  );

  // The committed set changes only while the hold is acknowledged, so the
  // settled copy never takes it while it moves. A frame start during a hold
  // takes the last whole set instead of skipping the copy.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settled <= RESET;
    end else if (!hold_ack) begin
      settled <= committed;
    end
  end

  clock_gate u_shadow_gate (
    .clk     (clk),
    .enable  (load || !rst_n),
    .scan_en (1'b0),
    .gclk    (shadow_clk)
  );

  always_ff @(posedge shadow_clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow <= RESET;
    end else if (load) begin
      shadow <= settled;
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // The committed set changes only while the copy is held
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    hold_ack || $stable(committed));

endmodule
