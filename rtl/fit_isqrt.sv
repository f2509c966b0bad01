// ============================================================================
// fit_isqrt.sv   Bit-serial integer square root
// ============================================================================

module fit_isqrt (
  input  logic        clk,
  input  logic        unit_enable,
  input  logic        rst_n,
  input  logic        start,
  input  logic [23:0] value,
  output logic        done,
  output logic [11:0] root
);

  logic [23:0] rest;
  logic [23:0] result;
  logic [23:0] one;
  logic        running;
  logic        high_phase;
  logic [23:0] trial;
  logic [12:0] low_difference;
  logic [11:0] low_kept;
  logic        low_borrow;
  logic [12:0] high_difference;

  // Each bit takes two cycles: the low twelve bits of the trial subtract
  // with their borrow, then the high twelve and the decision.
  assign trial           = result | one;
  assign low_difference  = {1'b0, rest[11:0]} - {1'b0, trial[11:0]};
  assign high_difference = {1'b0, rest[23:12]} - {1'b0, trial[23:12]} - {12'd0, low_borrow};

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
      running    <= 1'b0;
      done       <= 1'b0;
      high_phase <= 1'b0;
      rest       <= '0;
      result     <= '0;
      one        <= '0;
      low_kept   <= '0;
      low_borrow <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        running    <= 1'b1;
        high_phase <= 1'b0;
        rest       <= value;
        result     <= '0;
        one        <= 24'h400000;
      end else if (running) begin
        high_phase <= !high_phase;
        if (!high_phase) begin
          low_kept   <= low_difference[11:0];
          low_borrow <= low_difference[12];
        end else begin
          if (!high_difference[12]) begin
            rest   <= {high_difference[11:0], low_kept};
            result <= (result >> 1) | one;
          end else begin
            result <= result >> 1;
          end
          one <= one >> 2;
          if (one == 24'd1) begin
            running <= 1'b0;
            done    <= 1'b1;
          end
        end
      end
    end
  end

  assign root = result[11:0];

  // done must fall after one cycle, which needs it in the gate enable
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(done && $past(done)));

endmodule
