// ============================================================================
// edge_list.sv   Edge point queue, list memory and read ports
// ============================================================================

module edge_list
  import cabourg_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Points of the pass
  input  logic        start,
  input  logic        write_enable,
  input  logic        horizontal,
  input  logic        vertical,
  input  logic [6:0]  point_x,
  input  logic [5:0]  point_y,
  output logic        room,
  output logic        empty,
  output logic [9:0]  edge_count,
  output logic        overflow,

  // Fitter reads while it holds the list
  input  logic        fit_busy,
  input  logic        edge_read,
  input  logic [8:0]  edge_addr,
  output logic [31:0] edge_rdata,

  // Debug read while the list is idle
  input  logic        list_idle,
  input  logic        dbg_read,
  input  logic [8:0]  dbg_index,
  output logic        dbg_done,
  output logic [31:0] dbg_rdata
);

  localparam int DEPTH      = 16;
  localparam int ROOM_LEVEL = 4;

  // --------------------------------------------------------------------------
  // Point count
  // --------------------------------------------------------------------------

  logic [9:0] found;
  logic [9:0] found_total;
  logic       keep_horizontal;
  logic       keep_vertical;

  assign found_total     = found + 10'(horizontal) + 10'(vertical);
  assign keep_horizontal = write_enable && horizontal && (found < 10'(EDGE_MAX));
  assign keep_vertical   = write_enable && vertical && ((found + 10'(horizontal)) < 10'(EDGE_MAX));

  logic count_enable;
  logic count_clk;

  assign count_enable = start | horizontal | vertical;

  clock_gate u_count_gate (
    .clk     (clk),
    .enable  (count_enable || !rst_n),
    .scan_en (1'b0),
    .gclk    (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      found    <= '0;
      overflow <= 1'b0;
    end else if (start) begin
      found    <= '0;
      overflow <= 1'b0;
    end else begin
      if (found_total > 10'(EDGE_MAX)) begin
        found    <= 10'(EDGE_MAX);
        overflow <= 1'b1;
      end else begin
        found <= found_total;
      end
    end
  end

  assign edge_count = found;

  // --------------------------------------------------------------------------
  // Point queue
  // --------------------------------------------------------------------------

  // A word can give four points in its three cycles while the list takes one
  // a cycle, so the queue absorbs the excess and holds the word issue back.
  logic [13:0] queue [DEPTH];
  logic [4:0]  write_pointer;
  logic [4:0]  read_pointer;
  logic [4:0]  level;
  logic [4:0]  second_pointer;
  logic        pop;

  assign level          = write_pointer - read_pointer;
  assign second_pointer = write_pointer + 5'(keep_horizontal);
  assign pop            = (level != '0);
  assign room           = (level < 5'(ROOM_LEVEL));

  // Queue gates
  // The pointer compare stands in for pop, which ends on the subtraction.
  logic queued;
  logic arriving;
  logic pointer_enable;
  logic pointer_clk;
  logic queue_enable;
  logic queue_clk;

  assign queued         = (write_pointer != read_pointer);
  assign arriving       = write_enable & (horizontal | vertical);
  assign pointer_enable = arriving | queued;
  assign queue_enable   = arriving;

  clock_gate u_pointer_gate (
    .clk     (clk),
    .enable  (pointer_enable || !rst_n),
    .scan_en (1'b0),
    .gclk    (pointer_clk)
  );

  clock_gate u_queue_gate (
    .clk     (clk),
    .enable  (queue_enable),
    .scan_en (1'b0),
    .gclk    (queue_clk)
  );

  always_ff @(posedge pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      write_pointer <= write_pointer + 5'(keep_horizontal) + 5'(keep_vertical);
      if (pop) begin
        read_pointer <= read_pointer + 5'd1;
      end
    end
  end

  always_ff @(posedge queue_clk) begin
    if (keep_horizontal) begin
      queue[write_pointer[3:0]] <= {1'b0, point_y, point_x};
    end
    if (keep_vertical) begin
      queue[second_pointer[3:0]] <= {1'b1, point_y, point_x};
    end
  end

  // --------------------------------------------------------------------------
  // Registered port
  // --------------------------------------------------------------------------

  logic        port_enable;
  logic        port_write;
  logic        port_read;
  logic [8:0]  port_address;
  logic [31:0] port_data;
  logic [8:0]  write_address;
  logic [13:0] head;
  logic [15:0] head_x;
  logic [15:0] head_y;
  logic        debug_pending;
  logic [8:0]  debug_index;
  logic        debug_issue;
  logic [2:0]  debug_stage;

  // Horizontal pair (16x + 16, 16y + 8), vertical pair (16x + 8, 16y + 16)
  assign head        = queue[read_pointer[3:0]];
  assign head_x      = {5'b0, head[6:0], 4'b0000} + (head[13] ? 16'd8 : 16'd16);
  assign head_y      = {6'b0, head[12:7], 4'b0000} + (head[13] ? 16'd16 : 16'd8);
  assign debug_issue = debug_pending && list_idle && !fit_busy && !pop && !port_write;
  assign empty       = !pop && !port_write && !horizontal && !vertical;

  // Port gate
  logic port_gate_enable;
  logic port_clk;

  assign port_gate_enable = start | dbg_read | queued | debug_pending | port_enable;

  clock_gate u_port_gate (
    .clk     (clk),
    .enable  (port_gate_enable || !rst_n),
    .scan_en (1'b0),
    .gclk    (port_clk)
  );

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      port_enable   <= 1'b0;
      port_write    <= 1'b0;
      port_read     <= 1'b0;
      port_address  <= '0;
      write_address <= '0;
      debug_pending <= 1'b0;
      debug_index   <= '0;
    end else begin
      port_enable <= 1'b0;
      port_write  <= 1'b0;
      port_read   <= 1'b0;

      if (start) begin
        write_address <= '0;
      end

      if (dbg_read) begin
        debug_pending <= 1'b1;
        debug_index   <= dbg_index;
      end

      if (pop) begin
        port_enable   <= 1'b1;
        port_write    <= 1'b1;
        port_address  <= write_address;
        write_address <= write_address + 9'd1;
      end else if (debug_issue) begin
        port_enable   <= 1'b1;
        port_read     <= 1'b1;
        port_address  <= debug_index;
        debug_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge port_clk) begin
    if (pop) begin
      port_data <= {head_y, head_x};
    end
  end

  // --------------------------------------------------------------------------
  // Memory
  // --------------------------------------------------------------------------

  // The fitter drives the pins directly so that its reads return in two cycles
  logic        memory_enable;
  logic        memory_write;
  logic        memory_read;
  logic [8:0]  memory_address;
  logic [31:0] memory_data;

  assign memory_enable  = fit_busy ? edge_read : port_enable;
  assign memory_write   = fit_busy ? 1'b0 : port_write;
  assign memory_read    = fit_busy ? edge_read : port_read;
  assign memory_address = fit_busy ? edge_addr : port_address;

  sram_512x32 u_memory (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .enable     (memory_enable),
    .write      (memory_write),
    .read       (memory_read),
    .address    (memory_address),
    .write_data (port_data),
    .write_mask ('1),
    .read_data  (memory_data)
  );

  assign edge_rdata = memory_data;

  // The word issue hold keeps the queue from overrunning
  assert property (@(posedge clk) disable iff (!rst_n)
    (6'(level) + 6'(keep_horizontal) + 6'(keep_vertical)) <= 6'(DEPTH) + 6'(pop));

  // --------------------------------------------------------------------------
  // Debug answer
  // --------------------------------------------------------------------------

  logic answer_enable;
  logic answer_clk;

  assign answer_enable = debug_pending | (|debug_stage) | dbg_done;

  clock_gate u_answer_gate (
    .clk     (clk),
    .enable  (answer_enable || !rst_n),
    .scan_en (1'b0),
    .gclk    (answer_clk)
  );

  always_ff @(posedge answer_clk or negedge rst_n) begin
    if (!rst_n) begin
      debug_stage <= '0;
      dbg_done    <= 1'b0;
      dbg_rdata   <= '0;
    end else begin
      debug_stage <= {debug_stage[1:0], debug_issue};
      dbg_done    <= debug_stage[2];
      if (debug_stage[2]) begin
        dbg_rdata <= memory_data;
      end
    end
  end

endmodule
