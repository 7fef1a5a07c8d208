`timescale 1ns/1ps

// Self-checking top-level testbench of the packet identity matcher.
module acetate_pim_tb;

  // REGISTER MAP
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_SAMPLE_LO = 12'h010;
  localparam logic [11:0] REG_SAMPLE_HI = 12'h014;
  localparam logic [11:0] REG_POOL_PREFIX = 12'h018;
  localparam logic [11:0] REG_POOL_MASK = 12'h01C;
  localparam logic [11:0] REG_CMD = 12'h020;
  localparam logic [11:0] REG_CMD_STATUS = 12'h024;
  localparam logic [11:0] REG_DATA0 = 12'h030;
  localparam logic [11:0] REG_SNAPSHOT = 12'h040;
  localparam logic [11:0] REG_COUNTERS = 12'h080;

  localparam logic [31:0] ID_VALUE = 32'h5049_4D01;
  localparam int COUNTERS = 7;
  localparam int CNT_PACKETS = 0;
  localparam int CNT_MISFRAMED = 1;
  localparam int CNT_PARSE_ERRORS = 2;
  localparam int CNT_SAMPLED = 3;
  localparam int CNT_NAT_HITS = 4;
  localparam int CNT_RECORDS = 5;
  localparam int CNT_DROPPED = 6;

  localparam int OP_READ = 0;
  localparam int OP_WRITE = 1;
  localparam int OP_CLEAR = 2;
  localparam int TABLE_TRANSLATION = 0;
  localparam int TABLE_INNER = 1;
  localparam int TABLE_TRANSLATED = 2;
  localparam int RESULT_OK = 0;
  localparam int RESULT_REFUSED = 1;
  localparam int RESULT_BAD = 2;

  // SPECIFIED LIMITS AND BENCH CONSTANTS
  localparam int RESET_LO_CYCLES = 64;     // minimum rst_n length, clk_lo cycles
  localparam int HRESET_CYCLES = 16;       // minimum hresetn length, hclk cycles
  localparam int CONFIG_BOUND_HCLK = 32;   // core copy of the configuration agrees with the registers
  localparam int SNAPSHOT_HCLK = 16;       // snapshot copied, core clock running
  localparam int COMMAND_HCLK = 32;        // table read or write done, core clock running
  localparam int RECORD_FIRST = 15;        // third beat taken to record taken, empty FIFO, core edges
  localparam int RECORD_LAST = 17;
  localparam int RECORD_LATENCY = 64;      // third beat taken to record taken, with margin
  localparam real SWITCH_PAUSE_DOWN = 9.8; // longest core clock pause, settled switch to clk_lo, ns
  localparam real SWITCH_PAUSE_UP = 7.1;   // the same towards clk_hi
  localparam real PAUSE_ALLOWED = 40.0;    // longest pause with clk_sel reversed during a switch
  localparam int CLEAR_SLOTS = 256;
  localparam int FIRST_SLOT = 0;
  localparam int LAST_SLOT = 251;
  localparam int STREAM_CYCLES = 26;       // fall to the first write of a reset round, hclk cycles
  localparam int AHB_TIMEOUT = 64;
  localparam int COMMAND_POLLS = 400;

  // CLOCKS
  real period_hi = 1.0;
  real period_lo = 1.6;
  real period_h = 4.0;
  real period_scan = 10.0;
  real stream_skew = 0.1;
  real host_skew = 0.4;
  bit clocks_running = 1'b0;
  bit scan_clock_on = 1'b0;
  bit functional_parked = 1'b0;   // clk_hi, clk_lo and hclk held high

  logic clk_hi = 1'b0;
  logic clk_lo = 1'b0;
  logic hclk = 1'b0;
  logic scan_clk = 1'b0;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) period_hi = period;
    period_lo = 1.6 * period_hi;
    period_h = 4.0 * period_hi;
    period_scan = 10.0 * period_hi;
    stream_skew = 0.1 * period_hi;
    host_skew = 0.1 * period_h;
    clocks_running = 1'b1;
    fork
      forever #(period_hi / 2.0) clk_hi = functional_parked ? 1'b1 : ~clk_hi;
      begin
        #(0.137 * period_hi);
        forever #(period_lo / 2.0) clk_lo = functional_parked ? 1'b1 : ~clk_lo;
      end
      begin
        #(0.291 * period_hi);
        forever #(period_h / 2.0) hclk = functional_parked ? 1'b1 : ~hclk;
      end
      forever begin
        #(period_scan / 2.0);
        scan_clk = scan_clock_on ? ~scan_clk : 1'b0;
      end
    join_none
  end

  // DEVICE UNDER TEST
  logic clk_sel = 1'b0;
  logic rst_n = 1'b0;
  logic [511:0] s_axis_tdata = '0;
  logic [35:0] s_axis_tuser = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  wire s_axis_tready;
  wire s_axis_aclk;
  wire [127:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  logic m_axis_tready = 1'b0;
  wire m_axis_aclk;
  logic hresetn = 1'b0;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  wire hready;
  wire hreadyout;
  wire [31:0] hrdata;
  wire hresp;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  acetate_pim dut (
    .clk_hi(clk_hi),
    .clk_lo(clk_lo),
    .clk_sel(clk_sel),
    .rst_n(rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .s_axis_aclk(s_axis_aclk),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .m_axis_aclk(m_axis_aclk),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hrdata(hrdata),
    .hresp(hresp),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // The bus returns the slave's hreadyout only during its own data phase, as a single-slave
  // interconnect does, so every address phase outside it sees hready high.
  logic ahb_data_phase = 1'b0;
  assign hready = ahb_data_phase ? hreadyout : 1'b1;

  // REPORTING
  int errors = 0;
  bit verbose = 1'b0;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 60) $display("BENCH FAIL %0.3f ns: %s", $realtime, text);
  endfunction

  function automatic void note(input string text);
    $display("%0.3f ns: %s", $realtime, text);
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // PACKET BOOKKEEPING
  typedef struct {
    logic [511:0] data;
    logic [35:0] user;
    logic last;
    int idle;
    int packet;
    int beat;
  } beat_t;

  typedef struct {
    logic [3:0] tap;
    logic [31:0] ts;
    logic [31:0] digest;
    int epoch;
    bit counted;
    longint done_cycle;
    real done_time;
  } packet_t;

  localparam int EXPECT_NONE = 0;
  localparam int EXPECT_MAY = 1;
  localparam int EXPECT_MUST = 2;

  typedef struct {
    int first;
    int second;
    logic [127:0] record;
    bit nat;
    int base;
    bit received;
  } pair_t;

  typedef struct {
    real start;
    real stop;
    int mode;
  } window_t;

  packet_t packets[$];
  pair_t pairs[$];
  window_t windows[$];
  int pair_of_record[logic [127:0]];
  int packet_of_ts[logic [31:0]];
  bit digest_used[logic [24:0]];
  int last_pair_received = -1;

  // STREAM DRIVER
  // Beats change one skew after the forwarded clock edge, and the outputs are sampled at the
  // same point, so a transfer is decided from values that were stable across the edge.
  beat_t tx_queue[$];
  beat_t tx_beat;
  bit tx_loaded = 1'b0;
  bit tx_valid = 1'b0;
  int tx_idle = 0;
  bit tx_ready_seen = 1'b0;
  longint core_cycle = 0;
  bit checks_on = 1'b0;

  int epoch = 0;
  bit epoch_pending = 1'b1;
  bit reset_window = 1'b1;
  bit reset_late_reported = 1'b0;
  int edges_since_fall = 0;
  bit discarding = 1'b1;
  int group_beats = 0;
  int group_packet = -1;
  bit group_in_order = 1'b1;
  int epoch_packets = 0;
  int epoch_misframed = 0;
  int epoch_records = 0;
  longint epoch_end[int];
  longint epoch_start_cycle = 0;
  int reset_position[4] = '{0, 0, 0, 0};
  longint first_done_cycle = -1;
  longint last_done_cycle = -1;
  int done_total = 0;
  real ready_rise_time = 0.0;

  always @(posedge s_axis_aclk) begin
    core_cycle++;
    #(stream_skew);
    stream_step();
  end

  task automatic stream_step();
    bit ready;
    ready = (s_axis_tready === 1'b1);
    if (tx_valid && tx_ready_seen) begin
      beat_accepted(tx_beat);
      tx_valid = 1'b0;
      tx_loaded = 1'b0;
    end
    track_reset(ready);
    if (!tx_loaded && tx_queue.size() > 0) begin
      tx_beat = tx_queue.pop_front();
      tx_loaded = 1'b1;
      tx_idle = tx_beat.idle;
    end
    if (tx_loaded && !tx_valid) begin
      if (tx_idle > 0) tx_idle--;
      else tx_valid = 1'b1;
    end
    s_axis_tvalid = tx_valid;
    s_axis_tlast = tx_valid && tx_beat.last;
    s_axis_tuser = tx_valid ? tx_beat.user : '0;
    s_axis_tdata = tx_valid ? tx_beat.data : '0;
    tx_ready_seen = ready;
  endtask

  // Epochs run from one core reset to the next. The reset is taken to have acted at the first
  // cycle with s_axis_tready low after rst_n fell, and the ingress then discards through the
  // next tlast.
  function automatic void track_reset(input bit ready);
    if (epoch_pending) begin
      edges_since_fall++;
      if (!ready) begin
        if (!discarding) reset_position[group_beats > 3 ? 3 : group_beats]++;
        epoch++;
        epoch_start_cycle = core_cycle;
        epoch_pending = 1'b0;
        discarding = 1'b1;
        group_beats = 0;
        epoch_packets = 0;
        epoch_misframed = 0;
        epoch_records = 0;
      end else if (checks_on && edges_since_fall >= 4 && !reset_late_reported) begin
        fail("s_axis_tready still high four core edges after rst_n fell");
        reset_late_reported = 1'b1;
      end
    end
    if (ready && reset_window && !epoch_pending && rst_n === 1'b1) begin
      reset_window = 1'b0;
      ready_rise_time = $realtime;
    end
    if (!ready && !reset_window && checks_on) fail("s_axis_tready low without a core reset");
  endfunction

  function automatic void beat_accepted(input beat_t b);
    if (discarding) begin
      if (b.last) discarding = 1'b0;
      return;
    end
    if (group_beats == 0) begin
      group_packet = b.packet;
      group_in_order = 1'b1;
    end
    if (b.packet != group_packet || b.beat != group_beats) group_in_order = 1'b0;
    group_beats++;
    if (!b.last) return;
    if (group_beats == 3) begin
      epoch_packets++;
      done_total++;
      if (first_done_cycle < 0) first_done_cycle = core_cycle;
      last_done_cycle = core_cycle;
      if (group_packet >= 0 && group_in_order) begin
        packets[group_packet].counted = 1'b1;
        packets[group_packet].epoch = epoch;
        packets[group_packet].done_cycle = core_cycle;
        packets[group_packet].done_time = $realtime;
      end
    end else begin
      epoch_misframed++;
    end
    group_beats = 0;
  endfunction

  task automatic assert_core_reset();
    rst_n = 1'b0;
    epoch_end[epoch] = core_cycle;
    epoch_pending = 1'b1;
    reset_window = 1'b1;
    reset_late_reported = 1'b0;
    edges_since_fall = 0;
  endtask

  function automatic bit stream_idle();
    return tx_queue.size() == 0 && !tx_loaded;
  endfunction

  task automatic wait_core_cycles(input int count);
    repeat (count) @(posedge s_axis_aclk);
  endtask

  task automatic wait_stream_idle();
    while (!stream_idle()) @(posedge s_axis_aclk);
  endtask

  // RECORD RECEIVER
  localparam int RX_NONE = 0;
  localparam int RX_CASE = 1;
  localparam int RX_PAIRS = 2;
  localparam int TREADY_HIGH = 0;
  localparam int TREADY_RANDOM = 1;
  localparam int TREADY_HOLD = 2;
  localparam int TREADY_PATTERN = 3;

  int rx_mode = RX_NONE;
  int rx_tready_mode = TREADY_HIGH;
  bit rx_hold_done = 1'b0;
  string rx_pattern = "1";
  int rx_pattern_step = 0;
  logic [15:0] rx_lfsr = 16'hACE1;
  bit rx_valid_seen = 1'b0;
  bit rx_ready_seen = 1'b0;
  logic [127:0] rx_data_seen = '0;
  logic [127:0] expected_records[$];
  int expected_next = 0;
  int receptions[logic [127:0]];

  always @(posedge m_axis_aclk) begin
    #(stream_skew);
    receive_step();
  end

  task automatic receive_step();
    bit valid;
    bit ready;
    logic [127:0] data;
    valid = (m_axis_tvalid === 1'b1);
    data = m_axis_tdata;
    if (rx_valid_seen && rx_ready_seen) begin
      record_received(rx_data_seen);
    end else if (rx_valid_seen && checks_on && !reset_window && !epoch_pending) begin
      if (!valid || data !== rx_data_seen) fail("m_axis record withdrawn or changed before it was taken");
    end
    if (checks_on) begin
      if (m_axis_tvalid !== 1'b0 && m_axis_tvalid !== 1'b1) fail("m_axis_tvalid unknown");
      if (valid && m_axis_tlast !== 1'b1) fail("m_axis_tlast low with a record");
      if (valid && reset_window && !epoch_pending) fail("m_axis_tvalid high during core reset or clear");
    end
    ready = next_rx_ready();
    m_axis_tready = ready;
    rx_valid_seen = valid && checks_on;
    rx_data_seen = data;
    rx_ready_seen = ready;
  endtask

  function automatic bit next_rx_ready();
    if (rx_tready_mode == TREADY_RANDOM) begin
      rx_lfsr = {rx_lfsr[14:0], rx_lfsr[15] ^ rx_lfsr[13] ^ rx_lfsr[12] ^ rx_lfsr[10]};
      return rx_lfsr[1:0] != 2'b00;
    end
    if (rx_tready_mode == TREADY_HOLD) return rx_hold_done;
    if (rx_tready_mode == TREADY_PATTERN) begin
      rx_pattern_step = (rx_pattern_step + 1) % rx_pattern.len();
      return rx_pattern.getc(rx_pattern_step) == "1";
    end
    return 1'b1;
  endfunction

  // A record taken at the edge at which the reset showed belongs to the epoch before, whichever
  // of the two processes ran first.
  function automatic void record_received(input logic [127:0] value);
    if (core_cycle != epoch_start_cycle || epoch_pending) epoch_records++;
    if ($isunknown(value)) fail($sformatf("record with unknown bits %032h", value));
    if (rx_mode == RX_CASE) begin
      if (!$isunknown(value)) receptions[value]++;
      if (expected_next >= expected_records.size()) begin
        fail($sformatf("extra record %032h", value));
      end else begin
        if (value !== expected_records[expected_next])
          fail($sformatf("record %0d is %032h, expected %032h", expected_next, value,
                         expected_records[expected_next]));
        expected_next++;
      end
    end else if (rx_mode == RX_PAIRS) begin
      pair_record(value);
    end else begin
      fail($sformatf("record %032h where none is expected", value));
    end
  endfunction

  int pairs_duplicated = 0;

  // Invariants on generated traffic: a record names a known pair, comes once, comes after its
  // own packet was taken, and in the order in which the pairs completed.
  function automatic void pair_record(input logic [127:0] value);
    int index;
    if (!pair_of_record.exists(value)) begin
      fail($sformatf("record %032h matches no pair that was sent", value));
      return;
    end
    index = pair_of_record[value];
    if (pairs[index].received) begin
      fail($sformatf("record of pair %0d received twice", index));
      pairs_duplicated++;
    end
    if (!packets[pairs[index].second].counted)
      fail($sformatf("record of pair %0d before its packet was taken", index));
    if (index <= last_pair_received)
      fail($sformatf("record of pair %0d after that of pair %0d", index, last_pair_received));
    if (core_cycle - packets[pairs[index].second].done_cycle < RECORD_FIRST ||
        core_cycle - packets[pairs[index].second].done_cycle > RECORD_LAST)
      fail($sformatf("record of pair %0d taken %0d core edges after its packet", index,
                     core_cycle - packets[pairs[index].second].done_cycle));
    pairs[index].received = 1'b1;
    last_pair_received = index;
  endfunction

  // CLOCK PULSE MONITOR
  bit monitor_on = 1'b0;
  real s_rise = -1.0;
  real s_fall = -1.0;
  real m_rise = -1.0;
  real m_fall = -1.0;
  real min_pulse = 1.0e9;
  real max_low = 0.0;
  real event_low = 0.0;

  function automatic void check_pulse(input string what, input real width);
    if (width < min_pulse) min_pulse = width;
    if (width < 0.5 * period_hi - 0.0005) fail($sformatf("%s pulse of %0.3f ns", what, width));
  endfunction

  always @(posedge s_axis_aclk) begin
    if (monitor_on && s_fall >= 0.0) begin
      check_pulse("s_axis_aclk low", $realtime - s_fall);
      if ($realtime - s_fall > max_low) max_low = $realtime - s_fall;
      if ($realtime - s_fall > event_low) event_low = $realtime - s_fall;
    end
    if (monitor_on && test_mode === 1'b1 && s_rise >= 0.0 &&
        ($realtime - s_rise < period_scan - 0.002 || $realtime - s_rise > period_scan + 0.002))
      fail($sformatf("core clock period %0.3f ns in test mode", $realtime - s_rise));
    s_rise = $realtime;
  end

  always @(negedge s_axis_aclk) begin
    if (monitor_on && s_rise >= 0.0) check_pulse("s_axis_aclk high", $realtime - s_rise);
    s_fall = $realtime;
  end

  always @(posedge m_axis_aclk) begin
    if (monitor_on && m_fall >= 0.0) check_pulse("m_axis_aclk low", $realtime - m_fall);
    m_rise = $realtime;
  end

  always @(negedge m_axis_aclk) begin
    if (monitor_on && m_rise >= 0.0) check_pulse("m_axis_aclk high", $realtime - m_rise);
    m_fall = $realtime;
  end

  always @(s_axis_aclk or m_axis_aclk) begin
    if (monitor_on && ($isunknown(s_axis_aclk) || $isunknown(m_axis_aclk))) fail("forwarded clock unknown");
  end

  // SWITCH FIGURES
  // Every core clock rise is traced to the source clock that made it, and a change of source is
  // a completed switch. A switch takes in the last period of the old clock, the pause and the
  // first period of the new one.
  localparam int SOURCE_NONE = 0;
  localparam int SOURCE_HI = 1;
  localparam int SOURCE_LO = 2;
  localparam int TO_LO = 0;
  localparam int TO_HI = 1;

  real hi_rose = -1.0;
  real hi_fell = -1.0;
  real lo_rose = -1.0;
  real lo_fell = -1.0;
  bit figures_on = 1'b0;
  int switches_seen[2];
  real switch_high[2];                    // shortest high phase
  real switch_low[2];                     // shortest low phase
  real switch_pause_min[2];
  real switch_pause_max[2];

  always @(posedge clk_hi) hi_rose = $realtime;
  always @(negedge clk_hi) hi_fell = $realtime;
  always @(posedge clk_lo) lo_rose = $realtime;
  always @(negedge clk_lo) lo_fell = $realtime;

  // The source's own edge process may run before or after this one in the same time step, so a
  // source high now whose last logged fall is later than its last logged rise has just risen.
  function automatic int rise_source_now();
    bit hi_now;
    bit lo_now;
    hi_now = clk_hi === 1'b1 && (hi_rose == $realtime || hi_fell > hi_rose);
    lo_now = clk_lo === 1'b1 && (lo_rose == $realtime || lo_fell > lo_rose);
    if (hi_now && !lo_now) return SOURCE_HI;
    if (lo_now && !hi_now) return SOURCE_LO;
    return SOURCE_NONE;
  endfunction

  function automatic void start_switch_figures();
    for (int d = 0; d < 2; d++) begin
      switches_seen[d] = 0;
      switch_high[d] = 1.0e9;
      switch_low[d] = 1.0e9;
      switch_pause_min[d] = 1.0e9;
      switch_pause_max[d] = 0.0;
    end
    figures_on = 1'b1;
  endfunction

  function automatic void take_phase(input int direction, input bit high, input real width);
    if (width < 0.0) return;
    if (high && width < switch_high[direction]) switch_high[direction] = width;
    if (!high && width < switch_low[direction]) switch_low[direction] = width;
  endfunction

  function automatic void report_switch_figures(input string part, input int expected);
    string name;
    figures_on = 1'b0;
    for (int d = 0; d < 2; d++) begin
      name = d == TO_LO ? "hi->lo" : "lo->hi";
      if (switches_seen[d] == 0) begin
        $display("switchover: %s, %s: no switch seen", part, name);
      end else begin
        $display("switchover: %s, %s: %0d switches, shortest pulse %0.3f ns high, %0.3f ns low, pause %0.3f to %0.3f ns",
                 part, name, switches_seen[d], switch_high[d], switch_low[d], switch_pause_min[d],
                 switch_pause_max[d]);
      end
      if (switches_seen[d] < expected)
        fail($sformatf("switchover: %s, %s: %0d switches traced, at least %0d expected", part, name,
                       switches_seen[d], expected));
    end
  endfunction

  int core_source = SOURCE_NONE;
  real core_rose = -1.0;
  real core_fell = -1.0;
  real last_low = -1.0;
  real last_high = -1.0;
  real low_before_high = -1.0;
  int new_clock_phases = 0;               // phases of the new clock still to take in
  int new_clock_direction = TO_LO;

  always @(posedge s_axis_aclk) begin
    int source;
    int direction;
    real low;
    source = rise_source_now();
    low = core_fell >= 0.0 ? $realtime - core_fell : -1.0;
    if (source != SOURCE_NONE && core_source != SOURCE_NONE && source != core_source) begin
      direction = source == SOURCE_LO ? TO_LO : TO_HI;
      if (figures_on) begin
        switches_seen[direction]++;
        take_phase(direction, 1'b0, low_before_high);
        take_phase(direction, 1'b1, last_high);
        take_phase(direction, 1'b0, low);
        if (low < switch_pause_min[direction]) switch_pause_min[direction] = low;
        if (low > switch_pause_max[direction]) switch_pause_max[direction] = low;
      end
      new_clock_phases = 2;
      new_clock_direction = direction;
    end else if (new_clock_phases > 0) begin
      if (figures_on) take_phase(new_clock_direction, 1'b0, low);
      new_clock_phases--;
    end
    if (source != SOURCE_NONE) core_source = source;
    last_low = low;
    core_rose = $realtime;
  end

  always @(negedge s_axis_aclk) begin
    real high;
    high = core_rose >= 0.0 ? $realtime - core_rose : -1.0;
    if (new_clock_phases > 0) begin
      if (figures_on) take_phase(new_clock_direction, 1'b1, high);
      new_clock_phases--;
    end
    last_high = high;
    low_before_high = last_low;
    core_fell = $realtime;
  end

  // Every output leaves a register of its own clock domain, so it changes only while that
  // clock is high, at its rising edge.
  always @(s_axis_tready or m_axis_tvalid or m_axis_tlast or m_axis_tdata) begin
    if (monitor_on && s_axis_aclk !== 1'b1) fail("stream output changed away from a core clock edge");
  end

  always @(hreadyout or hrdata or hresp) begin
    if (monitor_on && (test_mode === 1'b1 ? scan_clk : hclk) !== 1'b1)
      fail("AHB output changed away from a host clock edge");
  end

  // AHB MASTER
  real last_hreset_end = 0.0;
  bit hreset_fresh = 1'b0;    // the next transfer is the first after hresetn rose and may wait

  // Non-pipelined transfers: every task starts and ends one skew after an edge of the host
  // clock, which is scan_clk in test mode.
  task automatic host_cycle();
    if (test_mode === 1'b1) @(posedge scan_clk);
    else @(posedge hclk);
    #(host_skew);
  endtask

  function automatic real host_period();
    return test_mode === 1'b1 ? period_scan : period_h;
  endfunction

  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            input logic [2:0] size, output logic [31:0] rdata, output bit error);
    int waited;
    bit ready;
    bit response;
    bit error_first;
    logic [31:0] data;
    waited = 0;
    error_first = 1'b0;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    hsize = size;
    host_cycle();
    ready = (hreadyout === 1'b1);
    response = (hresp === 1'b1);
    data = hrdata;
    ahb_data_phase = 1'b1;
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    haddr = '0;
    hsize = 3'd2;
    hwdata = write ? wdata : '0;
    while (!ready) begin
      if (response) error_first = 1'b1;
      if (waited == AHB_TIMEOUT) begin
        fail($sformatf("AHB access to %03h never completed", address));
        break;
      end
      waited++;
      host_cycle();
      ready = (hreadyout === 1'b1);
      response = (hresp === 1'b1);
      data = hrdata;
    end
    rdata = data;
    error = response;
    if (response && !error_first) fail($sformatf("ERROR response to %03h took a single cycle", address));
    if (waited > 0 && size == 3'd2 && !hreset_fresh &&
        (write || address < REG_COUNTERS || address >= REG_COUNTERS + 4 * COUNTERS))
      fail($sformatf("transfer to %03h (write %0d) took %0d wait states", address, write, waited));
    hreset_fresh = 1'b0;
    host_cycle();
    ahb_data_phase = 1'b0;
    hwdata = '0;
  endtask

  real last_config_write = 0.0;

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    ahb_access(1'b1, address, data, 3'd2, unused, error);
    if (error) fail($sformatf("ERROR response to a write of %03h", address));
    if (address == REG_CONTROL || address == REG_SAMPLE_LO || address == REG_SAMPLE_HI ||
        address == REG_POOL_PREFIX || address == REG_POOL_MASK)
      last_config_write = $realtime;
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    ahb_access(1'b0, address, '0, 3'd2, data, error);
    if (error) fail($sformatf("ERROR response to a read of %03h", address));
    if ($isunknown(data)) fail($sformatf("read of %03h returned unknown bits %08h", address, data));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) fail($sformatf("%s: %03h reads %08h, expected %08h", what, address, data, expected));
  endtask

  task automatic wait_status(input int bit_index, input logic value, input int limit, input string what);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      reg_read(REG_STATUS, status);
      if (verbose) note($sformatf("STATUS %08h", status));
      polls++;
    end while (status[bit_index] !== value && polls < limit);
    if (status[bit_index] !== value) fail($sformatf("STATUS[%0d] not %0d: %s", bit_index, value, what));
  endtask

  task automatic wait_core_ready();
    wait_status(0, 1'b1, 1000, "core_ready after reset");
    wait_config_applied();
  endtask

  // cfg_pending must fall within the stated number of hclk cycles of the last configuration
  // write or of hresetn rising. The margin covers the internal reset and one status read.
  task automatic wait_config_applied();
    logic [31:0] status;
    int polls;
    real since;
    real pending_seen;
    since = last_config_write > last_hreset_end ? last_config_write : last_hreset_end;
    pending_seen = since;
    polls = 0;
    do begin
      reg_read(REG_STATUS, status);
      if (status[2] !== 1'b0) pending_seen = $realtime;
      polls++;
    end while (status[2] !== 1'b0 && polls < 4 * CONFIG_BOUND_HCLK);
    if (status[2] !== 1'b0) fail("STATUS.cfg_pending never fell");
    else if (pending_seen - since > (CONFIG_BOUND_HCLK + 3) * host_period())
      fail($sformatf("configuration still pending %0.1f ns after the write or reset", pending_seen - since));
  endtask

  function automatic logic [31:0] command_word(input int op, input int table_code, input int set_index,
                                               input int way);
    return (op & 3) | ((table_code & 3) << 2) | ((set_index & 8'hFF) << 8) | ((way & 3) << 16);
  endfunction

  real command_issued = 0.0;
  real command_answered = 0.0;
  real command_limit = 0.0;
  bit switching = 1'b0;

  function automatic real core_period();
    if (test_mode === 1'b1) return period_scan;
    return clk_sel === 1'b1 || switching ? period_lo : period_hi;
  endfunction

  int switch_events = 0;
  int switch_mark = 0;

  // Stated bounds hold with the core clock running, and every clock switch since the mark adds
  // its pause. A reset in reduced rate moves the clock to clk_hi and back.
  function automatic real pause_allowance();
    return PAUSE_ALLOWED * (switch_events - switch_mark + ((clk_sel !== 1'b0 || !rst_n) ? 2 : 0));
  endfunction

  bit command_clear = 1'b0;

  task automatic command_start(input logic [31:0] word);
    switch_mark = switch_events;
    reg_write(REG_CMD, word);
    command_issued = $realtime;
    command_limit = COMMAND_HCLK * host_period();
    command_clear = word[1:0] == 2'(OP_CLEAR);
    if (command_clear) command_limit += 3.0 * CLEAR_SLOTS * core_period();
  endtask

  task automatic command_finish(input bit expect_busy, output int result);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      reg_read(REG_CMD_STATUS, status);
      if (polls == 0 && expect_busy && status[0] !== 1'b1) fail("CMD_STATUS.busy not set after a command write");
      polls++;
    end while (status[0] !== 1'b0 && polls < COMMAND_POLLS);
    if (status[0] !== 1'b0) fail("table command never finished");
    result = status[2:1];
    command_answered = $realtime;
    if (command_answered - command_issued > command_limit + 2.0 * host_period() + pause_allowance())
      fail($sformatf("table command took %0.1f ns", command_answered - command_issued));
    // one set per slot, so a clear takes 256 slots on the fastest clock at least
    if (command_clear && result == RESULT_OK &&
        command_answered - command_issued < 3.0 * CLEAR_SLOTS * (test_mode === 1'b1 ? period_scan : period_hi))
      fail($sformatf("translation clear took only %0.1f ns", command_answered - command_issued));
  endtask

  task automatic table_command(input logic [31:0] word, output int result);
    command_start(word);
    command_finish(1'b1, result);
  endtask

  task automatic table_command_ok(input logic [31:0] word, input string what);
    int result;
    table_command(word, result);
    if (result != RESULT_OK) fail($sformatf("%s: command %08h gave result %0d", what, word, result));
  endtask

  logic [31:0] counter_values[COUNTERS];

  // Counter reads wait for the copy, so they follow the SNAPSHOT write at once. Other reads
  // must not wait, and the words beside the counters read 0.
  task automatic read_counters();
    real start;
    switch_mark = switch_events;
    reg_write(REG_SNAPSHOT, 32'd1);
    start = $realtime;
    reg_expect(REG_ID, ID_VALUE, "read while a snapshot is pending");
    for (int i = 0; i < COUNTERS; i++) reg_read(REG_COUNTERS + 12'(4 * i), counter_values[i]);
    if ($realtime - start > (SNAPSHOT_HCLK + 2 * COUNTERS + 4) * host_period() + pause_allowance())
      fail($sformatf("snapshot and counter reads took %0.1f ns", $realtime - start));
    reg_expect(REG_COUNTERS - 12'h4, 32'h0, "unmapped word below the counters");
    reg_expect(REG_COUNTERS + 12'(4 * COUNTERS), 32'h0, "unmapped word above the counters");
  endtask

  function automatic void expect_counter(input int index, input longint expected, input string what);
    if (counter_values[index] !== 32'(expected))
      fail($sformatf("%s: counter %03h is %0d, expected %0d", what, REG_COUNTERS + 4 * index,
                     counter_values[index], expected));
  endfunction

  // TRANSLATION TABLE SHADOW
  logic [127:0] shadow[256][4];
  bit shadow_known[256][4];

  task automatic write_data(input logic [127:0] value);
    for (int i = 0; i < 4; i++) reg_write(REG_DATA0 + 12'(4 * i), value[32 * i +: 32]);
  endtask

  task automatic read_data(output logic [127:0] value);
    for (int i = 0; i < 4; i++) reg_read(REG_DATA0 + 12'(4 * i), value[32 * i +: 32]);
  endtask

  task automatic clear_translation();
    table_command_ok(command_word(OP_CLEAR, TABLE_TRANSLATION, 0, 0), "translation clear");
    for (int s = 0; s < 256; s++)
      for (int w = 0; w < 4; w++) begin
        shadow[s][w] = '0;
        shadow_known[s][w] = 1'b1;
      end
  endtask

  task automatic translation_write(input int set_index, input int way, input logic [127:0] value);
    write_data(value);
    table_command_ok(command_word(OP_WRITE, TABLE_TRANSLATION, set_index, way), "translation write");
    shadow[set_index][way] = value;
    shadow_known[set_index][way] = 1'b1;
  endtask

  task automatic translation_check(input int set_index, input int way, input string what);
    logic [127:0] value;
    table_command_ok(command_word(OP_READ, TABLE_TRANSLATION, set_index, way), what);
    read_data(value);
    if (shadow_known[set_index][way] && value !== shadow[set_index][way])
      fail($sformatf("%s: translation set %02h way %0d holds %032h, expected %032h", what, set_index, way,
                     value, shadow[set_index][way]));
  endtask

  // KEY AND DIGEST OF GENERATED PACKETS
  // Generated traffic is Ethernet, IPv4 without options and UDP with at least eight payload
  // bytes, so the inner header sits at byte 14 and every key field is at a fixed place.
  typedef struct {
    logic [31:0] src;
    logic [31:0] dst;
    logic [15:0] sport;
    logic [15:0] dport;
    logic [15:0] ident;
    logic [63:0] head;
    int payload_bytes;
  } flow_t;

  function automatic logic [31:0] key_digest(input logic [399:0] key);
    logic [31:0] crc;
    crc = '0;
    for (int k = 0; k < 50; k++) begin
      crc = crc ^ {24'd0, key[399 - 8 * k -: 8]};
      for (int b = 0; b < 8; b++) crc = crc[0] ? (crc >> 1) ^ 32'h82F6_3B78 : crc >> 1;
    end
    return crc;
  endfunction

  function automatic logic [399:0] flow_key(input flow_t f);
    logic [7:0] k[50];
    logic [15:0] length;
    logic [399:0] key;
    foreach (k[i]) k[i] = 8'h00;
    k[10] = 8'hFF;
    k[11] = 8'hFF;
    for (int i = 0; i < 4; i++) k[12 + i] = f.src[31 - 8 * i -: 8];
    k[26] = 8'hFF;
    k[27] = 8'hFF;
    for (int i = 0; i < 4; i++) k[28 + i] = f.dst[31 - 8 * i -: 8];
    {k[32], k[33]} = f.sport;
    {k[34], k[35]} = f.dport;
    k[36] = 8'd17;
    {k[38], k[39]} = f.ident;
    length = 16'(8 + f.payload_bytes);
    {k[40], k[41]} = length;
    for (int i = 0; i < 8; i++) k[42 + i] = f.head[63 - 8 * i -: 8];
    foreach (k[i]) key[399 - 8 * i -: 8] = k[i];
    return key;
  endfunction

  function automatic logic [1535:0] flow_frame(input flow_t f);
    logic [7:0] b[192];
    logic [1535:0] frame;
    logic [15:0] total;
    logic [31:0] sum;
    foreach (b[i]) b[i] = 8'h00;
    {b[0], b[1], b[2], b[3], b[4], b[5]} = 48'h0200_0000_0A01;
    {b[6], b[7], b[8], b[9], b[10], b[11]} = 48'h0200_0000_0B02;
    {b[12], b[13]} = 16'h0800;
    total = 16'(28 + f.payload_bytes);
    b[14] = 8'h45;
    {b[16], b[17]} = total;
    {b[18], b[19]} = f.ident;
    b[22] = 8'd64;
    b[23] = 8'd17;
    for (int i = 0; i < 4; i++) b[26 + i] = f.src[31 - 8 * i -: 8];
    for (int i = 0; i < 4; i++) b[30 + i] = f.dst[31 - 8 * i -: 8];
    sum = '0;
    for (int i = 14; i < 34; i += 2) sum += {16'd0, b[i], b[i + 1]};
    sum = {16'd0, sum[15:0]} + {16'd0, sum[31:16]};
    sum = {16'd0, sum[15:0]} + {16'd0, sum[31:16]};
    {b[24], b[25]} = ~sum[15:0];
    {b[34], b[35]} = f.sport;
    {b[36], b[37]} = f.dport;
    {b[38], b[39]} = 16'(8 + f.payload_bytes);
    for (int i = 0; i < f.payload_bytes && 42 + i < 192; i++)
      b[42 + i] = i < 8 ? f.head[63 - 8 * i -: 8] : 8'(i * 37 + f.ident);
    foreach (b[i]) frame[8 * i +: 8] = b[i];
    return frame;
  endfunction

  function automatic logic [127:0] make_record(input logic [31:0] own_ts, input logic [31:0] partner_ts,
                                               input logic [31:0] d_back, input logic [9:0] partner_ref,
                                               input logic [3:0] own_tap, input logic [3:0] partner_tap,
                                               input bit inner_hit, input bit translated_hit,
                                               input bit own_translation_hit, input bit second,
                                               input logic [9:0] own_ref);
    return {own_ts, partner_ts, d_back, partner_ref, own_tap, partner_tap, inner_hit, translated_hit,
            own_translation_hit, second, own_ref};
  endfunction

  // TRAFFIC GENERATOR
  localparam logic [31:0] NAT_PUBLIC = 32'hCB00_714D;    // 203.0.113.77
  localparam logic [15:0] NAT_PUBLIC_PORT = 16'd41000;
  localparam logic [31:0] NAT_PRIVATE = 32'h0A01_0203;   // 10.1.2.3
  localparam logic [15:0] NAT_PRIVATE_PORT = 16'd2345;
  localparam logic [31:0] NAT_POOL = 32'hCB00_7100;      // 203.0.113.0/24
  localparam logic [31:0] NAT_POOL_MASK = 32'hFFFF_FF00;
  localparam int NAT_WAY = 2;

  int flow_serial = 0;
  logic [31:0] next_ts = 32'h0010_0000;
  bit pair_traffic = 1'b0;
  int pair_kind = 0;
  int pair_set = -1;
  int pair_lag = 5;
  logic [7:0] recent_sets[$];
  beat_t second_copies[$];

  // The first copy goes out at once, the second after pair_lag further pairs, so that some
  // pairs straddle a reset with both copies taken.
  function automatic void send_copies(input beat_t first[3], input beat_t second[3], input int lag);
    foreach (first[n]) tx_queue.push_back(first[n]);
    foreach (second[n]) second_copies.push_back(second[n]);
    while (second_copies.size() > 3 * lag) tx_queue.push_back(second_copies.pop_front());
  endfunction

  localparam int PAIR_PLAIN = 0;
  localparam int PAIR_NAT = 1;

  function automatic logic [7:0] nat_set_index(input logic [31:0] address, input logic [15:0] port,
                                               input logic [7:0] protocol);
    return address[31:24] ^ address[23:16] ^ address[15:8] ^ address[7:0] ^ port[15:8] ^ port[7:0] ^ protocol;
  endfunction

  function automatic logic [127:0] nat_entry();
    return {1'b1, 23'd0, 8'd17, NAT_PUBLIC_PORT, NAT_PUBLIC, NAT_PRIVATE, NAT_PRIVATE_PORT};
  endfunction

  function automatic flow_t plain_flow(input int serial);
    flow_t f;
    f.src = {8'd10, 8'd0, 8'(serial >> 8), 8'(serial)};
    f.dst = {8'd198, 8'd51, 8'd100, 8'(1 + serial % 200)};
    f.sport = 16'(1024 + serial * 7);
    f.dport = 16'(5000 + serial % 97);
    f.ident = 16'(serial * 13);
    f.head = {32'(serial), ~32'(serial * 3)};
    f.payload_bytes = 8 + serial % 40;
    return f;
  endfunction

  function automatic logic [31:0] take_ts();
    logic [31:0] ts;
    ts = next_ts;
    next_ts = next_ts + 32'd3 + 32'(flow_serial % 4);
    return ts;
  endfunction

  function automatic int add_packet(input flow_t f, input logic [3:0] tap, input logic [31:0] digest,
                                    output beat_t beats[3]);
    packet_t info;
    beat_t b;
    logic [1535:0] frame;
    int index;
    frame = flow_frame(f);
    info.tap = tap;
    info.ts = take_ts();
    info.digest = digest;
    info.epoch = -1;
    info.counted = 1'b0;
    info.done_cycle = 0;
    info.done_time = 0.0;
    index = packets.size();
    packets.push_back(info);
    packet_of_ts[info.ts] = index;
    for (int n = 0; n < 3; n++) begin
      b.data = frame[512 * n +: 512];
      b.user = n == 0 ? {tap, info.ts} : {4'(n), 32'(index)};
      b.last = n == 2;
      b.idle = 0;
      b.packet = index;
      b.beat = n;
      beats[n] = b;
    end
    return index;
  endfunction

  function automatic bit digest_free(input logic [31:0] digest);
    return !digest_used.exists(digest[24:0]);
  endfunction

  // A set index seen in the lag window is refused, so no other packet is inserted into the
  // set of a pair between its two copies and the first copy is never evicted.
  function automatic bit set_recent(input logic [7:0] set_index);
    foreach (recent_sets[i]) if (recent_sets[i] == set_index) return 1'b1;
    return 1'b0;
  endfunction

  function automatic void add_plain_pair();
    flow_t f;
    logic [31:0] digest;
    logic [3:0] tap_a;
    logic [3:0] tap_b;
    int a;
    int b;
    pair_t p;
    beat_t first_beats[3];
    beat_t second_beats[3];
    do begin
      flow_serial++;
      f = plain_flow(flow_serial);
      digest = key_digest(flow_key(f));
    end while (!digest_free(digest) || (pair_set >= 0 && digest[7:0] != 8'(pair_set)) ||
               (pair_set < 0 && set_recent(digest[7:0])));
    digest_used[digest[24:0]] = 1'b1;
    recent_sets.push_back(digest[7:0]);
    if (recent_sets.size() > 2 * pair_lag + 2) void'(recent_sets.pop_front());
    tap_a = 4'(flow_serial);
    tap_b = tap_a + 4'(1 + (flow_serial / 16) % 15);
    a = add_packet(f, tap_a, digest, first_beats);
    b = add_packet(f, tap_b, digest, second_beats);
    send_copies(first_beats, second_beats, pair_set >= 0 ? 0 : pair_lag);
    p.first = a;
    p.second = b;
    p.record = make_record(packets[b].ts, packets[a].ts, digest, 10'd0, tap_b, tap_a, 1'b1, 1'b1, 1'b0, 1'b0,
                           10'd0);
    if (verbose) note($sformatf("pair %0d digest %08h frame %0h", pairs.size(), digest, flow_frame(f)));
    p.nat = 1'b0;
    p.base = EXPECT_MUST;
    p.received = 1'b0;
    pair_of_record[p.record] = pairs.size();
    pairs.push_back(p);
  endfunction

  // The pre-translation copy comes first at tap 2 and is never looked up. The translated copy
  // at tap 3 finds the pre-translation copy in the translated table once the entry is valid.
  function automatic void add_nat_pair();
    flow_t original;
    flow_t translated;
    logic [31:0] d_original;
    logic [31:0] d_translated;
    int a;
    int b;
    pair_t p;
    beat_t first_beats[3];
    beat_t second_beats[3];
    do begin
      flow_serial++;
      original = plain_flow(flow_serial);
      original.src = NAT_PRIVATE;
      original.sport = NAT_PRIVATE_PORT;
      translated = original;
      translated.src = NAT_PUBLIC;
      translated.sport = NAT_PUBLIC_PORT;
      d_original = key_digest(flow_key(original));
      d_translated = key_digest(flow_key(translated));
    end while (!digest_free(d_original) || !digest_free(d_translated) || d_original[24:0] == d_translated[24:0]);
    digest_used[d_original[24:0]] = 1'b1;
    digest_used[d_translated[24:0]] = 1'b1;
    a = add_packet(original, 4'd2, d_original, first_beats);
    b = add_packet(translated, 4'd3, d_translated, second_beats);
    send_copies(first_beats, second_beats, 0);
    p.first = a;
    p.second = b;
    p.record = make_record(packets[b].ts, packets[a].ts, d_original, 10'd0, 4'd3, 4'd2, 1'b0, 1'b1, 1'b1, 1'b0,
                           {nat_set_index(NAT_PUBLIC, NAT_PUBLIC_PORT, 8'd17), 2'(NAT_WAY)});
    if (verbose) note($sformatf("nat pair %0d digests %08h %08h frames %0h %0h", pairs.size(), d_original, d_translated,
                                flow_frame(original), flow_frame(translated)));
    p.nat = 1'b1;
    p.base = EXPECT_NONE;
    p.received = 1'b0;
    pair_of_record[p.record] = pairs.size();
    pairs.push_back(p);
  endfunction

  always @(posedge s_axis_aclk) begin
    if (pair_traffic && tx_queue.size() < 12) begin
      if (pair_kind == PAIR_NAT) add_nat_pair();
      else add_plain_pair();
    end
  end

  function automatic int pair_expectation(input int index);
    int mode;
    real time_a;
    real time_b;
    bit either;
    bit both;
    mode = pairs[index].base;
    time_a = packets[pairs[index].first].done_time;
    time_b = packets[pairs[index].second].done_time;
    foreach (windows[w]) begin
      both = time_a >= windows[w].start && time_a <= windows[w].stop && time_b >= windows[w].start &&
             time_b <= windows[w].stop;
      if (both && windows[w].mode != EXPECT_MAY) mode = windows[w].mode;
    end
    foreach (windows[w]) begin
      either = (time_a >= windows[w].start && time_a <= windows[w].stop) ||
               (time_b >= windows[w].start && time_b <= windows[w].stop);
      if (either && windows[w].mode == EXPECT_MAY) mode = EXPECT_MAY;
    end
    return mode;
  endfunction

  function automatic void add_window(input real start, input real stop, input int mode);
    window_t w;
    w.start = start;
    w.stop = stop;
    w.mode = mode;
    windows.push_back(w);
  endfunction

  int pairs_required = 0;
  int pairs_received = 0;
  int pairs_lost = 0;
  int pairs_unwanted = 0;

  // A pair must give its record when both copies were taken in one epoch, early enough before
  // the epoch ended, and no window excuses it. It must give none when the copies fall in
  // different epochs, when either copy was discarded or lost, or when a window forbids it.
  function automatic void judge_pairs(input string what);
    int must;
    int may;
    int received;
    int mode;
    bit together;
    longint end_cycle;
    packet_t a;
    packet_t b;
    must = 0;
    may = 0;
    received = 0;
    pairs_lost = 0;
    pairs_unwanted = 0;
    foreach (pairs[p]) begin
      a = packets[pairs[p].first];
      b = packets[pairs[p].second];
      together = a.counted && b.counted && a.epoch == b.epoch;
      mode = pair_expectation(p);
      if (pairs[p].received) received++;
      if (!together || mode == EXPECT_NONE) begin
        if (pairs[p].received) begin
          fail($sformatf("%s: record of pair %0d, which should give none (epochs %0d/%0d, taken %0d/%0d)", what, p,
                         a.epoch, b.epoch, a.counted, b.counted));
          pairs_unwanted++;
        end
      end else if (mode == EXPECT_MUST) begin
        end_cycle = epoch_end.exists(a.epoch) ? epoch_end[a.epoch] : 64'h7FFF_FFFF_FFFF_FFFF;
        if (b.done_cycle + RECORD_LATENCY <= end_cycle) begin
          must++;
          if (!pairs[p].received) begin
            fail($sformatf("%s: no record for pair %0d (packets taken at %0.3f and %0.3f ns)", what, p,
                           a.done_time, b.done_time));
            pairs_lost++;
          end
        end else begin
          may++;
        end
      end else begin
        may++;
      end
    end
    note($sformatf("%s: %0d pairs, %0d records, %0d required, %0d optional", what, pairs.size(), received, must,
                   may));
    pairs_required = must;
    pairs_received = received;
  endfunction

  task automatic stop_pair_traffic();
    pair_traffic = 1'b0;
    second_copies.delete();
    wait_stream_idle();
    wait_core_cycles(2 * RECORD_LATENCY);
    host_cycle();
  endtask

  // End-of-run counters of the last epoch under generated traffic. Every packet is sampled
  // unless the run changed the configuration.
  task automatic check_epoch_counters(input string what, input bit all_sampled, input int nat_hits);
    read_counters();
    expect_counter(CNT_PACKETS, epoch_packets, what);
    expect_counter(CNT_MISFRAMED, epoch_misframed, what);
    expect_counter(CNT_PARSE_ERRORS, 0, what);
    if (all_sampled) expect_counter(CNT_SAMPLED, epoch_packets, what);
    if (nat_hits >= 0) expect_counter(CNT_NAT_HITS, nat_hits, what);
    expect_counter(CNT_RECORDS, epoch_records, what);
    expect_counter(CNT_DROPPED, 0, what);
  endtask

  // CASE FILES
  typedef struct {
    byte kind;
    logic [11:0] address;
    logic [31:0] data;
  } host_line_t;

  string case_dir = "tests/cases";
  host_line_t cfg_lines[$];
  host_line_t post_lines[$];
  beat_t case_beats[$];
  logic [127:0] case_records[$];
  logic [11:0] count_address[$];
  logic [31:0] count_value[$];
  string case_tready = "";

  function automatic string trim(input string text);
    int first;
    int last;
    first = 0;
    last = text.len() - 1;
    while (first <= last && (text.getc(first) == " " || text.getc(first) == "\t")) first++;
    while (last >= first && (text.getc(last) == "\n" || text.getc(last) == "\r" || text.getc(last) == " " ||
                             text.getc(last) == "\t"))
      last--;
    return first > last ? "" : text.substr(first, last);
  endfunction

  function automatic bit read_host_lines(input string path, input bit required, input bit is_cfg);
    int fd;
    int count;
    string line;
    string kind;
    logic [11:0] address;
    logic [31:0] data;
    host_line_t entry;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      if (required) fail({"cannot open ", path});
      return !required;
    end
    while ($fgets(line, fd) != 0) begin
      line = trim(line);
      if (line.len() == 0) continue;
      if (line.getc(0) == "#") begin
        if (is_cfg && line.len() > 10 && line.substr(0, 9) == "# tready: ")
          case_tready = line.substr(10, line.len() - 1);
        continue;
      end
      count = $sscanf(line, "%s %h %h", kind, address, data);
      if (count != 3 || kind.len() != 1 || (kind != "W" && kind != "C" && kind != "R")) begin
        fail({"unparsed line in ", path, ": ", line});
        continue;
      end
      entry.kind = kind.getc(0);
      entry.address = address;
      entry.data = data;
      if (is_cfg) cfg_lines.push_back(entry);
      else post_lines.push_back(entry);
    end
    $fclose(fd);
    return 1'b1;
  endfunction

  function automatic bit load_case(input string name);
    int fd;
    int count;
    string line;
    string path;
    int idle;
    int last;
    logic [35:0] user;
    logic [511:0] data;
    logic [127:0] record;
    logic [11:0] address;
    logic [31:0] value;
    beat_t b;
    bit ok;
    cfg_lines.delete();
    post_lines.delete();
    case_beats.delete();
    case_records.delete();
    count_address.delete();
    count_value.delete();
    case_tready = "";
    ok = read_host_lines({case_dir, "/", name, ".cfg"}, 1'b1, 1'b1);
    ok &= read_host_lines({case_dir, "/", name, ".post"}, 1'b0, 1'b0);

    path = {case_dir, "/", name, ".beats"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail({"cannot open ", path});
      return 1'b0;
    end
    while ($fgets(line, fd) != 0) begin
      line = trim(line);
      if (line.len() == 0 || line.getc(0) == "#") continue;
      count = $sscanf(line, "%h %h %h %h", idle, last, user, data);
      if (count != 4 || last > 1) begin
        fail({"unparsed line in ", path, ": ", line.substr(0, line.len() > 40 ? 39 : line.len() - 1)});
        ok = 1'b0;
        continue;
      end
      b.data = data;
      b.user = user;
      b.last = last[0];
      b.idle = idle;
      b.packet = -1;
      b.beat = 0;
      case_beats.push_back(b);
    end
    $fclose(fd);

    path = {case_dir, "/", name, ".rec"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail({"cannot open ", path});
      return 1'b0;
    end
    while ($fgets(line, fd) != 0) begin
      line = trim(line);
      if (line.len() == 0 || line.getc(0) == "#") continue;
      count = $sscanf(line, "%h", record);
      if (count != 1 || line.len() != 32) begin
        fail({"unparsed line in ", path, ": ", line});
        ok = 1'b0;
        continue;
      end
      case_records.push_back(record);
    end
    $fclose(fd);

    path = {case_dir, "/", name, ".cnt"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail({"cannot open ", path});
      return 1'b0;
    end
    while ($fgets(line, fd) != 0) begin
      line = trim(line);
      if (line.len() == 0 || line.getc(0) == "#") continue;
      count = $sscanf(line, "%h %h", address, value);
      if (count != 2 || address < REG_COUNTERS || address >= REG_COUNTERS + 4 * COUNTERS || address[1:0] != 0) begin
        fail({"unparsed line in ", path, ": ", line});
        ok = 1'b0;
        continue;
      end
      count_address.push_back(address);
      count_value.push_back(value);
    end
    $fclose(fd);

    if (case_beats.size() == 0) begin
      fail({"no beats in case ", name});
      ok = 1'b0;
    end
    if (count_address.size() != COUNTERS) begin
      fail($sformatf("case %s lists %0d counters, expected %0d", name, count_address.size(), COUNTERS));
      ok = 1'b0;
    end
    if (case_tready != "high" && case_tready != "random" &&
        !(case_tready.len() > 5 && case_tready.substr(0, 4) == "hold ") &&
        !(case_tready.len() > 8 && case_tready.substr(0, 7) == "pattern ")) begin
      fail({"case ", name, " states no m_axis_tready pattern I know: '", case_tready, "'"});
      ok = 1'b0;
    end
    if (case_tready.len() > 8 && case_tready.substr(0, 7) == "pattern ")
      for (int i = 8; i < case_tready.len(); i++)
        if (case_tready.getc(i) != "0" && case_tready.getc(i) != "1") begin
          fail({"case ", name, " has a bad m_axis_tready pattern: '", case_tready, "'"});
          ok = 1'b0;
          break;
        end
    return ok;
  endfunction

  task automatic run_host_lines(input bit post, input string what);
    int total;
    host_line_t entry;
    logic [31:0] data;
    int result;
    total = post ? post_lines.size() : cfg_lines.size();
    for (int i = 0; i < total; i++) begin
      entry = post ? post_lines[i] : cfg_lines[i];
      if (entry.kind == "W") begin
        reg_write(entry.address, entry.data);
      end else if (entry.kind == "C") begin
        if (entry.address != REG_CMD) fail($sformatf("%s line %0d: command line not at CMD", what, i + 1));
        command_start(entry.data);
        command_finish(1'b1, result);
        if (result != RESULT_OK)
          fail($sformatf("%s line %0d: command %08h gave result %0d", what, i + 1, entry.data, result));
      end else begin
        reg_read(entry.address, data);
        if (data !== entry.data)
          fail($sformatf("%s line %0d: %03h reads %08h, expected %08h", what, i + 1, entry.address, data,
                         entry.data));
      end
    end
  endtask

  // Reset values of every register that has one.
  task automatic check_reset_values(input string what);
    reg_expect(REG_ID, ID_VALUE, what);
    reg_expect(REG_CONTROL, 32'h0000_0001, what);
    reg_expect(REG_SAMPLE_LO, 32'h0000_0000, what);
    reg_expect(REG_SAMPLE_HI, 32'hFFFF_FFFF, what);
    reg_expect(REG_POOL_PREFIX, 32'h0000_0000, what);
    reg_expect(REG_POOL_MASK, 32'h0000_0000, what);
    reg_expect(REG_CMD, 32'h0000_0000, what);
    reg_expect(REG_CMD_STATUS, 32'h0000_0000, what);
    for (int i = 0; i < 4; i++) reg_expect(REG_DATA0 + 12'(4 * i), 32'h0000_0000, what);
    for (int i = 0; i < COUNTERS; i++) reg_expect(REG_COUNTERS + 12'(4 * i), 32'h0000_0000, what);
  endtask

  // RESETS
  task automatic power_up();
    wait (clocks_running);
    #(2.0 * RESET_LO_CYCLES * period_lo);
    host_cycle();
    hresetn = 1'b1;
    last_hreset_end = $realtime;
    hreset_fresh = 1'b1;
    rst_n = 1'b1;
    wait_core_ready();
    checks_on = 1'b1;
    monitor_on = 1'b1;
  endtask

  task automatic reset_both(input int hclk_cycles);
    host_cycle();
    assert_core_reset();
    hresetn = 1'b0;
    repeat (hclk_cycles) host_cycle();
    hresetn = 1'b1;
    last_hreset_end = $realtime;
    hreset_fresh = 1'b1;
    rst_n = 1'b1;
  endtask

  task automatic release_at(input real when);
    if (when > $realtime) #(when - $realtime);
    rst_n = 1'b1;
  endtask

  // CASE RUNS
  int case_count = 0;

  task automatic run_case(input string name);
    int hold;
    longint last_beat_cycle;
    note({"case ", name});
    if (!load_case(name)) return;
    if (case_count > 0) begin
      reset_both(26);
      wait_core_ready();
      check_reset_values({name, " after reset"});
    end
    case_count++;

    rx_mode = RX_NONE;
    run_host_lines(1'b0, {name, ".cfg"});
    wait_config_applied();

    expected_records = case_records;
    expected_next = 0;
    receptions.delete();
    first_done_cycle = -1;
    last_done_cycle = -1;
    done_total = 0;
    rx_hold_done = 1'b0;
    hold = 0;
    if (case_tready == "random") rx_tready_mode = TREADY_RANDOM;
    else if (case_tready == "high") rx_tready_mode = TREADY_HIGH;
    else if (case_tready.substr(0, 7) == "pattern ") begin
      rx_tready_mode = TREADY_PATTERN;
      rx_pattern = case_tready.substr(8, case_tready.len() - 1);
      rx_pattern_step = 0;
    end else begin
      rx_tready_mode = TREADY_HOLD;
      hold = case_tready.substr(5, case_tready.len() - 1).atoi();
    end
    rx_mode = RX_CASE;
    foreach (case_beats[i]) tx_queue.push_back(case_beats[i]);
    wait_stream_idle();
    last_beat_cycle = core_cycle;

    if (rx_tready_mode == TREADY_HOLD) begin
      wait_core_cycles(hold);
      rx_hold_done = 1'b1;
    end
    for (int n = 0; n < 8000 && expected_next < expected_records.size(); n++) wait_core_cycles(1);
    while (core_cycle < last_beat_cycle + 256) wait_core_cycles(1);
    wait_core_cycles(2 * RECORD_LATENCY);
    if (expected_next != expected_records.size())
      fail($sformatf("case %s: %0d of %0d records received", name, expected_next, expected_records.size()));
    rx_tready_mode = TREADY_HIGH;
    rx_mode = RX_NONE;

    host_cycle();
    read_counters();
    for (int i = 0; i < count_address.size(); i++)
      if (counter_values[(count_address[i] - REG_COUNTERS) / 4] !== count_value[i])
        fail($sformatf("case %s: counter %03h is %0d, expected %0d", name, count_address[i],
                       counter_values[(count_address[i] - REG_COUNTERS) / 4], count_value[i]));
    run_host_lines(1'b1, {name, ".post"});
    if (done_total != counter_values[CNT_PACKETS])
      fail($sformatf("case %s: %0d packets framed at the port, PACKETS is %0d", name, done_total,
                     counter_values[CNT_PACKETS]));
    note($sformatf("case %s: %0d beats, %0d records, %0d packets in %0d core cycles", name, case_beats.size(),
                   expected_next, done_total, last_beat_cycle - first_done_cycle));
  endtask

  // Records of the last case against the reference, by value, so that a lost or repeated record
  // counts once however it shifts the order.
  int records_received = 0;
  int records_lost = 0;
  int records_duplicated = 0;
  int records_unexpected = 0;

  function automatic void count_case_records();
    int wanted[logic [127:0]];
    int allowed;
    foreach (expected_records[i]) wanted[expected_records[i]]++;
    records_received = 0;
    records_lost = 0;
    records_duplicated = 0;
    records_unexpected = 0;
    foreach (wanted[value])
      if (!receptions.exists(value)) records_lost += wanted[value];
      else if (receptions[value] < wanted[value]) records_lost += wanted[value] - receptions[value];
    foreach (receptions[value]) begin
      records_received += receptions[value];
      allowed = wanted.exists(value) ? wanted[value] : 1;
      if (!wanted.exists(value)) records_unexpected++;
      if (receptions[value] > allowed) records_duplicated += receptions[value] - allowed;
    end
  endfunction

  task automatic run_cases();
    string list;
    string name;
    int start;
    if (!$value$plusargs("cases=%s", list)) begin
      fail("+cases= names no case");
      return;
    end
    power_up();
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list.getc(i) == ",") begin
        if (i > start) begin
          name = list.substr(start, i - 1);
          run_case(name);
        end
        start = i + 1;
      end
    end
  endtask

  // The figure counts core cycles between the last beats of the first and of the last packet
  // taken as complete, over the number of packet intervals.
  task automatic run_workload();
    real figure;
    power_up();
    run_case("workload");
    if (done_total < 2) begin
      fail("workload: too few packets for a throughput figure");
      return;
    end
    figure = real'(last_done_cycle - first_done_cycle) / real'(done_total - 1);
    $display("FIGURE core_cycles_per_packet %0.4f", figure);
  endtask

  // SWITCHOVER
  int reversals = 0;

  task automatic check_selected_clock_is(input real expected, input string what);
    real t0;
    @(posedge s_axis_aclk);
    t0 = $realtime;
    @(posedge s_axis_aclk);
    if ($realtime - t0 < expected - 0.002 || $realtime - t0 > expected + 0.002)
      fail($sformatf("%s: core clock period %0.3f ns with clk_sel %0d", what, $realtime - t0, clk_sel));
  endtask

  task automatic check_selected_clock(input string what);
    check_selected_clock_is(clk_sel ? period_lo : period_hi, what);
  endtask

  // Reversal delays step by an amount unrelated to either clock, so the second edge of clk_sel
  // lands at many phases of the synchronizers and of the token handshake.
  task automatic switch_schedule();
    real delay;
    real limit;
    int i;
    i = 0;
    while (switching) begin
      #(45.0 * period_hi + 3.1 * (i % 7));
      if (!switching) break;
      delay = 0.05 + 0.731 * ((i * 11) % 37);
      event_low = 0.0;
      if (i % 3 == 0) begin
        clk_sel = ~clk_sel;
        switch_events++;
        limit = clk_sel ? SWITCH_PAUSE_DOWN : SWITCH_PAUSE_UP;
      end else begin
        limit = PAUSE_ALLOWED;
        clk_sel = ~clk_sel;
        switch_events++;
        #(delay);
        clk_sel = ~clk_sel;
        switch_events++;
        reversals++;
        if (i % 6 == 2) begin
          #(0.37 * delay + 0.11);
          clk_sel = ~clk_sel;
          switch_events++;
          reversals++;
        end
      end
      #(40.0 * period_lo);
      check_selected_clock($sformatf("switch event %0d", i));
      if (event_low > limit + 0.001)
        fail($sformatf("switch event %0d: core clock paused %0.3f ns, limit %0.1f ns", i, event_low, limit));
      i++;
    end
  endtask

  task automatic run_switchover();
    logic [31:0] status;
    beat_t flush;
    power_up();
    fork
      begin
        wait (switching);
        switch_schedule();
      end
    join_none
    start_switch_figures();
    switching = 1'b1;
    run_case("workload");
    switching = 1'b0;
    #(60.0 * period_lo);
    host_cycle();
    reg_read(REG_STATUS, status);
    if (status[1] !== clk_sel) fail($sformatf("STATUS.clk_lo_active is %0d with clk_sel %0d", status[1], clk_sel));
    note($sformatf("switchover: %0d clk_sel changes, %0d reversals, shortest pulse %0.3f ns, longest low %0.3f ns",
                   switch_events, reversals, min_pulse, max_low));
    if (switch_events < 40 || reversals < 20) fail("switchover: too few clk_sel changes for the traffic");
    report_switch_figures("traffic", 20);
    count_case_records();
    report_losses("traffic", expected_records.size(), records_received, records_lost, records_duplicated,
                  records_unexpected);

    start_switch_figures();
    for (int round = 0; round < 96; round++) reset_in_switch(round);
    wait_core_ready();
    host_cycle();
    reg_read(REG_STATUS, status);
    if (status[1] !== clk_sel) fail($sformatf("STATUS.clk_lo_active is %0d with clk_sel %0d", status[1], clk_sel));
    note($sformatf("switchover: shortest pulse %0.3f ns after the resets in a switch", min_pulse));
    report_switch_figures("resets in a switch", 48);

    // whole sample range, and the flush beat that the ingress waits for after a core reset
    reg_write(REG_SAMPLE_LO, 32'h0000_0000);
    reg_write(REG_SAMPLE_HI, 32'hFFFF_FFFF);
    wait_config_applied();
    flush.data = '0;
    flush.user = '0;
    flush.last = 1'b1;
    flush.idle = 0;
    flush.packet = -1;
    flush.beat = 0;
    tx_queue.push_back(flush);
    rx_mode = RX_PAIRS;
    pair_kind = PAIR_PLAIN;
    pair_lag = 0;
    start_switch_figures();
    for (int round = 0; round < 48; round++) config_in_switch(round);
    reg_write(REG_CONTROL, 32'h1);
    wait_config_applied();
    report_switch_figures("configuration in a switch", 20);
    judge_pairs("switchover");
    report_losses("configuration in a switch", pairs_required, pairs_received, pairs_lost, pairs_duplicated,
                  pairs_unwanted);
  endtask

  // The reference is the model's record list for the case, or the pairs that must match.
  function automatic void report_losses(input string part, input int expected, input int received, input int lost,
                                        input int duplicated, input int unexpected);
    $display("switchover: %s, match records: %0d expected, %0d received, %0d lost, %0d duplicated, %0d unexpected",
             part, expected, received, lost, duplicated, unexpected);
    if (lost != 0 || duplicated != 0 || unexpected != 0)
      fail($sformatf("switchover: %s: %0d records lost, %0d duplicated, %0d unexpected", part, lost, duplicated,
                     unexpected));
  endfunction

  // A CONTROL write whose transfer meets the clock pause of a switch, at a phase that steps
  // through the pause. The pairs sent after cfg_pending falls must follow match_en.
  task automatic config_in_switch(input int round);
    real applied;
    logic [31:0] control;
    control = {31'd0, 1'(round % 2)};
    fork
      reg_write(REG_CONTROL, control);
      begin
        #(0.05 + 0.43 * ((round * 17) % 47));
        clk_sel = ~clk_sel;
        switch_events++;
      end
    join
    wait_config_applied();
    applied = $realtime;
    add_plain_pair();
    add_plain_pair();
    wait_stream_idle();
    wait_core_cycles(2 * RECORD_LATENCY);
    host_cycle();
    add_window(applied, $realtime, control[0] ? EXPECT_MUST : EXPECT_NONE);
  endtask

  // A core reset that falls while a switch is under way, at a phase that steps through the whole
  // handshake, in both directions. The clock must be on clk_hi during the reset, and clk_sel
  // changes soon after the release must still find one token: a stale offer left over from the
  // cut switch would turn both gates on together.
  task automatic reset_in_switch(input int round);
    real fall_time;
    real cut;
    real after;
    if (clk_sel !== 1'(round % 2)) begin
      clk_sel = ~clk_sel;
      switch_events++;
    end
    #(60.0 * period_lo);
    check_selected_clock($sformatf("before reset %0d in a switch", round));
    cut = 0.05 + 0.211 * ((round * 13) % 41);
    after = 0.3 + 0.637 * ((round * 7) % 23);
    event_low = 0.0;
    clk_sel = ~clk_sel;
    switch_events++;
    #(cut);
    assert_core_reset();
    fall_time = $realtime;
    #(40.0 * period_lo);
    check_selected_clock_is(period_hi, $sformatf("core reset %0d in a switch", round));
    release_at(fall_time + RESET_LO_CYCLES * period_lo);
    #(after);
    clk_sel = ~clk_sel;
    switch_events++;
    if (round % 3 == 0) begin
      #(3.0 * after + 2.0);
      clk_sel = ~clk_sel;
      switch_events++;
    end
    #(60.0 * period_lo);
    check_selected_clock($sformatf("after reset %0d in a switch", round));
    if (event_low > PAUSE_ALLOWED + 0.001)
      fail($sformatf("reset %0d in a switch: core clock paused %0.3f ns", round, event_low));
  endtask

  // RESET RUN
  int clear_slot_hits[CLEAR_SLOTS];
  bit select_in_reset = 1'b0;
  real command_period = 32.0;

  // One core reset of minimum length, with a host command or snapshot in flight as it falls,
  // an access in the first hclk cycle after it ends, and back-to-back translation writes
  // through the table clear that follows.
  task automatic reset_round(input int round, input bit reduced);
    int target_set;
    int target_way;
    int result;
    int stream_result;
    int serial;
    int last_set;
    int last_way;
    bit any_refused;
    bit inflight_write;
    bit inflight_snapshot;
    logic [31:0] word;
    logic [31:0] status;
    logic [127:0] value;
    real fall_time;
    real rise_time;
    real core_release;
    real shift;
    real stream_start;
    real fall_edge;
    int delay_cycles;
    int slot;

    inflight_snapshot = round % 3 == 2;
    inflight_write = round % 2 == 0;
    target_set = inflight_write ? 8'h55 : 8'h11 + 8'h11 * (round % 4);
    target_way = round % 4;
    if (!inflight_snapshot) begin
      if (inflight_write) write_data({1'b1, 23'd0, 8'd6, 16'(round), 32'hCB00_7155, 32'h0A00_0055, 16'(round)});
      word = command_word(inflight_write ? OP_WRITE : OP_READ, TABLE_TRANSLATION, target_set, target_way);
      command_start(word);
    end else begin
      reg_write(REG_SNAPSHOT, 32'd1);
    end

    // The shift moves the writes below against the slot grid of the clear. The fall is delayed by
    // the part below one hclk cycle, which moves the grid, and the writes by whole cycles counted
    // from the same hclk edge, so the net phase is the shift. A golden-ratio sequence spreads it
    // over one write period, separately for even and odd rounds.
    shift = 0.618034 * (round / 2) + 0.5 * (round % 2);
    shift = command_period * (shift - $floor(shift));
    delay_cycles = $rtoi($ceil(shift / period_h));
    repeat (round % 9) host_cycle();
    fall_edge = $realtime;
    #(delay_cycles * period_h - shift);
    assert_core_reset();
    fall_time = $realtime;
    fork
      release_at(fall_time + RESET_LO_CYCLES * period_lo);
    join_none
    if (select_in_reset) begin
      clk_sel = 1'b1;
      select_in_reset = 1'b0;
      fork
        begin
          #(20.0 * period_lo);
          check_selected_clock_is(period_hi, "clk_sel raised during the core reset");
        end
      join_none
    end

    host_cycle();
    result = RESULT_OK;
    if (!inflight_snapshot) begin
      command_finish(1'b0, result);
      if (result != RESULT_OK && result != RESULT_REFUSED)
        fail($sformatf("reset %0d: command in flight gave result %0d", round, result));
      if (result == RESULT_OK && inflight_write) begin
        shadow[target_set][target_way] = {1'b1, 23'd0, 8'd6, 16'(round), 32'hCB00_7155, 32'h0A00_0055, 16'(round)};
      end
      if (result == RESULT_OK && !inflight_write) begin
        read_data(value);
        if (value !== shadow[target_set][target_way])
          fail($sformatf("reset %0d: read in flight returned %032h", round, value));
      end
    end
    if (rst_n === 1'b1) fail($sformatf("reset %0d: command in flight still busy when rst_n rose", round));
    rise_time = fall_time + RESET_LO_CYCLES * period_lo;
    core_release = rise_time + 3.0 * period_hi;

    // Even rounds start the first write at the shifted phase. Odd rounds start it one or two hclk
    // cycles before rst_n rises, so that its data phase falls in the first cycle after the rise
    // and it reaches the core in the first slots of the clear. Later writes keep the phase.
    if (round % 2 == 0) begin
      while ($realtime < fall_edge + (STREAM_CYCLES + delay_cycles) * period_h - 0.01) host_cycle();
    end else begin
      while ($realtime + (round % 4 == 1 ? 2.0 : 1.0) * period_h < rise_time) host_cycle();
    end

    // Translation writes through the clear. They take whatever DATA holds, which is read back
    // afterwards, because DATA is not written while a command may be in flight.
    serial = 0;
    any_refused = 1'b0;
    stream_result = RESULT_REFUSED;
    while (stream_result == RESULT_REFUSED && serial < 200) begin
      last_set = 8'h80 + (round * 29 + serial) % 96;
      last_way = serial % 4;
      command_start(command_word(OP_WRITE, TABLE_TRANSLATION, last_set, last_way));
      if (serial == 0) stream_start = command_issued;
      command_finish(1'b1, stream_result);
      if (serial == 0 && round % 4 == 0) begin
        reg_read(REG_STATUS, status);
        if (status[0] !== 1'b0) fail($sformatf("reset %0d: core_ready set during the clear", round));
        while ($realtime < fall_edge + (STREAM_CYCLES + 16 + delay_cycles) * period_h - 0.01) host_cycle();
      end
      if (serial == 0 && round % 2 == 1)
        while ($realtime < fall_edge + (STREAM_CYCLES + 8 + delay_cycles) * period_h - 0.01) host_cycle();
      if (stream_result == RESULT_REFUSED) begin
        if (!reset_window && ready_rise_time < command_issued - 4.0 * period_h)
          fail($sformatf("reset %0d: write refused after the clear had ended", round));
        // A command is taken to reach the core four core cycles after its CMD write, through the
        // request synchronizer and the wait for its host phase.
        if (!reduced) begin
          slot = $rtoi($floor((command_issued + 4.0 * period_hi - core_release) / (3.0 * period_hi)));
          if (slot >= 0 && slot < CLEAR_SLOTS) clear_slot_hits[slot]++;
          if (verbose) note($sformatf("reset %0d: write refused in slot %0d", round, slot));
        end
        any_refused = 1'b1;
        serial++;
      end else if (stream_result == RESULT_OK) begin
        if (reset_window || ready_rise_time > command_answered)
          fail($sformatf("reset %0d: write accepted while the table clear was running", round));
        read_data(value);
        shadow[last_set][last_way] = value;
      end else begin
        fail($sformatf("reset %0d: write during the clear gave result %0d", round, stream_result));
      end
    end
    if (!any_refused) fail($sformatf("reset %0d: no write was refused during the clear", round));
    if (round == 0 && serial > 4) command_period = (command_issued - stream_start) / serial;

    // a refused write left nothing behind, the accepted one stays
    if (any_refused) translation_check(8'h80 + (round * 29 + serial - 1) % 96, (serial - 1) % 4, "refused write");
    translation_check(last_set, last_way, "write after the clear");

    // retry of a refused command repeats it with the same outcome
    if (!inflight_snapshot && result == RESULT_REFUSED) begin
      if (inflight_write) begin
        translation_write(target_set, target_way,
                          {1'b1, 23'd0, 8'd6, 16'(round), 32'hCB00_7155, 32'h0A00_0055, 16'(round)});
      end
    end
    if (!inflight_snapshot) translation_check(target_set, target_way, "command in flight at reset");
  endtask

  // A SNAPSHOT written during a core reset copies nothing: the counter registers show the last
  // snapshot taken before it, not the counts that came after.
  task automatic snapshot_in_reset();
    logic [31:0] last_copy[COUNTERS];
    beat_t b;
    real fall_time;
    last_copy = counter_values;
    for (int n = 0; n < 12; n++) begin
      b.data = '0;
      b.user = '0;
      b.last = n % 3 == 2;
      b.idle = 0;
      b.packet = -1;
      b.beat = n % 3;
      tx_queue.push_back(b);
    end
    wait_stream_idle();
    wait_core_cycles(2 * RECORD_LATENCY);
    host_cycle();
    assert_core_reset();
    fall_time = $realtime;
    repeat (4) host_cycle();
    reg_write(REG_SNAPSHOT, 32'd1);
    for (int i = 0; i < COUNTERS; i++)
      reg_expect(REG_COUNTERS + 12'(4 * i), last_copy[i], "counter after a SNAPSHOT during the core reset");
    release_at(fall_time + RESET_LO_CYCLES * period_lo);
    wait_core_ready();
  endtask

  task automatic run_reset();
    int rounds;
    int full_rounds;
    int covered;
    power_up();
    clear_translation();
    for (int i = 0; i < 4; i++)
      translation_write(8'h11 * (i + 1), i, {1'b1, 23'd0, 8'd17, 16'(3000 + i), 32'hCB00_7100 + 32'(i),
                                             32'h0A00_0100 + 32'(i), 16'(4000 + i)});
    foreach (clear_slot_hits[i]) clear_slot_hits[i] = 0;
    if (!$value$plusargs("rounds=%d", rounds)) rounds = 32;
    full_rounds = rounds * 3 / 4;

    rx_mode = RX_PAIRS;
    pair_kind = PAIR_PLAIN;
    pair_traffic = 1'b1;
    wait_core_cycles(150);
    host_cycle();
    for (int round = 0; round < rounds; round++) begin
      select_in_reset = round == full_rounds;
      reset_round(round, round >= full_rounds);
      if (round == full_rounds) begin
        wait_status(1, 1'b1, 20, "clk_lo_active after clk_sel rose during the core reset");
        check_selected_clock("clk_sel raised during the core reset");
        host_cycle();
      end
      wait_core_cycles(120 + (round * 37) % 90);
      host_cycle();
    end
    for (int i = 0; i < 4; i++) translation_check(8'h11 * (i + 1), i, "populated entry after the resets");

    stop_pair_traffic();
    judge_pairs("reset");
    check_epoch_counters("reset", 1'b1, 0);
    snapshot_in_reset();

    // A write that reaches the core in the last slots answers after the clear, so those are
    // left out of the count.
    covered = 0;
    for (int i = FIRST_SLOT; i <= LAST_SLOT; i++) if (clear_slot_hits[i] > 0) covered++;
    note($sformatf("reset: translation writes every %0.2f ns during the clear", command_period));
    note($sformatf("reset: beats of a packet taken when the reset acted: 0:%0d 1:%0d 2:%0d", reset_position[0],
                   reset_position[1], reset_position[2]));
    note($sformatf("reset: clear slots %0d..%0d with a refused write: %0d", FIRST_SLOT, LAST_SLOT, covered));
    if (reset_position[1] == 0 || reset_position[2] == 0)
      fail("reset: no reset acted after the first or after the second beat of a packet");
    if (covered < LAST_SLOT - FIRST_SLOT + 1) begin
      string missing;
      missing = "";
      for (int i = FIRST_SLOT; i <= LAST_SLOT; i++)
        if (clear_slot_hits[i] == 0) missing = {missing, $sformatf(" %0d", i)};
      fail({"reset: clear slots without a refused translation write:", missing});
    end
  endtask

  // HOST RESET RUN
  task automatic host_reset(input int cycles);
    host_cycle();
    hresetn = 1'b0;
    repeat (cycles) host_cycle();
    hresetn = 1'b1;
    last_hreset_end = $realtime;
    hreset_fresh = 1'b1;
  endtask

  // Configuration restored after an hresetn that cuts a transfer of CONTROL = 0 at each cycle.
  task automatic hreset_in_transfer(input int offset);
    real start;
    real restored;
    int polls;
    logic [31:0] status;
    start = $realtime;
    reg_write(REG_CONTROL, 32'h0);
    repeat (offset) host_cycle();
    host_reset(HRESET_CYCLES);
    reg_expect(REG_CONTROL, 32'h1, "first access after hresetn");
    polls = 0;
    do begin
      reg_read(REG_STATUS, status);
      polls++;
    end while (status[2] !== 1'b0 && polls < CONFIG_BOUND_HCLK);
    if (status[2] !== 1'b0) fail($sformatf("configuration not restored after hresetn at offset %0d", offset));
    restored = $realtime;
    add_window(start, restored + 100.0, EXPECT_MAY);
    wait_core_cycles(90);
    host_cycle();
  endtask

  // The command is carried out if the core saw it and its result is lost. Until the core is done
  // busy reads 1, and a CMD write then gets result 2.
  task automatic hreset_in_command(input int offset);
    logic [127:0] value;
    logic [127:0] old_value;
    logic [31:0] status;
    int set_index;
    int way;
    int result;
    set_index = 8'h60 + offset;
    way = offset % 4;
    old_value = shadow[set_index][way];
    value = {1'b1, 23'd0, 8'd17, 16'(7000 + offset), 32'hCB00_7160 + 32'(offset), 32'h0A00_0160, 16'(offset)};
    write_data(value);
    command_start(command_word(OP_WRITE, TABLE_TRANSLATION, set_index, way));
    repeat (offset) host_cycle();
    host_reset(HRESET_CYCLES);
    reg_read(REG_CMD_STATUS, status);
    if (status[0] === 1'b1) begin
      reg_write(REG_CMD, command_word(OP_READ, TABLE_TRANSLATION, set_index, way));
      reg_read(REG_CMD_STATUS, status);
      if (status[2:1] !== 2'(RESULT_BAD))
        fail($sformatf("hresetn at offset %0d: CMD write while busy gave CMD_STATUS %08h", offset, status));
    end
    command_finish(1'b0, result);
    table_command_ok(command_word(OP_READ, TABLE_TRANSLATION, set_index, way), "read after hresetn");
    read_data(value);
    if (value !== old_value && value !== {1'b1, 23'd0, 8'd17, 16'(7000 + offset), 32'hCB00_7160 + 32'(offset),
                                          32'h0A00_0160, 16'(offset)})
      fail($sformatf("hresetn at offset %0d: translation entry %032h is neither old nor new", offset, value));
    shadow[set_index][way] = value;
    wait_config_applied();
  endtask

  // Configuration re-sent after a core reset that cuts a transfer of CONTROL = 0.
  task automatic core_reset_in_transfer(input int offset);
    real start;
    start = $realtime;
    reg_write(REG_CONTROL, 32'h0);
    repeat (offset) host_cycle();
    assert_core_reset();
    #(RESET_LO_CYCLES * period_lo);
    rst_n = 1'b1;
    host_cycle();
    wait_core_ready();
    add_window(start, $realtime + 100.0, EXPECT_MAY);
    add_window($realtime + 100.0, $realtime + 100.0 + 300.0 * period_hi, EXPECT_NONE);
    wait_core_cycles(300);
    host_cycle();
    reg_write(REG_CONTROL, 32'h1);
    add_window($realtime - 100.0, $realtime + 100.0, EXPECT_MAY);
    wait_config_applied();
  endtask

  localparam logic [11:0] writable[9] = '{REG_CONTROL, REG_SAMPLE_LO, REG_SAMPLE_HI, REG_POOL_PREFIX,
                                          REG_POOL_MASK, 12'h030, 12'h034, 12'h038, 12'h03C};

  function automatic logic [31:0] pattern_of(input int index, input int pass);
    logic [31:0] value;
    value = 32'hA5C3_5A3C ^ (32'h0101_0101 * index);
    return pass == 0 ? value : ~value;
  endfunction

  task automatic run_hreset();
    logic [31:0] data;
    bit error;
    real off_start;
    scan_clock_on = 1'b1;
    power_up();
    clear_translation();
    rx_mode = RX_PAIRS;
    pair_kind = PAIR_PLAIN;
    pair_traffic = 1'b1;
    wait_core_cycles(200);
    host_cycle();

    // hresetn alone at its minimum length, read in the first cycle after
    host_reset(HRESET_CYCLES);
    reg_expect(REG_CONTROL, 32'h1, "first read after hresetn");
    wait_core_cycles(150);
    host_cycle();

    // two complementary patterns in every writable register, and none seen at another address
    off_start = $realtime;
    for (int pass = 0; pass < 2; pass++) begin
      for (int i = 0; i < 9; i++) reg_write(writable[i], pattern_of(i, pass));
      for (int i = 0; i < 9; i++)
        reg_expect(writable[i], pattern_of(i, pass) & (i == 0 ? 32'h3 : 32'hFFFF_FFFF), "register pattern");
      for (int i = 0; i < 9; i++)
        for (int b = 6; b < 12; b++)
          if (((writable[i] ^ 12'(1 << b)) & 12'hFE0) != REG_COUNTERS)
            reg_expect(writable[i] ^ 12'(1 << b), 32'h0, "unmapped address one bit from a register");
    end
    add_window(off_start - 50.0, $realtime + 1000.0, EXPECT_MAY);

    // every register back to its reset value, a write in the first cycle after
    reg_write(REG_CONTROL, 32'h3);
    reg_write(REG_SAMPLE_LO, 32'h0000_0001);
    reg_write(REG_SAMPLE_HI, 32'hFFFF_FFFE);
    reg_write(REG_POOL_PREFIX, 32'hC000_0200);
    reg_write(REG_POOL_MASK, 32'hFFFF_FF00);
    write_data(128'hA5A5_0003_A5A5_0002_A5A5_0001_A5A5_0000);
    wait_config_applied();
    add_window($realtime - 50.0, $realtime + 500.0, EXPECT_MAY);
    host_reset(2 * HRESET_CYCLES);
    reg_write(REG_DATA0 + 12'h8, 32'h1234_5678);
    reg_expect(REG_DATA0 + 12'h8, 32'h1234_5678, "write in the first cycle after hresetn");
    reg_write(REG_DATA0 + 12'h8, 32'h0);
    check_reset_values("after hresetn");
    wait_config_applied();

    // bus responses
    ahb_access(1'b0, 12'h0F0, '0, 3'd2, data, error);
    if (error || data !== 32'h0) fail($sformatf("unmapped read gave %08h, error %0d", data, error));
    ahb_access(1'b0, REG_ID, '0, 3'd0, data, error);
    if (!error) fail("byte read of ID gave no ERROR response");
    ahb_access(1'b1, REG_SAMPLE_LO, 32'h0000_00FF, 3'd1, data, error);
    if (!error) fail("halfword write of SAMPLE_LO gave no ERROR response");
    reg_expect(REG_SAMPLE_LO, 32'h0, "SAMPLE_LO after a refused halfword write");

    // matching off, then hresetn at each cycle of the configuration transfer
    reg_write(REG_CONTROL, 32'h0);
    wait_config_applied();
    off_start = $realtime + 100.0;
    wait_core_cycles(400);
    host_cycle();
    add_window(off_start, $realtime, EXPECT_NONE);
    for (int offset = 0; offset < 8; offset++) hreset_in_transfer(offset);

    // hresetn at each cycle of a table write: done or not, never half
    for (int offset = 0; offset < 8; offset++) hreset_in_command(offset);

    // a core reset that cuts the transfer, then hresetn and rst_n together
    for (int offset = 0; offset < 3; offset++) core_reset_in_transfer(offset);
    reg_write(REG_SNAPSHOT, 32'd1);
    reset_both(26);
    reg_expect(REG_ID, ID_VALUE, "first read after both resets");
    reg_expect(REG_COUNTERS, 32'h0, "PACKETS register after hresetn with a snapshot in flight");
    wait_core_ready();
    clk_sel = 1'b1;
    wait_core_cycles(200);
    host_cycle();
    reset_both(26);
    reg_expect(REG_CONTROL, 32'h1, "first read after both resets in reduced rate");
    wait_core_ready();
    wait_core_cycles(400);
    host_cycle();

    stop_pair_traffic();
    judge_pairs("hreset");
    check_epoch_counters("hreset", 1'b1, 0);
  endtask

  // CONTENTION RUN
  task automatic snapshot_during_traffic(input int count);
    logic [31:0] previous[COUNTERS];
    int taken_before;
    int taken_after;
    int records_before;
    foreach (previous[i]) previous[i] = '0;
    for (int n = 0; n < count; n++) begin
      wait_core_cycles(40 + 13 * n);
      host_cycle();
      taken_before = epoch_packets;
      records_before = epoch_records;
      if (n % 2 == 1) reg_write(REG_SNAPSHOT, 32'd1);
      read_counters();
      taken_after = epoch_packets;
      if (counter_values[CNT_PACKETS] + 2 < taken_before || counter_values[CNT_PACKETS] > taken_after)
        fail($sformatf("snapshot %0d: PACKETS %0d outside %0d..%0d", n, counter_values[CNT_PACKETS], taken_before,
                       taken_after));
      if (counter_values[CNT_SAMPLED] > counter_values[CNT_PACKETS] ||
          counter_values[CNT_PACKETS] - counter_values[CNT_SAMPLED] > 16)
        fail($sformatf("snapshot %0d: SAMPLED %0d against PACKETS %0d", n, counter_values[CNT_SAMPLED],
                       counter_values[CNT_PACKETS]));
      if (counter_values[CNT_RECORDS] < records_before || counter_values[CNT_RECORDS] > epoch_records + 16 ||
          2 * counter_values[CNT_RECORDS] > counter_values[CNT_SAMPLED])
        fail($sformatf("snapshot %0d: RECORDS %0d against %0d received", n, counter_values[CNT_RECORDS],
                       records_before));
      for (int i = 0; i < COUNTERS; i++)
        if (counter_values[i] < previous[i]) fail($sformatf("snapshot %0d: counter %0d went down", n, i));
      if (counter_values[CNT_MISFRAMED] != 0 || counter_values[CNT_PARSE_ERRORS] != 0 ||
          counter_values[CNT_DROPPED] != 0)
        fail($sformatf("snapshot %0d: error counters not zero", n));
      previous = counter_values;
    end
  endtask

  // A digest-table read during inserts into the same set returns an empty entry or the entry
  // of a packet of that set that had already been taken.
  task automatic digest_read_during_traffic(input int table_code, input int set_index, input int count);
    logic [127:0] value;
    int index;
    for (int n = 0; n < count; n++) begin
      table_command_ok(command_word(OP_READ, table_code, set_index, n % 2), "digest-table read");
      read_data(value);
      if (value[127:64] !== '0) fail($sformatf("digest-table read: DATA3:DATA2 = %016h", value[127:64]));
      if (value[63] === 1'b1) begin
        if (!packet_of_ts.exists(value[41:10])) begin
          fail($sformatf("digest-table read of set %02h: entry %016h of no packet sent", set_index, value[63:0]));
        end else begin
          index = packet_of_ts[value[41:10]];
          if (packets[index].digest[7:0] !== 8'(set_index) || packets[index].digest[24:8] !== value[62:46] ||
              packets[index].tap !== value[45:42] || value[9:0] !== 10'd0)
            fail($sformatf("digest-table read of set %02h: entry %016h does not match its packet", set_index,
                           value[63:0]));
          if (!packets[index].counted || packets[index].done_time > $realtime)
            fail($sformatf("digest-table read of set %02h: entry of a packet not yet taken", set_index));
        end
      end else if (value[63:0] !== '0) begin
        fail($sformatf("digest-table read of set %02h: invalid entry %016h not zero", set_index, value[63:0]));
      end
      repeat (n % 5) host_cycle();
    end
  endtask

  task automatic run_contention();
    logic [31:0] status;
    logic [127:0] value;
    real start;
    real unsampled_from;
    real unsampled_to;
    int unsampled;
    int result;
    int set_index;
    int nat_records;
    real written;
    power_up();
    clear_translation();
    rx_mode = RX_PAIRS;

    // snapshots while the counters move
    pair_kind = PAIR_PLAIN;
    pair_traffic = 1'b1;
    snapshot_during_traffic(8);

    // bad commands
    command_start(command_word(OP_WRITE, TABLE_INNER, 8'h10, 0));
    command_finish(1'b0, result);
    if (result != RESULT_BAD) fail($sformatf("write command to a digest table gave result %0d", result));
    reg_expect(REG_CMD, command_word(OP_WRITE, TABLE_INNER, 8'h10, 0), "CMD after a bad command");
    command_start(command_word(OP_READ, 3, 8'h10, 0));
    command_finish(1'b0, result);
    if (result != RESULT_BAD) fail($sformatf("command to table code 3 gave result %0d", result));
    reg_expect(REG_CMD, command_word(OP_READ, 3, 8'h10, 0), "CMD after a bad command");
    command_start(command_word(OP_READ, TABLE_INNER, 8'h10, 2));
    command_finish(1'b0, result);
    if (result != RESULT_BAD) fail($sformatf("digest-table read of way 2 gave result %0d", result));
    reg_expect(REG_CMD, command_word(OP_READ, TABLE_INNER, 8'h10, 2), "CMD after a bad command");
    command_start(command_word(3, TABLE_TRANSLATED, 8'hC3, 1));
    command_finish(1'b0, result);
    if (result != RESULT_BAD) fail($sformatf("command with op 3 gave result %0d", result));
    reg_expect(REG_CMD, command_word(3, TABLE_TRANSLATED, 8'hC3, 1), "CMD after a bad command");

    // CMD written while a clear runs: result 2 at once and kept, the clear still done
    translation_write(8'h33, 1, 128'h8000_0000_0000_0000_0000_0000_1234_5678);
    command_start(command_word(OP_CLEAR, TABLE_TRANSLATION, 0, 0));
    reg_write(REG_CMD, command_word(OP_READ, TABLE_TRANSLATION, 8'h33, 1));
    reg_read(REG_CMD_STATUS, status);
    if (status[2:0] !== 3'b101) fail($sformatf("CMD_STATUS %08h after a CMD write while busy", status));
    reg_expect(REG_CMD, command_word(OP_READ, TABLE_TRANSLATION, 8'h33, 1), "CMD after a write while busy");
    command_finish(1'b0, result);
    if (result != RESULT_BAD) fail($sformatf("result %0d after the clear that a CMD write met", result));
    shadow[8'h33][1] = '0;
    translation_check(8'h33, 1, "clear that a CMD write met");

    // DATA written while a read and while a write are in flight
    translation_write(8'h34, 2, 128'h8000_0000_0011_2233_4455_6677_8899_AABB);
    command_start(command_word(OP_READ, TABLE_TRANSLATION, 8'h34, 2));
    reg_write(REG_DATA0, 32'hDEAD_BEEF);
    command_finish(1'b0, result);
    read_data(value);
    if (result != RESULT_OK || value !== shadow[8'h34][2])
      fail($sformatf("read with DATA written meanwhile: result %0d, DATA %032h", result, value));
    write_data(128'h8000_0000_0044_0000_0000_0000_0000_0001);
    command_start(command_word(OP_WRITE, TABLE_TRANSLATION, 8'h35, 1));
    reg_write(REG_DATA0, 32'hDEAD_BEEF);
    command_finish(1'b0, result);
    if (result != RESULT_OK) fail($sformatf("write with DATA written meanwhile: result %0d", result));
    shadow[8'h35][1] = 128'h8000_0000_0044_0000_0000_0000_0000_0001;
    translation_check(8'h35, 1, "write with DATA written meanwhile");

    // two configuration writes close together: the core ends with the second
    start = $realtime;
    reg_write(REG_CONTROL, 32'h0);
    reg_write(REG_CONTROL, 32'h1);
    wait_config_applied();
    add_window(start - 100.0, $realtime + 100.0, EXPECT_MAY);
    unsampled_from = start - 100.0;
    unsampled_to = $realtime + 100.0;

    // host reads of a digest set that the traffic keeps writing
    pair_set = 8'h5A;
    wait_core_cycles(60);
    host_cycle();
    digest_read_during_traffic(TABLE_INNER, 8'h5A, 12);
    digest_read_during_traffic(TABLE_TRANSLATED, 8'h5A, 12);
    pair_set = -1;

    // translation entry written, read and removed while its set is being looked up
    reg_write(REG_POOL_PREFIX, NAT_POOL);
    reg_write(REG_POOL_MASK, NAT_POOL_MASK);
    reg_write(REG_CONTROL, 32'h3);
    wait_config_applied();
    pair_kind = PAIR_NAT;
    wait_core_cycles(200);
    host_cycle();
    set_index = nat_set_index(NAT_PUBLIC, NAT_PUBLIC_PORT, 8'd17);
    write_data(nat_entry());
    table_command_ok(command_word(OP_WRITE, TABLE_TRANSLATION, set_index, NAT_WAY), "translation write in traffic");
    written = $realtime;
    add_window(command_issued - 100.0, command_answered + 100.0, EXPECT_MAY);
    shadow[set_index][NAT_WAY] = nat_entry();
    for (int n = 0; n < 6; n++) begin
      translation_check(set_index, NAT_WAY, "translation read in traffic");
      repeat (n % 3) host_cycle();
    end
    wait_core_cycles(200);
    host_cycle();
    write_data('0);
    table_command_ok(command_word(OP_WRITE, TABLE_TRANSLATION, set_index, NAT_WAY), "translation removal in traffic");
    add_window(written, command_issued, EXPECT_MUST);
    add_window(command_issued - 100.0, command_answered + 100.0, EXPECT_MAY);
    shadow[set_index][NAT_WAY] = '0;
    wait_core_cycles(150);
    host_cycle();

    // entry back, then the whole table cleared under traffic
    write_data(nat_entry());
    table_command_ok(command_word(OP_WRITE, TABLE_TRANSLATION, set_index, NAT_WAY), "translation write in traffic");
    written = $realtime;
    add_window(command_issued - 100.0, command_answered + 100.0, EXPECT_MAY);
    wait_core_cycles(200);
    host_cycle();
    table_command_ok(command_word(OP_CLEAR, TABLE_TRANSLATION, 0, 0), "translation clear in traffic");
    add_window(written, command_issued, EXPECT_MUST);
    add_window(command_issued - 100.0, command_answered + 100.0, EXPECT_MAY);
    shadow[set_index][NAT_WAY] = '0;
    translation_check(set_index, NAT_WAY, "translation read after the clear");
    wait_core_cycles(150);
    host_cycle();
    pair_kind = PAIR_PLAIN;
    wait_core_cycles(150);

    stop_pair_traffic();
    judge_pairs("contention");
    nat_records = 0;
    foreach (pairs[p]) if (pairs[p].nat && pairs[p].received) nat_records++;
    if (nat_records == 0) fail("contention: no translated pair matched");
    unsampled = 0;
    foreach (packets[i])
      if (packets[i].counted && packets[i].done_time >= unsampled_from && packets[i].done_time <= unsampled_to)
        unsampled++;
    read_counters();
    expect_counter(CNT_PACKETS, epoch_packets, "contention");
    if (counter_values[CNT_SAMPLED] > epoch_packets || counter_values[CNT_SAMPLED] + unsampled < epoch_packets)
      fail($sformatf("contention: SAMPLED %0d for %0d packets, %0d of them near the CONTROL writes",
                     counter_values[CNT_SAMPLED], epoch_packets, unsampled));
    expect_counter(CNT_RECORDS, epoch_records, "contention");
    expect_counter(CNT_DROPPED, 0, "contention");
    if (counter_values[CNT_NAT_HITS] < nat_records)
      fail($sformatf("contention: NAT_HITS %0d below %0d translated records", counter_values[CNT_NAT_HITS],
                     nat_records));
  endtask

  // TEST MODE RUN
  // With test_mode high and scan_en low, scan_clk clocks the core and the host registers through
  // the two joins, so the block must work as in operation with scan_clk as both clocks, whatever
  // the functional clocks do. The host side is then driven from scan_clk edges.
  task automatic run_testmode();
    scan_clock_on = 1'b1;
    functional_parked = 1'b1;
    test_mode = 1'b1;
    power_up();
    check_selected_clock_is(period_scan, "test mode with the functional clocks parked");
    run_case("encaps");

    functional_parked = 1'b0;
    fork
      begin
        #(100.0 * period_lo);
        repeat (300) begin
          clk_sel = ~clk_sel;
          #(37.3 * period_lo);
        end
      end
    join_none
    #(10.0 * period_scan);
    check_selected_clock_is(period_scan, "test mode with the functional clocks running");
    run_case("nat");
    check_selected_clock_is(period_scan, "test mode after clk_sel changes");
  endtask

  // SURVIVING MUTANTS
  // Two control mutants of the sign-off draw survive every run. Neither changes a behaviour that
  // the specification defines, so no check is written for them.
  //
  // u_snap_crossing.ack set to request_seen, without waiting for finish. The core copies its
  // counters into the bank at the edge that takes the request and raises snap_done one edge
  // later, so the mutant only raises ack one core edge early, at the copy edge. The bank holds
  // until the next request and the hclk side copies it after the synchronized acknowledge, so
  // every counter register gets the same value. In a core reset the real crossing acknowledges
  // at once as well. What moves is the end of the handshake, which can end a counter read one
  // host cycle sooner, as it does in the testmode run, where scan_clk runs both sides. The
  // interface gives only an upper bound for a snapshot (16 hclk cycles).
  //
  // u_clock_mux.lo_take set at the first parked edge of the clk_lo leg, while its gate enable is
  // still high, instead of one edge later. lo_take reaches only hi_sees_take, which acts only on
  // hi_offer and hi_give. While the clk_lo gate is on, the clk_hi leg holds no token and has no
  // offer out, so an early hi_sees_take is ignored, and the next edge sets lo_take in the real
  // leg too. core_clk and lo_active are unchanged. A difference takes clk_hi stopping while clk_lo
  // runs, or an rst_n pulse of four clk_lo cycles or fewer, and the specification supports neither.

  // MAIN
  initial begin : main
    string test;
    real watchdog_us;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if ($value$plusargs("case_dir=%s", case_dir)) note({"case files from ", case_dir});
    if ($test$plusargs("verbose")) verbose = 1'b1;
    if (!$value$plusargs("watchdog_us=%f", watchdog_us)) watchdog_us = 150.0;
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: run %s still going after %0.1f us", test, watchdog_us));
        finish_run();
      end
    join_none
    wait (clocks_running);
    note({"run ", test});
    case (test)
      "workload": run_workload();
      "cases": run_cases();
      "switchover": run_switchover();
      "reset": run_reset();
      "hreset": run_hreset();
      "contention": run_contention();
      "testmode": run_testmode();
      default: fail({"unknown test ", test});
    endcase
    finish_run();
  end

endmodule
