// ============================================================================
// fifo_gray_pointer.sv   FIFO pointer in binary and Gray code
// ============================================================================

module fifo_gray_pointer #(
  parameter int WIDTH = 5
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             advance,
  output logic [WIDTH-1:0] binary,
  output logic [WIDTH-1:0] gray,
  output logic [WIDTH-1:0] gray_next
);

  logic [WIDTH-1:0] binary_next;

  assign binary_next = binary + WIDTH'(advance);
  assign gray_next   = binary_next ^ (binary_next >> 1);

  // The Gray value is a register of its own so that only one bit changes
  // at the synchronizers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      binary <= '0;
      gray   <= '0;
    end else begin
      binary <= binary_next;
      gray   <= gray_next;
    end
  end

endmodule
