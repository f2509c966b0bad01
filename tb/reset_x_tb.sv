// ============================================================================
// reset_x_tb.sv   Known control outputs after power-up reset
// ============================================================================

`timescale 1ns / 1ps

module reset_x_tb;

  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam int          SETTLE_CYCLES = 20;
  localparam int          CLEAR_CYCLES  = 700;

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
  logic        gz_ready = 1;
  logic        clk_core;
  logic        pclk = 0;
  logic        presetn;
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
  logic        rst_n;
  logic        test_mode = 0;
  logic        scan_en = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  cabourg_et dut (.*);

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // clk_hi edges lie on an absolute grid, so the rounding of its half
  // period to 1 ps never accumulates
  initial for (longint half = 1; ; half++) begin
    #(half * 3.90625 - $realtime);
    clk_hi = ~clk_hi;
  end

  always #15.625 clk_lo  = ~clk_lo;
  always #12.5   clk_smp = ~clk_smp;
  always #10     pclk    = ~pclk;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  bit checking = 0;
  int errors = 0;
  int core_edges = 0;

  task automatic unknown(string what);
    errors++;
    $error("%s unknown at %0t", what, $realtime);
  endtask

  always @(negedge pclk)
    if (checking && $isunknown({apb_pready, apb_pslverr, apb_irq}))
      unknown($sformatf("apb_pready/pslverr/irq %b%b%b", apb_pready, apb_pslverr, apb_irq));

  always @(negedge clk_smp)
    if (checking && $isunknown(smp_ir_gate)) unknown("smp_ir_gate");

  always @(clk_hi or clk_lo)
    if (checking && $isunknown({gz_valid, gz_last})) unknown("gz_valid or gz_last");

  always @(clk_core) begin
    if (checking && $isunknown(clk_core)) unknown("clk_core");
    if (clk_core === 1'b1) core_edges++;
  end

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  logic [31:0] status;

  // The resets start unknown and fall at time 0. A variable initialized low
  // in its declaration gives no negedge, and no register would reset.
  initial begin
    rst_n   = 0;
    presetn = 0;
    #150.3 rst_n = 1;
    #7.1   presetn = 1;

    repeat (SETTLE_CYCLES) @(posedge clk_lo);
    checking = 1;
    core_edges = 0;

    // The binner clears both images after reset, which takes about 600 core
    // cycles. STATUS is read only after that.
    fork
      wait (core_edges >= CLEAR_CYCLES);
      begin
        #100us;
        errors++;
        $error("clk_core gave %0d rising edges in 100 us", core_edges);
      end
    join_any
    disable fork;

    @(negedge pclk);
    apb_psel  = 1;
    apb_paddr = REG_STATUS;
    @(negedge pclk);
    apb_penable = 1;
    for (int waits = 0; apb_pready !== 1'b1 && waits < 100; waits++)
      @(negedge pclk);
    status = apb_prdata;
    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0 || $isunknown(status)) begin
      errors++;
      $error("STATUS read %h with pready %b and pslverr %b", status, apb_pready, apb_pslverr);
    end
    @(negedge pclk);
    apb_psel    = 0;
    apb_penable = 0;

    repeat (SETTLE_CYCLES) @(negedge pclk);
    $display("STATUS %h after %0d core cycles, %0d errors", status, core_edges, errors);
    $display("RESET_X %s", errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
