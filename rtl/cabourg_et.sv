// ============================================================================
// cabourg_et.sv   Eye tracker top level
// ============================================================================

module cabourg_et
  import cabourg_pkg::*;
#(
  parameter int FIT_LANES = 2
) (
  // West: samples
  input  logic        clk_smp,
  input  logic [71:0] smp_data,
  input  logic        smp_valid,
  input  logic        smp_ir_phase,
  input  logic        smp_frame_start,
  output logic        smp_ir_gate,

  // East: gaze port
  output logic        gz_valid,
  output logic        gz_last,
  output logic [63:0] gz_data,
  input  logic        gz_ready,
  output logic        clk_core,

  // South: APB
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,

  // South: clocks, reset and scan
  input  logic        clk_hi,
  input  logic        clk_lo,
  input  logic        scan_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  logic core_clk;
  logic smp_clk;
  logic apb_clk;
  logic fifo_rst_n;
  logic binner_rst_n;
  logic image_rst_n;
  logic fitter_rst_n;
  logic gaze_rst_n;
  logic core_apb_rst_n;
  logic smp_rst_n;
  logic apb_rst_n;
  logic apb_block_rst_n;
  logic apb_power_rst_n;
  logic switch_mode_high;
  logic switch_request;
  logic switch_answer;
  logic switch_toggle;

  clock_ctrl u_clock_ctrl (
    .clk_hi          (clk_hi),
    .clk_lo          (clk_lo),
    .clk_smp_in      (clk_smp),
    .pclk_in         (pclk),
    .scan_clk        (scan_clk),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .rst_n           (rst_n),
    .presetn         (presetn),
    .mode_high       (switch_mode_high),
    .switch_request  (switch_request),
    .core_clk        (core_clk),
    .smp_clk         (smp_clk),
    .apb_clk         (apb_clk),
    .fifo_rst_n      (fifo_rst_n),
    .binner_rst_n    (binner_rst_n),
    .image_rst_n     (image_rst_n),
    .fitter_rst_n    (fitter_rst_n),
    .gaze_rst_n      (gaze_rst_n),
    .core_apb_rst_n  (core_apb_rst_n),
    .smp_rst_n       (smp_rst_n),
    .apb_rst_n       (apb_rst_n),
    .apb_block_rst_n (apb_block_rst_n),
    .apb_power_rst_n (apb_power_rst_n),
    .switch_answer   (switch_answer),
    .switch_toggle   (switch_toggle)
  );

  // --------------------------------------------------------------------------
  // Sample domain
  // --------------------------------------------------------------------------

  smp_cfg_t         smp_cfg;
  smp_stats_t       smp_stats;
  logic             smp_shadow_load;
  logic [4:0]       cfg_loads;
  logic             fifo_write;
  logic [ENTRY_BITS-1:0] fifo_write_data;
  logic             fifo_full;
  logic             core_ready;

  smp_frontend u_smp_frontend (
    .clk             (smp_clk),
    .rst_n           (smp_rst_n),
    .smp_data        (smp_data),
    .smp_valid       (smp_valid),
    .smp_ir_phase    (smp_ir_phase),
    .smp_frame_start (smp_frame_start),
    .smp_ir_gate     (smp_ir_gate),
    .cfg             (smp_cfg),
    .shadow_load     (smp_shadow_load),
    .cfg_loads       (cfg_loads),
    .core_ready      (core_ready),
    .switch_toggle   (switch_toggle),
    .fifo_write      (fifo_write),
    .fifo_data       (fifo_write_data),
    .fifo_full       (fifo_full),
    .stats           (smp_stats)
  );

  logic                  fifo_valid;
  logic [ENTRY_BITS-1:0] fifo_read_data;
  logic                  fifo_pop;
  logic [4:0]            fifo_high_water;

  smp_fifo u_smp_fifo (
    .wr_clk        (smp_clk),
    .wr_rst_n      (smp_rst_n),
    .wr_en         (fifo_write),
    .wr_data       (fifo_write_data),
    .wr_full       (fifo_full),
    .rd_clk        (core_clk),
    .rd_rst_n      (fifo_rst_n),
    .rd_valid      (fifo_valid),
    .rd_data       (fifo_read_data),
    .rd_pop        (fifo_pop),
    .rd_high_water (fifo_high_water)
  );

  // --------------------------------------------------------------------------
  // Core domain
  // --------------------------------------------------------------------------

  core_cfg_t   core_cfg;
  logic        freeze;
  logic        frozen;
  logic        img_valid;
  logic        img_sel;
  frame_rec_t  img_rec;
  logic        img_release;
  logic        scan_read;
  logic        scan_clear;
  logic [11:0] scan_word;
  logic [63:0] scan_rdata;
  logic        dbg_bin_read;
  logic [12:0] dbg_bin;
  logic        dbg_bin_done;
  logic [31:0] dbg_bin_rdata;
  logic [31:0] stat_frames;
  logic [31:0] stat_dropped;
  logic [31:0] stat_hits;
  logic [31:0] stat_saturated;
  logic [17:0] stat_last_hit_total;
  logic        frame_dropped;

  binner u_binner (
    .clk            (core_clk),
    .rst_n          (binner_rst_n),
    .fifo_valid     (fifo_valid),
    .fifo_data      (fifo_read_data),
    .fifo_pop       (fifo_pop),
    .cfg            (core_cfg),
    .cfg_loads      (cfg_loads),
    .core_ready     (core_ready),
    .freeze         (freeze),
    .frozen         (frozen),
    .img_valid      (img_valid),
    .img_sel        (img_sel),
    .img_rec        (img_rec),
    .img_release    (img_release),
    .scan_read      (scan_read),
    .scan_clear     (scan_clear),
    .scan_word      (scan_word),
    .scan_rdata     (scan_rdata),
    .dbg_read       (dbg_bin_read),
    .dbg_bin        (dbg_bin),
    .dbg_done       (dbg_bin_done),
    .dbg_rdata      (dbg_bin_rdata),
    .frame_dropped  (frame_dropped),
    .stat_frames    (stat_frames),
    .stat_dropped   (stat_dropped),
    .stat_hits      (stat_hits),
    .stat_saturated (stat_saturated),
    .stat_last_hit_total (stat_last_hit_total)
  );

  logic         fit_start;
  image_rec_t   fit_rec;
  logic         fit_busy;
  logic         edge_read;
  logic [8:0]   edge_addr;
  logic [31:0]  edge_rdata;
  logic         nofit_valid;
  logic [255:0] nofit_packet;
  logic         dbg_edge_read;
  logic [8:0]   dbg_edge_index;
  logic         dbg_edge_done;
  logic [31:0]  dbg_edge_rdata;

  image_proc u_image_proc (
    .clk          (core_clk),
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
    .dbg_read     (dbg_edge_read),
    .dbg_index    (dbg_edge_index),
    .dbg_done     (dbg_edge_done),
    .dbg_rdata    (dbg_edge_rdata)
  );

  logic         fit_valid;
  logic [255:0] fit_packet;

  fitter #(
    .LANES (FIT_LANES)
  ) u_fitter (
    .clk        (core_clk),
    .rst_n      (fitter_rst_n),
    .fit_start  (fit_start),
    .fit_rec    (fit_rec),
    .fit_busy   (fit_busy),
    .edge_read  (edge_read),
    .edge_addr  (edge_addr),
    .edge_rdata (edge_rdata),
    .pkt_valid  (fit_valid),
    .pkt_data   (fit_packet)
  );

  logic        packet_sent;
  logic        packet_lost;
  logic [31:0] stat_lost;

  gaze_tx u_gaze_tx (
    .clk          (core_clk),
    .rst_n        (gaze_rst_n),
    .fit_valid    (fit_valid),
    .fit_packet   (fit_packet),
    .nofit_valid  (nofit_valid),
    .nofit_packet (nofit_packet),
    .gz_valid     (gz_valid),
    .gz_last      (gz_last),
    .gz_data      (gz_data),
    .gz_ready     (gz_ready),
    .clk_core     (clk_core),
    .packet_sent  (packet_sent),
    .packet_lost  (packet_lost),
    .stat_lost    (stat_lost)
  );

  // --------------------------------------------------------------------------
  // APB domain
  // --------------------------------------------------------------------------

  core_stats_t core_stats;

  assign core_stats.frames          = stat_frames;
  assign core_stats.dropped         = stat_dropped;
  assign core_stats.lost            = stat_lost;
  assign core_stats.hits            = stat_hits;
  assign core_stats.saturated       = stat_saturated;
  assign core_stats.last_hit_total  = stat_last_hit_total;
  assign core_stats.fifo_high_water = fifo_high_water;
  assign core_stats.core_ready      = core_ready;

  apb_regs u_apb_regs (
    .pclk             (apb_clk),
    .apb_rst_n        (apb_rst_n),
    .apb_block_rst_n  (apb_block_rst_n),
    .apb_power_rst_n  (apb_power_rst_n),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .apb_irq          (apb_irq),
    .switch_mode_high (switch_mode_high),
    .switch_request   (switch_request),
    .switch_answer    (switch_answer),
    .smp_clk          (smp_clk),
    .smp_rst_n        (smp_rst_n),
    .smp_shadow_load  (smp_shadow_load),
    .smp_cfg          (smp_cfg),
    .smp_stats        (smp_stats),
    .core_clk         (core_clk),
    .core_rst_n       (core_apb_rst_n),
    .core_cfg         (core_cfg),
    .freeze           (freeze),
    .frozen           (frozen),
    .core_stats       (core_stats),
    .packet_sent      (packet_sent),
    .packet_lost      (packet_lost),
    .frame_dropped    (frame_dropped),
    .dbg_bin_read     (dbg_bin_read),
    .dbg_bin          (dbg_bin),
    .dbg_bin_done     (dbg_bin_done),
    .dbg_bin_rdata    (dbg_bin_rdata),
    .dbg_edge_read    (dbg_edge_read),
    .dbg_edge_index   (dbg_edge_index),
    .dbg_edge_done    (dbg_edge_done),
    .dbg_edge_rdata   (dbg_edge_rdata)
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  // Chains are stitched after placement; the outputs are rewired then.
  assign scan_out = '0;

endmodule
