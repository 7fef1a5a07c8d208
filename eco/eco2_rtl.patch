--- a/rtl/pim_core.sv
+++ b/rtl/pim_core.sv
@@ -167,6 +167,10 @@
   logic [31:0] own_ts;
   logic [REF_BITS-1:0] own_ref;
 
+  // The core's copy of nat_en as the digest unit sees it: 0 while a clear
+  // of the translation table is running or open (see TRANSLATION INTERLOCK).
+  logic nat_allowed;
+
   pim_digest u_digest (
     .clk(clk),
     .rst(rst),
@@ -178,7 +182,7 @@
     .key_tap(key_tap),
     .key_ts(key_ts),
     .cfg_match_en(cfg_match_en),
-    .cfg_nat_en(cfg_nat_en),
+    .cfg_nat_en(nat_allowed),
     .cfg_sample_lo(cfg_sample_lo),
     .cfg_sample_hi(cfg_sample_hi),
     .cfg_pool_prefix(cfg_pool_prefix),
@@ -416,6 +420,30 @@
     end
   end
 
+  // TRANSLATION INTERLOCK
+  // From the edge at which a clear of the translation table is taken until a
+  // clear of it finishes, no packet is translated: the digest unit sees
+  // nat_en at 0, so that neither the translation read nor its hit is made.
+  // A clear is running when cmd_busy & cmd_op_q[1]. cmd_busy never rises
+  // for op 3 or for a clear of a digest table (both are cmd_bad), so on every
+  // reachable state this is a clear of the translation table, and it takes
+  // the fewest gates. clear_open has no reset: a clear cut short by rst
+  // leaves it set, because the sets not yet cleared still hold their
+  // entries and the core's nat_en has no reset, until a later clear
+  // finishes. Its value at power-up is covered by the rule that the host
+  // clears the table before it first sets nat_en.
+  logic clear_running;
+  logic clear_open;
+
+  assign clear_running = cmd_busy & cmd_op_q[1];
+  assign nat_allowed = cfg_nat_en & ~clear_running & ~clear_open;
+
+  always_ff @(posedge clk) begin
+    if (clear_running) begin
+      clear_open <= ~cmd_finish;
+    end
+  end
+
   always_comb begin
     case (cmd_table_q)
       TABLE_INNER: cmd_rdata = {64'd0, inner_rdata};
--- a/rtl/pim_regs.sv
+++ b/rtl/pim_regs.sv
@@ -45,7 +45,8 @@
   localparam logic [9:0] WORD_COUNTER0 = 10'h020;
   localparam int COUNTERS = 7;
 
-  localparam logic [31:0] ID_VALUE = 32'h5049_4D01;
+  // Revision 2: release 2.2 (ECO 2, the translation interlock); 1 before.
+  localparam logic [31:0] ID_VALUE = 32'h5049_4D02;
   localparam logic [1:0] RESULT_OK = 2'd0;
   localparam logic [1:0] RESULT_BAD = 2'd2;
   localparam logic [1:0] OP_READ = 2'd0;
