// ============================================================================
// scan_shift_tb.sv   Scan shift through every chain of the netlist
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

  logic        clk_smp = 0;
  logic [71:0] smp_data = '0;
  logic        smp_valid = 0;
  logic        smp_ir_phase = 0;
  logic        smp_frame_start = 0;
  logic        smp_ir_gate;
  logic        gz_valid;
  logic        gz_last;
  logic [63:0] gz_data;
  logic        gz_ready = 0;
  logic        clk_core;
  logic        pclk = 0;
  logic        presetn = 1;
  logic        apb_psel = 0;
  logic        apb_penable = 0;
  logic        apb_pwrite = 0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        apb_irq;
  logic        clk_hi = 0;
  logic        clk_lo = 0;
  logic        scan_clk = 0;
  logic        rst_n = 1;
  logic        test_mode = 1;
  logic        scan_en = 1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  cabourg_et dut (.*);

  always #20 scan_clk = ~scan_clk;

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------

  int          length [CHAINS];
  bit          invert [CHAINS];
  bit [31:0]   state [CHAINS];
  bit          sent [CHAINS][$];
  int          errors [CHAINS];
  int          checked [CHAINS];
  int          longest = 0;
  int          failed = 0;

  // Every chain runs its own xorshift sequence, so a chain that is joined to
  // another or cut short cannot reproduce the expected bits.
  function automatic bit next_bit(int chain);
    bit [31:0] x = state[chain];
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    state[chain] = x;
    return x[0];
  endfunction

  initial begin
    for (int i = 0; i < CHAINS; i++) begin
      int flag;
      flag = 0;
      if (!$value$plusargs($sformatf("length%0d=%%d", i), length[i]) || length[i] < 1) begin
        $display("SCAN FAIL chain %0d has no length", i);
        $finish;
      end
      void'($value$plusargs($sformatf("invert%0d=%%d", i), flag));
      invert[i] = flag != 0;
      state[i] = 32'h9E37_79B9 ^ (32'h0101_0101 * (i + 1));
      longest = length[i] > longest ? length[i] : longest;
    end

    // Patterns fill each chain and then come out while more are shifted in
    for (int cycle = 0; cycle < 2 * longest + 16; cycle++) begin
      @(negedge scan_clk);
      for (int i = 0; i < CHAINS; i++) begin
        if (cycle >= length[i]) begin
          checked[i]++;
          if (scan_out[i] !== (sent[i][cycle - length[i]] ^ invert[i])) begin
            if (errors[i] < 3)
              $display("chain %0d cycle %0d: scan_out %b, expected %b", i, cycle, scan_out[i],
                       sent[i][cycle - length[i]] ^ invert[i]);
            errors[i]++;
          end
        end
        sent[i].push_back(next_bit(i));
        scan_in[i] = sent[i][cycle];
      end
    end

    for (int i = 0; i < CHAINS; i++) begin
      $display("CHAIN %0d length %0d checked %0d errors %0d %s", i, length[i], checked[i],
               errors[i], errors[i] == 0 && checked[i] >= length[i] ? "PASS" : "FAIL");
      if (errors[i] != 0 || checked[i] < length[i]) failed++;
    end
    $display("SCAN %s", failed == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule

// ----------------------------------------------------------------------------
// Clock gates
// ----------------------------------------------------------------------------

// Liberty describes these only as clock gating cells, so read_liberty leaves
// them out. The enable latch is open while CLK is low.
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
  logic enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

module sg13g2_lgcp_1 (output GCLK, input CLK, input GATE);
  logic enable;
  always_latch if (!CLK) enable = GATE;
  assign GCLK = CLK & enable;
endmodule
