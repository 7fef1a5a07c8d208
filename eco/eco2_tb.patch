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
@@ -222,6 +222,8 @@
     bit nat;
     int base;
     bit received;
+    logic [127:0] received_record;
+    longint received_cycle;
   } pair_t;
 
   typedef struct {
@@ -488,6 +490,8 @@
       fail($sformatf("record of pair %0d taken %0d core edges after its packet", index,
                      core_cycle - packets[pairs[index].second].done_cycle));
     pairs[index].received = 1'b1;
+    pairs[index].received_record = value;
+    pairs[index].received_cycle = core_cycle;
     last_pair_received = index;
   endfunction
 
@@ -1017,6 +1021,8 @@
   localparam logic [31:0] NAT_POOL_MASK = 32'hFFFF_FF00;
   localparam int NAT_WAY = 2;
 
+  logic [15:0] nat_public_port = NAT_PUBLIC_PORT;   // public port of nat_entry()
+
   int flow_serial = 0;
   logic [31:0] next_ts = 32'h0010_0000;
   bit pair_traffic = 1'b0;
@@ -1043,7 +1049,7 @@
   endfunction
 
   function automatic logic [127:0] nat_entry();
-    return {1'b1, 23'd0, 8'd17, NAT_PUBLIC_PORT, NAT_PUBLIC, NAT_PRIVATE, NAT_PRIVATE_PORT};
+    return {1'b1, 23'd0, 8'd17, nat_public_port, NAT_PUBLIC, NAT_PRIVATE, NAT_PRIVATE_PORT};
   endfunction
 
   function automatic flow_t plain_flow(input int serial);
@@ -1476,6 +1482,7 @@
     int total;
     host_line_t entry;
     logic [31:0] data;
+    logic [31:0] expected;
     int result;
     total = post ? post_lines.size() : cfg_lines.size();
     for (int i = 0; i < total; i++) begin
@@ -1489,10 +1496,13 @@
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
@@ -2495,6 +2505,381 @@
                      nat_records));
   endtask
 
+  // TRANSLATION CLEAR RUN
+  // From the core edge that takes a clear of the translation table until a clear of it finishes,
+  // no packet is translated, also after a core reset that cuts the clear. Both copies of every
+  // pair are keyed on the entry, so every slot holds a packet that the entry translates. The
+  // entry sits in a set that the clear reaches in its last slots, so that it is still in the
+  // table for almost the whole clear. A clear refused or rejected by the core leaves translation
+  // on. +rate=lo runs the core on clk_lo.
+  localparam logic [15:0] NAT_LATE_PORT = 16'd41146;   // entry in set fc
+  localparam int PHASE_CYCLES = 400;                   // traffic of each phase, core cycles
+  localparam int CLEAR_SLACK_EDGES = 12;               // before the clear reaches the entry's set
+
+  // The request of a command rises at the end of the CMD write's data phase and crosses through
+  // the two-flop synchronizers of the command handshake (specification, Crossings), which follow
+  // within three core edges, and the core takes it at the next edge. Core edges from that write:
+  localparam int TAKE_FIRST = 3;
+  localparam int TAKE_LAST = 4;
+
+  // A packet whose first beat is taken after busy falls sees a host write. Its edge 0 comes at
+  // most 11 core edges after that beat.
+  localparam int WRITE_SLACK_EDGES = 12;
+
+  // With m_axis_tready high and one record in two slots, a record is taken one edge after
+  // m_axis_tvalid rises, 14 edges after the slot start that took its packet.
+  localparam int RECORD_SLOT_EDGES = 14;
+
+  typedef struct {
+    string name;
+    longint first;   // edges 0 of the packets judged, in core edges
+    longint last;
+    bit translated;
+  } nat_phase_t;
+
+  nat_phase_t nat_phases[$];
+  logic [31:0] nat_hits_seen = '0;
+  bit public_traffic = 1'b0;
+  int record_variant[logic [127:0]];
+  longint host_edge_cycle = 0;   // core edges counted at the last hclk edge
+
+  always @(posedge hclk) host_edge_cycle = core_cycle;
+
+  // PAIRS ON THE ENTRY
+  // Bit 1 of the variant is set when the first copy was translated, bit 0 when the second was.
+  // The second copy finds the first in the inner table in every case, and in the translated
+  // table as well when both or neither were translated, so each variant gives one record.
+  function automatic logic [127:0] public_record(input int first, input int second, input logic [31:0] d_private,
+                                                 input logic [31:0] d_public, input logic [9:0] reference,
+                                                 input int variant);
+    bit first_translated;
+    bit second_translated;
+    first_translated = variant[1];
+    second_translated = variant[0];
+    return make_record(packets[second].ts, packets[first].ts, second_translated ? d_private : d_public,
+                       first_translated ? reference : 10'd0, 4'd3, 4'd2, 1'b1,
+                       first_translated == second_translated, second_translated, 1'b0,
+                       second_translated ? reference : 10'd0);
+  endfunction
+
+  function automatic void add_public_pair();
+    flow_t original;
+    flow_t keyed;
+    logic [31:0] d_private;
+    logic [31:0] d_public;
+    logic [9:0] reference;
+    logic [127:0] value;
+    int a;
+    int b;
+    pair_t p;
+    beat_t first_beats[3];
+    beat_t second_beats[3];
+    do begin
+      flow_serial++;
+      original = plain_flow(flow_serial);
+      original.src = NAT_PRIVATE;
+      original.sport = NAT_PRIVATE_PORT;
+      keyed = original;
+      keyed.src = NAT_PUBLIC;
+      keyed.sport = nat_public_port;
+      d_private = key_digest(flow_key(original));
+      d_public = key_digest(flow_key(keyed));
+    end while (!digest_free(d_private) || !digest_free(d_public) || d_private[24:0] == d_public[24:0]);
+    digest_used[d_private[24:0]] = 1'b1;
+    digest_used[d_public[24:0]] = 1'b1;
+    a = add_packet(keyed, 4'd2, d_public, first_beats);
+    b = add_packet(keyed, 4'd3, d_public, second_beats);
+    send_copies(first_beats, second_beats, 0);
+    reference = {nat_set_index(NAT_PUBLIC, nat_public_port, 8'd17), 2'(NAT_WAY)};
+    p.first = a;
+    p.second = b;
+    p.record = public_record(a, b, d_private, d_public, reference, 3);
+    p.nat = 1'b1;
+    p.base = EXPECT_MUST;
+    p.received = 1'b0;
+    for (int variant = 0; variant < 4; variant++) begin
+      value = public_record(a, b, d_private, d_public, reference, variant);
+      pair_of_record[value] = pairs.size();
+      record_variant[value] = variant;
+    end
+    pairs.push_back(p);
+  endfunction
+
+  always @(posedge s_axis_aclk) begin
+    if (public_traffic && tx_queue.size() < 12) add_public_pair();
+  end
+
+  // SLOTS AND EDGE 0
+  function automatic int slot_phase(input int which);
+    int phase;
+    int seen;
+    phase = -1;
+    foreach (pairs[p]) begin
+      if (!pairs[p].received || packets[pairs[p].second].epoch != which) continue;
+      seen = int'((pairs[p].received_cycle - RECORD_SLOT_EDGES) % 3);
+      if (phase < 0) phase = seen;
+      else if (seen != phase) begin
+        fail($sformatf("natclear: records of epoch %0d at slot phases %0d and %0d", which, phase, seen));
+        return phase;
+      end
+    end
+    if (phase < 0) begin
+      fail($sformatf("natclear: no record in epoch %0d to give its slot phase", which));
+      phase = 0;
+    end
+    return phase;
+  endfunction
+
+  // A packet enters at the first slot start after the edge that takes its third beat, and its
+  // edge 0 is the sixth edge after that.
+  function automatic longint edge_zero(input int index, input int phase);
+    longint start;
+    start = packets[index].done_cycle + 1;
+    while (start % 3 != phase) start++;
+    return start + 6;
+  endfunction
+
+  // The CMD write ends at the second host edge from now, and two hclk cycles hold a whole number
+  // of core cycles at either rate. Host cycles are added until some packet has its edge 0 at
+  // the given core edge after that write.
+  task automatic align_command(input int offset, output int residue);
+    int edges;
+    residue = ((slot_phase(epoch) - offset) % 3 + 3) % 3;
+    edges = $rtoi(2.0 * period_h / core_period() + 0.5);
+    for (int n = 0; n < 6 && (host_edge_cycle + edges) % 3 != residue; n++) host_cycle();
+  endtask
+
+  function automatic void check_aligned(input longint issued, input int residue);
+    if (issued % 3 != residue)
+      fail($sformatf("natclear: CMD write ended at core edge %0d, not at slot phase %0d", issued, residue));
+  endfunction
+
+  // JUDGES
+  function automatic void add_nat_phase(input string name, input longint first, input longint last,
+                                        input bit translated);
+    nat_phase_t entry;
+    entry.name = name;
+    entry.first = first;
+    entry.last = last;
+    entry.translated = translated;
+    nat_phases.push_back(entry);
+  endfunction
+
+  function automatic void judge_nat_phases();
+    int phases[int];
+    int sent;
+    int translated;
+    int variant;
+    int index;
+    longint zero;
+    packet_t a;
+    packet_t b;
+    foreach (nat_phases[i]) begin
+      sent = 0;
+      translated = 0;
+      foreach (pairs[p]) begin
+        if (!pairs[p].nat || !pairs[p].received) continue;
+        a = packets[pairs[p].first];
+        b = packets[pairs[p].second];
+        if (!a.counted || !b.counted || a.epoch != b.epoch) continue;
+        if (!phases.exists(a.epoch)) phases[a.epoch] = slot_phase(a.epoch);
+        variant = record_variant[pairs[p].received_record];
+        for (int copy = 0; copy < 2; copy++) begin
+          index = copy == 0 ? pairs[p].first : pairs[p].second;
+          zero = edge_zero(index, phases[a.epoch]);
+          if (zero < nat_phases[i].first || zero > nat_phases[i].last) continue;
+          sent++;
+          if (variant[1 - copy]) translated++;
+        end
+      end
+      note($sformatf("natclear: %s: %0d packets, %0d translated", nat_phases[i].name, sent, translated));
+      if (sent == 0)
+        fail($sformatf("natclear: no packet judged %s", nat_phases[i].name));
+      else if (nat_phases[i].translated && translated != sent)
+        fail($sformatf("natclear: %0d of %0d packets translated %s, all expected", translated, sent,
+                       nat_phases[i].name));
+      else if (!nat_phases[i].translated && translated != 0)
+        fail($sformatf("natclear: %0d of %0d packets translated %s, none expected", translated, sent,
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
+    string rate;
+    int late_set;
+    int result;
+    int residue;
+    logic [31:0] status;
+    longint first;
+    longint issued;
+    longint written;
+    real cut;
+    real fall_time;
+    if (!$value$plusargs("rate=%s", rate)) rate = "hi";
+    if (rate == "lo") clk_sel = 1'b1;
+    else if (rate != "hi") fail({"natclear: unknown rate ", rate});
+    power_up();
+    if (clk_sel === 1'b1) begin
+      check_selected_clock("natclear at reduced rate");
+      host_cycle();
+    end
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
+    public_traffic = 1'b1;
+
+    // translation on
+    first = core_cycle;
+    nat_traffic(PHASE_CYCLES);
+    expect_nat_hits("before the clear", 1'b1);
+
+    // Clear under traffic with nat_en at 1, written so that a packet has its edge 0 one edge after
+    // the latest take.
+    align_command(TAKE_LAST + 1, residue);
+    command_start(command_word(OP_CLEAR, TABLE_TRANSLATION, 0, 0));
+    issued = host_edge_cycle;
+    check_aligned(issued, residue);
+    add_nat_phase("before the clear", first, issued + TAKE_FIRST, 1'b1);
+    add_nat_phase("with edge 0 one edge after the latest take", issued + TAKE_LAST + 1, issued + TAKE_LAST + 1,
+                  1'b0);
+    add_nat_phase("while the clear had not reached the entry's set", issued + TAKE_LAST + 1,
+                  issued + 3 * late_set - CLEAR_SLACK_EDGES, 1'b0);
+    // A host cycle later the snapshot is copied after the count of every packet translated
+    // before the take.
+    host_cycle();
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
+    written = host_edge_cycle;
+    nat_traffic(PHASE_CYCLES);
+    expect_nat_hits("after the clear, with the entry written again", 1'b1);
+
+    // A core reset that cuts a clear, written so that a packet has its edge 0 on the earliest
+    // take edge. The sets that it had not reached keep their entries, the entry's among them, and
+    // nothing is translated until a later clear finishes.
+    align_command(TAKE_FIRST, residue);
+    command_start(command_word(OP_CLEAR, TABLE_TRANSLATION, 0, 0));
+    issued = host_edge_cycle;
+    check_aligned(issued, residue);
+    add_nat_phase("after the clear, with the entry written again", written + WRITE_SLACK_EDGES, issued + TAKE_FIRST,
+                  1'b1);
+    add_nat_phase("with edge 0 on the earliest take edge", issued + TAKE_FIRST, issued + TAKE_FIRST, 1'b1);
+    cut = command_issued + 1.5 * late_set * core_period();
+    host_cycle();
+    base_nat_hits();
+    while ($realtime < cut) host_cycle();
+    expect_nat_hits("from the crossing of the clear until the core reset cut it", 1'b0);
+    reg_read(REG_CMD_STATUS, status);
+    if (status[0] !== 1'b1) fail("natclear: the clear was no longer busy when the core reset fell");
+    add_nat_phase("in the clear that a core reset cuts", issued + TAKE_LAST + 1, core_cycle, 1'b0);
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
+    first = core_cycle;
+    nat_traffic(PHASE_CYCLES);
+    expect_nat_hits("after the core reset in mid-clear", 1'b0);
+    translation_check(late_set, NAT_WAY, "entry after the core reset in mid-clear");
+
+    // a later clear that finishes, then the entry written again
+    nat_traffic(PHASE_CYCLES / 4);
+    clear_translation();
+    add_nat_phase("after the core reset in mid-clear", first, host_edge_cycle, 1'b0);
+    expect_nat_hits("until the result of the later clear", 1'b0);
+    translation_write(late_set, NAT_WAY, nat_entry());
+    first = host_edge_cycle + WRITE_SLACK_EDGES;
+    nat_traffic(PHASE_CYCLES);
+    add_nat_phase("after a later clear, with the entry written again", first, core_cycle, 1'b1);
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
+    first = core_cycle;
+    nat_traffic(PHASE_CYCLES);
+    add_nat_phase("after a refused clear", first, core_cycle, 1'b1);
+    expect_nat_hits("after a refused clear", 1'b1);
+
+    // clears rejected as bad, a digest table's and op 3
+    first = core_cycle;
+    command_start(command_word(OP_CLEAR, TABLE_INNER, 0, 0));
+    command_finish(1'b0, result);
+    if (result != RESULT_BAD) fail($sformatf("natclear: clear of a digest table gave result %0d", result));
+    nat_traffic(PHASE_CYCLES / 2);
+    command_start(command_word(3, TABLE_TRANSLATION, 0, 0));
+    command_finish(1'b0, result);
+    if (result != RESULT_BAD) fail($sformatf("natclear: command with op 3 gave result %0d", result));
+    nat_traffic(PHASE_CYCLES);
+    add_nat_phase("through and after the rejected clears", first, core_cycle, 1'b1);
+    expect_nat_hits("through and after the rejected clears", 1'b1);
+    translation_check(late_set, NAT_WAY, "entry after the refused and rejected clears");
+
+    public_traffic = 1'b0;
+    stop_pair_traffic();
+    judge_nat_phases();
+    judge_pairs("natclear");
+
+    // every packet of the last epoch is translated
+    check_epoch_counters("natclear", 1'b1, epoch_packets);
+  endtask
+
   // TEST MODE RUN
   // With test_mode high and scan_en low, scan_clk clocks the core and the host registers through
   // the two joins, so the block must work as in operation with scan_clk as both clocks, whatever
@@ -2587,6 +2972,7 @@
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
