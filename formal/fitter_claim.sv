// ============================================================================
// fitter_claim.sv   Fitter claim of the edge list, check and proof top
// ============================================================================

// fitter_claimed covers the cycle after fit_start. Where fit_busy is already
// high in every such cycle, the register adds nothing to the list's busy
// terms, which both OR it with fit_busy.
module fitter_claim_check (
  input logic clk,
  input logic rst_n,
  input logic fitter_claimed,
  input logic fit_busy
);

  always_comb begin
    if (rst_n) begin
      assert (!fitter_claimed || fit_busy);
    end
  end

  always_comb begin
    cover (rst_n && fitter_claimed);
  end

endmodule

bind image_proc fitter_claim_check u_fitter_claim_check (
  .clk            (clk),
  .rst_n          (rst_n),
  .fitter_claimed (fitter_claimed),
  .fit_busy       (fit_busy)
);

// ----------------------------------------------------------------------------
// Image processor with the fitter contract
// ----------------------------------------------------------------------------

// The image processor and the fitter take their resets from two equal
// synchronizers of rst_n on the core clock, so one reset serves both here.
module fitter_claim_formal
  import cabourg_pkg::*;
(
  input logic        clk,
  input logic        rst_n,
  input logic        img_valid,
  input logic        img_sel,
  input frame_rec_t  img_rec,
  input logic [63:0] scan_rdata,
  input logic        fit_busy,
  input logic        edge_read,
  input logic [8:0]  edge_addr,
  input logic        dbg_read,
  input logic [8:0]  dbg_index
);

  logic         img_release;
  logic         scan_read;
  logic         scan_clear;
  logic [11:0]  scan_word;
  logic         fit_start;
  image_rec_t   fit_rec;
  logic [31:0]  edge_rdata;
  logic         nofit_valid;
  logic [255:0] nofit_packet;
  logic         dbg_done;
  logic [31:0]  dbg_rdata;
  logic         first = 1'b1;

  image_proc u_image_proc (
    .clk          (clk),
    .rst_n        (rst_n),
    .img_valid    (img_valid),
    .img_sel      (img_sel),
    .img_rec      (img_rec),
    .img_release  (img_release),
    .scan_read    (scan_read),
    .scan_clear   (scan_clear),
    .scan_word    (scan_word),
    .scan_rdata   (scan_rdata),
    .fit_start    (fit_start),
    .fit_rec      (fit_rec),
    .fit_busy     (fit_busy),
    .edge_read    (edge_read),
    .edge_addr    (edge_addr),
    .edge_rdata   (edge_rdata),
    .nofit_valid  (nofit_valid),
    .nofit_packet (nofit_packet),
    .dbg_read     (dbg_read),
    .dbg_index    (dbg_index),
    .dbg_done     (dbg_done),
    .dbg_rdata    (dbg_rdata)
  );

  fitter_contract #(
    .ASSUME (1'b1)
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
