// ============================================================================
// sram_512x64.sv   Image bank macro with read capture
// ============================================================================

module sram_512x64 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write,
  input  logic         read,
  input  logic [8:0]   address,
  input  logic [63:0]  write_data,
  input  logic [63:0]  write_mask,
  output logic [63:0]  read_data
);

  logic [63:0] macro_data;
  logic        read_taken;
  logic        capture_clk;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (read),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data),
    .A_BM        (write_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0)
  );

  // Capture at the macro pins
  // The output is late in the cycle after the read, so the register has no
  // multiplexer in front of it and is clocked only when a read was taken.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_taken <= 1'b0;
    end else begin
      read_taken <= enable & read & ~write;
    end
  end

  clock_gate u_capture_gate (
    .clk     (clk),
    .enable  (read_taken),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_data <= macro_data;
  end

  // Enable rule at the pins
  // The six banks of an image share the read and write enables, so those
  // two pins are free while this bank is disabled.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !enable || (read != write));

endmodule
