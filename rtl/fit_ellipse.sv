// ============================================================================
// fit_ellipse.sv   Conic to centre, semi-axes and angle
// ============================================================================

module fit_ellipse (
  input  logic                clk,
  input  logic                unit_clk,
  input  logic                unit_enable,
  input  logic                rst_n,
  input  logic                start,
  input  logic [4:0][47:0]    theta,
  output logic                done,
  output logic                no_fit,
  output logic [12:0]         centre_x,
  output logic [12:0]         centre_y,
  output logic [11:0]         semi_major,
  output logic [11:0]         semi_minor,
  output logic [13:0]         angle,
  output logic                mul_valid,
  output logic signed [47:0]  mul_a,
  output logic signed [47:0]  mul_b,
  input  logic                mul_done,
  input  logic signed [95:0]  mul_product,
  output logic                div_start,
  output logic [109:0]        div_numerator,
  output logic [60:0]         div_rem_init,
  output logic [60:0]         div_divisor,
  output logic [6:0]          div_count,
  input  logic                div_done,
  input  logic [109:0]        div_quotient
);

  localparam logic [47:0] CORDIC_GAIN = 48'd652032874;

  typedef enum logic [3:0] {
    IDLE,
    DECODE,
    EXECUTE,
    MUL_WAIT,
    ACCUMULATE,
    DIV_WAIT,
    CORDIC_WAIT,
    SEMI_DIV_WAIT,
    ISQRT_WAIT,
    FINISH
  } state_t;

  typedef enum logic [3:0] {
    DO_MUL,
    DO_ACC,
    DO_DISC,
    DO_DIV,
    DO_STORE_U,
    DO_STORE_V,
    DO_CORDIC,
    DO_LAMBDA,
    DO_CHECK,
    DO_SEMI,
    DO_END
  } kind_t;

  typedef enum logic [2:0] {
    FROM_C,
    FROM_PRODUCT,
    FROM_ACC,
    FROM_ACC_SHIFTED,
    FROM_QUOTIENT,
    FROM_F
  } source_t;

  state_t state;

  logic signed [47:0] b_value;
  logic signed [47:0] c_value;
  logic signed [47:0] d_value;
  logic signed [47:0] e_value;
  logic signed [47:0] f_value;

  assign b_value = $signed(theta[0]);
  assign c_value = $signed(theta[1]);
  assign d_value = $signed(theta[2]);
  assign e_value = $signed(theta[3]);
  assign f_value = $signed(theta[4]);

  // --------------------------------------------------------------------------
  // Program
  // --------------------------------------------------------------------------

  logic [5:0] step;
  kind_t      kind;
  kind_t      kind_next;
  logic [3:0] pair;
  logic [3:0] pair_next;
  source_t    source;
  source_t    source_next;
  logic [2:0] shift_select;
  logic [2:0] shift_select_next;
  logic       negate;
  logic       negate_next;
  logic       keep;
  logic       keep_next;
  logic       absolute;
  logic       absolute_next;
  logic       minor;
  logic       minor_next;

  always_comb begin
    kind_next         = DO_MUL;
    pair_next         = 4'd0;
    source_next       = FROM_PRODUCT;
    shift_select_next = 3'd0;
    negate_next       = 1'b0;
    keep_next         = 1'b1;
    absolute_next     = 1'b0;
    minor_next        = 1'b0;
    case (step)
      // disc = 4 a c - b^2 = (c << 32) - 4 c^2 - b^2
      6'd0:  pair_next = 4'd0;
      6'd1:  begin kind_next = DO_ACC; source_next = FROM_C; keep_next = 1'b0; end
      6'd2:  begin kind_next = DO_ACC; shift_select_next = 3'd2; negate_next = 1'b1; end
      6'd3:  pair_next = 4'd1;
      6'd4:  begin kind_next = DO_ACC; negate_next = 1'b1; end
      6'd5:  kind_next = DO_DISC;
      // u0
      6'd6:  pair_next = 4'd2;
      6'd7:  begin kind_next = DO_ACC; keep_next = 1'b0; end
      6'd8:  pair_next = 4'd3;
      6'd9:  begin kind_next = DO_ACC; shift_select_next = 3'd1; negate_next = 1'b1; end
      6'd10: begin kind_next = DO_ACC; source_next = FROM_ACC; keep_next = 1'b0; absolute_next = 1'b1; end
      6'd11: kind_next = DO_DIV;
      6'd12: begin kind_next = DO_ACC; source_next = FROM_QUOTIENT; keep_next = 1'b0; absolute_next = 1'b1; end
      6'd13: kind_next = DO_STORE_U;
      // v0
      6'd14: pair_next = 4'd4;
      6'd15: begin kind_next = DO_ACC; keep_next = 1'b0; end
      6'd16: pair_next = 4'd5;
      6'd17: begin kind_next = DO_ACC; shift_select_next = 3'd1; negate_next = 1'b1; end
      6'd18: begin kind_next = DO_ACC; source_next = FROM_ACC; keep_next = 1'b0; absolute_next = 1'b1; end
      6'd19: kind_next = DO_DIV;
      6'd20: begin kind_next = DO_ACC; source_next = FROM_QUOTIENT; keep_next = 1'b0; absolute_next = 1'b1; end
      6'd21: kind_next = DO_STORE_V;
      // F0 = f' + ((d' u0 + e' v0) >>> 31), u0 and v0 in 47-bit limbs
      6'd22: pair_next = 4'd6;
      6'd23: begin kind_next = DO_ACC; shift_select_next = 3'd4; keep_next = 1'b0; end
      6'd24: pair_next = 4'd7;
      6'd25: begin kind_next = DO_ACC; shift_select_next = 3'd4; end
      6'd26: pair_next = 4'd8;
      6'd27: begin kind_next = DO_ACC; shift_select_next = 3'd3; end
      6'd28: pair_next = 4'd9;
      6'd29: begin kind_next = DO_ACC; shift_select_next = 3'd3; end
      6'd30: pair_next = 4'd10;
      6'd31: kind_next = DO_ACC;
      6'd32: pair_next = 4'd11;
      6'd33: kind_next = DO_ACC;
      6'd34: begin kind_next = DO_ACC; source_next = FROM_ACC_SHIFTED; keep_next = 1'b0; end
      6'd35: begin kind_next = DO_ACC; source_next = FROM_F; end
      // Orientation and eigenvalues
      6'd36: kind_next = DO_CORDIC;
      6'd37: pair_next = 4'd12;
      6'd38: kind_next = DO_LAMBDA;
      6'd39: kind_next = DO_CHECK;
      6'd40: begin kind_next = DO_ACC; source_next = FROM_ACC; keep_next = 1'b0; negate_next = 1'b1; end
      6'd41: kind_next = DO_SEMI;
      6'd42: begin kind_next = DO_SEMI; minor_next = 1'b1; end
      default: kind_next = DO_END;
    endcase
  end

  // The program word is registered, so every step passes through DECODE
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      kind         <= DO_END;
      pair         <= '0;
      source       <= FROM_PRODUCT;
      shift_select <= '0;
      negate       <= 1'b0;
      keep         <= 1'b0;
      absolute     <= 1'b0;
      minor        <= 1'b0;
    end else begin
      kind         <= kind_next;
      pair         <= pair_next;
      source       <= source_next;
      shift_select <= shift_select_next;
      negate       <= negate_next;
      keep         <= keep_next;
      absolute     <= absolute_next;
      minor        <= minor_next;
    end
  end

  // --------------------------------------------------------------------------
  // Multiplier operands
  // --------------------------------------------------------------------------

  logic [109:0]       u0;
  logic [109:0]       v0;
  logic signed [33:0] cordic_x;
  logic signed [18:0] cordic_z;
  logic signed [47:0] a_value;

  // Valid only once disc > 0, where 0 < c < 2^30
  assign a_value = $signed({17'd0, 31'h4000_0000 - c_value[30:0]});

  always_comb begin
    case (pair)
      4'd0:    begin mul_a = c_value; mul_b = c_value; end
      4'd1:    begin mul_a = b_value; mul_b = b_value; end
      4'd2:    begin mul_a = b_value; mul_b = e_value; end
      4'd3:    begin mul_a = c_value; mul_b = d_value; end
      4'd4:    begin mul_a = b_value; mul_b = d_value; end
      4'd5:    begin mul_a = a_value; mul_b = e_value; end
      4'd6:    begin mul_a = d_value; mul_b = 48'($signed(u0[109:94])); end
      4'd7:    begin mul_a = e_value; mul_b = 48'($signed(v0[109:94])); end
      4'd8:    begin mul_a = d_value; mul_b = $signed({1'b0, u0[93:47]}); end
      4'd9:    begin mul_a = e_value; mul_b = $signed({1'b0, v0[93:47]}); end
      4'd10:   begin mul_a = d_value; mul_b = $signed({1'b0, u0[46:0]}); end
      4'd11:   begin mul_a = e_value; mul_b = $signed({1'b0, v0[46:0]}); end
      default: begin mul_a = 48'(cordic_x); mul_b = $signed(CORDIC_GAIN); end
    endcase
  end

  assign mul_valid = (state == EXECUTE) && (kind == DO_MUL);

  logic signed [95:0] product;
  logic               product_enable;
  logic               product_clk;

  assign product_enable = (state == MUL_WAIT) && mul_done;

  clock_gate u_product_gate (
    .clk     (clk),
    .enable  (product_enable && unit_enable),
    .scan_en (1'b0),
    .gclk    (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product <= mul_product;
  end

  // --------------------------------------------------------------------------
  // Wide accumulator, ten 16-bit steps per operation
  // --------------------------------------------------------------------------

  logic [159:0] acc;
  logic [159:0] operand;
  logic [159:0] operand_shifted;
  logic [3:0]   chunk;
  logic [9:0]   chunk_select;
  logic         chunk_carry;
  logic         acc_keep;
  logic         acc_negate;
  logic [15:0]  chunk_acc;
  logic [15:0]  chunk_operand;
  logic [16:0]  chunk_sum;
  logic         numerator_negative;

  always_comb begin
    case (source)
      FROM_C:           operand = 160'($signed(c_value)) << 32;
      FROM_ACC:         operand = acc;
      FROM_ACC_SHIFTED: operand = 160'($signed(acc) >>> 31);
      FROM_QUOTIENT:    operand = {50'd0, div_quotient};
      FROM_F:           operand = 160'(f_value);
      default: begin
        case (shift_select)
          3'd1:    operand = 160'(product) << 1;
          3'd2:    operand = 160'(product) << 2;
          3'd3:    operand = 160'(product) << 47;
          3'd4:    operand = 160'(product) << 94;
          default: operand = 160'(product);
        endcase
      end
    endcase
  end

  // Chunks run 0 to 9 and are selected by chunk_select, a one-hot copy of
  // chunk held beside it, so that no decode of chunk stands ahead of the
  // 160-bit selects and the adder. The operand is inverted after the select,
  // on 16 bits rather than 160. Past chunk 9 no bit is set and both operands
  // read zero.
  logic [15:0] selected_acc;
  logic [15:0] selected_operand;

  always_comb begin
    selected_acc     = '0;
    selected_operand = '0;
    for (int k = 0; k < 10; k++) begin
      selected_acc     = selected_acc     | (acc[16*k +: 16]     & {16{chunk_select[k]}});
      selected_operand = selected_operand | (operand[16*k +: 16] & {16{chunk_select[k]}});
    end
  end

  assign chunk_acc     = acc_keep ? selected_acc : 16'd0;
  assign chunk_operand = selected_operand ^ {16{acc_negate && chunk_select != '0}};

  assign chunk_sum = {1'b0, chunk_acc} + {1'b0, chunk_operand} + {16'd0, chunk_carry};

  logic acc_enable;
  logic acc_clk;

  assign acc_enable = (state == ACCUMULATE);

  clock_gate u_acc_gate (
    .clk     (clk),
    .enable  (acc_enable && unit_enable),
    .scan_en (1'b0),
    .gclk    (acc_clk)
  );

  // Each chunk is written through a constant select. A select at a variable
  // base on the left is read by synthesis as a shift by a negative amount,
  // which the simulator does not place correctly.
  always_ff @(posedge acc_clk) begin
    for (int k = 0; k < 10; k++) begin
      if (chunk_select[k]) begin
        acc[16*k +: 16] <= chunk_sum[15:0];
      end
    end
  end

  // The one-hot select follows chunk exactly
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    chunk_select == ((chunk <= 4'd9) ? 10'(1) << chunk : 10'd0));

  // --------------------------------------------------------------------------
  // Divider operands
  // --------------------------------------------------------------------------

  logic [60:0] disc;
  logic [32:0] lambda_minor;
  logic [32:0] lambda_major;
  logic [32:0] lambda;
  logic        saturated;

  logic        saturated_next;

  // Registered, as acc and lambda settle at least one DECODE cycle earlier
  assign lambda         = minor_next ? lambda_major : lambda_minor;
  assign saturated_next = (|acc[159:39]) || (acc[38:0] >= {lambda, 6'd0});

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      saturated <= 1'b0;
    end else begin
      saturated <= saturated_next;
    end
  end

  always_comb begin
    if (kind == DO_SEMI) begin
      div_numerator = {acc[5:0], 104'd0};
      div_rem_init  = {28'd0, acc[38:6]};
      div_divisor   = {28'd0, lambda};
      div_count     = 7'd36;
    end else begin
      div_numerator = {acc[79:0], 30'd0};
      div_rem_init  = '0;
      div_divisor   = disc;
      div_count     = 7'd110;
    end
  end

  assign div_start = (state == EXECUTE) && (kind == DO_DIV || (kind == DO_SEMI && !saturated));

  // --------------------------------------------------------------------------
  // CORDIC and square root
  // --------------------------------------------------------------------------

  logic               cordic_start;
  logic               cordic_done;
  logic signed [33:0] cordic_x_in;

  assign cordic_start = (state == EXECUTE) && (kind == DO_CORDIC);
  assign cordic_x_in  = 34'sh4000_0000 - $signed({c_value[32:0], 1'b0});

  fit_cordic u_cordic (
    .clk         (clk),
    .unit_enable (unit_enable),
    .rst_n       (rst_n),
    .start       (cordic_start),
    .x_in        (cordic_x_in),
    .y_in        (b_value[33:0]),
    .done        (cordic_done),
    .x_out       (cordic_x),
    .z_out       (cordic_z)
  );

  logic        isqrt_start;
  logic        isqrt_done;
  logic [11:0] isqrt_root;

  assign isqrt_start = (state == SEMI_DIV_WAIT) && div_done;

  fit_isqrt u_isqrt (
    .clk         (clk),
    .unit_enable (unit_enable),
    .rst_n       (rst_n),
    .start       (isqrt_start),
    .value       (div_quotient[35:12]),
    .done        (isqrt_done),
    .root        (isqrt_root)
  );

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------

  logic signed [32:0] radius;
  logic signed [33:0] minor_sum;
  logic signed [33:0] major_sum;
  logic [15:0]        turn;

  // 2^30 - R and 2^30 + R, split at bit 17 where 2^30 has no low bits
  logic [33:0] radius_wide;
  logic [17:0] minor_low;

  assign radius      = $signed(product[62:30]);
  assign radius_wide = 34'(radius);
  assign minor_low   = {1'b0, ~radius_wide[16:0]} + 18'd1;
  assign minor_sum   = {17'h2000 + ~radius_wide[33:17] + {16'd0, minor_low[17]}, minor_low[16:0]};
  assign major_sum   = {17'h2000 + radius_wide[33:17], radius_wide[16:0]};
  assign turn      = 16'(cordic_z >>> 1) + 16'h8000;

  function automatic logic [12:0] centre(input logic [109:0] offset,
                                         input logic [10:0]  origin);
    logic        fits;
    logic [14:0] position;
    fits     = (offset[109:34] == {76{offset[109]}});
    position = 15'($signed(offset[34:21])) + {4'd0, origin};
    if (!fits) begin
      return offset[109] ? 13'h1000 : 13'h0fff;
    end else if ($signed(position) > 15'sd4095) begin
      return 13'h0fff;
    end else if ($signed(position) < -15'sd4096) begin
      return 13'h1000;
    end else begin
      return position[12:0];
    end
  endfunction

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  logic sequencer_enable;
  logic sequencer_clk;

  // done is in the enable, so that the pulse is cleared in the first IDLE cycle
  assign sequencer_enable = (state != IDLE) || start || done;

  clock_gate u_sequencer_gate (
    .clk     (clk),
    .enable  ((sequencer_enable || !rst_n) && unit_enable),
    .scan_en (1'b0),
    .gclk    (sequencer_clk)
  );

  always_ff @(posedge sequencer_clk or negedge rst_n) begin
    if (!rst_n) begin
      state              <= IDLE;
      step               <= '0;
      chunk              <= '0;
      chunk_select       <= 10'd1;
      chunk_carry        <= 1'b0;
      acc_keep           <= 1'b0;
      acc_negate         <= 1'b0;
      numerator_negative <= 1'b0;
      done               <= 1'b0;
      no_fit             <= 1'b0;
      disc               <= '0;
      u0                 <= '0;
      v0                 <= '0;
      lambda_minor       <= '0;
      lambda_major       <= '0;
      centre_x           <= '0;
      centre_y           <= '0;
      semi_major         <= '0;
      semi_minor         <= '0;
      angle              <= '0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            step   <= '0;
            no_fit <= 1'b0;
            state  <= DECODE;
          end
        end

        DECODE: begin
          state <= EXECUTE;
        end

        EXECUTE: begin
          if (kind == DO_DISC || kind == DO_STORE_U || kind == DO_STORE_V
              || kind == DO_LAMBDA || kind == DO_CHECK
              || (kind == DO_SEMI && saturated)) begin
            step  <= step + 6'd1;
            state <= DECODE;
          end
          case (kind)
            DO_MUL: state <= MUL_WAIT;
            DO_ACC: begin
              chunk        <= '0;
              chunk_select <= 10'd1;
              acc_keep     <= keep;
              state        <= ACCUMULATE;
              if (absolute) begin
                acc_negate  <= (source == FROM_ACC) ? acc[159] : numerator_negative;
                chunk_carry <= (source == FROM_ACC) ? acc[159] : numerator_negative;
              end else begin
                acc_negate  <= negate;
                chunk_carry <= negate;
              end
              if (absolute && source == FROM_ACC) begin
                numerator_negative <= acc[159];
              end
            end
            DO_DISC: begin
              disc <= acc[60:0];
              if (acc[159] || acc == '0) begin
                no_fit <= 1'b1;
                state  <= FINISH;
              end
            end
            DO_DIV:     state <= DIV_WAIT;
            DO_STORE_U: u0 <= acc[109:0];
            DO_STORE_V: v0 <= acc[109:0];
            DO_CORDIC:  state <= CORDIC_WAIT;
            DO_LAMBDA: begin
              lambda_minor <= minor_sum[33:1];
              lambda_major <= major_sum[33:1];
              angle        <= turn[15:2];
            end
            DO_CHECK: begin
              if (!acc[159] || lambda_minor[32] || lambda_minor == '0) begin
                no_fit <= 1'b1;
                state  <= FINISH;
              end
            end
            DO_SEMI: begin
              if (saturated) begin
                if (minor) begin
                  semi_minor <= 12'd4095;
                end else begin
                  semi_major <= 12'd4095;
                end
              end else begin
                state <= SEMI_DIV_WAIT;
              end
            end
            default: begin
              centre_x <= centre(u0, 11'd768);
              centre_y <= centre(v0, 11'd512);
              state    <= FINISH;
            end
          endcase
        end

        MUL_WAIT: begin
          if (mul_done) begin
            step  <= step + 6'd1;
            state <= DECODE;
          end
        end

        ACCUMULATE: begin
          chunk        <= chunk + 4'd1;
          chunk_select <= chunk_select << 1;
          chunk_carry  <= chunk_sum[16];
          if (chunk == 4'd9) begin
            step  <= step + 6'd1;
            state <= DECODE;
          end
        end

        DIV_WAIT: begin
          if (div_done) begin
            step  <= step + 6'd1;
            state <= DECODE;
          end
        end

        CORDIC_WAIT: begin
          if (cordic_done) begin
            step  <= step + 6'd1;
            state <= DECODE;
          end
        end

        SEMI_DIV_WAIT: begin
          if (div_done) begin
            state <= ISQRT_WAIT;
          end
        end

        ISQRT_WAIT: begin
          if (isqrt_done) begin
            if (minor) begin
              semi_minor <= isqrt_root;
            end else begin
              semi_major <= isqrt_root;
            end
            step  <= step + 6'd1;
            state <= DECODE;
          end
        end

        FINISH: begin
          done  <= 1'b1;
          state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

  // done must fall after one cycle, which needs it in the gate enable
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(done && $past(done)));

endmodule
