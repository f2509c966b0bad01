// ============================================================================
// image_proc.sv   Image pass: means, glints, pupil edge, clearing
// ============================================================================

module image_proc
  import cabourg_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Image handoff
  input  logic         img_valid,
  input  logic         img_sel,
  input  frame_rec_t   img_rec,
  output logic         img_release,

  // Scan port
  output logic         scan_read,
  output logic         scan_clear,
  output logic [11:0]  scan_word,
  input  logic [63:0]  scan_rdata,

  // Fitter
  output logic         fit_start,
  output image_rec_t   fit_rec,
  input  logic         fit_busy,
  input  logic         edge_read,
  input  logic [8:0]   edge_addr,
  output logic [31:0]  edge_rdata,

  // Packet without fit
  output logic         nofit_valid,
  output logic [255:0] nofit_packet,

  // Debug edge read
  input  logic         dbg_read,
  input  logic [8:0]   dbg_index,
  output logic         dbg_done,
  output logic [31:0]  dbg_rdata
);

  localparam logic [2:0] PASS_IDLE   = 3'd0;
  localparam logic [2:0] PASS_SCAN   = 3'd1;
  localparam logic [2:0] PASS_DRAIN  = 3'd2;
  localparam logic [2:0] PASS_GLINTS = 3'd3;

  // One row past the image is run through the pipeline without reading the
  // image, so that the last row's horizontal pairs are evaluated.
  localparam int ROW_WORDS   = IMG_W / 2;
  localparam int LAST_REAL   = IMG_WORDS - 1;
  localparam int LAST_WORD   = IMG_WORDS + ROW_WORDS - 1;
  localparam int PIPE_STAGES = 19;

  // Word pipeline, in cycles after the scan read
  localparam int AT_DATA        = 2;
  localparam int AT_LOW_BIN     = 3;
  localparam int AT_HIGH_BIN    = 4;
  localparam int AT_READ_MID    = 13;
  localparam int AT_READ_TOP    = 14;
  localparam int AT_MEAN_LOW    = 15;
  localparam int AT_MEAN_HIGH   = 16;
  localparam int AT_COLUMN_LOW  = 16;
  localparam int AT_COLUMN_HIGH = 17;
  localparam int AT_WRITE       = 18;

  // --------------------------------------------------------------------------
  // Pass control
  // --------------------------------------------------------------------------

  logic [2:0]  state;
  logic        take;
  frame_rec_t  record;
  logic        fitter_was_busy;
  logic        fitter_claimed;
  logic [11:0] word_index;
  logic [1:0]  phase;
  logic        room;
  logic        issue;
  logic        issue_real;
  logic        drained;
  logic        edge_empty;
  logic        glint_idle;
  logic        glint_done;
  logic [PIPE_STAGES-1:0] pipe_valid;
  logic [PIPE_STAGES-1:0] pipe_real;
  logic        evaluate;
  logic [1:0]  release_stage;

  assign take       = (state == PASS_IDLE) && img_valid;
  assign issue      = (state == PASS_SCAN) && (phase == 2'd0) && room;
  assign issue_real = (word_index <= 12'(LAST_REAL));
  assign drained    = !(|pipe_valid) && !evaluate && glint_idle && edge_empty;

  // Unit clock
  // The gate also opens on img_valid itself, so that an offered image is
  // taken in the cycle it arrives even when the unit clock was stopped. It
  // is open in reset, so that the mean divider's data stages, which have no
  // reset, settle as they do on the free clock while the reset lasts. The
  // mean divider has a unit gate of its own with this enable.
  logic unit_active;
  logic unit_enable;
  logic unit_gate_enable;
  logic unit_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unit_active <= 1'b1;
    end else begin
      unit_active <= img_valid | (state != PASS_IDLE) | fit_start | fitter_claimed;
    end
  end

  // The unit's outgoing pulses open the gate themselves, so that each one
  // falls after its cycle whatever the pass state did.
  assign unit_enable = unit_active | img_valid | fit_start | nofit_valid | img_release;

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(fit_start || nofit_valid || img_release) || unit_enable);

  // The fine gates, here and in the submodules, run on the free clock and
  // take this enable as a term of their own. No flip-flop then sits behind
  // two gates, and each fine gate still closes in every cycle that the unit
  // gate does.
  assign unit_gate_enable = unit_enable || !rst_n;

  clock_gate u_unit_gate (
    .clk     (clk),
    .enable  (unit_gate_enable),
    .scan_en (1'b0),
    .gclk    (unit_clk)
  );

  // The issue grid stays on the free clock, which keeps the first issue of
  // a pass on the same cycle whether or not the unit clock was stopped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      // Words are issued on a three-cycle grid, which keeps the line buffer
      // accesses of successive words apart after a hold.
      phase <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= PASS_IDLE;
      fitter_was_busy <= 1'b0;
      fitter_claimed  <= 1'b0;
    end else begin
      if (fit_start) begin
        fitter_claimed <= 1'b1;
      end else if (fit_busy) begin
        fitter_claimed <= 1'b0;
      end

      case (state)
        PASS_IDLE: begin
          if (take) begin
            state           <= PASS_SCAN;
            fitter_was_busy <= fit_busy | fitter_claimed | fit_start;
          end
        end
        PASS_SCAN: begin
          if (issue && word_index == 12'(LAST_WORD)) begin
            state <= PASS_DRAIN;
          end
        end
        PASS_DRAIN: begin
          if (drained) begin
            state <= PASS_GLINTS;
          end
        end
        default: begin
          if (glint_done) begin
            state <= PASS_IDLE;
          end
        end
      endcase
    end
  end

  // Word index
  logic index_enable;
  logic index_clk;

  assign index_enable = take | ((state == PASS_SCAN) && (phase == 2'd0));

  clock_gate u_index_gate (
    .clk     (clk),
    .enable  ((index_enable || !rst_n) && unit_gate_enable),
    .scan_en (1'b0),
    .gclk    (index_clk)
  );

  always_ff @(posedge index_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_index <= '0;
      scan_word  <= '0;
    end else begin
      if (take) begin
        word_index <= '0;
      end else if (issue) begin
        word_index <= word_index + 12'd1;
      end
      if (issue && issue_real) begin
        scan_word <= word_index;
      end
    end
  end

  // Record
  logic record_enable;
  logic record_clk;

  assign record_enable = take;

  clock_gate u_record_gate (
    .clk     (clk),
    .enable  (record_enable && unit_gate_enable),
    .scan_en (1'b0),
    .gclk    (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record <= img_rec;
  end

  // --------------------------------------------------------------------------
  // Scan port
  // --------------------------------------------------------------------------

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_read     <= 1'b0;
      scan_clear    <= 1'b0;
      pipe_valid    <= '0;
      pipe_real     <= '0;
      release_stage <= '0;
      img_release   <= 1'b0;
    end else begin
      scan_read  <= issue & issue_real;
      scan_clear <= pipe_real[0];

      pipe_valid <= {pipe_valid[PIPE_STAGES-2:0], issue};
      pipe_real  <= {pipe_real[PIPE_STAGES-2:0], issue & issue_real};

      // Released once the last word has been cleared
      release_stage <= {release_stage[0], issue && word_index == 12'(LAST_REAL)};
      img_release   <= release_stage[1];
    end
  end

  // --------------------------------------------------------------------------
  // Means
  // --------------------------------------------------------------------------

  logic [63:0]         image_word;
  logic                mean_valid;
  logic [BIN_BITS-1:0] mean;

  // Image word
  logic word_enable;
  logic word_clk;

  assign word_enable = pipe_valid[AT_DATA];

  clock_gate u_word_gate (
    .clk     (clk),
    .enable  (word_enable && unit_gate_enable),
    .scan_en (1'b0),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk) begin
    image_word <= pipe_real[AT_DATA] ? scan_rdata : '0;
  end

  mean_divider u_mean_divider (
    .clk         (clk),
    .unit_enable (unit_gate_enable),
    .rst_n       (rst_n),
    .in_valid    (pipe_valid[AT_LOW_BIN] | pipe_valid[AT_HIGH_BIN]),
    .in_bin      (pipe_valid[AT_HIGH_BIN] ? image_word[63:32] : image_word[31:0]),
    .out_valid   (mean_valid),
    .out_mean    (mean)
  );

  // --------------------------------------------------------------------------
  // Line buffer
  // --------------------------------------------------------------------------

  // Four lines of 48 words, two means a word. Each image word takes a read of
  // the line above, a read of the line two above and a write of its own line.
  logic [6:0]          read_row;
  logic [5:0]          read_column;
  logic [6:0]          write_row;
  logic [5:0]          write_column;
  logic                line_enable;
  logic                line_write;
  logic                line_read;
  logic [7:0]          line_address;
  logic [31:0]         line_data;
  logic [31:0]         line_rdata;
  logic [BIN_BITS-1:0] mean_low;
  logic [BIN_BITS-1:0] mean_high;
  logic [31:0]         line_above;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_enable  <= 1'b0;
      line_write   <= 1'b0;
      line_read    <= 1'b0;
      line_address <= '0;
      read_row     <= '0;
      read_column  <= '0;
      write_row    <= '0;
      write_column <= '0;
    end else begin
      line_enable <= 1'b0;
      line_write  <= 1'b0;
      line_read   <= 1'b0;

      if (pipe_valid[AT_READ_MID-1]) begin
        line_enable  <= 1'b1;
        line_read    <= 1'b1;
        line_address <= {read_row[1:0] - 2'd1, read_column};
      end else if (pipe_valid[AT_READ_TOP-1]) begin
        line_enable  <= 1'b1;
        line_read    <= 1'b1;
        line_address <= {read_row[1:0] - 2'd2, read_column};
      end else if (pipe_real[AT_WRITE-1]) begin
        line_enable  <= 1'b1;
        line_write   <= 1'b1;
        line_address <= {write_row[1:0], write_column};
      end

      if (take) begin
        read_row     <= '0;
        read_column  <= '0;
        write_row    <= '0;
        write_column <= '0;
      end else begin
        if (pipe_valid[AT_READ_TOP-1]) begin
          read_column <= (read_column == 6'(ROW_WORDS - 1)) ? 6'd0 : read_column + 6'd1;
          if (read_column == 6'(ROW_WORDS - 1)) begin
            read_row <= read_row + 7'd1;
          end
        end
        if (pipe_valid[AT_WRITE-1]) begin
          write_column <= (write_column == 6'(ROW_WORDS - 1)) ? 6'd0 : write_column + 6'd1;
          if (write_column == 6'(ROW_WORDS - 1)) begin
            write_row <= write_row + 7'd1;
          end
        end
      end
    end
  end

  // Line data and means
  logic line_data_enable;
  logic line_data_clk;
  logic mean_low_enable;
  logic mean_low_clk;
  logic mean_high_enable;
  logic mean_high_clk;

  assign line_data_enable = pipe_valid[AT_WRITE-1];
  assign mean_low_enable  = pipe_valid[AT_MEAN_LOW];
  assign mean_high_enable = pipe_valid[AT_MEAN_HIGH];

  clock_gate u_line_data_gate (
    .clk     (clk),
    .enable  (line_data_enable && unit_gate_enable),
    .scan_en (1'b0),
    .gclk    (line_data_clk)
  );

  clock_gate u_mean_low_gate (
    .clk     (clk),
    .enable  (mean_low_enable && unit_gate_enable),
    .scan_en (1'b0),
    .gclk    (mean_low_clk)
  );

  clock_gate u_mean_high_gate (
    .clk     (clk),
    .enable  (mean_high_enable && unit_gate_enable),
    .scan_en (1'b0),
    .gclk    (mean_high_clk)
  );

  always_ff @(posedge line_data_clk) begin
    line_data <= {{(32 - 2 * BIN_BITS){1'b0}}, mean_high, mean_low};
  end

  always_ff @(posedge mean_low_clk) begin
    mean_low   <= mean;
    line_above <= line_rdata;
  end

  always_ff @(posedge mean_high_clk) begin
    mean_high <= mean;
  end

  // The line buffer runs on the free clock like the other memories, as its
  // capture gate does: its clock pin then leads the capture registers. The
  // pass issues no access while the unit gate is closed, which the assertion
  // below checks, so the macro sees the same accesses as behind the gate.
  sram_256x32 u_line_buf (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .enable      (line_enable),
    .write       (line_write),
    .read        (line_read),
    .address     (line_address),
    .write_data  (line_data),
    .write_mask  ('1),
    .read_data   (line_rdata)
  );

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    unit_gate_enable || !line_enable);

  // --------------------------------------------------------------------------
  // Window
  // --------------------------------------------------------------------------

  // Columns enter as {below, centre row, above}; the window is evaluated
  // for its middle column in the cycle after each column enters.
  logic [2:0][BIN_BITS-1:0]      column;
  logic                          push;
  logic [2:0][2:0][BIN_BITS-1:0] window;
  logic [6:0]                    centre_x;
  logic [6:0]                    centre_row;
  logic                          centre_filled;
  logic [6:0]                    right_x;
  logic [6:0]                    right_row;
  logic                          right_filled;
  logic [6:0]                    column_x;
  logic [6:0]                    column_row;
  logic                          centre_valid;
  logic [5:0]                    centre_y;

  assign push = pipe_valid[AT_COLUMN_LOW] | pipe_valid[AT_COLUMN_HIGH];

  always_comb begin
    if (pipe_valid[AT_COLUMN_HIGH]) begin
      column[2] = mean_high;
      column[1] = line_above[2*BIN_BITS-1:BIN_BITS];
      column[0] = line_rdata[2*BIN_BITS-1:BIN_BITS];
    end else begin
      column[2] = mean_low;
      column[1] = line_above[BIN_BITS-1:0];
      column[0] = line_rdata[BIN_BITS-1:0];
    end
  end

  // Window and column counters
  logic window_enable;
  logic window_clk;
  logic column_enable;
  logic column_clk;

  assign window_enable = push;
  assign column_enable = take | push;

  clock_gate u_window_gate (
    .clk     (clk),
    .enable  (window_enable && unit_gate_enable),
    .scan_en (1'b0),
    .gclk    (window_clk)
  );

  clock_gate u_column_gate (
    .clk     (clk),
    .enable  ((column_enable || !rst_n) && unit_gate_enable),
    .scan_en (1'b0),
    .gclk    (column_clk)
  );

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      evaluate <= 1'b0;
    end else begin
      evaluate <= push;
    end
  end

  always_ff @(posedge column_clk or negedge rst_n) begin
    if (!rst_n) begin
      centre_filled <= 1'b0;
      right_filled  <= 1'b0;
      column_x      <= '0;
      column_row    <= '0;
    end else begin
      if (take) begin
        centre_filled <= 1'b0;
        right_filled  <= 1'b0;
        column_x      <= '0;
        column_row    <= '0;
      end else if (push) begin
        centre_filled <= right_filled;
        right_filled  <= 1'b1;
        column_x      <= (column_x == 7'(IMG_W - 1)) ? 7'd0 : column_x + 7'd1;
        if (column_x == 7'(IMG_W - 1)) begin
          column_row <= column_row + 7'd1;
        end
      end
    end
  end

  always_ff @(posedge window_clk) begin
    window     <= {column, window[2:1]};
    centre_x   <= right_x;
    centre_row <= right_row;
    right_x    <= column_x;
    right_row  <= column_row;
  end

  // The middle column's centre row is one above the row being read
  assign centre_valid = evaluate && centre_filled && (centre_row != 7'd0);
  assign centre_y     = 6'(centre_row - 7'd1);

  // --------------------------------------------------------------------------
  // Glints and edge points
  // --------------------------------------------------------------------------

  logic         glint_finish;
  logic [3:0]   glint_count;
  logic         glint_overflow;
  logic [127:0] glints;
  logic         horizontal;
  logic         vertical;
  logic [6:0]   point_x;
  logic [5:0]   point_y;
  logic [9:0]   edge_count;
  logic         edge_overflow;
  logic         list_idle;

  assign glint_finish = (state == PASS_DRAIN) && drained;

  glint_finder u_glint_finder (
    .clk         (clk),
    .unit_clk    (unit_clk),
    .unit_enable (unit_gate_enable),
    .rst_n       (rst_n),
    .start       (take),
    .threshold   (record.cfg.glint_threshold),
    .evaluate    (centre_valid),
    .window      (window),
    .centre_x    (centre_x),
    .centre_y    (centre_y),
    .finish      (glint_finish),
    .idle        (glint_idle),
    .done        (glint_done),
    .glint_count (glint_count),
    .overflow    (glint_overflow),
    .glints      (glints)
  );

  edge_finder u_edge_finder (
    .clk         (clk),
    .unit_clk    (unit_clk),
    .unit_enable (unit_gate_enable),
    .rst_n       (rst_n),
    .threshold   (record.cfg.pupil_threshold),
    .evaluate    (centre_valid),
    .window      (window),
    .centre_x    (centre_x),
    .centre_y    (centre_y),
    .horizontal  (horizontal),
    .vertical    (vertical),
    .point_x     (point_x),
    .point_y     (point_y)
  );

  // The list is busy from the start of a pass that writes it until the
  // fitter has taken it or the packet has been sent without a fit.
  // It stays on the free clock with gates of its own, because the fitter
  // and debug reads use it while the unit clock is stopped.
  assign list_idle = !((state != PASS_IDLE) && !fitter_was_busy) && !fitter_claimed && !fit_start;

  edge_list u_edge_list (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (take),
    .write_enable (!fitter_was_busy),
    .horizontal   (horizontal),
    .vertical     (vertical),
    .point_x      (point_x),
    .point_y      (point_y),
    .room         (room),
    .empty        (edge_empty),
    .edge_count   (edge_count),
    .overflow     (edge_overflow),
    .fit_busy     (fit_busy),
    .edge_read    (edge_read),
    .edge_addr    (edge_addr),
    .edge_rdata   (edge_rdata),
    .list_idle    (list_idle),
    .dbg_read     (dbg_read),
    .dbg_index    (dbg_index),
    .dbg_done     (dbg_done),
    .dbg_rdata    (dbg_rdata)
  );

  // --------------------------------------------------------------------------
  // Result
  // --------------------------------------------------------------------------

  logic       no_fit;
  image_rec_t result;

  assign no_fit = record.flags[FLAG_DROPPED] | edge_overflow | fitter_was_busy;

  always_comb begin
    result                                = '0;
    result.rec                            = record;
    result.rec.flags[FLAG_NO_FIT]         = no_fit;
    result.rec.flags[FLAG_EDGE_OVERFLOW]  = edge_overflow;
    result.rec.flags[FLAG_GLINT_OVERFLOW] = glint_overflow;
    result.rec.flags[FLAG_FITTER_BUSY]    = fitter_was_busy;
    result.glint_count                    = glint_count;
    result.edge_count                     = edge_count;
    result.glints                         = glints;
  end

  // Valid in the cycle of the pulse
  assign fit_rec      = result;
  assign nofit_packet = pack_packet(result, '0, 4'd0);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_start   <= 1'b0;
      nofit_valid <= 1'b0;
    end else begin
      fit_start   <= glint_done & ~no_fit;
      nofit_valid <= glint_done & no_fit;
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  assert property (@(posedge clk) disable iff (!rst_n) mean_valid == (pipe_valid[AT_MEAN_LOW] | pipe_valid[AT_MEAN_HIGH]));
  assert property (@(posedge clk) disable iff (!rst_n) !(fit_start && fit_busy));

endmodule
