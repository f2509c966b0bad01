// ============================================================================
// fitter_contract.sv   Fitter handshake rules and fitter proof top
// ============================================================================

// Rules on the fitter's outputs, asserted on the fitter and assumed of it by
// the image processor proofs. The history registers have no reset because the
// fitter's outputs are low throughout its reset. A fit_start that a reset
// meets, in its own cycle or the next, need not raise fit_busy.
module fitter_contract #(
  parameter bit ASSUME = 1'b0
) (
  input logic clk,
  input logic rst_n,
  input logic fit_start,
  input logic fit_busy,
  input logic edge_read
);

  logic busy_before;
  logic start_before;
  logic run_before;
  logic rise_after_start;
  logic read_while_busy;
  logic busy_after_start;

  always_ff @(posedge clk) begin
    busy_before  <= fit_busy;
    start_before <= fit_start;
    run_before   <= rst_n;
  end

  assign rise_after_start = busy_before || start_before || !fit_busy;
  assign read_while_busy  = busy_before || !edge_read;
  assign busy_after_start = !(start_before && run_before && rst_n) || fit_busy;

  if (ASSUME) begin : g_assume
    always_comb begin
      assume (rise_after_start);
      assume (read_while_busy);
      assume (busy_after_start);
    end
  end else begin : g_assert
    always_comb begin
      assert (rise_after_start);
      assert (read_while_busy);
      assert (busy_after_start);
    end
  end

endmodule

// ----------------------------------------------------------------------------
// Fitter proof top
// ----------------------------------------------------------------------------

module fitter_formal
  import cabourg_pkg::*;
#(
  parameter int LANES = 2
) (
  input logic        clk,
  input logic        rst_n,
  input logic        fit_start,
  input image_rec_t  fit_rec,
  input logic [31:0] edge_rdata
);

  logic         fit_busy;
  logic         edge_read;
  logic [8:0]   edge_addr;
  logic         pkt_valid;
  logic [255:0] pkt_data;
  logic         first = 1'b1;

  fitter #(
    .LANES (LANES)
  ) u_fitter (
    .clk        (clk),
    .rst_n      (rst_n),
    .fit_start  (fit_start),
    .fit_rec    (fit_rec),
    .fit_busy   (fit_busy),
    .edge_read  (edge_read),
    .edge_addr  (edge_addr),
    .edge_rdata (edge_rdata),
    .pkt_valid  (pkt_valid),
    .pkt_data   (pkt_data)
  );

  fitter_contract #(
    .ASSUME (1'b0)
  ) u_contract (
    .clk       (clk),
    .rst_n     (rst_n),
    .fit_start (fit_start),
    .fit_busy  (fit_busy),
    .edge_read (edge_read)
  );

  // Start in reset
  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (!rst_n);
    end
  end

endmodule
