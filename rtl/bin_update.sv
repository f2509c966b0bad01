// ============================================================================
// bin_update.sv   Count and sum update at one bank
// ============================================================================

module bin_update
  import cabourg_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Sample copied at E0 and written at E2
  input  logic        load,
  input  logic        half,
  input  logic [11:0] intensity,
  input  logic        write,

  // Bank pins
  input  logic [63:0] read_data,
  output logic [63:0] write_data,
  output logic [63:0] write_mask,
  output logic        saturated,

  // Write in this cycle, for the binner assertions
  output logic        writing
);

  // --------------------------------------------------------------------------
  // Sample copy at the bank
  // --------------------------------------------------------------------------

  logic        bin_half;
  logic [11:0] bin_intensity;
  logic        update;
  logic        bin_enable;
  logic        bin_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update <= 1'b0;
    end else begin
      update <= write;
    end
  end

  assign bin_enable = load;

  clock_gate u_bin_gate (
    .clk     (clk),
    .enable  (bin_enable),
    .scan_en (1'b0),
    .gclk    (bin_clk)
  );

  always_ff @(posedge bin_clk) begin
    if (load) begin
      bin_half      <= half;
      bin_intensity <= intensity;
    end
  end

  // --------------------------------------------------------------------------
  // Count and sum
  // --------------------------------------------------------------------------

  // Both halves are updated and the mask writes the sampled one, which keeps
  // the half select out of the data path. A full bin is masked off, so it
  // keeps its count and sum.
  logic [31:0] result_low;
  logic [31:0] result_high;
  logic        full_low;
  logic        full_high;
  logic        full;

  assign full_low    = (read_data[31:22] == COUNT_BITS'(COUNT_MAX));
  assign full_high   = (read_data[63:54] == COUNT_BITS'(COUNT_MAX));
  assign full        = bin_half ? full_high : full_low;
  assign result_low  = {read_data[31:22] + 10'd1, read_data[21:0] + SUM_BITS'(bin_intensity)};
  assign result_high = {read_data[63:54] + 10'd1, read_data[53:32] + SUM_BITS'(bin_intensity)};

  // Outside a sample write the bank is cleared or read, so the data is zero
  // and every bit is enabled.
  assign write_data = {result_high, result_low} & {64{update}};
  assign write_mask = update ? {{32{bin_half & ~full}}, {32{~bin_half & ~full}}} : '1;
  assign saturated  = update & full;
  assign writing    = update;

endmodule
