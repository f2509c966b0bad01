// ============================================================================
// clock_pulse_monitor.sv   High and low phase widths of a clock
// ============================================================================

`timescale 1ns/1ps

module clock_pulse_monitor (
  input logic clock,
  input logic enable
);

  import cabourg_tb_pkg::*;

  longint  minimum_ps = 3906;
  real     source_high_ps [2] = '{3906.25, 15625.0};
  longint  shortest_high_ps;
  longint  shortest_low_ps;
  longint  longest_ps;
  longint  phases;
  realtime last_edge;
  bit      have_edge;

  initial begin
    shortest_high_ps = 64'h7fff_ffff_ffff;
    shortest_low_ps  = 64'h7fff_ffff_ffff;
    longest_ps       = 0;
    phases           = 0;
    have_edge        = 1'b0;
  end

  // Longest phase since the caller last cleared it
  function automatic void clear_longest();
    longest_ps = 0;
  endfunction

  // High phases of clk_hi and clk_lo
  function automatic void set_sources(input real high_ps, input real low_ps);
    source_high_ps[0] = high_ps;
    source_high_ps[1] = low_ps;
  endfunction

  // Each gate passes whole pulses and never runs with the other one, so a
  // high phase is a high phase of one source. The 2 ps margin covers the
  // time grid and the rounding of the measured width.
  function automatic bit whole_pulse(input longint width_ps);
    foreach (source_high_ps[i])
      if (real'(width_ps) > source_high_ps[i] - 2.0 && real'(width_ps) < source_high_ps[i] + 2.0)
        return 1'b1;
    return 1'b0;
  endfunction

  always @(clock) begin
    longint width_ps;
    if (clock !== 1'b0 && clock !== 1'b1) begin
      have_edge = 1'b0;
    end else begin
      if (have_edge && enable) begin
        width_ps = longint'(($realtime - last_edge) * 1000.0 + 0.5);
        phases++;
        if (width_ps > longest_ps)
          longest_ps = width_ps;
        if (clock == 1'b0) begin
          if (width_ps < shortest_high_ps)
            shortest_high_ps = width_ps;
          if (width_ps < minimum_ps)
            fail($sformatf("clk_core high phase of %0d ps ends at %0t", width_ps, $realtime));
          else if (!whole_pulse(width_ps))
            fail($sformatf("clk_core high phase of %0d ps ends at %0t, no whole pulse of either source",
                           width_ps, $realtime));
        end else begin
          if (width_ps < shortest_low_ps)
            shortest_low_ps = width_ps;
          if (width_ps < minimum_ps)
            fail($sformatf("clk_core low phase of %0d ps ends at %0t", width_ps, $realtime));
        end
      end
      last_edge = $realtime;
      have_edge = enable;
    end
  end

endmodule
