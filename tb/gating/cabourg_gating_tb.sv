// ============================================================================
// cabourg_gating_tb.sv   Testbench runs aimed at the clock gates
// ============================================================================

`timescale 1ns/1ps

module cabourg_gating_tb;

  import cabourg_tb_pkg::*;

  localparam int    STREAM_LIMIT = 1 << 16;
  localparam int    FRAME_LIMIT  = 64;
  localparam int    EPOCH_LIMIT  = 256;
  localparam int    CONFIG_LIMIT = 64;
  localparam string CASE_FOLDER  = "tb/gating/cases/fitter_exits/";

  // Case frames
  localparam int EYE_0     = 0;
  localparam int BLANK     = 1;
  localparam int EYE_1     = 2;
  localparam int ONE_BIN   = 3;
  localparam int EYE_2     = 4;
  localparam int LONE_BINS = 5;
  localparam int BORDER    = 6;
  localparam int CROSSED   = 7;
  localparam int BAND      = 8;
  localparam int TEXTURE   = 9;
  localparam int SMALL     = 10;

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

  string test_name     = "fitter_exits";
  int    seed          = 1;
  real   clk_hi_period = 7.8125;
  real   clk_lo_phase  = 0.0;
  bit    settings_done = 1'b0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_hi_period));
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

  initial begin
    wait (settings_done);
    forever #12.5 clk_smp = ~clk_smp;
  end

  initial begin
    wait (settings_done);
    #3.0;
    forever #10.0 pclk = ~pclk;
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
  longint smp_edges      = 0;

  clock_pulse_monitor u_core_pulse (
    .clock  (clk_core),
    .enable (pulse_check_on)
  );

  always @(posedge clk_core)
    core_edges++;

  task automatic core_cycles(input longint cycles);
    longint target;
    target = core_edges + cycles;
    wait (core_edges >= target);
  endtask

  // No output is judged before rst_n has acted once: a netlist that starts
  // from random or all-ones state holds any value until then
  bit reset_seen = 1'b0;
  bit x_check_on = 1'b0;

  always @(negedge rst_n)
    reset_seen = 1'b1;

  // apb_irq held low from irq_low_from while irq_low_on is set
  bit      irq_low_on   = 1'b0;
  realtime irq_low_from = 0.0;
  string   irq_low_what = "";

  // The interrupt check shares this process, because a process of its own
  // would shift the random seeds of the later ones
  always @(negedge pclk) begin
    if (x_check_on) begin
      assert (!$isunknown({apb_pready, apb_irq}))
      else fail($sformatf("unknown apb_pready or apb_irq at %0t", $realtime));
    end
    if (irq_low_on && $realtime >= irq_low_from && apb_irq !== 1'b0) begin
      fail($sformatf("apb_irq %b at %0t after %s, with no enabled bit of IRQ_STATUS left to raise it",
                     apb_irq, $realtime, irq_low_what));
      irq_low_on = 1'b0;
    end
  end

  always @(negedge clk_core) begin
    if (x_check_on && rst_n) begin
      assert (!$isunknown(gz_valid))
      else fail($sformatf("unknown gz_valid at %0t", $realtime));
    end
  end

  // ==========================================================================
  // Port digests
  // ==========================================================================

  // Hash of every output where the bench reads it, to compare two runs
  logic [63:0] port_digest = 64'hcbf2_9ce4_8422_2325;

  // The same outputs, each only where the interface defines it. Every clock
  // has its own hash, so that edges of two clocks in one time step cannot
  // reorder it.
  logic [63:0] core_defined = 64'hcbf2_9ce4_8422_2325;
  logic [63:0] apb_defined  = 64'hcbf2_9ce4_8422_2325;
  logic [63:0] smp_defined  = 64'hcbf2_9ce4_8422_2325;
  logic [34:0] apb_outputs  = '0;
  bit          apb_held     = 1'b0;

  function automatic logic [63:0] fold(input logic [63:0] hash, input logic [127:0] value);
    logic [127:0] known;
    logic [127:0] unknown;
    known   = value;
    unknown = '0;
    if ($isunknown(value)) begin
      for (int i = 0; i < 128; i++) begin
        known[i]   = value[i] === 1'b1;
        unknown[i] = value[i] !== 1'b0 && value[i] !== 1'b1;
      end
    end
    for (int i = 0; i < 16; i++)
      hash = (hash ^ 64'(known[i*8 +: 8] ^ {unknown[i*8 +: 8], 1'b0})) * 64'h0000_0100_0000_01b3;
    return hash;
  endfunction

  function automatic logic [63:0] defined_digest();
    logic [63:0] hash;
    hash = fold(64'hcbf2_9ce4_8422_2325, {core_defined, apb_defined});
    return fold(hash, {64'h0, smp_defined});
  endfunction

  // Both digests are taken in the same three processes. A process added for
  // the second would shift the random seeds of every process declared after
  // it, and with them the stimulus and the port digest.

  // gz_last and gz_data count with gz_valid only
  always @(negedge clk_core)
    if (reset_seen) begin
      port_digest  = fold(port_digest, {62'h0, gz_valid, gz_last, gz_data});
      core_defined = fold(core_defined, gz_valid !== 1'b0 ? {62'h0, gz_valid, gz_last, gz_data}
                                                          : 128'h0);
    end

  // The outputs read at one falling edge of pclk are judged at the next, by
  // the phase that the bus held at the rising edge between. pready counts in
  // the access phase, pslverr in its last cycle and prdata in the last cycle
  // of a read.
  always @(negedge pclk)
    if (reset_seen) begin
      bit access;
      bit ending;
      port_digest = fold(port_digest, {93'h0, apb_pready, apb_pslverr, apb_irq, apb_prdata});
      if (apb_held) begin
        access      = apb_psel && apb_penable;
        ending      = access && apb_outputs[34] !== 1'b0;
        apb_defined = fold(apb_defined, {93'h0, access ? apb_outputs[34] : 1'b0,
                                         ending ? apb_outputs[33] : 1'b0, apb_outputs[32],
                                         ending && !apb_pwrite ? apb_outputs[31:0] : 32'h0});
      end
      apb_outputs = {apb_pready, apb_pslverr, apb_irq, apb_prdata};
      apb_held    = 1'b1;
    end

  always @(negedge clk_smp)
    if (reset_seen) begin
      port_digest = fold(port_digest, {127'h0, smp_ir_gate});
      smp_defined = fold(smp_defined, {127'h0, smp_ir_gate});
    end

  // ==========================================================================
  // APB master
  // ==========================================================================

  int      apb_wait_limit  = 4000;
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

  // Signals change on the falling edge of pclk and are read there. With
  // immediate set, the setup phase starts at once, which puts an access in
  // the first pclk cycle after a reset that was released just before.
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

    // Accesses that need no other domain end without wait state, except in
    // the first cycle after a reset, while the port leaves reset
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
    if (error)
      fail($sformatf("APB write of %03h ends with pslverr", address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    int waits;
    apb_transfer(1'b0, address, 32'h0, 1'b0, data, error, waits);
    if (error)
      fail($sformatf("APB read of %03h ends with pslverr", address));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected,
                            input logic [31:0] mask, input string what);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: register %03h reads %08h, expected %08h (mask %08h)", what,
                     address, data, expected, mask));
  endtask

  // Access to the core domain while CORE_READY is low: pslverr and data 0,
  // at once or, set up before the APB side can see the fall, within three
  // wait states
  task automatic apb_expect_error(input bit write, input logic [11:0] address,
                                  input bit immediate, input string what);
    logic [31:0] data;
    bit          error;
    int          waits;
    int          limit;
    apb_transfer(write, address, 32'h1, immediate, data, error, waits);
    limit = apb_setup_time < ready_low_time ? 3 : 0;
    if (error !== 1'b1 || waits > limit || (!write && data !== 32'h0))
      fail($sformatf("%s: %s of %03h gives pslverr %b, data %08h after %0d wait states, expected pslverr with data 0 after at most %0d",
                     what, write ? "write" : "read", address, error, data, waits, limit));
  endtask

  // W1C write that clears every enabled bit of IRQ_STATUS. apb_irq must then
  // be low from the second rising edge of pclk after the write on, until
  // the caller ends the check before anything can raise an enabled bit again.
  task automatic clear_irq(input logic [31:0] bits, input string what);
    apb_write(REG_IRQ_STATUS, bits);
    irq_low_what = what;
    irq_low_from = $realtime + 35.0;
    irq_low_on   = 1'b1;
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
      #(300.0);
    end
  endtask

  // Release early in a pclk low phase, so the next access is in the first
  // cycle after it
  task automatic release_before_pclk();
    @(negedge pclk);
    #(real'($urandom_range(500, 8000)) / 1000.0);
  endtask

  // ==========================================================================
  // Test case
  // ==========================================================================

  logic [75:0]  stream         [STREAM_LIMIT];
  logic [255:0] case_packet    [FRAME_LIMIT];
  logic [63:0]  case_frame_hex [FRAME_LIMIT];
  logic [43:0]  case_config    [CONFIG_LIMIT];
  logic [63:0]  case_beats     [4 * FRAME_LIMIT];
  logic [31:0]  counts         [5];
  int           stream_length  = 0;
  int           case_frames    = 0;
  int           config_count   = 0;
  int           frame_first    [FRAME_LIMIT + 1];
  logic [47:0]  frame_ambient  [FRAME_LIMIT + 1];
  calibration_t case_calibration;

  // Edge points of each case frame, which with FIT_REJECT fix its fit
  typedef logic [31:0] point_list_t [$];
  point_list_t  case_points    [FRAME_LIMIT];
  int           case_found     [FRAME_LIMIT];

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

  // Image of a case frame
  function automatic void case_image(input int frame, input logic [47:0] start_ambient,
                                     input calibration_t calibration, frame_image image);
    logic [47:0] ambient;
    int          bin;
    image.clear();
    ambient = start_ambient;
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

  // Packet of an image, all but the fit, which is given when the edge
  // points are those of a case frame under the case's FIT_REJECT
  function automatic logic [255:0] image_packet(input frame_image image,
                                                input calibration_t calibration,
                                                input int frame_number,
                                                output point_list_t points,
                                                output int found);
    logic [7:0]   flags;
    logic [127:0] glints;
    int           glint_count;
    bit           glint_overflow;
    bit           edge_overflow;
    int           hit_total;
    image.find_glints(calibration.glint_threshold, glint_count, glint_overflow, glints);
    image.find_edges(calibration.pupil_threshold, found, edge_overflow, points);
    hit_total = image.hits > HIT_LIMIT ? HIT_LIMIT : image.hits;
    flags = '0;
    flags[FLAG_GLINT_OVERFLOW] = glint_overflow;
    flags[FLAG_EDGE_OVERFLOW]  = edge_overflow;
    flags[FLAG_SATURATED]      = image.saturated > 0;
    flags[FLAG_NO_FIT]         = edge_overflow || found < 5;
    flags[FLAG_FIRST]          = frame_number == 0;
    return {glints, 64'h0, make_header(frame_number, flags, glint_count, 0, hit_total, found, 0)};
  endfunction

  function automatic bit same_points(input point_list_t a, input point_list_t b);
    if (a.size() != b.size())
      return 1'b0;
    foreach (a[i])
      if (a[i] !== b[i])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic load_case();
    logic [47:0]  ambient;
    int           frame;
    frame_image   image;
    logic [255:0] predicted;
    logic [63:0]  mask;
    point_list_t  points;
    int           found;

    if (!file_exists({CASE_FOLDER, "counts.hex"}) || !file_exists({CASE_FOLDER, "samples.hex"}) ||
        !file_exists({CASE_FOLDER, "expected.hex"}) || !file_exists({CASE_FOLDER, "frames.hex"}) ||
        !file_exists({CASE_FOLDER, "config.hex"})) begin
      fail($sformatf("case %s is missing or incomplete", CASE_FOLDER));
      $finish;
    end
    $readmemh({CASE_FOLDER, "counts.hex"}, counts);
    config_count  = int'(counts[0]);
    stream_length = int'(counts[1]);
    if (config_count > CONFIG_LIMIT || stream_length > STREAM_LIMIT || counts[2] != SMALL + 1 ||
        stream_length < 2) begin
      fail($sformatf("case %s: counts %0d %0d %0d out of range", CASE_FOLDER, counts[0],
                     counts[1], counts[2]));
      $finish;
    end
    $readmemh({CASE_FOLDER, "config.hex"}, case_config, 0, config_count - 1);
    $readmemh({CASE_FOLDER, "samples.hex"}, stream, 0, stream_length - 1);

    // Frame boundaries and start ambients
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
    if (case_frames != int'(counts[2]) || !entry_frame_start(stream[0]) ||
        !entry_frame_start(stream[stream_length - 1])) begin
      fail($sformatf("case %s: %0d frames in samples.hex, counts.hex gives %0d", CASE_FOLDER,
                     case_frames, counts[2]));
      $finish;
    end
    $readmemh({CASE_FOLDER, "expected.hex"}, case_beats, 0, 4 * case_frames - 1);
    $readmemh({CASE_FOLDER, "frames.hex"}, case_frame_hex, 0, case_frames - 1);
    for (int k = 0; k < case_frames; k++)
      case_packet[k] = {case_beats[4*k+3], case_beats[4*k+2], case_beats[4*k+1], case_beats[4*k]};

    case_calibration = reset_calibration();
    for (int i = 0; i < config_count; i++)
      case_calibration = stage_register(case_calibration, case_config[i][43:32],
                                        case_config[i][31:0]);

    // Bench reference against the model
    image = new();
    for (int k = 0; k < case_frames; k++) begin
      case_image(k, frame_ambient[k], case_calibration, image);
      if (case_frame_hex[k] !== {image.ambient[15:0], image.outside[23:0], image.hits[23:0]})
        fail($sformatf("case frame %0d: frames.hex gives %016h, the bench counts ambient %0d outside %0d accepted %0d",
                       k, case_frame_hex[k], image.ambient, image.outside, image.hits));
      predicted = image_packet(image, case_calibration, k, points, found);
      case_points[k] = points;
      case_found[k]  = found;
      mask = 64'hffff_0fff_ffff_f000;
      mask[48 + FLAG_NO_FIT] = predicted[48 + FLAG_NO_FIT];
      if (((predicted[63:0] ^ case_packet[k][63:0]) & mask) != 0 ||
          predicted[255:128] !== case_packet[k][255:128])
        fail($sformatf("case frame %0d: expected.hex gives %s, the bench reference gives %s", k,
                       describe_packet(case_packet[k]), describe_packet(predicted)));
    end
    $display("case %s: %0d samples, %0d frames", CASE_FOLDER, stream_length, case_frames);
  endtask

  // ==========================================================================
  // Epoch: frames since the last rst_n
  // ==========================================================================

  int           epoch_frames = 0;
  int           epoch_case        [EPOCH_LIMIT];
  calibration_t epoch_calibration [EPOCH_LIMIT];
  longint       epoch_end_edge    [EPOCH_LIMIT];
  realtime      epoch_end_time    [EPOCH_LIMIT];
  longint       epoch_packet_edge [EPOCH_LIMIT];
  logic [255:0] epoch_expected    [EPOCH_LIMIT];
  bit           epoch_fit_known   [EPOCH_LIMIT];
  point_list_t  epoch_points      [EPOCH_LIMIT];
  bit           epoch_received    [EPOCH_LIMIT];
  logic [255:0] epoch_packet      [EPOCH_LIMIT];
  bit           epoch_excused     [EPOCH_LIMIT];
  bit           epoch_lost_must   [EPOCH_LIMIT];
  bit           epoch_drop_must   [EPOCH_LIMIT];
  bit           epoch_drop_ok     [EPOCH_LIMIT];
  bit           epoch_switch_ok   [EPOCH_LIMIT];
  bit           epoch_switch_must [EPOCH_LIMIT];
  bit           epoch_busy_must   [EPOCH_LIMIT];
  bit           epoch_busy_ok     [EPOCH_LIMIT];
  int           epoch_hits_of     [EPOCH_LIMIT];

  longint       epoch_samples   = 0;
  longint       epoch_ambient   = 0;
  longint       epoch_outside   = 0;
  longint       epoch_hits      = 0;
  longint       epoch_saturated = 0;
  longint       epoch_discarded = 0;
  int           epoch_dropped   = 0;
  int           epoch_lost      = 0;
  int           lost_unreported = 0;
  int           epoch_number    = 0;

  // The front end bins only after CORE_READY and a frame start, which the
  // runs never send while CORE_READY may still be in its synchronizer
  bit           block_ready     = 1'b0;
  bit           epoch_binning   = 1'b0;
  longint       count_from_edge = 0;
  logic [47:0]  bench_ambient   = '0;
  calibration_t committed_calibration;
  frame_image   current_image;
  frame_image   kept_image      [EPOCH_LIMIT];
  bit           keep_images     = 1'b0;

  // Whether the front end copies the committed set at a frame start that it
  // discards is not stated, so such a frame start leaves OUTSIDE and
  // DISCARDED judged together
  bit           shadow_unknown  = 1'b0;

  function automatic void epoch_clear();
    epoch_number++;
    epoch_frames    = 0;
    epoch_samples   = 0;
    epoch_ambient   = 0;
    epoch_outside   = 0;
    epoch_hits      = 0;
    epoch_saturated = 0;
    epoch_discarded = 0;
    epoch_dropped   = 0;
    epoch_lost      = 0;
    lost_unreported = 0;
    epoch_binning   = 1'b0;
    bench_ambient   = '0;
    for (int r = 0; r < EPOCH_LIMIT; r++) begin
      epoch_received[r]    = 1'b0;
      epoch_excused[r]     = 1'b0;
      epoch_lost_must[r]   = 1'b0;
      epoch_drop_must[r]   = 1'b0;
      epoch_drop_ok[r]     = 1'b0;
      epoch_switch_ok[r]   = 1'b0;
      epoch_switch_must[r] = 1'b0;
      epoch_busy_must[r]   = 1'b0;
      epoch_busy_ok[r]     = 1'b0;
      epoch_end_edge[r]    = -1;
      epoch_packet_edge[r] = -1;
      epoch_case[r]        = -1;
      epoch_hits_of[r]     = 0;
    end
  endfunction

  // Expected packet of an ended frame
  function automatic void finish_frame(input int r);
    logic [255:0] packet;
    point_list_t  points;
    int           found;
    int           source;
    packet = image_packet(current_image, epoch_calibration[r], r, points, found);
    epoch_points[r]    = points;
    epoch_fit_known[r] = packet[48 + FLAG_NO_FIT];
    source = epoch_case[r];
    if (!epoch_fit_known[r] && source >= 0 &&
        epoch_calibration[r].fit_reject == case_calibration.fit_reject &&
        found == case_found[source] && same_points(points, case_points[source])) begin
      packet[48 + FLAG_NO_FIT] = case_packet[source][48 + FLAG_NO_FIT];
      packet[11:2]             = case_packet[source][11:2];
      packet[127:64]           = case_packet[source][127:64];
      epoch_fit_known[r]       = 1'b1;
    end
    epoch_expected[r] = packet;
    if (keep_images) begin
      kept_image[r] = new();
      kept_image[r].count = current_image.count;
      kept_image[r].sum   = current_image.sum;
    end
  endfunction

  // Sample taken by the block
  function automatic void sample_taken(input logic [75:0] entry, input int source);
    int bin;
    int saturated_before;
    int r;

    if (smp_edges < count_from_edge)
      return;
    epoch_samples++;

    if (entry_frame_start(entry) && block_ready) begin
      if (epoch_frames > 0) begin
        epoch_end_edge[epoch_frames - 1] = core_edges;
        epoch_end_time[epoch_frames - 1] = $realtime;
        finish_frame(epoch_frames - 1);
      end
      r = epoch_frames;
      if (r >= EPOCH_LIMIT) begin
        fail("more frames after one reset than the bench holds");
        return;
      end
      epoch_frames++;
      epoch_case[r]        = source;
      epoch_calibration[r] = committed_calibration;
      current_image.clear();
      epoch_binning = 1'b1;
    end

    // An outside sample counts in OUTSIDE even while samples are discarded,
    // and the reset set maps until the first frame start
    if (!epoch_binning) begin
      if (entry_ambient(entry))
        fail("an IR-off sample was sent while the front end discards");
      else if (map_bin(entry[71:0], reset_calibration()) < 0)
        epoch_outside++;
      else
        epoch_discarded++;
    end else if (entry_ambient(entry)) begin
      epoch_ambient++;
      bench_ambient = entry[47:0];
    end else begin
      bin = map_bin(entry[71:0], epoch_calibration[epoch_frames - 1]);
      if (bin < 0) begin
        epoch_outside++;
      end else begin
        epoch_hits++;
        epoch_hits_of[epoch_frames - 1]++;
        saturated_before = current_image.saturated;
        current_image.add(bin, sample_intensity(entry[71:0], bench_ambient));
        epoch_saturated += current_image.saturated - saturated_before;
      end
    end
  endfunction

  // ==========================================================================
  // Sample source
  // ==========================================================================

  typedef struct {
    logic [75:0] entry;
    int          source;
  } queued_t;

  queued_t     send_queue [$];
  bit          source_low         = 1'b1;
  bit          source_request_low = 1'b1;
  bit          quiet_ir           = 1'b0;
  int          source_idle        = 0;
  logic [75:0] presented_entry;
  int          presented_source;
  realtime     last_frame_start   = 0.0;

  always @(posedge clk_smp) begin
    queued_t item;
    smp_edges++;

    if (smp_valid) begin
      sample_taken(presented_entry, presented_source);
      if (entry_frame_start(presented_entry))
        last_frame_start = $realtime;
    end

    smp_valid       <= 1'b0;
    smp_frame_start <= 1'b0;
    smp_ir_phase    <= 1'b0;

    if (source_idle > 0) begin
      source_idle--;
    end else if (send_queue.size() > 0) begin
      item = send_queue.pop_front();
      if (quiet_ir)
        item.entry[72] = 1'b0;
      if (entry_frame_start(item.entry))
        source_low = source_request_low;
      smp_valid        <= 1'b1;
      smp_frame_start  <= item.entry[73];
      smp_ir_phase     <= item.entry[72];
      smp_data         <= item.entry[71:0];
      presented_entry   = item.entry;
      presented_source  = item.source;
      source_idle       = source_low ? 3 : 0;
    end
  end

  function automatic void queue_samples(input int frame, input int first, input int last);
    queued_t item;
    for (int i = first; i <= last; i++) begin
      item.entry  = stream[i];
      item.source = frame;
      send_queue.push_back(item);
    end
  endfunction

  // Case frame, whole or in parts
  function automatic void queue_frame(input int frame);
    queue_samples(frame, frame_first[frame], frame_first[frame + 1] - 1);
  endfunction

  function automatic void queue_start(input int frame);
    queue_samples(frame, frame_first[frame], frame_first[frame]);
  endfunction

  function automatic void queue_rest(input int frame);
    queue_samples(frame, frame_first[frame] + 1, frame_first[frame + 1] - 1);
  endfunction

  // Queue empty and last sample taken
  task automatic wait_sent();
    wait (send_queue.size() == 0);
    while (source_idle > 0)
      @(posedge clk_smp);
    repeat (2) @(posedge clk_smp);
  endtask

  // ==========================================================================
  // Gaze receiver
  // ==========================================================================

  // Scripted stalls and random ready
  typedef struct {
    longint packet;
    int     beat;
    longint cycles;
  } stall_t;

  stall_t       stalls         [$];
  longint       stall_left     = 0;
  int           ready_percent  = 100;
  int           beat_index     = 0;
  logic [255:0] beat_buffer;
  bit           beat_waiting   = 1'b0;
  logic [63:0]  waiting_data;
  logic         waiting_last;
  longint       packets_seen   = 0;
  longint       beat_zero_edge = -1;
  longint       stalled_cycles = 0;
  longint       longest_wait   = 0;
  longint       wait_cycles    = 0;

  function automatic bit next_ready();
    if (stalls.size() > 0 && gz_valid === 1'b1 && stalls[0].packet == packets_seen &&
        stalls[0].beat == beat_index) begin
      stall_left = stalls[0].cycles;
      void'(stalls.pop_front());
      $display("gz_ready held low for %0d core cycles at beat %0d of packet %0d, %0t",
               stall_left, beat_index, packets_seen, $realtime);
    end
    if (stall_left > 0) begin
      stall_left--;
      stalled_cycles++;
      return 1'b0;
    end
    return $urandom_range(0, 99) < ready_percent;
  endfunction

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
        wait_cycles  = beat_waiting ? wait_cycles + 1 : 0;
        if (wait_cycles > longest_wait)
          longest_wait = wait_cycles;
        beat_waiting = !ready;
        waiting_data = gz_data;
        waiting_last = gz_last;
        if (ready) begin
          beat_buffer[beat_index*64 +: 64] = gz_data;
          if (beat_index == 0)
            beat_zero_edge = core_edges;
          beat_index++;
          if (beat_index == 4) begin
            beat_index = 0;
            packets_seen++;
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
    if (reset_seen && gz_valid !== 1'b0)
      fail($sformatf("gz_valid is %b 1 ns after rst_n fell", gz_valid));
  end

  // ==========================================================================
  // Packet check
  // ==========================================================================

  int packets_received = 0;

  // Why a packet misses its expectation, or an empty string
  function automatic string packet_problem(input logic [255:0] packet, input int r);
    logic [255:0] expected;
    logic [7:0]   flags;
    logic [63:0]  mask;
    expected = epoch_expected[r];
    flags    = field_flags(packet[63:0]);

    if (epoch_switch_must[r] && !flags[FLAG_SWITCH])
      return "frame in progress at a clock switch without SWITCH";
    if (flags[FLAG_DROPPED]) begin
      if (flags[FLAG_SWITCH] && !epoch_switch_ok[r] && !epoch_switch_must[r])
        return "SWITCH set with no clock switch during the frame";
      if (!flags[FLAG_SWITCH] && !epoch_drop_ok[r] && !epoch_drop_must[r])
        return "DROPPED set on a frame that lost no sample";
      if (!flags[FLAG_NO_FIT])
        return "DROPPED without NO_FIT";
      if (flags[FLAG_FIRST] != (r == 0))
        return "FIRST differs";
      if (field_inlier_count(packet[63:0]) != 0 || packet[127:64] != 64'h0)
        return "ellipse or inliers of a dropped frame are not zero";
      if (field_hit_total(packet[63:0]) > field_hit_total(expected[63:0]))
        return "hit_total of a dropped frame above the samples sent";
      return "";
    end
    if (flags[FLAG_SWITCH])
      return "SWITCH without DROPPED";
    if (epoch_drop_must[r])
      return "frame lost samples but DROPPED is clear";
    if (flags[FLAG_FITTER_BUSY]) begin
      if (!epoch_busy_ok[r] && !epoch_busy_must[r])
        return "FITTER_BUSY on a frame whose pass found the fitter idle";
      mask = 64'hffff_ffff_ffff_f003;
      mask[48 + FLAG_NO_FIT]      = 1'b0;
      mask[48 + FLAG_FITTER_BUSY] = 1'b0;
      if (((packet[63:0] ^ expected[63:0]) & mask) != 0)
        return "header differs";
      if (!flags[FLAG_NO_FIT])
        return "FITTER_BUSY without NO_FIT";
      if (field_inlier_count(packet[63:0]) != 0 || packet[127:64] != 64'h0)
        return "ellipse or inliers of a FITTER_BUSY frame are not zero";
      if (packet[255:128] != expected[255:128])
        return "glints differ";
      return "";
    end
    if (epoch_busy_must[r])
      return "frame ended while the fitter held the list but FITTER_BUSY is clear";
    if (!epoch_fit_known[r])
      return "the bench cannot tell the fit of this frame";
    if (packet !== expected)
      return "packet differs";
    return "";
  endfunction

  // The lost fields must add up to the packets lost, and a packet may only
  // carry losses that are not yet reported. The rest of the packet is
  // judged with its lost field cleared.
  function automatic void packet_received(input logic [255:0] packet);
    int           r;
    logic [255:0] judged;
    int           lost;
    string        problem;
    packets_received++;
    r = field_frame(packet[63:0]);
    if (r >= epoch_frames - 1 || epoch_end_edge[r] < 0) begin
      fail($sformatf("packet for frame %0d, which has not ended: %s", r, describe_packet(packet)));
      return;
    end
    if (epoch_lost_must[r]) begin
      fail($sformatf("packet for frame %0d, which ended with three packets held: %s", r,
                     describe_packet(packet)));
      return;
    end
    if (epoch_received[r]) begin
      fail($sformatf("second packet for frame %0d: %s", r, describe_packet(packet)));
      return;
    end
    lost = field_lost(packet[63:0]);
    if (lost > lost_unreported)
      fail($sformatf("packet of frame %0d carries lost %0d with %0d lost packets not yet reported",
                     r, lost, lost_unreported));
    else
      lost_unreported -= lost;
    epoch_received[r]    = 1'b1;
    epoch_packet[r]      = packet;
    epoch_packet_edge[r] = beat_zero_edge;
    if (packet[48 + FLAG_DROPPED])
      epoch_dropped++;
    $display("packet at %0t, %0d core cycles after its frame end: %s", $realtime,
             beat_zero_edge - epoch_end_edge[r], describe_packet(packet));
    judged        = packet;
    judged[43:40] = 4'h0;
    problem = packet_problem(judged, r);
    if (problem != "")
      fail($sformatf("packet of frame %0d (case frame %0d) at %0t: %s\n    received %s\n    expected %s",
                     r, epoch_case[r], $realtime, problem, describe_packet(packet),
                     describe_packet(epoch_expected[r])));
  endfunction

  function automatic int packets_missing();
    int missing;
    missing = 0;
    for (int r = 0; r < epoch_frames - 1; r++)
      if (!epoch_received[r] && !epoch_excused[r])
        missing++;
    return missing;
  endfunction

  // Every ended frame has its packet, then the given number of idle core
  // cycles pass, which closes the unit gates
  task automatic wait_packets(input longint idle, input string what);
    longint limit;
    limit = core_edges + 80000;
    while (packets_missing() > 0 && core_edges < limit)
      core_cycles(32);
    if (packets_missing() > 0) begin
      for (int r = 0; r < epoch_frames - 1; r++)
        if (!epoch_received[r] && !epoch_excused[r])
          fail($sformatf("%s: no packet for frame %0d within 80,000 core cycles", what, r));
    end
    core_cycles(idle);
  endtask

  // ==========================================================================
  // Counters
  // ==========================================================================

  longint counter_samples;
  longint counter_outside;
  longint counter_ambient;
  longint counter_discarded;
  longint counter_frames;
  longint counter_dropped;
  longint counter_lost;
  longint counter_hits;
  longint counter_saturated;
  longint counter_high_water;

  task automatic read_counters();
    logic [31:0] data;
    apb_read(REG_SAMPLES,         data); counter_samples    = data;
    apb_read(REG_OUTSIDE,         data); counter_outside    = data;
    apb_read(REG_AMBIENT,         data); counter_ambient    = data;
    apb_read(REG_DISCARDED,       data); counter_discarded  = data;
    apb_read(REG_FRAMES,          data); counter_frames     = data;
    apb_read(REG_DROPPED,         data); counter_dropped    = data;
    apb_read(REG_LOST,            data); counter_lost       = data;
    apb_read(REG_HITS,            data); counter_hits       = data;
    apb_read(REG_SATURATED,       data); counter_saturated  = data;
    apb_read(REG_FIFO_HIGH_WATER, data); counter_high_water = data;
    $display("counters: samples %0d outside %0d ambient %0d discarded %0d frames %0d dropped %0d lost %0d hits %0d saturated %0d fifo_high_water %0d",
             counter_samples, counter_outside, counter_ambient, counter_discarded, counter_frames,
             counter_dropped, counter_lost, counter_hits, counter_saturated, counter_high_water);
  endtask

  // Counters at quiescence against the bench's own counts. exact is for
  // runs in which no sample is lost to a switch or a full FIFO.
  task automatic check_counters(input bit exact);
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
    if (counter_lost != epoch_lost)
      fail($sformatf("LOST is %0d, %0d packets were lost", counter_lost, epoch_lost));
    if (lost_unreported != 0)
      fail($sformatf("lost fields leave %0d of %0d lost packets unreported", lost_unreported,
                     epoch_lost));
    if (counter_dropped != epoch_dropped)
      fail($sformatf("DROPPED is %0d, %0d packets carried DROPPED", counter_dropped,
                     epoch_dropped));
    if (exact) begin
      if (counter_ambient != epoch_ambient || counter_hits != epoch_hits ||
          counter_saturated != epoch_saturated ||
          counter_outside + counter_discarded != epoch_outside + epoch_discarded ||
          (!shadow_unknown && counter_outside != epoch_outside))
        fail($sformatf("counters differ from the bench: ambient %0d/%0d outside %0d/%0d hits %0d/%0d discarded %0d/%0d saturated %0d/%0d",
                       counter_ambient, epoch_ambient, counter_outside, epoch_outside,
                       counter_hits, epoch_hits, counter_discarded, epoch_discarded,
                       counter_saturated, epoch_saturated));
      if (counter_high_water > 13)
        fail($sformatf("FIFO_HIGH_WATER is %0d with no overflow, limit 13", counter_high_water));
    end
  endtask

  // ==========================================================================
  // Shared steps
  // ==========================================================================

  task automatic power_up();
    committed_calibration = reset_calibration();
    current_image = new();
    epoch_clear();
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
    x_check_on = 1'b1;
    wait_status(STATUS_CORE_READY, 1'b1, 100000.0, "power-up");
    repeat (8) @(posedge clk_smp);
    block_ready = 1'b1;
    apb_expect(REG_STATUS, 32'h5, 32'h1f, "after power-up");
  endtask

  task automatic commit();
    logic [31:0] data;
    bit          error;
    int          waits;
    apb_transfer(1'b1, REG_COMMIT, 32'h1, 1'b0, data, error, waits);
    if (error || waits < 1)
      fail($sformatf("COMMIT ends after %0d wait states with pslverr %b", waits, error));
  endtask

  task automatic configure_case();
    for (int i = 0; i < config_count; i++)
      apb_write(case_config[i][43:32], case_config[i][31:0]);
    commit();
    committed_calibration = case_calibration;
  endtask

  // MODE write, new source rate from the next frame start
  task automatic set_mode(input bit low);
    apb_write(REG_MODE, {31'h0, low});
    source_request_low = low;
  endtask

  task automatic wait_switch(input bit low, input string what);
    logic [31:0] status;
    #(300.0);
    wait_status(STATUS_SWITCHING, 1'b0, 30000.0, what);
    apb_read(REG_STATUS, status);
    if (status[STATUS_CLOCK_LOW] != low)
      fail($sformatf("%s: STATUS.CLOCK_LOW is %b after a switch to %s", what,
                     status[STATUS_CLOCK_LOW], low ? "CLK_LO" : "CLK_HI"));
  endtask

  // Power-up, case set, FULL
  task automatic start_full();
    load_case();
    power_up();
    configure_case();
    set_mode(1'b0);
    wait_switch(1'b0, "switch to FULL after power-up");
  endtask

  // Each frame start waits for every packet and an idle time, so that each
  // pass and fit starts with the units idle. The closing frame stays open.
  task automatic play_idle(input int frames [$], input int closing, input longint idle);
    foreach (frames[i]) begin
      if (i > 0) begin
        wait_sent();
        wait_packets(idle, "idle play");
      end
      queue_frame(frames[i]);
    end
    wait_sent();
    wait_packets(idle, "idle play");
    queue_start(closing);
    wait_sent();
  endtask

  // Final packets and counters
  task automatic finish_run(input bit exact);
    wait_sent();
    wait_packets(2000, "end of run");
    check_counters(exact);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // Frame in progress
  function automatic int frame_in_progress();
    return epoch_frames - 1;
  endfunction

  // Next frame once the units have been idle for the given time
  task automatic play_next(input int frame, input longint idle);
    int started;
    wait_sent();
    wait_packets(idle, "idle play");
    started = epoch_frames;
    queue_frame(frame);
    wait (epoch_frames > started);
  endtask

  function automatic void expect_packet_kind(input int r, input logic [7:0] required,
                                             input logic [7:0] barred, input string what);
    logic [7:0] flags;
    if (!epoch_received[r]) begin
      fail($sformatf("%s: frame %0d has no packet", what, r));
      return;
    end
    flags = field_flags(epoch_packet[r][63:0]);
    if ((flags & required) != required || (flags & barred) != 0)
      fail($sformatf("%s: frame %0d carries flags %02h, %02h required and %02h barred", what, r,
                     flags, required, barred));
    if (flags[FLAG_NO_FIT] && (epoch_packet[r][127:64] != 64'h0 ||
                               field_inlier_count(epoch_packet[r][63:0]) != 0))
      fail($sformatf("%s: frame %0d carries NO_FIT with an ellipse or inliers", what, r));
  endfunction

  // ==========================================================================
  // gz_ready low over the last beat
  // ==========================================================================

  // The last beat waits with every other unit idle, so that only the
  // waiting packet holds the port's gate open
  task automatic test_last_beat_stall();
    int          long_stall [$];
    int          ended;
    logic [31:0] data;
    watchdog_ns = 20.0e6;
    start_full();

    // Last beat alone, 20,000 core cycles
    stalls.push_back('{packet: 0, beat: 3, cycles: 20000});
    queue_frame(EYE_0);
    wait_sent();
    queue_frame(SMALL);
    wait_sent();
    wait (packets_seen >= 1);
    if (!epoch_received[0])
      fail("the packet whose last beat waited has not arrived whole");
    core_cycles(3000);
    if (gz_valid !== 1'b0 || packets_seen != 1)
      fail("a beat followed the packet whose last beat waited");

    // Last beat waits, next packet queued behind
    stalls.push_back('{packet: 1, beat: 3, cycles: 45000});
    queue_start(EYE_1);
    wait (stall_left > 0);
    queue_rest(EYE_1);
    wait_sent();
    queue_start(EYE_2);
    wait (packets_seen >= 3);
    if (!epoch_received[1] || !epoch_received[2] || epoch_packet_edge[2] <= epoch_packet_edge[1])
      fail("the queued packet did not follow the waiting one");
    else
      $display("the queued packet's first beat left %0d core cycles after the waiting one's",
               epoch_packet_edge[2] - epoch_packet_edge[1]);
    if (longest_wait < 40000)
      fail("no beat waited the planned 45,000 core cycles");

    // Short stalls at each beat
    stalls.push_back('{packet: 3, beat: 0, cycles: 700});
    stalls.push_back('{packet: 3, beat: 1, cycles: 1});
    stalls.push_back('{packet: 3, beat: 2, cycles: 3});
    stalls.push_back('{packet: 3, beat: 3, cycles: 1});
    queue_rest(EYE_2);
    wait_sent();
    queue_frame(ONE_BIN);
    wait_sent();
    wait (packets_seen >= 4);

    // Last beat held over five frame ends. The next packet's beat 0 waits in
    // the skid register, one more packet fills the third place, and the
    // last two are lost. LOST is read 45,000 core cycles after each frame
    // end, beyond the result latency limit of 40,000.
    apb_expect(REG_IRQ_STATUS, 32'h0, 32'h1 << IRQ_LOST, "before the long stall");
    stalls.push_back('{packet: 4, beat: 3, cycles: 1 << 30});  // released below
    long_stall = '{SMALL, SMALL, BLANK, SMALL, ONE_BIN};
    foreach (long_stall[i]) begin
      ended = frame_in_progress();
      if (i >= 3) begin
        epoch_lost_must[ended] = 1'b1;
        epoch_excused[ended]   = 1'b1;
        epoch_lost++;
        lost_unreported++;
      end
      queue_frame(long_stall[i]);
      wait_sent();
      core_cycles(45000);
      if (stall_left == 0 || packets_seen != 4)
        fail($sformatf("the last beat of frame 4 no longer waits after the end of frame %0d", ended));
      apb_read(REG_FRAMES, data);
      if (data != epoch_frames)
        fail($sformatf("FRAMES is %0d in the long stall, the bench sent %0d frame starts", data,
                       epoch_frames));
      apb_expect(REG_LOST, epoch_lost, 32'hffff_ffff,
                 $sformatf("LOST after the end of frame %0d in the long stall", ended));
    end
    apb_expect(REG_IRQ_STATUS, 32'h1 << IRQ_LOST, 32'h1 << IRQ_LOST, "after the long stall");
    stall_left = 0;
    wait_packets(2000, "after the long stall");
    if (lost_unreported != 0)
      fail($sformatf("the packets after the long stall report %0d of %0d lost packets",
                     epoch_lost - lost_unreported, epoch_lost));
    $display("long stall: %0d packets lost, lost fields of frames 5 and 6: %0d and %0d",
             epoch_lost, field_lost(epoch_packet[5][63:0]), field_lost(epoch_packet[6][63:0]));

    // Random ready
    ready_percent = 40;
    queue_start(BLANK);
    finish_run(1'b1);
    $display("gz_ready held low for %0d core cycles in all, longest wait of one beat %0d",
             stalled_cycles, longest_wait);
  endtask

  // ==========================================================================
  // NO_FIT from the fitter
  // ==========================================================================

  // Each fitter exit followed by a fitted frame
  task automatic test_fitter_exits();
    int order [$];
    watchdog_ns = 20.0e6;
    order = '{EYE_0, BLANK, SMALL, ONE_BIN, SMALL, LONE_BINS, SMALL, BORDER, SMALL, CROSSED,
              SMALL, BAND, EYE_1};
    start_full();
    play_idle(order, EYE_2, 200);
    finish_run(1'b1);
    foreach (order[i]) begin
      if (case_packet[order[i]][48 + FLAG_NO_FIT])
        expect_packet_kind(i, 8'h02, 8'hc9, $sformatf("case frame %0d", order[i]));
      else
        expect_packet_kind(i, 8'h00, 8'hcb, $sformatf("case frame %0d", order[i]));
      if (epoch_received[i])
        $display("frame %0d, case frame %0d: flags %02h, inliers %0d, %0d core cycles from its end to its packet",
                 i, order[i], field_flags(epoch_packet[i][63:0]),
                 field_inlier_count(epoch_packet[i][63:0]), epoch_packet_edge[i] - epoch_end_edge[i]);
    end
  endtask

  // ==========================================================================
  // NO_FIT from the image processor
  // ==========================================================================

  task automatic test_image_exits();
    longint  end_edge;
    int      busy_frame;
    int      overflow_frame;
    int      switch_first;
    watchdog_ns = 30.0e6;
    start_full();

    // Edge overflow
    play_next(EYE_0, 0);
    play_next(TEXTURE, 200);
    play_next(SMALL, 200);

    // Pass during the fit before it
    play_next(EYE_1, 200);
    wait_sent();
    wait_packets(200, "before the busy frame");
    busy_frame = epoch_frames;
    queue_frame(SMALL);
    epoch_busy_ok[busy_frame] = 1'b1;
    wait (epoch_end_edge[busy_frame - 1] >= 0);
    end_edge = epoch_end_edge[busy_frame - 1];
    wait_sent();

    // Next frame once that pass has freed its image
    wait (core_edges >= end_edge + 10100);
    queue_frame(ONE_BIN);
    play_next(SMALL, 200);

    // Overflow behind a held image
    play_next(EYE_2, 200);
    wait (send_queue.size() < (frame_first[EYE_2 + 1] - frame_first[EYE_2]) / 2);
    apb_write(REG_DEBUG_CTRL, 32'h1);
    play_next(SMALL, 200);
    wait_status(STATUS_FROZEN, 1'b1, 20000.0, "FREEZE");
    wait_sent();
    overflow_frame = epoch_frames;
    queue_frame(ONE_BIN);
    epoch_drop_must[overflow_frame] = 1'b1;
    wait_sent();

    // The interface leaves open whether the image processor takes the other
    // image while one is held. If it does, FREEZE is cleared after that
    // frame's packet, so that the held frame finds the fitter idle; if not,
    // the other frame's pass starts during the held frame's fit.
    end_edge = core_edges;
    wait (epoch_received[overflow_frame - 1] || core_edges > end_edge + 40000);
    if (epoch_received[overflow_frame - 1])
      core_cycles(200);
    else
      epoch_busy_ok[overflow_frame - 1] = 1'b1;
    apb_write(REG_DEBUG_CTRL, 32'h0);
    wait_status(STATUS_FROZEN, 1'b0, 20000.0, "FREEZE cleared");
    play_next(EYE_0, 200);

    // Frames dropped by two switches
    play_next(EYE_1, 200);
    wait (send_queue.size() < (frame_first[EYE_1 + 1] - frame_first[EYE_1]) / 2);
    switch_first = frame_in_progress();
    epoch_switch_must[switch_first] = 1'b1;
    set_mode(1'b1);
    wait_switch(1'b1, "switch to LOW");
    play_next(SMALL, 200);
    wait_sent();
    epoch_switch_must[switch_first + 1] = 1'b1;
    set_mode(1'b0);
    wait_switch(1'b0, "switch to FULL");
    play_next(EYE_2, 200);
    wait_sent();
    wait_packets(200, "image exits");
    queue_start(ONE_BIN);
    finish_run(1'b0);

    // Packet kinds
    expect_packet_kind(1, 8'h0a, 8'hc1, "edge overflow");
    expect_packet_kind(2, 8'h00, 8'hcb, "fitted frame after the edge overflow");
    if (epoch_end_edge[busy_frame] + 72 < epoch_packet_edge[busy_frame - 1])
      expect_packet_kind(busy_frame, 8'h42, 8'h81, "pass during the fit before it");
    else
      fail($sformatf("frame %0d ended %0d core cycles before the packet of the frame before it, too late to meet its fit",
                     busy_frame, epoch_packet_edge[busy_frame - 1] - epoch_end_edge[busy_frame]));
    expect_packet_kind(busy_frame + 1, 8'h02, 8'hc9, "frame after the busy one");
    expect_packet_kind(overflow_frame, 8'h03, 8'hc0, "frame behind a held image");
    expect_packet_kind(switch_first, 8'h83, 8'h40, "frame in progress at the switch to LOW");
    expect_packet_kind(switch_first + 1, 8'h83, 8'h40, "frame in progress at the switch to FULL");
    expect_packet_kind(switch_first + 2, 8'h00, 8'hcb, "fitted frame after the switches");
    if (counter_high_water != 17)
      fail($sformatf("FIFO_HIGH_WATER is %0d after an overflow, a full FIFO holds 17",
                     counter_high_water));
    if (counter_discarded == 0)
      fail("no sample discarded behind the held image");
  endtask

  // ==========================================================================
  // Debug reads with the image processor and the fitter idle
  // ==========================================================================

  int debug_reads   = 0;
  int debug_waits   = 0;

  function automatic int greatest_divisor(input int a, input int b);
    int rest;
    while (b != 0) begin
      rest = a % b;
      a    = b;
      b    = rest;
    end
    return a;
  endfunction

  // Edge points of a frame, in a scattered order
  task automatic read_edge_list(input int r, input string what);
    logic [31:0] data;
    bit          error;
    int          waits;
    int          size;
    int          stride;
    int          index;
    size = epoch_points[r].size();
    if (size == 0) begin
      fail($sformatf("%s: frame %0d has no edge point to read", what, r));
      return;
    end
    stride = size * 5 / 8;
    while (greatest_divisor(stride, size) != 1)
      stride++;
    index = 0;
    for (int n = 0; n < size; n++) begin
      apb_write(REG_DEBUG_ADDR, 32'h2000 | index);
      apb_transfer(1'b0, REG_DEBUG_DATA, 32'h0, 1'b0, data, error, waits);
      debug_reads++;
      if (waits > debug_waits)
        debug_waits = waits;
      if (error !== 1'b0 || data !== epoch_points[r][index])
        fail($sformatf("%s: edge point %0d reads %08h with pslverr %b, frame %0d has %08h", what,
                       index, data, error, r, epoch_points[r][index]));
      index = (index + stride) % size;
    end
    $display("%s: %0d edge points of frame %0d read", what, size, r);
  endtask

  // Bins of a held image
  task automatic read_held_bins(input int r, input string what);
    logic [31:0] data;
    logic [31:0] expected;
    int          chosen [$];
    int          bin;
    int          first_bin;
    int          last_bin;
    first_bin = BIN_COUNT;
    last_bin  = 0;
    for (int i = 0; i < BIN_COUNT; i++)
      if (kept_image[r].count[i] != 0) begin
        if (i < first_bin)
          first_bin = i;
        last_bin = i;
      end
    for (int i = first_bin; i <= last_bin; i++)
      if (kept_image[r].count[i] != 0 || i % 7 == 0)
        chosen.push_back(i);
    for (int n = 0; n < 24; n++)
      chosen.push_back($urandom_range(0, BIN_COUNT - 1));
    foreach (chosen[n]) begin
      bin = chosen[n];
      expected = kept_image[r].bin_word(bin);
      apb_write(REG_DEBUG_ADDR, bin);
      apb_read(REG_DEBUG_DATA, data);
      debug_reads++;
      if (data !== expected)
        fail($sformatf("%s: bin %0d (x %0d, y %0d) reads %08h, frame %0d binned %08h", what, bin,
                       bin % IMAGE_WIDTH, bin / IMAGE_WIDTH, data, r, expected));
    end
    $display("%s: %0d bins of frame %0d read", what, chosen.size(), r);
  endtask

  // Two frames in a row held and read, one in each image. FREEZE is set
  // well after the frame start, so that the frame before has been handed
  // to the image processor.
  task automatic hold_two(input int first, input int second, input int next, input string what);
    int r;
    play_next(first, 200);
    r = frame_in_progress();
    core_cycles(200);
    apb_write(REG_DEBUG_CTRL, 32'h1);
    play_next(second, 200);
    wait_status(STATUS_FROZEN, 1'b1, 20000.0, what);
    read_held_bins(r, {what, ", first image"});
    apb_write(REG_DEBUG_CTRL, 32'h0);
    wait_status(STATUS_FROZEN, 1'b0, 20000.0, what);
    apb_write(REG_DEBUG_CTRL, 32'h1);
    play_next(next, 200);
    wait_status(STATUS_FROZEN, 1'b1, 20000.0, what);
    read_held_bins(r + 1, {what, ", second image"});
    apb_write(REG_DEBUG_CTRL, 32'h0);
    wait_status(STATUS_FROZEN, 1'b0, 20000.0, what);
  endtask

  task automatic test_debug_idle();
    int r;
    watchdog_ns = 30.0e6;
    keep_images = 1'b1;
    start_full();

    // Edge lists in FULL
    queue_frame(EYE_0);
    wait_sent();
    queue_frame(TEXTURE);
    wait_sent();
    wait_packets(300, "debug reads");
    read_edge_list(0, "FULL, fitted frame");
    queue_frame(SMALL);
    wait_sent();
    wait_packets(300, "debug reads");
    read_edge_list(1, "FULL, edge overflow");

    // Held images in FULL
    hold_two(ONE_BIN, SMALL, BLANK, "FULL, held image");

    // Held image and edge list in LOW
    wait_sent();
    wait_packets(300, "debug reads");
    epoch_switch_must[frame_in_progress()] = 1'b1;
    set_mode(1'b1);
    wait_switch(1'b1, "switch to LOW");
    play_next(ONE_BIN, 300);
    r = frame_in_progress();
    core_cycles(200);
    apb_write(REG_DEBUG_CTRL, 32'h1);
    play_next(BLANK, 300);
    wait_status(STATUS_FROZEN, 1'b1, 40000.0, "LOW, held image");
    read_held_bins(r, "LOW, held image");
    apb_write(REG_DEBUG_CTRL, 32'h0);
    wait_status(STATUS_FROZEN, 1'b0, 40000.0, "LOW, held image");
    wait_sent();
    wait_packets(300, "debug reads");
    read_edge_list(r, "LOW, four-point frame");
    queue_start(ONE_BIN);
    finish_run(1'b0);
    $display("debug window: %0d reads, longest edge list read %0d wait states", debug_reads,
             debug_waits);
  endtask

  // ==========================================================================
  // rst_n alone with the units idle
  // ==========================================================================

  // The frame start is taken on the first clk_smp edge after the release,
  // or on the third, the first one that the sample domain counts
  task automatic reset_core_idle(input int start_edge, input int across, input string label);
    logic [31:0] status;
    longint      reset_edges;
    for (int r = 0; r < epoch_frames; r++)
      if (!epoch_received[r])
        epoch_excused[r] = 1'b1;
    if (packets_missing() > 0)
      fail($sformatf("%s: packets missing before rst_n", label));
    #(real'($urandom_range(0, 100000)) / 1000.0);
    reset_edges = core_edges;
    rst_n       = 1'b0;
    x_check_on  = 1'b0;
    block_ready = 1'b0;
    $display("%s: rst_n falls at %0t", label, $realtime);
    apb_expect_error(1'b0, REG_FRAMES, 1'b0, {label, ", rst_n low"});
    #(100.0 + real'($urandom_range(0, 200000)) / 1000.0);

    // IR-off samples go as IR-on while the front end discards, because
    // their count is not stated
    source_request_low = 1'b1;
    quiet_ir           = 1'b1;
    @(negedge clk_smp);
    source_idle = start_edge;
    queue_start(across);
    @(posedge clk_smp);
    #(1.0 + real'($urandom_range(0, 22000)) / 1000.0);
    rst_n = 1'b1;
    epoch_clear();
    current_image.clear();
    count_from_edge = smp_edges + 3;
    shadow_unknown  = start_edge >= 2;
    queue_rest(across);
    apb_expect_error(1'b0, REG_FRAMES, 1'b0, {label, ", first cycle after rst_n"});
    apb_expect(REG_MODE, 32'h1, 32'hffff_ffff, {label, ", after rst_n"});
    repeat (4) @(posedge clk_smp);
    x_check_on = 1'b1;
    wait_status(STATUS_CORE_READY, 1'b1, 100000.0, {label, ", clearing"});
    wait_switch(1'b1, {label, ", switch to CLK_LO"});
    $display("%s: CORE_READY %0d core cycles after rst_n fell", label, core_edges - reset_edges);
    wait_sent();

    // FULL again
    set_mode(1'b0);
    wait_switch(1'b0, {label, ", switch to FULL"});
    repeat (8) @(posedge clk_smp);
    quiet_ir    = 1'b0;
    block_ready = 1'b1;
  endtask

  task automatic test_reset_core_idle();
    watchdog_ns = 30.0e6;
    start_full();
    queue_frame(EYE_0);
    wait_sent();
    queue_frame(SMALL);
    wait_sent();
    wait_packets(300, "before rst_n");

    // Frame start on the first edge after the release
    reset_core_idle(0, ONE_BIN, "first rst_n");
    queue_frame(EYE_2);
    wait_sent();
    queue_frame(SMALL);
    wait_sent();
    wait_packets(300, "after the first rst_n");
    expect_packet_kind(0, 8'h04, 8'hc9, "first frame after the first rst_n");
    check_counters(1'b1);

    // Frame start on the third edge
    reset_core_idle(2, SMALL, "second rst_n");
    queue_frame(EYE_1);
    wait_sent();
    queue_frame(ONE_BIN);
    wait_sent();
    wait_packets(300, "after the second rst_n");
    queue_start(BLANK);
    finish_run(1'b1);
    expect_packet_kind(0, 8'h04, 8'hc9, "first frame after the second rst_n");
    expect_packet_kind(1, 8'h02, 8'hcd, "second frame after the second rst_n");
  endtask

  // ==========================================================================
  // presetn alone with the units idle
  // ==========================================================================

  // Wait limits after presetn
  localparam int HANDSHAKE_LIMIT  = 21;
  localparam int PORT_RESET_WAITS = 2;

  int presetn_pulses = 0;

  // presetn pulse between frames
  task automatic presetn_idle(input string label);
    #(real'($urandom_range(0, 20000)) / 1000.0);
    presetn = 1'b0;
    #(100.0 + real'($urandom_range(0, 200000)) / 1000.0);
    release_before_pclk();
    presetn = 1'b1;
    presetn_pulses++;
    $display("%s: presetn released at %0t", label, $realtime);
  endtask

  // First access after presetn
  task automatic first_access(input bit write, input logic [11:0] address,
                              input logic [31:0] data, input logic [31:0] expected,
                              input int limit, input string label);
    logic [31:0] read_data;
    bit          error;
    int          waits;
    apb_transfer(write, address, data, 1'b1, read_data, error, waits);
    $display("%s: %s of %03h in the first cycle after presetn, %0d wait states, data %08h",
             label, write ? "write" : "read", address, waits, read_data);
    if (error !== 1'b0 || waits > limit || (!write && read_data !== expected))
      fail($sformatf("%s: %s of %03h in the first cycle after presetn gives pslverr %b, data %08h after %0d wait states, expected %08h within %0d",
                     label, write ? "write" : "read", address, error, read_data, waits, expected,
                     limit));
  endtask

  // Registers after presetn
  task automatic after_presetn(input bit low, input string label);
    apb_expect(REG_IRQ_ENABLE, 32'h0, 32'hffff_ffff, {label, ", IRQ_ENABLE"});
    apb_expect(REG_DEBUG_CTRL, 32'h0, 32'hffff_ffff, {label, ", DEBUG_CTRL"});
    apb_expect(REG_MODE, {31'h0, low}, 32'hffff_ffff, {label, ", MODE"});
    apb_expect(REG_X_OFFSET, case_calibration.x_offset, 32'hffff_ffff, {label, ", X_OFFSET"});
    apb_expect(REG_FIT_REJECT, case_calibration.fit_reject, 32'hffff_ffff, {label, ", FIT_REJECT"});
    apb_expect(REG_COMMIT, 32'h0, 32'hffff_ffff, {label, ", COMMIT"});
  endtask

  task automatic test_reset_apb_idle();
    calibration_t dark;
    logic [31:0]  data;
    int           busy;
    watchdog_ns = 30.0e6;
    start_full();
    queue_frame(EYE_0);
    wait_sent();
    queue_frame(SMALL);
    wait_sent();
    wait_packets(300, "before presetn");

    // FRAMES
    presetn_idle("FRAMES");
    first_access(1'b0, REG_FRAMES, 32'h0, epoch_frames, apb_wait_limit, "FRAMES");
    after_presetn(1'b0, "after the first presetn");

    // Edge point
    presetn_idle("DEBUG_ADDR");
    first_access(1'b1, REG_DEBUG_ADDR, 32'h2007, 32'h0, PORT_RESET_WAITS, "DEBUG_ADDR");
    first_access(1'b0, REG_DEBUG_DATA, 32'h0, epoch_points[0][7], apb_wait_limit, "edge point 7");

    // Traffic
    play_next(ONE_BIN, 300);
    wait_sent();
    wait_packets(300, "between presetn pulses");

    // DEBUG_DATA, no image held
    presetn_idle("DEBUG_DATA");
    first_access(1'b0, REG_DEBUG_DATA, 32'h0, 32'h0, apb_wait_limit, "DEBUG_DATA");

    // SAMPLES
    presetn_idle("SAMPLES");
    first_access(1'b0, REG_SAMPLES, 32'h0, epoch_samples, apb_wait_limit, "SAMPLES");

    // COMMIT of a set staged before presetn. Only GLINT_THRESHOLD changes,
    // so the fits stay those of the case.
    dark = case_calibration;
    dark.glint_threshold = 'hfff;
    apb_write(REG_GLINT_THRESHOLD, dark.glint_threshold);
    presetn_idle("COMMIT");
    first_access(1'b1, REG_COMMIT, 32'h1, 32'h0, PORT_RESET_WAITS + HANDSHAKE_LIMIT, "COMMIT");
    committed_calibration = dark;
    apb_expect(REG_GLINT_THRESHOLD, 'hfff, 32'hffff_ffff, "GLINT_THRESHOLD after COMMIT");
    play_next(EYE_1, 300);
    play_next(EYE_2, 300);
    wait_sent();
    wait_packets(300, "after the COMMIT");

    // IRQ_STATUS
    apb_write(REG_IRQ_ENABLE, 32'h1);
    apb_expect(REG_IRQ_STATUS, 32'h1, 32'h1, "PACKET before presetn");
    presetn_idle("IRQ_STATUS");
    first_access(1'b0, REG_IRQ_STATUS, 32'h0, 32'h0, PORT_RESET_WAITS, "IRQ_STATUS");
    if (apb_irq !== 1'b0)
      fail("apb_irq high after presetn");
    apb_write(REG_IRQ_ENABLE, 32'h1);
    play_next(SMALL, 300);
    wait_sent();
    wait_packets(300, "PACKET interrupt");
    apb_expect(REG_IRQ_STATUS, 32'h1, 32'hf, "PACKET after presetn");
    if (apb_irq !== 1'b1)
      fail("apb_irq low with PACKET pending and enabled");

    // MODE, the open frame dropped
    epoch_switch_must[frame_in_progress()] = 1'b1;
    presetn_idle("MODE");
    first_access(1'b1, REG_MODE, 32'h1, 32'h0, PORT_RESET_WAITS, "MODE");
    source_request_low = 1'b1;
    wait_switch(1'b1, "switch to LOW after presetn");
    play_next(ONE_BIN, 300);
    wait_sent();
    wait_packets(300, "LOW after presetn");

    // STATUS in LOW
    presetn_idle("STATUS");
    first_access(1'b0, REG_STATUS, 32'h0, 32'h5, PORT_RESET_WAITS, "STATUS");
    after_presetn(1'b1, "after the last presetn");
    queue_start(BLANK);
    finish_run(1'b0);
    busy = 0;
    for (int r = 0; r < epoch_frames - 1; r++)
      if (epoch_received[r] && epoch_packet[r][48 + FLAG_DROPPED])
        busy++;
    if (busy != 1)
      fail($sformatf("%0d frames dropped around presetn, only the one at the MODE write may be", busy));
  endtask

  // ==========================================================================
  // Clock switch while a unit gate opens
  // ==========================================================================

  typedef struct {
    int  earlier;
    int  later;
    real offset;
    bit  low;
  } switch_record_t;

  switch_record_t switch_records [$];

  // MODE taken offset ns from the frame start. The source takes the new
  // rate from the setup of the write, so that a frame start after it never
  // brings 40 MS/s into LOW.
  task automatic switch_at_frame_start(input int frame, input real offset, input bit low);
    realtime        frame_time;
    realtime        setup;
    int             lead;
    switch_record_t record;
    @(negedge clk_smp);

    // Lead for a write ahead of the frame start
    lead = 0;
    while (37.5 + 25.0 * lead + offset - 30.0 < 2.0)
      lead++;
    frame_time = $realtime + 37.5 + 25.0 * lead;
    setup = frame_time + offset - 30.0;
    setup = 13.0 + 20.0 * $floor((setup - 13.0) / 20.0 + 0.5);
    while (setup < $realtime + 1.0)
      setup += 20.0;
    record.earlier = frame_in_progress();
    record.later  = record.earlier + 1;
    record.offset = setup + 30.0 - frame_time;
    record.low    = low;
    epoch_switch_ok[record.earlier] = 1'b1;
    epoch_switch_ok[record.later]  = 1'b1;
    switch_records.push_back(record);
    fork
      begin
        logic [31:0] data;
        bit          error;
        int          waits;
        #(setup - $realtime);
        source_request_low = low;
        apb_transfer(1'b1, REG_MODE, {31'h0, low}, 1'b1, data, error, waits);
      end
      begin
        repeat (lead) @(negedge clk_smp);
        queue_frame(frame);
      end
    join
    $display("MODE to %s %0.1f ns from the frame start of frame %0d", low ? "LOW" : "FULL",
             record.offset, record.later);
    wait_switch(low, "switch at a frame start");
  endtask

  // MODE taken about when the fit of the ended frame starts
  task automatic switch_at_fit_start(input int frame, input longint delay, input real jitter,
                                     input bit low);
    realtime        frame_time;
    real            period;
    realtime        write_time;
    switch_record_t record;
    period = source_request_low ? 31.25 : clk_hi_period;
    @(negedge clk_smp);
    frame_time = $realtime + 37.5;
    queue_frame(frame);
    record.earlier = frame_in_progress() + 1;
    record.later  = record.earlier;
    record.offset = real'(delay - 30) * period + jitter;
    record.low    = low;
    epoch_switch_must[record.earlier] = 1'b1;
    write_time = frame_time + record.offset - 30.0;
    #(write_time - $realtime);
    set_mode(low);
    $display("MODE to %s about %0d core cycles after the end of frame %0d", low ? "LOW" : "FULL",
             delay - 30, record.earlier - 1);
    switch_records.push_back(record);
    wait_switch(low, "switch at a fit start");
  endtask

  task automatic test_mode_gate();
    real    offsets [6];
    real    jitter  [4];
    longint delay;
    int     flagged;
    logic [31:0] data;
    watchdog_ns = 40.0e6;
    offsets = '{-180.0, 40.0, 150.0, 260.0, 370.0, 480.0};
    jitter  = '{-150.0, 60.0, -40.0, 170.0};
    start_full();
    apb_write(REG_IRQ_ENABLE, 32'h4);

    // Delay of a four-point frame
    queue_frame(ONE_BIN);
    wait_sent();
    queue_frame(BLANK);
    wait_sent();
    wait_packets(300, "delay of a short fit");
    delay = epoch_packet_edge[0] - epoch_end_edge[0];
    $display("four-point frame: %0d core cycles from its end to its packet", delay);

    // Switches around the frame start, whose token opens the image
    // processor's gate tens of core cycles later
    foreach (offsets[i]) begin
      play_next(i % 2 == 0 ? BLANK : ONE_BIN, 300);
      wait_sent();
      wait_packets(300, "before a switch");
      irq_low_on = 1'b0;
      switch_at_frame_start(i % 2 == 0 ? ONE_BIN : BLANK, offsets[i], i % 2 == 0);
      apb_read(REG_IRQ_STATUS, data);
      if (!data[IRQ_SWITCH_DONE] || apb_irq !== 1'b1)
        fail($sformatf("SWITCH_DONE not raised by switch %0d (IRQ_STATUS %08h, apb_irq %b)", i,
                       data, apb_irq));
      clear_irq(32'h4, $sformatf("SWITCH_DONE of switch %0d was cleared", i));
      wait_sent();
    end

    // Switches at a fit start
    foreach (jitter[i]) begin
      play_next(ONE_BIN, 300);
      wait_sent();
      wait_packets(300, "before a switch");
      irq_low_on = 1'b0;
      switch_at_fit_start(i == 1 ? SMALL : EYE_0, delay, jitter[i], i % 2 == 0);
      clear_irq(32'h4, $sformatf("SWITCH_DONE of switch %0d was cleared", $size(offsets) + i));
      wait_sent();
    end
    wait_packets(300, "after the switches");
    queue_frame(ONE_BIN);
    wait_sent();
    queue_start(BLANK);
    finish_run(1'b0);

    // One frame of two carries SWITCH, the later one if MODE came after
    // the frame start
    foreach (switch_records[i]) begin
      flagged = 0;
      for (int r = switch_records[i].earlier; r <= switch_records[i].later; r++)
        if (epoch_received[r] && epoch_packet[r][48 + FLAG_SWITCH])
          flagged++;
      if (flagged != 1)
        fail($sformatf("switch %0d to %s: %0d of frames %0d to %0d carry SWITCH, one must", i,
                       switch_records[i].low ? "LOW" : "FULL", flagged, switch_records[i].earlier,
                       switch_records[i].later));
      if (switch_records[i].offset > 0.0 && switch_records[i].earlier != switch_records[i].later &&
          epoch_received[switch_records[i].earlier] &&
          epoch_packet[switch_records[i].earlier][48 + FLAG_SWITCH])
        fail($sformatf("switch %0d: frame %0d carries SWITCH although it ended %0.1f ns before MODE was taken",
                       i, switch_records[i].earlier, switch_records[i].offset));
    end
    $display("%0d switches checked", switch_records.size());
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    wait (settings_done);
    u_core_pulse.set_sources(clk_hi_period * 500.0, 15625.0);
    $display("run %s, seed %0d, clk_hi %0.4f ns, clk_lo phase %0.3f ns", test_name, seed,
             clk_hi_period, clk_lo_phase);
    case (test_name)
      "last_beat_stall": test_last_beat_stall();
      "fitter_exits":    test_fitter_exits();
      "image_exits":     test_image_exits();
      "debug_idle":      test_debug_idle();
      "reset_core_idle": test_reset_core_idle();
      "reset_apb_idle":  test_reset_apb_idle();
      "mode_gate":       test_mode_gate();
      default:           fail($sformatf("unknown run %s", test_name));
    endcase
    $display("run %s: %0d packets, shortest clk_core phases %0d ps high, %0d ps low",
             test_name, packets_received, u_core_pulse.shortest_high_ps,
             u_core_pulse.shortest_low_ps);
    if (packets_received == 0)
      fail("no packet received");
    if (u_core_pulse.phases == 0)
      fail("no clk_core phase measured");
    $display("port digest %016h", port_digest);
    $display("defined digest %016h", defined_digest());
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed", failures);
    $finish;
  end

endmodule
