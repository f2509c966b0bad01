// ============================================================================
// cabourg_frames_tb.sv   Frame, set and switch runs checked at the ports
// ============================================================================

`timescale 1ns/1ps

module cabourg_frames_tb;

  import cabourg_tb_pkg::*;

  localparam int FRAME_LIMIT = 64;

  // Calibration sets
  localparam int SET_RESET = 0;
  localparam int SET_BASE  = 1;
  localparam int SET_A     = 2;
  localparam int SET_B     = 3;
  localparam int SET_COUNT = 4;

  // Set a packet showed, besides the sets above
  localparam int USED_NONE    = -1;
  localparam int USED_NEITHER = -2;
  localparam int USED_EITHER  = -3;

  // Levels of one channel, equal on all four
  localparam int LEVEL_PLAIN = 1000;
  localparam int LEVEL_PUPIL = 300;
  localparam int LEVEL_IRIS  = 1000;
  localparam int LEVEL_GLINT = 2000;
  localparam int LEVEL_DIM   = 100;

  localparam real SMP_PERIOD = 25.0;
  localparam real LO_PERIOD  = 31.25;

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

  string test_name     = "start_on_full_fifo";
  int    seed          = 1;
  int    reversals     = 40;
  int    write_gap     = 0;
  int    resets        = 50;
  real   clk_hi_period = 7.8125;
  real   clk_lo_phase  = 0.0;
  bit    settings_done = 1'b0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("reversals=%d", reversals));
    void'($value$plusargs("write_gap=%d", write_gap));
    void'($value$plusargs("resets=%d", resets));
    void'($urandom(seed));
    clk_lo_phase  = real'($urandom_range(0, 31249)) / 1000.0;
    settings_done = 1'b1;
  end

  // ==========================================================================
  // Check record
  // ==========================================================================

  int tag_count [string];

  function automatic void miss(input string tag, input string text);
    if (tag_count.exists(tag))
      tag_count[tag]++;
    else
      tag_count[tag] = 1;
    fail($sformatf("[%s] %s", tag, text));
  endfunction

  // The pulse monitor reports without a tag
  function automatic string failed_tags();
    string tags;
    int    counted;
    tags    = "";
    counted = 0;
    foreach (tag_count[tag]) begin
      tags     = {tags, " [", tag, "]"};
      counted += tag_count[tag];
    end
    if (failures > counted)
      tags = {tags, " [clock_pulse]"};
    return tags;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Edges sit on an absolute grid, so rounding to 1 ps never accumulates.
  // clk_hi stops low and restarts on its own grid. hi_offset shifts that
  // grid and may change only while clk_hi is stopped, at least half a period
  // before it restarts, so that no edge of the old grid is left pending.
  bit  hi_running = 1'b1;
  real hi_offset  = 0.0;

  initial begin
    longint edge_number;
    wait (settings_done);
    edge_number = 0;
    forever begin
      edge_number++;
      while (hi_offset + edge_number * clk_hi_period / 2.0 < $realtime)
        edge_number++;
      #(hi_offset + edge_number * clk_hi_period / 2.0 - $realtime);
      if (hi_running || clk_hi)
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
      #(clk_lo_phase + edge_number * LO_PERIOD / 2.0 - $realtime);
      clk_lo = ~clk_lo;
    end
  end

  initial begin
    wait (settings_done);
    forever #(SMP_PERIOD / 2.0) clk_smp = ~clk_smp;
  end

  initial begin
    wait (settings_done);
    #3.0;
    forever #10.0 pclk = ~pclk;
  end

  function automatic longint now_ps();
    return longint'($realtime * 1000.0 + 0.5);
  endfunction

  // clk_lo, clk_smp and pclk repeat their phase every 500 ns
  longint phase_base_ps = -1;

  task automatic align_phase();
    @(negedge pclk);
    if (phase_base_ps < 0)
      phase_base_ps = now_ps();
    while ((now_ps() - phase_base_ps) % 500000 != 0)
      @(negedge pclk);
  endtask

  // Core cycles in FULL as clk_smp cycles
  function automatic int smp_cycles(input longint core_cycles);
    return int'($ceil(real'(core_cycles) * clk_hi_period / SMP_PERIOD));
  endfunction

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  real watchdog_ns = 10.0e6;

  initial begin
    wait (settings_done);
    #(watchdog_ns);
    miss("watchdog", $sformatf("run %s still going at %0t", test_name, $realtime));
    $display("RESULT %s FAIL%s", test_name, failed_tags());
    $finish;
  end

  // ==========================================================================
  // Core clock
  // ==========================================================================

  bit      pulse_check_on = 1'b0;
  longint  core_edges     = 0;
  realtime last_core_rise = 0.0;
  longint  hi_pulses      = 0;
  longint  lo_pulses      = 0;

  clock_pulse_monitor u_core_pulse (
    .clock  (clk_core),
    .enable (pulse_check_on)
  );

  always @(posedge clk_core) begin
    core_edges++;
    last_core_rise = $realtime;
  end

  // Pulses told apart by their high phase, each a whole pulse of its source
  always @(negedge clk_core) begin
    real width;
    width = $realtime - last_core_rise;
    if (width > LO_PERIOD / 2.0 - 0.01 && width < LO_PERIOD / 2.0 + 0.01)
      lo_pulses++;
    else if (width > clk_hi_period / 2.0 - 0.01 && width < clk_hi_period / 2.0 + 0.01)
      hi_pulses++;
  end

  task automatic core_cycles(input longint cycles);
    longint target;
    target = core_edges + cycles;
    wait (core_edges >= target);
  endtask

  // ==========================================================================
  // APB master
  // ==========================================================================

  int apb_wait_limit = 4000;

  // Signals change on the falling edge of pclk and are read there. With
  // immediate set, the setup phase starts at once, right behind the access
  // before, so two accesses end 40 ns apart.
  task automatic apb_transfer(input bit write, input logic [11:0] address,
                              input logic [31:0] write_data, input bit immediate,
                              output logic [31:0] read_data, output int waits);
    if (!immediate)
      @(negedge pclk);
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
        miss("apb", $sformatf("%s of %03h at %0t waits more than %0d cycles",
                              write ? "write" : "read", address, $realtime, apb_wait_limit));
        break;
      end
      @(negedge pclk);
    end
    read_data = apb_prdata;
    if (apb_pslverr !== 1'b0)
      miss("apb", $sformatf("%s of %03h at %0t ends with pslverr", write ? "write" : "read",
                            address, $realtime));
    if (!waiting_access(write, address) && waits != 0)
      miss("apb", $sformatf("%s of %03h at %0t took %0d wait states, expected none",
                            write ? "write" : "read", address, $realtime, waits));
    @(negedge pclk);
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    int          waits;
    apb_transfer(1'b1, address, data, 1'b0, unused, waits);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    int waits;
    apb_transfer(1'b0, address, 32'h0, 1'b0, data, waits);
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
        miss("status", $sformatf("%s: STATUS bit %0d not %0b after %0.0f ns (STATUS %08h)", what,
                                 bit_index, value, timeout_ns, status));
        break;
      end
      #(300.0);
    end
  endtask

  // ==========================================================================
  // Calibration sets
  // ==========================================================================

  calibration_t set_of [SET_COUNT];

  // One angle step per bin in every set but the reset one. A and B differ in
  // their thresholds and FIT_REJECT.
  function automatic void define_sets();
    set_of[SET_RESET] = reset_calibration();
    set_of[SET_BASE]  = reset_calibration();
    set_of[SET_BASE].x_shift = 8;
    set_of[SET_BASE].y_shift = 8;
    set_of[SET_A] = set_of[SET_BASE];
    set_of[SET_A].glint_threshold = 'h500;
    set_of[SET_A].pupil_threshold = 'h300;
    set_of[SET_A].fit_reject      = 'hFFFFFF;
    set_of[SET_B] = set_of[SET_BASE];
    set_of[SET_B].glint_threshold = 'hE00;
    set_of[SET_B].pupil_threshold = 'h700;
    set_of[SET_B].fit_reject      = 'h1000;
  endfunction

  function automatic string set_name(input int index);
    case (index)
      SET_RESET: return "reset";
      SET_BASE:  return "base";
      SET_A:     return "A";
      SET_B:     return "B";
      default:   return "unknown";
    endcase
  endfunction

  function automatic bit same_mapping(input calibration_t a, input calibration_t b);
    return a.x_offset == b.x_offset && a.x_scale == b.x_scale && a.x_shift == b.x_shift &&
           a.y_offset == b.y_offset && a.y_scale == b.y_scale && a.y_shift == b.y_shift;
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

  // A frame starting on clk_smp edge e uses the old set while e is not after
  // the COMMIT's setup. From the fourth edge after its end it takes the new
  // set, or keeps the set of the frame before while earlier frame tokens are
  // still ahead of it. The runs never start a frame in between.
  int      committed       = SET_RESET;
  int      previous_set    = SET_RESET;
  int      commit_frames   = 0;
  longint  smp_edges       = 0;
  longint  smp_edges_rise  = 0;
  longint  commit_begin    = -1;
  longint  commit_end      = -1;
  realtime commit_end_time = 0.0;

  always @(posedge pclk)
    smp_edges_rise = smp_edges;

  task automatic commit_set(input int index);
    logic [31:0] unused;
    int          waits;
    @(negedge pclk);
    previous_set  = committed;
    committed     = index;
    commit_frames = frame_starts;
    commit_begin  = smp_edges;
    commit_end    = -1;
    apb_transfer(1'b1, REG_COMMIT, 32'h1, 1'b1, unused, waits);
    commit_end      = smp_edges_rise;
    commit_end_time = $realtime - 10.0;
    $display("COMMIT of set %s ends at %0t after %0d wait states", set_name(index),
             commit_end_time, waits);
  endtask

  // Returns the set of a frame starting on the edge, and in kept the set it
  // may keep instead (-1 if none)
  function automatic int set_at(input longint edge_number, output int kept);
    kept = -1;
    if (commit_begin < 0 || edge_number <= commit_begin)
      return commit_begin < 0 ? committed : previous_set;
    if (commit_end >= 0 && edge_number - commit_end >= 4) begin
      if (commit_frames > 0 && previous_set != committed)
        kept = previous_set;
      return committed;
    end
    miss("bench", $sformatf("frame start on clk_smp edge %0d may use set %s or %s", edge_number,
                            set_name(previous_set), set_name(committed)));
    return committed;
  endfunction

  // ==========================================================================
  // Frames as sent
  // ==========================================================================

  typedef struct {
    bit          start;
    bit          ambient;
    logic [71:0] data;
    int          idle;
  } entry_t;

  int          frame_starts  = 0;
  longint      samples_sent  = 0;
  longint      ambient_sent  = 0;
  longint      outside_sent  = 0;
  logic [47:0] ambient_level = '0;
  bit          block_ready   = 1'b0;
  int          frame_set     [FRAME_LIMIT];
  int          frame_kept    [FRAME_LIMIT];
  int          frame_used    [FRAME_LIMIT];
  bit          set_required  [FRAME_LIMIT];
  int          frame_hits    [FRAME_LIMIT];
  frame_image  frame_picture [FRAME_LIMIT];
  bit          drop_allowed  [FRAME_LIMIT];
  bit          drop_required [FRAME_LIMIT];

  function automatic int open_frame();
    return frame_starts - 1;
  endfunction

  function automatic bit frame_ended(input int r);
    return r < frame_starts - 1;
  endfunction

  function automatic void sample_taken(input entry_t entry);
    int r;
    int bin;
    if (!block_ready) begin
      miss("bench", "a sample was sent before CORE_READY");
      return;
    end
    samples_sent++;
    if (entry.start) begin
      if (frame_starts >= FRAME_LIMIT) begin
        miss("bench", "more frames than the bench holds");
        return;
      end
      r = frame_starts;
      frame_starts++;
      frame_set[r]     = set_at(smp_edges, frame_kept[r]);
      frame_used[r]    = USED_NONE;
      frame_hits[r]    = 0;
      frame_picture[r] = new();
      if (set_required[r])
        frame_kept[r] = -1;
      if (frame_kept[r] >= 0 && !same_mapping(set_of[frame_set[r]], set_of[frame_kept[r]]))
        miss("bench", $sformatf("frame %0d may use set %s or %s, which map differently", r,
                                set_name(frame_kept[r]), set_name(frame_set[r])));
      $display("frame %0d starts at %0t with set %s%s", r, $realtime,
               frame_kept[r] >= 0 ? {set_name(frame_kept[r]), " or "} : "",
               set_name(frame_set[r]));
    end
    if (frame_starts == 0) begin
      miss("bench", "a sample was sent before the first frame start");
      return;
    end
    r = open_frame();
    if (entry.ambient) begin
      ambient_sent++;
      ambient_level = entry.data[47:0];
      return;
    end
    bin = map_bin(entry.data, set_of[frame_set[r]]);
    if (bin < 0) begin
      outside_sent++;
      return;
    end
    frame_hits[r]++;
    frame_picture[r].add(bin, sample_intensity(entry.data, ambient_level));
  endfunction

  // ==========================================================================
  // Sample source
  // ==========================================================================

  entry_t send_queue [$];
  int     idle_left = 0;
  entry_t presented;

  always @(posedge clk_smp) begin
    entry_t entry;
    smp_edges++;
    if (smp_valid)
      sample_taken(presented);
    smp_valid       <= 1'b0;
    smp_frame_start <= 1'b0;
    smp_ir_phase    <= 1'b0;
    if (idle_left > 0) begin
      idle_left--;
    end else if (send_queue.size() > 0) begin
      entry = send_queue.pop_front();
      if (entry.idle > 0) begin
        idle_left = entry.idle - 1;
      end else begin
        smp_valid       <= 1'b1;
        smp_frame_start <= entry.start;
        smp_ir_phase    <= entry.ambient;
        smp_data        <= entry.data;
        presented        = entry;
      end
    end
  end

  // Same level on all four channels, so the intensity is the level while
  // the ambient levels are 0
  function automatic void queue_sample(input bit start, input bit ambient, input int x, input int y,
                                       input int level);
    entry_t entry;
    entry.start   = start;
    entry.ambient = ambient;
    entry.idle    = 0;
    entry.data    = '0;
    entry.data[71:60] = y[11:0];
    entry.data[59:48] = x[11:0];
    for (int i = 0; i < 4; i++)
      entry.data[i*12 +: 12] = level[11:0];
    send_queue.push_back(entry);
  endfunction

  function automatic void queue_idle(input int cycles);
    entry_t entry;
    if (cycles <= 0)
      return;
    entry.start   = 1'b0;
    entry.ambient = 1'b0;
    entry.data    = '0;
    entry.idle    = cycles;
    send_queue.push_back(entry);
  endfunction

  // IR-off frame start with all channels 0, which keeps the ambient levels 0
  function automatic void queue_dark_start();
    queue_sample(1'b1, 1'b1, 0, 0, 0);
  endfunction

  // IR-on samples on consecutive cycles, one per bin, column by column, so
  // x never falls and the IR gate stays low
  function automatic void queue_block(input int count, input int x0, input int y0, input int rows,
                                      input int level);
    for (int k = 0; k < count; k++)
      queue_sample(1'b0, 1'b0, x0 + k / rows, y0 + k % rows, level);
  endfunction

  // Pupil image: a disc of radius 17 bins below both pupil thresholds in a
  // ring out to 20 bins between them, centred on bin (48, 32). Returns -1
  // outside the ring.
  function automatic int pupil_level(input int x, input int y);
    int radius_squared;
    radius_squared = (x - 48) * (x - 48) + (y - 32) * (y - 32);
    if (radius_squared <= 289)
      return LEVEL_PUPIL;
    if (radius_squared <= 400)
      return LEVEL_IRIS;
    return -1;
  endfunction

  function automatic int pupil_samples();
    int count;
    count = 0;
    for (int x = 28; x <= 68; x++)
      for (int y = 12; y <= 52; y++)
        if (pupil_level(x, y) >= 0)
          count++;
    return count;
  endfunction

  function automatic void queue_pupil();
    for (int x = 28; x <= 68; x++)
      for (int y = 12; y <= 52; y++)
        if (pupil_level(x, y) >= 0)
          queue_sample(1'b0, 1'b0, x, y, pupil_level(x, y));
  endfunction

  // Short frame: three IR-on samples, a bright one on an isolated bin between
  // two dim ones
  function automatic void queue_glint_frame();
    queue_dark_start();
    queue_sample(1'b0, 1'b0, 10, 10, LEVEL_DIM);
    queue_sample(1'b0, 1'b0, 40, 30, LEVEL_GLINT);
    queue_sample(1'b0, 1'b0, 70, 50, LEVEL_DIM);
  endfunction

  task automatic wait_sent();
    wait (send_queue.size() == 0 && idle_left == 0);
    repeat (2) @(posedge clk_smp);
  endtask

  task automatic wait_frame_start(input int frames);
    wait (frame_starts >= frames);
  endtask

  // ==========================================================================
  // Gaze receiver
  // ==========================================================================

  typedef struct {
    logic [255:0] beats;
    realtime      time_received;
  } packet_t;

  bit      receiver_on = 1'b0;
  int      beat_index  = 0;
  logic [255:0] beat_buffer;
  packet_t packets [$];

  // gz_ready is high but while a run stalls the port. A beat shown with
  // gz_ready high is taken on the next edge. A beat shown with gz_ready low
  // waits, and must still be shown, unchanged, at the next falling edge.
  bit          stall         = 1'b0;
  bit          beat_waiting  = 1'b0;
  logic [63:0] waiting_data;
  logic        waiting_last;
  longint      wait_cycles   = 0;
  int          beat_misses   = 0;

  always @(negedge clk_core) begin
    packet_t packet;
    if (rst_n !== 1'b1 || !receiver_on) begin
      beat_index   = 0;
      gz_ready     = 1'b0;
      beat_waiting = 1'b0;
    end else begin
      if (beat_waiting && (gz_valid !== 1'b1 || gz_data !== waiting_data ||
                           gz_last !== waiting_last)) begin
        beat_misses++;
        if (beat_misses <= 10)
          miss("beat", $sformatf("beat %0d changed while it waited at %0t: gz_valid %b gz_last %b gz_data %016h, shown with gz_last %b gz_data %016h",
                                 beat_index, $realtime, gz_valid, gz_last, gz_data, waiting_last,
                                 waiting_data));
      end
      gz_ready     = !stall;
      beat_waiting = gz_valid === 1'b1 && !gz_ready;
      waiting_data = gz_data;
      waiting_last = gz_last;
      if (beat_waiting)
        wait_cycles++;
      if (gz_valid === 1'b1 && gz_ready) begin
        if (gz_last !== (beat_index == 3))
          miss("packet", $sformatf("gz_last is %b on beat %0d at %0t", gz_last, beat_index,
                                   $realtime));
        beat_buffer[beat_index*64 +: 64] = gz_data;
        beat_index++;
        if (beat_index == 4) begin
          beat_index           = 0;
          packet.beats         = beat_buffer;
          packet.time_received = $realtime;
          packets.push_back(packet);
          $display("packet at %0t: %s", $realtime, describe_packet(beat_buffer));
        end
      end
    end
  end

  function automatic int packets_of(input int r);
    int found;
    found = 0;
    foreach (packets[i])
      if (field_frame(packets[i].beats[63:0]) == r)
        found++;
    return found;
  endfunction

  // Frames whose packet a run must lose to back-pressure, and the lost field
  // that each frame's packet must carry
  bit packet_lost   [FRAME_LIMIT];
  int lost_expected [FRAME_LIMIT];

  function automatic int packets_missing();
    int missing;
    missing = 0;
    for (int r = 0; r < frame_starts - 1; r++)
      if (packets_of(r) == 0 && !packet_lost[r])
        missing++;
    return missing;
  endfunction

  function automatic int packets_to_lose();
    int count;
    count = 0;
    for (int r = 0; r < FRAME_LIMIT; r++)
      if (packet_lost[r])
        count++;
    return count;
  endfunction

  task automatic wait_packets();
    longint limit;
    limit = core_edges + 120000;
    while (packets_missing() > 0 && core_edges < limit)
      core_cycles(64);
    core_cycles(2000);
  endtask

  // ==========================================================================
  // Packet checks
  // ==========================================================================

  bit check_contents = 1'b0;

  // Every ended frame has exactly one packet, the open frame none, but for
  // the frames whose packet a run must lose, which have none. DROPPED only
  // where the run allows it, and where it requires it. An unflagged frame
  // was binned whole. The lost field is 0 but where a run expects a count.
  function automatic void check_packets();
    logic [63:0]  header;
    logic [7:0]   flags;
    int           r;
    int           count;
    for (r = 0; r < frame_starts - 1; r++) begin
      count = packets_of(r);
      if (packet_lost[r]) begin
        if (count != 0)
          miss("packet_count", $sformatf("frame %0d has %0d packets, expected it lost to back-pressure",
                                         r, count));
        continue;
      end
      if (count != 1)
        miss("packet_count", $sformatf("frame %0d has %0d packets, expected one (%0d frame starts sent)",
                                       r, count, frame_starts));
      if (count == 0 && drop_required[r])
        miss("dropped", $sformatf("frame %0d lost samples to a full FIFO and no packet flags it", r));
    end
    foreach (packets[i]) begin
      header = packets[i].beats[63:0];
      flags  = field_flags(header);
      r      = field_frame(header);
      if (!frame_ended(r)) begin
        miss("packet_count", $sformatf("packet for frame %0d, which has not ended: %s", r,
                                       describe_packet(packets[i].beats)));
        continue;
      end
      if (flags[FLAG_FIRST] != (r == 0))
        miss("packet", $sformatf("frame %0d: FIRST is %b", r, flags[FLAG_FIRST]));
      if (field_lost(header) != lost_expected[r])
        miss("lost", $sformatf("frame %0d: lost field %0d, expected %0d: %s", r, field_lost(header),
                               lost_expected[r], describe_packet(packets[i].beats)));
      if (flags[FLAG_SWITCH])
        miss("dropped", $sformatf("frame %0d flagged SWITCH with no switch in the run", r));
      if (flags[FLAG_DROPPED] && !drop_allowed[r])
        miss("dropped", $sformatf("frame %0d flagged DROPPED, no sample of it may be lost: %s", r,
                                  describe_packet(packets[i].beats)));
      if (!flags[FLAG_DROPPED] && drop_required[r])
        miss("dropped", $sformatf("frame %0d not flagged DROPPED, it lost samples to a full FIFO: %s",
                                  r, describe_packet(packets[i].beats)));
      if (flags[FLAG_DROPPED]) begin
        if (!flags[FLAG_NO_FIT])
          miss("packet", $sformatf("frame %0d flagged DROPPED without NO_FIT", r));
        if (field_hit_total(header) > frame_hits[r])
          miss("hit_total", $sformatf("frame %0d: hit_total %0d, above the %0d samples it was sent",
                                      r, field_hit_total(header), frame_hits[r]));
      end else if (field_hit_total(header) != frame_hits[r]) begin
        miss("hit_total", $sformatf("frame %0d: hit_total %0d, it was sent %0d accepted samples",
                                    r, field_hit_total(header), frame_hits[r]));
      end
      if (check_contents && !flags[FLAG_DROPPED])
        check_frame_set(packets[i].beats, r);
    end
    if (check_contents)
      check_set_order();
  endfunction

  // Glints and edge count that a set's thresholds give on the frame's image.
  // The fit is not modelled.
  function automatic bit set_matches(input logic [255:0] packet, input int r, input int index,
                                     output string expected);
    int           glints;
    bit           glint_overflow;
    logic [127:0] slots;
    int           edges;
    bit           edge_overflow;
    logic [31:0]  points [$];
    logic [63:0]  header;
    logic [7:0]   flags;
    calibration_t used;
    header = packet[63:0];
    flags  = field_flags(header);
    used   = set_of[index];
    frame_picture[r].find_glints(used.glint_threshold, glints, glint_overflow, slots);
    frame_picture[r].find_edges(used.pupil_threshold, edges, edge_overflow, points);
    expected = $sformatf("set %s gives glints %0d (%016h %016h) edges %0d", set_name(index),
                         glints, slots[127:64], slots[63:0], edges);
    return field_glint_count(header) == glints && packet[255:128] == slots &&
           field_edge_count(header) == edges && flags[FLAG_GLINT_OVERFLOW] == glint_overflow &&
           flags[FLAG_EDGE_OVERFLOW] == edge_overflow;
  endfunction

  // An unflagged frame must show one whole set, the one it was mapped with,
  // or the set it may keep
  function automatic void check_frame_set(input logic [255:0] packet, input int r);
    string expected;
    string expected_kept;
    bit    as_new;
    bit    as_kept;
    as_new  = set_matches(packet, r, frame_set[r], expected);
    as_kept = 1'b0;
    if (frame_kept[r] >= 0)
      as_kept = set_matches(packet, r, frame_kept[r], expected_kept);

    if (frame_kept[r] < 0) begin
      if (as_new) begin
        frame_used[r] = frame_set[r];
        $display("frame %0d: %s, as received", r, expected);
      end else begin
        frame_used[r] = USED_NEITHER;
        miss("frame_set", $sformatf("frame %0d mapped with set %s: %s, received %s", r,
                                    set_name(frame_set[r]), expected, describe_packet(packet)));
      end
    end else if (as_new && as_kept) begin
      frame_used[r] = USED_EITHER;
      $display("frame %0d: %s, and %s, as received", r, expected_kept, expected);
    end else if (as_new || as_kept) begin
      frame_used[r] = as_new ? frame_set[r] : frame_kept[r];
      $display("frame %0d: %s, as received", r, as_new ? expected : expected_kept);
    end else begin
      frame_used[r] = USED_NEITHER;
      miss("frame_set", $sformatf("frame %0d may use set %s or %s and shows neither: %s, %s, received %s",
                                  r, set_name(frame_kept[r]), set_name(frame_set[r]), expected_kept,
                                  expected, describe_packet(packet)));
    end
  endfunction

  // Once a frame has the last committed set, no later frame may show the set
  // before it. A frame that must show the committed set needs an unflagged
  // packet to do so.
  function automatic void check_set_order();
    int first_new;
    first_new = -1;
    for (int r = 0; r < frame_starts - 1; r++) begin
      if (frame_used[r] == committed && first_new < 0)
        first_new = r;
      if (frame_used[r] == previous_set && previous_set != committed && first_new >= 0)
        miss("frame_set", $sformatf("frame %0d shows set %s after frame %0d showed set %s", r,
                                    set_name(previous_set), first_new, set_name(committed)));
      if (set_required[r] && frame_used[r] == USED_NONE)
        miss("frame_set", $sformatf("frame %0d has no unflagged packet to show set %s", r,
                                    set_name(frame_set[r])));
    end
  endfunction

  // ==========================================================================
  // Counters
  // ==========================================================================

  longint expected_discarded = -1;

  // Read once traffic has stopped and every packet is in. SAMPLES and FRAMES
  // each take the snapshot of the registers after them. IRQ_STATUS holds
  // PACKET, and DROPPED exactly when a frame was flagged.
  task automatic check_counters();
    logic [31:0] samples;
    logic [31:0] outside;
    logic [31:0] ambient;
    logic [31:0] discarded;
    logic [31:0] frames;
    logic [31:0] dropped;
    logic [31:0] lost;
    logic [31:0] hits;
    logic [31:0] irq;
    logic [7:0]  flags;
    longint      flagged;
    longint      hit_sum;
    apb_read(REG_SAMPLES,   samples);
    apb_read(REG_OUTSIDE,   outside);
    apb_read(REG_AMBIENT,   ambient);
    apb_read(REG_DISCARDED, discarded);
    apb_read(REG_FRAMES,    frames);
    apb_read(REG_DROPPED,   dropped);
    apb_read(REG_LOST,      lost);
    apb_read(REG_HITS,      hits);
    apb_read(REG_IRQ_STATUS, irq);
    $display("counters: samples %0d outside %0d ambient %0d discarded %0d frames %0d dropped %0d lost %0d hits %0d",
             samples, outside, ambient, discarded, frames, dropped, lost, hits);

    flagged = 0;
    hit_sum = frame_hits[open_frame()];
    foreach (packets[i]) begin
      flags = field_flags(packets[i].beats[63:0]);
      if (flags[FLAG_DROPPED])
        flagged++;
      hit_sum += field_hit_total(packets[i].beats[63:0]);
    end
    // Frames whose packet was lost were binned all the same
    for (int r = 0; r < FRAME_LIMIT; r++)
      if (packet_lost[r])
        hit_sum += frame_hits[r];

    if (frames != frame_starts)
      miss("frames", $sformatf("FRAMES reads %0d after %0d frame starts", frames, frame_starts));
    if (dropped != flagged)
      miss("dropped", $sformatf("DROPPED reads %0d, %0d packets carried the flag", dropped, flagged));
    if (samples != samples_sent || samples != outside + ambient + discarded + hits)
      miss("balance", $sformatf("SAMPLES %0d, %0d sent, AMBIENT + OUTSIDE + DISCARDED + HITS %0d",
                                samples, samples_sent, outside + ambient + discarded + hits));
    if (outside != outside_sent || ambient != ambient_sent)
      miss("counter", $sformatf("OUTSIDE %0d AMBIENT %0d, expected %0d %0d", outside, ambient,
                                outside_sent, ambient_sent));
    if (lost != packets_to_lose())
      miss("lost", $sformatf("LOST reads %0d, %0d packets were lost to back-pressure", lost,
                             packets_to_lose()));
    if (expected_discarded >= 0 && discarded != expected_discarded)
      miss("discarded", $sformatf("DISCARDED reads %0d, expected %0d", discarded,
                                  expected_discarded));
    if (irq[IRQ_PACKET] != (packets.size() > 0) || irq[IRQ_DROPPED] != (dropped != 0) ||
        irq[IRQ_LOST] != (packets_to_lose() > 0))
      miss("irq", $sformatf("IRQ_STATUS reads %01h after %0d packets, DROPPED %0d and LOST %0d",
                            irq[3:0], packets.size(), dropped, lost));
    if (hits != hit_sum)
      miss("hits", $sformatf("HITS reads %0d, the packets, the lost frames and the open frame hold %0d",
                             hits, hit_sum));
  endtask

  // ==========================================================================
  // Shared steps
  // ==========================================================================

  task automatic power_up();
    #(1.0);
    rst_n   = 1'b0;
    presetn = 1'b0;
    #(50.0);
    pulse_check_on = 1'b1;
    #(100.0 + real'($urandom_range(0, 40000)) / 1000.0);
    presetn = 1'b1;
    #(real'($urandom_range(0, 40000)) / 1000.0);
    rst_n = 1'b1;
    receiver_on = 1'b1;
    repeat (4) @(posedge clk_smp);
    wait_status(STATUS_CORE_READY, 1'b1, 100000.0, "power-up");
    repeat (8) @(posedge clk_smp);
    block_ready = 1'b1;
  endtask

  task automatic switch_to(input bit low, input string what);
    logic [31:0] status;
    apb_write(REG_MODE, {31'h0, low});
    #(300.0);
    wait_status(STATUS_SWITCHING, 1'b0, 30000.0, what);
    apb_read(REG_STATUS, status);
    if (status[STATUS_CLOCK_LOW] != low)
      miss("status", $sformatf("%s: CLOCK_LOW reads %b after the switch", what,
                               status[STATUS_CLOCK_LOW]));
  endtask

  // Power-up, the given set committed, FULL
  task automatic start_full(input int index);
    define_sets();
    power_up();
    stage_set(index);
    commit_set(index);
    switch_to(1'b0, "switch to FULL after power-up");
  endtask

  task automatic set_freeze(input bit freeze);
    apb_write(REG_DEBUG_CTRL, {31'h0, freeze});
  endtask

  // The last frame ends at one more frame start
  task automatic finish_frames();
    wait_sent();
    queue_dark_start();
    wait_sent();
    wait_packets();
    check_packets();
    check_counters();
  endtask

  // ==========================================================================
  // Frame start on a full FIFO behind a waiting sample
  // ==========================================================================

  // Frames 0 and 1 fill both images, one held. Frame 2 starts with an
  // accepted sample, and 400 samples at 40 MS/s fill the FIFO before a cycle
  // without a write comes. Frame 3 then starts on the full FIFO.
  task automatic test_start_on_full_fifo();
    start_full(SET_BASE);
    set_freeze(1'b1);
    for (int f = 0; f < 2; f++) begin
      queue_sample(1'b1, 1'b0, 4, 4, LEVEL_PLAIN);
      queue_block(200, 5, 4, 16, LEVEL_PLAIN);
      queue_idle(smp_cycles(11000));
    end
    queue_sample(1'b1, 1'b0, 4, 4, LEVEL_PLAIN);
    queue_block(400, 5, 4, 16, LEVEL_PLAIN);
    queue_idle(smp_cycles(2000));
    queue_sample(1'b1, 1'b0, 4, 4, LEVEL_PLAIN);
    queue_block(50, 5, 4, 16, LEVEL_PLAIN);
    wait_frame_start(2);
    wait_status(STATUS_FROZEN, 1'b1, 100000.0, "image of frame 0 held");
    wait_sent();
    set_freeze(1'b0);
    queue_idle(smp_cycles(60000));
    for (int r = 2; r <= 3; r++) begin
      drop_allowed[r]  = 1'b1;
      drop_required[r] = 1'b1;
    end
    finish_frames();
  endtask

  // ==========================================================================
  // Frame starts behind a waiting token
  // ==========================================================================

  // Frame f holds 176 + f samples, so a packet under another frame's number
  // shows in its hit_total. Frame 0 is held and frame 1 fills the other
  // image, so frames 2 to 4 overflow. Frame 3's token finds the FIFO full
  // and waits, and frames 4 and 5 start on the full FIFO with it still
  // waiting.
  task automatic test_starts_behind_token();
    start_full(SET_BASE);
    set_freeze(1'b1);
    for (int f = 0; f < 8; f++) begin
      if (f == 5) begin
        wait_sent();
        set_freeze(1'b0);
      end
      queue_dark_start();
      queue_block(176 + f, 5, 4, 16, LEVEL_PLAIN);
      queue_idle(smp_cycles(f == 5 ? 80000 : 11000) - 177 - f);
      if (f == 1) begin
        wait_frame_start(2);
        wait_status(STATUS_FROZEN, 1'b1, 100000.0, "image of frame 0 held");
      end
    end
    for (int r = 2; r <= 5; r++)
      drop_allowed[r] = 1'b1;
    finish_frames();
  endtask

  // ==========================================================================
  // Start samples at 40 MS/s
  // ==========================================================================

  // Six frames of 3,438 cycles, a sample on every cycle, x rising through
  // the frame. Frame 1 has one cycle without a sample, frame 4 one sample
  // above the window. Every start sample is IR-on and accepted.
  task automatic test_start_sample_kept();
    int length;
    start_full(SET_BASE);
    length = smp_cycles(11000);
    for (int f = 0; f < 6; f++) begin
      queue_sample(1'b1, 1'b0, 2, 0, LEVEL_PLAIN);
      for (int k = 1; k < length; k++) begin
        if (f == 1 && k == 1000)
          queue_idle(1);
        else if (f == 4 && k == 2000)
          queue_sample(1'b0, 1'b0, 2 + k / 40, 100, LEVEL_PLAIN);
        else
          queue_sample(1'b0, 1'b0, 2 + k / 40, k % 40, LEVEL_PLAIN);
      end
    end
    queue_sample(1'b1, 1'b0, 2, 0, LEVEL_PLAIN);
    expected_discarded = 0;
    wait_sent();
    wait_packets();
    check_packets();
    check_counters();
  endtask

  // ==========================================================================
  // MODE written and reversed in the next transfer
  // ==========================================================================

  int reversal_stops   = 0;
  int reversal_changes = 0;

  // Back-to-back writes of MODE, or write_gap idle pclk cycles apart, then
  // STATUS read from the next cycle until SWITCHING reads 0. Returns the
  // last STATUS.
  task automatic reverse_mode(input bit first, input int phase_step, output logic [31:0] status,
                              output int reads);
    logic [31:0] unused;
    int          waits;
    align_phase();
    repeat (phase_step) @(negedge pclk);
    apb_transfer(1'b1, REG_MODE, {31'h0, first}, 1'b1, unused, waits);
    repeat (write_gap) @(negedge pclk);
    apb_transfer(1'b1, REG_MODE, {31'h0, !first}, 1'b1, unused, waits);
    reads = 0;
    forever begin
      apb_transfer(1'b0, REG_STATUS, 32'h0, 1'b1, status, waits);
      reads++;
      if (!status[STATUS_SWITCHING] || reads >= 100)
        break;
    end
  endtask

  // From LOW: once SWITCHING reads 0 with CLOCK_LOW 1, CLK_HI is stopped,
  // and the core clock must go on with clk_lo pulses alone
  task automatic reversal_from_low(input int trial);
    logic [31:0] status;
    int          reads;
    longint      lo_before;
    longint      hi_before;
    longint      edges_before;
    longint      lo_count;
    reverse_mode(1'b0, trial % 25, status, reads);
    if (status[STATUS_SWITCHING] || !status[STATUS_CLOCK_LOW]) begin
      miss("status", $sformatf("reversal %0d from LOW: STATUS reads %02h after %0d reads, expected CLOCK_LOW 1 and SWITCHING 0",
                               trial, status[4:0], reads));
      switch_to(1'b1, "recovery to LOW");
      return;
    end
    @(negedge clk_hi);
    hi_running   = 1'b0;
    lo_before    = lo_pulses;
    hi_before    = hi_pulses;
    edges_before = core_edges;
    #(5000.0);
    lo_count = lo_pulses - lo_before;
    if (lo_count < 158 || hi_pulses != hi_before) begin
      reversal_stops++;
      miss("core_clock", $sformatf("reversal %0d from LOW: STATUS read %02h after %0d reads, then with CLK_HI stopped the core clock gave %0d clk_lo and %0d clk_hi pulses in 5 us, expected at least 158 clk_lo pulses",
                                   trial, status[4:0], reads, lo_count, hi_pulses - hi_before));
    end
    hi_running = 1'b1;
    #(1000.0);
    wait_status(STATUS_SWITCHING, 1'b0, 30000.0, "settling after CLK_HI restarts");
    apb_read(REG_STATUS, status);
    if (!status[STATUS_CLOCK_LOW]) begin
      miss("status", $sformatf("reversal %0d from LOW: CLOCK_LOW reads 0 once settled with MODE 1",
                               trial));
      switch_to(1'b1, "recovery to LOW");
    end
  endtask

  // From FULL: once SWITCHING reads 0 with CLOCK_LOW 0, the core clock must
  // go on with clk_hi pulses alone
  task automatic reversal_from_full(input int trial);
    logic [31:0] status;
    int          reads;
    longint      lo_before;
    longint      hi_before;
    longint      hi_count;
    reverse_mode(1'b1, trial % 25, status, reads);
    if (status[STATUS_SWITCHING] || status[STATUS_CLOCK_LOW]) begin
      miss("status", $sformatf("reversal %0d from FULL: STATUS reads %02h after %0d reads, expected CLOCK_LOW 0 and SWITCHING 0",
                               trial, status[4:0], reads));
      switch_to(1'b0, "recovery to FULL");
      return;
    end
    lo_before = lo_pulses;
    hi_before = hi_pulses;
    #(5000.0);
    hi_count = hi_pulses - hi_before;
    if (lo_pulses != lo_before || hi_count < 635) begin
      reversal_changes++;
      miss("core_clock", $sformatf("reversal %0d from FULL: STATUS read %02h after %0d reads, then the core clock gave %0d clk_lo and %0d clk_hi pulses in 5 us, expected clk_hi pulses alone",
                                   trial, status[4:0], reads, lo_pulses - lo_before, hi_count));
    end
    wait_status(STATUS_SWITCHING, 1'b0, 30000.0, "settling");
  endtask

  task automatic test_mode_reversal();
    define_sets();
    power_up();
    #(1000.0);
    for (int trial = 0; trial < reversals; trial++)
      reversal_from_low(trial);
    switch_to(1'b0, "switch to FULL");
    for (int trial = 0; trial < reversals; trial++)
      reversal_from_full(trial);
    $display("mode_reversal: %0d of %0d reversals from LOW stopped the core clock with CLK_HI off, %0d of %0d from FULL changed its source after SWITCHING read 0",
             reversal_stops, reversals, reversal_changes, reversals);
  endtask

  // ==========================================================================
  // MODE write cut short by rst_n
  // ==========================================================================

  localparam int SOURCE_HI   = 0;
  localparam int SOURCE_LO   = 1;
  localparam int SOURCE_NONE = 2;

  localparam real STOP_WINDOW = 2000.0;
  localparam int  READ_LIMIT  = 250;

  typedef struct {
    realtime rise;
    realtime fall;
  } pulse_t;

  typedef struct {
    realtime     at;
    bit          after_fall;
    bit          after_release;
    longint      edge_number;
    logic [31:0] status;
  } status_read_t;

  bit           core_log_on  = 1'b0;
  pulse_t       core_log [$];
  longint       pclk_edges   = 0;
  realtime      pclk_rise    = 0.0;
  bit           reset_fallen = 1'b0;
  bit           reset_risen  = 1'b0;
  realtime      reset_fall   = 0.0;
  realtime      reset_rise   = 0.0;
  longint       reset_fall_edge;
  status_read_t trial_reads [$];
  int           trials_failed = 0;

  always @(posedge pclk) begin
    pclk_edges++;
    pclk_rise = $realtime;
  end

  always @(posedge clk_core) begin
    pulse_t pulse;
    if (core_log_on) begin
      pulse.rise = $realtime;
      pulse.fall = -1.0;
      core_log.push_back(pulse);
    end
  end

  always @(negedge clk_core)
    if (core_log_on && core_log.size() > 0)
      if (core_log[core_log.size() - 1].fall < 0.0)
        core_log[core_log.size() - 1].fall = $realtime;

  function automatic bit near(input real value, input real target);
    return value > target - 0.01 && value < target + 0.01;
  endfunction

  // Source of clk_core at a time, from the period and high phase of the
  // pulse that holds it. A pause or a change of source gives neither.
  function automatic int core_source(input realtime at, output real period, output real high);
    int index;
    index  = -1;
    period = -1.0;
    high   = -1.0;
    foreach (core_log[i])
      if (core_log[i].rise <= at)
        index = i;
    if (index < 0 || index + 1 >= core_log.size())
      return SOURCE_NONE;
    period = core_log[index + 1].rise - core_log[index].rise;
    if (core_log[index].fall >= 0.0)
      high = core_log[index].fall - core_log[index].rise;
    if (near(period, LO_PERIOD) && near(high, LO_PERIOD / 2.0))
      return SOURCE_LO;
    if (near(period, clk_hi_period) && near(high, clk_hi_period / 2.0))
      return SOURCE_HI;
    return SOURCE_NONE;
  endfunction

  function automatic string source_name(input int source);
    case (source)
      SOURCE_HI: return "clk_hi";
      SOURCE_LO: return "clk_lo";
      default:   return "neither";
    endcase
  endfunction

  // STATUS read, kept with its pclk edge counted from the fall of rst_n
  task automatic status_read(input bit immediate, output logic [31:0] status);
    status_read_t record;
    realtime      setup_time;
    int           waits;
    setup_time = $realtime;
    apb_transfer(1'b0, REG_STATUS, 32'h0, immediate, status, waits);
    record.at            = pclk_rise;
    record.after_fall    = reset_fallen;
    record.after_release = reset_risen && reset_rise < setup_time;
    record.edge_number   = reset_fallen ? pclk_edges - reset_fall_edge : 0;
    record.status        = status;
    trial_reads.push_back(record);
  endtask

  // MODE = 0 from a falling edge of pclk. rst_n falls cut_ns after the edge
  // that ends the write and rises hold_ns later.
  task automatic write_mode_cut(input real cut_ns, input real hold_ns, output realtime write_end);
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= 1'b1;
    apb_paddr   <= REG_MODE;
    apb_pwdata  <= 32'h0;
    @(negedge pclk);
    apb_penable <= 1'b1;
    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0)
      miss("apb", $sformatf("MODE write at %0t does not end at the next edge without error", $realtime));
    @(posedge pclk);
    write_end = $realtime;
    fork
      begin
        #(cut_ns);
        rst_n           = 1'b0;
        reset_fall      = $realtime;
        reset_fall_edge = pclk_edges;
        reset_fallen    = 1'b1;
        #(hold_ns);
        rst_n       = 1'b1;
        reset_rise  = $realtime;
        reset_risen = 1'b1;
      end
    join_none
    @(negedge pclk);
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // Runs of equal clk_core periods between two times
  function automatic void show_core_clock(input realtime span_start, input realtime span_end);
    real     period;
    real     run_period;
    realtime run_start;
    int      run_length;
    run_length = 0;
    run_period = -1.0;
    run_start  = 0.0;
    foreach (core_log[i]) begin
      if (i + 1 >= core_log.size() || core_log[i].rise < span_start - 100.0 || core_log[i].rise > span_end)
        continue;
      period = core_log[i + 1].rise - core_log[i].rise;
      if (run_length > 0 && near(period, run_period)) begin
        run_length++;
      end else begin
        if (run_length > 0)
          $display("  clk_core from %0.3f ns: %0d x %0.3f ns", run_start, run_length, run_period);
        run_start  = core_log[i].rise;
        run_period = period;
        run_length = 1;
      end
    end
    if (run_length > 0)
      $display("  clk_core from %0.3f ns: %0d x %0.3f ns", run_start, run_length, run_period);
    if (core_log.size() > 0)
      $display("  clk_core last rising edge at %0.3f ns", core_log[core_log.size() - 1].rise);
  endfunction

  function automatic void show_reads();
    int  source;
    real period;
    real high;
    foreach (trial_reads[i]) begin
      source = core_source(trial_reads[i].at, period, high);
      $display("  read at %0.3f ns, pclk edge %0d after rst_n fell%s: STATUS %02h, clk_core %s (period %0.3f ns, high %0.3f ns)",
               trial_reads[i].at, trial_reads[i].edge_number,
               trial_reads[i].after_release ? ", set up after release" : "",
               trial_reads[i].status[4:0], source_name(source), period, high);
    end
  endfunction

  // Once STATUS reads SWITCHING 0 with CLOCK_LOW 1, no switch is in progress
  // or waiting and the core runs on CLK_LO, so with CLK_HI stopped every
  // period of clk_core must be one clk_lo period from the last rising edge
  // before that read to the end of the window. Any longer pause is a switch
  // that STATUS did not show.
  function automatic bit lo_pulses_kept(input realtime span_start, input realtime span_end, output string finding);
    int      first;
    int      last;
    int      periods;
    real     period;
    real     high;
    real     longest;
    realtime odd_time;
    real     odd_period;
    real     odd_high;
    first = -1;
    foreach (core_log[i])
      if (core_log[i].rise <= span_start)
        first = i;
    if (first < 0) begin
      finding = "no clk_core pulse logged before the read";
      return 1'b0;
    end
    periods  = 0;
    longest  = 0.0;
    odd_time = -1.0;
    last     = first;
    for (int i = first; i + 1 < core_log.size() && core_log[i + 1].rise <= span_end; i++) begin
      period = core_log[i + 1].rise - core_log[i].rise;
      high   = core_log[i].fall - core_log[i].rise;
      if (period > longest)
        longest = period;
      if ((!near(period, LO_PERIOD) || !near(high, LO_PERIOD / 2.0)) && odd_time < 0.0) begin
        odd_time   = core_log[i].rise;
        odd_period = period;
        odd_high   = high;
      end
      periods++;
      last = i + 1;
    end
    if (span_end - core_log[last].rise > longest)
      longest = span_end - core_log[last].rise;
    if (odd_time < 0.0 && longest < LO_PERIOD + 0.01)
      return 1'b1;
    if (odd_time >= 0.0)
      finding = $sformatf("%0d periods, first other period %0.3f ns (high %0.3f ns) from %0.3f ns, longest %0.3f ns",
                          periods, odd_period, odd_high, odd_time, longest);
    else
      finding = $sformatf("%0d clk_lo periods, then no rising edge from %0.3f ns to %0.3f ns",
                          periods, core_log[last].rise, span_end);
    return 1'b0;
  endfunction

  // One trial: CLK_HI restarted at a new phase, MODE = 0 written with the
  // core on CLK_LO, rst_n cut into it before the next pclk edge, and STATUS
  // read from the next cycle. CLK_HI stops at the first read that allows
  // it: from the fourth pclk cycle after rst_n falls in odd trials, and only
  // among reads set up after rst_n rises in even ones.
  task automatic reset_trial(input int trial, input int phase_step, input bit stop_in_reset);
    logic [31:0]  status;
    status_read_t stop;
    real          cut_ns;
    real          hold_ns;
    realtime      write_end;
    realtime      stop_time;
    int           failures_before;
    int           source;
    int           expected;
    real          period;
    real          high;
    bit           stopped;
    string        finding;

    failures_before = failures;
    cut_ns  = 8.0 + 9.0 * (real'(trial) + real'($urandom_range(0, 999)) / 1000.0) / real'(resets);
    hold_ns = 100.0 + real'($urandom_range(0, 300000)) / 1000.0;

    // CLK_HI at a new phase
    hi_offset = real'($urandom_range(0, 7812)) / 1000.0;
    #(clk_hi_period);
    hi_running = 1'b1;
    #(500.0);
    wait_status(STATUS_CORE_READY, 1'b1, 100000.0, $sformatf("reset %0d: core ready", trial));
    wait_status(STATUS_SWITCHING, 1'b0, 30000.0, $sformatf("reset %0d: switch settled", trial));

    core_log.delete();
    trial_reads.delete();
    core_log_on  = 1'b1;
    reset_fallen = 1'b0;
    reset_risen  = 1'b0;
    #(200.0);
    status_read(1'b0, status);
    if (status[2:0] != 3'b101)
      miss("status", $sformatf("reset %0d: STATUS reads %02h before the MODE write, expected CORE_READY 1, SWITCHING 0 and CLOCK_LOW 1",
                               trial, status[4:0]));

    // MODE = 0 cut by rst_n, then STATUS
    align_phase();
    repeat (phase_step) @(negedge pclk);
    write_mode_cut(cut_ns, hold_ns, write_end);
    stopped = 1'b0;
    for (int reads = 0; reads < READ_LIMIT; reads++) begin
      status_read(1'b1, status);
      stop = trial_reads[trial_reads.size() - 1];
      if (!status[STATUS_SWITCHING] && status[STATUS_CLOCK_LOW] && stop.edge_number >= 4 &&
          (stop_in_reset || stop.after_release)) begin
        stopped = 1'b1;
        break;
      end
    end

    if (stopped) begin
      @(negedge clk_hi);
      hi_running = 1'b0;
      stop_time  = $realtime;
      #(STOP_WINDOW);
      if (!lo_pulses_kept(stop.at, stop_time + STOP_WINDOW, finding))
        miss("core_clock", $sformatf("reset %0d: STATUS read %02h at %0.3f ns (pclk edge %0d after rst_n fell), CLK_HI stopped at %0.3f ns, then clk_core gave %s, expected one clk_lo period (31.25 ns) throughout",
                                     trial, stop.status[4:0], stop.at, stop.edge_number, stop_time, finding));
    end else begin
      miss("status", $sformatf("reset %0d: no read gave SWITCHING 0 with CLOCK_LOW 1 in %0d reads", trial,
                               READ_LIMIT));
    end
    wait (reset_risen);
    status_read(1'b0, status);
    #(100.0);

    // Reads with SWITCHING 0 against the clock at the port
    foreach (trial_reads[i]) begin
      if (trial_reads[i].after_fall && trial_reads[i].edge_number < 4)
        continue;
      if (trial_reads[i].status[STATUS_SWITCHING])
        continue;
      source   = core_source(trial_reads[i].at, period, high);
      expected = trial_reads[i].status[STATUS_CLOCK_LOW] ? SOURCE_LO : SOURCE_HI;
      if (source != expected)
        miss("clock_low", $sformatf("reset %0d: STATUS read %02h at %0.3f ns (pclk edge %0d after rst_n fell) while clk_core runs on %s (period %0.3f ns)",
                                    trial, trial_reads[i].status[4:0], trial_reads[i].at,
                                    trial_reads[i].edge_number, source_name(source), period));
      if (trial_reads[i].after_fall && source != SOURCE_LO)
        miss("switching", $sformatf("reset %0d: SWITCHING reads 0 at %0.3f ns (pclk edge %0d after rst_n fell) before clk_core runs on clk_lo (%s, period %0.3f ns)",
                                    trial, trial_reads[i].at, trial_reads[i].edge_number,
                                    source_name(source), period));
    end

    $display("mode_reset trial %0d: write ends %0.3f ns, rst_n %0.3f ns after it for %0.3f ns, pclk step %0d, clk_hi offset %0.3f ns, %0d reads, CLK_HI stopped %s at %0.3f ns, %s",
             trial, write_end, cut_ns, hold_ns, phase_step, hi_offset, trial_reads.size(),
             stop_in_reset ? "from edge 4" : "after release", stopped ? stop_time : -1.0,
             failures == failures_before ? "pass" : "FAIL");
    if (failures != failures_before) begin
      trials_failed++;
      $display("  rst_n fell at %0.3f ns and rose at %0.3f ns", reset_fall, reset_rise);
      show_reads();
      show_core_clock(write_end - 100.0, $realtime);
    end
    core_log_on = 1'b0;
  endtask

  task automatic test_mode_reset();
    logic [31:0] status;
    int          first_step;
    void'($urandom(seed));
    power_up();
    #(1000.0);
    first_step = $urandom_range(0, 24);
    wait_status(STATUS_SWITCHING, 1'b0, 30000.0, "power-up settled");
    apb_read(REG_STATUS, status);
    if (!status[STATUS_CLOCK_LOW])
      miss("status", "CLOCK_LOW reads 0 after power-up");
    @(negedge clk_hi);
    hi_running = 1'b0;
    for (int trial = 0; trial < resets; trial++)
      reset_trial(trial, (first_step + 11 * trial) % 25, trial % 2 == 1);
    $display("mode_reset: %0d of %0d trials failed", trials_failed, resets);
  endtask

  // ==========================================================================
  // Thresholds of a frame whose token waits
  // ==========================================================================

  // Frames 0 and 1 are pupil images under set A. Short frames 2 to 4 follow
  // while the binner waits for an image. Set B is committed during frame 4,
  // ending eight clk_smp cycles before frame 5 starts, so frames 0 to 4 use
  // A. Frames 5 and 6 start while frame 4's token still waits, so each may
  // keep A or take B. Frame 7 starts once the binner has finished every
  // frame before frame 6, and must use B.
  //
  // Each short frame still needs a whole image pass, so the binner reaches
  // frame 6 only about 280 us after it starts, or 310 us with an image held
  // until then. Frame 6's samples are therefore sent late in it, followed by
  // four image passes without a sample. With the hold they may still be
  // lost, so there frame 6 may be DROPPED and DISCARDED is not checked.
  // Frames 6 and 7 hold a glint besides the pupil, so that a frame taking
  // one threshold from each set shows neither.
  task automatic set_trial(input bit hold, input int short_cycles, input real commit_ns);
    realtime frame_start_time;
    start_full(SET_A);
    check_contents     = 1'b1;
    expected_discarded = hold ? -1 : 0;
    drop_allowed[6]    = hold;
    set_required[7]    = 1'b1;
    if (hold)
      set_freeze(1'b1);

    for (int f = 0; f < 2; f++) begin
      queue_dark_start();
      queue_pupil();
      queue_idle(smp_cycles(11000) - 1 - pupil_samples());
    end
    for (int f = 2; f < 5; f++) begin
      queue_glint_frame();
      if (f < 4)
        queue_idle(smp_cycles(short_cycles) - 4);
    end

    // Set B during frame 4
    wait_frame_start(5);
    frame_start_time = $realtime;
    stage_set(SET_B);
    #(frame_start_time + commit_ns - $realtime);
    wait_sent();
    commit_set(SET_B);
    repeat (8) @(posedge clk_smp);
    queue_glint_frame();
    queue_idle(smp_cycles(short_cycles) - 4);

    queue_dark_start();
    queue_idle(smp_cycles(40000) - 2 - pupil_samples());
    queue_sample(1'b0, 1'b0, 10, 10, LEVEL_GLINT);
    queue_pupil();
    queue_idle(smp_cycles(40000));
    wait_frame_start(7);
    if (hold)
      set_freeze(1'b0);

    // Frame 7 with set B in effect
    queue_dark_start();
    queue_sample(1'b0, 1'b0, 10, 10, LEVEL_GLINT);
    queue_pupil();
    queue_idle(smp_cycles(11000) - 2 - pupil_samples());
    wait_frame_start(8);
    for (int r = 0; r < 6; r++)
      if (packets_of(r) == 0)
        miss("bench", $sformatf("frame %0d has no packet yet when frame 7 starts", r));
    finish_frames();
  endtask

  task automatic test_set_behind_pass();
    set_trial(1'b0, 1000, 8300.0);
  endtask

  task automatic test_set_behind_hold();
    set_trial(1'b1, 3000, 23100.0);
  endtask

  // ==========================================================================
  // Packets lost to back-pressure
  // ==========================================================================

  localparam int LOST_FRAME_CYCLES = 11000;
  localparam int LOST_FRAMES       = 43;

  int lost_stalls [3] = '{2, 9, 17};

  // gz_ready falls at the falling edge after the last beat of frame r's
  // packet, about one frame before the next packet is made, and stays low
  // while lose + 3 packets are made, then half a frame more. Frame r + 1's
  // packet waits on the port with its beat 0 shown, those of frames r + 2
  // and r + 3 wait behind it, and the next lose packets are lost. Frame
  // r + 2's packet leaves first after the losses and carries them, up to 15.
  task automatic stall_losing(input int lose);
    int      received;
    int      r;
    longint  waited;
    realtime stall_begin;
    received = packets.size();
    wait (packets.size() > received);
    r = field_frame(packets[packets.size() - 1].beats[63:0]);
    if (r + 3 + lose >= LOST_FRAMES - 2) begin
      miss("bench", $sformatf("a stall after frame %0d would lose packets past the frames sent", r));
      return;
    end
    for (int k = r + 4; k <= r + 3 + lose; k++)
      packet_lost[k] = 1'b1;
    lost_expected[r + 2] = lose > 15 ? 15 : lose;
    stall       = 1'b1;
    stall_begin = $realtime;
    waited      = wait_cycles;
    core_cycles(longint'(LOST_FRAME_CYCLES) * (lose + 3) + LOST_FRAME_CYCLES / 2);
    stall = 1'b0;
    $display("stall from %0t to %0t after frame %0d's packet, %0d beat cycles waited, frames %0d to %0d to be lost, frame %0d to carry %0d",
             stall_begin, $realtime, r, wait_cycles - waited, r + 4, r + 3 + lose, r + 2,
             lost_expected[r + 2]);
    if (wait_cycles - waited == 0)
      miss("bench", $sformatf("no beat waited in the stall after frame %0d's packet", r));
    core_cycles(2000);
  endtask

  // Plain frames of 11,000 core cycles, frame f with 16 + f mod 8 samples,
  // and three stalls that lose 2, 9 and 17 packets
  task automatic test_lost_count();
    int count;
    start_full(SET_BASE);
    expected_discarded = 0;
    for (int f = 0; f < LOST_FRAMES; f++) begin
      count = 16 + f % 8;
      queue_dark_start();
      queue_block(count, 5, 4, 16, LEVEL_PLAIN);
      queue_idle(smp_cycles(LOST_FRAME_CYCLES) - 1 - count);
    end
    foreach (lost_stalls[s])
      stall_losing(lost_stalls[s]);
    finish_frames();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    wait (settings_done);
    u_core_pulse.set_sources(clk_hi_period * 500.0, LO_PERIOD * 500.0);
    $display("run %s, seed %0d, clk_lo phase %0.3f ns", test_name, seed, clk_lo_phase);
    for (int r = 0; r < FRAME_LIMIT; r++) begin
      drop_allowed[r]  = 1'b0;
      drop_required[r] = 1'b0;
      set_required[r]  = 1'b0;
      packet_lost[r]   = 1'b0;
      lost_expected[r] = 0;
    end
    case (test_name)
      "start_on_full_fifo":  test_start_on_full_fifo();
      "starts_behind_token": test_starts_behind_token();
      "start_sample_kept":   test_start_sample_kept();
      "mode_reversal":       test_mode_reversal();
      "mode_reset":          test_mode_reset();
      "set_behind_pass":     test_set_behind_pass();
      "set_behind_hold":     test_set_behind_hold();
      "lost_count":          test_lost_count();
      default:               miss("bench", $sformatf("unknown run %s", test_name));
    endcase
    $display("run %s: %0d frame starts, %0d packets, shortest clk_core phases %0d ps high, %0d ps low",
             test_name, frame_starts, packets.size(), u_core_pulse.shortest_high_ps,
             u_core_pulse.shortest_low_ps);
    if (failures == 0)
      $display("RESULT %s PASS", test_name);
    else
      $display("RESULT %s FAIL%s, %0d failed", test_name, failed_tags(), failures);
    $finish;
  end

endmodule
