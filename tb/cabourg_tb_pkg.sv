// ============================================================================
// cabourg_tb_pkg.sv   Testbench reference model and failure report
// ============================================================================

package cabourg_tb_pkg;

  // --------------------------------------------------------------------------
  // Image and packet constants
  // --------------------------------------------------------------------------

  localparam int IMAGE_WIDTH   = 96;
  localparam int IMAGE_HEIGHT  = 64;
  localparam int BIN_COUNT     = IMAGE_WIDTH * IMAGE_HEIGHT;
  localparam int COUNT_LIMIT   = 1023;
  localparam int EDGE_LIMIT    = 512;
  localparam int GLINT_LIMIT   = 8;
  localparam int HIT_LIMIT     = 262143;

  localparam int FLAG_DROPPED        = 0;
  localparam int FLAG_NO_FIT         = 1;
  localparam int FLAG_FIRST          = 2;
  localparam int FLAG_EDGE_OVERFLOW  = 3;
  localparam int FLAG_GLINT_OVERFLOW = 4;
  localparam int FLAG_SATURATED      = 5;
  localparam int FLAG_FITTER_BUSY    = 6;
  localparam int FLAG_SWITCH         = 7;

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  localparam logic [11:0] REG_ID              = 12'h000;
  localparam logic [11:0] REG_MODE            = 12'h004;
  localparam logic [11:0] REG_STATUS          = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS      = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE      = 12'h010;
  localparam logic [11:0] REG_X_OFFSET        = 12'h020;
  localparam logic [11:0] REG_X_SCALE         = 12'h024;
  localparam logic [11:0] REG_X_SHIFT         = 12'h028;
  localparam logic [11:0] REG_Y_OFFSET        = 12'h02C;
  localparam logic [11:0] REG_Y_SCALE         = 12'h030;
  localparam logic [11:0] REG_Y_SHIFT         = 12'h034;
  localparam logic [11:0] REG_GLINT_THRESHOLD = 12'h038;
  localparam logic [11:0] REG_PUPIL_THRESHOLD = 12'h03C;
  localparam logic [11:0] REG_FIT_REJECT      = 12'h040;
  localparam logic [11:0] REG_COMMIT          = 12'h044;
  localparam logic [11:0] REG_DEBUG_CTRL      = 12'h048;
  localparam logic [11:0] REG_DEBUG_ADDR      = 12'h04C;
  localparam logic [11:0] REG_DEBUG_DATA      = 12'h050;
  localparam logic [11:0] REG_SAMPLES         = 12'h100;
  localparam logic [11:0] REG_OUTSIDE         = 12'h104;
  localparam logic [11:0] REG_AMBIENT         = 12'h108;
  localparam logic [11:0] REG_DISCARDED       = 12'h10C;
  localparam logic [11:0] REG_FRAMES          = 12'h110;
  localparam logic [11:0] REG_DROPPED         = 12'h114;
  localparam logic [11:0] REG_LOST            = 12'h118;
  localparam logic [11:0] REG_HITS            = 12'h11C;
  localparam logic [11:0] REG_SATURATED       = 12'h120;
  localparam logic [11:0] REG_LAST_HIT_TOTAL  = 12'h124;
  localparam logic [11:0] REG_FIFO_HIGH_WATER = 12'h128;

  localparam int STATUS_CLOCK_LOW   = 0;
  localparam int STATUS_SWITCHING   = 1;
  localparam int STATUS_CORE_READY  = 2;
  localparam int STATUS_FROZEN      = 3;
  localparam int STATUS_COMMIT_BUSY = 4;

  localparam int IRQ_PACKET      = 0;
  localparam int IRQ_DROPPED     = 1;
  localparam int IRQ_SWITCH_DONE = 2;
  localparam int IRQ_LOST        = 3;

  // Accesses that wait for the sample or core domain
  function automatic bit waiting_access(input bit write, input logic [11:0] address);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    if (write)
      return word == REG_COMMIT;
    return word == REG_SAMPLES || word == REG_FRAMES || word == REG_DEBUG_DATA;
  endfunction

  // --------------------------------------------------------------------------
  // Failure report
  // --------------------------------------------------------------------------

  int unsigned failures;

  function automatic void fail(input string reason);
    failures++;
    $display("BENCH FAIL %s", reason);
    $error("%s", reason);
  endfunction

  // --------------------------------------------------------------------------
  // Calibration set
  // --------------------------------------------------------------------------

  typedef struct {
    int x_offset;
    int x_scale;
    int x_shift;
    int y_offset;
    int y_scale;
    int y_shift;
    int glint_threshold;
    int pupil_threshold;
    int fit_reject;
  } calibration_t;

  function automatic calibration_t reset_calibration();
    calibration_t calibration;
    calibration.x_offset        = 'h000;
    calibration.x_scale         = 'h0100;
    calibration.x_shift         = 'h00;
    calibration.y_offset        = 'h000;
    calibration.y_scale         = 'h0100;
    calibration.y_shift         = 'h00;
    calibration.glint_threshold = 'hC00;
    calibration.pupil_threshold = 'h200;
    calibration.fit_reject      = 'h004000;
    return calibration;
  endfunction

  function automatic bit same_calibration(input calibration_t a, input calibration_t b);
    return a.x_offset == b.x_offset && a.x_scale == b.x_scale && a.x_shift == b.x_shift &&
           a.y_offset == b.y_offset && a.y_scale == b.y_scale && a.y_shift == b.y_shift &&
           a.glint_threshold == b.glint_threshold && a.pupil_threshold == b.pupil_threshold &&
           a.fit_reject == b.fit_reject;
  endfunction

  // Staged register write as the block stores it
  function automatic calibration_t stage_register(input calibration_t calibration,
                                                   input logic [11:0]  address,
                                                   input logic [31:0]  data);
    calibration_t result;
    result = calibration;
    case ({address[11:2], 2'b00})
      REG_X_OFFSET:        result.x_offset        = int'(data[11:0]);
      REG_X_SCALE:         result.x_scale         = int'(data[15:0]);
      REG_X_SHIFT:         result.x_shift         = int'(data[4:0]);
      REG_Y_OFFSET:        result.y_offset        = int'(data[11:0]);
      REG_Y_SCALE:         result.y_scale         = int'(data[15:0]);
      REG_Y_SHIFT:         result.y_shift         = int'(data[4:0]);
      REG_GLINT_THRESHOLD: result.glint_threshold = int'(data[11:0]);
      REG_PUPIL_THRESHOLD: result.pupil_threshold = int'(data[11:0]);
      REG_FIT_REJECT:      result.fit_reject      = int'(data[23:0]);
      default: ;
    endcase
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Front end
  // --------------------------------------------------------------------------

  function automatic longint map_axis(input int angle, input int offset, input int scale,
                                      input int shift);
    longint difference;
    longint product;
    difference = longint'(angle) - longint'(offset);
    product    = difference * longint'(scale);
    return product >>> shift;
  endfunction

  // Bin number of an IR-on sample, or -1 outside the image
  function automatic int map_bin(input logic [71:0] data, input calibration_t calibration);
    longint bin_x;
    longint bin_y;
    bin_x = map_axis(int'(data[59:48]), calibration.x_offset, calibration.x_scale,
                     calibration.x_shift);
    bin_y = map_axis(int'(data[71:60]), calibration.y_offset, calibration.y_scale,
                     calibration.y_shift);
    if (bin_x < 0 || bin_x >= IMAGE_WIDTH || bin_y < 0 || bin_y >= IMAGE_HEIGHT)
      return -1;
    return int'(bin_y) * IMAGE_WIDTH + int'(bin_x);
  endfunction

  function automatic int channel(input logic [71:0] data, input int index);
    return int'(data[index*12 +: 12]);
  endfunction

  function automatic int sample_intensity(input logic [71:0] data, input logic [47:0] ambient);
    int total;
    int level;
    total = 0;
    for (int i = 0; i < 4; i++) begin
      level = channel(data, i) - int'(ambient[i*12 +: 12]);
      if (level > 0)
        total += level;
    end
    return total >> 2;
  endfunction

  // --------------------------------------------------------------------------
  // Packet fields
  // --------------------------------------------------------------------------

  function automatic int field_frame(input logic [63:0] header);
    return int'(header[63:56]);
  endfunction

  function automatic logic [7:0] field_flags(input logic [63:0] header);
    return header[55:48];
  endfunction

  function automatic int field_glint_count(input logic [63:0] header);
    return int'(header[47:44]);
  endfunction

  function automatic int field_lost(input logic [63:0] header);
    return int'(header[43:40]);
  endfunction

  function automatic int field_hit_total(input logic [63:0] header);
    return int'(header[39:22]);
  endfunction

  function automatic int field_edge_count(input logic [63:0] header);
    return int'(header[21:12]);
  endfunction

  function automatic int field_inlier_count(input logic [63:0] header);
    return int'(header[11:2]);
  endfunction

  function automatic logic [63:0] make_header(input int frame, input logic [7:0] flags,
                                              input int glint_count, input int lost,
                                              input int hit_total, input int edge_count,
                                              input int inlier_count);
    logic [63:0] header;
    header        = '0;
    header[63:56] = frame[7:0];
    header[55:48] = flags;
    header[47:44] = glint_count[3:0];
    header[43:40] = lost[3:0];
    header[39:22] = hit_total[17:0];
    header[21:12] = edge_count[9:0];
    header[11:2]  = inlier_count[9:0];
    return header;
  endfunction

  function automatic string describe_packet(input logic [255:0] packet);
    return $sformatf("frame %0d flags %02h glints %0d lost %0d hits %0d edges %0d inliers %0d ellipse %016h glints %016h %016h",
                     field_frame(packet[63:0]), field_flags(packet[63:0]),
                     field_glint_count(packet[63:0]), field_lost(packet[63:0]),
                     field_hit_total(packet[63:0]), field_edge_count(packet[63:0]),
                     field_inlier_count(packet[63:0]), packet[127:64], packet[191:128],
                     packet[255:192]);
  endfunction

  // --------------------------------------------------------------------------
  // Image model
  // --------------------------------------------------------------------------

  class frame_image;

    int count [BIN_COUNT];
    int sum   [BIN_COUNT];
    int hits;
    int saturated;
    int outside;
    int ambient;

    function new();
      clear();
    endfunction

    function void clear();
      foreach (count[i]) begin
        count[i] = 0;
        sum[i]   = 0;
      end
      hits      = 0;
      saturated = 0;
      outside   = 0;
      ambient   = 0;
    endfunction

    function void add(input int bin, input int intensity);
      hits++;
      if (count[bin] < COUNT_LIMIT) begin
        count[bin]++;
        sum[bin] += intensity;
      end else begin
        saturated++;
      end
    endfunction

    function int mean(input int x, input int y);
      int bin;
      bin = y * IMAGE_WIDTH + x;
      if (count[bin] == 0)
        return 0;
      return sum[bin] / count[bin];
    endfunction

    function logic [31:0] bin_word(input int bin);
      logic [31:0] word;
      word        = '0;
      word[31:22] = count[bin][9:0];
      word[21:0]  = sum[bin][21:0];
      return word;
    endfunction

    // Glints: count, overflow and the two glint beats
    function void find_glints(input int threshold, output int found, output bit overflow,
                              output logic [127:0] slots);
      int candidate_bin  [$];
      int candidate_mean [$];
      int order          [$];
      int m;
      int best;
      int weight;
      longint weight_sum;
      longint x_sum;
      longint y_sum;
      int glint_x;
      int glint_y;
      int x;
      int y;

      for (int yy = 1; yy <= IMAGE_HEIGHT - 2; yy++) begin
        for (int xx = 1; xx <= IMAGE_WIDTH - 2; xx++) begin
          if (count[yy * IMAGE_WIDTH + xx] == 0)
            continue;
          m = mean(xx, yy);
          if (m <= threshold)
            continue;
          if (m > mean(xx - 1, yy - 1) && m > mean(xx, yy - 1) && m > mean(xx + 1, yy - 1) &&
              m > mean(xx - 1, yy) && m >= mean(xx + 1, yy) && m >= mean(xx - 1, yy + 1) &&
              m >= mean(xx, yy + 1) && m >= mean(xx + 1, yy + 1)) begin
            candidate_bin.push_back(yy * IMAGE_WIDTH + xx);
            candidate_mean.push_back(m);
          end
        end
      end

      // Brightest first, raster order among equal peaks
      for (int k = 0; k < candidate_bin.size() && k < GLINT_LIMIT; k++) begin
        best = -1;
        for (int i = 0; i < candidate_bin.size(); i++) begin
          if (candidate_mean[i] < 0)
            continue;
          if (best < 0 || candidate_mean[i] > candidate_mean[best])
            best = i;
        end
        order.push_back(candidate_bin[best]);
        candidate_mean[best] = -1;
      end

      found    = order.size();
      overflow = candidate_bin.size() > GLINT_LIMIT;
      slots    = '0;
      foreach (order[k]) begin
        x          = order[k] % IMAGE_WIDTH;
        y          = order[k] / IMAGE_WIDTH;
        weight_sum = 0;
        x_sum      = 0;
        y_sum      = 0;
        for (int dy = -1; dy <= 1; dy++) begin
          for (int dx = -1; dx <= 1; dx++) begin
            weight      = mean(x + dx, y + dy);
            weight_sum += weight;
            x_sum      += longint'(weight) * (2 * (x + dx) + 1);
            y_sum      += longint'(weight) * (4 * (y + dy) + 2);
          end
        end
        glint_x = int'(x_sum / weight_sum);
        glint_y = int'(y_sum / weight_sum);
        slots[k*16 +: 16] = {glint_x[7:0], glint_y[7:0]};
      end
    endfunction

    // Pupil edge points as {y, x} in 1/16 bin, raster order of the bins
    function void find_edges(input int threshold, output int found, output bit overflow,
                             ref logic [31:0] points [$]);
      bit below;
      bit below_right;
      bit below_down;
      int total;
      points.delete();
      total = 0;
      for (int y = 0; y < IMAGE_HEIGHT; y++) begin
        for (int x = 0; x < IMAGE_WIDTH; x++) begin
          if (count[y * IMAGE_WIDTH + x] == 0)
            continue;
          below = mean(x, y) < threshold;
          if (x < IMAGE_WIDTH - 1 && count[y * IMAGE_WIDTH + x + 1] != 0) begin
            below_right = mean(x + 1, y) < threshold;
            if (below != below_right) begin
              total++;
              if (points.size() < EDGE_LIMIT)
                points.push_back({16'(16 * y + 8), 16'(16 * x + 16)});
            end
          end
          if (y < IMAGE_HEIGHT - 1 && count[(y + 1) * IMAGE_WIDTH + x] != 0) begin
            below_down = mean(x, y + 1) < threshold;
            if (below != below_down) begin
              total++;
              if (points.size() < EDGE_LIMIT)
                points.push_back({16'(16 * y + 16), 16'(16 * x + 8)});
            end
          end
        end
      end
      found    = (total > EDGE_LIMIT) ? EDGE_LIMIT : total;
      overflow = total > EDGE_LIMIT;
    endfunction

  endclass

endpackage
