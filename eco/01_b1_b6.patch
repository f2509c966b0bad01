diff --git a/rtl/apb_regs.sv b/rtl/apb_regs.sv
index caf1fa3..b63bd7c 100644
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -476,31 +476,33 @@ module apb_regs
   status_snapshot #(
     .WIDTH ($bits(smp_stats_t))
   ) u_smp_snapshot (
-    .pclk       (pclk),
-    .apb_rst_n  (apb_rst_n),
-    .copy_rst_n (apb_block_rst_n),
-    .start      (op_start && setup_op == OP_SAMPLES),
-    .cancel     (access_cancel),
-    .done       (smp_snapshot_done),
-    .snapshot   (smp_snapshot),
-    .dst_clk    (smp_clk),
-    .dst_rst_n  (smp_rst_n),
-    .counters   (smp_stats)
+    .pclk        (pclk),
+    .apb_rst_n   (apb_rst_n),
+    .power_rst_n (apb_power_rst_n),
+    .copy_rst_n  (apb_block_rst_n),
+    .start       (op_start && setup_op == OP_SAMPLES),
+    .cancel      (access_cancel),
+    .done        (smp_snapshot_done),
+    .snapshot    (smp_snapshot),
+    .dst_clk     (smp_clk),
+    .dst_rst_n   (smp_rst_n),
+    .counters    (smp_stats)
   );
 
   status_snapshot #(
     .WIDTH ($bits(core_stats_t))
   ) u_core_snapshot (
-    .pclk       (pclk),
-    .apb_rst_n  (apb_rst_n),
-    .copy_rst_n (apb_block_rst_n),
-    .start      (op_start && setup_op == OP_FRAMES),
-    .cancel     (access_cancel),
-    .done       (core_snapshot_done),
-    .snapshot   (core_snapshot),
-    .dst_clk    (core_clk),
-    .dst_rst_n  (core_rst_n),
-    .counters   (core_stats)
+    .pclk        (pclk),
+    .apb_rst_n   (apb_rst_n),
+    .power_rst_n (apb_power_rst_n),
+    .copy_rst_n  (apb_block_rst_n),
+    .start       (op_start && setup_op == OP_FRAMES),
+    .cancel      (access_cancel),
+    .done        (core_snapshot_done),
+    .snapshot    (core_snapshot),
+    .dst_clk     (core_clk),
+    .dst_rst_n   (core_rst_n),
+    .counters    (core_stats)
   );
 
   // --------------------------------------------------------------------------
@@ -515,37 +517,39 @@ module apb_regs
   debug_bridge #(
     .INDEX_BITS (13)
   ) u_bin_bridge (
-    .pclk       (pclk),
-    .apb_rst_n  (apb_rst_n),
-    .start      (op_start && setup_op == OP_DEBUG_BIN),
-    .cancel     (access_cancel),
-    .index      (debug_addr[12:0]),
-    .done       (debug_bin_done),
-    .rdata      (debug_bin_data),
-    .core_clk   (core_clk),
-    .core_rst_n (core_rst_n),
-    .read       (dbg_bin_read),
-    .read_index (dbg_bin),
-    .read_done  (dbg_bin_done),
-    .read_data  (dbg_bin_rdata)
+    .pclk        (pclk),
+    .apb_rst_n   (apb_rst_n),
+    .power_rst_n (apb_power_rst_n),
+    .start       (op_start && setup_op == OP_DEBUG_BIN),
+    .cancel      (access_cancel),
+    .index       (debug_addr[12:0]),
+    .done        (debug_bin_done),
+    .rdata       (debug_bin_data),
+    .core_clk    (core_clk),
+    .core_rst_n  (core_rst_n),
+    .read        (dbg_bin_read),
+    .read_index  (dbg_bin),
+    .read_done   (dbg_bin_done),
+    .read_data   (dbg_bin_rdata)
   );
 
   debug_bridge #(
     .INDEX_BITS (9)
   ) u_edge_bridge (
-    .pclk       (pclk),
-    .apb_rst_n  (apb_rst_n),
-    .start      (op_start && setup_op == OP_DEBUG_EDGE),
-    .cancel     (access_cancel),
-    .index      (debug_addr[8:0]),
-    .done       (debug_edge_done),
-    .rdata      (debug_edge_data),
-    .core_clk   (core_clk),
-    .core_rst_n (core_rst_n),
-    .read       (dbg_edge_read),
-    .read_index (dbg_edge_index),
-    .read_done  (dbg_edge_done),
-    .read_data  (dbg_edge_rdata)
+    .pclk        (pclk),
+    .apb_rst_n   (apb_rst_n),
+    .power_rst_n (apb_power_rst_n),
+    .start       (op_start && setup_op == OP_DEBUG_EDGE),
+    .cancel      (access_cancel),
+    .index       (debug_addr[8:0]),
+    .done        (debug_edge_done),
+    .rdata       (debug_edge_data),
+    .core_clk    (core_clk),
+    .core_rst_n  (core_rst_n),
+    .read        (dbg_edge_read),
+    .read_index  (dbg_edge_index),
+    .read_done   (dbg_edge_done),
+    .read_data   (dbg_edge_rdata)
   );
 
   // --------------------------------------------------------------------------
diff --git a/rtl/debug_bridge.sv b/rtl/debug_bridge.sv
index e710352..feeeb5f 100644
--- a/rtl/debug_bridge.sv
+++ b/rtl/debug_bridge.sv
@@ -7,6 +7,7 @@ module debug_bridge #(
 ) (
   input  logic                  pclk,
   input  logic                  apb_rst_n,
+  input  logic                  power_rst_n,
   input  logic                  start,
   input  logic                  cancel,
   input  logic [INDEX_BITS-1:0] index,
@@ -26,6 +27,9 @@ module debug_bridge #(
 
   logic        request;
   logic        pending;
+  logic        live;
+  logic        taken;
+  logic        asked;
   logic        ack;
   logic        ack_seen;
   logic        arrive;
@@ -35,33 +39,36 @@ module debug_bridge #(
 
   sync_bit u_ack_sync (
     .clk   (pclk),
-    .rst_n (apb_rst_n),
+    .rst_n (power_rst_n),
     .d     (ack),
     .q     (ack_seen)
   );
 
   assign arrive = request && ack_seen && !cancel;
 
+  // A request that presetn cuts runs to its end and loads its register, but
+  // only a request raised since the last presetn (live) gives done. The
+  // request and its acknowledge synchronizer are reset at power-up only.
+  assign taken = start && apb_rst_n;
+  assign asked = pending || taken;
+
+  always_ff @(posedge pclk or negedge power_rst_n) begin
+    if (!power_rst_n) begin
+      request <= 1'b0;
+    end else begin
+      request <= !cancel && !ack_seen && (request || asked);
+    end
+  end
+
   always_ff @(posedge pclk or negedge apb_rst_n) begin
     if (!apb_rst_n) begin
-      request <= 1'b0;
       pending <= 1'b0;
+      live    <= 1'b0;
       done    <= 1'b0;
     end else begin
-      done <= arrive;
-      if (cancel) begin
-        request <= 1'b0;
-        pending <= 1'b0;
-      end else if (request) begin
-        if (ack_seen) begin
-          request <= 1'b0;
-        end
-      end else if (!ack_seen && (pending || start)) begin
-        request <= 1'b1;
-        pending <= 1'b0;
-      end else if (start) begin
-        pending <= 1'b1;
-      end
+      pending <= !cancel && asked && (request || ack_seen);
+      live    <= live || (asked && !(request || ack_seen));
+      done    <= arrive && live;
     end
   end
 
@@ -134,4 +141,17 @@ module debug_bridge #(
     end
   end
 
+  // --------------------------------------------------------------------------
+  // Assertions
+  // --------------------------------------------------------------------------
+
+  // done answers only a request raised since the last presetn
+  assert property (@(posedge pclk) disable iff (apb_rst_n !== 1'b1)
+    done |-> $past(live));
+
+  // No request rises while presetn is asserted, nor before the last
+  // acknowledge has fallen
+  assert property (@(posedge pclk) disable iff (power_rst_n !== 1'b1)
+    $rose(request) |-> $past(apb_rst_n) && !$past(ack_seen));
+
 endmodule
diff --git a/rtl/status_snapshot.sv b/rtl/status_snapshot.sv
index 0f3412e..3c1bee1 100644
--- a/rtl/status_snapshot.sv
+++ b/rtl/status_snapshot.sv
@@ -7,6 +7,7 @@ module status_snapshot #(
 ) (
   input  logic             pclk,
   input  logic             apb_rst_n,
+  input  logic             power_rst_n,
   input  logic             copy_rst_n,
   input  logic             start,
   input  logic             cancel,
@@ -23,6 +24,9 @@ module status_snapshot #(
 
   logic             request;
   logic             pending;
+  logic             live;
+  logic             taken;
+  logic             asked;
   logic             ack;
   logic             ack_seen;
   logic             arrive;
@@ -32,40 +36,41 @@ module status_snapshot #(
 
   sync_bit u_ack_sync (
     .clk   (pclk),
-    .rst_n (apb_rst_n),
+    .rst_n (power_rst_n),
     .d     (ack),
     .q     (ack_seen)
   );
 
   assign arrive = request && ack_seen && !cancel;
 
-  // A new request waits for the acknowledge of the last one to fall.
+  // A new request waits for the acknowledge of the last one to fall. A
+  // request that presetn cuts runs to its end and loads its register, but
+  // only a request raised since the last presetn (live) gives done. The
+  // request and its acknowledge synchronizer are reset at power-up only.
+  assign taken = start && apb_rst_n;
+  assign asked = pending || taken;
+
+  always_ff @(posedge pclk or negedge power_rst_n) begin
+    if (!power_rst_n) begin
+      request <= 1'b0;
+    end else begin
+      request <= !cancel && !ack_seen && (request || asked);
+    end
+  end
+
   always_ff @(posedge pclk or negedge apb_rst_n) begin
     if (!apb_rst_n) begin
-      request <= 1'b0;
       pending <= 1'b0;
+      live    <= 1'b0;
       done    <= 1'b0;
     end else begin
-      done <= arrive;
-      if (cancel) begin
-        request <= 1'b0;
-        pending <= 1'b0;
-      end else if (request) begin
-        if (ack_seen) begin
-          request <= 1'b0;
-        end
-      end else if (!ack_seen && (pending || start)) begin
-        request <= 1'b1;
-        pending <= 1'b0;
-      end else if (start) begin
-        pending <= 1'b1;
-      end
+      pending <= !cancel && asked && (request || ack_seen);
+      live    <= live || (asked && !(request || ack_seen));
+      done    <= arrive && live;
     end
   end
 
   // Captured values are stable while the acknowledge is high
-  // presetn can drop this enable at an unrelated moment only in a cycle in
-  // which the copy loads anyway.
   assign snapshot_enable = request && ack_seen;
 
   clock_gate u_snapshot_gate (
@@ -123,4 +128,17 @@ module status_snapshot #(
     end
   end
 
+  // --------------------------------------------------------------------------
+  // Assertions
+  // --------------------------------------------------------------------------
+
+  // done answers only a request raised since the last presetn
+  assert property (@(posedge pclk) disable iff (apb_rst_n !== 1'b1)
+    done |-> $past(live));
+
+  // No request rises while presetn is asserted, nor before the last
+  // acknowledge has fallen
+  assert property (@(posedge pclk) disable iff (power_rst_n !== 1'b1)
+    $rose(request) |-> $past(apb_rst_n) && !$past(ack_seen));
+
 endmodule
