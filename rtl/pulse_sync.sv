// ============================================================================
// pulse_sync.sv   Event crossing with request and acknowledge
// ============================================================================

module pulse_sync (
  input  logic src_clk,
  input  logic src_rst_n,
  input  logic src_pulse,
  input  logic dst_clk,
  input  logic dst_rst_n,
  output logic dst_pulse
);

  // --------------------------------------------------------------------------
  // Source side
  // --------------------------------------------------------------------------

  // Events that arrive while a request is out are kept and sent as one, so
  // an event is merged with others but never lost.
  logic request;
  logic pending;
  logic ack_seen;
  logic request_seen;

  sync_bit u_ack_sync (
    .clk   (src_clk),
    .rst_n (src_rst_n),
    .d     (request_seen),
    .q     (ack_seen)
  );

  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      request <= 1'b0;
      pending <= 1'b0;
    end else if (request) begin
      if (ack_seen) begin
        request <= 1'b0;
      end
      pending <= pending || src_pulse;
    end else if (!ack_seen && (pending || src_pulse)) begin
      request <= 1'b1;
      pending <= 1'b0;
    end else begin
      pending <= pending || src_pulse;
    end
  end

  // --------------------------------------------------------------------------
  // Destination side
  // --------------------------------------------------------------------------

  logic request_last;

  sync_bit u_request_sync (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (request),
    .q     (request_seen)
  );

  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      request_last <= 1'b0;
    end else begin
      request_last <= request_seen;
    end
  end

  assign dst_pulse = request_seen && !request_last;

endmodule
