// ============================================================================
// cabourg_reset_tb.sv   Reset runs of cabourg_et checked at the ports
// ============================================================================

`timescale 1ns/1ps

module cabourg_reset_tb;

  import cabourg_tb_pkg::*;

  localparam int FRAME_LIMIT = 256;

  // Calibration sets
  localparam int SET_RESET  = 0;
  localparam int SET_BASE   = 1;
  localparam int SET_LEFT   = 2;
  localparam int SET_NARROW = 3;
  localparam int SET_COUNT  = 4;

  // Wait limits
  localparam int PORT_RESET_WAITS = 2;
  localparam int HANDSHAKE_LIMIT  = 21;
  localparam int CANCEL_LIMIT     = 3;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        clk_hi          = 1'b0;
  logic        clk_lo          = 1'b0;
  logic        clk_smp         = 1'b0;
  logic        pclk            = 1'b0;
  logic        scan_clk        = 1'b0;
  logic        rst_n           = 1'b1;
  logic        presetn         = 1'b1;
  logic        test_mode       = 1'b0;
  logic        scan_en         = 1'b0;
  logic [15:0] scan_in         = '0;
  wire  [15:0] scan_out;

  logic [71:0] smp_data        = '0;
  logic        smp_valid       = 1'b0;
  logic        smp_ir_phase    = 1'b0;
  logic        smp_frame_start = 1'b0;
  wire         smp_ir_gate;

  wire         gz_valid;
  wire         gz_last;
  wire  [63:0] gz_data;
  logic        gz_ready        = 1'b0;
  wire         clk_core;

  logic        apb_psel        = 1'b0;
  logic        apb_penable     = 1'b0;
  logic        apb_pwrite      = 1'b0;
  logic [11:0] apb_paddr       = '0;
  logic [31:0] apb_pwdata      = '0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         apb_irq;

  cabourg_et dut (
    .clk_smp         (clk_smp),
    .smp_data        (smp_data),
    .smp_valid       (smp_valid),
    .smp_ir_phase    (smp_ir_phase),
    .smp_frame_start (smp_frame_start),
    .smp_ir_gate     (smp_ir_gate),
    .gz_valid        (gz_valid),
    .gz_last         (gz_last),
    .gz_data         (gz_data),
    .gz_ready        (gz_ready),
    .clk_core        (clk_core),
    .pclk            (pclk),
    .presetn         (presetn),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .apb_irq         (apb_irq),
    .clk_hi          (clk_hi),
    .clk_lo          (clk_lo),
    .scan_clk        (scan_clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Settings
  // ==========================================================================

  string test_name     = "debug_cut";
  int    seed          = 1;
  real   clk_hi_period = 7.8125;
  real   clk_lo_phase  = 0.0;
  int    step_ps       = 1000;
  string debug_order   = "both";
  bit    ir_on_start   = 1'b0;
  bit    settings_done = 1'b0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_hi_period));
    void'($value$plusargs("step_ps=%d", step_ps));
    void'($value$plusargs("order=%s", debug_order));
    ir_on_start = $test$plusargs("ir_on_start");
    void'($urandom(seed));
    clk_lo_phase  = real'($urandom_range(0, 31249)) / 1000.0;
    settings_done = 1'b1;
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Edges sit on an absolute grid, so rounding to 1 ps never accumulates

  initial begin
    longint edge_number;
    wait (settings_done);
    edge_number = 0;
    forever begin
      edge_number++;
      #(edge_number * clk_hi_period / 2.0 - $realtime);
      clk_hi = ~clk_hi;
    end
  end

  initial begin
    longint edge_number;
    wait (settings_done);
    #(clk_lo_phase);
    edge_number = 0;
    forever begin
      edge_number++;
      #(clk_lo_phase + edge_number * 15.625 - $realtime);
      clk_lo = ~clk_lo;
    end
  end

  // clk_smp stops low and restarts on its own grid
  bit smp_running = 1'b1;

  initial begin
    wait (settings_done);
    forever begin
      #12.5;
      if (smp_running || clk_smp)
        clk_smp = ~clk_smp;
    end
  end

  initial begin
    wait (settings_done);
    #3.0;
    forever #10.0 pclk = ~pclk;
  end

  function automatic longint now_ps();
    return longint'($realtime * 1000.0 + 0.5);
  endfunction

  // Every clock repeats its phase each 500 ns while clk_smp runs, so an
  // access set up at such an edge meets the same cycles every time
  longint phase_base_ps = -1;

  task automatic align_phase();
    @(negedge pclk);
    if (phase_base_ps < 0)
      phase_base_ps = now_ps();
    while ((now_ps() - phase_base_ps) % 500000 != 0)
      @(negedge pclk);
  endtask

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  real watchdog_ns = 20.0e6;

  initial begin
    wait (settings_done);
    #(watchdog_ns);
    fail($sformatf("[watchdog] run %s still going at %0t", test_name, $realtime));
    $finish;
  end

  // ==========================================================================
  // Core clock
  // ==========================================================================

  typedef struct {
    realtime rise;
    realtime fall;
  } pulse_t;

  bit      pulse_check_on = 1'b0;
  longint  core_edges     = 0;
  realtime last_core_rise = 0.0;
  pulse_t  core_pulses [$];

  clock_pulse_monitor u_core_pulse (
    .clock  (clk_core),
    .enable (pulse_check_on)
  );

  always @(posedge clk_core) begin
    core_edges++;
    last_core_rise = $realtime;
  end

  always @(negedge clk_core) begin
    pulse_t pulse;
    pulse.rise = last_core_rise;
    pulse.fall = $realtime;
    core_pulses.push_back(pulse);
    if (core_pulses.size() > 1024)
      void'(core_pulses.pop_front());
  end

  task automatic core_cycles(input longint cycles);
    longint target;
    target = core_edges + cycles;
    wait (core_edges >= target);
  endtask

  // Stop of the core clock in a switch after the given time: from the end
  // of the last pulse of the old clock to the first pulse of the new one,
  // told apart by their high phase
  function automatic bit core_stop(input realtime after, input bit to_low, output realtime begin_time,
                                   output realtime end_time);
    real width;
    real wanted;
    wanted = to_low ? 15.625 : clk_hi_period / 2.0;
    for (int i = 1; i < core_pulses.size(); i++) begin
      width = core_pulses[i].fall - core_pulses[i].rise;
      if (core_pulses[i].rise > after && width > wanted - 0.01 && width < wanted + 0.01) begin
        begin_time = core_pulses[i - 1].fall;
        end_time   = core_pulses[i].rise;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // ==========================================================================
  // Snapshot load enable (RTL only)
  // ==========================================================================

  // The load enable of each counter snapshot must change only at a rising
  // edge of pclk. presetn falling between edges must never drop it.
  bit      enable_check_on = 1'b0;
  int      enable_trips    = 0;
  realtime pclk_rise_time  = -1.0;

  always @(posedge pclk)
    pclk_rise_time = $realtime;

`ifndef GATE_LEVEL
  always @(dut.u_apb_regs.u_smp_snapshot.snapshot_enable)
    if (enable_check_on && $realtime != pclk_rise_time) begin
      enable_trips++;
      fail($sformatf("[snapshot_enable] load enable of u_smp_snapshot went %b at %0t, %0.3f ns after the last rising edge of pclk (presetn %b)",
                     dut.u_apb_regs.u_smp_snapshot.snapshot_enable, $realtime,
                     $realtime - pclk_rise_time, presetn));
    end

  always @(dut.u_apb_regs.u_core_snapshot.snapshot_enable)
    if (enable_check_on && $realtime != pclk_rise_time) begin
      enable_trips++;
      fail($sformatf("[snapshot_enable] load enable of u_core_snapshot went %b at %0t, %0.3f ns after the last rising edge of pclk (presetn %b)",
                     dut.u_apb_regs.u_core_snapshot.snapshot_enable, $realtime,
                     $realtime - pclk_rise_time, presetn));
    end
`endif

  // ==========================================================================
  // APB master
  // ==========================================================================

  int          apb_wait_limit  = 4000;
  realtime     apb_setup_time  = 0.0;
  realtime     ready_low_time  = -1.0e9;
  bit          staged_may_wait = 1'b0;
  logic [31:0] debug_address   = '0;

  // presetn resets DEBUG_ADDR
  always @(negedge presetn)
    debug_address = '0;

  // Latest moment at which the APB side may still see CORE_READY high
  always @(negedge rst_n) begin
    ready_low_time = 1.0e15;
    repeat (2) @(posedge pclk);
    ready_low_time = $realtime;
  end

  function automatic bit staged_register(input logic [11:0] address);
    return address >= REG_X_OFFSET && address <= REG_FIT_REJECT;
  endfunction

  // Signals change on the falling edge of pclk and are read there. With
  // immediate set, the setup phase starts at once, which puts an access in
  // the first pclk cycle after a reset released just before, or right
  // behind the access before.
  task automatic apb_transfer(input bit write, input logic [11:0] address,
                              input logic [31:0] write_data, input bit immediate,
                              output logic [31:0] read_data, output bit error,
                              output int waits);
    if (!immediate)
      @(negedge pclk);
    if (write && address == REG_DEBUG_ADDR)
      debug_address = write_data;
    apb_setup_time = $realtime;
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= write;
    apb_paddr   <= address;
    apb_pwdata  <= write ? write_data : 32'h0;
    @(negedge pclk);
    apb_penable <= 1'b1;
    waits = 0;
    while (apb_pready !== 1'b1) begin
      waits++;
      if (waits > apb_wait_limit) begin
        fail($sformatf("[apb] %s of %03h at %0t waits more than %0d cycles",
                       write ? "write" : "read", address, $realtime, apb_wait_limit));
        break;
      end
      @(negedge pclk);
    end
    read_data = apb_prdata;
    error     = apb_pslverr;
    @(negedge pclk);
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;

    // Accesses that need no other domain end without wait state, except in
    // the first cycle after a reset or behind a COMMIT cut by presetn
    if (!waiting_access(write, address) && !(write && staged_register(address) && staged_may_wait)) begin
      if (error !== 1'b0 || (waits != 0 && !immediate))
        fail($sformatf("[apb] %s of %03h at %0t: pslverr %b after %0d wait states, expected none",
                       write ? "write" : "read", address, $realtime, error, waits));
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    bit          error;
    int          waits;
    apb_transfer(1'b1, address, data, 1'b0, read_data, error, waits);
    if (error)
      fail($sformatf("[apb] write of %03h ends with pslverr", address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    int waits;
    apb_transfer(1'b0, address, 32'h0, 1'b0, data, error, waits);
    if (error)
      fail($sformatf("[apb] read of %03h ends with pslverr", address));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected,
                            input logic [31:0] mask, input string what);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("[register] %s: register %03h reads %08h, expected %08h (mask %08h)", what,
                     address, data, expected, mask));
  endtask

  task automatic wait_status(input int bit_index, input bit value, input real timeout_ns,
                             input string what);
    logic [31:0] status;
    realtime     limit;
    limit = $realtime + timeout_ns;
    forever begin
      apb_read(REG_STATUS, status);
      if (status[bit_index] == value)
        break;
      if ($realtime > limit) begin
        fail($sformatf("[status] %s: STATUS bit %0d not %0b after %0.0f ns (STATUS %08h)", what,
                       bit_index, value, timeout_ns, status));
        break;
      end
      #(300.0);
    end
  endtask

  // ==========================================================================
  // Access cut by presetn
  // ==========================================================================

  // The slave's view of the access, taken at each rising edge of pclk
  bit          access_open      = 1'b0;
  bit          access_started   = 1'b0;
  bit          access_completed = 1'b0;
  logic [31:0] access_data;
  bit          access_error;
  bit          access_in_flight = 1'b0;

  always @(posedge pclk)
    if (access_open && presetn === 1'b1 && apb_psel === 1'b1) begin
      access_started = 1'b1;
      if (apb_penable === 1'b1 && apb_pready === 1'b1 && !access_completed) begin
        access_completed = 1'b1;
        access_data      = apb_prdata;
        access_error     = apb_pslverr;
      end
    end

  // Access set up at this falling edge of pclk, with presetn falling at
  // fall_time. The master drops the access when it sees presetn low.
  // in_flight tells whether the access had been registered and not ended
  // when presetn fell.
  task automatic cut_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input realtime fall_time, output bit completed, output bit in_flight,
                            output int waits);
    access_open      = 1'b1;
    access_started   = 1'b0;
    access_completed = 1'b0;
    access_in_flight = 1'b0;
    apb_setup_time = $realtime;
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= write;
    apb_paddr   <= address;
    apb_pwdata  <= write ? data : 32'h0;
    fork
      begin
        if (fall_time > $realtime)
          #(fall_time - $realtime);
        access_in_flight = access_started && !access_completed;
        presetn = 1'b0;
      end
    join_none
    @(negedge pclk);
    if (presetn === 1'b1)
      apb_penable <= 1'b1;
    waits = 0;
    forever begin
      @(negedge pclk);
      if (access_completed || presetn !== 1'b1)
        break;
      waits++;
      if (waits > apb_wait_limit) begin
        fail($sformatf("[apb] access of %03h at %0t waits more than %0d cycles", address,
                       $realtime, apb_wait_limit));
        break;
      end
    end
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    wait (presetn === 1'b0);
    access_open = 1'b0;
    completed   = access_completed;
    in_flight   = access_in_flight;
  endtask

  // presetn held low for at least low_ns and released offset_ns after a
  // falling edge of pclk, so that the next access is in the first cycle
  // after it
  task automatic release_presetn(input real low_ns, input real offset_ns);
    realtime fall_time;
    wait (presetn === 1'b0);
    fall_time = $realtime;
    #(low_ns);
    @(negedge pclk);
    #(offset_ns);
    presetn = 1'b1;
    if ($realtime - fall_time < 100.0)
      fail($sformatf("[bench] presetn held low for %0.3f ns only", $realtime - fall_time));
  endtask

  // presetn pulse between accesses
  task automatic presetn_pulse(input real low_ns);
    presetn = 1'b0;
    release_presetn(low_ns, 2.0);
  endtask

  // ==========================================================================
  // Calibration sets
  // ==========================================================================

  calibration_t set_of [SET_COUNT];

  // One angle step per bin. The other sets move the window right, so that
  // fewer samples of a frame map inside.
  function automatic void define_sets();
    set_of[SET_RESET] = reset_calibration();
    set_of[SET_BASE]  = reset_calibration();
    set_of[SET_BASE].x_shift = 8;
    set_of[SET_BASE].y_shift = 8;
    set_of[SET_LEFT] = set_of[SET_BASE];
    set_of[SET_LEFT].x_offset = 30;
    set_of[SET_NARROW] = set_of[SET_BASE];
    set_of[SET_NARROW].x_offset = 40;
  endfunction

  function automatic string set_name(input int index);
    case (index)
      SET_RESET:  return "reset";
      SET_BASE:   return "base";
      SET_LEFT:   return "left";
      SET_NARROW: return "narrow";
      default:    return "unknown";
    endcase
  endfunction

  task automatic stage_set(input int index);
    apb_write(REG_X_OFFSET,        set_of[index].x_offset);
    apb_write(REG_X_SCALE,         set_of[index].x_scale);
    apb_write(REG_X_SHIFT,         set_of[index].x_shift);
    apb_write(REG_Y_OFFSET,        set_of[index].y_offset);
    apb_write(REG_Y_SCALE,         set_of[index].y_scale);
    apb_write(REG_Y_SHIFT,         set_of[index].y_shift);
    apb_write(REG_GLINT_THRESHOLD, set_of[index].glint_threshold);
    apb_write(REG_PUPIL_THRESHOLD, set_of[index].pupil_threshold);
    apb_write(REG_FIT_REJECT,      set_of[index].fit_reject);
  endtask

  task automatic expect_staged(input int index, input string what);
    apb_expect(REG_X_OFFSET,  set_of[index].x_offset,  32'hffff_ffff, {what, ", X_OFFSET"});
    apb_expect(REG_X_SHIFT,   set_of[index].x_shift,   32'hffff_ffff, {what, ", X_SHIFT"});
    apb_expect(REG_Y_SHIFT,   set_of[index].y_shift,   32'hffff_ffff, {what, ", Y_SHIFT"});
    apb_expect(REG_FIT_REJECT, set_of[index].fit_reject, 32'hffff_ffff, {what, ", FIT_REJECT"});
  endtask

  // COMMITs as the sample domain may take them. A frame that starts on
  // clk_smp edge e may use the new set once e is after the setup of the
  // COMMIT, and must use it from the fourth edge after the COMMIT ends.
  typedef struct {
    int     old_set;
    int     new_set;
    longint begin_edge;
    longint end_edge;
  } commit_t;

  commit_t commits [$];
  int      committed      = SET_RESET;
  longint  smp_edges      = 0;
  longint  smp_edges_rise = 0;

  always @(posedge pclk)
    smp_edges_rise = smp_edges;

  function automatic int commit_begin(input int new_set);
    commit_t record;
    record.old_set    = committed;
    record.new_set    = new_set;
    record.begin_edge = smp_edges;
    record.end_edge   = -1;
    commits.push_back(record);
    committed = new_set;
    return commits.size() - 1;
  endfunction

  // The access ended on the last rising edge of pclk
  function automatic void commit_end(input int index);
    commits[index].end_edge = smp_edges_rise;
  endfunction

  // Sets that a frame starting on clk_smp edge e may use
  function automatic logic [SET_COUNT-1:0] sets_at(input longint edge_number);
    logic [SET_COUNT-1:0] allowed;
    allowed = '0;
    allowed[SET_RESET] = 1'b1;
    foreach (commits[i]) begin
      if (edge_number > commits[i].begin_edge) begin
        if (commits[i].end_edge >= 0 && edge_number - commits[i].end_edge >= 4)
          allowed = '0;
        allowed[commits[i].new_set] = 1'b1;
      end
    end
    return allowed;
  endfunction

  // Plain COMMIT of the staged set
  task automatic commit_set(input int index, input string what);
    logic [31:0] data;
    bit          error;
    int          waits;
    int          record;
    @(negedge pclk);
    record = commit_begin(index);
    apb_transfer(1'b1, REG_COMMIT, 32'h1, 1'b1, data, error, waits);
    commit_end(record);
    if (error !== 1'b0 || waits < 1 || waits > HANDSHAKE_LIMIT)
      fail($sformatf("[commit] %s: COMMIT ends after %0d wait states with pslverr %b", what, waits,
                     error));
  endtask

  // ==========================================================================
  // Frames and counts
  // ==========================================================================

  // Bits 71:0 smp_data, 72 smp_ir_phase, 73 smp_frame_start, 74 marks the
  // frame start of a frame with edge points
  typedef logic [75:0] entry_t;

  int          epoch_frames    = 0;
  longint      epoch_samples   = 0;
  int          epoch_dropped   = 0;
  longint      frame_start_edge [FRAME_LIMIT];
  int          frame_hits      [FRAME_LIMIT][SET_COUNT];
  bit          frame_ended     [FRAME_LIMIT];
  bit          frame_received  [FRAME_LIMIT];
  bit          frame_excused   [FRAME_LIMIT];
  bit          frame_switch_ok [FRAME_LIMIT];
  bit          frame_drop_ok   [FRAME_LIMIT];
  bit          frame_edges     [FRAME_LIMIT];
  int          frame_used      [FRAME_LIMIT];
  logic [255:0] frame_packet   [FRAME_LIMIT];

  // The front end bins only after CORE_READY and a frame start, which the
  // runs never send while CORE_READY may still be in its synchronizer
  bit     block_ready     = 1'b0;
  bit     binning         = 1'b0;
  longint count_from_edge = 0;
  bit     next_switch_ok  = 1'b0;
  bit     drop_window     = 1'b0;
  bit     any_drop_ok     = 1'b0;

  function automatic void epoch_clear();
    epoch_frames  = 0;
    epoch_samples = 0;
    epoch_dropped = 0;
    binning       = 1'b0;
    for (int r = 0; r < FRAME_LIMIT; r++) begin
      frame_ended[r]     = 1'b0;
      frame_received[r]  = 1'b0;
      frame_excused[r]   = 1'b0;
      frame_switch_ok[r] = 1'b0;
      frame_drop_ok[r]   = 1'b0;
      frame_edges[r]     = 1'b0;
      frame_used[r]      = -1;
      for (int s = 0; s < SET_COUNT; s++)
        frame_hits[r][s] = 0;
    end
  endfunction

  function automatic int open_frame();
    return epoch_frames - 1;
  endfunction

  // A switch may flag the frame in progress and the next one
  function automatic void expect_switch();
    if (epoch_frames > 0)
      frame_switch_ok[open_frame()] = 1'b1;
    next_switch_ok = 1'b1;
  endfunction

  // Frames open while the window is set may lose samples to a full FIFO
  function automatic void open_drop_window();
    drop_window = 1'b1;
    any_drop_ok = 1'b1;
    if (epoch_frames > 0)
      frame_drop_ok[open_frame()] = 1'b1;
  endfunction

  function automatic void sample_taken(input entry_t entry);
    int r;
    if (smp_edges < count_from_edge)
      return;
    epoch_samples++;
    if (entry[73] && block_ready) begin
      if (epoch_frames > 0)
        frame_ended[open_frame()] = 1'b1;
      if (epoch_frames >= FRAME_LIMIT) begin
        fail("[bench] more frames after one reset than the bench holds");
        return;
      end
      r = epoch_frames;
      epoch_frames++;
      frame_start_edge[r] = smp_edges;
      frame_switch_ok[r]  = next_switch_ok;
      frame_drop_ok[r]    = drop_window;
      frame_edges[r]      = entry[74];
      binning = 1'b1;
      $display("frame %0d starts at %0t", r, $realtime);
    end
    if (!binning) begin
      fail("[bench] a sample was sent before the first frame start after reset");
      return;
    end
    if (!entry[72])
      for (int s = 0; s < SET_COUNT; s++)
        if (map_bin(entry[71:0], set_of[s]) >= 0)
          frame_hits[open_frame()][s]++;
  endfunction

  // ==========================================================================
  // Sample source
  // ==========================================================================

  entry_t send_queue [$];
  bit     traffic_on         = 1'b0;
  bit     source_low         = 1'b1;
  bit     source_request_low = 1'b1;
  int     source_idle        = 0;
  entry_t presented;

  always @(posedge clk_smp) begin
    entry_t entry;
    smp_edges++;
    if (smp_valid)
      sample_taken(presented);
    smp_valid       <= 1'b0;
    smp_frame_start <= 1'b0;
    smp_ir_phase    <= 1'b0;
    if (source_idle > 0) begin
      source_idle--;
    end else if (send_queue.size() > 0) begin
      entry = send_queue.pop_front();
      if (entry[73])
        source_low = source_request_low;
      smp_valid       <= 1'b1;
      smp_frame_start <= entry[73];
      smp_ir_phase    <= entry[72];
      smp_data        <= entry[71:0];
      presented        = entry;
      source_idle      = source_low ? 3 : 0;
    end
  end

  // Sample with the same level on all four channels
  function automatic entry_t make_sample(input bit start, input int x, input int y, input int level);
    entry_t entry;
    entry = '0;
    entry[73]    = start;
    entry[72]    = start && !ir_on_start;
    entry[71:60] = y[11:0];
    entry[59:48] = x[11:0];
    for (int i = 0; i < 4; i++)
      entry[i*12 +: 12] = level[11:0];
    return entry;
  endfunction

  // Traffic frame: an IR-off frame start with all channels 0, which keeps
  // the ambient levels at 0, then columns 20 to 59 of rows 20 to 43, four
  // samples a bin, x never falling, so the IR gate stays low. Every mean
  // lies between the pupil and glint thresholds, so the frame has no edge
  // point and no glint, and its packet is known from its hits alone.
  //
  // The frame starts with an IR-off sample. +ir_on_start sends it IR-on, so
  // that the sample goes into the FIFO with its token as one entry and
  // counts among the frame's hits. debug_cut and request_cuts then fail on
  // limits of their own traffic, not of the design.
  int raster_repeat = 4;

  function automatic void queue_raster();
    bit start;
    send_queue.push_back(make_sample(1'b1, 20, 20, ir_on_start ? 2000 : 0));
    start = 1'b0;
    for (int x = 20; x < 60; x++)
      for (int y = 20; y < 44; y++)
        for (int k = 0; k < raster_repeat; k++) begin
          send_queue.push_back(make_sample(start, x, y, 2000));
          start = 1'b0;
        end
  endfunction

  // Debug frame: three samples in bin 0 and five in bin 7
  entry_t debug_frame [$];

  function automatic void build_debug_frame();
    debug_frame.delete();
    debug_frame.push_back(make_sample(1'b1, 0, 0, 0));
    for (int k = 0; k < 3; k++)
      debug_frame.push_back(make_sample(1'b0, 0, 0, 1000));
    for (int k = 0; k < 5; k++)
      debug_frame.push_back(make_sample(1'b0, 7, 0, 1500));
  endfunction

  function automatic logic [31:0] debug_word(input int bin);
    frame_image image;
    image = new();
    foreach (debug_frame[i])
      if (!debug_frame[i][72] && map_bin(debug_frame[i][71:0], set_of[SET_BASE]) >= 0)
        image.add(map_bin(debug_frame[i][71:0], set_of[SET_BASE]),
                  sample_intensity(debug_frame[i][71:0], 48'h0));
    return image.bin_word(bin);
  endfunction

  function automatic void queue_debug();
    foreach (debug_frame[i])
      send_queue.push_back(debug_frame[i]);
  endfunction

  // Edge frame: three samples in bin 0 at level 1,000 and one in bin 1 at
  // level 100, below PUPIL_THRESHOLD, which give the single edge point
  // (16, 8) between them
  localparam logic [31:0] EDGE_POINT_0 = {16'd8, 16'd16};

  function automatic void queue_edge_frame();
    entry_t start;
    start     = make_sample(1'b1, 0, 0, 0);
    start[74] = 1'b1;
    send_queue.push_back(start);
    for (int k = 0; k < 3; k++)
      send_queue.push_back(make_sample(1'b0, 0, 0, 1000));
    send_queue.push_back(make_sample(1'b0, 1, 0, 100));
  endfunction

  task automatic wait_sent();
    wait (send_queue.size() == 0);
    while (source_idle > 0)
      @(posedge clk_smp);
    repeat (2) @(posedge clk_smp);
  endtask

  // Frame start taken and seen by the binner
  task automatic wait_frame_start(input int frames);
    wait (epoch_frames >= frames);
    core_cycles(200);
  endtask

  // ==========================================================================
  // Gaze receiver and packet check
  // ==========================================================================

  bit           reset_seen  = 1'b0;
  int           beat_index  = 0;
  logic [255:0] beat_buffer;
  int           packets_received = 0;

  always @(negedge rst_n)
    reset_seen = 1'b1;

  // gz_ready stays high, so the beat shown now is taken on the next edge
  always @(negedge clk_core) begin
    if (rst_n !== 1'b1 || !reset_seen) begin
      beat_index = 0;
      gz_ready   = 1'b0;
    end else begin
      gz_ready = 1'b1;
      if (gz_valid === 1'b1) begin
        if (gz_last !== (beat_index == 3))
          fail($sformatf("[packet] gz_last is %b on beat %0d at %0t", gz_last, beat_index,
                         $realtime));
        beat_buffer[beat_index*64 +: 64] = gz_data;
        beat_index++;
        if (beat_index == 4) begin
          beat_index = 0;
          packet_received(beat_buffer);
        end
      end
    end
  end

  function automatic logic [255:0] expected_packet(input int r, input int set_index);
    logic [7:0] flags;
    flags = '0;
    flags[FLAG_NO_FIT] = 1'b1;
    flags[FLAG_FIRST]  = r == 0;
    return {128'h0, 64'h0, make_header(r, flags, 0, 0, frame_hits[r][set_index], 0, 0)};
  endfunction

  // A pass may meet the fitter still holding the list of an empty fit, so
  // FITTER_BUSY is left out of the comparison
  function automatic string packet_problem(input logic [255:0] packet, input int r);
    logic [SET_COUNT-1:0] allowed;
    logic [255:0]         expected;
    logic [255:0]         mask;
    logic [7:0]           flags;
    int                   most;
    allowed = sets_at(frame_start_edge[r]);
    flags   = field_flags(packet[63:0]);
    if (flags[FLAG_DROPPED]) begin
      if (flags[FLAG_SWITCH] && !frame_switch_ok[r])
        return "SWITCH on a frame that met no switch";
      if (!flags[FLAG_SWITCH] && !frame_drop_ok[r])
        return "DROPPED on a frame that cannot have lost samples";
      if (!flags[FLAG_NO_FIT] || flags[FLAG_FIRST] != (r == 0) || packet[255:64] != '0)
        return "flags, ellipse or glints of a dropped frame";
      most = 0;
      for (int s = 0; s < SET_COUNT; s++)
        if (allowed[s] && frame_hits[r][s] > most)
          most = frame_hits[r][s];
      if (field_hit_total(packet[63:0]) > most)
        return "hit_total of a dropped frame above the samples sent";
      return "";
    end
    if (flags[FLAG_SWITCH])
      return "SWITCH without DROPPED";

    // The fit of a frame with edge points is not modelled, so only its
    // hit_total is compared
    if (frame_edges[r]) begin
      for (int s = 0; s < SET_COUNT; s++)
        if (allowed[s] && field_hit_total(packet[63:0]) == frame_hits[r][s]) begin
          frame_used[r] = s;
          return "";
        end
      return "hit_total of a frame with edge points matches no allowed set";
    end
    mask = '1;
    mask[48 + FLAG_FITTER_BUSY] = 1'b0;
    for (int s = 0; s < SET_COUNT; s++)
      if (allowed[s]) begin
        expected = expected_packet(r, s);
        if (((packet ^ expected) & mask) == '0) begin
          frame_used[r] = s;
          return "";
        end
      end
    return $sformatf("no allowed set gives this packet (sets %b, hits %0d %0d %0d %0d)", allowed,
                     frame_hits[r][0], frame_hits[r][1], frame_hits[r][2], frame_hits[r][3]);
  endfunction

  function automatic void packet_received(input logic [255:0] packet);
    int    r;
    string problem;
    packets_received++;
    r = field_frame(packet[63:0]);
    if (r >= epoch_frames || !frame_ended[r]) begin
      fail($sformatf("[packet] packet for frame %0d, which has not ended: %s", r,
                     describe_packet(packet)));
      return;
    end
    if (frame_received[r]) begin
      fail($sformatf("[packet] second packet for frame %0d: %s", r, describe_packet(packet)));
      return;
    end
    frame_received[r] = 1'b1;
    frame_packet[r]   = packet;
    if (packet[48 + FLAG_DROPPED])
      epoch_dropped++;
    problem = packet_problem(packet, r);
    $display("packet at %0t: frame %0d flags %02h hits %0d", $realtime, r, field_flags(packet[63:0]),
             field_hit_total(packet[63:0]));
    if (problem != "")
      fail($sformatf("[packet] frame %0d at %0t: %s\n    received %s", r, $realtime, problem,
                     describe_packet(packet)));
  endfunction

  function automatic int packets_missing();
    int missing;
    missing = 0;
    for (int r = 0; r < epoch_frames; r++)
      if (frame_ended[r] && !frame_received[r] && !frame_excused[r])
        missing++;
    return missing;
  endfunction

  task automatic wait_packets(input string what);
    longint limit;
    limit = core_edges + 120000;
    while (packets_missing() > 0 && core_edges < limit)
      core_cycles(64);
    for (int r = 0; r < epoch_frames; r++)
      if (frame_ended[r] && !frame_received[r] && !frame_excused[r])
        fail($sformatf("[packet] %s: no packet for frame %0d within 120,000 core cycles", what, r));
  endtask

  // ==========================================================================
  // Counters
  // ==========================================================================

  // Every counter except LAST_HIT_TOTAL only counts up between resets
  longint counter_last [logic [11:0]];
  int     counter_reads = 0;

  function automatic void note_counter(input logic [11:0] address, input logic [31:0] value,
                                       input string what);
    counter_reads++;
    if (address == REG_LAST_HIT_TOTAL)
      return;
    if (counter_last.exists(address) && longint'(value) < counter_last[address])
      fail($sformatf("[counter] %s: register %03h reads %0d, below the %0d read before", what,
                     address, value, counter_last[address]));
    counter_last[address] = value;
  endfunction

  function automatic void forget_counters();
    counter_last.delete();
  endfunction

  task automatic read_counter(input logic [11:0] address, input string what,
                              output logic [31:0] value);
    apb_read(address, value);
    note_counter(address, value, what);
  endtask

  typedef logic [31:0] counter_set_t [11];

  localparam logic [11:0] COUNTER_ADDRESS [11] = '{REG_SAMPLES, REG_OUTSIDE, REG_AMBIENT,
    REG_DISCARDED, REG_FRAMES, REG_DROPPED, REG_LOST, REG_HITS, REG_SATURATED,
    REG_LAST_HIT_TOTAL, REG_FIFO_HIGH_WATER};

  task automatic read_counters(input string what, output counter_set_t values);
    foreach (COUNTER_ADDRESS[i])
      read_counter(COUNTER_ADDRESS[i], what, values[i]);
    $display("%s: samples %0d outside %0d ambient %0d discarded %0d frames %0d dropped %0d lost %0d hits %0d saturated %0d last_hit_total %0d fifo_high_water %0d",
             what, values[0], values[1], values[2], values[3], values[4], values[5], values[6],
             values[7], values[8], values[9], values[10]);
  endtask

  // Counters once traffic has stopped: read twice, equal, and equal to the
  // bench's counts
  task automatic check_counters(input string what);
    counter_set_t first;
    counter_set_t second;
    longint       hits;
    bit           hits_known;
    logic [SET_COUNT-1:0] allowed;
    read_counters({what, ", first read"}, first);
    read_counters({what, ", second read"}, second);
    foreach (first[i])
      if (first[i] !== second[i])
        fail($sformatf("[counter] %s: register %03h reads %0d, then %0d with traffic stopped", what,
                       COUNTER_ADDRESS[i], first[i], second[i]));
    if (first[0] != first[1] + first[2] + first[3] + first[7])
      fail($sformatf("[counter] %s: SAMPLES %0d is not AMBIENT + OUTSIDE + DISCARDED + HITS = %0d",
                     what, first[0], first[1] + first[2] + first[3] + first[7]));
    if (first[0] != epoch_samples)
      fail($sformatf("[counter] %s: SAMPLES is %0d, the bench sent %0d", what, first[0],
                     epoch_samples));
    if (first[4] != epoch_frames)
      fail($sformatf("[counter] %s: FRAMES is %0d, the bench sent %0d frame starts", what,
                     first[4], epoch_frames));
    if (first[5] != epoch_dropped || first[6] != 0)
      fail($sformatf("[counter] %s: DROPPED %0d and LOST %0d, %0d packets carried DROPPED and none was lost",
                     what, first[5], first[6], epoch_dropped));

    // HITS where every frame kept its samples and used a known set
    hits       = 0;
    hits_known = !any_drop_ok;
    for (int r = 0; r < epoch_frames; r++) begin
      allowed = sets_at(frame_start_edge[r]);
      if (frame_used[r] < 0 && r == open_frame() && $countones(allowed) == 1)
        for (int s = 0; s < SET_COUNT; s++)
          if (allowed[s])
            frame_used[r] = s;
      if (frame_used[r] < 0)
        hits_known = 1'b0;
      else
        hits += frame_hits[r][frame_used[r]];
    end
    if (hits_known && first[7] != hits)
      fail($sformatf("[counter] %s: HITS is %0d, the bench counts %0d", what, first[7], hits));
  endtask

  // ==========================================================================
  // Shared steps
  // ==========================================================================

  bit mode_low = 1'b1;

  task automatic power_up();
    epoch_clear();
    committed = SET_RESET;
    #(1.0);
    rst_n   = 1'b0;
    presetn = 1'b0;
    #(50.0);
    pulse_check_on = 1'b1;
    #(100.0 + real'($urandom_range(0, 40000)) / 1000.0);
    presetn = 1'b1;
    #(real'($urandom_range(0, 40000)) / 1000.0);
    rst_n = 1'b1;
    count_from_edge = smp_edges + 3;
    repeat (4) @(posedge clk_smp);
    wait_status(STATUS_CORE_READY, 1'b1, 100000.0, "power-up");
    repeat (8) @(posedge clk_smp);
    block_ready     = 1'b1;
    enable_check_on = 1'b1;
    apb_expect(REG_STATUS, 32'h5, 32'h1f, "after power-up");
  endtask

  task automatic set_mode(input bit low);
    apb_write(REG_MODE, {31'h0, low});
    source_request_low = low;
    mode_low = low;
    expect_switch();
  endtask

  task automatic wait_switch(input bit low, input string what);
    logic [31:0] status;
    #(300.0);
    wait_status(STATUS_SWITCHING, 1'b0, 30000.0, what);
    apb_read(REG_STATUS, status);
    if (status[STATUS_CLOCK_LOW] != low)
      fail($sformatf("[status] %s: STATUS.CLOCK_LOW is %b after a switch to %s", what,
                     status[STATUS_CLOCK_LOW], low ? "CLK_LO" : "CLK_HI"));
    next_switch_ok = 1'b0;
  endtask

  // Power-up, base set, FULL
  task automatic start_full();
    define_sets();
    build_debug_frame();
    power_up();
    stage_set(SET_BASE);
    commit_set(SET_BASE, "base set");
    set_mode(1'b0);
    wait_switch(1'b0, "switch to FULL after power-up");
  endtask

  // rst_n alone: the frames in progress lose their packets
  task automatic block_reset_fall(input string what);
    for (int r = 0; r < epoch_frames; r++)
      if (!frame_received[r])
        frame_excused[r] = 1'b1;
    traffic_on = 1'b0;
    send_queue.delete();
    rst_n       = 1'b0;
    block_ready = 1'b0;
    $display("%s: rst_n falls at %0t", what, $realtime);
  endtask

  // clk_smp must run for the sample domain to leave reset
  task automatic block_reset_rise(input string what);
    rst_n = 1'b1;
    epoch_clear();
    forget_counters();
    count_from_edge = smp_edges + 3;
    wait_status(STATUS_CORE_READY, 1'b1, 100000.0, {what, ", clearing"});
    mode_low = 1'b1;
    source_request_low = 1'b1;
    wait_switch(1'b1, {what, ", switch to CLK_LO"});
    apb_expect(REG_MODE, 32'h1, 32'hffff_ffff, {what, ", MODE after rst_n"});
    set_mode(1'b0);
    wait_switch(1'b0, {what, ", switch to FULL"});
    repeat (8) @(posedge clk_smp);
    block_ready = 1'b1;
  endtask

  // The frame being sent ends at one last frame start
  task automatic finish_run(input string what);
    traffic_on = 1'b0;
    wait_sent();
    send_queue.push_back(make_sample(1'b1, 20, 20, ir_on_start ? 2000 : 0));
    wait_sent();
    wait_packets(what);
    check_counters(what);
  endtask

  // Keeps one raster frame queued behind the one being sent
  initial begin
    forever begin
      wait (traffic_on && send_queue.size() < 200);
      queue_raster();
    end
  end

  task automatic stop_traffic();
    traffic_on = 1'b0;
  endtask

  // ==========================================================================
  // B1: debug read cut by presetn during the core clock stop
  // ==========================================================================

  int      debug_trials   = 0;
  int      debug_cuts     = 0;
  int      debug_in_stop  = 0;
  int      debug_failures = 0;
  int      debug_errors   = 0;
  int      debug_zero     = 0;
  string   debug_table [$];

  // Bins read before and after the cut
  typedef struct {
    int  cut_bin;
    int  check_bin;
    bit  address_first;
  } debug_order_t;

  // Next image held: FREEZE is set, and the next frame start ends the open
  // debug frame, which is held
  task automatic hold_next(input string what);
    wait_status(STATUS_FROZEN, 1'b0, 2.0e6, {what, ", release"});
    apb_write(REG_DEBUG_CTRL, 32'h1);
    queue_debug();
    wait_status(STATUS_FROZEN, 1'b1, 2.0e6, {what, ", hold"});
  endtask

  task automatic read_bin(input int bin, output logic [31:0] data);
    apb_write(REG_DEBUG_ADDR, bin);
    apb_read(REG_DEBUG_DATA, data);
  endtask

  // Switch alone at the aligned phase, to place the stop of the core clock
  task automatic calibrate_stop(input bit to_low, output real stop_begin, output real stop_end);
    realtime setup;
    realtime begin_time;
    realtime end_time;
    logic [31:0] data;
    bit          error;
    int          waits;
    align_phase();
    setup = $realtime;
    expect_switch();
    apb_transfer(1'b1, REG_MODE, {31'h0, to_low}, 1'b1, data, error, waits);
    source_request_low = to_low;
    mode_low = to_low;
    wait_switch(to_low, "calibration switch");
    if (!core_stop(setup, to_low, begin_time, end_time)) begin
      fail("[bench] no stop of the core clock found in the calibration switch");
      stop_begin = 0.0;
      stop_end   = 0.0;
      return;
    end
    stop_begin = begin_time - setup;
    stop_end   = end_time - setup;
    $display("switch to %s: core clock stopped from %0.3f to %0.3f ns after the MODE setup",
             to_low ? "LOW" : "FULL", stop_begin, stop_end);
  endtask

  // One cut: MODE written at the aligned phase, a read of cut_bin set up
  // lead cycles before presetn falls at fall_offset after the MODE setup
  task automatic debug_trial(input bit to_low, input real fall_offset, input int lead,
                             input debug_order_t order, input logic [31:0] cut_word,
                             input logic [31:0] check_word);
    realtime     setup;
    realtime     fall_time;
    realtime     read_setup;
    realtime     begin_time;
    realtime     end_time;
    logic [31:0] data;
    bit          error;
    int          waits;
    bit          completed;
    bit          in_flight;
    bit          in_stop;
    string       verdict;

    apb_write(REG_DEBUG_ADDR, order.cut_bin);
    align_phase();
    setup     = $realtime;
    fall_time = setup + fall_offset;

    // MODE, then idle cycles up to the read
    expect_switch();
    apb_transfer(1'b1, REG_MODE, {31'h0, to_low}, 1'b1, data, error, waits);
    source_request_low = to_low;
    mode_low = to_low;
    read_setup = fall_time - 20.0 * (lead + 1);
    while ($realtime + 20.0 <= read_setup)
      @(negedge pclk);
    cut_access(1'b0, REG_DEBUG_DATA, 32'h0, fall_time, completed, in_flight, waits);
    release_presetn(100.0, 2.0);

    // First access after presetn
    if (order.address_first) begin
      apb_transfer(1'b1, REG_DEBUG_ADDR, order.check_bin, 1'b1, data, error, waits);
      if (error !== 1'b0 || waits > PORT_RESET_WAITS)
        fail($sformatf("[apb] DEBUG_ADDR write in the first cycle after presetn: pslverr %b after %0d wait states",
                       error, waits));
    end
    apb_transfer(1'b0, REG_DEBUG_DATA, 32'h0, 1'b1, data, error, waits);

    wait_switch(to_low, "switch of a debug cut");
    in_stop = core_stop(setup, to_low, begin_time, end_time) && fall_time > begin_time &&
              fall_time < end_time;
    debug_trials++;
    if (in_flight)
      debug_cuts++;
    if (in_flight && in_stop)
      debug_in_stop++;

    // Only the bin asked for, or 0 once presetn has released the image
    verdict = "ok";
    if (error !== 1'b0) begin
      verdict = "pslverr";
      debug_errors++;
    end else if (data === 32'h0) begin
      debug_zero++;
    end else if (data !== check_word) begin
      verdict = data === cut_word ? "value of the cut bin" : "wrong value";
    end
    if (verdict != "ok") begin
      debug_failures++;
      fail($sformatf("[debug_data] bin %0d read after presetn gives %08h with pslverr %b, bin %0d holds %08h and the cut bin %0d %08h (to %s, presetn %0.3f ns after MODE, %s, core clock %s)",
                     order.check_bin, data, error, order.check_bin, check_word, order.cut_bin,
                     cut_word, to_low ? "LOW" : "FULL", fall_offset,
                     in_flight ? "read in flight" : "read not in flight",
                     in_stop ? "stopped" : "running"));
    end
    debug_table.push_back($sformatf("%s %8.3f %0d %s %s %s %s %08h %s", to_low ? "LOW " : "FULL",
                                    fall_offset, lead, order.address_first ? "addr" : "read",
                                    in_flight ? "cut" : "ended", in_stop ? "yes" : "no",
                                    completed ? "ended" : "open", data, verdict));
  endtask

  task automatic test_debug_cut();
    real          stop_begin [2];
    real          stop_end   [2];
    logic [31:0]  word_0;
    logic [31:0]  word_7;
    logic [31:0]  data;
    debug_order_t orders [$];
    debug_order_t order;
    int           count;
    watchdog_ns = 60.0e6;
    start_full();

    // Bins 0 and 7 of the debug frame differ and are not 0
    word_0 = debug_word(0);
    word_7 = debug_word(7);
    if (word_0 == word_7 || word_0 == 0 || word_7 == 0)
      fail("[bench] the debug frame does not tell bins 0 and 7 apart");

    // First held image
    queue_debug();
    wait_frame_start(1);
    apb_write(REG_DEBUG_CTRL, 32'h1);
    queue_debug();
    wait_status(STATUS_FROZEN, 1'b1, 2.0e6, "first hold");

    // Stop of the core clock in each direction
    calibrate_stop(1'b1, stop_begin[1], stop_end[1]);
    calibrate_stop(1'b0, stop_begin[0], stop_end[0]);

    // DEBUG_ADDR is reset by presetn. The read first after presetn asks for
    // bin 0, with bin 7 cut; with the address written first bin 7 is asked
    // for, with bin 0 cut.
    if (debug_order == "read" || debug_order == "both")
      orders.push_back('{cut_bin: 7, check_bin: 0, address_first: 1'b0});
    if (debug_order == "address" || debug_order == "both")
      orders.push_back('{cut_bin: 0, check_bin: 7, address_first: 1'b1});

    count = 0;
    for (int direction = 1; direction >= 0; direction--) begin
      for (real offset = stop_begin[direction] - 4.0; offset <= stop_end[direction] + 4.0;
           offset += real'(step_ps) / 1000.0) begin
        order = orders[count % orders.size()];
        count++;
        if (direction == 0 && !mode_low) begin
          set_mode(1'b1);
          wait_switch(1'b1, "to LOW before a debug cut");
        end

        // The held image reads as the debug frame
        read_bin(order.cut_bin, data);
        if (data !== (order.cut_bin == 0 ? word_0 : word_7))
          fail($sformatf("[debug_data] held bin %0d reads %08h before the cut, the frame gives %08h",
                         order.cut_bin, data, order.cut_bin == 0 ? word_0 : word_7));
        read_bin(order.check_bin, data);
        if (data !== (order.check_bin == 0 ? word_0 : word_7))
          fail($sformatf("[debug_data] held bin %0d reads %08h before the cut, the frame gives %08h",
                         order.check_bin, data, order.check_bin == 0 ? word_0 : word_7));

        debug_trial(direction == 1, offset, 1, order, order.cut_bin == 0 ? word_0 : word_7,
                    order.check_bin == 0 ? word_0 : word_7);
        apb_expect(REG_DEBUG_CTRL, 32'h0, 32'hffff_ffff, "DEBUG_CTRL after presetn");
        if (mode_low) begin
          set_mode(1'b0);
          wait_switch(1'b0, "back to FULL after a debug cut");
        end
        hold_next("debug cut");
      end
    end

    // Last held image released
    apb_write(REG_DEBUG_CTRL, 32'h0);
    wait_status(STATUS_FROZEN, 1'b0, 2.0e6, "last release");
    $display("debug cuts: dir offset lead order state stop slave data verdict");
    foreach (debug_table[i])
      $display("  %s", debug_table[i]);
    $display("debug_cut: %0d phases, %0d with the read in flight at presetn, %0d of them in the core clock stop, %0d failed, %0d read 0, %0d pslverr",
             debug_trials, debug_cuts, debug_in_stop, debug_failures, debug_zero, debug_errors);
    if (debug_cuts == 0)
      fail("[bench] no presetn met a debug read in flight");
    finish_run("debug_cut");
  endtask

  // ==========================================================================
  // B6: counter snapshot cut by presetn
  // ==========================================================================

  // Registers that the snapshot of a SAMPLES or FRAMES read loads
  function automatic void snapshot_group(input logic [11:0] address, output logic [11:0] group [$]);
    group.delete();
    if (address == REG_SAMPLES)
      group = '{REG_OUTSIDE, REG_AMBIENT, REG_DISCARDED};
    else
      group = '{REG_DROPPED, REG_LOST, REG_HITS, REG_SATURATED, REG_FIFO_HIGH_WATER};
  endfunction

  int snapshot_trials = 0;
  int snapshot_cuts   = 0;

  task automatic snapshot_trial(input logic [11:0] address, input real fall_offset);
    realtime      setup;
    logic [11:0]  group [$];
    logic [31:0]  data;
    logic [31:0]  total;
    bit           error;
    int           waits;
    bit           completed;
    bit           in_flight;
    string        what;
    snapshot_group(address, group);
    what = $sformatf("%s cut %0.1f ns after its setup", address == REG_SAMPLES ? "SAMPLES" : "FRAMES",
                     fall_offset);
    align_phase();
    setup = $realtime;
    cut_access(1'b0, address, 32'h0, setup + fall_offset, completed, in_flight, waits);
    release_presetn(100.0, 2.0);
    snapshot_trials++;
    if (in_flight)
      snapshot_cuts++;

    // The snapshot that stands after presetn, then a new one
    foreach (group[i]) begin
      apb_transfer(1'b0, group[i], 32'h0, 1'b1, data, error, waits);
      if (error !== 1'b0 || (i == 0 && waits > PORT_RESET_WAITS) || (i > 0 && waits > 0))
        fail($sformatf("[apb] %s: read of %03h after presetn gives pslverr %b after %0d wait states",
                       what, group[i], error, waits));
      note_counter(group[i], data, {what, ", standing snapshot"});
    end
    read_counter(address, {what, ", new snapshot"}, total);
    $display("%s: %s, new snapshot %0d", what, in_flight ? "read in flight" : "read ended", total);
    foreach (group[i]) begin
      read_counter(group[i], {what, ", new snapshot"}, data);
      if (address == REG_SAMPLES)
        total -= data;
      if (data != 0 && group[i] != REG_HITS && group[i] != REG_FIFO_HIGH_WATER)
        $display("%s: register %03h reads %0d", what, group[i], data);
    end
    if (address == REG_SAMPLES && total[31])
      fail($sformatf("[counter] %s: OUTSIDE + AMBIENT + DISCARDED exceed SAMPLES in one snapshot", what));
  endtask

  task automatic test_snapshot_cut();
    realtime     setup;
    logic [31:0] data;
    bit          error;
    int          waits;
    logic [11:0] addresses [2];
    watchdog_ns = 20.0e6;
    addresses = '{REG_SAMPLES, REG_FRAMES};
    start_full();
    traffic_on = 1'b1;
    wait_frame_start(2);

    foreach (addresses[k]) begin
      // Wait states of a read at the aligned phase
      align_phase();
      setup = $realtime;
      apb_transfer(1'b0, addresses[k], 32'h0, 1'b1, data, error, waits);
      note_counter(addresses[k], data, "reference read");
      $display("%s read at the aligned phase: %0d wait states", addresses[k] == REG_SAMPLES ? "SAMPLES" : "FRAMES",
               waits);

      // presetn from two cycles before that read's last cycle to one after
      for (real offset = 20.0 * waits - 30.0; offset <= 20.0 * waits + 40.0; offset += 2.5)
        snapshot_trial(addresses[k], offset);
    end
    $display("snapshot_cut: %0d presetn pulses, %0d with the read in flight, %0d load enables dropped between edges, %0d counter reads",
             snapshot_trials, snapshot_cuts, enable_trips, counter_reads);
`ifdef GATE_LEVEL
    $display("snapshot_cut: load enable check left out on a netlist");
`endif
    if (snapshot_cuts == 0)
      fail("[bench] no presetn met a counter read in flight");
    stop_traffic();
    finish_run("snapshot_cut");
  endtask

  // ==========================================================================
  // STATUS after presetn
  // ==========================================================================

  // STATUS read in the first cycle after presetn and back to back after it,
  // until expected_end has been read three times in a row or limit reads
  task automatic status_reads(input logic [31:0] mask, input logic [31:0] expected_end,
                              input int limit, input string what, output logic [31:0] values [$]);
    logic [31:0] data;
    bit          error;
    int          waits;
    int          settled;
    values.delete();
    settled = 0;
    for (int n = 0; n < limit && settled < 3; n++) begin
      apb_transfer(1'b0, REG_STATUS, 32'h0, 1'b1, data, error, waits);
      if (error !== 1'b0 || waits > (n == 0 ? PORT_RESET_WAITS : 0))
        fail($sformatf("[apb] %s: STATUS read %0d after presetn gives pslverr %b after %0d wait states",
                       what, n, error, waits));
      values.push_back(data);
      settled = (data & mask) == expected_end ? settled + 1 : 0;
    end
    if (settled < 3)
      fail($sformatf("[status] %s: STATUS not settled at %08h after %0d reads", what, expected_end,
                     limit));
  endtask

  function automatic string describe_reads(input logic [31:0] values [$]);
    string text;
    text = "";
    foreach (values[i])
      text = {text, $sformatf(" %02h", values[i][4:0])};
    return text;
  endfunction

  int switching_trials = 0;
  int switching_first  = 0;

  // MODE written, presetn falling fall_after ns after its setup, STATUS read
  // from the first cycle after presetn. SWITCHING must read 1 with the old
  // CLOCK_LOW until the switch ends, and 0 with the new one after.
  task automatic switching_trial(input bit to_low, input real fall_after, input bit with_reset);
    realtime     setup;
    logic [31:0] data;
    logic [31:0] values [$];
    logic [31:0] running;
    logic [31:0] ended;
    bit          error;
    int          waits;
    int          stage;
    string       what;
    what = $sformatf("switch to %s, presetn %0.1f ns after MODE", to_low ? "LOW" : "FULL", fall_after);
    if (!with_reset)
      what = $sformatf("switch to %s, no presetn", to_low ? "LOW" : "FULL");
    running = {27'h0, 1'b0, 1'b0, 1'b1, 1'b1, !to_low};
    ended   = {27'h0, 1'b0, 1'b0, 1'b1, 1'b0, to_low};
    @(negedge pclk);
    setup = $realtime;
    expect_switch();
    apb_transfer(1'b1, REG_MODE, {31'h0, to_low}, 1'b1, data, error, waits);
    source_request_low = to_low;
    mode_low = to_low;
    if (with_reset) begin
      #(setup + fall_after - $realtime);
      presetn_pulse(100.0);
    end
    status_reads(32'h1f, ended, 60, what, values);
    stage = 0;
    foreach (values[i]) begin
      if (stage == 0 && (values[i] & 32'h1f) == ended)
        stage = 1;
      if ((stage == 0 && (values[i] & 32'h1f) != running) ||
          (stage == 1 && (values[i] & 32'h1f) != ended)) begin
        fail($sformatf("[status] %s: STATUS read %0d after presetn is %02h, expected %02h while switching and %02h after; reads%s",
                       what, i, values[i][4:0], running[4:0], ended[4:0], describe_reads(values)));
        break;
      end
    end
    if (with_reset) begin
      switching_trials++;
      if (values[0][STATUS_SWITCHING])
        switching_first++;
    end
    $display("%s: STATUS reads%s", what, describe_reads(values));
    wait_switch(to_low, what);
  endtask

  task automatic test_status_switching();
    watchdog_ns = 20.0e6;
    start_full();
    traffic_on = 1'b1;
    wait_frame_start(1);

    // Without presetn, from the first cycle after the MODE write
    switching_trial(1'b1, 0.0, 1'b0);
    switching_trial(1'b0, 0.0, 1'b0);

    // presetn falling from just after the MODE write to the end of the switch
    for (int k = 0; k < 16; k++) begin
      wait_frame_start(epoch_frames + 1);
      #(real'($urandom_range(2000, 40000)));
      switching_trial(k % 2 == 0, 41.0 + 9.7 * k, 1'b1);
    end
    apb_expect(REG_IRQ_ENABLE, 32'h0, 32'hffff_ffff, "IRQ_ENABLE after presetn");
    $display("status_switching: %0d presetn pulses during a switch, %0d with SWITCHING 1 in the first read",
             switching_trials, switching_first);
    if (switching_first == 0)
      fail("[bench] no first read after presetn fell during a running switch");
    stop_traffic();
    finish_run("status_switching");
  endtask

  int frozen_trials = 0;
  int frozen_first  = 0;

  // FREEZE set mid-frame, an image held, presetn alone after hold_us. presetn
  // clears FREEZE, so FROZEN may read 1 only until it first reads 0.
  task automatic frozen_trial(input real hold_us);
    logic [31:0] values [$];
    logic [31:0] held;
    logic [31:0] released;
    int          stage;
    string       what;
    what = $sformatf("image held in %s, presetn %0.1f us after FROZEN", mode_low ? "LOW" : "FULL", hold_us);
    held     = {27'h0, 1'b0, 1'b1, 1'b1, 1'b0, mode_low};
    released = {27'h0, 1'b0, 1'b0, 1'b1, 1'b0, mode_low};
    wait_frame_start(epoch_frames + 1);
    open_drop_window();
    apb_write(REG_DEBUG_CTRL, 32'h1);
    wait_status(STATUS_FROZEN, 1'b1, 2.0e6, what);
    #(hold_us * 1000.0 + real'($urandom_range(0, 20000)) / 1000.0);
    presetn_pulse(100.0);
    status_reads(32'h1f, released, 100, what, values);
    stage = 0;
    foreach (values[i]) begin
      if (stage == 0 && (values[i] & 32'h1f) == released)
        stage = 1;
      if ((stage == 0 && (values[i] & 32'h1f) != held) ||
          (stage == 1 && (values[i] & 32'h1f) != released)) begin
        fail($sformatf("[status] %s: STATUS read %0d after presetn is %02h, expected %02h while held and %02h after; reads%s",
                       what, i, values[i][4:0], held[4:0], released[4:0], describe_reads(values)));
        break;
      end
    end
    frozen_trials++;
    if (values[0][STATUS_FROZEN])
      frozen_first++;
    $display("%s: STATUS reads%s", what, describe_reads(values));
    apb_expect(REG_DEBUG_CTRL, 32'h0, 32'hffff_ffff, {what, ", DEBUG_CTRL"});

    // Frames in progress up to the release may still overflow
    wait_frame_start(epoch_frames + 2);
    drop_window = 1'b0;
  endtask

  // FREEZE set mid-frame, the image held, then MODE to LOW at the aligned
  // phase and presetn falling fall_after ns after it, inside the stop of
  // the core clock. The core sees FREEZE cleared only once its clock runs
  // again, so the first read after presetn can still find the image held.
  task automatic frozen_switch_trial(input real fall_after);
    logic [31:0] values [$];
    logic [31:0] data;
    bit          error;
    int          waits;
    realtime     setup;
    int          stage;
    string       what;
    what = $sformatf("image held, presetn %0.1f ns after MODE to LOW", fall_after);
    wait_frame_start(epoch_frames + 1);
    open_drop_window();
    apb_write(REG_DEBUG_CTRL, 32'h1);
    wait_status(STATUS_FROZEN, 1'b1, 2.0e6, what);
    align_phase();
    setup = $realtime;
    expect_switch();
    apb_transfer(1'b1, REG_MODE, 32'h1, 1'b1, data, error, waits);
    source_request_low = 1'b1;
    mode_low = 1'b1;
    #(setup + fall_after - $realtime);
    presetn_pulse(100.0);
    status_reads(32'h1f, 32'h05, 100, what, values);

    // SWITCHING and FROZEN fall once each, CLOCK_LOW rises once
    stage = 0;
    foreach (values[i]) begin
      if ((values[i] & 32'h14) != 32'h04 ||
          (i > 0 && ((values[i][1] && !values[i - 1][1]) || (values[i][3] && !values[i - 1][3]) ||
                     (!values[i][0] && values[i - 1][0]))) ||
          (values[i][0] && values[i][1])) begin
        fail($sformatf("[status] %s: STATUS read %0d after presetn is %02h; reads%s", what, i,
                       values[i][4:0], describe_reads(values)));
        break;
      end
    end
    frozen_trials++;
    if (values[0][STATUS_FROZEN])
      frozen_first++;
    $display("%s: STATUS reads%s", what, describe_reads(values));
    apb_expect(REG_DEBUG_CTRL, 32'h0, 32'hffff_ffff, {what, ", DEBUG_CTRL"});
    wait_switch(1'b1, what);
    wait_frame_start(epoch_frames + 2);
    drop_window = 1'b0;
    set_mode(1'b0);
    wait_switch(1'b0, {what, ", back to FULL"});
  endtask

  task automatic test_status_frozen();
    real stop_begin;
    real stop_end;
    watchdog_ns = 30.0e6;
    start_full();
    traffic_on = 1'b1;
    wait_frame_start(1);
    frozen_trial(2.0);
    frozen_trial(30.0);
    frozen_trial(120.0);

    // Stop of the core clock in a switch to LOW at the aligned phase
    wait_frame_start(epoch_frames + 1);
    calibrate_stop(1'b1, stop_begin, stop_end);
    set_mode(1'b0);
    wait_switch(1'b0, "back to FULL");
    for (real offset = stop_begin + 2.0; offset < stop_end; offset += 20.0)
      frozen_switch_trial(offset);

    set_mode(1'b1);
    wait_switch(1'b1, "switch to LOW");
    frozen_trial(2.0);
    frozen_trial(40.0);
    set_mode(1'b0);
    wait_switch(1'b0, "switch to FULL");
    $display("status_frozen: %0d presetn pulses with an image held, %0d with FROZEN 1 in the first read",
             frozen_trials, frozen_first);
    if (frozen_first == 0)
      fail("[bench] no first read after presetn while the image was still held");
    stop_traffic();
    finish_run("status_frozen");
  endtask

  // Images held in FULL and then in LOW, each released by presetn, the last
  // after 300 us, then a switch to FULL. This is the sequence of an earlier
  // draw of status_frozen, kept as a run of its own because it fails on the
  // current RTL.
  task automatic test_freeze_switch();
    watchdog_ns = 30.0e6;
    start_full();
    traffic_on = 1'b1;
    wait_frame_start(1);
    frozen_trial(2.0);
    frozen_trial(30.0);
    frozen_trial(120.0);
    set_mode(1'b1);
    wait_switch(1'b1, "switch to LOW");
    frozen_trial(2.0);
    frozen_trial(40.0);
    frozen_trial(300.0);
    set_mode(1'b0);
    wait_switch(1'b0, "switch to FULL");
    stop_traffic();
    finish_run("freeze_switch");
  endtask

  // ==========================================================================
  // COMMIT behind a COMMIT cut by presetn
  // ==========================================================================

  int commit_trials = 0;

  // Staged set committed at the aligned phase, presetn falling fall_after
  // ns after its setup, and a COMMIT of the same set in the first cycle
  // after presetn. It waits for the cut handshake, then raises its own hold.
  task automatic commit_behind_cut(input int new_set, input real fall_after, input real reference_end,
                                   input int reference_waits);
    realtime     setup;
    realtime     release_time;
    realtime     end_time;
    logic [31:0] data;
    bit          error;
    int          waits;
    bit          completed;
    bit          in_flight;
    int          record;
    string       what;
    what = $sformatf("COMMIT of the %s set cut %0.1f ns after its setup", set_name(new_set), fall_after);
    stage_set(new_set);
    align_phase();
    setup  = $realtime;
    record = commit_begin(new_set);
    cut_access(1'b1, REG_COMMIT, 32'h1, setup + fall_after, completed, in_flight, waits);
    release_presetn(100.0, 2.0);
    release_time = $realtime;
    staged_may_wait = 1'b1;
    apb_transfer(1'b1, REG_COMMIT, 32'h1, 1'b1, data, error, waits);
    end_time = $realtime - 10.0;
    staged_may_wait = 1'b0;
    commit_end(record);
    commit_trials++;
    $display("%s: released %0.1f ns after its setup, the next COMMIT ends %0.1f ns after it with %0d wait states (an uncut COMMIT ends at %0.1f ns)",
             what, release_time - setup, end_time - setup, waits, reference_end);
    if (error !== 1'b0 || waits > PORT_RESET_WAITS + 2 * HANDSHAKE_LIMIT)
      fail($sformatf("[commit] %s: COMMIT in the first cycle after presetn gives pslverr %b after %0d wait states, limit %0d",
                     what, error, waits, PORT_RESET_WAITS + 2 * HANDSHAKE_LIMIT));
    if (in_flight && !completed && end_time <= setup + reference_end)
      fail($sformatf("[commit] %s: the COMMIT after presetn ends %0.1f ns after the cut one's setup, before the cut handshake can end at %0.1f ns",
                     what, end_time - setup, reference_end));
    if (waits < 1)
      fail($sformatf("[commit] %s: the COMMIT after presetn ends without wait state", what));
    apb_expect(REG_COMMIT, 32'h0, 32'h1, {what, ", COMMIT after"});
    apb_expect(REG_STATUS, 32'h04, 32'h1c, {what, ", STATUS after"});
    expect_staged(new_set, what);
  endtask

  task automatic test_commit_wait();
    realtime     setup;
    logic [31:0] data;
    bit          error;
    int          waits;
    int          record;
    real         reference_end;
    int          next_set;
    watchdog_ns = 20.0e6;
    start_full();
    traffic_on = 1'b1;
    wait_frame_start(1);

    // Uncut COMMIT at the aligned phase
    stage_set(SET_LEFT);
    align_phase();
    setup  = $realtime;
    record = commit_begin(SET_LEFT);
    apb_transfer(1'b1, REG_COMMIT, 32'h1, 1'b1, data, error, waits);
    commit_end(record);
    reference_end = $realtime - 10.0 - setup;
    $display("uncut COMMIT at the aligned phase: %0d wait states, ends %0.1f ns after its setup", waits,
             reference_end);
    if (error !== 1'b0 || waits < 1 || waits > HANDSHAKE_LIMIT)
      fail($sformatf("[commit] uncut COMMIT ends after %0d wait states with pslverr %b", waits, error));
    wait_frame_start(epoch_frames + 1);

    // presetn from just after the COMMIT is registered to past its end
    next_set = SET_BASE;
    for (real offset = 15.0; offset <= reference_end + 20.0; offset += 12.5) begin
      commit_behind_cut(next_set, offset, reference_end, waits);
      wait_frame_start(epoch_frames + 1);
      next_set = next_set == SET_BASE ? SET_NARROW : next_set == SET_NARROW ? SET_LEFT : SET_BASE;
    end
    $display("commit_wait: %0d COMMITs behind a cut one", commit_trials);
    stop_traffic();
    finish_run("commit_wait");
  endtask

  // ==========================================================================
  // clk_smp stopped
  // ==========================================================================

  // Stop in the low phase, with part of a frame sent
  task automatic stop_smp(input string what);
    wait (traffic_on && send_queue.size() > 0 && epoch_frames > 0 &&
          send_queue.size() < 3000);
    @(negedge clk_smp);
    smp_running = 1'b0;
    $display("%s: clk_smp stopped at %0t", what, $realtime);
  endtask

  task automatic start_smp(input string what);
    @(negedge pclk);
    smp_running = 1'b1;
    $display("%s: clk_smp restarted at %0t", what, $realtime);
  endtask

  // COMMIT set up with clk_smp stopped. It must not end for wait_ns.
  task automatic commit_stalled(input real wait_ns, input string what, output bit ended);
    apb_setup_time = $realtime;
    access_open      = 1'b1;
    access_started   = 1'b0;
    access_completed = 1'b0;
    @(negedge pclk);
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= 1'b1;
    apb_paddr   <= REG_COMMIT;
    apb_pwdata  <= 32'h1;
    @(negedge pclk);
    apb_penable <= 1'b1;
    #(wait_ns);
    ended = access_completed;
    if (ended)
      fail($sformatf("[commit] %s: COMMIT ended with clk_smp stopped", what));
  endtask

  // Drives the stalled access on to its end and counts the cycles
  task automatic commit_finish(input int limit, input string what, output bit error, output int cycles);
    cycles = 0;
    while (!access_completed && cycles <= limit && presetn === 1'b1) begin
      @(negedge pclk);
      cycles++;
    end
    error = access_error;
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    access_open = 1'b0;
    if (!access_completed)
      fail($sformatf("[commit] %s: COMMIT not ended %0d pclk cycles later", what, limit));
  endtask

  task automatic test_smp_stop();
    bit          ended;
    bit          error;
    int          cycles;
    int          record;
    int          frame;
    watchdog_ns = 30.0e6;
    start_full();
    traffic_on = 1'b1;
    wait_frame_start(2);

    // Stop and restart mid-frame: the frame goes on and keeps its samples
    stop_smp("stop alone");
    frame = open_frame();
    #(3000.0);
    apb_expect(REG_STATUS, 32'h4, 32'h1f, "STATUS with clk_smp stopped");
    apb_expect(REG_MODE, 32'h0, 32'hffff_ffff, "MODE with clk_smp stopped");
    start_smp("stop alone");
    wait_frame_start(epoch_frames + 2);

    // COMMIT with clk_smp stopped waits, and ends once it runs again
    stage_set(SET_LEFT);
    stop_smp("COMMIT while stopped");
    record = commit_begin(SET_LEFT);
    commit_stalled(3000.0, "COMMIT while stopped", ended);
    start_smp("COMMIT while stopped");
    commit_finish(HANDSHAKE_LIMIT + 2, "COMMIT after the restart", error, cycles);
    commit_end(record);
    $display("COMMIT while stopped: ends %0d pclk cycles after the restart, pslverr %b", cycles, error);
    if (error !== 1'b0)
      fail("[commit] COMMIT ends with pslverr after clk_smp restarted");
    wait_frame_start(epoch_frames + 2);

    // COMMIT with clk_smp stopped, cancelled by rst_n
    stage_set(SET_NARROW);
    stop_smp("COMMIT cancelled");
    commit_stalled(2000.0, "COMMIT cancelled", ended);
    block_reset_fall("COMMIT cancelled");
    commit_finish(CANCEL_LIMIT + 1, "COMMIT cancelled by rst_n", error, cycles);
    $display("COMMIT cancelled: ends %0d pclk cycles after rst_n fell, pslverr %b", cycles, error);
    if (error !== 1'b1)
      fail("[commit] COMMIT waiting on a stopped clk_smp ends without pslverr after rst_n");
    apb_expect(REG_COMMIT, 32'h0, 32'h1, "COMMIT after the cancel");
    #(200.0);
    start_smp("COMMIT cancelled");
    #(100.0);
    block_reset_rise("COMMIT cancelled");
    expect_staged(SET_NARROW, "staged set after the cancel");

    // The committed set is still the one before the cancel
    traffic_on = 1'b1;
    wait_frame_start(3);
    stop_traffic();
    finish_run("smp_stop");
    for (int r = 0; r < epoch_frames; r++)
      if (frame_received[r] && frame_used[r] >= 0 && frame_used[r] != SET_LEFT)
        fail($sformatf("[commit] frame %0d after the cancelled COMMIT uses the %s set", r,
                       set_name(frame_used[r])));
  endtask

  // ==========================================================================
  // rst_n during a COMMIT that presetn cut
  // ==========================================================================

  // clk_smp is stopped, so the cut handshake still waits when presetn ends
  task automatic test_commit_cut_rst();
    logic [31:0] data;
    bit          ended;
    bit          error;
    int          waits;
    int          cycles;
    bit          write_done;
    int          write_waits;
    realtime     fall_time;
    watchdog_ns = 30.0e6;
    start_full();
    traffic_on = 1'b1;
    wait_frame_start(2);

    stage_set(SET_LEFT);
    stop_smp("cut COMMIT");
    commit_stalled(1000.0, "cut COMMIT", ended);

    // presetn cuts the waiting COMMIT
    presetn = 1'b0;
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    access_open = 1'b0;
    release_presetn(100.0, 2.0);

    // Reads go on at once, writes of the staged set wait
    apb_transfer(1'b0, REG_STATUS, 32'h0, 1'b1, data, error, waits);
    $display("cut COMMIT: STATUS %02h in the first cycle after presetn, %0d wait states", data[4:0], waits);
    if (error !== 1'b0 || waits > PORT_RESET_WAITS || data[4:0] !== 5'h14)
      fail($sformatf("[status] cut COMMIT: STATUS read first after presetn gives %02h with pslverr %b after %0d wait states, expected 14 within %0d",
                     data[4:0], error, waits, PORT_RESET_WAITS));
    apb_expect(REG_COMMIT, 32'h1, 32'h1, "cut COMMIT in progress");
    write_done = 1'b0;
    staged_may_wait = 1'b1;
    fork
      begin
        apb_transfer(1'b1, REG_Y_OFFSET, 32'h0, 1'b0, data, error, write_waits);
        write_done = 1'b1;
        if (error !== 1'b0)
          fail("[commit] staged write behind the cancelled COMMIT ends with pslverr");
      end
    join_none
    #(2000.0);
    if (write_done)
      fail("[commit] staged write ended while a cut COMMIT waited on a stopped clk_smp");

    // rst_n cancels the cut COMMIT once CORE_READY is seen low, which frees
    // the staged write
    block_reset_fall("cut COMMIT");
    fall_time = $realtime;
    wait (write_done || $realtime > fall_time + 20.0 * (CANCEL_LIMIT + 4));
    staged_may_wait = 1'b0;
    if (!write_done)
      fail($sformatf("[commit] staged write still waits %0d pclk cycles after rst_n fell",
                     CANCEL_LIMIT + 4));
    else
      $display("cut COMMIT: staged write ends %0.1f ns after rst_n fell, %0d wait states",
               $realtime - fall_time, write_waits);
    wait (write_done);
    apb_expect(REG_COMMIT, 32'h0, 32'h1, "COMMIT after the cancel");
    #(200.0);
    start_smp("cut COMMIT");
    #(100.0);
    block_reset_rise("cut COMMIT");
    expect_staged(SET_LEFT, "staged set after the cancel");

    // The committed set is still the base set
    traffic_on = 1'b1;
    wait_frame_start(3);

    // A plain COMMIT then goes through
    commit_set(SET_LEFT, "COMMIT after the cancel");
    wait_frame_start(epoch_frames + 2);
    stop_traffic();
    finish_run("commit_cut_rst");
    for (int r = 0; r < 3; r++)
      if (frame_received[r] && frame_used[r] >= 0 && frame_used[r] != SET_BASE)
        fail($sformatf("[commit] frame %0d after the cancelled COMMIT uses the %s set", r,
                       set_name(frame_used[r])));
    if (!frame_received[epoch_frames - 2] || frame_used[epoch_frames - 2] != SET_LEFT)
      fail("[commit] the frame after the plain COMMIT does not use the left set");
  endtask

  // ==========================================================================
  // Reads of the sample and core domains
  // ==========================================================================

  localparam int KIND_BINS    = 0;
  localparam int KIND_EDGES   = 1;
  localparam int KIND_FRAMES  = 2;
  localparam int KIND_SAMPLES = 3;
  localparam int KIND_COUNT   = 4;

  localparam logic [31:0] EDGE_SPACE = 32'h2000;

  // Total wait of a read in pclk cycles, by kind, mode (FULL, LOW) and
  // whether a cut read of its kind may be ahead of it
  localparam int WAIT_BOUND [KIND_COUNT][2][2] = '{
    '{'{14, 27}, '{29, 57}},
    '{'{14, 27}, '{30, 60}},
    '{'{12, 23}, '{21, 41}},
    '{'{18, 36}, '{18, 36}}};

  // Longest wait seen, -1 where no read was recorded
  int          wait_longest [KIND_COUNT][2][2];
  logic [31:0] bin_word_0;
  logic [31:0] edge_reference;

  initial
    foreach (wait_longest[k, m, c])
      wait_longest[k][m][c] = -1;

  function automatic string kind_name(input int kind);
    case (kind)
      KIND_BINS:   return "DEBUG_DATA bins";
      KIND_EDGES:  return "DEBUG_DATA edge list";
      KIND_FRAMES: return "FRAMES";
      default:     return "SAMPLES";
    endcase
  endfunction

  function automatic logic [11:0] kind_address(input int kind);
    case (kind)
      KIND_BINS, KIND_EDGES: return REG_DEBUG_DATA;
      KIND_FRAMES:           return REG_FRAMES;
      default:               return REG_SAMPLES;
    endcase
  endfunction

  // DEBUG_ADDR for the kind: bin 0 or edge point 0
  task automatic select_kind(input int kind);
    if (kind == KIND_EDGES && debug_address != EDGE_SPACE)
      apb_write(REG_DEBUG_ADDR, EDGE_SPACE);
    if (kind == KIND_BINS && debug_address != 0)
      apb_write(REG_DEBUG_ADDR, 32'h0);
  endtask

  // Read of a kind. An edge-list read after presetn needs DEBUG_ADDR
  // written first, which is done right ahead of it.
  task automatic kind_read(input int kind, input bit immediate, output logic [31:0] data,
                           output bit error, output int waits);
    logic [31:0] unused;
    bit          address_error;
    int          address_waits;
    if (kind == KIND_EDGES && debug_address != EDGE_SPACE) begin
      apb_transfer(1'b1, REG_DEBUG_ADDR, EDGE_SPACE, immediate, unused, address_error, address_waits);
      if (address_error !== 1'b0 || address_waits > PORT_RESET_WAITS)
        fail($sformatf("[apb] DEBUG_ADDR write ahead of an edge-list read: pslverr %b after %0d wait states",
                       address_error, address_waits));
      immediate = 1'b1;
    end
    apb_transfer(1'b0, kind_address(kind), 32'h0, immediate, data, error, waits);
  endtask

  function automatic void record_wait(input int kind, input bit behind_cut, input int waits,
                                      input string what);
    int bound;
    bound = WAIT_BOUND[kind][mode_low][behind_cut];
    if (waits > wait_longest[kind][mode_low][behind_cut])
      wait_longest[kind][mode_low][behind_cut] = waits;
    if (waits > bound)
      fail($sformatf("[wait_bound] %s: %s read in %s waits %0d cycles, limit %0d%s", what,
                     kind_name(kind), mode_low ? "LOW" : "FULL", waits, bound,
                     behind_cut ? " behind a cut read" : ""));
  endfunction

  function automatic void report_waits(input string what);
    $display("%s: longest wait in pclk cycles, seen against limit (- for none)", what);
    $display("  %s%s%s%s%s", pad("read", 22), pad("FULL", 10), pad("LOW", 10), pad("FULL, cut", 10),
             "LOW, cut");
    for (int k = 0; k < KIND_COUNT; k++)
      $display("  %s%s%s%s%s", pad(kind_name(k), 22), pad(wait_cell(k, 0, 0), 10),
               pad(wait_cell(k, 1, 0), 10), pad(wait_cell(k, 0, 1), 10), wait_cell(k, 1, 1));
  endfunction

  function automatic string pad(input string text, input int width);
    while (text.len() < width)
      text = {text, " "};
    return text;
  endfunction

  function automatic string wait_cell(input int kind, input int low, input int cut);
    if (wait_longest[kind][low][cut] < 0)
      return $sformatf("-/%0d", WAIT_BOUND[kind][low][cut]);
    return $sformatf("%0d/%0d", wait_longest[kind][low][cut], WAIT_BOUND[kind][low][cut]);
  endfunction

  // Data of a read of the kind after presetn. A bin read may return 0,
  // because presetn clears FREEZE and the image can be released before the
  // read is issued. With traffic stopped, counters keep the reference.
  function automatic void check_kind_data(input int kind, input logic [31:0] data,
                                          input logic [31:0] reference, input string what);
    case (kind)
      KIND_BINS:
        if (data !== 32'h0 && data !== bin_word_0)
          fail($sformatf("[debug_data] %s: bin 0 reads %08h, the held image gives %08h (or 0 once released)",
                         what, data, bin_word_0));
      KIND_EDGES:
        if (data !== edge_reference)
          fail($sformatf("[debug_data] %s: edge point 0 reads %08h, %08h before", what, data,
                         edge_reference));
      default:
        if (data !== reference)
          fail($sformatf("[counter] %s: %s reads %0d, %0d before with traffic stopped", what,
                         kind_name(kind), data, reference));
    endcase
  endfunction

  // First held image of a run
  task automatic first_hold();
    bin_word_0 = debug_word(0);
    queue_debug();
    wait_frame_start(1);
    apb_write(REG_DEBUG_CTRL, 32'h1);
    queue_debug();
    wait_status(STATUS_FROZEN, 1'b1, 2.0e6, "first hold");
  endtask

  // The list is busy while the image processor passes an image and while
  // the fitter reads it, so it is idle once every ended frame has its
  // packet. No image may be held.
  task automatic list_idle();
    wait_packets("edge list idle");
    #(1000.0);
  endtask

  // Edge frame ended by a debug frame, which stays open, and its pass over
  task automatic load_edge_list();
    bit error;
    int waits;
    queue_edge_frame();
    queue_debug();
    wait_frame_start(epoch_frames + 2);
    list_idle();
    kind_read(KIND_EDGES, 1'b0, edge_reference, error, waits);
    $display("edge point 0 reads %08h", edge_reference);
    if (error !== 1'b0 || edge_reference !== EDGE_POINT_0)
      fail($sformatf("[debug_data] edge point 0 reads %08h with pslverr %b, the edge frame gives %08h",
                     edge_reference, error, EDGE_POINT_0));
  endtask

  task automatic switch_to(input bit low);
    if (mode_low != low) begin
      set_mode(low);
      wait_switch(low, low ? "switch to LOW" : "switch to FULL");
    end
  endtask

  // ==========================================================================
  // apb_psel held through presetn
  // ==========================================================================

  localparam int RELEASE_CYCLES = 7;

  // The access on the bus as the slave sees it at rising edges of pclk with
  // presetn high
  bit          bus_open  = 1'b0;
  bit          bus_done  = 1'b0;
  int          bus_waits = 0;
  logic [31:0] bus_data;
  bit          bus_error;
  realtime     bus_end;

  always @(posedge pclk)
    if (bus_open && !bus_done && presetn === 1'b1 && apb_psel === 1'b1 && apb_penable === 1'b1) begin
      if (apb_pready === 1'b1) begin
        bus_done  = 1'b1;
        bus_data  = apb_prdata;
        bus_error = apb_pslverr;
        bus_end   = $realtime;
      end else begin
        bus_waits++;
      end
    end

  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    string       name;
  } access_t;

  typedef struct {
    logic [31:0] data;
    bit          error;
    int          waits;
    real         end_after;
  } outcome_t;

  // presetn falls 1 ns after an aligned falling edge of pclk and rises 2 ns
  // after the falling edge RELEASE_CYCLES later. With setup_before > 0 the
  // access is set up that many cycles before the release, in presetn, and
  // apb_psel and then apb_penable are held through the release. With
  // setup_before 0 it is set up in the first cycle after release. Waits
  // are the rising edges after release with the access phase open and
  // apb_pready low.
  task automatic psel_access(input access_t access, input int setup_before, output outcome_t outcome);
    realtime release_time;
    int      cycles;
    align_phase();
    #(1.0);
    presetn   = 1'b0;
    bus_open  = 1'b1;
    bus_done  = 1'b0;
    bus_waits = 0;
    repeat (RELEASE_CYCLES - setup_before) @(negedge pclk);
    if (setup_before > 0) begin
      apb_psel    <= 1'b1;
      apb_penable <= 1'b0;
      apb_pwrite  <= access.write;
      apb_paddr   <= access.address;
      apb_pwdata  <= access.write ? access.data : 32'h0;
      @(negedge pclk);
      apb_penable <= 1'b1;
      repeat (setup_before - 1) @(negedge pclk);
    end
    #(2.0);
    presetn = 1'b1;
    release_time = $realtime;
    if (access.write && access.address == REG_DEBUG_ADDR)
      debug_address = access.data;
    if (setup_before == 0) begin
      apb_psel    <= 1'b1;
      apb_penable <= 1'b0;
      apb_pwrite  <= access.write;
      apb_paddr   <= access.address;
      apb_pwdata  <= access.write ? access.data : 32'h0;
      @(negedge pclk);
      apb_penable <= 1'b1;
    end
    cycles = 0;
    while (!bus_done && cycles <= apb_wait_limit) begin
      @(negedge pclk);
      cycles++;
    end
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    bus_open = 1'b0;
    if (!bus_done)
      fail($sformatf("[psel_hold] %s: not ended %0d cycles after presetn", access.name, apb_wait_limit));
    outcome.data      = bus_data;
    outcome.error     = bus_error;
    outcome.waits     = bus_waits;
    outcome.end_after = bus_end - release_time;
  endtask

  int psel_pairs = 0;

  // The access set up in the first cycle after release, then the same one
  // held through presetn from setup_before cycles ahead. The held one ends
  // at the same edge, with one wait state more, the same data and no error.
  task automatic psel_pair(input access_t access, input int setup_before);
    outcome_t plain;
    outcome_t held;
    string    what;
    what = $sformatf("%s in %s, set up %0d cycles before release", access.name,
                     mode_low ? "LOW" : "FULL", setup_before);
    if (access.address == REG_DEBUG_DATA) begin
      open_drop_window();
      hold_next(what);
    end
    psel_access(access, 0, plain);
    #(1000.0);
    if (access.address == REG_DEBUG_DATA)
      hold_next(what);
    psel_access(access, setup_before, held);
    #(1000.0);
    drop_window = 1'b0;
    psel_pairs++;
    $display("%s: set up after release %0d wait states, ends %0.1f ns after release, %08h; held %0d wait states, %0.1f ns, %08h",
             what, plain.waits, plain.end_after, plain.data, held.waits, held.end_after, held.data);
    if (plain.error !== 1'b0 || held.error !== 1'b0)
      fail($sformatf("[psel_hold] %s: pslverr %b set up after release, %b held", what, plain.error,
                     held.error));
    if (held.waits != plain.waits + 1 || held.end_after != plain.end_after)
      fail($sformatf("[psel_hold] %s: held %0d wait states ending %0.1f ns after release, set up after release %0d ending %0.1f ns",
                     what, held.waits, held.end_after, plain.waits, plain.end_after));
    if (!access.write && held.data !== plain.data)
      fail($sformatf("[psel_hold] %s: held read gives %08h, set up after release %08h", what, held.data,
                     plain.data));
    if (access.address == REG_DEBUG_DATA && held.data !== 32'h0 && held.data !== bin_word_0)
      fail($sformatf("[debug_data] %s: bin 0 reads %08h, the held image gives %08h (or 0 once released)",
                     what, held.data, bin_word_0));
    if (access.address == REG_ID && held.data !== 32'hCAB0_0100)
      fail($sformatf("[psel_hold] %s: ID reads %08h", what, held.data));
    if (access.write)
      apb_expect(access.address, access.data, 32'hffff_ffff, {what, ", read back"});
  endtask

  task automatic test_psel_through_reset();
    access_t accesses [$];
    access_t access;
    watchdog_ns = 20.0e6;
    start_full();
    first_hold();
    apb_write(REG_DEBUG_CTRL, 32'h0);

    accesses.push_back('{1'b0, REG_DEBUG_DATA, 32'h0, "DEBUG_DATA read"});
    accesses.push_back('{1'b0, REG_SAMPLES, 32'h0, "SAMPLES read"});
    accesses.push_back('{1'b0, REG_FRAMES, 32'h0, "FRAMES read"});
    accesses.push_back('{1'b0, REG_ID, 32'h0, "ID read"});
    accesses.push_back('{1'b0, REG_STATUS, 32'h0, "STATUS read"});
    accesses.push_back('{1'b0, REG_MODE, 32'h0, "MODE read"});
    accesses.push_back('{1'b0, REG_DEBUG_ADDR, 32'h0, "DEBUG_ADDR read"});
    accesses.push_back('{1'b0, REG_COMMIT, 32'h0, "COMMIT read"});
    accesses.push_back('{1'b0, REG_HITS, 32'h0, "HITS read"});
    accesses.push_back('{1'b0, 12'h200, 32'h0, "unmapped read"});
    accesses.push_back('{1'b1, REG_IRQ_ENABLE, 32'h5, "IRQ_ENABLE write"});
    accesses.push_back('{1'b1, REG_DEBUG_ADDR, 32'h7, "DEBUG_ADDR write"});

    for (int low = 0; low < 2; low++) begin
      switch_to(low);
      foreach (accesses[i]) begin
        access = accesses[i];
        if (access.write && low)
          access.data = access.data ^ 32'hf;
        psel_pair(access, 1);
        psel_pair(access, 3);
      end
    end
    $display("psel_through_reset: %0d accesses held through presetn", psel_pairs);
    switch_to(1'b0);
    wait_status(STATUS_FROZEN, 1'b0, 2.0e6, "last release");
    finish_run("psel_through_reset");
  endtask

  // ==========================================================================
  // Reads cut by presetn, and the read after
  // ==========================================================================

  int cut_reads     = 0;
  int cut_in_flight = 0;

  // A read of the kind at the aligned phase, cut by presetn fall_after ns
  // after its setup, and the same kind read in the first cycle after release
  task automatic cut_read(input int kind, input real fall_after, input logic [31:0] reference,
                          input bit record, output int waits);
    realtime     setup;
    logic [31:0] data;
    bit          error;
    bit          completed;
    bit          in_flight;
    int          cut_waits;
    string       what;
    what = $sformatf("%s in %s cut %0.1f ns after its setup", kind_name(kind), mode_low ? "LOW" : "FULL",
                     fall_after);
    if (kind == KIND_BINS)
      hold_next(what);
    select_kind(kind);
    align_phase();
    setup = $realtime;
    cut_access(1'b0, kind_address(kind), 32'h0, setup + fall_after, completed, in_flight, cut_waits);
    release_presetn(100.0, 2.0);
    kind_read(kind, 1'b1, data, error, waits);
    cut_reads++;
    if (in_flight)
      cut_in_flight++;
    $display("%s: %s, next read %0d wait states, %08h", what, in_flight ? "in flight" : "not in flight",
             waits, data);
    if (record)
      record_wait(kind, 1'b1, waits, what);
    if (error !== 1'b0)
      fail($sformatf("[cut_read] %s: the read after presetn ends with pslverr", what));
    else
      check_kind_data(kind, data, reference, {what, ", next read"});
  endtask

  // Reads at the aligned phase, back to back, then cuts in every cycle of
  // the handshake and two after
  task automatic cut_sweep(input int kind);
    logic [31:0] data;
    logic [31:0] reference;
    bit          error;
    int          waits;
    int          longest;
    string       what;
    what = $sformatf("%s in %s", kind_name(kind), mode_low ? "LOW" : "FULL");
    if (kind == KIND_BINS) begin
      open_drop_window();
      queue_debug();
      wait_frame_start(epoch_frames + 1);
      hold_next(what);
    end
    if (kind == KIND_EDGES)
      list_idle();
    select_kind(kind);
    align_phase();
    longest = 0;
    for (int n = 0; n < 4; n++) begin
      apb_transfer(1'b0, kind_address(kind), 32'h0, 1'b1, data, error, waits);
      record_wait(kind, 1'b0, waits, what);
      if (waits > longest)
        longest = waits;
      if (error !== 1'b0)
        fail($sformatf("[cut_read] %s: read with pslverr", what));
      if (n == 0)
        reference = data;
      if (kind == KIND_BINS && data !== bin_word_0)
        fail($sformatf("[debug_data] %s: held bin 0 reads %08h, the frame gives %08h", what, data,
                       bin_word_0));
      if (kind != KIND_BINS && data !== reference)
        fail($sformatf("[cut_read] %s: back-to-back reads give %08h, then %08h", what, reference,
                       data));
    end
    $display("%s: %0d wait states at the aligned phase", what, longest);
    if (kind == KIND_BINS)
      apb_write(REG_DEBUG_CTRL, 32'h0);
    for (int j = 0; j <= longest + 2; j++)
      cut_read(kind, 10.0 + 20.0 * j, reference, 1'b1, waits);
    drop_window = 1'b0;
  endtask

  // ==========================================================================
  // Cut counter snapshot lands
  // ==========================================================================

  function automatic void counter_group(input int kind, output logic [11:0] group [$]);
    group.delete();
    if (kind == KIND_SAMPLES)
      group = '{REG_OUTSIDE, REG_AMBIENT, REG_DISCARDED};
    else
      group = '{REG_DROPPED, REG_LOST, REG_HITS, REG_SATURATED, REG_LAST_HIT_TOTAL,
                REG_FIFO_HIGH_WATER};
  endfunction

  task automatic read_group(input logic [11:0] group [$], output logic [31:0] values [$]);
    logic [31:0] data;
    values.delete();
    foreach (group[i]) begin
      apb_read(group[i], data);
      values.push_back(data);
    end
  endtask

  function automatic string describe_group(input logic [31:0] values [$]);
    string text;
    text = "";
    foreach (values[i])
      text = {text, $sformatf(" %0d", values[i])};
    return text;
  endfunction

  // The registers behind the cut snapshot, read without a new snapshot once
  // it has landed, must equal a new snapshot taken with traffic stopped,
  // and differ from the one that stood before
  task automatic compare_landed(input int kind, input logic [11:0] group [$],
                                input logic [31:0] standing [$], input logic [31:0] landed [$],
                                input string what);
    logic [31:0] data;
    logic [31:0] final_values [$];
    bit          changed;
    apb_read(kind_address(kind), data);
    read_group(group, final_values);
    $display("%s: standing%s, landed%s, new snapshot%s", what, describe_group(standing),
             describe_group(landed), describe_group(final_values));
    changed = 1'b0;
    foreach (group[i]) begin
      if (landed[i] !== final_values[i])
        fail($sformatf("[snapshot_land] %s: register %03h reads %0d after the cut snapshot landed, %0d in a new snapshot with traffic stopped",
                       what, group[i], landed[i], final_values[i]));
      if (standing[i] !== final_values[i])
        changed = 1'b1;
    end
    if (!changed)
      fail($sformatf("[bench] %s: no counter behind %s changed after the standing snapshot", what,
                     kind_name(kind)));
  endtask

  // Standing snapshot with traffic running, traffic stopped, then the next
  // snapshot cut in flight by presetn
  task automatic land_trial(input int kind);
    logic [11:0] group [$];
    logic [31:0] standing [$];
    logic [31:0] landed [$];
    logic [31:0] data;
    realtime     setup;
    bit          completed;
    bit          in_flight;
    int          waits;
    string       what;
    what = $sformatf("%s snapshot cut in %s", kind_name(kind), mode_low ? "LOW" : "FULL");
    counter_group(kind, group);
    traffic_on = 1'b1;
    wait_frame_start(epoch_frames + 1);
    apb_read(kind_address(kind), data);
    read_group(group, standing);
    wait_frame_start(epoch_frames + 1);
    stop_traffic();
    wait_sent();
    #(5000.0);

    align_phase();
    setup = $realtime;
    cut_access(1'b0, kind_address(kind), 32'h0, setup + 30.0, completed, in_flight, waits);
    release_presetn(100.0, 2.0);
    if (!in_flight)
      fail($sformatf("[bench] %s: the read was not in flight at presetn", what));
    #(20.0 * WAIT_BOUND[kind][mode_low][0]);
    read_group(group, landed);
    compare_landed(kind, group, standing, landed, what);
  endtask

  // clk_smp stopped with a cut SAMPLES snapshot outstanding. FRAMES answers
  // meanwhile, the registers behind SAMPLES keep the standing snapshot, and
  // once clk_smp runs again the cut one lands and SAMPLES reads as usual.
  task automatic smp_stop_trial();
    logic [11:0] group [$];
    logic [31:0] standing [$];
    logic [31:0] stopped [$];
    logic [31:0] landed [$];
    logic [31:0] data;
    realtime     setup;
    bit          error;
    bit          completed;
    bit          in_flight;
    int          waits;
    string       what;
    what = "SAMPLES snapshot cut with clk_smp stopped";
    counter_group(KIND_SAMPLES, group);
    traffic_on = 1'b1;
    wait_frame_start(epoch_frames + 1);
    apb_read(REG_SAMPLES, data);
    read_group(group, standing);
    wait_frame_start(epoch_frames + 1);
    stop_traffic();
    wait_sent();
    #(5000.0);

    @(negedge clk_smp);
    smp_running = 1'b0;
    @(negedge pclk);
    setup = $realtime;
    cut_access(1'b0, REG_SAMPLES, 32'h0, setup + 30.0, completed, in_flight, waits);
    release_presetn(100.0, 2.0);
    if (!in_flight)
      fail($sformatf("[bench] %s: the read was not in flight at presetn", what));
    kind_read(KIND_FRAMES, 1'b1, data, error, waits);
    record_wait(KIND_FRAMES, 1'b0, waits, {what, ", FRAMES"});
    if (error !== 1'b0)
      fail($sformatf("[cut_read] %s: FRAMES read ends with pslverr", what));
    read_group(group, stopped);
    foreach (group[i])
      if (stopped[i] !== standing[i])
        fail($sformatf("[snapshot_land] %s: register %03h reads %0d with clk_smp stopped, %0d before",
                       what, group[i], stopped[i], standing[i]));
    #(2000.0);
    start_smp(what);
    #(20.0 * WAIT_BOUND[KIND_SAMPLES][mode_low][0]);
    read_group(group, landed);
    kind_read(KIND_SAMPLES, 1'b0, data, error, waits);
    record_wait(KIND_SAMPLES, 1'b0, waits, {what, ", SAMPLES after the restart"});
    if (error !== 1'b0)
      fail($sformatf("[cut_read] %s: SAMPLES read after the restart ends with pslverr", what));
    compare_landed(KIND_SAMPLES, group, standing, landed, what);
  endtask

  // ==========================================================================
  // Edge-list read on a busy list after a cut one
  // ==========================================================================

  int edge_busy_trials = 0;
  int edge_busy_met    = 0;

  // Traffic runs. Edge-list reads cut by presetn every 3 us through two
  // frames, each followed by an edge-list read, which waits while the image
  // processor or the fitter holds the list. Waits beyond the limit of a
  // read behind a cut one show a busy list.
  task automatic edge_busy_sweep();
    realtime     frame_time;
    realtime     setup;
    logic [31:0] data;
    bit          error;
    bit          completed;
    bit          in_flight;
    int          waits;
    string       what;
    list_idle();
    traffic_on = 1'b1;
    repeat (2) begin
      wait_frame_start(epoch_frames + 1);
      frame_time = $realtime;
      while ($realtime < frame_time + (mode_low ? 380.0e3 : 95.0e3)) begin
        what = $sformatf("edge-list read cut %0.1f us after a frame start in %s",
                         ($realtime - frame_time) / 1000.0, mode_low ? "LOW" : "FULL");
        select_kind(KIND_EDGES);
        @(negedge pclk);
        setup = $realtime;
        cut_access(1'b0, REG_DEBUG_DATA, 32'h0, setup + 30.0, completed, in_flight, waits);
        release_presetn(100.0, 2.0);
        kind_read(KIND_EDGES, 1'b1, data, error, waits);
        edge_busy_trials++;
        if (waits > WAIT_BOUND[KIND_EDGES][mode_low][1]) begin
          edge_busy_met++;
          $display("%s: next read %0d wait states", what, waits);
        end
        if (error !== 1'b0)
          fail($sformatf("[cut_read] %s: the read after presetn ends with pslverr", what));
        else
          check_kind_data(KIND_EDGES, data, 32'h0, what);
        #(3000.0);
      end
    end
    stop_traffic();
  endtask

  task automatic test_request_cuts();
    watchdog_ns = 40.0e6;
    apb_wait_limit = 20000;
    start_full();
    first_hold();
    apb_write(REG_DEBUG_CTRL, 32'h0);
    wait_status(STATUS_FROZEN, 1'b0, 2.0e6, "release of the first hold");
    load_edge_list();

    // Traffic: busy list, snapshots that land, clk_smp stopped
    edge_busy_sweep();
    land_trial(KIND_SAMPLES);
    land_trial(KIND_FRAMES);
    smp_stop_trial();
    switch_to(1'b1);
    land_trial(KIND_FRAMES);
    switch_to(1'b0);

    // Traffic stopped: every kind cut in every cycle of its handshake
    for (int low = 0; low < 2; low++) begin
      switch_to(low);
      for (int kind = 0; kind < KIND_COUNT; kind++)
        cut_sweep(kind);
    end
    switch_to(1'b0);
    $display("request_cuts: %0d reads cut, %0d in flight at presetn; %0d edge-list reads after a cut one, %0d on a busy list",
             cut_reads, cut_in_flight, edge_busy_trials, edge_busy_met);
    report_waits("request_cuts");
    if (cut_in_flight == 0)
      fail("[bench] no presetn met a read in flight");
    if (edge_busy_met == 0)
      fail("[bench] no edge-list read after a cut one met a busy list");
    wait_status(STATUS_FROZEN, 1'b0, 2.0e6, "last release");
    traffic_on = 1'b1;
    wait_frame_start(epoch_frames + 2);
    stop_traffic();
    finish_run("request_cuts");
  endtask

  // ==========================================================================
  // rst_n and a second presetn against a cut read
  // ==========================================================================

  // A SAMPLES read waits on a stopped clk_smp, the other kinds are run in
  // LOW, so that the cut request is still in flight when rst_n falls
  task automatic cut_for_reset(input int kind, input string what);
    realtime setup;
    bit      completed;
    bit      in_flight;
    int      waits;
    if (kind == KIND_SAMPLES) begin
      @(negedge clk_smp);
      smp_running = 1'b0;
    end
    select_kind(kind);
    @(negedge pclk);
    setup = $realtime;
    cut_access(1'b0, kind_address(kind), 32'h0, setup + 30.0, completed, in_flight, waits);
    release_presetn(100.0, 2.0);
    if (!in_flight)
      fail($sformatf("[bench] %s: the read was not in flight at presetn", what));
  endtask

  // rst_n released, clk_smp running, the mode back, and a read of the
  // kind, which must not wait on the cancelled request
  task automatic read_after_reset(input int kind, input bit low, input string what);
    logic [31:0] data;
    bit          error;
    int          waits;
    #(150.0);
    if (!smp_running)
      start_smp(what);
    #(100.0);
    block_reset_rise(what);
    switch_to(low);
    kind_read(kind, 1'b0, data, error, waits);
    record_wait(kind, 1'b0, waits, {what, ", read after rst_n"});
    $display("%s: read after rst_n %0d wait states, %08h", what, waits, data);
    if (error !== 1'b0)
      fail($sformatf("[reset_read] %s: the read after rst_n ends with pslverr", what));
    if (kind != KIND_EDGES && data !== 32'h0)
      fail($sformatf("[reset_read] %s: %s reads %08h after rst_n with no image held and no traffic",
                     what, kind_name(kind), data));
  endtask

  // rst_n while the cut request is in flight, and a read while CORE_READY
  // is low
  task automatic reset_in_flight(input int kind);
    logic [31:0] data;
    bit          error;
    int          waits;
    bit          low;
    string       what;
    low  = mode_low;
    what = $sformatf("rst_n while a cut %s read is in flight (%s)", kind_name(kind), low ? "LOW" : "FULL");
    cut_for_reset(kind, what);
    block_reset_fall(what);
    #(100.0);
    kind_read(kind, 1'b0, data, error, waits);
    $display("%s: read with CORE_READY low gives %08h, pslverr %b, %0d wait states", what, data, error,
             waits);
    if (error !== 1'b1 || data !== 32'h0 || waits != 0)
      fail($sformatf("[reset_read] %s: read with CORE_READY low gives %08h with pslverr %b after %0d wait states, expected 0 with pslverr at once",
                     what, data, error, waits));
    read_after_reset(kind, low, what);
  endtask

  // A read in the first cycle after presetn waits behind the cut one, and
  // rst_n falls while it waits. It must end with pslverr and data 0 at one
  // of the first six rising edges of pclk after rst_n falls: two for
  // CORE_READY to be seen low, three wait states and the last edge.
  task automatic ready_falls_behind_cut(input int kind);
    logic [31:0] data;
    bit          error;
    int          waits;
    bit          low;
    realtime     fall_time;
    realtime     end_time;
    int          edges;
    process      trigger;
    string       what;
    low  = mode_low;
    what = $sformatf("CORE_READY falls while a %s read waits behind a cut one (%s)", kind_name(kind),
                     low ? "LOW" : "FULL");
    fall_time = 1.0e15;
    cut_for_reset(kind, what);
    fork
      begin
        trigger = process::self();
        wait (apb_penable === 1'b1 && apb_paddr === kind_address(kind));
        #(30.0);
        block_reset_fall(what);
        fall_time = $realtime;
      end
    join_none
    kind_read(kind, 1'b1, data, error, waits);
    end_time = $realtime - 10.0;
    if (trigger.status() != process::FINISHED)
      trigger.kill();
    edges = int'((end_time - fall_time) / 20.0 + 0.999);
    $display("%s: ends %0.1f ns after rst_n fell, %0d wait states, %08h, pslverr %b", what,
             end_time - fall_time, waits, data, error);
    if (end_time < fall_time)
      fail($sformatf("[bench] %s: the read ended before rst_n fell", what));
    else if (error !== 1'b1 || data !== 32'h0 || edges > 6)
      fail($sformatf("[reset_read] %s: read gives %08h with pslverr %b at rising edge %0d after rst_n fell, expected 0 with pslverr by edge 6",
                     what, data, error, edges));
    wait (rst_n === 1'b0);
    read_after_reset(kind, low, what);
  endtask

  // The read behind a cut one is cut by a second presetn, and the kind is
  // read again in the first cycle after it
  task automatic second_presetn(input int kind);
    logic [31:0] data;
    logic [31:0] reference;
    logic [31:0] unused;
    realtime     setup;
    bit          error;
    bit          completed;
    bit          in_flight;
    int          waits;
    string       what;
    what = $sformatf("second presetn while a %s read waits behind a cut one (%s)", kind_name(kind),
                     mode_low ? "LOW" : "FULL");
    if (kind == KIND_BINS) begin
      open_drop_window();
      hold_next(what);
    end
    if (kind == KIND_EDGES)
      list_idle();
    if (kind == KIND_FRAMES || kind == KIND_SAMPLES)
      apb_read(kind_address(kind), reference);
    select_kind(kind);
    align_phase();
    setup = $realtime;
    cut_access(1'b0, kind_address(kind), 32'h0, setup + 30.0, completed, in_flight, waits);
    release_presetn(100.0, 2.0);
    if (kind == KIND_EDGES)
      apb_transfer(1'b1, REG_DEBUG_ADDR, EDGE_SPACE, 1'b1, unused, error, waits);
    setup = $realtime;
    cut_access(1'b0, kind_address(kind), 32'h0, setup + 50.0, completed, in_flight, waits);
    if (!in_flight)
      fail($sformatf("[bench] %s: the second read was not waiting at presetn", what));
    release_presetn(100.0, 2.0);
    kind_read(kind, 1'b1, data, error, waits);
    record_wait(kind, 1'b1, waits, what);
    $display("%s: next read %0d wait states, %08h", what, waits, data);
    if (error !== 1'b0)
      fail($sformatf("[cut_read] %s: the read after the second presetn ends with pslverr", what));
    else
      check_kind_data(kind, data, reference, what);
    drop_window = 1'b0;
  endtask

  task automatic test_request_resets();
    int order [3];
    watchdog_ns = 30.0e6;
    apb_wait_limit = 20000;
    start_full();
    first_hold();
    apb_write(REG_DEBUG_CTRL, 32'h0);
    wait_status(STATUS_FROZEN, 1'b0, 2.0e6, "release of the first hold");
    load_edge_list();

    // Second presetn, every kind in each mode
    for (int low = 0; low < 2; low++) begin
      switch_to(low);
      for (int kind = 0; kind < KIND_COUNT; kind++)
        second_presetn(kind);
    end

    // rst_n: SAMPLES on a stopped clk_smp in FULL, the others in LOW
    switch_to(1'b0);
    reset_in_flight(KIND_SAMPLES);
    ready_falls_behind_cut(KIND_SAMPLES);
    order = '{KIND_BINS, KIND_EDGES, KIND_FRAMES};
    foreach (order[i]) begin
      switch_to(1'b1);
      reset_in_flight(order[i]);
      switch_to(1'b1);
      ready_falls_behind_cut(order[i]);
    end
    switch_to(1'b0);
    report_waits("request_resets");
    traffic_on = 1'b1;
    wait_frame_start(2);
    stop_traffic();
    finish_run("request_resets");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    wait (settings_done);
    u_core_pulse.set_sources(clk_hi_period * 500.0, 15625.0);
    $display("run %s, seed %0d, clk_hi %0.4f ns, clk_lo phase %0.3f ns", test_name, seed,
             clk_hi_period, clk_lo_phase);
`ifdef GATE_LEVEL
    $display("netlist: the load enable check of the snapshots is left out");
`endif
    case (test_name)
      "debug_cut":        test_debug_cut();
      "snapshot_cut":     test_snapshot_cut();
      "status_switching": test_status_switching();
      "status_frozen":    test_status_frozen();
      "commit_wait":      test_commit_wait();
      "commit_cut_rst":   test_commit_cut_rst();
      "smp_stop":         test_smp_stop();
      "freeze_switch":    test_freeze_switch();
      "psel_through_reset": test_psel_through_reset();
      "request_cuts":     test_request_cuts();
      "request_resets":   test_request_resets();
      default:            fail($sformatf("[bench] unknown run %s", test_name));
    endcase
    $display("run %s: %0d packets, shortest clk_core phases %0d ps high, %0d ps low", test_name,
             packets_received, u_core_pulse.shortest_high_ps, u_core_pulse.shortest_low_ps);
    if (packets_received == 0)
      fail("[bench] no packet received");
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed", failures);
    $finish;
  end

endmodule
