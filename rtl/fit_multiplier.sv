// ============================================================================
// fit_multiplier.sv   Digit-serial 48 x 48 signed multiplier
// ============================================================================

module fit_multiplier (
  input  logic               clk,
  input  logic               unit_clk,
  input  logic               unit_enable,
  input  logic               rst_n,
  input  logic               in_valid,
  output logic               in_ready,
  input  logic signed [47:0] a,
  input  logic signed [47:0] b,
  output logic               out_valid,
  output logic signed [95:0] product
);

  // The unsigned product of the two bit patterns is built from four 12-bit
  // digits of b, least significant first, in carry-save form. The signs are
  // folded into the top half at the end, as a*b = ua*ub - 2^48 (a47 ub + b47 ua)
  // modulo 2^96.

  function automatic logic [121:0] compress(input logic [60:0] x,
                                            input logic [60:0] y,
                                            input logic [60:0] z);
    logic [60:0] sum;
    logic [60:0] carry;
    sum   = x ^ y ^ z;
    carry = (x & y) | (x & z) | (y & z);
    return {carry[59:0], 1'b0, sum};
  endfunction

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------

  logic [3:0] step;
  logic       finish;
  logic [3:0] chunk;

  assign in_ready = (step == 4'd0);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      step      <= '0;
      finish    <= 1'b0;
      chunk     <= '0;
      out_valid <= 1'b0;
    end else begin
      step      <= {step[2:0], in_valid && in_ready};
      finish    <= step[3];
      chunk     <= {chunk[2:0], finish};
      out_valid <= chunk[3];
    end
  end

  // --------------------------------------------------------------------------
  // Digit steps
  // --------------------------------------------------------------------------

  logic [47:0] a_reg;
  logic [47:0] b_reg;
  logic [60:0] acc_sum;
  logic [60:0] acc_carry;

  logic [60:0]  row [14];
  logic [121:0] level [12];
  logic [60:0]  next_sum;
  logic [60:0]  next_carry;

  always_comb begin
    for (int j = 0; j < 12; j++) begin
      row[j] = 61'(a_reg & {48{b_reg[j]}}) << j;
    end
    row[12] = step[0] ? '0 : 61'(acc_sum[60:12]);
    row[13] = step[0] ? '0 : 61'(acc_carry[60:12]);
  end

  // Wallace tree, fourteen rows to two
  assign level[0]  = compress(row[0], row[1], row[2]);
  assign level[1]  = compress(row[3], row[4], row[5]);
  assign level[2]  = compress(row[6], row[7], row[8]);
  assign level[3]  = compress(row[9], row[10], row[11]);
  assign level[4]  = compress(level[0][60:0], level[0][121:61], level[1][60:0]);
  assign level[5]  = compress(level[1][121:61], level[2][60:0], level[2][121:61]);
  assign level[6]  = compress(level[3][60:0], level[3][121:61], row[12]);
  assign level[7]  = compress(level[4][60:0], level[4][121:61], level[5][60:0]);
  assign level[8]  = compress(level[5][121:61], level[6][60:0], level[6][121:61]);
  assign level[9]  = compress(level[7][60:0], level[7][121:61], level[8][60:0]);
  assign level[10] = compress(level[9][60:0], level[9][121:61], level[8][121:61]);
  assign level[11] = compress(level[10][60:0], level[10][121:61], row[13]);

  assign next_sum   = level[11][60:0];
  assign next_carry = level[11][121:61];

  // Low product bits, twelve per step, from the digits already summed
  logic [12:0] low_chunk;
  logic        low_carry;
  logic [35:0] low_bits;

  assign low_chunk = {1'b0, acc_sum[11:0]} + {1'b0, acc_carry[11:0]}
                   + {12'd0, low_carry && !step[1]};

  logic operand_enable;
  logic operand_clk;
  logic digit_enable;
  logic digit_clk;

  assign operand_enable = (in_valid && in_ready) || (|step);
  assign digit_enable   = |step;

  clock_gate u_operand_gate (
    .clk     (clk),
    .enable  (operand_enable && unit_enable),
    .scan_en (1'b0),
    .gclk    (operand_clk)
  );

  clock_gate u_digit_gate (
    .clk     (clk),
    .enable  (digit_enable && unit_enable),
    .scan_en (1'b0),
    .gclk    (digit_clk)
  );

  // b is rotated, so it is whole again when the signs are folded in
  always_ff @(posedge operand_clk) begin
    if (in_valid && in_ready) begin
      a_reg <= a;
      b_reg <= b;
    end else if (|step) begin
      b_reg <= {b_reg[11:0], b_reg[47:12]};
    end
  end

  always_ff @(posedge digit_clk) begin
    acc_sum   <= next_sum;
    acc_carry <= next_carry;
    if (step[1] || step[2] || step[3]) begin
      low_carry <= low_chunk[12];
      low_bits  <= {low_chunk[11:0], low_bits[35:12]};
    end
  end

  // --------------------------------------------------------------------------
  // Signs and top half
  // --------------------------------------------------------------------------

  // Top half = sum + carry + borrow rows of the signs, in 12-bit chunks
  logic [47:0] top_x;
  logic [47:0] top_y;
  logic [47:0] top_z;
  logic [47:0] top_w;
  logic [47:0] fold_sum;
  logic [47:0] fold_carry;
  logic [47:0] fold_one;
  logic [47:0] fold_two;
  logic [47:0] top_sum;
  logic [47:0] top_carry;
  logic        top_in;
  logic [12:0] top_chunk;
  logic [95:0] result;

  assign top_x = acc_sum[59:12];
  assign top_y = acc_carry[59:12];
  assign top_z = a_reg[47] ? ~b_reg : '0;
  assign top_w = b_reg[47] ? ~a_reg : '0;

  // The two +1 of the negations enter as the low bit of the carry row
  assign fold_sum   = top_x ^ top_y ^ top_z;
  assign fold_carry = ((top_x & top_y) | (top_x & top_z) | (top_y & top_z));
  assign fold_one   = fold_sum ^ {fold_carry[46:0], a_reg[47]} ^ top_w;
  assign fold_two   = (fold_sum & {fold_carry[46:0], a_reg[47]})
                    | (fold_sum & top_w) | ({fold_carry[46:0], a_reg[47]} & top_w);

  assign top_chunk = {1'b0, top_sum[11:0]} + {1'b0, top_carry[11:0]} + {12'd0, top_in};

  logic top_enable;
  logic top_clk;

  assign top_enable = finish || (|chunk);

  clock_gate u_top_gate (
    .clk     (clk),
    .enable  (top_enable && unit_enable),
    .scan_en (1'b0),
    .gclk    (top_clk)
  );

  always_ff @(posedge top_clk) begin
    if (finish) begin
      top_sum   <= fold_one;
      top_carry <= {fold_two[46:0], b_reg[47]};
      top_in    <= low_chunk[12];
    end else if (|chunk) begin
      top_sum   <= {12'd0, top_sum[47:12]};
      top_carry <= {12'd0, top_carry[47:12]};
      top_in    <= top_chunk[12];
    end
    if (finish) begin
      result[47:0] <= {low_chunk[11:0], low_bits};
    end
    if (|chunk) begin
      result[95:48] <= {top_chunk[11:0], result[95:60]};
    end
  end

  assign product = result;

endmodule
