// ============================================================================
// smp_fifo.sv   Dual-clock sample FIFO, 16 entries, show-ahead read
// ============================================================================

module smp_fifo
  import cabourg_pkg::*;
(
  input  logic                  wr_clk,
  input  logic                  wr_rst_n,
  input  logic                  wr_en,
  input  logic [ENTRY_BITS-1:0] wr_data,
  output logic                  wr_full,
  input  logic                  rd_clk,
  input  logic                  rd_rst_n,
  output logic                  rd_valid,
  output logic [ENTRY_BITS-1:0] rd_data,
  input  logic                  rd_pop,
  output logic [4:0]            rd_high_water
);

  localparam int DEPTH    = 16;
  localparam int PTR_BITS = 5;

  logic [ENTRY_BITS-1:0] entries [DEPTH];

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------

  logic                write;
  logic [PTR_BITS-1:0] wr_binary;
  logic [PTR_BITS-1:0] wr_gray;
  logic [PTR_BITS-1:0] wr_gray_next;
  logic [PTR_BITS-1:0] rd_gray_seen;
  logic                write_enable;
  logic                write_clk;

  assign write = wr_en && !wr_full;

  // Array and write pointer
  assign write_enable = write;

  clock_gate u_write_gate (
    .clk     (wr_clk),
    .enable  (write_enable || !wr_rst_n),
    .scan_en (1'b0),
    .gclk    (write_clk)
  );

  fifo_gray_pointer #(
    .WIDTH (PTR_BITS)
  ) u_wr_pointer (
    .clk         (write_clk),
    .rst_n       (wr_rst_n),
    .advance     (write),
    .binary      (wr_binary),
    .gray        (wr_gray),
    .gray_next   (wr_gray_next)
  );

  always_ff @(posedge write_clk) begin
    if (write) begin
      entries[wr_binary[PTR_BITS-2:0]] <= wr_data;
    end
  end

  // Full when the next write pointer is one lap ahead of the read pointer
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_full <= 1'b0;
    end else begin
      wr_full <= (wr_gray_next == {~rd_gray_seen[PTR_BITS-1:PTR_BITS-2], rd_gray_seen[PTR_BITS-3:0]});
    end
  end

  // --------------------------------------------------------------------------
  // Pointer synchronizers
  // --------------------------------------------------------------------------

  logic [PTR_BITS-1:0] rd_gray;
  logic [PTR_BITS-1:0] wr_gray_seen;

  for (genvar i = 0; i < PTR_BITS; i++) begin : g_sync
    sync_bit u_rd_to_wr (
      .clk   (wr_clk),
      .rst_n (wr_rst_n),
      .d     (rd_gray[i]),
      .q     (rd_gray_seen[i])
    );

    sync_bit u_wr_to_rd (
      .clk   (rd_clk),
      .rst_n (rd_rst_n),
      .d     (wr_gray[i]),
      .q     (wr_gray_seen[i])
    );
  end

  // --------------------------------------------------------------------------
  // Read side with output register
  // --------------------------------------------------------------------------

  logic                load;
  logic [PTR_BITS-1:0] rd_binary;
  logic                stored;
  logic                read_enable;
  logic                read_clk;

  // The read pointer names the oldest entry still in the array. The head
  // entry sits in the output register, so its place is freed on loading.
  assign stored = (rd_gray != wr_gray_seen);
  assign load   = stored && (!rd_valid || rd_pop);

  // The pointer gate opens on stored alone, because rd_pop comes late from
  // the binner's issue logic.
  assign read_enable = stored;

  clock_gate u_read_gate (
    .clk     (rd_clk),
    .enable  (read_enable || !rd_rst_n),
    .scan_en (1'b0),
    .gclk    (read_clk)
  );

  fifo_gray_pointer #(
    .WIDTH (PTR_BITS)
  ) u_rd_pointer (
    .clk         (read_clk),
    .rst_n       (rd_rst_n),
    .advance     (load),
    .binary      (rd_binary),
    .gray        (rd_gray),
    .gray_next   ()
  );

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_valid <= 1'b0;
    end else if (load) begin
      rd_valid <= 1'b1;
    end else if (rd_pop) begin
      rd_valid <= 1'b0;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (load) begin
      rd_data <= entries[rd_binary[PTR_BITS-2:0]];
    end
  end

  // --------------------------------------------------------------------------
  // High water, entries held as seen in the read domain
  // --------------------------------------------------------------------------

  logic [PTR_BITS-1:0] wr_binary_seen;
  logic [PTR_BITS-1:0] held;
  logic                high_water_enable;
  logic                high_water_clk;

  always_comb begin
    wr_binary_seen[PTR_BITS-1] = wr_gray_seen[PTR_BITS-1];
    for (int i = PTR_BITS - 2; i >= 0; i--) begin
      wr_binary_seen[i] = wr_binary_seen[i+1] ^ wr_gray_seen[i];
    end
  end

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      held <= '0;
    end else begin
      held <= (wr_binary_seen - rd_binary) + PTR_BITS'(rd_valid);
    end
  end

  assign high_water_enable = held > rd_high_water;

  clock_gate u_high_water_gate (
    .clk     (rd_clk),
    .enable  (high_water_enable || !rd_rst_n),
    .scan_en (1'b0),
    .gclk    (high_water_clk)
  );

  always_ff @(posedge high_water_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_high_water <= '0;
    end else if (held > rd_high_water) begin
      rd_high_water <= held;
    end
  end

endmodule
