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
  output logic                  frame_start,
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

  // The shadow set is copied at the end of this cycle and first used by the
  // mapping one stage later.
  assign frame_start = p0_valid && p0_start;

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
  // Stage 3 decision: token, sample and side register
  // --------------------------------------------------------------------------

  logic                  frame_open;
  logic                  switch_discard;
  logic                  lost_switch;
  logic                  lost_overflow;
  logic                  side_valid;
  logic [ENTRY_BITS-1:0] side_data;
  logic                  token_now;
  logic [ENTRY_BITS-1:0] token_data;
  logic                  is_ambient;
  logic                  is_outside;
  logic                  wanted;
  logic [ENTRY_BITS-1:0] sample_data;
  logic                  side_write;
  logic                  token_write;
  logic                  sample_write;
  logic                  side_free;
  logic                  token_to_side;
  logic                  token_dropped;
  logic                  sample_to_side;
  logic                  discard;
  logic                  side_enable;
  logic                  side_clk;

  assign token_now  = p3_valid && p3_start && ready_seen;
  assign token_data = {ENTRY_FRAME, 23'd0, lost_overflow, lost_switch || (switch_now && frame_open), frame_open};

  assign is_ambient  = p3_valid && p3_ambient;
  assign is_outside  = p3_valid && !p3_ambient && !p3_inside;
  assign sample_data = {ENTRY_SAMPLE, 1'b0, p3_bin, p3_intensity};

  // A switch notice that meets a frame start belongs to the frame that ends
  // there, so the new frame is kept.
  assign wanted = p3_valid && !p3_ambient && p3_inside && ready_seen
                  && (token_now || (frame_open && !switch_discard && !switch_now));

  // One FIFO write a cycle, taken in order by the side register, the token
  // and the sample.
  assign side_write   = side_valid && !fifo_full;
  assign token_write  = token_now && !side_valid && !fifo_full;
  assign sample_write = wanted && !side_valid && !token_now && !fifo_full;
  assign side_free    = !side_valid || side_write;

  assign token_to_side  = token_now && !token_write && side_free;
  assign token_dropped  = token_now && !token_write && !side_free;
  assign sample_to_side = wanted && !sample_write && !fifo_full && side_free && !token_to_side;
  assign discard        = p3_valid && !p3_ambient && p3_inside && !sample_write && !sample_to_side;

  always_comb begin
    fifo_write = side_write || token_write || sample_write;
    if (side_valid) begin
      fifo_data = side_data;
    end else if (token_now) begin
      fifo_data = token_data;
    end else begin
      fifo_data = sample_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      side_valid <= 1'b0;
    end else begin
      side_valid <= (side_valid && !side_write) || token_to_side || sample_to_side;
    end
  end

  // A token or sample goes to the side register only at a frame start or
  // behind an entry that is already waiting there.
  assign side_enable = p3_valid && (p3_start || side_valid);

  clock_gate u_side_gate (
    .clk     (clk),
    .enable  (side_enable),
    .scan_en (1'b0),
    .gclk    (side_clk)
  );

  always_ff @(posedge side_clk) begin
    if (token_to_side) begin
      side_data <= token_data;
    end else if (sample_to_side) begin
      side_data <= sample_data;
    end
  end

  // --------------------------------------------------------------------------
  // Frame state
  // --------------------------------------------------------------------------

  // A token that finds no room is merged into the frame in progress, which
  // is then marked as lost to overflow.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open     <= 1'b0;
      switch_discard <= 1'b0;
      lost_switch    <= 1'b0;
      lost_overflow  <= 1'b0;
    end else if (token_now && !token_dropped) begin
      frame_open     <= 1'b1;
      switch_discard <= 1'b0;
      lost_switch    <= 1'b0;
      lost_overflow  <= wanted && discard;
    end else begin
      if (switch_now) begin
        switch_discard <= 1'b1;
      end
      if (switch_now && frame_open) begin
        lost_switch <= 1'b1;
      end
      if (token_dropped || (wanted && discard)) begin
        lost_overflow <= 1'b1;
      end
    end
  end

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
