--- a/tb/acetate_pim_tb.sv
+++ b/tb/acetate_pim_tb.sv
@@ -1521,6 +1521,9 @@
     hreset_fresh = 1'b1;
     rst_n = 1'b1;
     wait_core_ready();
+    // STATUS.clk_lo_active shows the clock that runs the core: clk_lo when it is selected, and
+    // never in test mode, where scan_clk runs it.
+    wait_status(1, clk_sel & ~test_mode, 20, "clk_lo_active after power-up");
     checks_on = 1'b1;
     monitor_on = 1'b1;
   endtask
@@ -2496,15 +2499,28 @@
   // With test_mode high and scan_en low, scan_clk clocks the core and the host registers through
   // the two joins, so the block must work as in operation with scan_clk as both clocks, whatever
   // the functional clocks do. The host side is then driven from scan_clk edges.
+  // STATUS.clk_lo_active reads 0 in test mode, since the core then runs on scan_clk: after a
+  // power-up in which clk_lo never ran, and with clk_lo running and selected.
   task automatic run_testmode();
     scan_clock_on = 1'b1;
     functional_parked = 1'b1;
     test_mode = 1'b1;
     power_up();
     check_selected_clock_is(period_scan, "test mode with the functional clocks parked");
+    expect_lo_inactive("test mode after a power-up with clk_lo parked");
     run_case("encaps");
 
+    // Both resets with the functional clocks running bring the mux legs to a known state, so the
+    // clk_lo leg takes over from clk_hi, as it does in operation.
     functional_parked = 1'b0;
+    clk_sel = 1'b1;
+    #(10.0 * period_lo);
+    reset_both(26);
+    wait_core_ready();
+    #(200.0 * period_lo);
+    check_selected_clock_is(period_scan, "test mode with clk_lo running and clk_sel at 1");
+    expect_lo_inactive("test mode with clk_lo running and clk_sel at 1");
+    clk_sel = 1'b0;
     fork
       begin
         #(100.0 * period_lo);
@@ -2520,6 +2536,13 @@
     check_selected_clock_is(period_scan, "test mode after clk_sel changes");
   endtask
 
+  task automatic expect_lo_inactive(input string what);
+    logic [31:0] status;
+    host_cycle();
+    reg_read(REG_STATUS, status);
+    if (status[1] !== 1'b0) fail($sformatf("%s: STATUS.clk_lo_active reads %b, expected 0", what, status[1]));
+  endtask
+
   // SURVIVING MUTANTS
   // Two control mutants of the sign-off draw survive every run. Neither changes a behaviour that
   // the specification defines, so no check is written for them.
