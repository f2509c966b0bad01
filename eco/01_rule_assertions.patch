diff -u a/rtl/apb_regs.sv b/rtl/apb_regs.sv
--- a/rtl/apb_regs.sv	2026-12-22 21:31:05.530428144 +0000
+++ b/rtl/apb_regs.sv	2026-12-22 21:31:08.758713344 +0000
@@ -608,4 +608,13 @@
     endcase
   end
 
+  // --------------------------------------------------------------------------
+  // Assertions
+  // --------------------------------------------------------------------------
+
+  // A COMMIT takes only an acknowledge of its own hold, so the sample
+  // domain holds its copy whenever the committed set loads.
+  assert property (@(posedge pclk) disable iff (apb_rst_n !== 1'b1)
+    !(commit_state == COMMIT_HOLD && smp_hold_seen && !commit_cancel) || smp_hold_ack || !smp_rst_n);
+
 endmodule
diff -u a/rtl/config_shadow.sv b/rtl/config_shadow.sv
--- a/rtl/config_shadow.sv	2026-12-22 21:31:05.531278589 +0000
+++ b/rtl/config_shadow.sv	2026-12-22 21:31:05.775185329 +0000
@@ -43,4 +43,12 @@
     end
   end
 
+  // --------------------------------------------------------------------------
+  // Assertions
+  // --------------------------------------------------------------------------
+
+  // The committed set changes only while the copy is held
+  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+    hold_ack || $stable(committed));
+
 endmodule
