// ============================================================================
// fit_lane.sv   Residual test and moment sums of one lane
// ============================================================================

module fit_lane (
  input  logic                   clk,
  input  logic                   unit_clk,
  input  logic                   unit_enable,
  input  logic                   rst_n,
  input  logic                   clear,
  input  logic                   point_valid,
  input  logic signed [10:0]     p,
  input  logic signed [10:0]     q,
  input  logic                   test,
  input  logic [4:0][47:0]       theta,
  input  logic [23:0]            reject,
  input  logic                   merge,
  input  logic [14:0][48:0]      neighbour,
  output logic [14:0][48:0]      sums,
  output logic                   busy
);

  // A point occupies each stage for two cycles (phase a, then phase b), so
  // every multiplier below serves two products per point.

  // --------------------------------------------------------------------------
  // Stage valids
  // --------------------------------------------------------------------------

  logic [9:0] stage;
  logic       merge_b;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage   <= '0;
      merge_b <= 1'b0;
    end else begin
      stage   <= {stage[8:0], point_valid};
      merge_b <= merge;
    end
  end

  assign busy = |stage;

  // Every stage register below loads exactly when its valid bit is set, so
  // the bit is the enable of the stage's clock gate and no hold multiplexer
  // stands in front of the registers. That keeps one cell off the thin
  // multiplier paths into unit3_hold and e_term3.

  // --------------------------------------------------------------------------
  // Stage 1: squares
  // --------------------------------------------------------------------------

  logic signed [10:0] p1;
  logic signed [10:0] q1;
  logic signed [20:0] p2_hold;
  logic signed [20:0] pq_hold;
  logic signed [20:0] q2_hold;

  logic point_clk;

  clock_gate u_point_gate (
    .clk     (clk),
    .enable  (point_valid && unit_enable),
    .scan_en (1'b0),
    .gclk    (point_clk)
  );

  always_ff @(posedge point_clk) begin
    p1 <= p;
    q1 <= q;
  end

  logic stage0_clk;

  clock_gate u_stage0_gate (
    .clk     (clk),
    .enable  (stage[0] && unit_enable),
    .scan_en (1'b0),
    .gclk    (stage0_clk)
  );

  always_ff @(posedge stage0_clk) begin
    p2_hold <= p1 * p1;
    pq_hold <= p1 * q1;
    q2_hold <= q1 * q1;
  end

  // --------------------------------------------------------------------------
  // Stage 2: residual products
  // --------------------------------------------------------------------------

  logic signed [10:0] p2s;
  logic signed [10:0] q2s;
  logic signed [20:0] pp2;
  logic signed [20:0] pq2;
  logic signed [20:0] qq2;
  logic signed [20:0] diff2;

  logic stage1_clk;

  clock_gate u_stage1_gate (
    .clk     (clk),
    .enable  (stage[1] && unit_enable),
    .scan_en (1'b0),
    .gclk    (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    p2s   <= p1;
    q2s   <= q1;
    pp2   <= p2_hold;
    pq2   <= pq_hold;
    qq2   <= q2_hold;
    diff2 <= q2_hold - p2_hold;
  end

  logic signed [47:0] unit1_a;
  logic signed [47:0] unit2_a;
  logic signed [47:0] unit3_a;
  logic signed [10:0] unit1_b;
  logic signed [10:0] unit2_b;
  logic signed [10:0] unit3_b;
  logic signed [58:0] unit1;
  logic signed [58:0] unit2;
  logic signed [58:0] unit3;

  // Phase a takes the low ten bits of PQ and Q^2 - P^2 (unsigned), phase b
  // the signed high eleven.
  always_comb begin
    unit1_a = $signed(theta[0]);
    unit2_a = $signed(theta[1]);
    if (stage[3]) begin
      unit1_b = pq2[20:10];
      unit2_b = diff2[20:10];
      unit3_a = $signed(theta[3]);
      unit3_b = q2s;
    end else begin
      unit1_b = $signed({1'b0, pq2[9:0]});
      unit2_b = $signed({1'b0, diff2[9:0]});
      unit3_a = $signed(theta[2]);
      unit3_b = p2s;
    end
  end

  assign unit1 = unit1_a * unit1_b;
  assign unit2 = unit2_a * unit2_b;
  assign unit3 = unit3_a * unit3_b;

  logic signed [58:0] unit1_hold;
  logic signed [58:0] unit2_hold;
  logic signed [58:0] unit3_hold;

  logic stage2_clk;

  clock_gate u_stage2_gate (
    .clk     (clk),
    .enable  (stage[2] && unit_enable),
    .scan_en (1'b0),
    .gclk    (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    unit1_hold <= unit1;
    unit2_hold <= unit2;
    unit3_hold <= unit3;
  end

  // --------------------------------------------------------------------------
  // Stage 3: residual sum and cubes
  // --------------------------------------------------------------------------

  logic signed [58:0] b_low3;
  logic signed [58:0] c_low3;
  logic signed [58:0] d_term3;
  logic signed [58:0] b_high3;
  logic signed [58:0] c_high3;
  logic signed [58:0] e_term3;
  logic signed [10:0] p3s;
  logic signed [10:0] q3s;
  logic signed [20:0] pp3;
  logic signed [20:0] pq3;
  logic signed [20:0] qq3;

  logic stage3_clk;

  clock_gate u_stage3_gate (
    .clk     (clk),
    .enable  (stage[3] && unit_enable),
    .scan_en (1'b0),
    .gclk    (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    b_low3  <= unit1_hold;
    c_low3  <= unit2_hold;
    d_term3 <= unit3_hold;
    b_high3 <= unit1;
    c_high3 <= unit2;
    e_term3 <= unit3;
    p3s     <= p2s;
    q3s     <= q2s;
    pp3     <= pp2;
    pq3     <= pq2;
    qq3     <= qq2;
  end

  function automatic logic [143:0] compress(input logic [71:0] x,
                                            input logic [71:0] y,
                                            input logic [71:0] z);
    logic [71:0] sum;
    logic [71:0] carry;
    sum   = x ^ y ^ z;
    carry = (x & y) | (x & z) | (y & z);
    return {carry[70:0], 1'b0, sum};
  endfunction

  // Residual before the shift, P^2 folded in at bit 30
  logic [71:0]  row [8];
  logic [143:0] level1a;
  logic [143:0] level1b;
  logic [143:0] level2a;
  logic [143:0] level2b;
  logic [143:0] level3;
  logic [143:0] level4;

  assign row[0] = 72'(b_low3);
  assign row[1] = 72'(c_low3);
  assign row[2] = 72'(b_high3) << 10;
  assign row[3] = 72'(c_high3) << 10;
  assign row[4] = 72'(d_term3) << 9;
  assign row[5] = 72'(e_term3) << 9;
  assign row[6] = 72'($signed(theta[4])) << 18;
  assign row[7] = 72'(pp3) << 30;

  assign level1a = compress(row[0], row[1], row[2]);
  assign level1b = compress(row[3], row[4], row[5]);
  assign level2a = compress(level1a[71:0], level1a[143:72], level1b[71:0]);
  assign level2b = compress(level1b[143:72], row[6], row[7]);
  assign level3  = compress(level2a[71:0], level2a[143:72], level2b[71:0]);
  assign level4  = compress(level3[71:0], level3[143:72], level2b[143:72]);

  logic [71:0] sum_hold;
  logic [71:0] carry_hold;

  logic signed [20:0] cube1_a;
  logic signed [20:0] cube2_a;
  logic signed [31:0] cube1;
  logic signed [31:0] cube2;
  logic signed [30:0] cube1_hold;
  logic signed [30:0] cube2_hold;

  // Phase a: P^3, P^2 Q; phase b: P Q^2, Q^3
  assign cube1_a = stage[5] ? qq3 : pp3;
  assign cube2_a = stage[5] ? qq3 : pp3;
  assign cube1   = cube1_a * p3s;
  assign cube2   = cube2_a * q3s;

  logic stage4_clk;

  clock_gate u_stage4_gate (
    .clk     (clk),
    .enable  (stage[4] && unit_enable),
    .scan_en (1'b0),
    .gclk    (stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    sum_hold   <= level4[71:0];
    carry_hold <= level4[143:72];
    cube1_hold <= cube1[30:0];
    cube2_hold <= cube2[30:0];
  end

  // --------------------------------------------------------------------------
  // Stage 4: residual test and quartics
  // --------------------------------------------------------------------------

  logic [36:0]        low_sum;
  logic               low_carry4;
  logic [5:0]         low_bits4;
  logic [35:0]        sum_high4;
  logic [35:0]        carry_high4;
  logic signed [30:0] p3_4;
  logic signed [30:0] p2q_4;
  logic signed [30:0] pq2_4;
  logic signed [30:0] q3_4;
  logic signed [10:0] p4s;
  logic signed [10:0] q4s;
  logic signed [20:0] pp4;
  logic signed [20:0] pq4;
  logic signed [20:0] qq4;

  assign low_sum = {1'b0, sum_hold[35:0]} + {1'b0, carry_hold[35:0]};

  logic stage5_clk;

  clock_gate u_stage5_gate (
    .clk     (clk),
    .enable  (stage[5] && unit_enable),
    .scan_en (1'b0),
    .gclk    (stage5_clk)
  );

  always_ff @(posedge stage5_clk) begin
    low_carry4  <= low_sum[36];
    low_bits4   <= low_sum[35:30];
    sum_high4   <= sum_hold[71:36];
    carry_high4 <= carry_hold[71:36];
    p3_4        <= cube1_hold;
    p2q_4       <= cube2_hold;
    pq2_4       <= cube1[30:0];
    q3_4        <= cube2[30:0];
    p4s         <= p3s;
    q4s         <= q3s;
    pp4         <= pp3;
    pq4         <= pq3;
    qq4         <= qq3;
  end

  logic signed [41:0] residual;
  logic signed [41:0] residual_hold;
  logic               inlier;

  assign residual = $signed({sum_high4 + carry_high4 + {35'd0, low_carry4}, low_bits4});

  logic stage6_clk;

  clock_gate u_stage6_gate (
    .clk     (clk),
    .enable  (stage[6] && unit_enable),
    .scan_en (1'b0),
    .gclk    (stage6_clk)
  );

  always_ff @(posedge stage6_clk) begin
    residual_hold <= residual;
  end

  assign inlier = !test
               || (residual_hold <= $signed({18'd0, reject})
               &&  residual_hold >= -$signed({18'd0, reject}));

  logic signed [30:0] quartic1_a;
  logic signed [30:0] quartic2_a;
  logic signed [30:0] quartic3_a;
  logic signed [10:0] quartic1_b;
  logic signed [10:0] quartic2_b;
  logic signed [41:0] quartic1;
  logic signed [41:0] quartic2;
  logic signed [41:0] quartic3;
  logic signed [40:0] quartic1_hold;
  logic signed [40:0] quartic2_hold;
  logic signed [40:0] quartic3_hold;

  // Phase a: P^4, P^3 Q, P^2 Q^2; phase b: Q^4, P Q^3
  assign quartic1_a = stage[7] ? q3_4 : p3_4;
  assign quartic2_a = stage[7] ? q3_4 : p3_4;
  assign quartic1_b = stage[7] ? q4s : p4s;
  assign quartic2_b = stage[7] ? p4s : q4s;
  assign quartic3_a = p2q_4;
  assign quartic1   = quartic1_a * quartic1_b;
  assign quartic2   = quartic2_a * quartic2_b;
  assign quartic3   = quartic3_a * q4s;

  always_ff @(posedge stage6_clk) begin
    quartic1_hold <= quartic1[40:0];
    quartic2_hold <= quartic2[40:0];
    quartic3_hold <= quartic3[40:0];
  end

  // --------------------------------------------------------------------------
  // Stage 5: accumulation
  // --------------------------------------------------------------------------

  logic               take5;
  logic [14:0][48:0]  value5;

  logic stage7_clk;

  clock_gate u_stage7_gate (
    .clk     (clk),
    .enable  ((stage[7] || !rst_n) && unit_enable),
    .scan_en (1'b0),
    .gclk    (stage7_clk)
  );

  always_ff @(posedge stage7_clk or negedge rst_n) begin
    if (!rst_n) begin
      take5 <= 1'b0;
    end else begin
      take5 <= inlier;
    end
  end

  always_ff @(posedge stage7_clk) begin
    value5[0]  <= 49'd1;
    value5[1]  <= 49'(p4s);
    value5[2]  <= 49'(q4s);
    value5[3]  <= 49'(pp4);
    value5[4]  <= 49'(pq4);
    value5[5]  <= 49'(qq4);
    value5[6]  <= 49'(p3_4);
    value5[7]  <= 49'(p2q_4);
    value5[8]  <= 49'(pq2_4);
    value5[9]  <= 49'(q3_4);
    value5[10] <= 49'(quartic1_hold);
    value5[11] <= 49'(quartic2_hold);
    value5[12] <= 49'(quartic3_hold);
    value5[13] <= 49'($signed(quartic2[40:0]));
    value5[14] <= 49'($signed(quartic1[40:0]));
  end

  logic add_low;
  logic add_high;
  logic gate_enable;
  logic gated_clk;

  assign add_low     = (stage[8] && take5) || merge;
  assign add_high    = (stage[9] && take5) || merge_b;
  assign gate_enable = clear || add_low || add_high;

  clock_gate u_gate (
    .clk     (clk),
    .enable  (gate_enable && unit_enable),
    .scan_en (1'b0),
    .gclk    (gated_clk)
  );

  // Moment order: M00, M10, M01, M20, M11, M02, M30, M21, M12, M03, M40,
  // M31, M22, M13, M04. Each sum is only as wide as 512 points need.
  localparam int WIDTHS [15] = '{11, 21, 21, 30, 30, 30, 39, 39, 39, 39,
                                  49, 49, 49, 49, 49};

  for (genvar m = 0; m < 15; m++) begin : g_sum
    localparam int W   = WIDTHS[m];
    localparam int LOW = (W > 25) ? 25 : W;

    logic [48:0]  addend;
    logic [LOW:0] low_next;
    logic [LOW-1:0] total_low;

    assign addend   = merge || merge_b ? neighbour[m] : value5[m];
    assign low_next = {1'b0, total_low} + {1'b0, addend[LOW-1:0]};

    if (W > LOW) begin : g_split
      logic [W-LOW-1:0] total_high;
      logic             carry;

      always_ff @(posedge gated_clk) begin
        if (clear) begin
          total_low  <= '0;
          carry      <= 1'b0;
          total_high <= '0;
        end else begin
          if (add_low) begin
            total_low <= low_next[LOW-1:0];
            carry     <= low_next[LOW];
          end
          if (add_high) begin
            total_high <= total_high + addend[W-1:LOW] + {{(W-LOW-1){1'b0}}, carry};
          end
        end
      end

      assign sums[m] = 49'($signed({total_high, total_low}));
    end else begin : g_single
      always_ff @(posedge gated_clk) begin
        if (clear) begin
          total_low <= '0;
        end else if (add_low) begin
          total_low <= low_next[LOW-1:0];
        end
      end

      assign sums[m] = 49'($signed(total_low));
    end
  end

endmodule
