diff -ru b/rtl/apb_regs.sv e/rtl/apb_regs.sv
--- b/rtl/apb_regs.sv	2026-12-22 21:31:08.758713344 +0000
+++ e/rtl/apb_regs.sv	2026-12-22 22:05:44.150316682 +0000
@@ -8,6 +8,7 @@
   input  logic        pclk,
   input  logic        apb_rst_n,
   input  logic        apb_block_rst_n,
+  input  logic        apb_power_rst_n,
   input  logic        apb_psel,
   input  logic        apb_penable,
   input  logic        apb_pwrite,
@@ -105,31 +106,34 @@
   logic core_ready_seen;
   logic frozen_seen;
 
+  // The switch and the binner keep their state through presetn, so their
+  // synchronizers do too.
   sync_bit u_clock_low_sync (
     .clk   (pclk),
-    .rst_n (apb_rst_n),
+    .rst_n (apb_power_rst_n),
     .d     (clock_low),
     .q     (clock_low_seen)
   );
 
   sync_bit u_switching_sync (
     .clk   (pclk),
-    .rst_n (apb_rst_n),
+    .rst_n (apb_power_rst_n),
     .d     (switching),
     .q     (switching_seen)
   );
 
-  // Reset by rst_n too, so that accesses to the core domain fail at once
+  // Reset at power-up only, so that rst_n reaches the transfer logic and
+  // the COMMIT handshake at a pclk edge, through this synchronizer
   sync_bit u_core_ready_sync (
     .clk   (pclk),
-    .rst_n (apb_block_rst_n),
+    .rst_n (apb_power_rst_n),
     .d     (core_stats.core_ready),
     .q     (core_ready_seen)
   );
 
   sync_bit u_frozen_sync (
     .clk   (pclk),
-    .rst_n (apb_rst_n),
+    .rst_n (apb_power_rst_n),
     .d     (frozen),
     .q     (frozen_seen)
   );
@@ -167,12 +171,17 @@
   logic [31:0] op_data;
   logic [31:0] read_value;
   logic [13:0] debug_addr;
+  logic        staged_write;
+  logic        commit_idle;
 
   assign word         = apb_paddr[11:2];
   // A transfer starts in the first cycle it is seen, setup or access phase.
   // One whose setup cycle fell inside presetn is then taken in its access
-  // phase, with one wait state, instead of never ending.
-  assign setup        = apb_psel && !active;
+  // phase, with one wait state, instead of never ending. A COMMIT that
+  // presetn cut goes on, and writes of the staged set and COMMIT wait until
+  // it has ended, so that none reaches the staged set while it may be copied.
+  assign staged_write = apb_pwrite && word >= ADDR_X_OFFSET && word <= ADDR_COMMIT;
+  assign setup        = apb_psel && !active && (commit_idle || !staged_write);
   assign write_access = apb_psel && apb_penable && apb_pwrite && apb_pready;
 
   always_comb begin
@@ -266,24 +275,34 @@
   logic [3:0] irq_enable;
   logic       freeze_request;
 
+  // Staged set, reset at power-up only
+  always_ff @(posedge pclk or negedge apb_power_rst_n) begin
+    if (!apb_power_rst_n) begin
+      staged_smp  <= SMP_CFG_RESET;
+      staged_core <= CORE_CFG_RESET;
+    end else if (write_access) begin
+      case (word)
+        ADDR_X_OFFSET:        staged_smp.offset_x         <= apb_pwdata[11:0];
+        ADDR_X_SCALE:         staged_smp.scale_x          <= apb_pwdata[15:0];
+        ADDR_X_SHIFT:         staged_smp.shift_x          <= apb_pwdata[4:0];
+        ADDR_Y_OFFSET:        staged_smp.offset_y         <= apb_pwdata[11:0];
+        ADDR_Y_SCALE:         staged_smp.scale_y          <= apb_pwdata[15:0];
+        ADDR_Y_SHIFT:         staged_smp.shift_y          <= apb_pwdata[4:0];
+        ADDR_GLINT_THRESHOLD: staged_core.glint_threshold <= apb_pwdata[11:0];
+        ADDR_PUPIL_THRESHOLD: staged_core.pupil_threshold <= apb_pwdata[11:0];
+        ADDR_FIT_REJECT:      staged_core.fit_reject      <= apb_pwdata[23:0];
+        default: ;
+      endcase
+    end
+  end
+
   always_ff @(posedge pclk or negedge apb_rst_n) begin
     if (!apb_rst_n) begin
-      staged_smp     <= SMP_CFG_RESET;
-      staged_core    <= CORE_CFG_RESET;
       irq_enable     <= '0;
       freeze_request <= 1'b0;
       debug_addr     <= '0;
     end else if (write_access) begin
       case (word)
-        ADDR_X_OFFSET:        staged_smp.offset_x       <= apb_pwdata[11:0];
-        ADDR_X_SCALE:         staged_smp.scale_x        <= apb_pwdata[15:0];
-        ADDR_X_SHIFT:         staged_smp.shift_x        <= apb_pwdata[4:0];
-        ADDR_Y_OFFSET:        staged_smp.offset_y       <= apb_pwdata[11:0];
-        ADDR_Y_SCALE:         staged_smp.scale_y        <= apb_pwdata[15:0];
-        ADDR_Y_SHIFT:         staged_smp.shift_y        <= apb_pwdata[4:0];
-        ADDR_GLINT_THRESHOLD: staged_core.glint_threshold <= apb_pwdata[11:0];
-        ADDR_PUPIL_THRESHOLD: staged_core.pupil_threshold <= apb_pwdata[11:0];
-        ADDR_FIT_REJECT:      staged_core.fit_reject    <= apb_pwdata[23:0];
         ADDR_IRQ_ENABLE:      irq_enable                <= apb_pwdata[3:0];
         ADDR_DEBUG_CTRL:      freeze_request            <= apb_pwdata[0];
         ADDR_DEBUG_ADDR:      debug_addr                <= apb_pwdata[13:0];
@@ -323,12 +342,14 @@
   // off. The write ends once it has let go again, so the next frame start
   // takes the new set. The core thresholds are part of that copy and reach
   // the binner with the frame token, so every frame uses one whole set.
-  assign commit_cancel = (op == OP_COMMIT) && !core_ready_seen
-                         && (commit_state == COMMIT_WAIT || commit_state == COMMIT_HOLD);
+  // A hold that presetn cut is cancelled by rst_n too
+  assign commit_cancel = !core_ready_seen && (commit_state == COMMIT_WAIT || commit_state == COMMIT_HOLD);
   assign commit_done   = (commit_state == COMMIT_RELEASE) && !smp_hold_seen;
+  assign commit_idle   = commit_state == COMMIT_IDLE;
 
-  always_ff @(posedge pclk or negedge apb_rst_n) begin
-    if (!apb_rst_n) begin
+  // The handshake and the committed set are reset at power-up only
+  always_ff @(posedge pclk or negedge apb_power_rst_n) begin
+    if (!apb_power_rst_n) begin
       commit_state   <= COMMIT_IDLE;
       hold_request   <= 1'b0;
       committed_smp  <= SMP_CFG_RESET;
@@ -336,7 +357,7 @@
     end else begin
       case (commit_state)
         COMMIT_IDLE: begin
-          if (op_start && setup_op == OP_COMMIT) begin
+          if (op == OP_COMMIT) begin
             commit_state <= COMMIT_WAIT;
           end
         end
@@ -370,7 +391,7 @@
 
   sync_bit u_smp_hold_sync (
     .clk   (pclk),
-    .rst_n (apb_rst_n),
+    .rst_n (apb_power_rst_n),
     .d     (smp_hold_ack),
     .q     (smp_hold_seen)
   );
@@ -614,7 +635,7 @@
 
   // A COMMIT takes only an acknowledge of its own hold, so the sample
   // domain holds its copy whenever the committed set loads.
-  assert property (@(posedge pclk) disable iff (apb_rst_n !== 1'b1)
+  assert property (@(posedge pclk) disable iff (apb_power_rst_n !== 1'b1)
     !(commit_state == COMMIT_HOLD && smp_hold_seen && !commit_cancel) || smp_hold_ack || !smp_rst_n);
 
 endmodule
diff -ru b/rtl/cabourg_et.sv e/rtl/cabourg_et.sv
--- b/rtl/cabourg_et.sv	2026-12-22 21:31:05.536285488 +0000
+++ e/rtl/cabourg_et.sv	2026-12-22 22:05:43.926035137 +0000
@@ -62,6 +62,7 @@
   logic smp_rst_n;
   logic apb_rst_n;
   logic apb_block_rst_n;
+  logic apb_power_rst_n;
   logic mode_low;
   logic clock_low;
   logic switching;
@@ -90,6 +91,7 @@
     .smp_rst_n       (smp_rst_n),
     .apb_rst_n       (apb_rst_n),
     .apb_block_rst_n (apb_block_rst_n),
+    .apb_power_rst_n (apb_power_rst_n),
     .clock_low       (clock_low),
     .switching       (switching),
     .switch_toggle   (switch_toggle)
@@ -296,6 +298,7 @@
     .pclk             (apb_clk),
     .apb_rst_n        (apb_rst_n),
     .apb_block_rst_n  (apb_block_rst_n),
+    .apb_power_rst_n  (apb_power_rst_n),
     .apb_psel         (apb_psel),
     .apb_penable      (apb_penable),
     .apb_pwrite       (apb_pwrite),
diff -ru b/rtl/clock_ctrl.sv e/rtl/clock_ctrl.sv
--- b/rtl/clock_ctrl.sv	2026-12-22 21:31:05.536422824 +0000
+++ e/rtl/clock_ctrl.sv	2026-12-22 22:05:43.926185812 +0000
@@ -25,6 +25,7 @@
   output logic smp_rst_n,
   output logic apb_rst_n,
   output logic apb_block_rst_n,
+  output logic apb_power_rst_n,
   output logic clock_low,
   output logic switching,
   output logic switch_toggle
@@ -167,4 +168,14 @@
     .rst_n_out (apb_block_rst_n)
   );
 
+  // Calibration sets and COMMIT handshake
+  // Only power-up resets them, so that presetn alone never changes what the
+  // sample domain copies and never cuts the hold handshake in half.
+  reset_sync u_apb_power_reset (
+    .clk       (apb_clk),
+    .rst_n_in  (power_rst_n),
+    .test_mode (test_mode),
+    .rst_n_out (apb_power_rst_n)
+  );
+
 endmodule
