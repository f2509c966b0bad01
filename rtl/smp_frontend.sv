// ============================================================================
// smp_frontend.sv   Sample capture, mapping, frame tokens and IR gate
// ============================================================================

module smp_frontend
  import cabourg_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [71:0]           smp_data,
  input  logic                  smp_valid,
  input  logic                  smp_ir_phase,
  input  logic                  smp_frame_start,
  output logic                  smp_ir_gate,
  input  smp_cfg_t              cfg,
  output logic                  shadow_load,
  input  logic [4:0]            cfg_loads,
  input  logic                  core_ready,
  input  logic                  switch_toggle,
  output logic                  fifo_write,
  output logic [ENTRY_BITS-1:0] fifo_data,
  input  logic                  fifo_full,
  output smp_stats_t            stats
);

  // --------------------------------------------------------------------------
  // Stage 0: input registers
  // --------------------------------------------------------------------------

  logic        p0_valid;
  logic        p0_ambient;
  logic        p0_start;
  logic [71:0] p0_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p0_valid   <= 1'b0;
      p0_ambient <= 1'b0;
      p0_start   <= 1'b0;
    end else begin
      p0_valid   <= smp_valid;
      p0_ambient <= smp_ir_phase;
      p0_start   <= smp_valid && smp_frame_start;
    end
  end

  always_ff @(posedge clk) begin
    if (smp_valid) begin
      p0_data <= smp_data;
    end
  end

  logic [11:0] p0_channel [4];
  logic [11:0] p0_x;
  logic [11:0] p0_y;

  for (genvar i = 0; i < 4; i++) begin : g_channel
    assign p0_channel[i] = p0_data[12*i +: 12];
  end

  assign p0_x = p0_data[59:48];
  assign p0_y = p0_data[71:60];

  // --------------------------------------------------------------------------
  // Ambient levels
  // --------------------------------------------------------------------------

  logic [11:0] ambient [4];
  logic        ambient_enable;
  logic        ambient_clk;

  assign ambient_enable = p0_valid && p0_ambient;

  clock_gate u_ambient_gate (
    .clk     (clk),
    .enable  (ambient_enable || !rst_n),
    .scan_en (1'b0),
    .gclk    (ambient_clk)
  );

  always_ff @(posedge ambient_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        ambient[i] <= '0;
      end
    end else if (p0_valid && p0_ambient) begin
      for (int i = 0; i < 4; i++) begin
        ambient[i] <= p0_channel[i];
      end
    end
  end

  // --------------------------------------------------------------------------
  // IR gate on a reversal of x
  // --------------------------------------------------------------------------

  logic [11:0] last_x;
  logic        have_last;
  logic        direction_known;
  logic        direction_down;
  logic        moved;
  logic        moving_down;
  logic        reversal;

  assign moved       = have_last && (p0_x != last_x);
  assign moving_down = (p0_x < last_x);
  assign reversal    = p0_valid && !p0_start && moved && direction_known
                       && (moving_down != direction_down);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_x          <= '0;
      have_last       <= 1'b0;
      direction_known <= 1'b0;
      direction_down  <= 1'b0;
    end else if (p0_valid) begin
      last_x    <= p0_x;
      have_last <= 1'b1;
      if (p0_start) begin
        direction_known <= 1'b0;
      end else if (moved) begin
        direction_known <= 1'b1;
        direction_down  <= moving_down;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_ir_gate <= 1'b0;
    end else if (reversal) begin
      smp_ir_gate <= 1'b1;
    end else if (p0_valid) begin
      smp_ir_gate <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 1: ambient subtraction and intensity
  // --------------------------------------------------------------------------

  logic        p1_valid;
  logic        p1_ambient;
  logic        p1_start;
  logic [11:0] p1_intensity;
  logic [11:0] p1_x;
  logic [11:0] p1_y;
  logic [11:0] above [4];
  logic [13:0] intensity_sum;

  always_comb begin
    intensity_sum = '0;
    for (int i = 0; i < 4; i++) begin
      above[i]      = (p0_channel[i] > ambient[i]) ? p0_channel[i] - ambient[i] : 12'd0;
      intensity_sum = intensity_sum + 14'(above[i]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_valid   <= 1'b0;
      p1_ambient <= 1'b0;
      p1_start   <= 1'b0;
    end else begin
      p1_valid   <= p0_valid;
      p1_ambient <= p0_ambient;
      p1_start   <= p0_start;
    end
  end

  always_ff @(posedge clk) begin
    if (p0_valid) begin
      p1_intensity <= intensity_sum[13:2];
      p1_x         <= p0_x;
      p1_y         <= p0_y;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: offset and scale
  // --------------------------------------------------------------------------

  logic               p2_valid;
  logic               p2_ambient;
  logic               p2_start;
  logic [11:0]        p2_intensity;
  logic signed [28:0] p2_product_x;
  logic signed [28:0] p2_product_y;
  logic [4:0]         p2_shift_x;
  logic [4:0]         p2_shift_y;
  logic signed [12:0] delta_x;
  logic signed [12:0] delta_y;
  logic signed [28:0] product_x;
  logic signed [28:0] product_y;

  assign delta_x = $signed({1'b0, p1_x}) - $signed({1'b0, cfg.offset_x});
  assign delta_y = $signed({1'b0, p1_y}) - $signed({1'b0, cfg.offset_y});

  assign product_x = delta_x * $signed({1'b0, cfg.scale_x});
  assign product_y = delta_y * $signed({1'b0, cfg.scale_y});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p2_valid   <= 1'b0;
      p2_ambient <= 1'b0;
      p2_start   <= 1'b0;
    end else begin
      p2_valid   <= p1_valid;
      p2_ambient <= p1_ambient;
      p2_start   <= p1_start;
    end
  end

  // The shifts travel with the sample so that the whole mapping of one
  // sample uses one calibration set.
  always_ff @(posedge clk) begin
    if (p1_valid) begin
      p2_intensity <= p1_intensity;
      p2_product_x <= product_x;
      p2_product_y <= product_y;
      p2_shift_x   <= cfg.shift_x;
      p2_shift_y   <= cfg.shift_y;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3: shift, range check and bin number
  // --------------------------------------------------------------------------

  logic                p3_valid;
  logic                p3_ambient;
  logic                p3_start;
  logic                p3_inside;
  logic [11:0]         p3_intensity;
  logic [BIN_BITS-1:0] p3_bin;
  logic signed [28:0]  bin_x;
  logic signed [28:0]  bin_y;
  logic                in_image;

  assign bin_x  = p2_product_x >>> p2_shift_x;
  assign bin_y  = p2_product_y >>> p2_shift_y;
  assign in_image = (bin_x >= 0) && (bin_x < 29'(IMG_W)) && (bin_y >= 0) && (bin_y < 29'(IMG_H));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p3_valid   <= 1'b0;
      p3_ambient <= 1'b0;
      p3_start   <= 1'b0;
      p3_inside  <= 1'b0;
    end else begin
      p3_valid   <= p2_valid;
      p3_ambient <= p2_ambient;
      p3_start   <= p2_start;
      p3_inside  <= in_image;
    end
  end

  always_ff @(posedge clk) begin
    if (p2_valid) begin
      p3_intensity <= p2_intensity;
      p3_bin       <= BIN_BITS'(bin_y[5:0]) * BIN_BITS'(IMG_W) + BIN_BITS'(bin_x[6:0]);
    end
  end

  // --------------------------------------------------------------------------
  // Ready and switch notices from other domains
  // --------------------------------------------------------------------------

  logic ready_seen;
  logic toggle_seen;
  logic toggle_last;
  logic switch_now;

  sync_bit u_ready_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_ready),
    .q     (ready_seen)
  );

  sync_bit u_toggle_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (switch_toggle),
    .q     (toggle_seen)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_last <= 1'b0;
    end else begin
      toggle_last <= toggle_seen;
    end
  end

  assign switch_now = toggle_seen ^ toggle_last;

  // --------------------------------------------------------------------------
  // Stage 3 decision: tokens and samples
  // --------------------------------------------------------------------------

  localparam int         WAIT_BITS     = 16;
  localparam logic [2:0] COUNTED_FLAGS = 3'b101;

  logic                 frame_open;
  logic                 switch_discard;
  logic                 lost_switch;
  logic                 lost_overflow;
  logic                 token_now;
  logic [2:0]           token_bits;
  logic                 is_ambient;
  logic                 is_outside;
  logic                 is_inside;
  logic                 wanted;
  logic                 waiting;
  logic [2:0]           waiting_flags;
  logic [WAIT_BITS-1:0] waiting_more;
  logic                 waiting_write;
  logic                 waiting_next;
  logic                 token_write;
  logic                 token_queued;
  logic                 token_held;
  logic                 sample_write;
  logic                 discard;
  logic                 overflow;
  logic [1:0]           entry_kind;
  logic [2:0]           entry_flags;

  assign token_now  = p3_valid && p3_start && ready_seen;
  assign token_bits = {lost_overflow, lost_switch || (switch_now && frame_open), frame_open};

  assign is_ambient = p3_valid && p3_ambient;
  assign is_outside = p3_valid && !p3_ambient && !p3_inside;
  assign is_inside  = p3_valid && !p3_ambient && p3_inside;

  // A switch notice that meets a frame start belongs to the frame that ends
  // there, so the new frame is kept.
  assign wanted = is_inside && ready_seen
                  && (token_now || (frame_open && !switch_discard && !switch_now));

  // One FIFO write a cycle. A waiting token goes first, and while one waits
  // no sample is written. A frame start writes its token and its own sample
  // as one entry.
  assign waiting_write = waiting && !fifo_full;
  assign token_write   = token_now && !waiting && !fifo_full;
  assign sample_write  = wanted && !waiting && !fifo_full;
  assign discard       = is_inside && !sample_write;
  assign overflow      = wanted && !sample_write;

  always_comb begin
    if (waiting) begin
      entry_kind  = ENTRY_FRAME;
      entry_flags = waiting_flags;
    end else if (token_now) begin
      entry_kind  = wanted ? ENTRY_FRAME_SAMPLE : ENTRY_FRAME;
      entry_flags = token_bits;
    end else begin
      entry_kind  = ENTRY_SAMPLE;
      entry_flags = 3'b000;
    end
  end

  assign fifo_write = waiting_write || token_write || sample_write;
  assign fifo_data  = {entry_kind, entry_flags, p3_bin, p3_intensity};

  // --------------------------------------------------------------------------
  // Waiting tokens
  // --------------------------------------------------------------------------

  // The oldest waiting token keeps its own flags. Tokens behind it are only
  // counted. Each of them ends a frame that passed entirely while its own
  // token waited and so lost every sample, and all of them leave with
  // COUNTED_FLAGS (frame ended, overflow). A frame start that finds the
  // count saturated makes no token.
  logic token_enable;
  logic token_clk;

  assign token_queued = token_now && waiting && !(waiting_write && waiting_more == '0);
  assign token_held   = token_now && !token_write && !token_queued;
  assign waiting_next = (waiting && !(waiting_write && waiting_more == '0)) || (token_now && !token_write);

  assign token_enable = waiting || (p3_valid && p3_start);

  clock_gate u_token_gate (
    .clk     (clk),
    .enable  (token_enable || !rst_n),
    .scan_en (1'b0),
    .gclk    (token_clk)
  );

  always_ff @(posedge token_clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting       <= 1'b0;
      waiting_flags <= '0;
      waiting_more  <= '0;
    end else begin
      waiting <= waiting_next;

      if (token_held) begin
        waiting_flags <= token_bits;
      end else if (waiting_write) begin
        waiting_flags <= COUNTED_FLAGS;
      end

      if (waiting_write && waiting_more != '0 && !token_queued) begin
        waiting_more <= waiting_more - 1'b1;
      end else if (token_queued && !waiting_write && waiting_more != '1) begin
        waiting_more <= waiting_more + 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Frame state
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open     <= 1'b0;
      switch_discard <= 1'b0;
      lost_switch    <= 1'b0;
      lost_overflow  <= 1'b0;
    end else if (token_now) begin
      frame_open     <= 1'b1;
      switch_discard <= 1'b0;
      lost_switch    <= 1'b0;
      lost_overflow  <= overflow;
    end else begin
      if (switch_now) begin
        switch_discard <= 1'b1;
      end
      if (switch_now && frame_open) begin
        lost_switch <= 1'b1;
      end
      if (overflow) begin
        lost_overflow <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Shadow load
  // --------------------------------------------------------------------------

  // The shadow takes a new set only once the binner has loaded the
  // thresholds of every token written, no token waits and no frame start is
  // on its way through the stages. The counts differ by at most the tokens
  // in the FIFO and the binner plus the loads inside the synchronizer, well
  // under the 32 of their width.
  logic [4:0] tokens_written;
  logic [4:0] tokens_written_next;
  logic [4:0] tokens_gray_next;
  logic [4:0] loads_seen;
  logic       shadow_free;

  assign tokens_written_next = tokens_written + 5'(waiting_write || token_write);
  assign tokens_gray_next    = tokens_written_next ^ (tokens_written_next >> 1);

  always_ff @(posedge token_clk or negedge rst_n) begin
    if (!rst_n) begin
      tokens_written <= '0;
    end else begin
      tokens_written <= tokens_written_next;
    end
  end

  for (genvar i = 0; i < 5; i++) begin : g_load_sync
    sync_bit u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (cfg_loads[i]),
      .q     (loads_seen[i])
    );
  end

  // Registered one cycle ahead of its use, so it also looks at the stage
  // that the frame start leaves and at tokens written in this cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_free <= 1'b1;
    end else begin
      shadow_free <= (tokens_gray_next == loads_seen) && !waiting
                     && !p0_start && !p1_start && !p2_start && !p3_start;
    end
  end

  // The shadow set is copied at the end of this cycle and first used by the
  // mapping one stage later.
  assign shadow_load = p0_valid && p0_start && shadow_free;

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stats <= '0;
    end else begin
      stats.samples   <= stats.samples + 32'(p3_valid);
      stats.ambient   <= stats.ambient + 32'(is_ambient);
      stats.outside   <= stats.outside + 32'(is_outside);
      stats.discarded <= stats.discarded + 32'(discard);
    end
  end

endmodule
