// ============================================================================
// glint_finder.sv   Local maxima, brightest eight and centroids
// ============================================================================

module glint_finder
  import cabourg_pkg::*;
(
  input  logic                          clk,
  input  logic                          unit_clk,
  input  logic                          unit_enable,
  input  logic                          rst_n,
  input  logic                          start,
  input  logic [11:0]                   threshold,

  // 3 x 3 window of {empty, mean}, [column][row], centre at [1][1]
  input  logic                          evaluate,
  input  logic [2:0][2:0][BIN_BITS-1:0] window,
  input  logic [6:0]                    centre_x,
  input  logic [5:0]                    centre_y,

  // Centroids once the pass has been read
  input  logic                          finish,
  output logic                          idle,
  output logic                          done,
  output logic [3:0]                    glint_count,
  output logic                          overflow,
  output logic [127:0]                  glints
);

  // --------------------------------------------------------------------------
  // Candidate test
  // --------------------------------------------------------------------------

  logic [11:0] mean [3][3];
  logic        centre_empty;
  logic        interior;
  logic        local_maximum;
  logic        candidate;

  always_comb begin
    for (int column = 0; column < 3; column++) begin
      for (int row = 0; row < 3; row++) begin
        mean[column][row] = window[column][row][WORD_BITS-1:0];
      end
    end
  end

  assign centre_empty  = window[1][1][WORD_BITS];
  assign interior        = (centre_x >= 7'd1) && (centre_x <= 7'(IMG_W - 2)) &&
                         (centre_y >= 6'd1) && (centre_y <= 6'(IMG_H - 2));

  // Strictly above the earlier neighbours, at least the later ones
  assign local_maximum = (mean[1][1] >  mean[0][0]) &&
                         (mean[1][1] >  mean[1][0]) &&
                         (mean[1][1] >  mean[2][0]) &&
                         (mean[1][1] >  mean[0][1]) &&
                         (mean[1][1] >= mean[2][1]) &&
                         (mean[1][1] >= mean[0][2]) &&
                         (mean[1][1] >= mean[1][2]) &&
                         (mean[1][1] >= mean[2][2]);

  assign candidate     = evaluate && interior && !centre_empty &&
                         (mean[1][1] > threshold) && local_maximum;

  // --------------------------------------------------------------------------
  // Window sums
  // --------------------------------------------------------------------------

  logic        found;
  logic [11:0] found_mean;
  logic [6:0]  found_x;
  logic [5:0]  found_y;
  logic [15:0] window_weight;
  logic [15:0] right_weight;
  logic [13:0] row_middle;
  logic [13:0] row_bottom;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      found <= 1'b0;
    end else begin
      found <= candidate;
    end
  end

  // The candidate test is too late for the gate, so the gate opens on every
  // evaluated bin and the candidate selects the load.
  logic sum_enable;
  logic sum_clk;

  assign sum_enable = evaluate;

  clock_gate u_sum_gate (
    .clk     (clk),
    .enable  (sum_enable && unit_enable),
    .scan_en (1'b0),
    .gclk    (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (candidate) begin
      found_mean    <= mean[1][1];
      found_x       <= centre_x;
      found_y       <= centre_y;
      window_weight <= 16'(mean[0][0]) + 16'(mean[0][1]) + 16'(mean[0][2]) +
                       16'(mean[1][0]) + 16'(mean[1][1]) + 16'(mean[1][2]) +
                       16'(mean[2][0]) + 16'(mean[2][1]) + 16'(mean[2][2]);
      right_weight  <= 16'(mean[1][0]) + 16'(mean[1][1]) + 16'(mean[1][2]) +
                       {3'b000, mean[2][0], 1'b0} + {3'b000, mean[2][1], 1'b0} + {3'b000, mean[2][2], 1'b0};
      row_middle    <= 14'(mean[0][1]) + 14'(mean[1][1]) + 14'(mean[2][1]);
      row_bottom    <= 14'(mean[0][2]) + 14'(mean[1][2]) + 14'(mean[2][2]);
    end
  end

  // --------------------------------------------------------------------------
  // Brightest eight
  // --------------------------------------------------------------------------

  // The centroid is kept as the window weight w and the two numerators
  // 2 dx + 4 w and 4 dy + 4 w, where dx and dy are the differences of the
  // outer columns and rows. Stored without their low zero bits, they are
  // w + (centre column + 2 right column) and middle row + 2 bottom row, which
  // are sums alone and never negative.
  typedef struct packed {
    logic        valid;
    logic [11:0] peak;
    logic [6:0]  x;
    logic [5:0]  y;
    logic [15:0] weight;
    logic [16:0] numerator_x;
    logic [15:0] numerator_y;
  } glint_t;

  glint_t      kept [GLINT_MAX];
  glint_t      arriving;
  logic [7:0]  ahead;
  logic [3:0]  candidates;

  always_comb begin
    arriving         = '0;
    arriving.valid   = 1'b1;
    arriving.peak    = found_mean;
    arriving.x       = found_x;
    arriving.y       = found_y;
    arriving.weight      = window_weight;
    arriving.numerator_x = 17'(window_weight) + 17'(right_weight);
    arriving.numerator_y = 16'(row_middle) + {1'b0, row_bottom, 1'b0};
  end

  // Earlier candidates of equal peak stay ahead
  always_comb begin
    for (int k = 0; k < GLINT_MAX; k++) begin
      ahead[k] = kept[k].valid && (kept[k].peak >= found_mean);
    end
  end

  logic kept_enable;
  logic kept_clk;

  assign kept_enable = start | found;

  clock_gate u_kept_gate (
    .clk     (clk),
    .enable  ((kept_enable || !rst_n) && unit_enable),
    .scan_en (1'b0),
    .gclk    (kept_clk)
  );

  always_ff @(posedge kept_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < GLINT_MAX; k++) begin
        kept[k] <= '0;
      end
      candidates <= '0;
    end else if (start) begin
      for (int k = 0; k < GLINT_MAX; k++) begin
        kept[k] <= '0;
      end
      candidates <= '0;
    end else if (found) begin
      if (!ahead[0]) begin
        kept[0] <= arriving;
      end
      for (int k = 1; k < GLINT_MAX; k++) begin
        if (ahead[k-1] && !ahead[k]) begin
          kept[k] <= arriving;
        end else if (!ahead[k-1]) begin
          kept[k] <= kept[k-1];
        end
      end
      if (candidates != 4'd9) begin
        candidates <= candidates + 4'd1;
      end
    end
  end

  assign idle        = ~found;
  assign overflow    = (candidates > 4'(GLINT_MAX));
  assign glint_count = overflow ? 4'(GLINT_MAX) : candidates;

  // --------------------------------------------------------------------------
  // Centroids
  // --------------------------------------------------------------------------

  // gx = 2x + 1 + floor(2 dx / w) and gy = 4y + 2 + floor(4 dy / w). Both
  // numerators are offset by 4w to be positive, and the quotient of at most
  // 8 takes four restoring steps. The divisor starts at 8w and halves each
  // step, and the quotient bits shift in from the right.
  logic        centroid_busy;
  logic        centroid_load;
  logic        centroid_store;
  logic [2:0]  centroid_index;
  logic [1:0]  centroid_step;
  logic [19:0] numerator_x;
  logic [19:0] numerator_y;
  logic [3:0]  quotient_x;
  logic [3:0]  quotient_y;
  logic [19:0] divisor;
  logic [19:0] trial_x;
  logic [19:0] trial_y;
  logic        take_x;
  logic        take_y;
  logic [3:0]  next_quotient_x;
  logic [3:0]  next_quotient_y;
  logic [8:0]  glint_x;
  logic [8:0]  glint_y;
  glint_t      current;

  assign trial_x         = numerator_x - divisor;
  assign trial_y         = numerator_y - divisor;
  assign take_x          = (numerator_x >= divisor);
  assign take_y          = (numerator_y >= divisor);
  assign next_quotient_x = {quotient_x[2:0], take_x};
  assign next_quotient_y = {quotient_y[2:0], take_y};
  assign glint_x         = {1'b0, current.x, 1'b0} + 9'(quotient_x) - 9'd3;
  assign glint_y         = {1'b0, current.y, 2'b00} + 9'(quotient_y) - 9'd2;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      centroid_busy  <= 1'b0;
      centroid_load  <= 1'b0;
      centroid_store <= 1'b0;
      centroid_index <= '0;
      centroid_step  <= '0;
      done           <= 1'b0;
    end else begin
      done <= 1'b0;
      if (finish) begin
        centroid_busy  <= 1'b1;
        centroid_load  <= 1'b1;
        centroid_index <= '0;
      end else if (centroid_busy && centroid_load) begin
        centroid_load <= 1'b0;
        centroid_step <= '0;
      end else if (centroid_busy && centroid_store) begin
        centroid_store <= 1'b0;
        centroid_load  <= 1'b1;
        centroid_index <= centroid_index + 3'd1;
        if (centroid_index == 3'(GLINT_MAX - 1)) begin
          centroid_busy <= 1'b0;
          centroid_load <= 1'b0;
          done          <= 1'b1;
        end
      end else if (centroid_busy) begin
        centroid_step <= centroid_step + 2'd1;
        if (centroid_step == 2'd3) begin
          centroid_store <= 1'b1;
        end
      end
    end
  end

  logic centroid_enable;
  logic centroid_clk;

  assign centroid_enable = start | centroid_busy;

  clock_gate u_centroid_gate (
    .clk     (clk),
    .enable  (centroid_enable && unit_enable),
    .scan_en (1'b0),
    .gclk    (centroid_clk)
  );

  always_ff @(posedge centroid_clk) begin
    if (start) begin
      glints <= '0;
    end else if (centroid_busy && centroid_load) begin
      current     <= kept[centroid_index];
      numerator_x <= {2'b00, kept[centroid_index].numerator_x, 1'b0};
      numerator_y <= {2'b00, kept[centroid_index].numerator_y, 2'b00};
      divisor     <= {1'b0, kept[centroid_index].weight, 3'b000};
      quotient_x  <= '0;
      quotient_y  <= '0;
    end else if (centroid_busy && centroid_store) begin
      // Each slot is written through a constant select. A select at a
      // variable base on the left is read by synthesis as a shift by a
      // negative amount, which the simulator does not place correctly.
      for (int k = 0; k < GLINT_MAX; k++) begin
        if (current.valid && centroid_index == 3'(k)) begin
          glints[16*k +: 16] <= {glint_x[7:0], glint_y[7:0]};
        end
      end
    end else if (centroid_busy) begin
      if (take_x) begin
        numerator_x <= trial_x;
      end
      if (take_y) begin
        numerator_y <= trial_y;
      end
      quotient_x <= next_quotient_x;
      quotient_y <= next_quotient_y;
      divisor    <= divisor >> 1;
    end
  end

endmodule
