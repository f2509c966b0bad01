// ============================================================================
// status_snapshot.sv   Counter snapshot taken across a handshake
// ============================================================================

module status_snapshot #(
  parameter int WIDTH = 32
) (
  input  logic             pclk,
  input  logic             apb_rst_n,
  input  logic             power_rst_n,
  input  logic             copy_rst_n,
  input  logic             start,
  input  logic             cancel,
  output logic             done,
  output logic [WIDTH-1:0] snapshot,
  input  logic             dst_clk,
  input  logic             dst_rst_n,
  input  logic [WIDTH-1:0] counters
);

  // --------------------------------------------------------------------------
  // APB side
  // --------------------------------------------------------------------------

  logic             request;
  logic             pending;
  logic             live;
  logic             taken;
  logic             asked;
  logic             ack;
  logic             ack_seen;
  logic             arrive;
  logic [WIDTH-1:0] captured;
  logic             snapshot_enable;
  logic             snapshot_clk;

  sync_bit u_ack_sync (
    .clk   (pclk),
    .rst_n (power_rst_n),
    .d     (ack),
    .q     (ack_seen)
  );

  assign arrive = request && ack_seen && !cancel;

  // A new request waits for the acknowledge of the last one to fall. A
  // request that presetn cuts runs to its end and loads its register, but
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

  // Captured values are stable while the acknowledge is high
  assign snapshot_enable = request && ack_seen;

  clock_gate u_snapshot_gate (
    .clk     (pclk),
    .enable  (snapshot_enable || !copy_rst_n),
    .scan_en (1'b0),
    .gclk    (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk or negedge copy_rst_n) begin
    if (!copy_rst_n) begin
      snapshot <= '0;
    end else if (arrive) begin
      snapshot <= captured;
    end
  end

  // --------------------------------------------------------------------------
  // Counter side
  // --------------------------------------------------------------------------

  logic request_seen;
  logic capture_enable;
  logic capture_clk;

  sync_bit u_request_sync (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (request),
    .q     (request_seen)
  );

  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      ack <= 1'b0;
    end else begin
      ack <= request_seen;
    end
  end

  assign capture_enable = request_seen && !ack;

  clock_gate u_capture_gate (
    .clk     (dst_clk),
    .enable  (capture_enable || !dst_rst_n),
    .scan_en (1'b0),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      captured <= '0;
    end else if (capture_enable) begin
      captured <= counters;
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
