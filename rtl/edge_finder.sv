// ============================================================================
// edge_finder.sv   Pupil-edge crossings right of and below a bin
// ============================================================================

module edge_finder
  import cabourg_pkg::*;
(
  input  logic                          clk,
  input  logic                          unit_clk,
  input  logic                          unit_enable,
  input  logic                          rst_n,
  input  logic [11:0]                   threshold,

  // 3 x 3 window of {empty, mean}, [column][row], bin at [1][1]
  input  logic                          evaluate,
  input  logic [2:0][2:0][BIN_BITS-1:0] window,
  input  logic [6:0]                    centre_x,
  input  logic [5:0]                    centre_y,

  // Points of the bin, horizontal pair first
  output logic                          horizontal,
  output logic                          vertical,
  output logic [6:0]                    point_x,
  output logic [5:0]                    point_y
);

  logic [BIN_BITS-1:0] centre;
  logic [BIN_BITS-1:0] right;
  logic [BIN_BITS-1:0] below;
  logic                centre_dark;
  logic                right_dark;
  logic                below_dark;
  logic                crossing_right;
  logic                crossing_below;

  assign centre = window[1][1];
  assign right  = window[2][1];
  assign below  = window[1][2];

  assign centre_dark = (centre[WORD_BITS-1:0] < threshold);
  assign right_dark  = (right[WORD_BITS-1:0] < threshold);
  assign below_dark  = (below[WORD_BITS-1:0] < threshold);

  // Both bins of a pair must hold samples
  assign crossing_right = evaluate && (centre_x <= 7'(IMG_W - 2)) &&
                          !centre[WORD_BITS] && !right[WORD_BITS] &&
                          (centre_dark != right_dark);
  assign crossing_below = evaluate && (centre_y <= 6'(IMG_H - 2)) &&
                          !centre[WORD_BITS] && !below[WORD_BITS] &&
                          (centre_dark != below_dark);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      horizontal <= 1'b0;
      vertical   <= 1'b0;
    end else begin
      horizontal <= crossing_right;
      vertical   <= crossing_below;
    end
  end

  logic point_enable;
  logic point_clk;

  assign point_enable = evaluate;

  clock_gate u_point_gate (
    .clk     (clk),
    .enable  (point_enable && unit_enable),
    .scan_en (1'b0),
    .gclk    (point_clk)
  );

  always_ff @(posedge point_clk) begin
    point_x <= centre_x;
    point_y <= centre_y;
  end

endmodule
