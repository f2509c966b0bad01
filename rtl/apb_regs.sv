// ============================================================================
// apb_regs.sv   APB registers, calibration crossings, status and debug
// ============================================================================

module apb_regs
  import cabourg_pkg::*;
(
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        apb_block_rst_n,
  input  logic        apb_power_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,
  output logic        switch_mode_high,
  output logic        switch_request,
  input  logic        switch_answer,
  input  logic        smp_clk,
  input  logic        smp_rst_n,
  input  logic        smp_shadow_load,
  output smp_cfg_t    smp_cfg,
  input  smp_stats_t  smp_stats,
  input  logic        core_clk,
  input  logic        core_rst_n,
  output core_cfg_t   core_cfg,
  output logic        freeze,
  input  logic        frozen,
  input  core_stats_t core_stats,
  input  logic        packet_sent,
  input  logic        packet_lost,
  input  logic        frame_dropped,
  output logic        dbg_bin_read,
  output logic [12:0] dbg_bin,
  input  logic        dbg_bin_done,
  input  logic [31:0] dbg_bin_rdata,
  output logic        dbg_edge_read,
  output logic [8:0]  dbg_edge_index,
  input  logic        dbg_edge_done,
  input  logic [31:0] dbg_edge_rdata
);

  // --------------------------------------------------------------------------
  // Addresses and reset values
  // --------------------------------------------------------------------------

  localparam logic [9:0] ADDR_ID              = 10'h000;
  localparam logic [9:0] ADDR_MODE            = 10'h001;
  localparam logic [9:0] ADDR_STATUS          = 10'h002;
  localparam logic [9:0] ADDR_IRQ_STATUS      = 10'h003;
  localparam logic [9:0] ADDR_IRQ_ENABLE      = 10'h004;
  localparam logic [9:0] ADDR_X_OFFSET        = 10'h008;
  localparam logic [9:0] ADDR_X_SCALE         = 10'h009;
  localparam logic [9:0] ADDR_X_SHIFT         = 10'h00A;
  localparam logic [9:0] ADDR_Y_OFFSET        = 10'h00B;
  localparam logic [9:0] ADDR_Y_SCALE         = 10'h00C;
  localparam logic [9:0] ADDR_Y_SHIFT         = 10'h00D;
  localparam logic [9:0] ADDR_GLINT_THRESHOLD = 10'h00E;
  localparam logic [9:0] ADDR_PUPIL_THRESHOLD = 10'h00F;
  localparam logic [9:0] ADDR_FIT_REJECT      = 10'h010;
  localparam logic [9:0] ADDR_COMMIT          = 10'h011;
  localparam logic [9:0] ADDR_DEBUG_CTRL      = 10'h012;
  localparam logic [9:0] ADDR_DEBUG_ADDR      = 10'h013;
  localparam logic [9:0] ADDR_DEBUG_DATA      = 10'h014;
  localparam logic [9:0] ADDR_SAMPLES         = 10'h040;
  localparam logic [9:0] ADDR_OUTSIDE         = 10'h041;
  localparam logic [9:0] ADDR_AMBIENT         = 10'h042;
  localparam logic [9:0] ADDR_DISCARDED       = 10'h043;
  localparam logic [9:0] ADDR_FRAMES          = 10'h044;
  localparam logic [9:0] ADDR_DROPPED         = 10'h045;
  localparam logic [9:0] ADDR_LOST            = 10'h046;
  localparam logic [9:0] ADDR_HITS            = 10'h047;
  localparam logic [9:0] ADDR_SATURATED       = 10'h048;
  localparam logic [9:0] ADDR_LAST_HIT_TOTAL  = 10'h049;
  localparam logic [9:0] ADDR_FIFO_HIGH_WATER = 10'h04A;

  localparam logic [31:0] BLOCK_ID = 32'hCAB0_0100;

  localparam smp_cfg_t SMP_CFG_RESET = '{
    offset_x : 12'h000,
    scale_x  : 16'h0100,
    shift_x  : 5'h00,
    offset_y : 12'h000,
    scale_y  : 16'h0100,
    shift_y  : 5'h00
  };

  localparam core_cfg_t CORE_CFG_RESET = '{
    glint_threshold : 12'hC00,
    pupil_threshold : 12'h200,
    fit_reject      : 24'h004000
  };

  // --------------------------------------------------------------------------
  // Status from other domains
  // --------------------------------------------------------------------------

  logic core_ready_seen;
  logic frozen_seen;

  // Reset at power-up only, so that rst_n reaches the transfer logic and
  // the COMMIT handshake at a pclk edge, through this synchronizer
  sync_bit u_core_ready_sync (
    .clk   (pclk),
    .rst_n (apb_power_rst_n),
    .d     (core_stats.core_ready),
    .q     (core_ready_seen)
  );

  // The binner keeps its state through presetn, so this synchronizer does
  // too.
  sync_bit u_frozen_sync (
    .clk   (pclk),
    .rst_n (apb_power_rst_n),
    .d     (frozen),
    .q     (frozen_seen)
  );

  // --------------------------------------------------------------------------
  // Access decode
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    OP_NONE,
    OP_COMMIT,
    OP_SAMPLES,
    OP_FRAMES,
    OP_DEBUG_BIN,
    OP_DEBUG_EDGE
  } op_t;

  logic [9:0]  word;
  logic        setup;
  logic        active;
  logic        write_access;
  op_t         setup_op;
  op_t         op;
  logic        op_start;
  logic        op_done;
  logic        op_cancel;
  logic [31:0] op_data;
  logic [31:0] read_value;
  logic [13:0] debug_addr;
  logic        staged_write;
  logic        commit_idle;

  assign word         = apb_paddr[11:2];
  // A transfer starts in the first cycle it is seen, setup or access phase.
  // One whose setup cycle fell inside presetn is then taken in its access
  // phase, with one wait state, instead of never ending. A COMMIT that
  // presetn cut goes on, and writes of the staged set and COMMIT wait until
  // it has ended, so that none reaches the staged set while it may be copied.
  assign staged_write = apb_pwrite && word >= ADDR_X_OFFSET && word <= ADDR_COMMIT;
  assign setup        = apb_psel && !active && (commit_idle || !staged_write);
  assign write_access = apb_psel && apb_penable && apb_pwrite && apb_pready;

  always_comb begin
    setup_op = OP_NONE;
    if (apb_pwrite) begin
      if (word == ADDR_COMMIT && apb_pwdata[0]) begin
        setup_op = OP_COMMIT;
      end
    end else if (word == ADDR_SAMPLES) begin
      setup_op = OP_SAMPLES;
    end else if (word == ADDR_FRAMES) begin
      setup_op = OP_FRAMES;
    end else if (word == ADDR_DEBUG_DATA) begin
      setup_op = debug_addr[13] ? OP_DEBUG_EDGE : OP_DEBUG_BIN;
    end
  end

  // --------------------------------------------------------------------------
  // Transfer control
  // --------------------------------------------------------------------------

  // Transfer clock
  logic transfer_enable;
  logic transfer_clk;

  assign transfer_enable = apb_psel || apb_pready || (op != OP_NONE);

  clock_gate u_transfer_gate (
    .clk     (pclk),
    .enable  (transfer_enable || !apb_rst_n),
    .scan_en (1'b0),
    .gclk    (transfer_clk)
  );

  // pready, pslverr and prdata are registers. A transfer without wait state
  // is decided in its setup cycle, so pready is high in its first access
  // cycle.
  always_ff @(posedge transfer_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      op          <= OP_NONE;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
      if (setup) begin
        if (setup_op == OP_NONE) begin
          apb_pready <= 1'b1;
          if (!apb_pwrite) begin
            apb_prdata <= read_value;
          end
        end else if (!core_ready_seen) begin
          apb_pready  <= 1'b1;
          apb_pslverr <= 1'b1;
        end else begin
          op <= setup_op;
        end
      end else if (op != OP_NONE) begin
        if (op_cancel) begin
          op          <= OP_NONE;
          apb_pready  <= 1'b1;
          apb_pslverr <= 1'b1;
        end else if (op_done) begin
          op         <= OP_NONE;
          apb_pready <= 1'b1;
          apb_prdata <= op_data;
        end
      end
    end
  end

  assign op_start = setup && setup_op != OP_NONE && core_ready_seen;

  always_ff @(posedge transfer_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      active <= 1'b0;
    end else if (setup) begin
      active <= 1'b1;
    end else if (apb_pready) begin
      active <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Write clock
  // --------------------------------------------------------------------------

  // A write ends in the cycle that apb_pready is high. presetn can cut that
  // pulse, but only the register being written has an input that differs
  // from its output then, so the sets reset at power-up only keep their
  // values.
  logic write_enable;
  logic write_clk;

  assign write_enable = apb_pready;

  clock_gate u_write_gate (
    .clk     (pclk),
    .enable  (write_enable || !apb_block_rst_n || !apb_power_rst_n || !apb_rst_n),
    .scan_en (1'b0),
    .gclk    (write_clk)
  );

  // --------------------------------------------------------------------------
  // Mode, reset by rst_n and not by presetn
  // --------------------------------------------------------------------------

  logic mode_low;

  always_ff @(posedge write_clk or negedge apb_block_rst_n) begin
    if (!apb_block_rst_n) begin
      mode_low <= 1'b1;
    end else if (write_access && word == ADDR_MODE) begin
      mode_low <= apb_pwdata[0];
    end
  end

  // --------------------------------------------------------------------------
  // Clock switch handshake
  // --------------------------------------------------------------------------

  logic       mode_high_seen;
  logic [1:0] mode_high_delay;
  logic       mode_high_last;
  logic       mode_in_flight;
  logic       mode_moved;
  logic [1:0] mode_written;
  logic       switch_again;
  logic       switch_answer_seen;
  logic       switching_status;
  logic       clock_low_status;
  logic       switching_last;

  // rst_n resets MODE at a moment unrelated to pclk, so MODE passes a
  // synchronizer into pclk before anything takes it. It is carried inverted
  // so that its reset value is LOW, like the mode register's.
  sync_bit u_mode_sync (
    .clk   (pclk),
    .rst_n (apb_power_rst_n),
    .d     (~mode_low),
    .q     (mode_high_seen)
  );

  sync_bit u_switch_answer_sync (
    .clk   (pclk),
    .rst_n (apb_power_rst_n),
    .d     (switch_answer),
    .q     (switch_answer_seen)
  );

  // The switch takes its request from the register after that synchronizer
  // (switch_mode_high) and never from MODE itself, so every value that it
  // can apply is one that the handshake has seen and covers with a request,
  // however briefly rst_n let MODE hold a written value. The change passes
  // two more stages before the handshake takes it, so the request rises at
  // least three pclk cycles after switch_mode_high changed. SWITCHING
  // covers the change in every stage.
  always_ff @(posedge pclk or negedge apb_power_rst_n) begin
    if (!apb_power_rst_n) begin
      switch_mode_high <= 1'b0;
      mode_high_delay  <= '0;
    end else begin
      switch_mode_high <= mode_high_seen;
      mode_high_delay  <= {mode_high_delay[0], switch_mode_high};
    end
  end

  assign mode_in_flight = (mode_high_seen != switch_mode_high) ||
                          (switch_mode_high != mode_high_delay[0]) ||
                          (mode_high_delay[0] != mode_high_delay[1]);
  assign mode_moved     = mode_high_delay[1] != mode_high_last;

  // A change of MODE raises a request once the previous one has ended, and
  // changes made while a request is out raise one more. The clk_lo side
  // answers only with no switch in progress or waiting and the core clock
  // on the requested source. An answer seen with MODE unchanged since its
  // request therefore also gives CLOCK_LOW, and no separate crossing of the
  // switch state can lag behind it. The handshake and CLOCK_LOW are reset
  // at power-up only, like the switch.
  always_ff @(posedge pclk or negedge apb_power_rst_n) begin
    if (!apb_power_rst_n) begin
      mode_high_last   <= 1'b0;
      switch_request   <= 1'b0;
      switch_again     <= 1'b0;
      clock_low_status <= 1'b1;
    end else begin
      mode_high_last <= mode_high_delay[1];
      if (switch_request) begin
        if (switch_answer_seen) begin
          switch_request <= 1'b0;
          if (!switch_again && !mode_moved) begin
            clock_low_status <= !mode_high_last;
          end
        end
        if (mode_moved) begin
          switch_again <= 1'b1;
        end
      end else if (!switch_answer_seen && (switch_again || mode_moved)) begin
        switch_request <= 1'b1;
        switch_again   <= 1'b0;
      end else if (mode_moved) begin
        switch_again <= 1'b1;
      end
    end
  end

  // SWITCHING and SWITCH_DONE
  // A MODE write holds SWITCHING for the two cycles in which its value is
  // still in the synchronizer.
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      mode_written   <= '0;
      switching_last <= 1'b0;
    end else begin
      mode_written   <= {mode_written[0], write_access && word == ADDR_MODE};
      switching_last <= switching_status;
    end
  end

  assign switching_status = (mode_written != 2'b00) || mode_in_flight || mode_moved ||
                            switch_again || switch_request;

  // --------------------------------------------------------------------------
  // Read-write registers
  // --------------------------------------------------------------------------

  smp_cfg_t  staged_smp;
  core_cfg_t staged_core;
  logic [3:0] irq_enable;
  logic       freeze_request;

  // Staged set, reset at power-up only
  always_ff @(posedge write_clk or negedge apb_power_rst_n) begin
    if (!apb_power_rst_n) begin
      staged_smp  <= SMP_CFG_RESET;
      staged_core <= CORE_CFG_RESET;
    end else if (write_access) begin
      case (word)
        ADDR_X_OFFSET:        staged_smp.offset_x         <= apb_pwdata[11:0];
        ADDR_X_SCALE:         staged_smp.scale_x          <= apb_pwdata[15:0];
        ADDR_X_SHIFT:         staged_smp.shift_x          <= apb_pwdata[4:0];
        ADDR_Y_OFFSET:        staged_smp.offset_y         <= apb_pwdata[11:0];
        ADDR_Y_SCALE:         staged_smp.scale_y          <= apb_pwdata[15:0];
        ADDR_Y_SHIFT:         staged_smp.shift_y          <= apb_pwdata[4:0];
        ADDR_GLINT_THRESHOLD: staged_core.glint_threshold <= apb_pwdata[11:0];
        ADDR_PUPIL_THRESHOLD: staged_core.pupil_threshold <= apb_pwdata[11:0];
        ADDR_FIT_REJECT:      staged_core.fit_reject      <= apb_pwdata[23:0];
        default: ;
      endcase
    end
  end

  always_ff @(posedge write_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      irq_enable     <= '0;
      freeze_request <= 1'b0;
      debug_addr     <= '0;
    end else if (write_access) begin
      case (word)
        ADDR_IRQ_ENABLE:      irq_enable                <= apb_pwdata[3:0];
        ADDR_DEBUG_CTRL:      freeze_request            <= apb_pwdata[0];
        ADDR_DEBUG_ADDR:      debug_addr                <= apb_pwdata[13:0];
        default: ;
      endcase
    end
  end

  sync_bit u_freeze_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (freeze_request),
    .q     (freeze)
  );

  // --------------------------------------------------------------------------
  // Commit
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    COMMIT_IDLE,
    COMMIT_WAIT,
    COMMIT_HOLD,
    COMMIT_RELEASE
  } commit_state_t;

  commit_state_t commit_state;
  smp_cfg_t      committed_smp;
  core_cfg_t     committed_core;
  logic          hold_request;
  logic          smp_hold_ack;
  logic          smp_hold_seen;
  logic          commit_cancel;
  logic          commit_done;
  logic          commit_load;
  logic          committed_clk;

  // The committed set changes only while the sample domain holds its copy
  // off. The write ends once it has let go again, and a later frame start
  // takes the new set. The core thresholds are part of that copy, which the
  // front end loads only once the binner has taken the thresholds of every
  // earlier frame, so every frame uses one whole set.
  // A hold that presetn cut is cancelled by rst_n too
  assign commit_cancel = !core_ready_seen && (commit_state == COMMIT_WAIT || commit_state == COMMIT_HOLD);
  assign commit_done   = (commit_state == COMMIT_RELEASE) && !smp_hold_seen;
  assign commit_idle   = commit_state == COMMIT_IDLE;
  assign commit_load   = (commit_state == COMMIT_HOLD) && smp_hold_seen && !commit_cancel;

  // The handshake and the committed set are reset at power-up only
  always_ff @(posedge pclk or negedge apb_power_rst_n) begin
    if (!apb_power_rst_n) begin
      commit_state   <= COMMIT_IDLE;
      hold_request   <= 1'b0;
    end else begin
      case (commit_state)
        COMMIT_IDLE: begin
          if (op == OP_COMMIT) begin
            commit_state <= COMMIT_WAIT;
          end
        end
        COMMIT_WAIT: begin
          if (commit_cancel) begin
            commit_state <= COMMIT_IDLE;
          end else if (!smp_hold_seen) begin
            hold_request <= 1'b1;
            commit_state <= COMMIT_HOLD;
          end
        end
        COMMIT_HOLD: begin
          if (commit_cancel) begin
            hold_request <= 1'b0;
            commit_state <= COMMIT_IDLE;
          end else if (smp_hold_seen) begin
            hold_request   <= 1'b0;
            commit_state   <= COMMIT_RELEASE;
          end
        end
        default: begin
          if (commit_done) begin
            commit_state <= COMMIT_IDLE;
          end
        end
      endcase
    end
  end

  // Committed set
  // The enable comes from registers reset at power-up only, so neither
  // reset alone can move the gate between two pclk edges.
  clock_gate u_committed_gate (
    .clk     (pclk),
    .enable  (commit_load || !apb_power_rst_n),
    .scan_en (1'b0),
    .gclk    (committed_clk)
  );

  always_ff @(posedge committed_clk or negedge apb_power_rst_n) begin
    if (!apb_power_rst_n) begin
      committed_smp  <= SMP_CFG_RESET;
      committed_core <= CORE_CFG_RESET;
    end else if (commit_load) begin
      committed_smp  <= staged_smp;
      committed_core <= staged_core;
    end
  end

  sync_bit u_smp_hold_sync (
    .clk   (pclk),
    .rst_n (apb_power_rst_n),
    .d     (smp_hold_ack),
    .q     (smp_hold_seen)
  );

  config_shadow #(
    .WIDTH ($bits(smp_cfg_t) + $bits(core_cfg_t)),
    .RESET ({SMP_CFG_RESET, CORE_CFG_RESET})
  ) u_smp_shadow (
    .clk          (smp_clk),
    .rst_n        (smp_rst_n),
    .load         (smp_shadow_load),
    .hold_request (hold_request),
    .hold_ack     (smp_hold_ack),
    .committed    ({committed_smp, committed_core}),
    .shadow       ({smp_cfg, core_cfg})
  );

  // --------------------------------------------------------------------------
  // Snapshots
  // --------------------------------------------------------------------------

  smp_stats_t  smp_snapshot;
  core_stats_t core_snapshot;
  logic        smp_snapshot_done;
  logic        core_snapshot_done;
  logic        access_cancel;

  assign access_cancel = !core_ready_seen;

  status_snapshot #(
    .WIDTH ($bits(smp_stats_t))
  ) u_smp_snapshot (
    .pclk        (pclk),
    .apb_rst_n   (apb_rst_n),
    .power_rst_n (apb_power_rst_n),
    .copy_rst_n  (apb_block_rst_n),
    .start       (op_start && setup_op == OP_SAMPLES),
    .cancel      (access_cancel),
    .done        (smp_snapshot_done),
    .snapshot    (smp_snapshot),
    .dst_clk     (smp_clk),
    .dst_rst_n   (smp_rst_n),
    .counters    (smp_stats)
  );

  status_snapshot #(
    .WIDTH ($bits(core_stats_t))
  ) u_core_snapshot (
    .pclk        (pclk),
    .apb_rst_n   (apb_rst_n),
    .power_rst_n (apb_power_rst_n),
    .copy_rst_n  (apb_block_rst_n),
    .start       (op_start && setup_op == OP_FRAMES),
    .cancel      (access_cancel),
    .done        (core_snapshot_done),
    .snapshot    (core_snapshot),
    .dst_clk     (core_clk),
    .dst_rst_n   (core_rst_n),
    .counters    (core_stats)
  );

  // --------------------------------------------------------------------------
  // Debug window
  // --------------------------------------------------------------------------

  logic        debug_bin_done;
  logic        debug_edge_done;
  logic [31:0] debug_bin_data;
  logic [31:0] debug_edge_data;

  debug_bridge #(
    .INDEX_BITS (13)
  ) u_bin_bridge (
    .pclk        (pclk),
    .apb_rst_n   (apb_rst_n),
    .power_rst_n (apb_power_rst_n),
    .start       (op_start && setup_op == OP_DEBUG_BIN),
    .cancel      (access_cancel),
    .index       (debug_addr[12:0]),
    .done        (debug_bin_done),
    .rdata       (debug_bin_data),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .read        (dbg_bin_read),
    .read_index  (dbg_bin),
    .read_done   (dbg_bin_done),
    .read_data   (dbg_bin_rdata)
  );

  debug_bridge #(
    .INDEX_BITS (9)
  ) u_edge_bridge (
    .pclk        (pclk),
    .apb_rst_n   (apb_rst_n),
    .power_rst_n (apb_power_rst_n),
    .start       (op_start && setup_op == OP_DEBUG_EDGE),
    .cancel      (access_cancel),
    .index       (debug_addr[8:0]),
    .done        (debug_edge_done),
    .rdata       (debug_edge_data),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .read        (dbg_edge_read),
    .read_index  (dbg_edge_index),
    .read_done   (dbg_edge_done),
    .read_data   (dbg_edge_rdata)
  );

  // --------------------------------------------------------------------------
  // Completion of waiting transfers
  // --------------------------------------------------------------------------

  always_comb begin
    op_done   = 1'b0;
    op_cancel = access_cancel;
    op_data   = '0;
    case (op)
      OP_COMMIT: begin
        op_done   = commit_done;
        op_cancel = commit_cancel;
      end
      OP_SAMPLES: begin
        op_done = smp_snapshot_done;
        op_data = smp_snapshot.samples;
      end
      OP_FRAMES: begin
        op_done = core_snapshot_done;
        op_data = core_snapshot.frames;
      end
      OP_DEBUG_BIN: begin
        op_done = debug_bin_done;
        op_data = debug_bin_data;
      end
      OP_DEBUG_EDGE: begin
        op_done = debug_edge_done;
        op_data = debug_edge_data;
      end
      default: ;
    endcase
  end

  // --------------------------------------------------------------------------
  // Interrupts
  // --------------------------------------------------------------------------

  logic [3:0] irq_status;
  logic [3:0] irq_event;
  logic       packet_event;
  logic       dropped_event;
  logic       lost_event;
  logic       irq_status_enable;
  logic       irq_status_clk;

  pulse_sync u_packet_event (
    .src_clk   (core_clk),
    .src_rst_n (core_rst_n),
    .src_pulse (packet_sent),
    .dst_clk   (pclk),
    .dst_rst_n (apb_rst_n),
    .dst_pulse (packet_event)
  );

  pulse_sync u_dropped_event (
    .src_clk   (core_clk),
    .src_rst_n (core_rst_n),
    .src_pulse (frame_dropped),
    .dst_clk   (pclk),
    .dst_rst_n (apb_rst_n),
    .dst_pulse (dropped_event)
  );

  pulse_sync u_lost_event (
    .src_clk   (core_clk),
    .src_rst_n (core_rst_n),
    .src_pulse (packet_lost),
    .dst_clk   (pclk),
    .dst_rst_n (apb_rst_n),
    .dst_pulse (lost_event)
  );

  assign irq_event = {lost_event, switching_last && !switching_status, dropped_event, packet_event};

  assign irq_status_enable = apb_pready || (irq_event != 4'd0);

  clock_gate u_irq_status_gate (
    .clk     (pclk),
    .enable  (irq_status_enable || !apb_rst_n),
    .scan_en (1'b0),
    .gclk    (irq_status_clk)
  );

  // An event in the cycle of a clearing write wins
  always_ff @(posedge irq_status_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      irq_status <= '0;
    end else begin
      if (write_access && word == ADDR_IRQ_STATUS) begin
        irq_status <= (irq_status & ~apb_pwdata[3:0]) | irq_event;
      end else begin
        irq_status <= irq_status | irq_event;
      end
    end
  end

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_irq <= 1'b0;
    end else begin
      apb_irq <= |(irq_status & irq_enable);
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic [4:0] status;

  assign status = {
    commit_state != COMMIT_IDLE,
    frozen_seen,
    core_ready_seen,
    switching_status,
    clock_low_status
  };

  always_comb begin
    case (word)
      ADDR_ID:              read_value = BLOCK_ID;
      ADDR_MODE:            read_value = {31'd0, mode_low};
      ADDR_STATUS:          read_value = {27'd0, status};
      ADDR_IRQ_STATUS:      read_value = {28'd0, irq_status};
      ADDR_IRQ_ENABLE:      read_value = {28'd0, irq_enable};
      ADDR_X_OFFSET:        read_value = {20'd0, staged_smp.offset_x};
      ADDR_X_SCALE:         read_value = {16'd0, staged_smp.scale_x};
      ADDR_X_SHIFT:         read_value = {27'd0, staged_smp.shift_x};
      ADDR_Y_OFFSET:        read_value = {20'd0, staged_smp.offset_y};
      ADDR_Y_SCALE:         read_value = {16'd0, staged_smp.scale_y};
      ADDR_Y_SHIFT:         read_value = {27'd0, staged_smp.shift_y};
      ADDR_GLINT_THRESHOLD: read_value = {20'd0, staged_core.glint_threshold};
      ADDR_PUPIL_THRESHOLD: read_value = {20'd0, staged_core.pupil_threshold};
      ADDR_FIT_REJECT:      read_value = {8'd0, staged_core.fit_reject};
      ADDR_COMMIT:          read_value = {31'd0, commit_state != COMMIT_IDLE};
      ADDR_DEBUG_CTRL:      read_value = {31'd0, freeze_request};
      ADDR_DEBUG_ADDR:      read_value = {18'd0, debug_addr};
      ADDR_OUTSIDE:         read_value = smp_snapshot.outside;
      ADDR_AMBIENT:         read_value = smp_snapshot.ambient;
      ADDR_DISCARDED:       read_value = smp_snapshot.discarded;
      ADDR_DROPPED:         read_value = core_snapshot.dropped;
      ADDR_LOST:            read_value = core_snapshot.lost;
      ADDR_HITS:            read_value = core_snapshot.hits;
      ADDR_SATURATED:       read_value = core_snapshot.saturated;
      ADDR_LAST_HIT_TOTAL:  read_value = {14'd0, core_snapshot.last_hit_total};
      ADDR_FIFO_HIGH_WATER: read_value = {27'd0, core_snapshot.fifo_high_water};
      default:              read_value = '0;
    endcase
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // A COMMIT takes only an acknowledge of its own hold, so the sample
  // domain holds its copy whenever the committed set loads.
  assert property (@(posedge pclk) disable iff (apb_power_rst_n !== 1'b1)
    !(commit_state == COMMIT_HOLD && smp_hold_seen && !commit_cancel) || smp_hold_ack || !smp_rst_n);

endmodule
