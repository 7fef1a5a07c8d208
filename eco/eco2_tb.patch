--- a/tb/acetate_pim_tb.sv
+++ b/tb/acetate_pim_tb.sv
@@ -17,7 +17,7 @@
   localparam logic [11:0] REG_SNAPSHOT = 12'h040;
   localparam logic [11:0] REG_COUNTERS = 12'h080;
 
-  localparam logic [31:0] ID_VALUE = 32'h5049_4D01;
+  localparam logic [31:0] ID_VALUE = 32'h5049_4D02;   // revision 2, release 2.2
   localparam int COUNTERS = 7;
   localparam int CNT_PACKETS = 0;
   localparam int CNT_MISFRAMED = 1;
@@ -1017,6 +1017,8 @@
   localparam logic [31:0] NAT_POOL_MASK = 32'hFFFF_FF00;
   localparam int NAT_WAY = 2;
 
+  logic [15:0] nat_public_port = NAT_PUBLIC_PORT;   // translated copies and their entry
+
   int flow_serial = 0;
   logic [31:0] next_ts = 32'h0010_0000;
   bit pair_traffic = 1'b0;
@@ -1043,7 +1045,7 @@
   endfunction
 
   function automatic logic [127:0] nat_entry();
-    return {1'b1, 23'd0, 8'd17, NAT_PUBLIC_PORT, NAT_PUBLIC, NAT_PRIVATE, NAT_PRIVATE_PORT};
+    return {1'b1, 23'd0, 8'd17, nat_public_port, NAT_PUBLIC, NAT_PRIVATE, NAT_PRIVATE_PORT};
   endfunction
 
   function automatic flow_t plain_flow(input int serial);
@@ -1160,7 +1162,7 @@
       original.sport = NAT_PRIVATE_PORT;
       translated = original;
       translated.src = NAT_PUBLIC;
-      translated.sport = NAT_PUBLIC_PORT;
+      translated.sport = nat_public_port;
       d_original = key_digest(flow_key(original));
       d_translated = key_digest(flow_key(translated));
     end while (!digest_free(d_original) || !digest_free(d_translated) || d_original[24:0] == d_translated[24:0]);
@@ -1172,7 +1174,7 @@
     p.first = a;
     p.second = b;
     p.record = make_record(packets[b].ts, packets[a].ts, d_original, 10'd0, 4'd3, 4'd2, 1'b0, 1'b1, 1'b1, 1'b0,
-                           {nat_set_index(NAT_PUBLIC, NAT_PUBLIC_PORT, 8'd17), 2'(NAT_WAY)});
+                           {nat_set_index(NAT_PUBLIC, nat_public_port, 8'd17), 2'(NAT_WAY)});
     if (verbose) note($sformatf("nat pair %0d digests %08h %08h frames %0h %0h", pairs.size(), d_original, d_translated,
                                 flow_frame(original), flow_frame(translated)));
     p.nat = 1'b1;
@@ -1476,6 +1478,7 @@
     int total;
     host_line_t entry;
     logic [31:0] data;
+    logic [31:0] expected;
     int result;
     total = post ? post_lines.size() : cfg_lines.size();
     for (int i = 0; i < total; i++) begin
@@ -1489,10 +1492,13 @@
         if (result != RESULT_OK)
           fail($sformatf("%s line %0d: command %08h gave result %0d", what, i + 1, entry.data, result));
       end else begin
+        // The case files were generated for revision 1 and stay as they are, so a read of ID
+        // is compared with the bench's own value.
+        expected = entry.address == REG_ID ? ID_VALUE : entry.data;
         reg_read(entry.address, data);
-        if (data !== entry.data)
+        if (data !== expected)
           fail($sformatf("%s line %0d: %03h reads %08h, expected %08h", what, i + 1, entry.address, data,
-                         entry.data));
+                         expected));
       end
     end
   endtask
@@ -2495,6 +2501,237 @@
                      nat_records));
   endtask
 
+  // TRANSLATION CLEAR RUN
+  // From the core edge that takes a clear of the translation table until a clear of it finishes,
+  // no packet is translated, also after a core reset that cuts the clear. The entry sits in a set
+  // that the clear reaches in its last slots, so that it is still in the table for almost the
+  // whole clear. A clear refused or rejected by the core leaves translation on.
+  localparam logic [15:0] NAT_LATE_PORT = 16'd41146;   // entry in set fc
+  localparam int CLEAR_SLACK_EDGES = 12;               // either side of a command, core cycles
+  localparam int PHASE_CYCLES = 400;                   // traffic of each phase, core cycles
+
+  typedef struct {
+    string name;
+    real start;
+    real stop;
+    bit translated;
+  } nat_phase_t;
+
+  nat_phase_t nat_phases[$];
+  logic [31:0] nat_hits_seen = '0;
+
+  // Windows of the pair judge with counts of their own
+  function automatic void add_nat_phase(input string name, input real start, input real stop, input bit translated);
+    nat_phase_t entry;
+    entry.name = name;
+    entry.start = start;
+    entry.stop = stop;
+    entry.translated = translated;
+    nat_phases.push_back(entry);
+    add_window(start, stop, translated ? EXPECT_MUST : EXPECT_NONE);
+  endfunction
+
+  function automatic void judge_nat_phases();
+    int sent;
+    int matched;
+    packet_t a;
+    packet_t b;
+    foreach (nat_phases[i]) begin
+      sent = 0;
+      matched = 0;
+      foreach (pairs[p]) begin
+        if (!pairs[p].nat) continue;
+        a = packets[pairs[p].first];
+        b = packets[pairs[p].second];
+        if (!a.counted || !b.counted || a.epoch != b.epoch) continue;
+        if (a.done_time < nat_phases[i].start || b.done_time > nat_phases[i].stop) continue;
+        sent++;
+        if (pairs[p].received) matched++;
+      end
+      note($sformatf("natclear: %s: %0d translated pairs, %0d matched", nat_phases[i].name, sent, matched));
+      if (sent == 0)
+        fail($sformatf("natclear: no translated pair sent %s", nat_phases[i].name));
+      else if (nat_phases[i].translated && matched != sent)
+        fail($sformatf("natclear: %0d of %0d translated pairs matched %s, all expected", matched, sent,
+                       nat_phases[i].name));
+      else if (!nat_phases[i].translated && matched != 0)
+        fail($sformatf("natclear: %0d of %0d translated pairs matched %s, none expected", matched, sent,
+                       nat_phases[i].name));
+    end
+  endfunction
+
+  // NAT_HITS against the epoch's last snapshot
+  task automatic base_nat_hits();
+    read_counters();
+    nat_hits_seen = counter_values[CNT_NAT_HITS];
+  endtask
+
+  task automatic expect_nat_hits(input string what, input bit rise);
+    read_counters();
+    if (!rise && counter_values[CNT_NAT_HITS] !== nat_hits_seen)
+      fail($sformatf("natclear: NAT_HITS went from %0d to %0d %s, expected no change", nat_hits_seen,
+                     counter_values[CNT_NAT_HITS], what));
+    if (rise && counter_values[CNT_NAT_HITS] <= nat_hits_seen)
+      fail($sformatf("natclear: NAT_HITS stayed at %0d %s", counter_values[CNT_NAT_HITS], what));
+    nat_hits_seen = counter_values[CNT_NAT_HITS];
+  endtask
+
+  task automatic nat_traffic(input int cycles);
+    wait_core_cycles(cycles);
+    host_cycle();
+  endtask
+
+  task automatic run_natclear();
+    int late_set;
+    int result;
+    int hits;
+    logic [31:0] status;
+    real start;
+    real ready;
+    real cut;
+    real fall_time;
+    power_up();
+    clear_translation();
+    reg_write(REG_POOL_PREFIX, NAT_POOL);
+    reg_write(REG_POOL_MASK, NAT_POOL_MASK);
+    reg_write(REG_CONTROL, 32'h3);
+    wait_config_applied();
+    nat_public_port = NAT_LATE_PORT;
+    late_set = nat_set_index(NAT_PUBLIC, nat_public_port, 8'd17);
+    if (late_set < CLEAR_SLOTS - 8)
+      fail($sformatf("natclear: the entry is in set %02h, which the clear reaches early", late_set));
+    translation_write(late_set, NAT_WAY, nat_entry());
+    rx_mode = RX_PAIRS;
+    pair_kind = PAIR_NAT;
+    pair_traffic = 1'b1;
+
+    // translation on
+    start = $realtime;
+    nat_traffic(PHASE_CYCLES);
+    add_nat_phase("before the clear", start, $realtime, 1'b1);
+    expect_nat_hits("before the clear", 1'b1);
+
+    // Clear under traffic with nat_en at 1. The request rises at the end of the CMD write's data
+    // phase and the core takes it at its third edge after that, behind the two-flop synchronizer.
+    // A packet whose last beat is taken after the write makes its translation read seven core
+    // edges later or more, so after the clear was taken; those before may go either way.
+    command_start(command_word(OP_CLEAR, TABLE_TRANSLATION, 0, 0));
+    add_window(start, command_issued - CLEAR_SLACK_EDGES * core_period(), EXPECT_MUST);
+    add_window(command_issued - CLEAR_SLACK_EDGES * core_period(), command_issued, EXPECT_MAY);
+    start = command_issued;
+    add_nat_phase("while the clear had not reached the entry's set", start,
+                  command_issued + (3.0 * late_set - CLEAR_SLACK_EDGES) * core_period(), 1'b0);
+    // The snapshot is copied more than two hclk cycles after the clear was taken, later than
+    // the hit of any packet translated before it.
+    base_nat_hits();
+    command_finish(1'b1, result);
+    if (result != RESULT_OK) fail($sformatf("natclear: clear under traffic gave result %0d", result));
+    for (int s = 0; s < 256; s++)
+      for (int w = 0; w < 4; w++) shadow[s][w] = '0;
+    expect_nat_hits("from the crossing of the clear until its result", 1'b0);
+    translation_check(late_set, NAT_WAY, "entry after the clear");
+
+    // the entry again, after a clear that finished
+    translation_write(late_set, NAT_WAY, nat_entry());
+    add_window(start, command_issued - CLEAR_SLACK_EDGES * core_period(), EXPECT_NONE);
+    add_window(command_issued - CLEAR_SLACK_EDGES * core_period(),
+               command_answered + CLEAR_SLACK_EDGES * core_period(), EXPECT_MAY);
+    start = command_answered + CLEAR_SLACK_EDGES * core_period();
+    nat_traffic(PHASE_CYCLES);
+    add_nat_phase("after the clear, with the entry written again", start, $realtime, 1'b1);
+    expect_nat_hits("after the clear, with the entry written again", 1'b1);
+
+    // A core reset that cuts a clear. The sets that it had not reached keep their entries, the
+    // entry's among them, and nothing is translated until a later clear finishes.
+    command_start(command_word(OP_CLEAR, TABLE_TRANSLATION, 0, 0));
+    add_window(start, command_issued - CLEAR_SLACK_EDGES * core_period(), EXPECT_MUST);
+    add_window(command_issued - CLEAR_SLACK_EDGES * core_period(), command_issued, EXPECT_MAY);
+    start = command_issued;
+    cut = command_issued + 1.5 * late_set * core_period();
+    base_nat_hits();
+    while ($realtime < cut) host_cycle();
+    add_nat_phase("in the clear that a core reset cuts", start, $realtime, 1'b0);
+    expect_nat_hits("from the crossing of the clear until the core reset cut it", 1'b0);
+    reg_read(REG_CMD_STATUS, status);
+    if (status[0] !== 1'b1) fail("natclear: the clear was no longer busy when the core reset fell");
+    assert_core_reset();
+    fall_time = $realtime;
+    fork
+      release_at(fall_time + RESET_LO_CYCLES * period_lo);
+    join_none
+    host_cycle();
+    command_finish(1'b0, result);
+    if (result != RESULT_REFUSED)
+      fail($sformatf("natclear: clear cut by the core reset gave result %0d, expected %0d", result,
+                     RESULT_REFUSED));
+    for (int s = 0; s < 256; s++)
+      for (int w = 0; w < 4; w++) shadow_known[s][w] = s == late_set && w == NAT_WAY;
+    wait_core_ready();
+    nat_hits_seen = '0;
+    ready = $realtime;
+    nat_traffic(PHASE_CYCLES);
+    add_nat_phase("after the core reset in mid-clear", ready, $realtime, 1'b0);
+    expect_nat_hits("after the core reset in mid-clear", 1'b0);
+    translation_check(late_set, NAT_WAY, "entry after the core reset in mid-clear");
+
+    // a later clear that finishes, then the entry written again
+    nat_traffic(PHASE_CYCLES / 4);
+    clear_translation();
+    expect_nat_hits("until the result of the later clear", 1'b0);
+    translation_write(late_set, NAT_WAY, nat_entry());
+    add_window(start, command_issued - CLEAR_SLACK_EDGES * core_period(), EXPECT_NONE);
+    add_window(command_issued - CLEAR_SLACK_EDGES * core_period(),
+               command_answered + CLEAR_SLACK_EDGES * core_period(), EXPECT_MAY);
+    start = command_answered + CLEAR_SLACK_EDGES * core_period();
+    nat_traffic(PHASE_CYCLES);
+    add_nat_phase("after a later clear, with the entry written again", start, $realtime, 1'b1);
+    expect_nat_hits("after a later clear, with the entry written again", 1'b1);
+
+    // A clear refused during the digest-table clear that follows a core reset. The traffic is
+    // checked before any other command, because a read or write replaces the refused op in the
+    // core.
+    assert_core_reset();
+    release_at($realtime + RESET_LO_CYCLES * period_lo);
+    repeat (8) host_cycle();
+    table_command(command_word(OP_CLEAR, TABLE_TRANSLATION, 0, 0), result);
+    if (result != RESULT_REFUSED)
+      fail($sformatf("natclear: clear during the digest-table clear gave result %0d, expected %0d", result,
+                     RESULT_REFUSED));
+    reg_read(REG_STATUS, status);
+    if (status[0] !== 1'b0) fail("natclear: core_ready already set when the refused clear was answered");
+    wait_core_ready();
+    nat_hits_seen = '0;
+    ready = $realtime;
+    nat_traffic(PHASE_CYCLES);
+    add_nat_phase("after a refused clear", ready, $realtime, 1'b1);
+    expect_nat_hits("after a refused clear", 1'b1);
+
+    // clears rejected as bad, a digest table's and op 3
+    ready = $realtime;
+    command_start(command_word(OP_CLEAR, TABLE_INNER, 0, 0));
+    command_finish(1'b0, result);
+    if (result != RESULT_BAD) fail($sformatf("natclear: clear of a digest table gave result %0d", result));
+    nat_traffic(PHASE_CYCLES / 2);
+    command_start(command_word(3, TABLE_TRANSLATION, 0, 0));
+    command_finish(1'b0, result);
+    if (result != RESULT_BAD) fail($sformatf("natclear: command with op 3 gave result %0d", result));
+    nat_traffic(PHASE_CYCLES);
+    add_nat_phase("through and after the rejected clears", ready, $realtime, 1'b1);
+    expect_nat_hits("through and after the rejected clears", 1'b1);
+    translation_check(late_set, NAT_WAY, "entry after the refused and rejected clears");
+
+    stop_pair_traffic();
+    add_window(start, $realtime, EXPECT_MUST);
+    judge_nat_phases();
+    judge_pairs("natclear");
+
+    // every translated copy of the last epoch is a hit
+    hits = 0;
+    foreach (pairs[p])
+      if (pairs[p].nat && packets[pairs[p].second].counted && packets[pairs[p].second].epoch == epoch) hits++;
+    check_epoch_counters("natclear", 1'b1, hits);
+  endtask
+
   // TEST MODE RUN
   // With test_mode high and scan_en low, scan_clk clocks the core and the host registers through
   // the two joins, so the block must work as in operation with scan_clk as both clocks, whatever
@@ -2587,6 +2824,7 @@
       "reset": run_reset();
       "hreset": run_hreset();
       "contention": run_contention();
+      "natclear": run_natclear();
       "testmode": run_testmode();
       default: fail({"unknown test ", test});
     endcase
--- a/tests/unit/clocking/acetate_pim_host_tb.sv
+++ b/tests/unit/clocking/acetate_pim_host_tb.sv
@@ -30,6 +30,7 @@
   localparam logic [11:0] ADDR_DATA0 = 12'h030;
   localparam logic [11:0] ADDR_SNAPSHOT = 12'h040;
   localparam logic [11:0] ADDR_COUNTER0 = 12'h080;
+  localparam logic [31:0] ID_VALUE = 32'h5049_4D02;   // revision 2, release 2.2
 
   logic clk_hi = 1'b0;
   logic clk_lo = 1'b0;
@@ -326,7 +327,7 @@
     if (read_data !== 32'h1 || waits < 1) begin
       fail($sformatf("first access after power-up: 0x%08h, %0d wait states", read_data, waits));
     end
-    expect_reg(ADDR_ID, 32'h5049_4D01, "ID");
+    expect_reg(ADDR_ID, ID_VALUE, "ID");
     expect_reg(ADDR_SAMPLE_HI, 32'hFFFF_FFFF, "reset value");
     wait_status(2, 1'b0, "transfer after hresetn");
     expect_config(32'h0, 32'hFFFF_FFFF, 32'h0, 32'h0, 2'b01, "transfer during core reset");
@@ -340,7 +341,7 @@
 
     // Register map and bus responses.
     write_reg(ADDR_ID, 32'hFFFF_FFFF);
-    expect_reg(ADDR_ID, 32'h5049_4D01, "read-only ID");
+    expect_reg(ADDR_ID, ID_VALUE, "read-only ID");
     expect_reg(12'h0FC, 32'h0, "unmapped");
     expect_reg(12'h0A0, 32'h0, "past the counters");
     transfer(1'b0, ADDR_CONTROL, 32'd0, 3'd1);
--- a/tests/xprop/xprop_tb.sv
+++ b/tests/xprop/xprop_tb.sv
@@ -22,6 +22,7 @@
   localparam logic [11:0] REG_SNAPSHOT = 12'h040;
   localparam logic [11:0] REG_PACKETS = 12'h080;
   localparam logic [11:0] REG_RECORDS = 12'h094;
+  localparam logic [31:0] ID_VALUE = 32'h5049_4D02;   // revision 2, release 2.2
 
   // CLOCKS
   // Periods in ns: the first grade's, scaled by +period_ns (the clk_hi period,
@@ -376,7 +377,7 @@
     wait (host_checked && core_checked);
 
     // Register reads from reset values
-    expect_read(REG_ID, 32'h5049_4D01);
+    expect_read(REG_ID, ID_VALUE);
     expect_read(REG_CONTROL, 32'h0000_0001);
     expect_read(REG_CMD_STATUS, 32'h0000_0000);
     wait_status(0, READY_POLLS, "core_ready");
