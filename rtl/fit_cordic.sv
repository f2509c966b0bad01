// ============================================================================
// fit_cordic.sv   Vectoring CORDIC for the ellipse orientation
// ============================================================================

module fit_cordic (
  input  logic               clk,
  input  logic               unit_enable,
  input  logic               rst_n,
  input  logic               start,
  input  logic signed [33:0] x_in,
  input  logic signed [33:0] y_in,
  output logic               done,
  output logic signed [33:0] x_out,
  output logic signed [18:0] z_out
);

  logic signed [33:0] x;
  logic signed [33:0] y;
  logic signed [18:0] z;
  logic [3:0]         step;
  logic               running;
  logic [2:0]         phase;
  logic [14:0]        angle;

  // atan(2^-i) in units of pi/65536
  always_comb begin
    case (step)
      4'd0:    angle = 15'd16384;
      4'd1:    angle = 15'd9672;
      4'd2:    angle = 15'd5110;
      4'd3:    angle = 15'd2594;
      4'd4:    angle = 15'd1302;
      4'd5:    angle = 15'd652;
      4'd6:    angle = 15'd326;
      4'd7:    angle = 15'd163;
      4'd8:    angle = 15'd81;
      4'd9:    angle = 15'd41;
      4'd10:   angle = 15'd20;
      4'd11:   angle = 15'd10;
      4'd12:   angle = 15'd5;
      4'd13:   angle = 15'd3;
      default: angle = 15'd1;
    endcase
  end

  // Each step takes three cycles: shifted operands and direction, low
  // halves with their carries, high halves.
  logic        up;
  logic [33:0] x_operand;
  logic [33:0] y_operand;
  logic        x_carry;
  logic        y_carry;
  logic [17:0] x_low;
  logic [17:0] y_low;
  logic [16:0] x_high;
  logic [16:0] y_high;

  assign x_low  = {1'b0, x[16:0]} + {1'b0, x_operand[16:0]} + {17'd0, !up};
  assign y_low  = {1'b0, y[16:0]} + {1'b0, y_operand[16:0]} + {17'd0, up};
  assign x_high = x[33:17] + x_operand[33:17] + {16'd0, x_carry};
  assign y_high = y[33:17] + y_operand[33:17] + {16'd0, y_carry};

  logic run_enable;
  logic run_clk;

  assign run_enable = start || running || done;

  clock_gate u_run_gate (
    .clk     (clk),
    .enable  ((run_enable || !rst_n) && unit_enable),
    .scan_en (1'b0),
    .gclk    (run_clk)
  );

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      running   <= 1'b0;
      done      <= 1'b0;
      phase     <= '0;
      step      <= '0;
      up        <= 1'b0;
      x         <= '0;
      y         <= '0;
      z         <= '0;
      x_operand <= '0;
      y_operand <= '0;
      x_carry   <= 1'b0;
      y_carry   <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        running <= 1'b1;
        step    <= '0;
        phase   <= 3'b001;
        if (x_in < 0) begin
          x <= -x_in;
          y <= -y_in;
          z <= (y_in >= 0) ? 19'sd65536 : -19'sd65536;
        end else begin
          x <= x_in;
          y <= y_in;
          z <= '0;
        end
      end else if (running) begin
        phase <= {phase[1:0], phase[2]};

        // y >= 0: x += y >>> i, y -= x >>> i; else the opposite
        if (phase[0]) begin
          up        <= !y[33];
          x_operand <= y[33] ? ~(y >>> step) : (y >>> step);
          y_operand <= y[33] ? (x >>> step) : ~(x >>> step);
        end

        if (phase[1]) begin
          x[16:0] <= x_low[16:0];
          y[16:0] <= y_low[16:0];
          x_carry <= x_low[17];
          y_carry <= y_low[17];
          if (up) begin
            z <= z + $signed({4'd0, angle});
          end else begin
            z <= z - $signed({4'd0, angle});
          end
        end

        if (phase[2]) begin
          x[33:17] <= x_high;
          y[33:17] <= y_high;
          step     <= step + 4'd1;
          if (step == 4'd15) begin
            running <= 1'b0;
            done    <= 1'b1;
          end
        end
      end
    end
  end

  // done must fall after one cycle, which needs it in the gate enable
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(done && $past(done)));

  assign x_out = x;
  assign z_out = z;

endmodule
