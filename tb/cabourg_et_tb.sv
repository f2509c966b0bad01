// ============================================================================
// cabourg_et_tb.sv   Self-checking top-level testbench of cabourg_et
// ============================================================================

`timescale 1ns/1ps

module cabourg_et_tb;

  import cabourg_tb_pkg::*;

  localparam int STREAM_LIMIT = 1 << 20;
  localparam int FRAME_LIMIT  = 4096;
  localparam int EPOCH_LIMIT  = 256;
  localparam int CONFIG_LIMIT = 256;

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

  string   test_name     = "workload";
  string   case_name     = "";
  int      seed          = 1;
  real     clk_hi_period = 7.8125;
  real     clk_lo_phase  = 0.0;
  real     pclk_phase    = 3.0;
  bit      scan_clock_on = 1'b0;
  bit      settings_done = 1'b0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_hi_period));
    void'($value$plusargs("pclk_phase_ns=%f", pclk_phase));
    if (pclk_phase < 0.0 || pclk_phase >= 20.0)
      pclk_phase = 3.0;
    void'($urandom(seed));
    clk_lo_phase  = real'($urandom_range(0, 31249)) / 1000.0;
    scan_clock_on = test_name == "edge_cases";
    settings_done = 1'b1;
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Edges are placed on an absolute grid so that rounding to the time
  // precision never accumulates: 7.8125 ns alternates 3.906 and 3.907 ns.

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

  initial begin
    wait (settings_done);
    forever #12.5 clk_smp = ~clk_smp;
  end

  initial begin
    wait (settings_done);
    #(pclk_phase);
    forever #10.0 pclk = ~pclk;
  end

  initial begin
    wait (settings_done);
    if (scan_clock_on)
      forever #20.0 scan_clk = ~scan_clk;
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  real watchdog_ns = 20.0e6;

  initial begin
    wait (settings_done);
    #(watchdog_ns);
    fail($sformatf("watchdog: run %s still going at %0t", test_name, $realtime));
    $finish;
  end

  // ==========================================================================
  // Core clock
  // ==========================================================================

  bit     pulse_check_on = 1'b0;
  longint core_edges     = 0;

  clock_pulse_monitor u_core_pulse (
    .clock  (clk_core),
    .enable (pulse_check_on)
  );

  always @(posedge clk_core)
    core_edges++;

  // Wait a number of core cycles
  task automatic core_cycles(input longint cycles);
    longint target;
    target = core_edges + cycles;
    wait (core_edges >= target);
  endtask

  // ==========================================================================
  // Unknown outputs after reset
  // ==========================================================================

  bit x_check_on = 1'b0;

  always @(negedge pclk) begin
    if (x_check_on) begin
      assert (!$isunknown({apb_pready, apb_irq}))
      else fail($sformatf("unknown apb_pready or apb_irq at %0t", $realtime));
    end
  end

  always @(negedge clk_smp) begin
    if (x_check_on) begin
      assert (!$isunknown(smp_ir_gate))
      else fail($sformatf("unknown smp_ir_gate at %0t", $realtime));
    end
  end

  always @(negedge clk_core) begin
    if (x_check_on && rst_n) begin
      assert (!$isunknown(gz_valid))
      else fail($sformatf("unknown gz_valid at %0t", $realtime));
    end
  end

  // ==========================================================================
  // APB master
  // ==========================================================================

  int      apb_wait_limit  = 4000;
  longint  apb_access_edge = 0;
  realtime apb_setup_time  = 0.0;
  realtime rst_n_fall_time = -1.0e9;
  realtime ready_low_time  = -1.0e9;

  // Latest moment at which the APB side may still see CORE_READY high
  always @(negedge rst_n) begin
    rst_n_fall_time = $realtime;
    ready_low_time  = 1.0e15;
    repeat (2) @(posedge pclk);
    ready_low_time = $realtime;
  end

  // Signals change on the falling edge of pclk and are read there, half a
  // cycle from the edges on which the block acts.
  task automatic apb_transfer(input bit write, input logic [11:0] address,
                              input logic [31:0] write_data, input bit immediate,
                              output logic [31:0] read_data, output bit error,
                              output int waits);
    if (!immediate)
      @(negedge pclk);
    apb_setup_time = $realtime;
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= write;
    apb_paddr   <= address;
    apb_pwdata  <= write ? write_data : 32'h0;
    @(negedge pclk);
    apb_penable <= 1'b1;
    apb_access_edge = core_edges;
    waits = 0;
    while (apb_pready !== 1'b1) begin
      waits++;
      if (waits > apb_wait_limit) begin
        fail($sformatf("APB %s of %03h at %0t waits more than %0d cycles",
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

    // An access started in the first cycle after a reset may wait while the
    // port's logic leaves reset, but must still end without error
    if (!waiting_access(write, address)) begin
      if (error !== 1'b0 || (waits != 0 && !immediate))
        fail($sformatf("APB %s of %03h: pslverr %b after %0d wait states, expected none",
                       write ? "write" : "read", address, error, waits));
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    bit          error;
    int          waits;
    apb_transfer(1'b1, address, data, 1'b0, read_data, error, waits);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    int waits;
    apb_transfer(1'b0, address, 32'h0, 1'b0, data, error, waits);
    if (waiting_access(1'b0, address) && error)
      fail($sformatf("APB read of %03h ends with pslverr while the core is ready", address));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected,
                            input logic [31:0] mask, input string what);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: register %03h reads %08h, expected %08h (mask %08h)", what,
                     address, data, expected, mask));
  endtask

  // Access to a core-domain resource that must end at once with an error
  task automatic apb_expect_error(input bit write, input logic [11:0] address,
                                  input bit immediate, input string what);
    logic [31:0] data;
    bit          error;
    int          waits;
    int          limit;
    apb_transfer(write, address, 32'h1, immediate, data, error, waits);

    // CORE_READY is seen low at most two pclk edges after rst_n falls, and
    // an access set up before then may wait up to three cycles
    limit = apb_setup_time < ready_low_time ? 3 : 0;
    if (error !== 1'b1 || waits > limit || (!write && data !== 32'h0))
      fail($sformatf("%s: %s of %03h set up %0.1f ns after rst_n fell gives pslverr %b, data %08h after %0d wait states, expected pslverr with data 0 after at most %0d",
                     what, write ? "write" : "read", address, apb_setup_time - rst_n_fall_time,
                     error, data, waits, limit));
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
        fail($sformatf("%s: STATUS bit %0d not %0b after %0.0f ns (STATUS %08h)", what,
                       bit_index, value, timeout_ns, status));
        break;
      end
      #(500.0);
    end
  endtask

  // ==========================================================================
  // Test case
  // ==========================================================================

  logic [75:0]  stream          [STREAM_LIMIT];
  logic [255:0] case_packet     [FRAME_LIMIT];
  logic [63:0]  case_frame_hex  [FRAME_LIMIT];
  logic [43:0]  case_config     [CONFIG_LIMIT];
  logic [63:0]  case_beats      [4 * FRAME_LIMIT];
  logic [31:0]  counts          [5];
  int           stream_length   = 0;
  int           case_frames     = 0;
  int           config_count    = 0;
  int           frame_first     [FRAME_LIMIT + 1];
  logic [47:0]  frame_ambient   [FRAME_LIMIT + 1];
  calibration_t case_calibration;
  bit           case_loaded     = 1'b0;
  bit           frame_changed   [FRAME_LIMIT];

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic bit entry_frame_start(input logic [75:0] entry);
    return entry[73];
  endfunction

  function automatic bit entry_ambient(input logic [75:0] entry);
    return entry[72];
  endfunction

  // Frame boundaries and the ambient levels at each frame start
  function automatic void index_stream();
    logic [47:0] ambient;
    int          frame;
    frame   = 0;
    ambient = '0;
    for (int i = 0; i < stream_length; i++) begin
      if (entry_frame_start(stream[i])) begin
        frame_first[frame]   = i;
        frame_ambient[frame] = ambient;
        frame++;
      end
      if (entry_ambient(stream[i]))
        ambient = stream[i][47:0];
    end
    case_frames = frame - 1;
  endfunction

  // Bench image of one frame, from the ambient levels at its start
  function automatic void image_of_frame(input int frame, input calibration_t calibration,
                                         frame_image image);
    logic [47:0] ambient;
    int          bin;
    image.clear();
    ambient = frame_ambient[frame];
    for (int i = frame_first[frame]; i < frame_first[frame + 1]; i++) begin
      if (entry_ambient(stream[i])) begin
        image.ambient++;
        ambient = stream[i][47:0];
      end else begin
        bin = map_bin(stream[i][71:0], calibration);
        if (bin < 0)
          image.outside++;
        else
          image.add(bin, sample_intensity(stream[i][71:0], ambient));
      end
    end
  endfunction

  // Packet that the bench derives itself, or its header part when a fit runs
  function automatic logic [255:0] predict_packet(input int frame, input calibration_t calibration,
                                                  output bit fit_known);
    frame_image       image;
    logic [7:0]       flags;
    logic [127:0]     glints;
    logic [31:0]      points [$];
    int               glint_count;
    int               edge_count;
    bit               glint_overflow;
    bit               edge_overflow;
    int               hit_total;
    image = new();
    image_of_frame(frame, calibration, image);
    image.find_glints(calibration.glint_threshold, glint_count, glint_overflow, glints);
    image.find_edges(calibration.pupil_threshold, edge_count, edge_overflow, points);
    hit_total = image.hits > HIT_LIMIT ? HIT_LIMIT : image.hits;
    flags = '0;
    flags[FLAG_GLINT_OVERFLOW] = glint_overflow;
    flags[FLAG_EDGE_OVERFLOW]  = edge_overflow;
    flags[FLAG_SATURATED]      = image.saturated > 0;
    flags[FLAG_NO_FIT]         = edge_overflow || edge_count < 5;
    flags[FLAG_FIRST]          = frame == 0;
    fit_known = flags[FLAG_NO_FIT];
    return {glints, 64'h0, make_header(frame, flags, glint_count, 0, hit_total, edge_count, 0)};
  endfunction

  task automatic load_case(input string name);
    string       folder;
    bit          fit_known;
    logic [255:0] predicted;
    logic [63:0] expected_header;
    logic [63:0] mask;
    int          disagreements;
    frame_image  image;

    folder = {"tests/cases/", name, "/"};
    foreach (counts[i])
      counts[i] = 32'hffff_ffff;
    if (!file_exists({folder, "counts.hex"}) || !file_exists({folder, "samples.hex"}) ||
        !file_exists({folder, "expected.hex"}) || !file_exists({folder, "frames.hex"}) ||
        !file_exists({folder, "config.hex"})) begin
      fail($sformatf("case %s is missing or incomplete in %s", name, folder));
      $finish;
    end
    $readmemh({folder, "counts.hex"}, counts);
    config_count  = int'(counts[0]);
    stream_length = int'(counts[1]);
    if (config_count > CONFIG_LIMIT || stream_length > STREAM_LIMIT || counts[2] >= FRAME_LIMIT ||
        stream_length < 2) begin
      fail($sformatf("case %s: counts %0d %0d %0d out of range", name, counts[0], counts[1],
                     counts[2]));
      $finish;
    end
    if (config_count > 0)
      $readmemh({folder, "config.hex"}, case_config, 0, config_count - 1);
    $readmemh({folder, "samples.hex"}, stream, 0, stream_length - 1);
    index_stream();
    if (case_frames != int'(counts[2]) || !entry_frame_start(stream[0]) ||
        !entry_frame_start(stream[stream_length - 1])) begin
      fail($sformatf("case %s: %0d frames in samples.hex, counts.hex gives %0d", name,
                     case_frames, counts[2]));
      $finish;
    end
    $readmemh({folder, "expected.hex"}, case_beats, 0, 4 * case_frames - 1);
    for (int k = 0; k < case_frames; k++)
      case_packet[k] = {case_beats[4*k+3], case_beats[4*k+2], case_beats[4*k+1], case_beats[4*k]};
    $readmemh({folder, "frames.hex"}, case_frame_hex, 0, case_frames - 1);

    case_calibration = reset_calibration();
    for (int i = 0; i < config_count; i++)
      case_calibration = stage_register(case_calibration, case_config[i][43:32],
                                        case_config[i][31:0]);

    // Cross-check the case against the bench front end and image reference
    disagreements = 0;
    image = new();
    for (int k = 0; k < case_frames; k++) begin
      image_of_frame(k, case_calibration, image);
      if (case_frame_hex[k] !== {image.ambient[15:0], image.outside[23:0], image.hits[23:0]}) begin
        disagreements++;
        fail($sformatf("case %s frame %0d: frames.hex gives %016h, bench counts ambient %0d outside %0d accepted %0d",
                       name, k, case_frame_hex[k], image.ambient, image.outside, image.hits));
      end
      predicted = predict_packet(k, case_calibration, fit_known);
      mask = 64'hffff_0fff_ffff_f000;
      mask[48 + FLAG_NO_FIT] = fit_known;
      expected_header = case_packet[k][63:0];
      if (((predicted[63:0] ^ expected_header) & mask) != 0 ||
          predicted[255:128] !== case_packet[k][255:128]) begin
        disagreements++;
        fail($sformatf("case %s frame %0d: expected.hex gives %s, bench reference gives %s",
                       name, k, describe_packet(case_packet[k]), describe_packet(predicted)));
      end
    end
    $display("case %s: %0d samples, %0d frames, %0d configuration writes, longest frame %0d samples",
             name, stream_length, case_frames, config_count, counts[3]);
    case_loaded = 1'b1;
  endtask

  // ==========================================================================
  // Epoch: frames since the last rst_n
  // ==========================================================================

  int           epoch                              = 0;
  int           epoch_frames                       = 0;
  longint       epoch_end_edge   [EPOCH_LIMIT];
  longint       epoch_packet_edge [EPOCH_LIMIT];
  logic [255:0] epoch_expected   [EPOCH_LIMIT];
  bit           epoch_fit_known  [EPOCH_LIMIT];
  bit           epoch_received   [EPOCH_LIMIT];
  logic [7:0]   epoch_flags      [EPOCH_LIMIT];
  bit           epoch_drop_ok    [EPOCH_LIMIT];
  bit           epoch_drop_must  [EPOCH_LIMIT];
  bit           epoch_excused    [EPOCH_LIMIT];
  int           epoch_bench_hits [EPOCH_LIMIT];
  int           epoch_dropped_packets              = 0;

  // Second expected packet of a frame that started while a calibration
  // change settled, and the bench counts that it would change
  bit           epoch_has_earlier              [EPOCH_LIMIT];
  logic [255:0] epoch_earlier                  [EPOCH_LIMIT];
  bit           epoch_earlier_fit              [EPOCH_LIMIT];
  int           epoch_earlier_hit_delta        [EPOCH_LIMIT];
  int           epoch_earlier_outside_delta    [EPOCH_LIMIT];
  int           epoch_earlier_saturated_delta  [EPOCH_LIMIT];

  longint       epoch_samples                      = 0;
  longint       epoch_ambient                      = 0;
  longint       epoch_outside                      = 0;
  longint       epoch_hits                         = 0;
  longint       epoch_saturated                    = 0;
  longint       epoch_discarded                    = 0;
  bit           epoch_binning                      = 1'b0;

  calibration_t committed_calibration;
  calibration_t frame_calibration;

  // Set that a frame start may still take until a given time
  calibration_t earlier_calibration;
  realtime      earlier_until                      = 0.0;
  frame_image   current_image;
  logic [47:0]  bench_ambient                      = '0;

  // Switch windows: frames that may carry the SWITCH flag of one switch
  int           switch_first     [$];
  int           switch_last      [$];

  function automatic void epoch_clear();
    epoch++;
    epoch_frames          = 0;
    epoch_dropped_packets = 0;
    epoch_samples         = 0;
    epoch_ambient         = 0;
    epoch_outside         = 0;
    epoch_hits            = 0;
    epoch_saturated       = 0;
    epoch_discarded       = 0;
    epoch_binning         = 1'b0;
    bench_ambient         = '0;
    frame_calibration     = reset_calibration();
    foreach (epoch_received[i]) begin
      epoch_received[i]    = 1'b0;
      epoch_drop_ok[i]     = 1'b0;
      epoch_drop_must[i]   = 1'b0;
      epoch_excused[i]     = 1'b0;
      epoch_has_earlier[i] = 1'b0;
      epoch_end_edge[i]    = -1;
      epoch_packet_edge[i] = -1;
    end
    switch_first.delete();
    switch_last.delete();
  endfunction

  // ==========================================================================
  // Sample source
  // ==========================================================================

  bit     source_enable      = 1'b0;
  int     source_index       = 0;
  int     source_last        = -1;
  int     source_frame       = 0;
  bit     source_low         = 1'b0;
  bit     source_request_low = 1'b1;
  bit     source_mute        = 1'b0;
  bit     source_hold        = 1'b0;
  bit     source_quiet_ir    = 1'b0;
  bit     source_full_rate   [FRAME_LIMIT];
  int     source_gap         [FRAME_LIMIT];
  int     source_idle        = 0;
  bit     source_gap_done    = 1'b0;
  longint smp_edges          = 0;

  logic [75:0] presented_entry;
  int          presented_frame;

  // Throughput window
  bit     measure_on         = 1'b0;
  longint measure_first_edge = -1;
  longint measure_last_edge  = -1;

  function automatic void source_start(input int first, input int last);
    source_index    = first;
    source_last     = last;
    source_frame    = 0;
    source_gap_done = 1'b0;
    for (int k = 0; k <= case_frames; k++)
      if (frame_first[k] == first)
        source_frame = k;
    source_enable = 1'b1;
  endfunction

  // First clk_smp edge on which the sample domain is out of reset
  longint count_from_edge = 0;

  realtime frame_start_seen = 0.0;
  realtime smp_rise_time    = 0.0;
  realtime pclk_rise_time   = 0.0;

  always @(posedge clk_smp)
    smp_rise_time = $realtime;

  always @(posedge pclk)
    pclk_rise_time = $realtime;

  function automatic bit near_smp_edge();
    real phase;
    phase = $realtime - 12.5;
    phase = phase - 25.0 * $floor(phase / 25.0);
    return phase < 1.0 || phase > 24.0;
  endfunction

  // A frame start close to a calibration change may also take the set in
  // use before it
  function automatic void expect_earlier(input int frame, input int epoch_frame);
    logic [255:0] packet;
    bit           fit_known;
    frame_image   image;
    frame_image   earlier;
    image   = new();
    earlier = new();
    image_of_frame(frame, frame_calibration, image);
    image_of_frame(frame, earlier_calibration, earlier);
    packet = predict_packet(frame, earlier_calibration, fit_known);
    packet[63:56] = epoch_frame[7:0];
    packet[48 + FLAG_FIRST] = epoch_frame == 0;
    epoch_has_earlier[epoch_frame]             = 1'b1;
    epoch_earlier[epoch_frame]                 = packet;
    epoch_earlier_fit[epoch_frame]             = fit_known;
    epoch_earlier_hit_delta[epoch_frame]       = earlier.hits - image.hits;
    epoch_earlier_outside_delta[epoch_frame]   = earlier.outside - image.outside;
    epoch_earlier_saturated_delta[epoch_frame] = earlier.saturated - image.saturated;
  endfunction

  // Bookkeeping of a sample taken by the block
  function automatic void sample_taken(input logic [75:0] entry, input int frame);
    int          bin;
    int          epoch_frame;
    int          saturated_before;
    bit          fit_known;
    logic [255:0] packet;

    if (smp_edges < count_from_edge)
      return;
    epoch_samples++;
    if (measure_on) begin
      if (measure_first_edge < 0)
        measure_first_edge = core_edges;
      measure_last_edge = core_edges;
    end

    if (entry_frame_start(entry)) begin
      frame_start_seen = $realtime;
      if (epoch_frames > 0)
        epoch_end_edge[epoch_frames - 1] = core_edges;
      epoch_frame = epoch_frames;
      if (epoch_frame >= EPOCH_LIMIT) begin
        fail("more frames after one reset than the frame number can tell apart");
        return;
      end
      epoch_frames++;
      frame_calibration       = committed_calibration;
      if (frame < case_frames) begin
        if (same_calibration(frame_calibration, case_calibration) && frame == epoch_frame &&
            !frame_changed[frame]) begin
          epoch_expected[epoch_frame]  = case_packet[frame];
          epoch_fit_known[epoch_frame] = 1'b1;
        end else begin
          packet = predict_packet(frame, frame_calibration, fit_known);
          packet[63:56] = epoch_frame[7:0];
          packet[48 + FLAG_FIRST] = epoch_frame == 0;
          epoch_expected[epoch_frame]  = packet;
          epoch_fit_known[epoch_frame] = fit_known;
        end
        epoch_has_earlier[epoch_frame] = 1'b0;
        if ($realtime < earlier_until && !same_calibration(earlier_calibration, frame_calibration))
          expect_earlier(frame, epoch_frame);
      end
      epoch_bench_hits[epoch_frame] = 0;
      current_image.clear();
      epoch_binning = 1'b1;
    end

    // A sample that maps outside counts in OUTSIDE even while samples are
    // discarded, since DISCARDED holds only samples not written for any
    // other reason. Until the first frame start the shadow holds reset values.
    if (!epoch_binning && !entry_ambient(entry)) begin
      if (map_bin(entry[71:0], frame_calibration) < 0)
        epoch_outside++;
      else
        epoch_discarded++;
    end else if (entry_ambient(entry)) begin
      epoch_ambient++;
      bench_ambient = entry[47:0];
    end else begin
      bin = map_bin(entry[71:0], frame_calibration);
      if (bin < 0) begin
        epoch_outside++;
      end else begin
        epoch_hits++;
        epoch_bench_hits[epoch_frames - 1]++;
        saturated_before = current_image.saturated;
        current_image.add(bin, sample_intensity(entry[71:0], bench_ambient));
        epoch_saturated += current_image.saturated - saturated_before;
      end
    end
  endfunction

  always @(posedge clk_smp) begin
    logic [75:0] entry;
    smp_edges++;

    if (smp_valid) begin
      sample_taken(presented_entry, presented_frame);
      gate_sample_taken(presented_entry);
    end

    smp_valid       <= 1'b0;
    smp_frame_start <= 1'b0;
    smp_ir_phase    <= 1'b0;

    if (source_idle > 0) begin
      source_idle--;
    end else if (source_enable && !source_mute && source_index <= source_last) begin
      entry = stream[source_index];
      if (entry_frame_start(entry) && !source_gap_done && source_gap[source_frame] > 0) begin
        source_idle     = source_gap[source_frame];
        source_gap_done = 1'b1;
      end else if (!(entry_frame_start(entry) && source_hold)) begin
        if (entry_frame_start(entry)) begin
          source_low      = source_full_rate[source_frame] ? 1'b0 : source_request_low;
          source_gap_done = 1'b0;
        end
        if (source_quiet_ir)
          entry[72] = 1'b0;
        smp_valid       <= 1'b1;
        smp_frame_start <= entry[73];
        smp_ir_phase    <= entry[72];
        smp_data        <= entry[71:0];
        presented_entry  = entry;
        presented_frame  = source_frame;
        if (entry_frame_start(entry))
          source_frame++;
        source_index++;
        source_idle = source_low ? 3 : 0;
      end
    end
  end

  // ==========================================================================
  // IR gate
  // ==========================================================================

  // A reversal seen at the sample taken on clk_smp edge k, with the next
  // sample taken on edge n, must raise smp_ir_gate in the cycle after edge k
  // or k + 1, hold it until edge n, and drop it within one cycle after edge
  // n. The gate may never be high outside such a window.

  typedef struct {
    longint reversal_edge;
    longint next_edge;
    bit     required;
    bit     seen;
  } gate_window_t;

  gate_window_t gate_windows   [$];
  bit           gate_check_on  = 1'b0;
  int           gate_direction = 0;
  int           gate_alternate = 0;
  int           gate_last_x    = -1;
  int           gate_reversals = 0;
  int           gate_rises     = 0;
  logic         gate_previous  = 1'b0;

  function automatic void gate_forget();
    gate_windows.delete();
    gate_direction = 0;
    gate_alternate = 0;
    gate_last_x    = -1;
  endfunction

  function automatic int direction_of(input int previous, input int x, input int direction);
    if (previous < 0 || x == previous)
      return direction;
    return x > previous ? 1 : -1;
  endfunction

  function automatic void gate_sample_taken(input logic [75:0] entry);
    int           x;
    int           direction;
    int           alternate;
    bit           reversal;
    bit           alternate_reversal;
    gate_window_t window;

    x = int'(entry[59:48]);
    foreach (gate_windows[i])
      if (gate_windows[i].next_edge < 0)
        gate_windows[i].next_edge = smp_edges;

    // The frame start clears the direction. Whether its own step of x then
    // sets a direction is left open, so a reversal that only the second
    // reading gives is allowed but not required.
    if (entry_frame_start(entry)) begin
      direction          = 0;
      alternate          = direction_of(gate_last_x, x, 0);
      reversal           = 1'b0;
      alternate_reversal = 1'b0;
    end else begin
      direction          = direction_of(gate_last_x, x, gate_direction);
      alternate          = direction_of(gate_last_x, x, gate_alternate);
      reversal           = gate_direction != 0 && direction != gate_direction;
      alternate_reversal = gate_alternate != 0 && alternate != gate_alternate;
    end
    gate_direction = direction;
    gate_alternate = alternate;
    gate_last_x    = x;

    if (reversal || alternate_reversal) begin
      window.reversal_edge = smp_edges;
      window.next_edge     = -1;
      window.required      = reversal;
      window.seen          = 1'b0;
      gate_windows.push_back(window);
      if (reversal)
        gate_reversals++;
    end
  endfunction

  always @(negedge clk_smp) begin
    bit     allowed;
    bit     gate;
    longint m;
    m    = smp_edges;
    gate = smp_ir_gate === 1'b1;
    if (gate && !gate_previous)
      gate_rises++;
    gate_previous = gate;
    if (gate_check_on) begin
      allowed = 1'b0;
      foreach (gate_windows[i]) begin
        if (m >= gate_windows[i].reversal_edge &&
            (gate_windows[i].next_edge < 0 || m <= gate_windows[i].next_edge + 1))
          allowed = 1'b1;
        if (gate && (m == gate_windows[i].reversal_edge || m == gate_windows[i].reversal_edge + 1))
          gate_windows[i].seen = 1'b1;
        if (gate_windows[i].required && !gate && m >= gate_windows[i].reversal_edge + 1 &&
            gate_windows[i].next_edge >= 0 && m < gate_windows[i].next_edge)
          fail($sformatf("smp_ir_gate low at %0t, before the sample after the reversal was taken",
                         $realtime));
        if (gate_windows[i].required && !gate && m >= gate_windows[i].reversal_edge + 1 &&
            gate_windows[i].next_edge < 0)
          fail($sformatf("smp_ir_gate low at %0t while the sample after the reversal is awaited",
                         $realtime));
      end
      if (gate && !allowed)
        fail($sformatf("smp_ir_gate high at %0t with no x reversal before it", $realtime));
      while (gate_windows.size() > 0 && gate_windows[0].next_edge >= 0 &&
             m > gate_windows[0].next_edge + 1) begin
        if (gate_windows[0].required && !gate_windows[0].seen)
          fail($sformatf("smp_ir_gate did not rise after the x reversal at clk_smp edge %0d (%0t)",
                         gate_windows[0].reversal_edge, $realtime));
        void'(gate_windows.pop_front());
      end
    end
  end

  // ==========================================================================
  // Gaze receiver
  // ==========================================================================

  typedef enum int {READY_HIGH, READY_RANDOM, READY_STALL} ready_policy_t;

  ready_policy_t ready_policy      = READY_HIGH;
  int            ready_percent     = 70;
  bit            ready_stalled     = 1'b0;
  int            beat_index        = 0;
  logic [255:0]  beat_buffer;
  bit            beat_waiting      = 1'b0;
  logic [63:0]   waiting_data;
  logic          waiting_last;
  longint        packets_received  = 0;
  longint        packets_all_runs  = 0;
  longint        lost_field_sum    = 0;
  bit            losses_possible   = 1'b0;
  bit            busy_allowed      = 1'b1;
  longint        worst_latency     = -1;
  bit            latency_measured  = 1'b0;
  int            latency_skip      = -1;
  logic [255:0]  last_packet;
  longint        beat_zero_edge    = -1;

  function automatic bit next_ready();
    case (ready_policy)
      READY_HIGH:   return 1'b1;
      READY_RANDOM: return ready_stalled ? 1'b0 : ($urandom_range(0, 99) < ready_percent);
      default:      return !ready_stalled;
    endcase
  endfunction

  // No output is judged before rst_n has acted once: a gate-level start
  // from all ones or at random holds any value until then.
  bit reset_seen = 1'b0;

  always @(negedge rst_n) begin
    reset_seen = 1'b1;
  end

  // The beat shown now is taken on the next rising edge if gz_ready is high
  always @(negedge clk_core) begin
    bit ready;
    if (rst_n !== 1'b1 || !reset_seen) begin
      beat_index   = 0;
      beat_waiting = 1'b0;
      gz_ready     = 1'b0;
    end else begin
      ready    = next_ready();
      gz_ready = ready;
      if (beat_waiting) begin
        if (gz_valid !== 1'b1)
          fail($sformatf("gz_valid fell at %0t before its beat was taken", $realtime));
        else if (gz_data !== waiting_data || gz_last !== waiting_last)
          fail($sformatf("gz_data or gz_last changed at %0t while the beat waited", $realtime));
      end
      if (gz_valid === 1'b1) begin
        if (gz_last !== (beat_index == 3))
          fail($sformatf("gz_last is %b on beat %0d at %0t", gz_last, beat_index, $realtime));
        beat_waiting = !ready;
        waiting_data = gz_data;
        waiting_last = gz_last;
        if (ready) begin
          beat_buffer[beat_index*64 +: 64] = gz_data;
          if (beat_index == 0)
            beat_zero_edge = core_edges;
          if (beat_index == 0 && latency_measured)
            note_latency(int'(gz_data[63:56]));
          beat_index++;
          if (beat_index == 4) begin
            beat_index = 0;
            packet_received(beat_buffer);
          end
        end
      end else begin
        beat_waiting = 1'b0;
      end
    end
  end

  always @(negedge rst_n) begin
    #1;
    if (gz_valid !== 1'b0)
      fail($sformatf("gz_valid is %b 1 ns after rst_n fell", gz_valid));
  end

  function automatic void note_latency(input int frame);
    longint latency;
    if (frame < epoch_frames && epoch_end_edge[frame] >= 0 && frame != latency_skip) begin
      latency = core_edges + 1 - epoch_end_edge[frame];
      if (latency > worst_latency)
        worst_latency = latency;
    end
  endfunction

  // ==========================================================================
  // Packet check
  // ==========================================================================

  function automatic bit switch_allowed(input int frame);
    foreach (switch_first[i])
      if (frame >= switch_first[i] && frame <= switch_last[i])
        return 1'b1;
    return 1'b0;
  endfunction

  // Reason why a packet does not match an expected packet, or "" if it does
  function automatic string packet_problem(input logic [255:0] packet, input logic [255:0] expected,
                                           input bit fit_known, input int frame);
    logic [7:0]  flags;
    logic [7:0]  expected_flags;
    logic [63:0] mask;
    flags          = field_flags(packet[63:0]);
    expected_flags = field_flags(expected[63:0]);

    if (!losses_possible && field_lost(packet[63:0]) != 0)
      return "lost is not 0 with no packet lost";

    if (flags[FLAG_DROPPED]) begin
      if (flags[FLAG_SWITCH] && !switch_allowed(frame))
        return "SWITCH set with no clock switch during the frame";
      if (!flags[FLAG_SWITCH] && !epoch_drop_ok[frame] && !epoch_drop_must[frame])
        return "DROPPED set on a frame that lost no sample";
      if (!flags[FLAG_NO_FIT])
        return "DROPPED without NO_FIT";
      if (flags[FLAG_FIRST] != expected_flags[FLAG_FIRST])
        return "FIRST differs";
      if (packet[127:64] != 64'h0)
        return "ellipse of a dropped frame is not zero";
    end else if (flags[FLAG_SWITCH]) begin
      return "SWITCH without DROPPED";
    end else if (epoch_drop_must[frame]) begin
      return "frame lost samples but DROPPED is clear";
    end else if (flags[FLAG_FITTER_BUSY] && !busy_allowed) begin
      return "FITTER_BUSY although every frame outlasts a whole fit";
    end else if (flags[FLAG_FITTER_BUSY]) begin
      mask = 64'hffff_f0ff_ffff_f003;
      mask[48 + FLAG_NO_FIT]       = 1'b0;
      mask[48 + FLAG_FITTER_BUSY]  = 1'b0;
      if (((packet[63:0] ^ expected[63:0]) & mask) != 0)
        return "header differs";
      if (!flags[FLAG_NO_FIT])
        return "FITTER_BUSY without NO_FIT";
      if (field_inlier_count(packet[63:0]) != 0 || packet[127:64] != 64'h0)
        return "ellipse or inliers of a FITTER_BUSY frame are not zero";
      if (packet[255:128] != expected[255:128])
        return "glints differ";
    end else begin
      mask = 64'hffff_f0ff_ffff_ffff;
      if (!fit_known) begin
        mask[11:2]             = '0;
        mask[48 + FLAG_NO_FIT] = 1'b0;
      end
      if (((packet[63:0] ^ expected[63:0]) & mask) != 0)
        return "header differs";
      if (fit_known && packet[127:64] != expected[127:64])
        return "ellipse differs";
      if (!fit_known && flags[FLAG_NO_FIT] && packet[127:64] != 64'h0)
        return "ellipse of a NO_FIT frame is not zero";
      if (packet[255:128] != expected[255:128])
        return "glints differ";
    end
    return "";
  endfunction

  function automatic void packet_received(input logic [255:0] packet);
    int          frame;
    logic [7:0]  flags;
    string       problem;

    packets_received++;
    packets_all_runs++;
    last_packet = packet;
    frame       = field_frame(packet[63:0]);
    flags       = field_flags(packet[63:0]);
    lost_field_sum += field_lost(packet[63:0]);

    if (frame >= epoch_frames - 1 || epoch_end_edge[frame] < 0) begin
      fail($sformatf("packet for frame %0d, which has not ended: %s", frame,
                     describe_packet(packet)));
      return;
    end
    if (epoch_received[frame]) begin
      fail($sformatf("second packet for frame %0d: %s", frame, describe_packet(packet)));
      return;
    end
    epoch_received[frame]    = 1'b1;
    epoch_flags[frame]       = flags;
    epoch_packet_edge[frame] = beat_zero_edge;
    $display("packet at %0t: %s", $realtime, describe_packet(packet));
    if (flags[FLAG_DROPPED])
      epoch_dropped_packets++;

    problem = packet_problem(packet, epoch_expected[frame], epoch_fit_known[frame], frame);

    // A frame that started while a calibration change settled may carry the
    // earlier set instead; the bench counts then follow that set
    if (problem != "" && epoch_has_earlier[frame] &&
        packet_problem(packet, epoch_earlier[frame], epoch_earlier_fit[frame], frame) == "") begin
      $display("frame %0d took the set in use before the change", frame);
      problem                = "";
      epoch_hits              += epoch_earlier_hit_delta[frame];
      epoch_outside           += epoch_earlier_outside_delta[frame];
      epoch_saturated         += epoch_earlier_saturated_delta[frame];
      epoch_bench_hits[frame] += epoch_earlier_hit_delta[frame];
    end

    if (problem != "")
      fail($sformatf("packet of frame %0d at %0t: %s\n    received %s\n    expected %s", frame,
                     $realtime, problem, describe_packet(packet), describe_packet(epoch_expected[frame])));
  endfunction

  // ==========================================================================
  // Shared run steps
  // ==========================================================================

  int commits = 0;
  int switches = 0;

  task automatic power_up();
    committed_calibration = reset_calibration();
    current_image = new();
    epoch_clear();
    // Both resets fall after time 0, so that asynchronous resets see an edge
    #(1.0);
    rst_n   = 1'b0;
    presetn = 1'b0;
    #(50.0);
    pulse_check_on = 1'b1;
    #(100.0 + real'($urandom_range(0, 40000)) / 1000.0);
    presetn = 1'b1;
    #(real'($urandom_range(0, 40000)) / 1000.0);
    rst_n = 1'b1;
    repeat (4) @(posedge clk_smp);
    x_check_on    = 1'b1;
    gate_check_on = 1'b1;
    wait_status(STATUS_CORE_READY, 1'b1, 100000.0, "power-up");
    apb_expect(REG_STATUS, 32'h5, 32'h1f, "after power-up");
    apb_expect(REG_MODE, 32'h1, 32'hffff_ffff, "after power-up");
  endtask

  task automatic commit();
    logic [31:0] data;
    bit          error;
    int          waits;
    apb_transfer(1'b1, REG_COMMIT, 32'h1, 1'b0, data, error, waits);
    if (error)
      fail("COMMIT write ends with pslverr while the core is ready");
    if (waits < 1)
      fail("COMMIT write ends without a wait state");
    commits++;
  endtask

  // Staged registers of the case, then COMMIT; used from the next frame start
  task automatic configure(input calibration_t calibration);
    apb_write(REG_X_OFFSET,        calibration.x_offset);
    apb_write(REG_X_SCALE,         calibration.x_scale);
    apb_write(REG_X_SHIFT,         calibration.x_shift);
    apb_write(REG_Y_OFFSET,        calibration.y_offset);
    apb_write(REG_Y_SCALE,         calibration.y_scale);
    apb_write(REG_Y_SHIFT,         calibration.y_shift);
    apb_write(REG_GLINT_THRESHOLD, calibration.glint_threshold);
    apb_write(REG_PUPIL_THRESHOLD, calibration.pupil_threshold);
    apb_write(REG_FIT_REJECT,      calibration.fit_reject);
    commit();
    committed_calibration = calibration;
  endtask

  task automatic configure_case();
    for (int i = 0; i < config_count; i++)
      apb_write(case_config[i][43:32], case_config[i][31:0]);
    commit();
    committed_calibration = case_calibration;
  endtask

  // Frame in progress, as the source sees it
  function automatic int frame_in_progress();
    return epoch_frames - 1;
  endfunction

  task automatic set_mode(input bit low, input bit wait_done);
    logic [31:0] status;
    if (epoch_frames > 0) begin
      switch_first.push_back(frame_in_progress());
      switch_last.push_back(frame_in_progress() + 1);
    end
    apb_write(REG_MODE, {31'h0, low});
    source_request_low = low;
    switches++;
    if (wait_done) begin
      #(200.0);
      wait_status(STATUS_SWITCHING, 1'b0, 20000.0, "clock switch");
      apb_read(REG_STATUS, status);
      if (status[STATUS_CLOCK_LOW] != low)
        fail($sformatf("STATUS.CLOCK_LOW is %b after the switch to %s", status[STATUS_CLOCK_LOW],
                       low ? "CLK_LO" : "CLK_HI"));
    end
  endtask

  // MODE written to the other clock and back while STATUS.SWITCHING is high.
  // The switch in progress must end before the restored request is applied,
  // and the clock must then run on the restored source.
  int reversals = 0;

  task automatic reverse_mode(input bit low);
    logic [31:0] status;
    int          polls;
    if (epoch_frames > 0) begin
      switch_first.push_back(frame_in_progress());
      switch_last.push_back(frame_in_progress() + 1);
    end
    apb_write(REG_MODE, {31'h0, low});

    // STATUS read between the writes in half the cases; without it the
    // second write can still meet the first before the synchronizer
    if ($urandom_range(0, 1) == 1) begin
      apb_read(REG_STATUS, status);
      if (!status[STATUS_SWITCHING])
        fail($sformatf("STATUS.SWITCHING low after MODE requests %s (STATUS %08h)",
                       low ? "CLK_LO" : "CLK_HI", status));
    end else begin
      repeat ($urandom_range(0, 1)) @(negedge pclk);
    end
    apb_write(REG_MODE, {31'h0, !low});
    switches += 2;

    // SWITCHING reaches STATUS through a synchronizer, so the first read
    // waits until the switch to the other clock must be visible
    #(200.0);
    apb_read(REG_STATUS, status);
    if (status[STATUS_SWITCHING])
      reversals++;
    polls = 0;
    while (status[STATUS_SWITCHING] && polls < 500) begin
      apb_read(REG_STATUS, status);
      polls++;
    end
    if (status[STATUS_SWITCHING])
      fail("STATUS.SWITCHING still high 20 us after a reversed request");
    if (status[STATUS_CLOCK_LOW] != !low)
      fail($sformatf("STATUS.CLOCK_LOW is %b after MODE was written back to %s",
                     status[STATUS_CLOCK_LOW], low ? "CLK_HI" : "CLK_LO"));

    u_core_pulse.clear_longest();
    core_cycles(16);
    if (low ? u_core_pulse.longest_ps > 5000 : u_core_pulse.longest_ps < 15000)
      fail($sformatf("clk_core phases up to %0d ps after MODE was written back to %s",
                     u_core_pulse.longest_ps, low ? "CLK_HI" : "CLK_LO"));
  endtask

  // Every ended frame of the epoch has its packet, unless excused
  function automatic int packets_missing();
    int missing;
    missing = 0;
    for (int r = 0; r < epoch_frames - 1; r++)
      if (!epoch_received[r] && !epoch_excused[r])
        missing++;
    return missing;
  endfunction

  task automatic drain(input longint core_limit);
    longint limit;
    wait (source_index > source_last);
    repeat (8) @(posedge clk_smp);
    limit = core_edges + core_limit;
    while (packets_missing() > 0 && core_edges < limit)
      core_cycles(64);
    if (packets_missing() > 0) begin
      for (int r = 0; r < epoch_frames - 1; r++)
        if (!epoch_received[r] && !epoch_excused[r])
          fail($sformatf("no packet for frame %0d within %0d core cycles of the last sample", r,
                         core_limit));
    end
    if (packets_received == 0)
      fail("no packet received");
    core_cycles(2000);
  endtask

  longint counter_samples;
  longint counter_outside;
  longint counter_ambient;
  longint counter_discarded;
  longint counter_frames;
  longint counter_dropped;
  longint counter_lost;
  longint counter_hits;
  longint counter_saturated;
  longint counter_last_hit_total;
  longint counter_high_water;

  task automatic read_counters();
    logic [31:0] data;
    apb_read(REG_SAMPLES,         data); counter_samples        = data;
    apb_read(REG_OUTSIDE,         data); counter_outside        = data;
    apb_read(REG_AMBIENT,         data); counter_ambient        = data;
    apb_read(REG_DISCARDED,       data); counter_discarded      = data;
    apb_read(REG_FRAMES,          data); counter_frames         = data;
    apb_read(REG_DROPPED,         data); counter_dropped        = data;
    apb_read(REG_LOST,            data); counter_lost           = data;
    apb_read(REG_HITS,            data); counter_hits           = data;
    apb_read(REG_SATURATED,       data); counter_saturated      = data;
    apb_read(REG_LAST_HIT_TOTAL,  data); counter_last_hit_total = data;
    apb_read(REG_FIFO_HIGH_WATER, data); counter_high_water     = data;
    $display("counters: samples %0d outside %0d ambient %0d discarded %0d frames %0d dropped %0d lost %0d hits %0d saturated %0d last_hit_total %0d fifo_high_water %0d",
             counter_samples, counter_outside, counter_ambient, counter_discarded, counter_frames,
             counter_dropped, counter_lost, counter_hits, counter_saturated,
             counter_last_hit_total, counter_high_water);
  endtask

  // Counters at quiescence against the bench's own counts
  task automatic check_counters(input bit exact, input longint lost);
    read_counters();
    if (counter_samples != counter_ambient + counter_outside + counter_discarded + counter_hits)
      fail($sformatf("SAMPLES %0d is not AMBIENT + OUTSIDE + DISCARDED + HITS = %0d",
                     counter_samples,
                     counter_ambient + counter_outside + counter_discarded + counter_hits));
    if (counter_samples != epoch_samples)
      fail($sformatf("SAMPLES is %0d, the bench sent %0d", counter_samples, epoch_samples));
    if (counter_frames != epoch_frames)
      fail($sformatf("FRAMES is %0d, the bench sent %0d frame starts", counter_frames,
                     epoch_frames));
    if (counter_lost != lost)
      fail($sformatf("LOST is %0d, the bench counts %0d", counter_lost, lost));
    if (counter_dropped != epoch_dropped_packets && lost == 0)
      fail($sformatf("DROPPED is %0d, %0d packets carried DROPPED", counter_dropped,
                     epoch_dropped_packets));
    if (counter_high_water < 1 || counter_high_water > 17)
      fail($sformatf("FIFO_HIGH_WATER is %0d, the FIFO holds 17 with its output register", counter_high_water));
    if (exact) begin
      if (counter_ambient != epoch_ambient || counter_outside != epoch_outside ||
          counter_hits != epoch_hits || counter_discarded != epoch_discarded)
        fail($sformatf("counters differ from the bench: ambient %0d/%0d outside %0d/%0d hits %0d/%0d discarded %0d/%0d",
                       counter_ambient, epoch_ambient, counter_outside, epoch_outside,
                       counter_hits, epoch_hits, counter_discarded, epoch_discarded));
      if (counter_saturated != epoch_saturated)
        fail($sformatf("SATURATED is %0d, the bench counts %0d", counter_saturated,
                       epoch_saturated));
      if (epoch_frames >= 2 && counter_last_hit_total !=
          ((epoch_bench_hits[epoch_frames - 2] > HIT_LIMIT) ? HIT_LIMIT :
           epoch_bench_hits[epoch_frames - 2]))
        fail($sformatf("LAST_HIT_TOTAL is %0d, frame %0d had %0d hits", counter_last_hit_total,
                       epoch_frames - 2, epoch_bench_hits[epoch_frames - 2]));
    end
  endtask

  function automatic void print_throughput();
    real cycles_per_sample;
    longint taken;
    taken = counter_samples - counter_discarded;
    if (measure_first_edge < 0 || taken <= 0) begin
      fail("no sample measured for cycles_per_sample");
      return;
    end
    cycles_per_sample = real'(measure_last_edge - measure_first_edge) / real'(taken);
    $display("%0d core cycles for %0d samples taken in: %0.5f", measure_last_edge -
             measure_first_edge, taken, cycles_per_sample);
    $display("FIGURE cycles_per_sample %0.2f", cycles_per_sample);
    if (cycles_per_sample > 3.2)
      fail($sformatf("cycles_per_sample %0.4f is above 3.2", cycles_per_sample));
  endfunction

  function automatic void print_figures(input bit throughput);
    if (throughput)
      print_throughput();
    $display("FIGURE fifo_high_water %0d", counter_high_water);
    if (latency_measured) begin
      if (worst_latency < 0)
        fail("no packet latency measured");
      else
        $display("FIGURE result_latency_cycles %0d", worst_latency);
      if (worst_latency > 40000)
        fail($sformatf("result latency %0d core cycles is above 40,000", worst_latency));
    end
  endfunction

  // Wait until the source is a given fraction into a case frame
  task automatic wait_into_frame(input int frame, input int percent);
    int target;
    target = frame_first[frame] + (frame_first[frame + 1] - frame_first[frame]) * percent / 100;
    wait (source_index >= target);
  endtask

  // Release a reset at a random point of the first half of a pclk low phase,
  // so that an access can start in the first cycle after release
  task automatic release_before_pclk();
    @(negedge pclk);
    #(real'($urandom_range(500, 8000)) / 1000.0);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // Idle clk_smp cycles before a frame start, so that every frame lasts at
  // least a given number of sample periods in FULL
  function automatic void pad_frames(input int minimum);
    int length;
    for (int k = 0; k < case_frames; k++) begin
      length = frame_first[k + 1] - frame_first[k];
      if (length < minimum)
        source_gap[k + 1] = minimum - length;
    end
  endfunction

  task automatic run_case(input string default_case, input bit low, input int frames,
                          input bit throughput, input int minimum_frame);
    int last_frame;
    load_case(case_name != "" ? case_name : default_case);
    pad_frames(minimum_frame);
    power_up();
    configure_case();
    if (!low)
      set_mode(1'b0, 1'b1);
    last_frame = (frames > 0 && frames < case_frames) ? frames : case_frames;
    latency_measured = ready_policy == READY_HIGH;
    measure_on = throughput;
    source_start(0, frame_first[last_frame]);
    drain(60000);
    check_counters(1'b1, 0);
    print_figures(throughput);
  endtask

  task automatic test_workload();
    watchdog_ns = 40.0e6;
    run_case("workload", 1'b0, 0, 1'b1, 0);
  endtask

  task automatic test_low();
    watchdog_ns = 60.0e6;
    run_case("short", 1'b1, 4, 1'b1, 0);
    apb_expect(REG_STATUS, 32'h1, 32'h1, "LOW run");
  endtask

  task automatic test_short_frames();
    watchdog_ns = 40.0e6;
    ready_policy  = READY_RANDOM;
    ready_percent = 85;
    run_case("short", 1'b0, 0, 1'b0, 0);
    if (counter_discarded != 0 || counter_dropped != 0)
      fail("short frames lost samples");
    for (int k = 0; k < case_frames; k++)
      if ((frame_first[k + 1] - frame_first[k]) * 25.0 / clk_hi_period > 13000.0)
        fail($sformatf("frame %0d lasts more than 13,000 core cycles", k));
  endtask

  task automatic test_overscan();
    watchdog_ns = 40.0e6;
    run_case("overscan", 1'b0, 0, 1'b0, 0);
    if (counter_outside == 0)
      fail("no sample mapped outside the image");
    if (counter_saturated != 0)
      fail($sformatf("%0d samples met a saturated bin", counter_saturated));
  endtask

  // Five FULL-LOW-FULL round trips at random points
  task automatic test_clock_switch();
    longint first_edge;
    longint span;
    logic [31:0] data;
    watchdog_ns = 40.0e6;
    load_case(case_name != "" ? case_name : "short");
    power_up();
    configure_case();
    set_mode(1'b0, 1'b1);
    apb_write(REG_IRQ_ENABLE, 32'h6);
    apb_write(REG_IRQ_STATUS, 32'hf);
    latency_measured = 1'b1;
    source_start(0, frame_first[case_frames]);
    wait (epoch_frames >= 1);
    first_edge = core_edges;
    for (int trip = 0; trip < 5; trip++) begin
      core_cycles($urandom_range(1500, 8500));
      reverse_mode(1'b1);
      set_mode(1'b1, 1'b1);
      #(200.0);
      apb_read(REG_IRQ_STATUS, data);
      if (!data[IRQ_SWITCH_DONE] || apb_irq !== 1'b1)
        fail($sformatf("SWITCH_DONE not raised after switch %0d (IRQ_STATUS %08h, apb_irq %b)",
                       switches, data, apb_irq));
      apb_write(REG_IRQ_STATUS, 32'h4);
      core_cycles($urandom_range(1500, 8500));
      reverse_mode(1'b0);
      set_mode(1'b0, 1'b1);
      apb_write(REG_IRQ_STATUS, 32'h4);
    end
    span = core_edges - first_edge;
    $display("five round trips and %0d reversed requests within %0d core cycles", reversals,
             span);
    if (span > 100000)
      fail($sformatf("round trips took %0d core cycles", span));
    if (epoch_frames >= case_frames)
      fail("the case ended before the round trips");
    if (reversals == 0)
      fail("no request was reversed during a switch");
    drain(60000);
    check_counters(1'b0, 0);
    foreach (switch_first[i]) begin
      bit found;
      found = 1'b0;
      for (int r = switch_first[i]; r <= switch_last[i] && r < epoch_frames - 1; r++)
        if (epoch_received[r] && epoch_flags[r][FLAG_SWITCH])
          found = 1'b1;
      if (!found)
        fail($sformatf("no frame flagged SWITCH for switch %0d (frames %0d to %0d)", i,
                       switch_first[i], switch_last[i]));
    end
    apb_read(REG_IRQ_STATUS, data);
    if (!data[IRQ_DROPPED])
      fail("IRQ_STATUS.DROPPED not set after switched frames");
    print_figures(1'b0);
  endtask

  // DROPPED interrupt
  bit dropped_watch_on   = 1'b0;
  bit dropped_watch_busy = 1'b0;
  int dropped_irqs       = 0;

  task automatic watch_dropped();
    logic [31:0] data;
    dropped_watch_busy = 1'b1;
    while (dropped_watch_on) begin
      apb_read(REG_IRQ_STATUS, data);
      if (data[IRQ_DROPPED]) begin
        dropped_irqs++;
        apb_write(REG_IRQ_STATUS, 32'h1 << IRQ_DROPPED);
        apb_read(REG_IRQ_STATUS, data);
        if (data[IRQ_DROPPED])
          fail($sformatf("IRQ_STATUS.DROPPED set again at %0t right after its W1C", $realtime));
      end
    end
    dropped_watch_busy = 1'b0;
  endtask

  // 40 MS/s kept in LOW for frame 1. That frame lasts about 3,000 core
  // cycles, less than an image pass, so the binner then waits for free images
  // and frames 2 to 5 may lose samples too, each with its own packet.
  task automatic test_rate_overflow();
    watchdog_ns = 60.0e6;
    load_case(case_name != "" ? case_name : "short");
    if (case_frames < 9)
      fail("case too short for the overflow run");
    power_up();
    configure_case();
    source_full_rate[1] = 1'b1;
    epoch_drop_must[1]  = 1'b1;
    for (int r = 2; r <= 5; r++)
      epoch_drop_ok[r] = 1'b1;
    latency_measured    = 1'b1;
    source_start(0, frame_first[8]);

    // DROPPED cleared as soon as it is seen, up to the start of frame 6,
    // which ends the last frame that may be dropped. Dropped frames end a
    // frame apart, so the bit must read 0 right after the W1C.
    dropped_watch_on = 1'b1;
    fork
      watch_dropped();
    join_none
    wait (epoch_frames >= 7);
    dropped_watch_on = 1'b0;
    wait (!dropped_watch_busy);
    drain(60000);
    if (dropped_irqs == 0)
      fail("IRQ_STATUS.DROPPED never raised by the overflowed frames");
    check_counters(1'b0, 0);
    if (counter_discarded == 0)
      fail("no sample discarded at 40 MS/s in LOW");
    if (counter_high_water != 17)
      fail($sformatf("FIFO_HIGH_WATER is %0d after an overflow, a full FIFO holds 17", counter_high_water));
    for (int r = 0; r < 8; r++)
      if (!epoch_received[r])
        fail($sformatf("frame %0d has no packet", r));
    print_figures(1'b0);
  endtask

  // rst_n alone in the middle of a frame, after one and after two COMMITs
  task automatic reset_core_once(input int frame, input logic [11:0] waiting_address,
                                 input string label);
    longint      reset_edge;
    logic [31:0] data;
    bit          error;
    int          waits;

    // rst_n falls while an access waits for the core domain
    wait_into_frame(frame, $urandom_range(10, 35));
    fork
      apb_transfer(1'b0, waiting_address, 32'h0, 1'b0, data, error, waits);
      begin
        @(posedge apb_penable);
        #(real'($urandom_range(0, 7812)) / 1000.0);
        reset_edge    = core_edges;
        rst_n         = 1'b0;
        x_check_on    = 1'b0;
        gate_check_on = 1'b0;
      end
    join
    if (error !== 1'b1)
      fail($sformatf("%s: read of %03h in progress when rst_n fell ends without pslverr",
                     label, waiting_address));
    reset_core_recover(frame, reset_edge, label);
  endtask

  // From rst_n low in a frame to the restart of the case after release
  task automatic reset_core_recover(input int frame, input longint reset_edge,
                                    input string label);
    for (int r = 0; r < epoch_frames; r++)
      if (!epoch_received[r] && epoch_end_edge[r] >= 0 && reset_edge - epoch_end_edge[r] < 45000)
        epoch_excused[r] = 1'b1;
    if (packets_missing() > 0)
      fail($sformatf("%s: packets missing before rst_n", label));
    source_quiet_ir    = 1'b1;
    source_request_low = 1'b1;
    source_last        = frame_first[frame + 1] - 1;

    apb_expect_error(1'b0, REG_SAMPLES, 1'b0, {label, ", rst_n low"});
    apb_expect_error(1'b1, REG_COMMIT, 1'b0, {label, ", rst_n low"});
    apb_expect_error(1'b0, REG_DEBUG_DATA, 1'b0, {label, ", rst_n low"});
    apb_expect(REG_ID, 32'hCAB00100, 32'hffff_ffff, {label, ", rst_n low"});
    source_mute = 1'b1;
    repeat (2) @(posedge clk_smp);
    #(real'($urandom_range(0, 100000)) / 1000.0);

    release_before_pclk();
    rst_n = 1'b1;
    epoch_clear();
    current_image.clear();
    gate_forget();
    apb_expect_error(1'b1, REG_COMMIT, 1'b1, {label, ", first cycle after rst_n"});
    apb_expect_error(1'b0, REG_FRAMES, 1'b0, {label, ", after rst_n"});
    apb_expect(REG_MODE, 32'h1, 32'hffff_ffff, {label, ", after rst_n"});
    apb_expect(REG_STATUS, 32'h0, 32'h4, {label, ", after rst_n"});
    repeat (8) @(posedge clk_smp);
    source_mute   = 1'b0;
    x_check_on    = 1'b1;
    gate_check_on = 1'b1;
    wait_status(STATUS_CORE_READY, 1'b1, 100000.0, {label, ", clearing"});
    wait_status(STATUS_SWITCHING, 1'b0, 20000.0, {label, ", switch to CLK_LO"});
    apb_expect(REG_STATUS, 32'h1, 32'h1, {label, ", CLK_LO after rst_n"});

    // Rest of the interrupted frame is discarded, then the case starts again
    wait (source_index > source_last);
    repeat (8) @(posedge clk_smp);
    source_quiet_ir = 1'b0;
    source_start(0, frame_first[case_frames]);
  endtask

  task automatic test_reset_core();
    watchdog_ns = 60.0e6;
    load_case(case_name != "" ? case_name : "short");
    if (case_frames < 6)
      fail("case too short for the reset run");
    power_up();
    configure_case();
    set_mode(1'b0, 1'b1);
    latency_measured = 1'b1;
    source_start(0, frame_first[case_frames]);

    // Odd number of COMMITs
    reset_core_once(2, REG_DEBUG_DATA, "first rst_n");
    wait (epoch_frames >= 2);
    u_core_pulse.clear_longest();
    core_cycles(200);
    if (u_core_pulse.longest_ps < 15000)
      fail("core clock is not CLK_LO after rst_n");
    wait_into_frame(1, 50);
    set_mode(1'b0, 1'b1);
    wait_into_frame(3, 40);
    commit();
    if (commits % 2 != 0)
      fail("second reset does not follow an even number of COMMITs");

    // Even number of COMMITs
    reset_core_once(4, REG_FRAMES, "second rst_n");

    // COMMIT cut by rst_n before its hold, before its acknowledge, then
    // after it. The packet of frame 0 arrives during frame 2, and each later
    // cut waits for it because a reset excuses the packets of the frames
    // just before it.
    reset_core_in_commit(1, 0, "third rst_n");
    wait (epoch_received[0]);
    if (epoch_frames + 1 >= case_frames)
      fail("case too short for the fourth reset");
    reset_core_in_commit(epoch_frames, 1, "fourth rst_n");
    wait (epoch_received[0]);
    if (epoch_frames + 1 >= case_frames)
      fail("case too short for the fifth reset");
    reset_core_in_commit(epoch_frames, 2, "fifth rst_n");
    wait (epoch_frames >= 1);
    source_last = frame_first[1];
    drain(60000);
    check_counters(1'b1, 0);
    print_figures(1'b0);
  endtask

  // rst_n alone while a COMMIT of another set waits for the sample domain.
  // Falling 1 to 9 ns after the setup, before the edge that registers the
  // COMMIT, CORE_READY is seen low while the handshake is in COMMIT_WAIT.
  // Before the acknowledge (71 to 89 ns) the sample domain never answers.
  // Both are cancelled with pslverr. After it (91 to 109 ns) the pclk edge
  // at 90 ns has already sampled the acknowledge and CORE_READY is seen low
  // only at 130 ns, after the load, so the COMMIT completes. Frame 0 after
  // the reset shows which set is in use.
  task automatic reset_core_in_commit(input int frame, input int phase,
                                      input string label);
    bit           acknowledged;
    calibration_t staged;
    longint       reset_edge;
    realtime      setup;
    logic [31:0]  data;
    bit           error;
    int           waits;
    acknowledged = phase == 2;
    staged = moved_calibration('h40, 'h40);
    wait_into_frame(frame, $urandom_range(10, 35));
    stage_set(staged);
    @(negedge pclk);
    while (!beat_phase($realtime))
      @(negedge pclk);
    setup = $realtime;
    fork
      apb_transfer(1'b1, REG_COMMIT, 32'h1, 1'b1, data, error, waits);
      begin
        if (phase == 0)
          #(1.0 + real'($urandom_range(0, 80)) / 10.0);
        else
          #((acknowledged ? 91.0 : 71.0) + real'($urandom_range(0, 180)) / 10.0);
        reset_edge    = core_edges;
        rst_n         = 1'b0;
        x_check_on    = 1'b0;
        gate_check_on = 1'b0;
        $display("%s: rst_n falls %0.1f ns after the COMMIT setup", label, $realtime - setup);
      end
    join
    if (error !== !acknowledged)
      fail($sformatf("%s: COMMIT cut by rst_n %s its acknowledge ends with pslverr %b, expected %b",
                     label, acknowledged ? "after" : "before", error, !acknowledged));
    if (error === 1'b0) begin
      committed_calibration = staged;
      commits++;
    end
    $display("%s: COMMIT ends after %0d wait states with pslverr %b", label, waits, error);
    reset_core_recover(frame, reset_edge, label);
  endtask

  // presetn alone: no switch, no drop, the calibration in use unchanged.
  // +part=traffic or +part=commit runs one part alone, and +window=N the
  // COMMIT window of frame N alone.
  string reset_apb_part   = "";
  int    reset_apb_window = 0;

  // Longest handshake of a COMMIT, and the wait of an access in the first
  // cycle after presetn while the port's synchronizer releases it
  localparam int HANDSHAKE_LIMIT  = 21;
  localparam int PORT_RESET_WAITS = 2;

  task automatic test_reset_apb();
    bit traffic_part;
    bit commit_part;
    watchdog_ns = 40.0e6;
    void'($value$plusargs("part=%s", reset_apb_part));
    void'($value$plusargs("window=%d", reset_apb_window));
    traffic_part = reset_apb_window == 0 && reset_apb_part != "commit";
    commit_part  = reset_apb_part != "traffic";
    load_case(case_name != "" ? case_name : "short");
    if (case_frames < 6)
      fail("case too short for the presetn run");
    power_up();
    configure_case();
    set_mode(1'b0, 1'b1);
    apb_write(REG_IRQ_ENABLE, 32'h1);
    latency_measured = 1'b1;
    u_core_pulse.clear_longest();
    source_start(0, frame_first[case_frames]);

    if (traffic_part)
      presetn_in_traffic();
    if (commit_part) begin
      wait (epoch_frames >= 5);
      presetn_commit_windows();
    end else begin
      source_last = frame_first[5];
    end

    if (u_core_pulse.longest_ps > 5000)
      fail($sformatf("core clock phase of %0d ps after presetn: the clock switched",
                     u_core_pulse.longest_ps));
    drain(60000);
    check_counters(1'b1, 0);
    if (counter_dropped != 0)
      fail("a frame was dropped around presetn");
    print_figures(1'b0);
  endtask

  // Staged registers of a set, without COMMIT
  task automatic stage_set(input calibration_t calibration);
    apb_write(REG_X_OFFSET,        calibration.x_offset);
    apb_write(REG_X_SCALE,         calibration.x_scale);
    apb_write(REG_X_SHIFT,         calibration.x_shift);
    apb_write(REG_Y_OFFSET,        calibration.y_offset);
    apb_write(REG_Y_SCALE,         calibration.y_scale);
    apb_write(REG_Y_SHIFT,         calibration.y_shift);
    apb_write(REG_GLINT_THRESHOLD, calibration.glint_threshold);
    apb_write(REG_PUPIL_THRESHOLD, calibration.pupil_threshold);
    apb_write(REG_FIT_REJECT,      calibration.fit_reject);
  endtask

  task automatic expect_staged(input calibration_t calibration, input string what);
    apb_expect(REG_X_OFFSET,        calibration.x_offset,        32'hffff_ffff, what);
    apb_expect(REG_X_SCALE,         calibration.x_scale,         32'hffff_ffff, what);
    apb_expect(REG_X_SHIFT,         calibration.x_shift,         32'hffff_ffff, what);
    apb_expect(REG_Y_OFFSET,        calibration.y_offset,        32'hffff_ffff, what);
    apb_expect(REG_Y_SCALE,         calibration.y_scale,         32'hffff_ffff, what);
    apb_expect(REG_Y_SHIFT,         calibration.y_shift,         32'hffff_ffff, what);
    apb_expect(REG_GLINT_THRESHOLD, calibration.glint_threshold, 32'hffff_ffff, what);
    apb_expect(REG_PUPIL_THRESHOLD, calibration.pupil_threshold, 32'hffff_ffff, what);
    apb_expect(REG_FIT_REJECT,      calibration.fit_reject,      32'hffff_ffff, what);
  endtask

  // The case set with the image moved in x and another pupil threshold, so
  // that its frames differ from those of the case set
  function automatic calibration_t moved_calibration(input int x_step, input int pupil_step);
    calibration_t calibration;
    calibration = case_calibration;
    calibration.x_offset        = (calibration.x_offset + x_step) & 'hfff;
    calibration.pupil_threshold = (calibration.pupil_threshold + pupil_step) & 'hfff;
    return calibration;
  endfunction

  // presetn twice in mid-traffic. A set staged before the first is kept and
  // stays out of use, and a COMMIT in the first cycle after the second puts
  // it in use from frame 4.
  task automatic presetn_in_traffic();
    calibration_t staged;
    logic [31:0]  data;
    bit           error;
    int           waits;
    staged = moved_calibration('h20, 'h40);

    // First presetn, with a staged set and the debug index written before it
    wait_into_frame(1, $urandom_range(20, 60));
    stage_set(staged);
    apb_write(REG_DEBUG_ADDR, 32'h2155);
    #(real'($urandom_range(0, 19999)) / 1000.0);
    presetn = 1'b0;
    $display("presetn falls at %0.3f ns in frame 1, staged set not committed", $realtime);
    #(real'($urandom_range(20000, 200000)) / 1000.0);
    release_before_pclk();
    presetn = 1'b1;
    apb_transfer(1'b1, REG_X_OFFSET, 32'h123, 1'b1, data, error, waits);
    apb_expect(REG_X_OFFSET, 32'h123, 32'hffff_ffff, "write in the first cycle after presetn");
    apb_write(REG_X_OFFSET, staged.x_offset);
    expect_staged(staged, "staged set after presetn");
    apb_expect(REG_COMMIT, 32'h0, 32'hffff_ffff, "after presetn");
    apb_expect(REG_IRQ_ENABLE, 32'h0, 32'hffff_ffff, "after presetn");
    apb_expect(REG_DEBUG_ADDR, 32'h0, 32'hffff_ffff, "after presetn");
    apb_expect(REG_MODE, 32'h0, 32'hffff_ffff, "after presetn");
    apb_expect(REG_STATUS, 32'h4, 32'h1f, "after presetn");

    // Second presetn. Frames 2 and 3 keep the case set, and the COMMIT in
    // the first cycle after release puts the staged set in use from frame 4.
    wait_into_frame(3, $urandom_range(30, 60));
    #(real'($urandom_range(0, 19999)) / 1000.0);
    presetn = 1'b0;
    $display("presetn falls at %0.3f ns in frame 3", $realtime);
    #(real'($urandom_range(20000, 200000)) / 1000.0);
    release_before_pclk();
    presetn = 1'b1;
    earlier_calibration   = committed_calibration;
    earlier_until         = 1.0e15;
    committed_calibration = staged;
    apb_transfer(1'b1, REG_COMMIT, 32'h1, 1'b1, data, error, waits);
    earlier_until = $realtime + 100.0;
    commits++;
    $display("COMMIT in the first cycle after presetn in frame 3: %0d wait states", waits);
    if (error !== 1'b0 || waits < 1 || waits > PORT_RESET_WAITS + HANDSHAKE_LIMIT)
      fail($sformatf("COMMIT in the first cycle after presetn ends after %0d wait states with pslverr %b",
                     waits, error));
    expect_staged(staged, "staged set after COMMIT");
    apb_expect(REG_STATUS, 32'h4, 32'h1f, "after COMMIT");
  endtask

  // ==========================================================================
  // presetn during a COMMIT
  // ==========================================================================

  bit presetn_fell           = 1'b0;
  bit presetn_done           = 1'b0;
  int commit_reference_waits = -1;

  // Every 16th IR-on sample of the given frames moved to y angle 0. Only a
  // zero X_SCALE or a large X_SHIFT bins those samples while Y keeps its reset
  // values, so a staged write that reaches the committed set shows in hit_total.
  function automatic void move_to_row_zero(input int first, input int last);
    int moved;
    for (int k = first; k <= last; k++) begin
      moved = 0;
      for (int i = frame_first[k] + 1; i < frame_first[k + 1]; i++) begin
        if (entry_ambient(stream[i]))
          continue;
        if (moved % 16 == 0)
          stream[i][71:60] = 12'h000;
        moved++;
      end
      frame_changed[k] = 1'b1;
    end
  endfunction

  // A case frame once more after the last frame, closed by a frame start
  function automatic void append_frame(input int frame);
    int length;
    length = frame_first[frame + 1] - frame_first[frame];
    for (int i = 0; i <= length; i++)
      stream[stream_length - 1 + i] = stream[frame_first[frame] + i];
    stream_length += length;
    index_stream();
  endfunction

  // Time at which a frame start entry is taken, called at a falling edge of
  // clk_smp while the source sends one sample per cycle
  function automatic realtime frame_start_time(input int index);
    return $realtime + 37.5 + 25.0 * real'(index - source_index);
  endfunction

  // Pulses are placed at one phase of the 100 ns beat of pclk and clk_smp.
  // The COMMIT is set up on a pclk falling edge 64.5 ns before a clk_smp
  // rising edge that leads a pclk rising edge by 5.5 ns. A pulse of 1 to 3 ns
  // just after that clk_smp edge meets the acknowledged hold, and it is
  // released before the next pclk edge.
  function automatic bit beat_phase(input realtime setup);
    real steps;
    steps = (setup + 64.5 - smp_rise_time) / 25.0;
    return steps - $floor(steps + 0.001) < 0.002;
  endfunction

  task automatic presetn_pulse(input realtime fall, input real width);
    #(fall - $realtime);
    presetn      = 1'b0;
    presetn_fell = 1'b1;
    #(width);
    presetn      = 1'b1;
    presetn_done = 1'b1;
  endtask

  // COMMIT at the phase of the windows with no presetn, whose length gives
  // the end of a COMMIT that presetn cuts
  task automatic commit_reference();
    logic [31:0] data;
    bit          error;
    int          waits;
    @(negedge pclk);
    while (!beat_phase($realtime))
      @(negedge pclk);
    apb_transfer(1'b1, REG_COMMIT, 32'h1, 1'b1, data, error, waits);
    commits++;
    if (error !== 1'b0 || waits < 1 || waits > HANDSHAKE_LIMIT)
      fail($sformatf("reference COMMIT ends after %0d wait states with pslverr %b", waits, error));
    commit_reference_waits = waits;
    $display("COMMIT at the phase of the windows: %0d wait states", waits);
  endtask

  // A staged write or COMMIT that starts while the COMMIT that presetn cut
  // is still in its handshake must end after it, within the limit. Any other
  // access goes on as usual. apb_pready was seen on the falling edge
  // waits + 1 cycles after the access started.
  function automatic void judge_after_release(input string label, input realtime start,
                                              input realtime uncut_end, input int waits,
                                              input bit error, input int limit,
                                              input int least, input bit held);
    realtime finish;
    bit      early;
    bit      busy;
    early  = uncut_end > start + 0.01;
    busy   = held && early;
    finish = start + 20.0 * real'(1 + waits);
    if (early)
      $display("%s: starts %0.1f ns before the end of an uncut COMMIT, %0d wait states (limit %0d)",
               label, uncut_end - start, waits, limit);
    else
      $display("%s: starts %0.1f ns after the end of an uncut COMMIT, %0d wait states (limit %0d)",
               label, start - uncut_end, waits, limit);
    if (error !== 1'b0)
      fail($sformatf("%s: ends with pslverr after presetn", label));
    if (waits > limit || waits < least)
      fail($sformatf("%s: ends after %0d wait states after presetn, limit %0d", label, waits,
                     limit));
    if (busy && finish < uncut_end - 0.01)
      fail($sformatf("%s: ends at %0.1f ns, before the COMMIT cut by presetn can end at %0.1f ns",
                     label, finish, uncut_end));
  endfunction

  // A set is staged and committed, and presetn falls offset ns after the
  // COMMIT setup edge. The frame start of the given frame is taken lead to
  // lead + 100 ns after presetn falls. The first access after release is the
  // COMMIT again, or a read and a staged write, then come staged writes with
  // no COMMIT.
  task automatic presetn_in_commit(input int frame, input string window, input real offset,
                                   input real width, input real lead, input bit first_commit,
                                   input calibration_t staged);
    realtime     frame_time;
    realtime     latest;
    realtime     setup;
    realtime     fall;
    realtime     uncut_end;
    realtime     first_start;
    logic [31:0] data;
    bit          error;
    int          waits;
    bit          ended;
    bit          busy;
    string       label;

    label = $sformatf("presetn %0.1f ns, %0.1f ns into the COMMIT (%s), frame %0d", width,
                      offset, window, frame);
    if (first_commit)
      label = {label, ", COMMIT first"};
    else
      label = {label, ", read first"};
    wait (source_index >= frame_first[frame] - 160);
    stage_set(staged);

    @(negedge clk_smp);
    frame_time = frame_start_time(frame_first[frame]);
    latest     = frame_time - lead - offset;
    setup      = pclk_rise_time + 10.0;
    while (setup + 20.0 <= latest)
      setup += 20.0;
    while (!beat_phase(setup) && setup > $realtime)
      setup -= 20.0;
    if (setup < $realtime + 30.0 || !beat_phase(setup)) begin
      fail($sformatf("%s: no COMMIT start fits before the frame start", label));
      return;
    end
    fall      = setup + offset;
    uncut_end = setup + 20.0 * real'(1 + commit_reference_waits);

    // COMMIT, left by the master once presetn has fallen
    #(setup - $realtime - 1.0);
    @(negedge pclk);
    if ($realtime - setup > 0.01 || setup - $realtime > 0.01)
      fail($sformatf("%s: COMMIT set up at %0t instead of %0t", label, $realtime, setup));
    earlier_calibration   = committed_calibration;
    earlier_until         = 1.0e15;
    committed_calibration = staged;
    presetn_fell = 1'b0;
    presetn_done = 1'b0;
    fork
      presetn_pulse(fall, width);
    join_none
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= 1'b1;
    apb_paddr   <= REG_COMMIT;
    apb_pwdata  <= 32'h1;
    @(negedge pclk);
    apb_penable <= 1'b1;
    waits = 0;
    ended = 1'b0;
    forever begin
      if (presetn_fell)
        break;
      if (apb_pready === 1'b1) begin
        ended = 1'b1;
        break;
      end
      waits++;
      @(negedge pclk);
    end

    if (ended) begin
      if (apb_pslverr !== 1'b0 || waits < 1)
        fail($sformatf("%s: COMMIT ends after %0d wait states with pslverr %b", label, waits,
                       apb_pslverr));
      earlier_until = $realtime + 100.0;
      commits++;
      @(negedge pclk);
      apb_psel    <= 1'b0;
      apb_penable <= 1'b0;
      wait (presetn_done);
      @(negedge pclk);
    end else if (!presetn_done) begin
      apb_psel    <= 1'b0;
      apb_penable <= 1'b0;
      wait (presetn_done);
      @(negedge pclk);
    end
    if (ended)
      $display("%s: COMMIT ended after %0d wait states, presetn fell at %0.3f ns", label, waits,
               fall);
    else
      $display("%s: COMMIT left by the master after %0d wait states, presetn fell at %0.3f ns",
               label, waits, fall);

    // First access after release. A COMMIT or staged write that meets the
    // cut COMMIT in its handshake waits until that has ended, at most 21
    // cycles, and a COMMIT then runs a handshake of its own. A read does not
    // wait for the handshake.
    first_start = $realtime;
    busy        = uncut_end > first_start + 0.01;
    if (first_commit) begin
      apb_transfer(1'b1, REG_COMMIT, 32'h1, 1'b1, data, error, waits);
      commits++;
      judge_after_release({label, ", COMMIT"}, first_start, uncut_end, waits, error,
                          busy ? 2 * HANDSHAKE_LIMIT : PORT_RESET_WAITS + HANDSHAKE_LIMIT, 1,
                          1'b1);
    end else begin
      apb_transfer(1'b0, REG_IRQ_ENABLE, 32'h0, 1'b1, data, error, waits);
      judge_after_release({label, ", read"}, first_start, uncut_end, waits, error,
                          PORT_RESET_WAITS, 0, 1'b0);
      if (data !== 32'h0)
        fail($sformatf("%s: IRQ_ENABLE reads %08h after presetn", label, data));

      // Staged write back to back with the read
      first_start = $realtime;
      busy        = uncut_end > first_start + 0.01;
      apb_transfer(1'b1, REG_X_SCALE, 32'h0, 1'b1, data, error, waits);
      judge_after_release({label, ", staged write"}, first_start, uncut_end, waits, error,
                          busy ? HANDSHAKE_LIMIT : 0, 0, 1'b1);
    end
    if (!ended)
      earlier_until = $realtime + 100.0;

    // Staged writes, none committed; the rest of the set is kept
    if (first_commit)
      apb_write(REG_X_SCALE, 32'h0);
    apb_write(REG_Y_OFFSET, 32'h0);
    apb_write(REG_X_SHIFT, 32'h1f);
    staged.x_scale  = 0;
    staged.y_offset = 0;
    staged.x_shift  = 'h1f;
    expect_staged(staged, {label, ", staged set"});
    apb_expect(REG_COMMIT, 32'h0, 32'hffff_ffff, {label, ", COMMIT"});
    apb_expect(REG_IRQ_ENABLE, 32'h0, 32'hffff_ffff, {label, ", IRQ_ENABLE"});
    apb_expect(REG_MODE, 32'h0, 32'hffff_ffff, {label, ", MODE"});

    wait (frame_start_seen >= frame_time - 0.01);
    if (frame_start_seen - frame_time > 0.01)
      fail($sformatf("%s: frame start taken at %0t instead of %0t", label, frame_start_seen,
                     frame_time));
    $display("%s: frame start %0.1f ns after presetn fell", label, frame_time - fall);
  endtask

  // Six windows with the COMMIT in the first cycle after release (frames 5
  // to 10), then the same six with a read there and a staged write back to
  // back with it (frames 11 to 16).
  // The staged set alternates, so that every frame after a window shows
  // whether the cut COMMIT went through.
  task automatic presetn_commit_windows();
    calibration_t other;
    calibration_t staged;
    real          width;
    real          pclk_shift;
    real          smp_shift;
    int           last;
    last  = 16;
    other = moved_calibration('h40, -'h40);
    for (int k = case_frames; k <= last; k++)
      append_frame(k - case_frames);
    move_to_row_zero(5, last);
    source_last = frame_first[reset_apb_window > 0 ? reset_apb_window + 1 : last + 1];
    commit_reference();

    // The offsets below are those of a COMMIT of 9 wait states. A handshake
    // that starts later moves its pclk steps by whole pclk cycles and the
    // acknowledge to a later clk_smp edge, so each window moves with the
    // reference COMMIT to stay in its phase.
    pclk_shift = 20.0 * real'(commit_reference_waits - 9);
    smp_shift  = 25.0 * $ceil(pclk_shift / 25.0);
    $display("COMMIT windows moved by %0.1f ns (pclk steps) and %0.1f ns (acknowledge)",
             pclk_shift, smp_shift);

    for (int frame = 5; frame <= last; frame++) begin
      bit first_commit;
      if (reset_apb_window > 0 && frame != reset_apb_window)
        continue;
      first_commit = frame <= 10;
      staged       = frame % 2 == 1 ? other : case_calibration;
      case ((frame - 5) % 6)
        // Hold requested
        0: presetn_in_commit(frame, "hold requested",
                             pclk_shift + 40.25 + real'($urandom_range(0, 150)) / 10.0, 20.0, 0.0,
                             first_commit, staged);
        1: presetn_in_commit(frame, "hold requested",
                             pclk_shift + 40.25 + real'($urandom_range(0, 150)) / 10.0,
                             2.0 + real'($urandom_range(0, 60)) / 10.0, 150.0, first_commit, staged);
        // Hold acknowledged
        2: presetn_in_commit(frame, "hold acknowledged",
                             smp_shift + 70.25 + real'($urandom_range(0, 300)) / 10.0,
                             real'($urandom_range(2, 4)) * 20.0, 0.0, first_commit, staged);
        3: presetn_in_commit(frame, "hold acknowledged",
                             smp_shift + 65.3 + real'($urandom_range(0, 7)) / 10.0,
                             1.0 + real'($urandom_range(0, 20)) / 10.0, 150.0, first_commit, staged);
        // Settled copy loading
        4: begin
          width = 200.0 + real'($urandom_range(0, 200));
          presetn_in_commit(frame, "release",
                            pclk_shift + 115.25 + real'($urandom_range(0, 600)) / 10.0, width,
                            real'($urandom_range(0, int'(width) - 100)), first_commit, staged);
        end
        // After the write, which ends after the reference COMMIT's wait states
        default: presetn_in_commit(frame, "after the write",
                                   5.25 + 20.0 * real'(1 + commit_reference_waits) +
                                   real'($urandom_range(0, 300)) / 10.0,
                                   real'($urandom_range(1, 2)) * 20.0, 150.0, first_commit, staged);
      endcase
    end
  endtask

  // Stalls of gz_ready shorter and longer than a frame
  task automatic test_back_pressure();
    longint frame_cycles;
    longint stall_start;
    longint stall_end;
    int     missing;
    logic [31:0] data;
    watchdog_ns = 40.0e6;
    load_case(case_name != "" ? case_name : "short");
    if (case_frames < 10)
      fail("case too short for the back-pressure run");
    power_up();
    configure_case();
    set_mode(1'b0, 1'b1);
    apb_write(REG_IRQ_ENABLE, 32'h8);
    ready_policy  = READY_RANDOM;
    ready_percent = 60;
    source_start(0, frame_first[case_frames]);
    frame_cycles = longint'((frame_first[1] - frame_first[0]) * 25.0 / clk_hi_period);

    // Short stall: nothing may be lost
    wait (epoch_frames >= 2);
    ready_stalled = 1'b1;
    core_cycles(frame_cycles * 6 / 10);
    ready_stalled = 1'b0;
    wait (epoch_frames >= 4);
    if (lost_field_sum != 0)
      fail("packets lost in a stall shorter than a frame");

    // Long stall over several frames
    losses_possible = 1'b1;
    stall_start = core_edges;
    ready_stalled = 1'b1;
    core_cycles(frame_cycles * 9 / 2);
    ready_stalled = 1'b0;
    stall_end = core_edges;
    for (int r = 0; r < EPOCH_LIMIT; r++)
      if (epoch_end_edge[r] >= 0 && epoch_end_edge[r] >= stall_start - 45000 &&
          epoch_end_edge[r] <= stall_end)
        epoch_excused[r] = 1'b1;
    drain(60000);
    missing = 0;
    for (int r = 0; r < epoch_frames - 1; r++)
      if (!epoch_received[r])
        missing++;
    $display("packets lost in the long stall: %0d", missing);
    if (missing == 0)
      fail("no packet lost in a stall of four and a half frames");
    if (lost_field_sum != missing)
      fail($sformatf("lost fields add up to %0d, %0d packets are missing", lost_field_sum,
                     missing));
    check_counters(1'b1, missing);
    apb_read(REG_IRQ_STATUS, data);
    if (!data[IRQ_LOST] || apb_irq !== 1'b1)
      fail("IRQ_STATUS.LOST or apb_irq not raised by lost packets");
    print_figures(1'b0);
  endtask

  // Calibration that moves the saturated bin of a frame into the last bank
  // (bins 5,120 to 6,143), in the even or odd half of its word
  function automatic calibration_t last_bank_calibration(input int frame, input bit odd,
                                                         input calibration_t base);
    calibration_t calibration;
    frame_image   image;
    int           held;
    image       = new();
    calibration = base;
    for (int step = 0; step < 400; step++) begin
      image_of_frame(frame, calibration, image);
      held = -1;
      foreach (image.count[i])
        if (image.count[i] >= COUNT_LIMIT)
          held = i;
      if (held >= 5 * 1024 && held[0] == odd)
        return calibration;
      if (held >= 0 && held[0] != odd && calibration.x_offset >= 4)
        calibration.x_offset -= 4;
      else
        calibration.y_scale += 16;
    end
    fail($sformatf("no calibration puts the saturated bin of frame %0d in the last bank", frame));
    return base;
  endfunction

  // Special frames of the edge-case set, with random gz_ready and scan_clk
  // running. Every frame is padded to 9,800 sample periods (31,360 core
  // cycles), longer than an image pass and eight iterations on 512 points
  // (31,096 cycles), so that no fit is skipped and FITTER_BUSY is an error.
  task automatic test_edge_cases();
    calibration_t iris;
    watchdog_ns = 30.0e6;
    ready_policy  = READY_RANDOM;
    ready_percent = 50;
    busy_allowed  = 1'b0;
    load_case(case_name != "" ? case_name : "edge_cases");
    pad_frames(9800);
    power_up();
    configure_case();
    set_mode(1'b0, 1'b1);
    source_start(0, frame_first[case_frames] - 1);
    wait (source_index > source_last);

    // Saturating frame 1 twice more, with its held bin in the last bank, in
    // the even half of its word in one image and in the odd half in the
    // other. PUPIL_THRESHOLD lies just above the iris level, so that the
    // edge follows the iris and depends on every threshold bit. The gap
    // before a frame start pads the frame that it ends. The first replay
    // needs none, because frame 7 has only four edge points and its fit
    // ends at once.
    iris = case_calibration;
    iris.pupil_threshold = 'h4B8;
    for (int half = 0; half < 2; half++) begin
      source_gap[1] = half == 0 ? source_gap[case_frames] : 0;
      configure(last_bank_calibration(1, half[0], iris));
      source_start(frame_first[1], frame_first[2] - 1);
      wait (source_index > source_last);
    end
    source_gap[1] = source_gap[2];
    source_start(frame_first[1], frame_first[1]);
    drain(60000);
    check_counters(1'b1, 0);
    print_figures(1'b0);
    if (counter_saturated == 0)
      fail("no sample met a saturated bin");
    for (int r = case_frames; r < case_frames + 2; r++)
      if (field_edge_count(epoch_expected[r][63:0]) < 5)
        fail($sformatf("no iris edge expected in frame %0d", r));
  endtask

  // A bin of column 0 that would be a glint candidate if the border did not
  // exclude it
  function automatic bit border_peak(input frame_image image, input int threshold);
    int m;
    for (int y = 1; y <= IMAGE_HEIGHT - 2; y++) begin
      if (image.count[y * IMAGE_WIDTH] == 0)
        continue;
      m = image.mean(0, y);
      if (m > threshold && m > image.mean(0, y - 1) && m > image.mean(1, y - 1) &&
          m >= image.mean(1, y) && m >= image.mean(0, y + 1) && m >= image.mean(1, y + 1))
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // Register map, interrupts, errors and the debug window
  task automatic test_apb_debug();
    logic [31:0] word;
    frame_image  held;
    logic [31:0] points [$];
    int          edge_count;
    bit          edge_overflow;
    int          bins_read;
    int          frozen_frame;
    calibration_t staged;
    frame_image  border;
    watchdog_ns = 40.0e6;
    load_case(case_name != "" ? case_name : "short");
    power_up();

    // Reset values
    apb_expect(REG_ID,              32'hCAB00100, 32'hffff_ffff, "reset value");
    apb_expect(REG_MODE,            32'h1,        32'hffff_ffff, "reset value");
    apb_expect(REG_STATUS,          32'h5,        32'hffff_ffff, "reset value");
    apb_expect(REG_IRQ_STATUS,      32'h0,        32'hffff_ffff, "reset value");
    apb_expect(REG_IRQ_ENABLE,      32'h0,        32'hffff_ffff, "reset value");
    apb_expect(REG_X_OFFSET,        32'h000,      32'hffff_ffff, "reset value");
    apb_expect(REG_X_SCALE,         32'h0100,     32'hffff_ffff, "reset value");
    apb_expect(REG_X_SHIFT,         32'h00,       32'hffff_ffff, "reset value");
    apb_expect(REG_Y_OFFSET,        32'h000,      32'hffff_ffff, "reset value");
    apb_expect(REG_Y_SCALE,         32'h0100,     32'hffff_ffff, "reset value");
    apb_expect(REG_Y_SHIFT,         32'h00,       32'hffff_ffff, "reset value");
    apb_expect(REG_GLINT_THRESHOLD, 32'hC00,      32'hffff_ffff, "reset value");
    apb_expect(REG_PUPIL_THRESHOLD, 32'h200,      32'hffff_ffff, "reset value");
    apb_expect(REG_FIT_REJECT,      32'h004000,   32'hffff_ffff, "reset value");
    apb_expect(REG_COMMIT,          32'h0,        32'hffff_ffff, "reset value");
    apb_expect(REG_DEBUG_CTRL,      32'h0,        32'hffff_ffff, "reset value");
    apb_expect(REG_DEBUG_ADDR,      32'h0,        32'hffff_ffff, "reset value");
    apb_expect(REG_DEBUG_DATA,      32'h0,        32'hffff_ffff, "no image held");
    for (int a = 'h100; a <= 'h128; a += 4)
      apb_expect(a[11:0], 32'h0, 32'hffff_ffff, "counter after power-up");

    // Read-write fields
    begin
      logic [11:0] address [12] = '{REG_IRQ_ENABLE, REG_X_OFFSET, REG_X_SCALE, REG_X_SHIFT,
                                    REG_Y_OFFSET, REG_Y_SCALE, REG_Y_SHIFT, REG_GLINT_THRESHOLD,
                                    REG_PUPIL_THRESHOLD, REG_FIT_REJECT, REG_DEBUG_ADDR,
                                    REG_MODE};
      logic [31:0] fields [12]  = '{32'hf, 32'hfff, 32'hffff, 32'h1f, 32'hfff, 32'hffff, 32'h1f,
                                    32'hfff, 32'hfff, 32'hffffff, 32'h3fff, 32'h1};
      logic [31:0] reset  [12]  = '{32'h0, 32'h0, 32'h100, 32'h0, 32'h0, 32'h100, 32'h0, 32'hc00,
                                    32'h200, 32'h4000, 32'h0, 32'h1};
      for (int i = 0; i < 11; i++) begin
        apb_write(address[i], 32'hffff_ffff);
        apb_expect(address[i], fields[i], 32'hffff_ffff, "all ones written");
        apb_write(address[i], 32'h5a5a_5a5a & fields[i]);
        apb_expect(address[i], 32'h5a5a_5a5a & fields[i], 32'hffff_ffff, "pattern written");
        apb_write(address[i], reset[i]);
      end
    end

    // Read-only and unmapped addresses
    apb_write(REG_ID, 32'h0);
    apb_expect(REG_ID, 32'hCAB00100, 32'hffff_ffff, "ID after a write");
    apb_write(REG_STATUS, 32'hffff_ffff);
    apb_expect(REG_STATUS, 32'h5, 32'hffff_ffff, "STATUS after a write");
    apb_write(REG_SAMPLES, 32'h1234);
    apb_write(REG_HITS, 32'h1234);
    apb_expect(REG_HITS, 32'h0, 32'hffff_ffff, "HITS after a write");
    begin
      logic [11:0] unmapped [7] = '{12'h014, 12'h01C, 12'h054, 12'h0FC, 12'h12C, 12'h800, 12'hFFC};
      foreach (unmapped[i]) begin
        apb_write(unmapped[i], 32'hffff_ffff);
        apb_expect(unmapped[i], 32'h0, 32'hffff_ffff, "unmapped address");
      end
    end
    apb_expect(REG_X_OFFSET, 32'h0, 32'hffff_ffff, "X_OFFSET after writes elsewhere");

    // presetn alone keeps the staged set, COMMIT and MODE, and resets the
    // interrupt and debug registers
    begin
      calibration_t pattern;
      logic [31:0]  data;
      bit           error;
      int           waits;
      pattern = '{x_offset: 'h5a1, x_scale: 'ha5c3, x_shift: 'h15, y_offset: 'h3c6,
                  y_scale: 'h1234, y_shift: 'h0b, glint_threshold: 'h9e7,
                  pupil_threshold: 'h1d2, fit_reject: 'h6b5a4c};
      stage_set(pattern);
      apb_write(REG_IRQ_ENABLE, 32'ha);
      apb_write(REG_DEBUG_ADDR, 32'h1a5a);
      apb_write(REG_DEBUG_CTRL, 32'h1);
      presetn = 1'b0;
      #(20.0 + real'($urandom_range(0, 40000)) / 1000.0);
      release_before_pclk();
      presetn = 1'b1;

      // STATUS first, in LOW, where a synchronizer that presetn cleared
      // would still read CLOCK_LOW 0 and SWITCHING 1
      apb_transfer(1'b0, REG_STATUS, 32'h0, 1'b1, data, error, waits);
      if (data !== 32'h5 || error !== 1'b0)
        fail($sformatf("STATUS read in the first cycle after presetn gives %08h, pslverr %b",
                       data, error));
      apb_expect(REG_ID,          32'hCAB00100, 32'hffff_ffff, "ID after presetn");
      expect_staged(pattern, "staged set after presetn");
      apb_expect(REG_MODE,        32'h1, 32'hffff_ffff, "MODE after presetn");
      apb_expect(REG_COMMIT,      32'h0, 32'hffff_ffff, "COMMIT after presetn");
      apb_expect(REG_IRQ_ENABLE,  32'h0, 32'hffff_ffff, "IRQ_ENABLE after presetn");
      apb_expect(REG_DEBUG_CTRL,  32'h0, 32'hffff_ffff, "DEBUG_CTRL after presetn");
      apb_expect(REG_DEBUG_ADDR,  32'h0, 32'hffff_ffff, "DEBUG_ADDR after presetn");
      apb_expect(REG_STATUS,      32'h5, 32'hffff_ffff, "STATUS after presetn");
      stage_set(reset_calibration());
    end

    // Errors while rst_n is low and while the images are cleared
    rst_n = 1'b0;
    count_from_edge = 64'h7fff_ffff_ffff_ffff;
    x_check_on    = 1'b0;
    gate_check_on = 1'b0;
    apb_expect_error(1'b0, REG_SAMPLES,    1'b0, "rst_n low");
    apb_expect_error(1'b0, REG_FRAMES,     1'b0, "rst_n low");
    apb_expect_error(1'b0, REG_DEBUG_DATA, 1'b0, "rst_n low");
    apb_expect_error(1'b1, REG_COMMIT,     1'b0, "rst_n low");
    apb_expect(REG_IRQ_ENABLE, 32'h0, 32'hffff_ffff, "rst_n low");

    // Samples across the release. The sample domain leaves reset through a
    // two-stage synchronizer, so SAMPLES counts from the third clk_smp edge
    // after the release, which is kept 1 ns away from the edges.
    source_quiet_ir = 1'b1;
    source_start(frame_first[0] + 1, frame_first[0] + 24);
    do
      release_before_pclk();
    while (near_smp_edge());
    rst_n = 1'b1;
    count_from_edge = smp_edges + 3;
    apb_expect_error(1'b0, REG_SAMPLES, 1'b1, "first cycle after rst_n");
    apb_expect_error(1'b0, REG_DEBUG_DATA, 1'b0, "core clearing");
    x_check_on    = 1'b1;
    wait (source_index > source_last);
    repeat (2) @(posedge clk_smp);
    source_quiet_ir = 1'b0;
    gate_forget();
    gate_check_on = 1'b1;
    wait_status(STATUS_CORE_READY, 1'b1, 100000.0, "after rst_n");

    // Switch interrupt, mask and W1C
    apb_write(REG_IRQ_STATUS, 32'hf);
    apb_write(REG_IRQ_ENABLE, 32'h0);
    set_mode(1'b0, 1'b1);
    apb_expect(REG_IRQ_STATUS, 32'h4, 32'hffff_ffff, "after a switch");
    if (apb_irq !== 1'b0)
      fail("apb_irq high with IRQ_ENABLE 0");
    apb_write(REG_IRQ_ENABLE, 32'h4);
    @(negedge pclk);
    if (apb_irq !== 1'b1)
      fail("apb_irq low with SWITCH_DONE pending and enabled");
    apb_write(REG_IRQ_STATUS, 32'hb);
    apb_expect(REG_IRQ_STATUS, 32'h4, 32'hffff_ffff, "W1C of other bits");
    apb_write(REG_IRQ_STATUS, 32'h4);
    apb_expect(REG_IRQ_STATUS, 32'h0, 32'hffff_ffff, "W1C");
    @(negedge pclk);
    if (apb_irq !== 1'b0)
      fail("apb_irq high after W1C");

    // Calibration and packets
    configure_case();
    apb_expect(REG_COMMIT, 32'h0, 32'h1, "COMMIT after its write");
    apb_expect(REG_STATUS, 32'h0, 32'h10, "COMMIT_BUSY after COMMIT");
    apb_write(REG_IRQ_ENABLE, 32'h1);
    latency_measured = 1'b1;
    frozen_frame = 1;
    latency_skip = frozen_frame;
    source_start(0, frame_first[case_frames]);

    // Hold the image of frame 1 and read its bins
    wait_into_frame(frozen_frame, 50);
    apb_write(REG_DEBUG_CTRL, 32'h1);
    wait (epoch_frames >= frozen_frame + 2);
    source_hold = 1'b1;
    wait_status(STATUS_FROZEN, 1'b1, 20000.0, "FREEZE");
    held = new();
    image_of_frame(frozen_frame, case_calibration, held);
    bins_read = 0;
    // Four full rows and a random tenth of the rest, to bound the run time
    for (int bin = 0; bin < BIN_COUNT; bin++) begin
      int row;
      row = bin / IMAGE_WIDTH;
      if (row != 0 && row != 31 && row != 32 && row != 63 && $urandom_range(0, 9) != 0)
        continue;
      apb_write(REG_DEBUG_ADDR, bin);
      apb_read(REG_DEBUG_DATA, word);
      bins_read++;
      if (word !== held.bin_word(bin))
        fail($sformatf("debug bin %0d (x %0d, y %0d) reads %08h, the bench binned %08h", bin,
                       bin % IMAGE_WIDTH, bin / IMAGE_WIDTH, word, held.bin_word(bin)));
    end
    $display("debug window: %0d bins of frame %0d read", bins_read, frozen_frame);

    // Release and wait for the previous fit so that the pass writes its points
    wait (epoch_received[frozen_frame - 1]);
    #(100.0);
    if (apb_irq !== 1'b1)
      fail("apb_irq not raised by the first packet with PACKET enabled");
    apb_expect(REG_IRQ_STATUS, 32'h1, 32'h1, "after the first packet");
    apb_write(REG_DEBUG_CTRL, 32'h0);
    wait_status(STATUS_FROZEN, 1'b0, 20000.0, "FREEZE cleared");
    apb_write(REG_DEBUG_ADDR, 32'h0);
    apb_expect(REG_DEBUG_DATA, 32'h0, 32'hffff_ffff, "no image held after release");
    wait (epoch_received[frozen_frame]);
    held.find_edges(case_calibration.pupil_threshold, edge_count, edge_overflow, points);
    if (edge_count != field_edge_count(epoch_expected[frozen_frame][63:0]))
      fail($sformatf("bench finds %0d edge points, the case %0d", edge_count,
                     field_edge_count(epoch_expected[frozen_frame][63:0])));
    foreach (points[i]) begin
      apb_write(REG_DEBUG_ADDR, 32'h2000 | i);
      apb_read(REG_DEBUG_DATA, word);
      if (word !== points[i])
        fail($sformatf("edge point %0d reads %08h, the bench finds %08h", i, word, points[i]));
    end
    $display("debug window: %0d edge points read", points.size());
    if (points.size() == 0)
      fail("no edge point to read");
    source_hold = 1'b0;
    source_last = frame_first[frozen_frame + 6];

    // Staged writes with frame starts between them. Frames 3 to 5 must keep
    // the case set exactly. In the new set, X_OFFSET moves the glints of
    // frame 6 onto column 0, which the border excludes, and PUPIL_THRESHOLD
    // is 0, so that frame 6 finds no pupil edge and must carry NO_FIT with
    // its other glint.
    staged = case_calibration;
    staged.x_scale         = case_calibration.x_scale + (case_calibration.x_scale >> 4);
    staged.pupil_threshold = 0;
    border = new();
    do begin
      staged.x_offset += 4;
      image_of_frame(frozen_frame + 5, staged, border);
    end while (!border_peak(border, staged.glint_threshold) && staged.x_offset < 'hffc);
    if (!border_peak(border, staged.glint_threshold))
      fail("no X_OFFSET puts a glint of frame 6 on column 0");

    wait_into_frame(frozen_frame + 2, 30);
    apb_write(REG_X_OFFSET, staged.x_offset);
    wait_into_frame(frozen_frame + 3, 30);
    apb_write(REG_X_SCALE, staged.x_scale);
    apb_write(REG_PUPIL_THRESHOLD, staged.pupil_threshold);
    apb_expect(REG_X_OFFSET, staged.x_offset, 32'hffff_ffff, "staged X_OFFSET");
    wait_into_frame(frozen_frame + 4, 40);
    commit();
    committed_calibration = staged;

    drain(60000);
    if (!epoch_expected[frozen_frame + 5][48 + FLAG_NO_FIT] ||
        field_glint_count(epoch_expected[frozen_frame + 5][63:0]) == 0)
      fail("the frame after COMMIT is not expected with NO_FIT and glints");
    if (epoch_flags[frozen_frame + 5][FLAG_FITTER_BUSY])
      fail("the frame without pupil edge found the fitter busy");
    check_counters(1'b1, 0);
    print_figures(1'b0);
    edge_list_sweep();
  endtask

  // ==========================================================================
  // Edge list debug reads across passes and fits
  // ==========================================================================

  // Frames of the edge-case set that the sweep plays: frame 7 has four edge
  // points, so its fit ends within a few tens of cycles, and frame 6 has 72
  // points on a line, whose fit ends at a pivot of the first solve.
  localparam int SHORT_FIT_FRAME = 7;
  localparam int LONG_FIT_FRAME  = 6;
  localparam int SWEEP_LIMIT     = 400;
  localparam int SWEEP_INDICES   = 4;

  // Histogram windows, in core cycles from the frame end and from beat 0 of
  // the packet of a frame with four edge points
  localparam int END_FIRST      = -16;
  localparam int END_SHORT_LAST = 8;
  localparam int END_LAST       = 47;
  localparam int PACKET_FIRST   = -40;
  localparam int PACKET_LAST    = 7;
  localparam int TOKEN_CYCLES   = 64;
  localparam int WAIT_CYCLES    = 64;

  typedef struct {
    int          index;
    logic [31:0] data;
    longint      start_edge;
    longint      end_edge;
  } edge_read_t;

  edge_read_t  edge_reads [$];
  int          edge_index = 0;
  int          sweep_case_frame [EPOCH_LIMIT];
  bit          sweep_squeezed [EPOCH_LIMIT];
  logic [31:0] short_fit_points [$];
  logic [31:0] long_fit_points [$];
  int          sweep_source_step = -1;
  int          sweep_steps       = 12;

  function automatic logic [31:0] sweep_point(input int frame, input int index);
    return sweep_case_frame[frame] == SHORT_FIT_FRAME ? short_fit_points[index] :
                                                        long_fit_points[index];
  endfunction

  // A frame whose pass wrote the list
  function automatic bit list_writer(input int frame);
    return sweep_case_frame[frame] >= 0 && epoch_received[frame] &&
           !epoch_flags[frame][FLAG_FITTER_BUSY] && !epoch_flags[frame][FLAG_DROPPED];
  endfunction

  // DEBUG_ADDR is written first, and the read starts at the next pclk cycle
  // after the given core cycle and time
  task automatic edge_debug_read(input int index, input longint launch_edge,
                                 input real launch_time);
    logic [31:0] data;
    bit          error;
    int          waits;
    edge_read_t  read;
    apb_write(REG_DEBUG_ADDR, 32'h2000 | index);
    wait (core_edges >= launch_edge);
    if (launch_time > $realtime)
      #(launch_time - $realtime);
    apb_transfer(1'b0, REG_DEBUG_DATA, 32'h0, 1'b0, data, error, waits);
    if (error)
      fail($sformatf("edge point %0d: DEBUG_DATA read ends with pslverr at %0t", index,
                     $realtime));
    read.index      = index;
    read.data       = data;
    read.start_edge = apb_access_edge;
    read.end_edge   = core_edges;
    edge_reads.push_back(read);
  endtask

  function automatic int next_edge_index();
    edge_index = (edge_index + 1 + $urandom_range(0, SWEEP_INDICES - 2)) % SWEEP_INDICES;
    return edge_index;
  endfunction

  // Offsets are dealt from a random start in strides of about 0.6 of each
  // window, prime to its size, so that a short run spreads over the window
  // and a long one hits every offset about equally often
  int end_short_turn = -1;
  int end_long_turn  = -1;
  int packet_turn    = -1;

  function automatic int next_offset(inout int turn, input int first, input int last);
    int size;
    int stride;
    int a;
    int b;
    int t;
    size = last - first + 1;
    if (turn < 0)
      turn = $urandom_range(0, size - 1);
    stride = size * 5 / 8;
    do begin
      stride++;
      a = stride;
      b = size;
      while (b != 0) begin
        t = a % b;
        a = b;
        b = t;
      end
    end while (a != 1);
    turn = (turn + stride) % size;
    return first + turn;
  endfunction

  // Core cycles from the frame end to beat 0 of the packet, as last measured
  // on a frame of each kind whose pass started at its frame end
  longint fit_delay [2] = '{-1, -1};

  function automatic int kind_of(input int case_frame);
    return case_frame == SHORT_FIT_FRAME ? 0 : 1;
  endfunction

  // Frame length in sample periods for a number of core cycles
  function automatic int periods_of(input longint cycles);
    return int'($ceil(real'(cycles) * clk_hi_period / 25.0));
  endfunction

  function automatic void update_fit_delays(input int first_frame);
    for (int frame = first_frame; frame < epoch_frames - 1; frame++)
      if (epoch_received[frame] && !epoch_flags[frame][FLAG_FITTER_BUSY] &&
          !sweep_squeezed[frame] && (frame == first_frame || !sweep_squeezed[frame - 1]))
        fit_delay[kind_of(sweep_case_frame[frame])] = epoch_packet_edge[frame] -
                                                      epoch_end_edge[frame];
  endfunction

  task automatic sweep_source(input int first_frame, input int plan [SWEEP_LIMIT],
                              input bit squeeze [SWEEP_LIMIT],
                              input int squeeze_cycles [SWEEP_LIMIT]);
    int case_frame;
    int previous;
    int length;
    int minimum;
    for (int k = 0; k <= sweep_steps; k++) begin
      case_frame = k < sweep_steps ? plan[k] : SHORT_FIT_FRAME;
      source_gap[case_frame] = 0;
      if (k > 0) begin
        update_fit_delays(first_frame);
        previous = plan[k - 1];
        minimum  = frame_first[previous + 1] - frame_first[previous] + 16;
        sweep_squeezed[first_frame + k - 1] = squeeze[k - 1] && fit_delay[0] > 0;
        if (sweep_squeezed[first_frame + k - 1]) begin
          length = periods_of(fit_delay[0] - squeeze_cycles[k - 1]);
        end else if (k >= 2 && fit_delay[kind_of(plan[k - 2])] > 0) begin
          length = periods_of(fit_delay[kind_of(plan[k - 2])] + 240);
        end else begin
          length = 4400;
        end
        if (length < minimum)
          length = minimum;
        source_gap[case_frame] = length - (frame_first[previous + 1] - frame_first[previous]);
      end
      if (k < sweep_steps) begin
        sweep_case_frame[first_frame + k] = case_frame;
        source_start(frame_first[case_frame], frame_first[case_frame + 1] - 1);
      end else begin
        source_start(frame_first[case_frame], frame_first[case_frame]);
      end
      sweep_source_step = k;
      wait (source_index > source_last);
    end
  endtask

  // Timed reads: one near the frame end, where the next pass starts, and one
  // near the end of the fit, then an untimed read while the list is idle. A
  // read after the pass start waits for the fit, so before a short fit the
  // first read is kept ahead of the pass start. A squeezed frame ends within
  // the fit before it, where the second read of that fit already lies.
  int pass_probes_skipped = 0;

  task automatic sweep_probes(input int first_frame);
    int     frame;
    int     offset;
    int     idle;
    real    end_time;
    longint launch;
    longint delay;
    for (int j = 1; j < sweep_steps; j++) begin
      frame = first_frame + j;
      wait (sweep_source_step >= j + 1);
      @(posedge clk_smp);
      #0.1;

      // Near the frame end
      idle = source_idle;
      if (!sweep_squeezed[frame]) begin
        if (sweep_source_step == j + 1 && source_gap_done && idle >= 16) begin
          end_time = $realtime + (idle + 2) * 25.0;
          if (sweep_case_frame[frame] == SHORT_FIT_FRAME)
            offset = next_offset(end_short_turn, END_FIRST, END_SHORT_LAST);
          else
            offset = next_offset(end_long_turn, END_FIRST, END_LAST);
          edge_debug_read(next_edge_index(), 0, end_time + offset * clk_hi_period - 40.0);
        end else begin
          pass_probes_skipped++;
        end
      end

      // Near the end of the fit, or anywhere in a long pass and fit
      wait (epoch_end_edge[frame] >= 0);
      update_fit_delays(first_frame);
      delay = fit_delay[kind_of(sweep_case_frame[frame])];
      if (delay > 0 && !sweep_squeezed[frame]) begin
        if (sweep_case_frame[frame] == SHORT_FIT_FRAME)
          offset = next_offset(packet_turn, PACKET_FIRST, PACKET_LAST);
        else
          offset = -int'($urandom_range(0, int'(delay) - 200));
        launch = epoch_end_edge[frame] + delay + offset - 4;
        if (launch > core_edges + 16)
          edge_debug_read(next_edge_index(), launch, 0.0);
      end

      // Idle list
      wait (epoch_received[frame]);
      update_fit_delays(first_frame);
      if (sweep_source_step < j + 2 || source_idle > 48)
        edge_debug_read(next_edge_index(), 0, 0.0);
    end
  endtask

  // A squeezed frame ends this many core cycles before beat 0 of the packet
  // of the short fit before it
  localparam int SQUEEZE_FIRST = 80;
  localparam int SQUEEZE_LAST  = 224;

  // The sweep alone, for long runs by hand
  task automatic test_edge_sweep();
    watchdog_ns = 400.0e6;
    edge_list_sweep();
  endtask

  task automatic edge_list_sweep();
    frame_image image;
    int         found;
    bit         overflow;
    int         first_frame;
    int         plan [SWEEP_LIMIT];
    bit         squeeze [SWEEP_LIMIT];
    int         squeeze_cycles [SWEEP_LIMIT];
    int         squeezes;
    void'($value$plusargs("steps=%d", sweep_steps));
    if (sweep_steps < 4 || sweep_steps > SWEEP_LIMIT || sweep_steps >= EPOCH_LIMIT - 2)
      fail($sformatf("+steps=%0d is outside 4 to %0d", sweep_steps, SWEEP_LIMIT));

    // Points of the two frames, which must differ at every index read
    load_case("edge_cases");
    image = new();
    image_of_frame(SHORT_FIT_FRAME, case_calibration, image);
    image.find_edges(case_calibration.pupil_threshold, found, overflow, short_fit_points);
    image_of_frame(LONG_FIT_FRAME, case_calibration, image);
    image.find_edges(case_calibration.pupil_threshold, found, overflow, long_fit_points);
    if (short_fit_points.size() != 4 || long_fit_points.size() < SWEEP_INDICES)
      fail($sformatf("sweep frames have %0d and %0d edge points", short_fit_points.size(),
                     long_fit_points.size()));
    for (int i = 0; i < SWEEP_INDICES; i++)
      for (int j = 0; j < SWEEP_INDICES; j++)
        if (short_fit_points[i] == long_fit_points[j] ||
            (i != j && (short_fit_points[i] == short_fit_points[j] ||
                        long_fit_points[i] == long_fit_points[j])))
          fail($sformatf("sweep points %0d and %0d are alike", i, j));

    // Frame order: a frame with a long fit after each short one, and every
    // third pair a second short frame that ends while the pass before it
    // runs, so that its pass starts at the fit start of the first
    squeezes = 0;
    for (int k = 0; k < sweep_steps; k++) begin
      squeeze[k]        = 1'b0;
      squeeze_cycles[k] = 0;
      if (k == 0 || (plan[k - 1] == LONG_FIT_FRAME)) begin
        plan[k] = SHORT_FIT_FRAME;
      end else if (!squeeze[k - 1] && k % 3 == 0 && k + 1 < sweep_steps) begin
        plan[k]    = SHORT_FIT_FRAME;
        squeeze[k] = 1'b1;
        squeezes++;
      end else begin
        plan[k] = LONG_FIT_FRAME;
      end
    end
    begin
      int n;
      n = 0;
      for (int k = 0; k < sweep_steps; k++)
        if (squeeze[k]) begin
          squeeze_cycles[k] = SQUEEZE_FIRST + (SQUEEZE_LAST - SQUEEZE_FIRST) * n /
                              (squeezes > 1 ? squeezes - 1 : 1);
          n++;
        end
    end

    x_check_on    = 1'b0;
    gate_check_on = 1'b0;
    gate_forget();
    power_up();
    configure_case();
    set_mode(1'b0, 1'b1);
    apb_wait_limit = 16000;
    foreach (sweep_case_frame[i]) begin
      sweep_case_frame[i] = -1;
      sweep_squeezed[i]   = 1'b0;
    end
    first_frame = epoch_frames;
    fork
      sweep_source(first_frame, plan, squeeze, squeeze_cycles);
      sweep_probes(first_frame);
    join
    drain(60000);
    check_counters(1'b1, 0);
    check_edge_reads(first_frame);
  endtask

  // Every read must return the point of a frame whose pass may have written
  // the list last when the read was issued. The list of an older frame is
  // allowed only until the next pass can have started: at the later of that
  // frame's end and the packet of the frame before it, plus the token time.
  task automatic check_edge_reads(input int first_frame);
    int     end_count    [END_LAST - END_FIRST + 1];
    int     packet_count [PACKET_LAST - PACKET_FIRST + 1];
    int     coarse_count [16];
    int     old_reads;
    int     new_reads;
    int     waited;
    int     oldest;
    int     matched;
    int     next;
    int     offset;
    int     busy_squeezed;
    longint bound;
    bit     placed;
    string  line;
    foreach (end_count[i])    end_count[i]    = 0;
    foreach (packet_count[i]) packet_count[i] = 0;
    foreach (coarse_count[i]) coarse_count[i] = 0;
    old_reads = 0;
    new_reads = 0;
    waited    = 0;

    foreach (edge_reads[r]) begin
      oldest = -1;
      for (int w = first_frame; w < epoch_frames - 1; w++)
        if (list_writer(w) && epoch_packet_edge[w] < edge_reads[r].start_edge)
          oldest = w;
      matched = -1;
      if (oldest < 0) begin
        fail($sformatf("edge read at core cycle %0d comes before any fitted frame",
                       edge_reads[r].start_edge));
        continue;
      end
      for (int c = oldest; c < epoch_frames - 1; c++) begin
        if (!list_writer(c) || epoch_end_edge[c] >= edge_reads[r].end_edge)
          continue;
        next = -1;
        for (int w = c + 1; w < epoch_frames - 1 && next < 0; w++)
          if (list_writer(w) && epoch_end_edge[w] < edge_reads[r].end_edge)
            next = w;
        if (next >= 0) begin
          bound = epoch_end_edge[next];
          if (epoch_packet_edge[next - 1] > bound)
            bound = epoch_packet_edge[next - 1];
          if (edge_reads[r].start_edge > bound + TOKEN_CYCLES)
            continue;
        end
        if (edge_reads[r].data === sweep_point(c, edge_reads[r].index))
          matched = c;
      end
      if (matched < 0) begin
        fail($sformatf("edge point %0d read from core cycle %0d to %0d returns %08h, no frame that may hold the list has it (frame %0d has %08h)",
                       edge_reads[r].index, edge_reads[r].start_edge, edge_reads[r].end_edge,
                       edge_reads[r].data, oldest, sweep_point(oldest, edge_reads[r].index)));
        continue;
      end
      if (matched == oldest)
        old_reads++;
      else
        new_reads++;
      if (edge_reads[r].end_edge - edge_reads[r].start_edge > WAIT_CYCLES)
        waited++;

      // Offsets from the nearest frame end and from beat 0 of a short fit
      placed = 1'b0;
      for (int w = first_frame; w < epoch_frames - 1; w++) begin
        offset = int'(edge_reads[r].start_edge - epoch_end_edge[w]);
        if (offset >= END_FIRST && offset <= END_LAST) begin
          end_count[offset - END_FIRST]++;
          placed = 1'b1;
        end
        offset = int'(edge_reads[r].start_edge - epoch_packet_edge[w]);
        if (sweep_case_frame[w] == SHORT_FIT_FRAME && list_writer(w) &&
            offset >= PACKET_FIRST && offset <= PACKET_LAST) begin
          packet_count[offset - PACKET_FIRST]++;
          placed = 1'b1;
        end
      end
      if (!placed) begin
        for (int w = first_frame; w < epoch_frames - 1; w++) begin
          offset = int'(edge_reads[r].start_edge - epoch_end_edge[w]);
          if (offset >= 0 && offset < 16000)
            coarse_count[offset / 1000]++;
        end
      end
    end

    // Squeezed frames: a pass that starts while the fitter holds the list
    busy_squeezed = 0;
    for (int w = first_frame + 1; w < epoch_frames - 1; w++) begin
      if (!epoch_received[w] || !epoch_received[w - 1])
        continue;
      if (epoch_flags[w][FLAG_FITTER_BUSY]) begin
        if (!list_writer(w - 1) || epoch_end_edge[w] >= epoch_packet_edge[w - 1])
          fail($sformatf("frame %0d is flagged FITTER_BUSY but ended at core cycle %0d, after the packet of frame %0d at %0d",
                         w - first_frame, epoch_end_edge[w], w - 1 - first_frame,
                         epoch_packet_edge[w - 1]));
        if (sweep_squeezed[w])
          busy_squeezed++;
      end else if (list_writer(w - 1) &&
                   epoch_end_edge[w] + TOKEN_CYCLES + 8 < epoch_packet_edge[w - 1]) begin
        fail($sformatf("frame %0d ended at core cycle %0d, before the fit of frame %0d ended (packet at %0d), and is not flagged FITTER_BUSY",
                       w - first_frame, epoch_end_edge[w], w - 1 - first_frame,
                       epoch_packet_edge[w - 1]));
      end
      if (sweep_squeezed[w])
        $display("squeezed frame %0d ends %0d core cycles before the packet of the frame before it: %s",
                 w - first_frame, epoch_packet_edge[w - 1] - epoch_end_edge[w],
                 epoch_flags[w][FLAG_FITTER_BUSY] ? "FITTER_BUSY" : "written");
    end

    $display("edge list reads: %0d checked, %0d of the older list, %0d of the newer, %0d waited, %0d frame-end reads skipped",
             edge_reads.size(), old_reads, new_reads, waited, pass_probes_skipped);
    $display("edge list reads by core cycles from the frame end (offset:reads)");
    line = "";
    foreach (end_count[i]) begin
      line = {line, $sformatf(" %0d:%0d", i + END_FIRST, end_count[i])};
      if (i % 16 == 15 || i == $size(end_count) - 1) begin
        $display("  %s", line);
        line = "";
      end
    end
    $display("edge list reads by core cycles from beat 0 of a four-point fit (offset:reads)");
    foreach (packet_count[i]) begin
      line = {line, $sformatf(" %0d:%0d", i + PACKET_FIRST, packet_count[i])};
      if (i % 16 == 15 || i == $size(packet_count) - 1) begin
        $display("  %s", line);
        line = "";
      end
    end
    $display("other edge list reads by thousands of core cycles from the frame end (from:reads)");
    foreach (coarse_count[i])
      line = {line, $sformatf(" %0d:%0d", i * 1000, coarse_count[i])};
    $display("  %s", line);
    $display("squeezed frames flagged FITTER_BUSY: %0d", busy_squeezed);
    if (busy_squeezed == 0)
      fail("no squeezed frame met the fitter");
    if (old_reads == 0 || new_reads == 0 || waited == 0)
      fail("the edge list reads did not meet both lists and a wait");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    wait (settings_done);
    foreach (source_full_rate[i]) begin
      source_full_rate[i] = 1'b0;
      source_gap[i]       = 0;
    end
    u_core_pulse.set_sources(clk_hi_period * 500.0, 15625.0);
    $display("run %s, seed %0d, clk_hi %0.4f ns, clk_lo phase %0.3f ns", test_name, seed,
             clk_hi_period, clk_lo_phase);
    case (test_name)
      "workload":      test_workload();
      "low":           test_low();
      "clock_switch":  test_clock_switch();
      "rate_overflow": test_rate_overflow();
      "reset_core":    test_reset_core();
      "reset_apb":     test_reset_apb();
      "overscan":      test_overscan();
      "short_frames":  test_short_frames();
      "back_pressure": test_back_pressure();
      "edge_cases":    test_edge_cases();
      "apb_debug":     test_apb_debug();
      "edge_sweep":    test_edge_sweep();
      default:         fail($sformatf("unknown run %s", test_name));
    endcase
    $display("run %s: %0d packets, %0d switches, %0d x reversals, %0d IR gate pulses, shortest clk_core phases %0d ps high, %0d ps low",
             test_name, packets_all_runs, switches, gate_reversals, gate_rises,
             u_core_pulse.shortest_high_ps, u_core_pulse.shortest_low_ps);
    if (gate_reversals == 0)
      fail("no x reversal checked against smp_ir_gate");
    if (u_core_pulse.phases == 0)
      fail("no clk_core phase measured");
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed", failures);
    $finish;
  end

endmodule
