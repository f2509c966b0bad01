// ============================================================================
// binner.sv   Sample accumulation into two ping-pong images
// ============================================================================

module binner
  import cabourg_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Sample FIFO, show-ahead
  input  logic                  fifo_valid,
  input  logic [ENTRY_BITS-1:0] fifo_data,
  output logic                  fifo_pop,

  // Thresholds
  input  core_cfg_t             cfg,
  output logic [4:0]            cfg_loads,
  output logic                  core_ready,

  // Debug hold
  input  logic                  freeze,
  output logic                  frozen,

  // Image handoff
  output logic                  img_valid,
  output logic                  img_sel,
  output frame_rec_t            img_rec,
  input  logic                  img_release,

  // Scan port
  input  logic                  scan_read,
  input  logic                  scan_clear,
  input  logic [11:0]           scan_word,
  output logic [63:0]           scan_rdata,

  // Debug bin read
  input  logic                  dbg_read,
  input  logic [12:0]           dbg_bin,
  output logic                  dbg_done,
  output logic [31:0]           dbg_rdata,

  // Counters
  output logic                  frame_dropped,
  output logic [31:0]           stat_frames,
  output logic [31:0]           stat_dropped,
  output logic [31:0]           stat_hits,
  output logic [31:0]           stat_saturated,
  output logic [17:0]           stat_last_hit_total
);

  localparam logic [1:0] IMAGE_FREE    = 2'd0;
  localparam logic [1:0] IMAGE_DONE    = 2'd1;
  localparam logic [1:0] IMAGE_HELD    = 2'd2;
  localparam logic [1:0] IMAGE_OFFERED = 2'd3;

  localparam logic [17:0] HIT_TOTAL_MAX = '1;

  // --------------------------------------------------------------------------
  // Clear after reset
  // --------------------------------------------------------------------------

  logic       clearing;
  logic [8:0] clear_address;
  logic       clear_enable;
  logic       clear_clk;

  assign clear_enable = clearing;

  clock_gate u_clear_gate (
    .clk     (clk),
    .enable  (clear_enable || !rst_n),
    .scan_en (1'b0),
    .gclk    (clear_clk)
  );

  always_ff @(posedge clear_clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing      <= 1'b1;
      clear_address <= '0;
      core_ready    <= 1'b0;
    end else if (clearing) begin
      clear_address <= clear_address + 9'd1;
      if (clear_address == 9'(BANK_WORDS - 1)) begin
        clearing   <= 1'b0;
        core_ready <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Image states
  // --------------------------------------------------------------------------

  logic [1:0] state_a;
  logic [1:0] state_b;
  logic       active;
  logic       active_free;
  logic       held_a;
  logic       held_b;
  logic       held_any;

  assign active_free = active ? (state_b == IMAGE_FREE) : (state_a == IMAGE_FREE);
  assign held_a      = (state_a == IMAGE_HELD);
  assign held_b      = (state_b == IMAGE_HELD);
  assign held_any    = held_a | held_b;

  // FROZEN leaves the core domain, so it comes from a register: the state
  // codes can pass through HELD on their way between other states.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frozen <= 1'b0;
    end else begin
      frozen <= held_any;
    end
  end

  // --------------------------------------------------------------------------
  // Entry intake
  // --------------------------------------------------------------------------

  // One entry every three cycles: a sample read in the cycle after its pop
  // writes two cycles later, and the next read follows that write. An entry
  // with a frame token and a sample takes two slots, token first, and leaves
  // the FIFO with the second.
  logic [1:0]  slot_busy;
  logic        take;
  logic [1:0]  entry_kind;
  logic        entry_pair;
  logic        pair_token_taken;
  logic        entry_sample;
  logic        entry_token;
  logic        take_sample;
  logic        take_token;
  logic        finish;
  logic        token_dropped;
  logic        token_switch;
  logic        sample_a;
  logic        sample_b;
  logic        slot_a;
  logic        slot_b;

  assign entry_kind    = fifo_data[ENTRY_KIND +: 2];
  assign entry_pair    = (entry_kind == ENTRY_FRAME_SAMPLE);
  assign entry_sample  = (entry_kind == ENTRY_SAMPLE) | (entry_pair & pair_token_taken);
  assign entry_token   = (entry_kind == ENTRY_FRAME) | (entry_pair & ~pair_token_taken);
  assign take          = core_ready & fifo_valid & ~(|slot_busy) & active_free;
  assign fifo_pop      = take & ~(entry_pair & ~pair_token_taken);
  assign take_sample   = take & entry_sample;
  assign take_token    = take & entry_token;
  assign token_switch  = fifo_data[TOKEN_SWITCH];
  assign token_dropped = fifo_data[TOKEN_SWITCH] | fifo_data[TOKEN_OVERFLOW];
  assign sample_a      = take_sample & ~active;
  assign sample_b      = take_sample & active;

  // Issue slots for the image gates, free of the entry decode
  assign slot_a = take & ~active;
  assign slot_b = take & active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_busy <= '0;
    end else begin
      slot_busy <= {slot_busy[0], take};
    end
  end

  // --------------------------------------------------------------------------
  // Images
  // --------------------------------------------------------------------------

  logic        debug_a;
  logic        debug_b;
  logic        saturated_a;
  logic        saturated_b;
  logic [63:0] word_a;
  logic [63:0] word_b;
  logic [5:0]  bank_read_a;
  logic [5:0]  bank_write_a;
  logic [5:0]  bank_read_b;
  logic [5:0]  bank_write_b;
  logic        port_busy_a;
  logic        port_busy_b;
  logic        reading_a;
  logic        waiting_a;
  logic        writing_a;
  logic        reading_b;
  logic        waiting_b;
  logic        writing_b;
  logic [14:0] target_a;
  logic [14:0] target_b;
  logic [5:0]  update_a;
  logic [5:0]  update_b;

  binner_image u_image_a (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear          (clearing),
    .clear_address  (clear_address),
    .sample         (sample_a),
    .sample_slot    (slot_a),
    .sample_bin     (fifo_data[24:12]),
    .sample_value   (fifo_data[11:0]),
    .saturated      (saturated_a),
    .debug_read     (debug_a),
    .debug_word     (dbg_bin[12:1]),
    .owned          (state_a == IMAGE_OFFERED),
    .scan_read      (scan_read),
    .scan_clear     (scan_clear),
    .scan_word      (scan_word),
    .read_word      (word_a),
    .bank_read      (bank_read_a),
    .bank_write     (bank_write_a),
    .port_busy      (port_busy_a),
    .sample_reading (reading_a),
    .sample_waiting (waiting_a),
    .sample_writing (writing_a),
    .sample_target  (target_a),
    .sample_update  (update_a)
  );

  binner_image u_image_b (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear          (clearing),
    .clear_address  (clear_address),
    .sample         (sample_b),
    .sample_slot    (slot_b),
    .sample_bin     (fifo_data[24:12]),
    .sample_value   (fifo_data[11:0]),
    .saturated      (saturated_b),
    .debug_read     (debug_b),
    .debug_word     (dbg_bin[12:1]),
    .owned          (state_b == IMAGE_OFFERED),
    .scan_read      (scan_read),
    .scan_clear     (scan_clear),
    .scan_word      (scan_word),
    .read_word      (word_b),
    .bank_read      (bank_read_b),
    .bank_write     (bank_write_b),
    .port_busy      (port_busy_b),
    .sample_reading (reading_b),
    .sample_waiting (waiting_b),
    .sample_writing (writing_b),
    .sample_target  (target_b),
    .sample_update  (update_b)
  );

  assign scan_rdata = img_sel ? word_b : word_a;

  // --------------------------------------------------------------------------
  // Frame in progress
  // --------------------------------------------------------------------------

  logic        frame_open;
  logic [7:0]  frame_number;
  logic        frame_first;
  logic        frame_saturated;
  logic [17:0] frame_hits;
  core_cfg_t   frame_cfg;
  logic        frame_start;
  logic        cfg_due;
  logic        saturated;
  logic        finished_last;
  frame_rec_t  finished;
  logic        finish_enable;
  logic        finish_clk;
  logic        frame_enable;
  logic        frame_clk;
  logic        cfg_enable;
  logic        cfg_clk;

  assign finish = take_token & fifo_data[TOKEN_PREVIOUS] & frame_open;

  // A take that may finish a frame, without the entry decode
  assign finish_enable = take & fifo_data[TOKEN_PREVIOUS] & frame_open;

  // A saturated bin is counted in the cycle after its write, so the flags of
  // the six banks meet in a register ahead of the counters. The last sample
  // of a frame writes in the cycle its token is taken, so its flag then goes
  // to the finished record.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      saturated     <= 1'b0;
      finished_last <= 1'b0;
    end else begin
      saturated     <= saturated_a | saturated_b;
      finished_last <= finish;
    end
  end

  always_comb begin
    finished                        = '0;
    finished.frame                  = frame_number;
    finished.flags[FLAG_DROPPED]    = token_dropped;
    finished.flags[FLAG_FIRST]      = frame_first;
    finished.flags[FLAG_SATURATED]  = frame_saturated;
    finished.flags[FLAG_SWITCH]     = token_switch;
    finished.hit_total              = frame_hits;
    finished.cfg                    = frame_cfg;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_start <= 1'b0;
      cfg_due     <= 1'b0;
    end else begin
      frame_start <= take_token;
      cfg_due     <= frame_start;
    end
  end

  assign frame_enable = take | saturated;

  clock_gate u_frame_gate (
    .clk     (clk),
    .enable  (frame_enable || !rst_n),
    .scan_en (1'b0),
    .gclk    (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_token_taken <= 1'b0;
      frame_open       <= 1'b0;
      frame_number     <= '0;
      frame_first      <= 1'b0;
      frame_saturated  <= 1'b0;
      frame_hits       <= '0;
    end else if (take_token) begin
      pair_token_taken <= entry_pair;
      frame_open       <= 1'b1;
      frame_number     <= frame_open ? frame_number + 8'd1 : 8'd0;
      frame_first      <= ~frame_open;
      frame_saturated  <= 1'b0;
      frame_hits       <= '0;
    end else begin
      if (saturated && !finished_last) begin
        frame_saturated <= 1'b1;
      end
      if (take_sample) begin
        pair_token_taken <= 1'b0;
      end
      if (take_sample && frame_hits != HIT_TOTAL_MAX) begin
        frame_hits <= frame_hits + 18'd1;
      end
    end
  end

  // The thresholds follow the frame start by one cycle. The front end
  // counts the loads to know when its shadow may change again.
  assign cfg_enable = cfg_due;

  clock_gate u_cfg_gate (
    .clk     (clk),
    .enable  (cfg_enable || !rst_n),
    .scan_en (1'b0),
    .gclk    (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    if (cfg_due) begin
      frame_cfg <= cfg;
    end
  end

  fifo_gray_pointer #(
    .WIDTH (5)
  ) u_load_count (
    .clk       (cfg_clk),
    .rst_n     (rst_n),
    .advance   (cfg_due),
    .binary    (),
    .gray      (cfg_loads),
    .gray_next ()
  );

  // --------------------------------------------------------------------------
  // Finished records
  // --------------------------------------------------------------------------

  frame_rec_t record_a;
  frame_rec_t record_b;
  logic       record_a_enable;
  logic       record_a_clk;
  logic       record_b_enable;
  logic       record_b_clk;

  assign record_a_enable = (finish_enable & ~active) | (saturated & finished_last & active);
  assign record_b_enable = (finish_enable & active) | (saturated & finished_last & ~active);

  clock_gate u_record_a_gate (
    .clk     (clk),
    .enable  (record_a_enable),
    .scan_en (1'b0),
    .gclk    (record_a_clk)
  );

  clock_gate u_record_b_gate (
    .clk     (clk),
    .enable  (record_b_enable),
    .scan_en (1'b0),
    .gclk    (record_b_clk)
  );

  always_ff @(posedge record_a_clk) begin
    if (finish && !active) begin
      record_a <= finished;
    end
    if (saturated && finished_last && active) begin
      record_a.flags[FLAG_SATURATED] <= 1'b1;
    end
  end

  always_ff @(posedge record_b_clk) begin
    if (finish && active) begin
      record_b <= finished;
    end
    if (saturated && finished_last && !active) begin
      record_b.flags[FLAG_SATURATED] <= 1'b1;
    end
  end

  assign img_rec = img_sel ? record_b : record_a;

  // --------------------------------------------------------------------------
  // Ping-pong and handoff
  // --------------------------------------------------------------------------

  logic       hold_next;
  logic [1:0] finish_state;
  logic       offer;
  logic       offer_sel;

  assign hold_next    = freeze & ~held_any;
  assign finish_state = hold_next ? IMAGE_HELD : IMAGE_DONE;

  // Of two finished images the one the binner waits for finished first
  always_comb begin
    offer     = 1'b0;
    offer_sel = active;
    if (!img_valid) begin
      if ((active ? state_b : state_a) == IMAGE_DONE) begin
        offer     = 1'b1;
        offer_sel = active;
      end else if ((active ? state_a : state_b) == IMAGE_DONE) begin
        offer     = 1'b1;
        offer_sel = ~active;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_a   <= IMAGE_FREE;
      state_b   <= IMAGE_FREE;
      active    <= 1'b0;
      img_valid <= 1'b0;
      img_sel   <= 1'b0;
    end else begin
      if (finish) begin
        active <= ~active;
      end

      if (finish && !active) begin
        state_a <= finish_state;
      end else if (state_a == IMAGE_HELD && !freeze) begin
        state_a <= IMAGE_DONE;
      end else if (offer && !offer_sel) begin
        state_a <= IMAGE_OFFERED;
      end else if (state_a == IMAGE_OFFERED && img_valid && img_release && !img_sel) begin
        state_a <= IMAGE_FREE;
      end

      if (finish && active) begin
        state_b <= finish_state;
      end else if (state_b == IMAGE_HELD && !freeze) begin
        state_b <= IMAGE_DONE;
      end else if (offer && offer_sel) begin
        state_b <= IMAGE_OFFERED;
      end else if (state_b == IMAGE_OFFERED && img_valid && img_release && img_sel) begin
        state_b <= IMAGE_FREE;
      end

      if (offer) begin
        img_valid <= 1'b1;
        img_sel   <= offer_sel;
      end else if (img_release) begin
        img_valid <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Debug bin read
  // --------------------------------------------------------------------------

  logic [2:0]  debug_stage;
  logic        debug_image;
  logic        debug_half;
  logic [63:0] debug_word;
  logic        debug_enable;
  logic        debug_clk;

  assign debug_a    = dbg_read & held_a;
  assign debug_b    = dbg_read & ~held_a & held_b;
  assign debug_word = debug_image ? word_b : word_a;

  // Open from the request until DBG_DONE has fallen again
  assign debug_enable = dbg_read | (|debug_stage) | dbg_done;

  clock_gate u_debug_gate (
    .clk     (clk),
    .enable  (debug_enable || !rst_n),
    .scan_en (1'b0),
    .gclk    (debug_clk)
  );

  always_ff @(posedge debug_clk or negedge rst_n) begin
    if (!rst_n) begin
      debug_stage <= '0;
      debug_image <= 1'b0;
      debug_half  <= 1'b0;
      dbg_done    <= 1'b0;
      dbg_rdata   <= '0;
    end else begin
      debug_stage <= {debug_stage[1:0], debug_a | debug_b};
      dbg_done    <= 1'b0;

      if (dbg_read) begin
        debug_image <= ~held_a;
        debug_half  <= dbg_bin[0];
      end

      if (dbg_read && !held_any) begin
        dbg_done  <= 1'b1;
        dbg_rdata <= '0;
      end else if (debug_stage[2]) begin
        dbg_done  <= 1'b1;
        dbg_rdata <= debug_half ? debug_word[63:32] : debug_word[31:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  logic count_enable;
  logic count_clk;
  logic saturated_enable;
  logic saturated_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_dropped <= 1'b0;
    end else begin
      frame_dropped <= finish & token_dropped;
    end
  end

  assign count_enable = take;

  clock_gate u_count_gate (
    .clk     (clk),
    .enable  (count_enable || !rst_n),
    .scan_en (1'b0),
    .gclk    (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_frames <= '0;
      stat_hits   <= '0;
    end else begin
      if (take_token) begin
        stat_frames <= stat_frames + 32'd1;
      end
      if (take_sample) begin
        stat_hits <= stat_hits + 32'd1;
      end
    end
  end

  clock_gate u_finish_gate (
    .clk     (clk),
    .enable  (finish_enable || !rst_n),
    .scan_en (1'b0),
    .gclk    (finish_clk)
  );

  always_ff @(posedge finish_clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_dropped        <= '0;
      stat_last_hit_total <= '0;
    end else begin
      if (finish && token_dropped) begin
        stat_dropped <= stat_dropped + 32'd1;
      end
      if (finish) begin
        stat_last_hit_total <= frame_hits;
      end
    end
  end

  assign saturated_enable = saturated;

  clock_gate u_saturated_gate (
    .clk     (clk),
    .enable  (saturated_enable || !rst_n),
    .scan_en (1'b0),
    .gclk    (saturated_clk)
  );

  always_ff @(posedge saturated_clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_saturated <= '0;
    end else if (saturated) begin
      stat_saturated <= stat_saturated + 32'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // The checks wait for rst_n to be a known 1, so that a four-state start,
  // whose history holds unknowns, does not fire them.

  // Every sample write lands within four cycles of its read, to the word read
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $past(reading_a, 4) !== 1'b1 || writing_a || $past(writing_a, 1) || $past(writing_a, 2) || $past(writing_a, 3));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $past(reading_b, 4) !== 1'b1 || writing_b || $past(writing_b, 1) || $past(writing_b, 2) || $past(writing_b, 3));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(waiting_a || writing_a) || (target_a == $past(target_a)));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(waiting_b || writing_b) || (target_b == $past(target_b)));

  // Exactly the bank written adds the sample
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) update_a == (writing_a ? bank_write_a : 6'b0));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) update_b == (writing_b ? bank_write_b : 6'b0));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !writing_a || $onehot(update_a));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !writing_b || $onehot(update_b));

  // No read meets a write of the same bank, and no read overtakes a pending write
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (bank_read_a & bank_write_a) == '0);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (bank_read_b & bank_write_b) == '0);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(reading_a && (waiting_a || writing_a)));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(reading_b && (waiting_b || writing_b)));

  // The scan port and the binner never share an image
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(state_a == IMAGE_OFFERED && port_busy_a));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(state_b == IMAGE_OFFERED && port_busy_b));

endmodule
