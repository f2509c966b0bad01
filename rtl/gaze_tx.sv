// ============================================================================
// gaze_tx.sv   Packet queue and gaze port
// ============================================================================

module gaze_tx (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fit_valid,
  input  logic [255:0] fit_packet,
  input  logic         nofit_valid,
  input  logic [255:0] nofit_packet,
  output logic         gz_valid,
  output logic         gz_last,
  output logic [63:0]  gz_data,
  input  logic         gz_ready,
  output logic         clk_core,
  output logic         packet_sent,
  output logic         packet_lost,
  output logic [31:0]  stat_lost
);

  localparam int PLACES = 3;

  // --------------------------------------------------------------------------
  // Clock output
  // --------------------------------------------------------------------------

  // clk_core stays on the free clock, because the receiver needs it while
  // the packet logic is stopped.
  clock_buffer u_clk_core (
    .clk_in  (clk),
    .clk_out (clk_core)
  );

  // --------------------------------------------------------------------------
  // Packet logic clock
  // --------------------------------------------------------------------------

  // The gate is open while a packet is held and one cycle after the last one
  // has gone, so that the output registers take their idle value before it
  // closes. An arrival opens it in its own cycle, because a packet is taken
  // in the cycle its valid is high. Reset holds it open, which gives gz_last
  // a value during reset.
  logic [1:0] occupied;
  logic       port_active;
  logic       skid_valid;
  logic       port_enable;
  logic       port_gate_enable;
  logic       port_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_active <= 1'b1;
    end else begin
      port_active <= fit_valid || nofit_valid || (occupied != 2'd0) || gz_valid || skid_valid;
    end
  end

  assign port_enable = port_active || fit_valid || nofit_valid;

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(gz_valid || skid_valid) || port_enable);

  // The fine gates below run on the free clock and take this enable as a
  // term of their own, so that no flip-flop sits behind two gates and each
  // fine gate still closes in every cycle that the unit gate does.
  assign port_gate_enable = port_enable || !rst_n;

  clock_gate u_unit_gate (
    .clk     (clk),
    .enable  (port_gate_enable),
    .scan_en (1'b0),
    .gclk    (port_clk)
  );

  // --------------------------------------------------------------------------
  // Admission
  // --------------------------------------------------------------------------

  // Packets accepted and not yet taken by the receiver, the one being sent
  // included. packet_sent arrives a cycle after the last beat is taken, so a
  // place is freed one cycle late and gz_ready stays out of this logic.
  logic       take_fit;
  logic       take_nofit;
  logic [1:0] lost_now;

  assign take_fit   = fit_valid && (occupied < 2'(PLACES));
  assign take_nofit = nofit_valid && ((occupied + 2'(take_fit)) < 2'(PLACES));
  assign lost_now   = 2'(fit_valid && !take_fit) + 2'(nofit_valid && !take_nofit);

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      occupied <= '0;
    end else begin
      occupied <= occupied + 2'(take_fit) + 2'(take_nofit) - 2'(packet_sent);
    end
  end

  // --------------------------------------------------------------------------
  // Packet store, a ring of three places
  // --------------------------------------------------------------------------

  logic [255:0] places [PLACES];
  logic [1:0]   stored;
  logic [1:0]   head;
  logic [1:0]   tail;
  logic         push;
  logic         pop;
  logic [1:0]   beat;
  logic [1:0]   tail_after;
  logic [1:0]   nofit_place;
  logic         places_enable;
  logic         places_clk;

  function automatic logic [1:0] next_place(input logic [1:0] place);
    return (place == 2'(PLACES - 1)) ? 2'd0 : place + 2'd1;
  endfunction

  // Write places come from registers and the arrivals only, so the sender
  // stays off the 768 write enables.
  assign tail_after  = next_place(tail);
  assign nofit_place = take_fit ? tail_after : tail;

  assign places_enable = fit_valid || nofit_valid;

  clock_gate u_places_gate (
    .clk     (clk),
    .enable  (places_enable && port_gate_enable),
    .scan_en (1'b0),
    .gclk    (places_clk)
  );

  always_ff @(posedge places_clk) begin
    for (int i = 0; i < PLACES; i++) begin
      if (take_fit && tail == 2'(i)) begin
        places[i] <= fit_packet;
      end else if (take_nofit && nofit_place == 2'(i)) begin
        places[i] <= nofit_packet;
      end
    end
  end

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      stored <= '0;
      head   <= '0;
      tail   <= '0;
    end else begin
      stored <= stored - 2'(pop) + 2'(take_fit) + 2'(take_nofit);
      if (pop) begin
        head <= next_place(head);
      end
      if (take_fit && take_nofit) begin
        tail <= next_place(tail_after);
      end else if (take_fit || take_nofit) begin
        tail <= tail_after;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Beat sequencer
  // --------------------------------------------------------------------------

  logic [63:0] beat_data;
  logic [3:0]  lost_since;

  assign push = (stored != 2'd0) && !skid_valid;
  assign pop  = push && (beat == 2'd3);

  always_comb begin
    beat_data = (head <= 2'd2) ? places[head][64*beat +: 64] : 64'd0;
    if (beat == 2'd0) begin
      beat_data[43:40] = lost_since;
    end
  end

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat <= '0;
    end else if (push) begin
      beat <= beat + 2'd1;
    end
  end

  // Lost packets since the last beat 0 left, saturating at 15
  logic [4:0] lost_total;

  assign lost_total = ((push && beat == 2'd0) ? 5'd0 : 5'(lost_since)) + 5'(lost_now);

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_since <= '0;
    end else if (lost_total > 5'd15) begin
      lost_since <= 4'd15;
    end else begin
      lost_since <= lost_total[3:0];
    end
  end

  // --------------------------------------------------------------------------
  // Output and skid registers
  // --------------------------------------------------------------------------

  logic        output_load;
  logic [63:0] skid_data;
  logic        skid_last;
  logic        skid_clk;

  // gz_ready only enables the output registers. The sequencer sees the skid
  // register instead, because the port leaves little time inside the block.
  // For the same reason the output registers have no gate of their own.
  assign output_load = !gz_valid || gz_ready;

  clock_gate u_skid_gate (
    .clk     (clk),
    .enable  (push && port_gate_enable),
    .scan_en (1'b0),
    .gclk    (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    if (push) begin
      skid_data <= beat_data;
      skid_last <= (beat == 2'd3);
    end
  end

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (output_load) begin
      skid_valid <= 1'b0;
    end else if (push) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      gz_valid <= 1'b0;
    end else if (output_load) begin
      gz_valid <= skid_valid || push;
    end
  end

  always_ff @(posedge port_clk) begin
    if (output_load) begin
      if (skid_valid) begin
        gz_data <= skid_data;
        gz_last <= skid_last;
      end else begin
        gz_data <= beat_data;
        gz_last <= (beat == 2'd3);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Events and counter
  // --------------------------------------------------------------------------

  // The count of lost packets is registered first to keep the admission
  // logic off the 32-bit adder.
  logic [1:0] lost_last;
  logic       lost_enable;
  logic       lost_clk;

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_sent <= 1'b0;
      packet_lost <= 1'b0;
      lost_last   <= '0;
    end else begin
      packet_sent <= gz_valid && gz_ready && gz_last;
      packet_lost <= (lost_now != 2'd0);
      lost_last   <= lost_now;
    end
  end

  assign lost_enable = lost_last != 2'd0;

  clock_gate u_lost_gate (
    .clk     (clk),
    .enable  ((lost_enable || !rst_n) && port_gate_enable),
    .scan_en (1'b0),
    .gclk    (lost_clk)
  );

  always_ff @(posedge lost_clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_lost <= '0;
    end else begin
      stat_lost <= stat_lost + 32'(lost_last);
    end
  end

endmodule
