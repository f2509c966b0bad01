// ============================================================================
// fit_divider.sv   Restoring divider, one quotient bit per cycle
// ============================================================================

module fit_divider #(
  parameter int NUM_W = 110,
  parameter int DEN_W = 61
) (
  input  logic             clk,
  input  logic             unit_enable,
  input  logic             rst_n,
  input  logic             start,
  input  logic [NUM_W-1:0] numerator,
  input  logic [DEN_W-1:0] rem_init,
  input  logic [DEN_W-1:0] divisor,
  input  logic [6:0]       count,
  output logic             done,
  output logic [NUM_W-1:0] quotient
);

  // The numerator is taken MSB first from a left-aligned shift register and
  // the quotient bits enter at its bottom, so after `count` steps the low
  // `count` bits of `quotient` hold the quotient.
  logic [NUM_W-1:0] bits;
  logic [DEN_W-1:0] remainder;
  logic [DEN_W-1:0] denominator;
  logic [6:0]       steps;
  logic             running;

  logic [DEN_W:0]   trial;
  logic [DEN_W+1:0] difference;
  logic             fits;

  assign trial      = {remainder, bits[NUM_W-1]};
  assign difference = {1'b0, trial} - {2'b00, denominator};
  assign fits       = !difference[DEN_W+1];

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
      running <= 1'b0;
      steps   <= '0;
      done    <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        running <= (count != '0);
        steps   <= count;
        done    <= (count == '0);
      end else if (running) begin
        steps <= steps - 7'd1;
        if (steps == 7'd1) begin
          running <= 1'b0;
          done    <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge run_clk) begin
    if (start) begin
      bits        <= numerator;
      remainder   <= rem_init;
      denominator <= divisor;
    end else if (running) begin
      bits <= {bits[NUM_W-2:0], fits};
      if (fits) begin
        remainder <= difference[DEN_W-1:0];
      end else begin
        remainder <= trial[DEN_W-1:0];
      end
    end
  end

  assign quotient = bits;

  // done must fall after one cycle, which needs it in the gate enable
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(done && $past(done)));

endmodule
