// ============================================================================
// fitter.sv   Iterative ellipse fit of the pupil edge
// ============================================================================

module fitter
  import cabourg_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fit_start,
  input  image_rec_t   fit_rec,
  output logic         fit_busy,
  output logic         edge_read,
  output logic [8:0]   edge_addr,
  input  logic [31:0]  edge_rdata,
  output logic         pkt_valid,
  output logic [255:0] pkt_data
);

  localparam int ITERATIONS = 8;
  localparam int MIN_POINTS = 5;

  typedef enum logic [3:0] {
    IDLE,
    PASS_START,
    PASS,
    FLUSH,
    MERGE,
    CHECK,
    SOLVE,
    ELLIPSE,
    OUTPUT
  } state_t;

  state_t     state;
  image_rec_t record;
  logic [2:0] iteration;
  logic       no_fit;
  logic [9:0] inliers;

  // --------------------------------------------------------------------------
  // Unit clock
  // --------------------------------------------------------------------------

  logic unit_active;
  logic unit_enable;
  logic unit_gate_enable;
  logic unit_clk;

  // The gate is open in reset and for one cycle after it, so that the
  // registers loaded in every cycle settle as they would on a free clock.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unit_active <= 1'b1;
    end else begin
      unit_active <= fit_start || fit_busy;
    end
  end

  // fit_start opens the gate in its own cycle, as fit_rec is valid only then.
  // pkt_valid keeps it open, so that the packet pulse always falls.
  assign unit_enable = fit_start || unit_active || pkt_valid;

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !pkt_valid || unit_enable);

  // The fine gates of the fitter and its submodules take the free clock and
  // have unit_gate_enable as a term of their enables. That keeps every
  // flip-flop behind a single gate, and each fine gate still closes in every
  // cycle in which the unit gate is closed.
  assign unit_gate_enable = unit_enable || !rst_n;

  clock_gate u_unit_gate (
    .clk     (clk),
    .enable  (unit_gate_enable),
    .scan_en (1'b0),
    .gclk    (unit_clk)
  );

  // --------------------------------------------------------------------------
  // Edge list pass
  // --------------------------------------------------------------------------

  logic [9:0] issued;
  logic       issue_slot;
  logic [1:0] in_flight;
  logic [1:0] lane_select;
  logic       pass_clear;

  assign edge_read = (state == PASS) && (issued != record.edge_count)
                  && (LANES > 1 || issue_slot);
  assign edge_addr = issued[8:0];
  assign pass_clear = (state == PASS_START);

  logic signed [10:0] point_p;
  logic signed [10:0] point_q;

  assign point_p = $signed(edge_rdata[10:0] - 11'd768);
  assign point_q = $signed(edge_rdata[26:16] - 11'd512);

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  logic [LANES-1:0]            lane_valid;
  logic [LANES-1:0]            lane_busy;
  logic [LANES-1:0]            lane_merge;
  logic [LANES-1:0][14:0][48:0] lane_sums;
  logic [4:0][47:0]            theta;
  logic [LANES:0][14:0][48:0]  neighbour;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    assign lane_valid[l] = in_flight[1] && (lane_select == 2'(l));

    if (l == LANES - 1) begin : g_last
      assign neighbour[l] = '0;
    end else begin : g_inner
      assign neighbour[l] = lane_sums[l+1];
    end

    fit_lane u_lane (
      .clk         (clk),
      .unit_clk    (unit_clk),
      .unit_enable (unit_gate_enable),
      .rst_n       (rst_n),
      .clear       (pass_clear),
      .point_valid (lane_valid[l]),
      .p           (point_p),
      .q           (point_q),
      .test        (iteration != 3'd0),
      .theta       (theta),
      .reject      (record.rec.cfg.fit_reject),
      .merge       (lane_merge[l]),
      .neighbour   (neighbour[l]),
      .sums        (lane_sums[l]),
      .busy        (lane_busy[l])
    );
  end

  assign neighbour[LANES] = '0;

  // Lane l adds the sums of lane l + 1, from the last lane down to lane 0
  logic [1:0] merge_lane;
  logic       merge_second;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_merge[l] = (state == MERGE) && !merge_second && (merge_lane == 2'(l));
    end
  end

  // --------------------------------------------------------------------------
  // Shared multiplier and divider
  // --------------------------------------------------------------------------

  logic               solver_start;
  logic [3:0]         moment_index;
  logic [48:0]        moment_value;
  logic               solver_done;
  logic               solver_no_fit;
  logic               ellipse_owns;

  logic               solver_mul_valid;
  logic signed [47:0] solver_mul_a;
  logic signed [47:0] solver_mul_b;
  logic               solver_div_start;
  logic [109:0]       solver_div_numerator;
  logic [60:0]        solver_div_rem_init;
  logic [60:0]        solver_div_divisor;
  logic [6:0]         solver_div_count;

  logic               ellipse_start;
  logic               ellipse_done;
  logic               ellipse_no_fit;
  ellipse_t           shape;
  logic               ellipse_mul_valid;
  logic signed [47:0] ellipse_mul_a;
  logic signed [47:0] ellipse_mul_b;
  logic               ellipse_div_start;
  logic [109:0]       ellipse_div_numerator;
  logic [60:0]        ellipse_div_rem_init;
  logic [60:0]        ellipse_div_divisor;
  logic [6:0]         ellipse_div_count;

  logic               mul_valid;
  logic               mul_ready;
  logic signed [47:0] mul_a;
  logic signed [47:0] mul_b;
  logic               mul_done;
  logic signed [95:0] mul_product;
  logic               div_start;
  logic [109:0]       div_numerator;
  logic [60:0]        div_rem_init;
  logic [60:0]        div_divisor;
  logic [6:0]         div_count;
  logic               div_done;
  logic [109:0]       div_quotient;

  assign ellipse_owns  = (state == ELLIPSE);
  assign mul_valid     = ellipse_owns ? ellipse_mul_valid : solver_mul_valid;
  assign mul_a         = ellipse_owns ? ellipse_mul_a : solver_mul_a;
  assign mul_b         = ellipse_owns ? ellipse_mul_b : solver_mul_b;
  assign div_start     = ellipse_owns ? ellipse_div_start : solver_div_start;
  assign div_numerator = ellipse_owns ? ellipse_div_numerator : solver_div_numerator;
  assign div_rem_init  = ellipse_owns ? ellipse_div_rem_init : solver_div_rem_init;
  assign div_divisor   = ellipse_owns ? ellipse_div_divisor : solver_div_divisor;
  assign div_count     = ellipse_owns ? ellipse_div_count : solver_div_count;

  // The ellipse stage raises a product request for one cycle and never
  // holds it, so the multiplier must take it at once.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(ellipse_owns && ellipse_mul_valid) || mul_ready);

  fit_multiplier u_multiplier (
    .clk         (clk),
    .unit_clk    (unit_clk),
    .unit_enable (unit_gate_enable),
    .rst_n       (rst_n),
    .in_valid    (mul_valid),
    .in_ready    (mul_ready),
    .a           (mul_a),
    .b           (mul_b),
    .out_valid   (mul_done),
    .product     (mul_product)
  );

  fit_divider u_divider (
    .clk         (clk),
    .unit_enable (unit_gate_enable),
    .rst_n       (rst_n),
    .start       (div_start),
    .numerator   (div_numerator),
    .rem_init    (div_rem_init),
    .divisor     (div_divisor),
    .count       (div_count),
    .done        (div_done),
    .quotient    (div_quotient)
  );

  // --------------------------------------------------------------------------
  // Solver and ellipse
  // --------------------------------------------------------------------------

  assign solver_start  = (state == CHECK) && (lane_sums[0][0] >= 49'(MIN_POINTS));
  assign ellipse_start = (state == SOLVE) && solver_done && !solver_no_fit
                      && (iteration == 3'(ITERATIONS - 1));

  // The solver asks for moments 0 to 14; index 15 reads zero everywhere.
  assign moment_value = (moment_index <= 4'd14) ? lane_sums[0][moment_index] : 49'd0;

  fit_solver u_solver (
    .clk           (clk),
    .unit_clk      (unit_clk),
    .unit_enable   (unit_gate_enable),
    .rst_n         (rst_n),
    .start         (solver_start),
    .moment_index  (moment_index),
    .moment        (moment_value),
    .done          (solver_done),
    .no_fit        (solver_no_fit),
    .theta         (theta),
    .mul_valid     (solver_mul_valid),
    .mul_ready     (mul_ready),
    .mul_a         (solver_mul_a),
    .mul_b         (solver_mul_b),
    .mul_done      (mul_done && !ellipse_owns),
    .mul_product   (mul_product),
    .div_start     (solver_div_start),
    .div_numerator (solver_div_numerator),
    .div_rem_init  (solver_div_rem_init),
    .div_divisor   (solver_div_divisor),
    .div_count     (solver_div_count),
    .div_done      (div_done && !ellipse_owns),
    .div_quotient  (div_quotient)
  );

  fit_ellipse u_ellipse (
    .clk           (clk),
    .unit_clk      (unit_clk),
    .unit_enable   (unit_gate_enable),
    .rst_n         (rst_n),
    .start         (ellipse_start),
    .theta         (theta),
    .done          (ellipse_done),
    .no_fit        (ellipse_no_fit),
    .centre_x      (shape.centre_x),
    .centre_y      (shape.centre_y),
    .semi_major    (shape.semi_major),
    .semi_minor    (shape.semi_minor),
    .angle         (shape.angle),
    .mul_valid     (ellipse_mul_valid),
    .mul_a         (ellipse_mul_a),
    .mul_b         (ellipse_mul_b),
    .mul_done      (mul_done && ellipse_owns),
    .mul_product   (mul_product),
    .div_start     (ellipse_div_start),
    .div_numerator (ellipse_div_numerator),
    .div_rem_init  (ellipse_div_rem_init),
    .div_divisor   (ellipse_div_divisor),
    .div_count     (ellipse_div_count),
    .div_done      (div_done && ellipse_owns),
    .div_quotient  (div_quotient)
  );

  assign shape.inlier_count = inliers;

  // --------------------------------------------------------------------------
  // Record and inlier count
  // --------------------------------------------------------------------------

  logic record_enable;
  logic record_clk;

  assign record_enable = fit_start || (state == CHECK);

  clock_gate u_record_gate (
    .clk     (clk),
    .enable  ((record_enable || !rst_n) && unit_gate_enable),
    .scan_en (1'b0),
    .gclk    (record_clk)
  );

  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      record  <= '0;
      inliers <= '0;
    end else begin
      if (state == IDLE && fit_start) begin
        record  <= fit_rec;
        inliers <= '0;
      end
      if (state == CHECK) begin
        inliers <= lane_sums[0][0][9:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Issue count
  // --------------------------------------------------------------------------

  logic issue_enable;
  logic issue_clk;

  assign issue_enable = pass_clear || (state == PASS);

  clock_gate u_issue_gate (
    .clk     (clk),
    .enable  ((issue_enable || !rst_n) && unit_gate_enable),
    .scan_en (1'b0),
    .gclk    (issue_clk)
  );

  always_ff @(posedge issue_clk or negedge rst_n) begin
    if (!rst_n) begin
      issued     <= '0;
      issue_slot <= 1'b0;
    end else if (pass_clear) begin
      issued     <= '0;
      issue_slot <= 1'b1;
    end else begin
      issue_slot <= !issue_slot;
      if (edge_read) begin
        issued <= issued + 10'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      iteration    <= '0;
      no_fit       <= 1'b0;
      in_flight    <= '0;
      lane_select  <= '0;
      merge_lane   <= '0;
      merge_second <= 1'b0;
      fit_busy     <= 1'b0;
      pkt_valid    <= 1'b0;
    end else begin
      pkt_valid <= 1'b0;
      in_flight <= {in_flight[0], edge_read};

      if (pkt_valid) begin
        fit_busy <= 1'b0;
      end

      if (in_flight[1]) begin
        lane_select <= (lane_select == 2'(LANES - 1)) ? 2'd0 : lane_select + 2'd1;
      end

      case (state)
        IDLE: begin
          if (fit_start) begin
            iteration <= '0;
            no_fit    <= 1'b0;
            fit_busy  <= 1'b1;
            state     <= PASS_START;
          end
        end

        PASS_START: begin
          lane_select <= '0;
          state       <= PASS;
        end

        PASS: begin
          if (issued == record.edge_count && in_flight == '0 && !edge_read) begin
            state <= FLUSH;
          end
        end

        FLUSH: begin
          if (lane_busy == '0 && !in_flight[1]) begin
            merge_lane   <= 2'(LANES - 2);
            merge_second <= 1'b0;
            state        <= (LANES > 1) ? MERGE : CHECK;
          end
        end

        MERGE: begin
          merge_second <= !merge_second;
          if (merge_second) begin
            if (merge_lane == 2'd0) begin
              state <= CHECK;
            end else begin
              merge_lane <= merge_lane - 2'd1;
            end
          end
        end

        CHECK: begin
          if (lane_sums[0][0] >= 49'(MIN_POINTS)) begin
            state <= SOLVE;
          end else begin
            no_fit <= 1'b1;
            state  <= OUTPUT;
          end
        end

        SOLVE: begin
          if (solver_done) begin
            if (solver_no_fit) begin
              no_fit <= 1'b1;
              state  <= OUTPUT;
            end else if (iteration == 3'(ITERATIONS - 1)) begin
              state <= ELLIPSE;
            end else begin
              iteration <= iteration + 3'd1;
              state     <= PASS_START;
            end
          end
        end

        ELLIPSE: begin
          if (ellipse_done) begin
            no_fit <= ellipse_no_fit;
            state  <= OUTPUT;
          end
        end

        OUTPUT: begin
          pkt_valid <= 1'b1;
          state     <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Packet
  // --------------------------------------------------------------------------

  image_rec_t packet_record;
  ellipse_t   packet_shape;

  always_comb begin
    packet_record = record;
    packet_shape  = shape;
    if (no_fit) begin
      packet_record.rec.flags[FLAG_NO_FIT] = 1'b1;
      packet_shape                         = '0;
    end
  end

  assign pkt_data = pack_packet(packet_record, packet_shape, 4'd0);

endmodule
