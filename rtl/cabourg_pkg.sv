// ============================================================================
// cabourg_pkg.sv   Shared constants, records and packet layout
// ============================================================================

package cabourg_pkg;

  // Image
  localparam int IMG_W       = 96;
  localparam int IMG_H       = 64;
  localparam int BINS        = IMG_W * IMG_H;
  localparam int BIN_BITS    = 13;
  localparam int BANKS       = 6;
  localparam int BANK_WORDS  = 512;
  localparam int IMG_WORDS   = BANKS * BANK_WORDS;
  localparam int WORD_BITS   = 12;
  localparam int SUM_BITS    = 22;
  localparam int COUNT_BITS  = 10;
  localparam int COUNT_MAX   = 1023;

  // Edge list and glints
  localparam int EDGE_MAX    = 512;
  localparam int GLINT_MAX   = 8;

  // Sample FIFO entry kinds
  localparam logic [1:0] ENTRY_SAMPLE       = 2'd0;
  localparam logic [1:0] ENTRY_FRAME        = 2'd1;
  localparam logic [1:0] ENTRY_FRAME_SAMPLE = 2'd2;

  localparam int ENTRY_BITS  = 30;
  localparam int ENTRY_KIND  = 28;

  // Frame token bits of the entry
  localparam int TOKEN_PREVIOUS  = 25;
  localparam int TOKEN_SWITCH    = 26;
  localparam int TOKEN_OVERFLOW  = 27;

  // Packet flag bits
  localparam int FLAG_DROPPED        = 0;
  localparam int FLAG_NO_FIT         = 1;
  localparam int FLAG_FIRST          = 2;
  localparam int FLAG_EDGE_OVERFLOW  = 3;
  localparam int FLAG_GLINT_OVERFLOW = 4;
  localparam int FLAG_SATURATED      = 5;
  localparam int FLAG_FITTER_BUSY    = 6;
  localparam int FLAG_SWITCH         = 7;

  // Calibration of the sample domain
  typedef struct packed {
    logic [11:0] offset_x;
    logic [15:0] scale_x;
    logic [4:0]  shift_x;
    logic [11:0] offset_y;
    logic [15:0] scale_y;
    logic [4:0]  shift_y;
  } smp_cfg_t;

  // Thresholds of the core domain
  typedef struct packed {
    logic [11:0] glint_threshold;
    logic [11:0] pupil_threshold;
    logic [23:0] fit_reject;
  } core_cfg_t;

  // What the binner knows of a finished frame
  typedef struct packed {
    logic [7:0]  frame;
    logic [7:0]  flags;
    logic [17:0] hit_total;
    core_cfg_t   cfg;
  } frame_rec_t;

  // Image processor results added to the record
  typedef struct packed {
    frame_rec_t   rec;
    logic [3:0]   glint_count;
    logic [9:0]   edge_count;
    logic [127:0] glints;
  } image_rec_t;

  // Fit results
  typedef struct packed {
    logic [9:0]  inlier_count;
    logic [12:0] centre_x;
    logic [12:0] centre_y;
    logic [11:0] semi_major;
    logic [11:0] semi_minor;
    logic [13:0] angle;
  } ellipse_t;

  // Sample-domain counters, cumulative since rst_n
  typedef struct packed {
    logic [31:0] samples;
    logic [31:0] outside;
    logic [31:0] ambient;
    logic [31:0] discarded;
  } smp_stats_t;

  // Core-domain counters, cumulative since rst_n
  typedef struct packed {
    logic [31:0] frames;
    logic [31:0] dropped;
    logic [31:0] lost;
    logic [31:0] hits;
    logic [31:0] saturated;
    logic [17:0] last_hit_total;
    logic [4:0]  fifo_high_water;
    logic        core_ready;
  } core_stats_t;

  // Four-beat packet, beat 0 in bits 63:0
  function automatic logic [255:0] pack_packet(input image_rec_t image,
                                               input ellipse_t   fit,
                                               input logic [3:0] lost);
    logic [63:0] header;
    logic [63:0] shape;
    header = {image.rec.frame,
              image.rec.flags,
              image.glint_count,
              lost,
              image.rec.hit_total,
              image.edge_count,
              fit.inlier_count,
              2'b00};
    shape  = {fit.centre_x,
              fit.centre_y,
              fit.semi_major,
              fit.semi_minor,
              fit.angle};
    return {image.glints, shape, header};
  endfunction

endpackage
