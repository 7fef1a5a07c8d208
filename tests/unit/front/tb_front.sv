// Unit bench for the front end: streams packets and compares each key with the reference model's.
module tb_front;

  parameter int    MAX_INNER_OFFSET = 128;
  parameter string CASE_DIR         = ".";
  parameter int    CASES            = 1500;
  parameter int    SEED             = 1;

  localparam int FRONT_LATENCY = 5;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic [511:0] s_tdata;
  logic [35:0]  s_tuser;
  logic         s_tvalid;
  logic         s_tlast;
  logic         s_tready;
  logic         accept_en;
  logic         slot_start;
  logic         cnt_packet;
  logic         cnt_misframed;
  logic         key_valid;
  logic [399:0] key;
  logic         key_err;
  logic         key_v4;
  logic [3:0]   key_tap;
  logic [31:0]  key_ts;

  pim_front #(.MAX_INNER_OFFSET(MAX_INNER_OFFSET)) dut (
    .clk           (clk),
    .rst           (rst),
    .test_en       (1'b0),
    .s_tdata       (s_tdata),
    .s_tuser       (s_tuser),
    .s_tvalid      (s_tvalid),
    .s_tlast       (s_tlast),
    .s_tready      (s_tready),
    .accept_en     (accept_en),
    .slot_start    (slot_start),
    .cnt_packet    (cnt_packet),
    .cnt_misframed (cnt_misframed),
    .key_valid     (key_valid),
    .key           (key),
    .key_err       (key_err),
    .key_v4        (key_v4),
    .key_tap       (key_tap),
    .key_ts        (key_ts)
  );

  always #500 clk = ~clk;

  // SLOT PHASE
  logic [1:0] phase;
  longint     cycle;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 2'd0;
    end else begin
      phase <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;
    end
    cycle <= rst ? 0 : cycle + 1;
  end

  assign slot_start = !rst && (phase == 2'd2);

  // CASES
  logic [1535:0] packet_mem [CASES];
  logic [407:0]  expect_mem [CASES];

  initial begin
    $readmemh({CASE_DIR, "/packets.hex"}, packet_mem);
    $readmemh({CASE_DIR, "/expect.hex"}, expect_mem);
  end

  // SCOREBOARD
  // The bench frames the stream on its own and works out the slot start that takes each
  // packet and the cycle at which its key must appear.
  int     expected_case [$];
  longint expected_cycle [$];
  int     passed = 0;
  int     failed = 0;
  int     packets_counted = 0;
  int     misframed_counted = 0;
  int     misframed_sent = 0;
  int     framed_sent = 0;

  task automatic fail(input string message);
    failed++;
    if (failed <= 20) begin
      $display("FAIL %s", message);
    end
  endtask

  bit     bench_discard;
  int     bench_beats;
  int     bench_first;
  bit     bench_held;
  int     bench_held_case;

  always @(posedge clk) begin
    if (rst || !accept_en) begin
      bench_discard = 1'b1;
      bench_beats   = 0;
      bench_held    = 1'b0;
    end
    if (rst) begin
      expected_case.delete();
      expected_cycle.delete();
    end else begin
      if (slot_start && bench_held) begin
        expected_case.push_back(bench_held_case);
        expected_cycle.push_back(cycle + longint'(FRONT_LATENCY) + 1);
        bench_held = 1'b0;
        framed_sent++;
      end
      if (s_tvalid && s_tready) begin
        if (bench_discard) begin
          bench_discard = !s_tlast;
        end else begin
          if (bench_beats == 0) begin
            bench_first = int'(s_tuser[31:0] / 7919);
          end
          if (s_tlast) begin
            if (bench_beats == 2) begin
              bench_held      = 1'b1;
              bench_held_case = bench_first;
            end
            bench_beats = 0;
          end else if (bench_beats < 3) begin
            bench_beats++;
          end
        end
      end
    end
    packets_counted   += int'(cnt_packet === 1'b1);
    misframed_counted += int'(cnt_misframed === 1'b1);
  end

  always @(posedge clk) begin
    if (!rst && key_valid) begin
      int          index;
      longint      due;
      logic [399:0] want_key;
      logic        want_err;
      logic        want_v4;
      if (expected_case.size() == 0) begin
        fail($sformatf("key at cycle %0d with no packet taken", cycle));
      end else begin
        index    = expected_case.pop_front();
        due      = expected_cycle.pop_front();
        want_key = expect_mem[index][399:0];
        want_err = expect_mem[index][401];
        want_v4  = expect_mem[index][400];
        if (cycle != due) begin
          fail($sformatf("case %0d: key at cycle %0d, due at %0d", index, cycle, due));
        end else if (key_err != want_err) begin
          fail($sformatf("case %0d: err %0b, model %0b", index, key_err, want_err));
        end else if (!want_err && ((key != want_key) || (key_v4 != want_v4))) begin
          fail($sformatf("case %0d: key %h v4 %0b, model %h v4 %0b", index, key, key_v4, want_key, want_v4));
        end else if ((key_tap != 4'(index)) || (key_ts != 32'(index * 7919))) begin
          fail($sformatf("case %0d: tap %0d ts %0d", index, key_tap, key_ts));
        end else begin
          passed++;
        end
      end
    end
  end

  // STREAM
  // Inputs change 1 ps after the clock edge, so the design samples them cleanly.
  task automatic next_edge();
    @(posedge clk);
    #1;
  endtask

  task automatic send_beat(input logic [511:0] data, input logic [35:0] user, input logic last);
    bit accepted;
    s_tdata  = data;
    s_tuser  = user;
    s_tlast  = last;
    s_tvalid = 1'b1;
    do begin
      @(posedge clk);
      accepted = s_tready;
      #1;
    end while (!accepted);
    s_tvalid = 1'b0;
  endtask

  task automatic idle(input int cycles);
    s_tvalid = 1'b0;
    repeat (cycles) next_edge();
  endtask

  task automatic send_packet(input int index, input int gap_chance);
    for (int b = 0; b < 3; b++) begin
      send_beat(packet_mem[index][512*b +: 512], {4'(index), 32'(index * 7919)}, b == 2);
      if (($urandom % 100) < gap_chance) begin
        idle($urandom % 3);
      end
    end
  endtask

  task automatic send_misframed();
    int beats;
    beats = 1 + ($urandom % 5);
    if (beats == 3) begin
      beats = 4;
    end
    for (int b = 0; b < beats; b++) begin
      send_beat({16{$urandom}}, 36'hF_FFFF_FFFF, b == beats - 1);
    end
    misframed_sent++;
  endtask

  // A core reset with packets in flight. It arrives either between the second and third beats
  // of a packet, or just after a complete packet, which the holding register then loses. The
  // beat offered during the reset is the first one after it, and must be dropped as the tail
  // of a cut packet.
  task automatic reset_with_tail(input logic [511:0] tail);
    rst       = 1'b1;
    accept_en = 1'b0;
    s_tdata   = tail;
    s_tlast   = 1'b1;
    s_tvalid  = 1'b1;
    repeat (4) next_edge();
    rst = 1'b0;
    repeat (3) next_edge();
    accept_en = 1'b1;
    send_beat(tail, 36'd0, 1'b1);
  endtask

  task automatic send_packet_across_reset(input int index, input bit whole);
    send_beat(packet_mem[index][511:0], {4'(index), 32'(index * 7919)}, 1'b0);
    send_beat(packet_mem[index][1023:512], {4'(index), 32'(index * 7919)}, 1'b0);
    if (whole) begin
      send_beat(packet_mem[index][1535:1024], {4'(index), 32'(index * 7919)}, 1'b1);
    end
    reset_with_tail(packet_mem[index][1535:1024]);
  endtask

  initial begin
    int dummy;
    dummy    = $urandom(SEED);
    s_tvalid = 1'b0;
    s_tlast  = 1'b0;
    s_tdata  = '0;
    s_tuser  = '0;
    accept_en = 1'b0;
    repeat (5) next_edge();
    rst = 1'b0;
    repeat (4) next_edge();
    accept_en = 1'b1;

    // Tail of a packet cut by the reset: dropped without a count.
    send_beat({16{32'hDEAD_BEEF}}, 36'd0, 1'b0);
    send_beat({16{32'hDEAD_BEEF}}, 36'd0, 1'b1);

    for (int index = 0; index < CASES; index++) begin
      if ((index % 97) == 13) begin
        send_misframed();
      end
      // Back-to-back runs at full rate, then stretches with gaps.
      if ((index == CASES / 3) || (index == 2 * CASES / 3)) begin
        send_packet_across_reset(index, index == CASES / 3);
      end else begin
        send_packet(index, ((index / 200) % 2 == 0) ? 0 : 30);
      end
    end
    idle(3 * FRONT_LATENCY + 6);

    if (expected_case.size() != 0) begin
      fail($sformatf("%0d keys missing", expected_case.size()));
    end
    if (packets_counted != framed_sent) begin
      fail($sformatf("packet count %0d, sent %0d", packets_counted, framed_sent));
    end
    if (misframed_counted != misframed_sent) begin
      fail($sformatf("misframed count %0d, sent %0d", misframed_counted, misframed_sent));
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(1000 * 64'(CASES) * 12 + 1000000);
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
