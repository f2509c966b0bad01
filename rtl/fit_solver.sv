// ============================================================================
// fit_solver.sv   Normal equations, elimination and back substitution
// ============================================================================

module fit_solver (
  input  logic                clk,
  input  logic                unit_clk,
  input  logic                unit_enable,
  input  logic                rst_n,
  input  logic                start,
  output logic [3:0]          moment_index,
  input  logic [48:0]         moment,
  output logic                done,
  output logic                no_fit,
  output logic [4:0][47:0]    theta,
  output logic                mul_valid,
  input  logic                mul_ready,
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

  localparam logic [47:0] PIVOT_LIMIT = 48'd4096;
  localparam logic [4:0]  TO_WORK     = 5'd31;

  typedef enum logic [4:0] {
    IDLE,
    BUILD_SELECT,
    BUILD_FETCH,
    BUILD_LOW,
    BUILD_MIDDLE,
    BUILD_HIGH,
    BUILD_END,
    PIVOT_READ,
    PIVOT,
    ROW,
    NEGATE_LOW,
    NEGATE_HIGH,
    DIVIDE,
    DIVIDE_WAIT,
    ISSUE,
    DRAIN,
    BACK_START,
    BACK,
    BACK_DRAIN,
    STORE,
    FINISH
  } state_t;

  typedef enum logic [1:0] {
    AFTER_DIVIDE,
    AFTER_QUOTIENT
  } resume_t;

  state_t  state;
  resume_t resume;

  // --------------------------------------------------------------------------
  // Build program: one moment term per step
  // --------------------------------------------------------------------------

  // Moments: 0 M00, 1 M10, 2 M01, 3 M20, 4 M11, 5 M02, 6 M30, 7 M21, 8 M12,
  // 9 M03, 10 M40, 11 M31, 12 M22, 13 M13, 14 M04
  logic [4:0] term;
  logic [4:0] entry;
  logic       measure;
  logic [3:0] term_moment;
  logic [5:0] term_shift;
  logic       term_negate;
  logic       term_first;
  logic       term_last;

  always_comb begin
    term_moment = 4'd0;
    term_shift  = 6'd0;
    term_negate = 1'b0;
    term_first  = 1'b1;
    term_last   = 1'b1;
    case (term)
      5'd0:  term_moment = 4'd12;
      5'd1:  begin term_moment = 4'd13; term_last = 1'b0; end
      5'd2:  begin term_moment = 4'd11; term_negate = 1'b1; term_first = 1'b0; end
      5'd3:  begin term_moment = 4'd7;  term_shift = 6'd9;  end
      5'd4:  begin term_moment = 4'd8;  term_shift = 6'd9;  end
      5'd5:  begin term_moment = 4'd4;  term_shift = 6'd18; end
      5'd6:  begin term_moment = 4'd14; term_last = 1'b0; end
      5'd7:  begin term_moment = 4'd12; term_shift = 6'd1; term_negate = 1'b1; term_first = 1'b0; term_last = 1'b0; end
      5'd8:  begin term_moment = 4'd10; term_first = 1'b0; end
      5'd9:  begin term_moment = 4'd8;  term_shift = 6'd9;  term_last = 1'b0; end
      5'd10: begin term_moment = 4'd6;  term_shift = 6'd9;  term_negate = 1'b1; term_first = 1'b0; end
      5'd11: begin term_moment = 4'd9;  term_shift = 6'd9;  term_last = 1'b0; end
      5'd12: begin term_moment = 4'd7;  term_shift = 6'd9;  term_negate = 1'b1; term_first = 1'b0; end
      5'd13: begin term_moment = 4'd5;  term_shift = 6'd18; term_last = 1'b0; end
      5'd14: begin term_moment = 4'd3;  term_shift = 6'd18; term_negate = 1'b1; term_first = 1'b0; end
      5'd15: begin term_moment = 4'd3;  term_shift = 6'd18; end
      5'd16: begin term_moment = 4'd4;  term_shift = 6'd18; end
      5'd17: begin term_moment = 4'd1;  term_shift = 6'd27; end
      5'd18: begin term_moment = 4'd5;  term_shift = 6'd18; end
      5'd19: begin term_moment = 4'd2;  term_shift = 6'd27; end
      5'd20: begin term_moment = 4'd0;  term_shift = 6'd36; end
      5'd21: begin term_moment = 4'd11; term_negate = 1'b1; end
      5'd22: begin term_moment = 4'd10; term_last = 1'b0; end
      5'd23: begin term_moment = 4'd12; term_negate = 1'b1; term_first = 1'b0; end
      5'd24: begin term_moment = 4'd6;  term_shift = 6'd9;  term_negate = 1'b1; end
      5'd25: begin term_moment = 4'd7;  term_shift = 6'd9;  term_negate = 1'b1; end
      default: begin term_moment = 4'd3; term_shift = 6'd18; term_negate = 1'b1; end
    endcase
  end

  assign moment_index = term_moment;

  // --------------------------------------------------------------------------
  // Term registers, loaded in BUILD_SELECT
  // --------------------------------------------------------------------------

  logic [48:0] moment_reg;
  logic [5:0]  term_shift_reg;
  logic        term_negate_reg;
  logic        term_first_reg;
  logic        term_last_reg;
  logic        select_enable;
  logic        select_clk;

  assign select_enable = (state == BUILD_SELECT);

  // Every fine gate of the solver takes the fitter's unit enable as a term
  // and runs on the free clock. No flip-flop then sits behind two gates, and
  // each gate is still closed in every cycle in which the unit gate was.
  clock_gate u_select_gate (
    .clk     (clk),
    .enable  (select_enable && unit_enable),
    .scan_en (1'b0),
    .gclk    (select_clk)
  );

  always_ff @(posedge select_clk) begin
    moment_reg      <= moment;
    term_shift_reg  <= term_shift;
    term_negate_reg <= term_negate;
    term_first_reg  <= term_first;
    term_last_reg   <= term_last;
  end

  // Entries 0 to 14 are G's upper triangle by rows, 15 to 19 are h
  logic [4:0] entry_index;
  logic [4:0] entry_mirror;

  always_comb begin
    case (entry)
      5'd0:    begin entry_index = 5'd0;  entry_mirror = 5'd0;  end
      5'd1:    begin entry_index = 5'd1;  entry_mirror = 5'd5;  end
      5'd2:    begin entry_index = 5'd2;  entry_mirror = 5'd10; end
      5'd3:    begin entry_index = 5'd3;  entry_mirror = 5'd15; end
      5'd4:    begin entry_index = 5'd4;  entry_mirror = 5'd20; end
      5'd5:    begin entry_index = 5'd6;  entry_mirror = 5'd6;  end
      5'd6:    begin entry_index = 5'd7;  entry_mirror = 5'd11; end
      5'd7:    begin entry_index = 5'd8;  entry_mirror = 5'd16; end
      5'd8:    begin entry_index = 5'd9;  entry_mirror = 5'd21; end
      5'd9:    begin entry_index = 5'd12; entry_mirror = 5'd12; end
      5'd10:   begin entry_index = 5'd13; entry_mirror = 5'd17; end
      5'd11:   begin entry_index = 5'd14; entry_mirror = 5'd22; end
      5'd12:   begin entry_index = 5'd18; entry_mirror = 5'd18; end
      5'd13:   begin entry_index = 5'd19; entry_mirror = 5'd23; end
      5'd14:   begin entry_index = 5'd24; entry_mirror = 5'd24; end
      default: begin entry_index = entry + 5'd10; entry_mirror = entry + 5'd10; end
    endcase
  end

  // --------------------------------------------------------------------------
  // Build accumulator, the term shifted and then added in three steps
  // --------------------------------------------------------------------------

  logic [51:0] term_value;
  logic [51:0] addend;
  logic [51:0] addend_reg;
  logic [51:0] sum;
  logic [18:0] sum_low;
  logic [17:0] sum_middle;
  logic [17:0] sum_high;
  logic        sum_carry;
  logic [51:0] magnitude;
  logic [51:0] magnitude_or;
  logic [3:0]  shift;
  logic signed [51:0] scaled;

  assign term_value = 52'($signed(moment_reg)) << term_shift_reg;
  assign addend     = term_negate_reg ? ~term_value : term_value;
  assign sum_low    = {1'b0, term_first_reg ? 18'd0 : sum[17:0]} + {1'b0, addend_reg[17:0]} + {18'd0, term_negate_reg};
  assign sum_middle = {1'b0, term_first_reg ? 17'd0 : sum[34:18]} + {1'b0, addend_reg[34:18]} + {17'd0, sum_carry};
  assign sum_high   = {1'b0, term_first_reg ? 17'd0 : sum[51:35]} + {1'b0, addend_reg[51:35]} + {17'd0, sum_carry};

  logic addend_enable;
  logic addend_clk;
  logic sum_enable;
  logic sum_clk;

  // addend_reg loads in BUILD_FETCH alone and has no hold multiplexer,
  // which keeps a cell off the path through the shift.
  assign addend_enable = (state == BUILD_FETCH);
  assign sum_enable    = (state == BUILD_LOW) || (state == BUILD_MIDDLE) || (state == BUILD_HIGH);

  clock_gate u_addend_gate (
    .clk     (clk),
    .enable  (addend_enable && unit_enable),
    .scan_en (1'b0),
    .gclk    (addend_clk)
  );

  clock_gate u_sum_gate (
    .clk     (clk),
    .enable  (sum_enable && unit_enable),
    .scan_en (1'b0),
    .gclk    (sum_clk)
  );

  always_ff @(posedge addend_clk) begin
    addend_reg <= addend;
  end

  always_ff @(posedge sum_clk) begin
    if (state == BUILD_LOW) begin
      sum[17:0] <= sum_low[17:0];
      sum_carry <= sum_low[18];
    end
    if (state == BUILD_MIDDLE) begin
      sum[34:18] <= sum_middle[16:0];
      sum_carry  <= sum_middle[17];
    end
    if (state == BUILD_HIGH) begin
      sum[51:35] <= sum_high[16:0];
    end
  end

  assign magnitude = sum[51] ? ~sum + 52'd1 : sum;
  assign scaled    = $signed(sum) >>> shift;

  // --------------------------------------------------------------------------
  // Matrix registers: A by rows in 0 to 24, b in 25 to 29
  // --------------------------------------------------------------------------

  logic [47:0] matrix [30];
  logic        write_entry;
  logic [4:0]  read_index;
  logic [47:0] read_value;
  logic [2:0]  theta_index;

  // Indices past the last entry read zero, the same in every simulator and
  // netlist; the sequencer never uses such a read.
  assign read_value = (read_index < 5'd30) ? matrix[read_index] : 48'd0;

  // Elimination and back substitution results: a product's bits 77:30 are
  // subtracted from its destination, low half first.
  logic [2:0]  k;
  logic [2:0]  i;
  logic [2:0]  issued;
  logic [2:0]  returned;
  logic [2:0]  products;
  logic [4:0]  low_target;
  logic [4:0]  target_index;
  logic [47:0] target_row;
  logic [4:0]  high_target;
  logic        high_pending;
  logic [23:0] high_operand;
  logic        high_borrow;
  logic [47:0] work;
  logic        work_negative;
  logic [24:0] low_difference;
  logic [23:0] high_difference;

  always_comb begin
    if (i != 3'd0 && returned == products - 3'd1) begin
      low_target = 5'd25 + {2'd0, i};
    end else if (i != 3'd0) begin
      low_target = {i, 2'd0} + {2'd0, i} + {2'd0, k} + {2'd0, returned} + 5'd1;
    end else begin
      low_target = TO_WORK;
    end
  end

  logic [24:0] negate_low;
  logic        negate_carry;

  assign negate_low = {1'b0, ~work[23:0]} + 25'd1;

  // Clock gate for the matrix registers
  logic matrix_enable;
  logic matrix_clk;

  assign matrix_enable = write_entry || (mul_done && target_index != TO_WORK)
                      || (high_pending && high_target != TO_WORK);

  clock_gate u_matrix_gate (
    .clk     (clk),
    .enable  (matrix_enable && unit_enable),
    .scan_en (1'b0),
    .gclk    (matrix_clk)
  );

  always_ff @(posedge matrix_clk) begin
    if (write_entry) begin
      matrix[entry_index]  <= scaled[47:0];
      matrix[entry_mirror] <= scaled[47:0];
    end
    if (mul_done && target_index != TO_WORK) begin
      matrix[target_index][23:0] <= low_difference[23:0];
    end
    if (high_pending && high_target != TO_WORK) begin
      matrix[high_target][47:24] <= high_difference;
    end
  end

  // --------------------------------------------------------------------------
  // Product target, read one cycle ahead
  // --------------------------------------------------------------------------

  logic target_enable;
  logic target_clk;

  // A product subtracts from its row as read in the cycle before mul_done,
  // and its high half from the read in the mul_done cycle. Both reads are
  // exact because products return at least five cycles apart and only in
  // these states, where i, k and products hold, so low_target is unchanged
  // and no write reaches the row in between. The assertions compare them
  // with a direct read.
  assign target_enable = (state == ISSUE) || (state == DRAIN) || (state == BACK) || (state == BACK_DRAIN);

  clock_gate u_target_gate (
    .clk     (clk),
    .enable  ((target_enable || !rst_n) && unit_enable),
    .scan_en (1'b0),
    .gclk    (target_clk)
  );

  always_ff @(posedge target_clk or negedge rst_n) begin
    if (!rst_n) begin
      target_index <= TO_WORK;
    end else begin
      target_index <= low_target;
    end
  end

  always_ff @(posedge target_clk) begin
    target_row <= (low_target == TO_WORK) ? work : matrix[low_target];
  end

  assign low_difference  = {1'b0, target_row[23:0]} - {1'b0, mul_product[53:30]};
  assign high_difference = target_row[47:24] - high_operand - {23'd0, high_borrow};

  logic [23:0] low_current;
  logic [23:0] high_current;

  assign low_current  = (low_target == TO_WORK) ? work[23:0] : matrix[low_target][23:0];
  assign high_current = (high_target == TO_WORK) ? work[47:24] : matrix[high_target][47:24];

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !mul_done || (target_index == low_target && target_row[23:0] == low_current));

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !high_pending || target_row[47:24] == high_current);

  // --------------------------------------------------------------------------
  // Product returns
  // --------------------------------------------------------------------------

  logic high_clk;

  clock_gate u_high_gate (
    .clk     (clk),
    .enable  ((mul_done || !rst_n) && unit_enable),
    .scan_en (1'b0),
    .gclk    (high_clk)
  );

  always_ff @(posedge high_clk or negedge rst_n) begin
    if (!rst_n) begin
      high_target  <= TO_WORK;
      high_operand <= '0;
      high_borrow  <= 1'b0;
    end else begin
      high_target  <= target_index;
      high_operand <= mul_product[77:54];
      high_borrow  <= low_difference[24];
    end
  end

  // --------------------------------------------------------------------------
  // Working value
  // --------------------------------------------------------------------------

  logic work_enable;
  logic work_clk;

  // Quotient loads wait for div_done, as DIVIDE_WAIT lasts the whole division
  assign work_enable = mul_done || high_pending
                    || (state == ROW) || (state == NEGATE_LOW) || (state == NEGATE_HIGH)
                    || (state == BACK_START) || (state == DIVIDE_WAIT && div_done);

  clock_gate u_work_gate (
    .clk     (clk),
    .enable  ((work_enable || !rst_n) && unit_enable),
    .scan_en (1'b0),
    .gclk    (work_clk)
  );

  always_ff @(posedge work_clk or negedge rst_n) begin
    if (!rst_n) begin
      work <= '0;
    end else begin
      if (mul_done && target_index == TO_WORK) begin
        work[23:0] <= low_difference[23:0];
      end
      if (high_pending && high_target == TO_WORK) begin
        work[47:24] <= high_difference;
      end
      case (state)
        ROW:         work        <= read_value;
        NEGATE_LOW:  work[23:0]  <= negate_low[23:0];
        NEGATE_HIGH: work[47:24] <= ~work[47:24] + {23'd0, negate_carry};
        DIVIDE_WAIT: begin
          if (div_done) begin
            work <= div_quotient[47:0];
          end
        end
        BACK_START:  work        <= read_value;
        default: ;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Build program counters and scale
  // --------------------------------------------------------------------------

  logic program_enable;
  logic program_clk;

  // IDLE stands for start, which comes from a compare of the inlier count
  assign program_enable = (state == IDLE) || (state == BUILD_HIGH) || (state == BUILD_END)
                       || write_entry;

  clock_gate u_program_gate (
    .clk     (clk),
    .enable  ((program_enable || !rst_n) && unit_enable),
    .scan_en (1'b0),
    .gclk    (program_clk)
  );

  always_ff @(posedge program_clk or negedge rst_n) begin
    if (!rst_n) begin
      term         <= '0;
      entry        <= '0;
      measure      <= 1'b0;
      magnitude_or <= '0;
      shift        <= '0;
    end else begin
      if (write_entry && measure) begin
        magnitude_or <= magnitude_or | magnitude;
      end
      if (write_entry) begin
        entry <= entry + 5'd1;
      end

      case (state)
        IDLE: begin
          if (start) begin
            term         <= '0;
            entry        <= '0;
            measure      <= 1'b1;
            magnitude_or <= '0;
            shift        <= '0;
          end
        end

        BUILD_HIGH: begin
          if (term != 5'd26) begin
            term <= term + 5'd1;
          end
        end

        BUILD_END: begin
          if (measure) begin
            measure <= 1'b0;
            term    <= '0;
            entry   <= '0;
            shift   <= '0;
            for (int bit_index = 38; bit_index < 52; bit_index++) begin
              if (magnitude_or[bit_index] || magnitude[bit_index]) begin
                shift <= 4'(bit_index - 37);
              end
            end
          end
        end

        default: ;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Unknowns
  // --------------------------------------------------------------------------

  logic theta_enable;
  logic theta_clk;

  assign theta_enable = (state == STORE) && (i == 3'd0);

  clock_gate u_theta_gate (
    .clk     (clk),
    .enable  ((theta_enable || !rst_n) && unit_enable),
    .scan_en (1'b0),
    .gclk    (theta_clk)
  );

  always_ff @(posedge theta_clk or negedge rst_n) begin
    if (!rst_n) begin
      theta <= '0;
    end else begin
      theta[k] <= work;
    end
  end

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  logic pivot_low;
  logic pivot_low_reg;

  // PIVOT_READ reads the same pivot as PIVOT, so PIVOT decides on the
  // compare registered a cycle earlier.
  assign pivot_low = $signed(read_value) <= $signed(PIVOT_LIMIT);

  always_comb begin
    case (state)
      PIVOT_READ, PIVOT, DIVIDE: read_index = {k, 2'd0} + {1'd0, k, 1'd0};
      ROW:                       read_index = {i, 2'd0} + {2'd0, i} + {2'd0, k};
      BACK_START:                read_index = 5'd25 + {2'd0, k};
      BACK:                      read_index = {k, 2'd0} + {1'd0, k, 1'd0} + {2'd0, issued} + 5'd1;
      default:                   read_index = (issued == products - 3'd1) ? 5'd25 + {2'd0, k}
                                                                          : {k, 2'd0} + {1'd0, k, 1'd0} + {2'd0, issued} + 5'd1;
    endcase
  end

  assign mul_valid = (state == ISSUE || state == BACK) && issued != products && mul_ready;
  assign theta_index = k + 3'd1 + issued;
  assign mul_a       = (state != BACK) ? $signed(work)
                     : (theta_index <= 3'd4) ? $signed(theta[theta_index]) : 48'sd0;
  assign mul_b     = $signed(read_value);

  assign div_numerator = {work[34:0], 75'd0};
  assign div_rem_init  = {48'd0, work[47:35]};
  assign div_divisor   = {13'd0, read_value};
  assign div_count     = 7'd65;
  assign div_start     = (state == DIVIDE);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      resume        <= AFTER_DIVIDE;
      write_entry   <= 1'b0;
      k             <= '0;
      i             <= '0;
      issued        <= '0;
      returned      <= '0;
      products      <= '0;
      high_pending  <= 1'b0;
      work_negative <= 1'b0;
      negate_carry  <= 1'b0;
      done          <= 1'b0;
      no_fit        <= 1'b0;
      pivot_low_reg <= 1'b0;
    end else begin
      done          <= 1'b0;
      write_entry   <= 1'b0;
      high_pending  <= mul_done;
      pivot_low_reg <= pivot_low;

      if (mul_done) begin
        returned <= returned + 3'd1;
      end

      case (state)
        IDLE: begin
          if (start) begin
            state  <= BUILD_SELECT;
            no_fit <= 1'b0;
          end
        end

        BUILD_SELECT: begin
          state <= BUILD_FETCH;
        end

        BUILD_FETCH: begin
          state <= BUILD_LOW;
        end

        BUILD_LOW: begin
          state <= BUILD_MIDDLE;
        end

        BUILD_MIDDLE: begin
          state <= BUILD_HIGH;
        end

        BUILD_HIGH: begin
          write_entry <= term_last_reg;
          if (term == 5'd26) begin
            state <= BUILD_END;
          end else begin
            state <= BUILD_SELECT;
          end
        end

        BUILD_END: begin
          if (measure) begin
            state <= BUILD_SELECT;
          end else begin
            k     <= '0;
            state <= PIVOT_READ;
          end
        end

        PIVOT_READ: begin
          state <= PIVOT;
        end

        PIVOT: begin
          if (pivot_low_reg) begin
            no_fit <= 1'b1;
            state  <= FINISH;
          end else if (k == 3'd4) begin
            state    <= BACK_START;
            i        <= 3'd0;
            issued   <= '0;
            returned <= '0;
            products <= 3'd0;
          end else begin
            i     <= k + 3'd1;
            state <= ROW;
          end
        end

        ROW: begin
          work_negative <= read_value[47];
          resume        <= AFTER_DIVIDE;
          state         <= read_value[47] ? NEGATE_LOW : DIVIDE;
        end

        NEGATE_LOW: begin
          negate_carry <= negate_low[24];
          state        <= NEGATE_HIGH;
        end

        NEGATE_HIGH: begin
          state <= (resume == AFTER_DIVIDE) ? DIVIDE : STORE;
        end

        DIVIDE: begin
          state <= DIVIDE_WAIT;
        end

        DIVIDE_WAIT: begin
          if (div_done) begin
            resume <= AFTER_QUOTIENT;
            state  <= work_negative ? NEGATE_LOW : STORE;
          end
        end

        STORE: begin
          if (i == 3'd0) begin
            if (k == 3'd0) begin
              state <= FINISH;
            end else begin
              k        <= k - 3'd1;
              issued   <= '0;
              returned <= '0;
              products <= 3'd5 - k;
              state    <= BACK_START;
            end
          end else begin
            issued   <= '0;
            returned <= '0;
            products <= 3'd5 - k;
            state    <= ISSUE;
          end
        end

        ISSUE: begin
          if (mul_ready) begin
            issued <= issued + 3'd1;
            if (issued == products - 3'd1) begin
              state <= DRAIN;
            end
          end
        end

        DRAIN: begin
          if (returned == products && !high_pending) begin
            if (i == 3'd4) begin
              k     <= k + 3'd1;
              state <= PIVOT_READ;
            end else begin
              i     <= i + 3'd1;
              state <= ROW;
            end
          end
        end

        BACK_START: begin
          state <= BACK;
        end

        BACK: begin
          if (issued == products) begin
            state <= BACK_DRAIN;
          end else if (mul_ready) begin
            issued <= issued + 3'd1;
          end
        end

        BACK_DRAIN: begin
          if (returned == products && !high_pending && !mul_done) begin
            work_negative <= work[47];
            resume        <= AFTER_DIVIDE;
            state         <= work[47] ? NEGATE_LOW : DIVIDE;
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

endmodule
