// ============================================================================
// mean_divider.sv   Pipelined bin mean, one quotient bit per stage
// ============================================================================

module mean_divider
  import cabourg_pkg::*;
(
  input  logic                 clk,
  input  logic                 unit_enable,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic [31:0]          in_bin,
  output logic                 out_valid,
  output logic [BIN_BITS-1:0]  out_mean
);

  localparam int STAGES = WORD_BITS;

  // --------------------------------------------------------------------------
  // Unit clock
  // --------------------------------------------------------------------------

  // The divider's stages lie along the image banks' read data, away from
  // the rest of the image processor, so they have a unit gate of their own
  // with the image processor's enable and a clock tree of their own.
  logic unit_clk;

  clock_gate u_unit_gate (
    .clk     (clk),
    .enable  (unit_enable),
    .scan_en (1'b0),
    .gclk    (unit_clk)
  );

  // --------------------------------------------------------------------------
  // Restoring division
  // --------------------------------------------------------------------------

  // The sum never exceeds 4095 times the count, so the partial remainder
  // shifted down by the quotient bit stays below twice the count and each
  // stage compares only an 11-bit window with the count.
  logic                  valid      [STAGES];
  logic [SUM_BITS-1:0]   remainder  [STAGES];
  logic [COUNT_BITS-1:0] divisor    [STAGES];
  logic [WORD_BITS-1:0]  quotient   [STAGES];
  logic                  empty      [STAGES];

  logic [SUM_BITS-1:0]   stage_remainder [STAGES];
  logic [COUNT_BITS-1:0] stage_divisor   [STAGES];
  logic [WORD_BITS-1:0]  stage_quotient  [STAGES];
  logic                  stage_empty     [STAGES];
  logic                  stage_valid     [STAGES];

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    localparam int BIT = STAGES - 1 - s;

    logic [COUNT_BITS:0]   window;
    logic [COUNT_BITS+1:0] difference;
    logic [SUM_BITS-1:0]   next_remainder;
    logic                  take;

    if (s == 0) begin : g_input
      assign stage_valid[s]     = in_valid;
      assign stage_remainder[s] = in_bin[SUM_BITS-1:0];
      assign stage_divisor[s]   = in_bin[31:SUM_BITS];
      assign stage_quotient[s]  = '0;
      assign stage_empty[s]     = (in_bin[31:SUM_BITS] == '0);
    end else begin : g_chain
      assign stage_valid[s]     = valid[s-1];
      assign stage_remainder[s] = remainder[s-1];
      assign stage_divisor[s]   = divisor[s-1];
      assign stage_quotient[s]  = quotient[s-1];
      assign stage_empty[s]     = empty[s-1];
    end

    assign window     = stage_remainder[s][BIT+COUNT_BITS:BIT];
    assign difference = {1'b0, window} - {2'b00, stage_divisor[s]};
    assign take       = ~difference[COUNT_BITS+1];

    always_comb begin
      next_remainder = stage_remainder[s];
      if (take) begin
        next_remainder[BIT+COUNT_BITS:BIT] = difference[COUNT_BITS:0];
      end
    end

    always_ff @(posedge unit_clk or negedge rst_n) begin
      if (!rst_n) begin
        valid[s] <= 1'b0;
      end else begin
        valid[s] <= stage_valid[s];
      end
    end

    always_ff @(posedge unit_clk) begin
      remainder[s] <= next_remainder;
      divisor[s]   <= stage_divisor[s];
      empty[s]     <= stage_empty[s];
      quotient[s]  <= stage_quotient[s] | (WORD_BITS'(take) << BIT);
    end
  end

  // --------------------------------------------------------------------------
  // Output
  // --------------------------------------------------------------------------

  // An empty bin has mean 0 and carries its flag in the top bit
  assign out_valid = valid[STAGES-1];
  assign out_mean  = empty[STAGES-1] ? {1'b1, {WORD_BITS{1'b0}}} : {1'b0, quotient[STAGES-1]};

endmodule
