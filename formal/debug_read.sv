// ============================================================================
// debug_read.sv   Edge list debug read checks and proof tops
// ============================================================================

// Checks on the list memory pins after every debug read issue
module debug_read_check (
  input logic       clk,
  input logic       rst_n,
  input logic       debug_issue,
  input logic [8:0] debug_index,
  input logic       memory_enable,
  input logic       memory_read,
  input logic       memory_write,
  input logic [8:0] memory_address
);

  logic       issued_one;
  logic       issued_two;
  logic [8:0] requested;
  logic       pins_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued_one   <= 1'b0;
      issued_two   <= 1'b0;
      requested    <= '0;
    end else begin
      issued_one   <= debug_issue;
      issued_two   <= issued_one;
      requested    <= debug_index;
    end
  end

  assign pins_read = memory_enable && memory_read && !memory_write;

  always_comb begin
    if (rst_n && issued_one) begin
      assert (pins_read);
      assert (memory_address == requested);
    end
    if (rst_n && issued_two) begin
      assert (!pins_read);
    end
  end

  // The checks above are not vacuous
  always_comb begin
    cover (rst_n && issued_two);
  end

endmodule

bind edge_list debug_read_check u_debug_read_check (
  .clk            (clk),
  .rst_n          (rst_n),
  .debug_issue    (debug_issue),
  .debug_index    (debug_index),
  .memory_enable  (memory_enable),
  .memory_read    (memory_read),
  .memory_write   (memory_write),
  .memory_address (memory_address)
);

// ----------------------------------------------------------------------------
// Image processor with the fitter contract
// ----------------------------------------------------------------------------

module debug_read_formal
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

// ----------------------------------------------------------------------------
// Image processor and fitter wired as in the core
// ----------------------------------------------------------------------------

// The two blocks have reset synchronizers of their own, so the resets are
// left independent after the first cycle.
module debug_read_wired_formal
  import cabourg_pkg::*;
#(
  parameter int LANES = 2
) (
  input logic        clk,
  input logic        image_rst_n,
  input logic        fitter_rst_n,
  input logic        img_valid,
  input logic        img_sel,
  input frame_rec_t  img_rec,
  input logic [63:0] scan_rdata,
  input logic        dbg_read,
  input logic [8:0]  dbg_index
);

  logic         img_release;
  logic         scan_read;
  logic         scan_clear;
  logic [11:0]  scan_word;
  logic         fit_start;
  image_rec_t   fit_rec;
  logic         fit_busy;
  logic         edge_read;
  logic [8:0]   edge_addr;
  logic [31:0]  edge_rdata;
  logic         nofit_valid;
  logic [255:0] nofit_packet;
  logic         dbg_done;
  logic [31:0]  dbg_rdata;
  logic         pkt_valid;
  logic [255:0] pkt_data;
  logic         first = 1'b1;

  image_proc u_image_proc (
    .clk          (clk),
    .rst_n        (image_rst_n),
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

  fitter #(
    .LANES (LANES)
  ) u_fitter (
    .clk        (clk),
    .rst_n      (fitter_rst_n),
    .fit_start  (fit_start),
    .fit_rec    (fit_rec),
    .fit_busy   (fit_busy),
    .edge_read  (edge_read),
    .edge_addr  (edge_addr),
    .edge_rdata (edge_rdata),
    .pkt_valid  (pkt_valid),
    .pkt_data   (pkt_data)
  );

  // Start in reset
  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (!image_rst_n && !fitter_rst_n);
    end
  end

endmodule
