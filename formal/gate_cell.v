// ============================================================================
// gate_cell.v   The kit's clock gate cell as a wire, for the proofs
// ============================================================================

// The proofs take every clock gate as open, since a closed gate only stops
// registers that keep their value in that cycle (specification 6.3.1).
module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);
  assign GCLK = CLK;
endmodule
