// ============================================================================
// binner_image.sv   One image: six banks with their own update
// ============================================================================

module binner_image
  import cabourg_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Clear after reset
  input  logic        clear,
  input  logic [8:0]  clear_address,

  // Sample read-modify-write
  input  logic        sample,
  input  logic        sample_slot,
  input  logic [12:0] sample_bin,
  input  logic [11:0] sample_value,
  output logic        saturated,

  // Debug read of the held image
  input  logic        debug_read,
  input  logic [11:0] debug_word,

  // Scan port of the image processor
  input  logic        owned,
  input  logic        scan_read,
  input  logic        scan_clear,
  input  logic [11:0] scan_word,

  // Word read two cycles before, scan and debug reads only
  output logic [63:0] read_word,

  // Bank activity, for the binner assertions
  output logic [5:0]  bank_read,
  output logic [5:0]  bank_write,
  output logic        port_busy,
  output logic        sample_reading,
  output logic        sample_waiting,
  output logic        sample_writing,
  output logic [14:0] sample_target,
  output logic [5:0]  sample_update
);

  // --------------------------------------------------------------------------
  // Registered bank port
  // --------------------------------------------------------------------------

  logic [5:0]  port_enable;
  logic        port_write;
  logic        port_read;
  logic [8:0]  port_address;
  logic [5:0]  sample_bank;
  logic        sample_half;
  logic [11:0] sample_intensity;
  logic        stage_read;
  logic        stage_wait;
  logic        stage_write;
  logic        sample_enable;
  logic        sample_clk;

  function automatic logic [5:0] bank_select(input logic [2:0] bank);
    logic [5:0] select;
    select = '0;
    for (int k = 0; k < BANKS; k++) begin
      select[k] = (bank == 3'(k));
    end
    return select;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_enable <= '0;
      port_write  <= 1'b0;
      port_read   <= 1'b0;
      stage_read  <= 1'b0;
      stage_wait  <= 1'b0;
      stage_write <= 1'b0;
    end else begin
      stage_read  <= sample;
      stage_wait  <= stage_read;
      stage_write <= stage_wait;

      port_enable <= '0;
      port_write  <= 1'b0;
      port_read   <= 1'b0;

      if (clear) begin
        port_enable <= '1;
        port_write  <= 1'b1;
      end else if (sample) begin
        port_enable <= bank_select(sample_bin[12:10]);
        port_read   <= 1'b1;
      end else if (stage_wait) begin
        port_enable <= sample_bank;
        port_write  <= 1'b1;
      end else if (debug_read) begin
        port_enable <= bank_select(debug_word[11:9]);
        port_read   <= 1'b1;
      end
    end
  end

  // Address and sample copy
  // The gate opens on the issue slot and not on sample, which arrives late
  // through the FIFO entry decode.
  assign sample_enable = clear | sample_slot | debug_read;

  clock_gate u_sample_gate (
    .clk     (clk),
    .enable  (sample_enable || !rst_n),
    .scan_en (1'b0),
    .gclk    (sample_clk)
  );

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      port_address <= '0;
    end else if (clear) begin
      port_address <= clear_address;
    end else if (sample) begin
      port_address <= sample_bin[9:1];
    end else if (!stage_wait && debug_read) begin
      port_address <= debug_word[8:0];
    end
  end

  // Sample held through its write
  always_ff @(posedge sample_clk) begin
    if (sample) begin
      sample_bank      <= bank_select(sample_bin[12:10]);
      sample_half      <= sample_bin[0];
      sample_intensity <= sample_value;
    end
  end

  // --------------------------------------------------------------------------
  // Macro pins
  // --------------------------------------------------------------------------

  // The scan port goes to the pins through one multiplexer level only,
  // because its latency to read data is fixed at two cycles.
  logic [5:0]  macro_enable;
  logic        macro_write;
  logic        macro_read;
  logic [8:0]  macro_address;
  logic [5:0]  scan_enable;

  assign scan_enable   = bank_select(scan_word[11:9]) & {6{scan_read | scan_clear}};
  assign macro_enable  = owned ? scan_enable : port_enable;
  assign macro_write   = owned ? scan_clear : port_write;
  assign macro_read    = owned ? scan_read : port_read;
  assign macro_address = owned ? scan_word[8:0] : port_address;

  // --------------------------------------------------------------------------
  // Banks and their updates
  // --------------------------------------------------------------------------

  // Every bank adds at its own pins. A shared adder behind a six-bank select
  // would put the row length of wire into the loop twice.
  logic [5:0]  update_load;
  logic [5:0]  update_write;
  logic [5:0]  update_saturated;
  logic [63:0] bank_data [BANKS];
  logic [63:0] bank_din [BANKS];
  logic [63:0] bank_mask [BANKS];

  assign update_load  = sample_bank & {6{stage_read}};
  assign update_write = sample_bank & {6{stage_wait}};

  bin_update u_update0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .load       (update_load[0]),
    .half       (sample_half),
    .intensity  (sample_intensity),
    .write      (update_write[0]),
    .read_data  (bank_data[0]),
    .write_data (bank_din[0]),
    .write_mask (bank_mask[0]),
    .saturated  (update_saturated[0]),
    .writing    (sample_update[0])
  );

  sram_512x64 u_bank0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .enable     (macro_enable[0]),
    .write      (macro_write),
    .read       (macro_read),
    .address    (macro_address),
    .write_data (bank_din[0]),
    .write_mask (bank_mask[0]),
    .read_data  (bank_data[0])
  );

  bin_update u_update1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .load       (update_load[1]),
    .half       (sample_half),
    .intensity  (sample_intensity),
    .write      (update_write[1]),
    .read_data  (bank_data[1]),
    .write_data (bank_din[1]),
    .write_mask (bank_mask[1]),
    .saturated  (update_saturated[1]),
    .writing    (sample_update[1])
  );

  sram_512x64 u_bank1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .enable     (macro_enable[1]),
    .write      (macro_write),
    .read       (macro_read),
    .address    (macro_address),
    .write_data (bank_din[1]),
    .write_mask (bank_mask[1]),
    .read_data  (bank_data[1])
  );

  bin_update u_update2 (
    .clk        (clk),
    .rst_n      (rst_n),
    .load       (update_load[2]),
    .half       (sample_half),
    .intensity  (sample_intensity),
    .write      (update_write[2]),
    .read_data  (bank_data[2]),
    .write_data (bank_din[2]),
    .write_mask (bank_mask[2]),
    .saturated  (update_saturated[2]),
    .writing    (sample_update[2])
  );

  sram_512x64 u_bank2 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .enable     (macro_enable[2]),
    .write      (macro_write),
    .read       (macro_read),
    .address    (macro_address),
    .write_data (bank_din[2]),
    .write_mask (bank_mask[2]),
    .read_data  (bank_data[2])
  );

  bin_update u_update3 (
    .clk        (clk),
    .rst_n      (rst_n),
    .load       (update_load[3]),
    .half       (sample_half),
    .intensity  (sample_intensity),
    .write      (update_write[3]),
    .read_data  (bank_data[3]),
    .write_data (bank_din[3]),
    .write_mask (bank_mask[3]),
    .saturated  (update_saturated[3]),
    .writing    (sample_update[3])
  );

  sram_512x64 u_bank3 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .enable     (macro_enable[3]),
    .write      (macro_write),
    .read       (macro_read),
    .address    (macro_address),
    .write_data (bank_din[3]),
    .write_mask (bank_mask[3]),
    .read_data  (bank_data[3])
  );

  bin_update u_update4 (
    .clk        (clk),
    .rst_n      (rst_n),
    .load       (update_load[4]),
    .half       (sample_half),
    .intensity  (sample_intensity),
    .write      (update_write[4]),
    .read_data  (bank_data[4]),
    .write_data (bank_din[4]),
    .write_mask (bank_mask[4]),
    .saturated  (update_saturated[4]),
    .writing    (sample_update[4])
  );

  sram_512x64 u_bank4 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .enable     (macro_enable[4]),
    .write      (macro_write),
    .read       (macro_read),
    .address    (macro_address),
    .write_data (bank_din[4]),
    .write_mask (bank_mask[4]),
    .read_data  (bank_data[4])
  );

  bin_update u_update5 (
    .clk        (clk),
    .rst_n      (rst_n),
    .load       (update_load[5]),
    .half       (sample_half),
    .intensity  (sample_intensity),
    .write      (update_write[5]),
    .read_data  (bank_data[5]),
    .write_data (bank_din[5]),
    .write_mask (bank_mask[5]),
    .saturated  (update_saturated[5]),
    .writing    (sample_update[5])
  );

  sram_512x64 u_bank5 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .enable     (macro_enable[5]),
    .write      (macro_write),
    .read       (macro_read),
    .address    (macro_address),
    .write_data (bank_din[5]),
    .write_mask (bank_mask[5]),
    .read_data  (bank_data[5])
  );

  assign saturated = |update_saturated;

  // --------------------------------------------------------------------------
  // Read data for the scan port and debug reads
  // --------------------------------------------------------------------------

  logic [5:0] select_taken;
  logic [5:0] select_captured;

  assign bank_read  = macro_enable & {6{macro_read}};
  assign bank_write = macro_enable & {6{macro_write}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_taken    <= '0;
      select_captured <= '0;
    end else begin
      select_taken    <= bank_read & ~bank_write;
      select_captured <= select_taken;
    end
  end

  always_comb begin
    read_word = '0;
    for (int k = 0; k < BANKS; k++) begin
      read_word = read_word | (bank_data[k] & {64{select_captured[k]}});
    end
  end

  // --------------------------------------------------------------------------
  // Observation
  // --------------------------------------------------------------------------

  assign port_busy      = |port_enable;
  assign sample_reading = stage_read;
  assign sample_waiting = stage_wait;
  assign sample_writing = stage_write;
  assign sample_target  = {sample_bank, port_address};

endmodule
