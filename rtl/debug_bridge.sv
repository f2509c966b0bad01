// ============================================================================
// debug_bridge.sv   APB debug read into the core domain
// ============================================================================

module debug_bridge #(
  parameter int INDEX_BITS = 13
) (
  input  logic                  pclk,
  input  logic                  apb_rst_n,
  input  logic                  power_rst_n,
  input  logic                  start,
  input  logic                  cancel,
  input  logic [INDEX_BITS-1:0] index,
  output logic                  done,
  output logic [31:0]           rdata,
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  output logic                  read,
  output logic [INDEX_BITS-1:0] read_index,
  input  logic                  read_done,
  input  logic [31:0]           read_data
);

  // --------------------------------------------------------------------------
  // APB side
  // --------------------------------------------------------------------------

  logic        request;
  logic        pending;
  logic        live;
  logic        taken;
  logic        asked;
  logic        ack;
  logic        ack_seen;
  logic        arrive;
  logic [31:0] result;
  logic        rdata_enable;
  logic        rdata_clk;

  sync_bit u_ack_sync (
    .clk   (pclk),
    .rst_n (power_rst_n),
    .d     (ack),
    .q     (ack_seen)
  );

  assign arrive = request && ack_seen && !cancel;

  // A request that presetn cuts runs to its end and loads its register, but
  // only a request raised since the last presetn (live) gives done. The
  // request and its acknowledge synchronizer are reset at power-up only.
  assign taken = start && apb_rst_n;
  assign asked = pending || taken;

  always_ff @(posedge pclk or negedge power_rst_n) begin
    if (!power_rst_n) begin
      request <= 1'b0;
    end else begin
      request <= !cancel && !ack_seen && (request || asked);
    end
  end

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      pending <= 1'b0;
      live    <= 1'b0;
      done    <= 1'b0;
    end else begin
      pending <= !cancel && asked && (request || ack_seen);
      live    <= live || (asked && !(request || ack_seen));
      done    <= arrive && live;
    end
  end

  assign rdata_enable = request && ack_seen;

  clock_gate u_rdata_gate (
    .clk     (pclk),
    .enable  (rdata_enable || !apb_rst_n),
    .scan_en (1'b0),
    .gclk    (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      rdata <= '0;
    end else if (arrive) begin
      rdata <= result;
    end
  end

  // --------------------------------------------------------------------------
  // Core side
  // --------------------------------------------------------------------------

  // The index is taken once the request is seen, while APB holds it stable.
  logic request_seen;
  logic busy;
  logic read_enable;
  logic read_clk;

  sync_bit u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_seen)
  );

  // read is only high together with busy, and ack is cleared after
  // request_seen has fallen.
  assign read_enable = request_seen || busy || ack;

  clock_gate u_read_gate (
    .clk     (core_clk),
    .enable  (read_enable || !core_rst_n),
    .scan_en (1'b0),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read       <= 1'b0;
      read_index <= '0;
      busy       <= 1'b0;
      ack        <= 1'b0;
      result     <= '0;
    end else begin
      read <= 1'b0;
      if (!request_seen) begin
        ack <= 1'b0;
      end else if (!busy && !ack) begin
        read       <= 1'b1;
        read_index <= index;
        busy       <= 1'b1;
      end
      if (busy && read_done) begin
        result <= read_data;
        busy   <= 1'b0;
        ack    <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // done answers only a request raised since the last presetn
  assert property (@(posedge pclk) disable iff (apb_rst_n !== 1'b1)
    done |-> $past(live));

  // No request rises while presetn is asserted, nor before the last
  // acknowledge has fallen
  assert property (@(posedge pclk) disable iff (power_rst_n !== 1'b1)
    $rose(request) |-> $past(apb_rst_n) && !$past(ack_seen));

endmodule
