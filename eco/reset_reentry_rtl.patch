--- a/rtl/top/dds_core_reset.sv
+++ b/rtl/top/dds_core_reset.sv
@@ -32,9 +32,11 @@
         drain_line <= {drain_line[126:0], release_sync};
     end
 
-    // asserted after 128 low cycles, released with the pin
+    // Asserted only once the pin and every drain stage read low, so that a
+    // reset that starts less than 128 cycles after the last one ended still
+    // drains in full. Released with the pin.
     always_ff @(posedge clock) begin
-        reset_n_stage1 <= release_sync || drain_line[127];
+        reset_n_stage1 <= release_sync || (|drain_line);
     end
 
     // ------------------------------------------------------------------------
