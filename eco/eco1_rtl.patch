--- a/rtl/acetate_pim.sv
+++ b/rtl/acetate_pim.sv
@@ -125,9 +125,12 @@
     .q(host_core_ready)
   );
 
+  // STATUS.clk_lo_active reads 0 in test mode, where the core runs on
+  // scan_clk. test_mode is static in every mode, so masking ahead of the
+  // synchronizer adds no crossing and cannot glitch.
   pim_sync u_lo_active_sync (
     .clk(host_clk),
-    .d(lo_active),
+    .d(lo_active & ~test_mode),
     .q(host_lo_active)
   );
 
