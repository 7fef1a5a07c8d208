`timescale 1ns/1ps

// Four-state bench that checks the control outputs of acetate_pim after reset.
module xprop_tb;

  // RESET LENGTHS
  localparam int CORE_RESET_LO_CYCLES = 64;
  localparam int HOST_RESET_CYCLES = 16;

  // LIMITS
  localparam int READY_POLLS = 200;
  localparam int SWITCH_POLLS = 50;
  localparam int AHB_WAIT_LIMIT = 64;
  localparam int DRAIN_CYCLES = 200;
  localparam real RUN_LIMIT_NS = 20000.0;
  localparam int REPORT_LIMIT = 5;             // messages for each signal

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_CMD_STATUS = 12'h024;
  localparam logic [11:0] REG_SNAPSHOT = 12'h040;
  localparam logic [11:0] REG_PACKETS = 12'h080;
  localparam logic [11:0] REG_RECORDS = 12'h094;

  // CLOCKS
  // Periods in ns: the first grade's, scaled by +period_ns (the clk_hi period,
  // 1.0 unless given), as the top-level testbench derives its clocks.
  function automatic real scaled(input real base);
    real value;
    if (!$value$plusargs("period_ns=%f", value)) value = 1.0;
    return base * value;
  endfunction
  real PERIOD_HI = scaled(1.0);
  real PERIOD_LO = scaled(1.6);
  real PERIOD_H = scaled(4.0);
  real PERIOD_SCAN = scaled(10.0);
  localparam real STREAM_SKEW = 0.1;
  localparam real HOST_SKEW = 0.4;

  logic clk_hi = 1'b0;
  logic clk_lo = 1'b0;
  logic hclk = 1'b0;
  logic scan_clk = 1'b0;

  initial begin
    fork
      forever #(PERIOD_HI / 2.0) clk_hi = ~clk_hi;
      begin
        #0.137;
        forever #(PERIOD_LO / 2.0) clk_lo = ~clk_lo;
      end
      begin
        #0.291;
        forever #(PERIOD_H / 2.0) hclk = ~hclk;
      end
      begin
        #0.733;
        forever #(PERIOD_SCAN / 2.0) scan_clk = ~scan_clk;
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
  logic m_axis_tready = 1'b1;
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

  // REPORTING
  int failures = 0;
  int unknowns = 0;
  int unknowns_of[string];

  function automatic void fail(input string text);
    failures++;
    $error("XPROP %s", text);
  endfunction

  function automatic void unknown(input string name, input string value);
    unknowns++;
    if (!unknowns_of.exists(name)) unknowns_of[name] = 0;
    unknowns_of[name]++;
    if (unknowns_of[name] <= REPORT_LIMIT) $error("XPROP unknown %s = %s at %0.3f ns", name, value, $realtime);
  endfunction

  // RESETS
  // Each reset is held for exactly its minimum length from time zero, with
  // every clock running. The specification's lengths guarantee that the reset
  // has acted by the end of them, so the outputs of a domain are checked from
  // the release of its reset on.
  bit host_checked = 1'b0;
  bit core_checked = 1'b0;

  // The design's own assertions stay off until rst_n is released, because
  // their disable conditions are unknown while the reset synchronizers fill.
  initial begin
    $assertoff(0, dut);
    fork
      begin
        #(HOST_RESET_CYCLES * PERIOD_H);
        hresetn = 1'b1;
        host_checked = 1'b1;
      end
      begin
        #(CORE_RESET_LO_CYCLES * PERIOD_LO);
        rst_n = 1'b1;
        core_checked = 1'b1;
        $asserton(0, dut);
      end
    join_none
  end

  // SAMPLING
  // Samples fall on a 100 ps grid offset by 50 ps, which no clock edge or
  // input change of this bench meets.
  int samples = 0;
  int record_samples = 0;

  // At the first sample no reset has acted yet, so some output must still be
  // unknown there, or the run did not start from X and proves nothing.
  initial begin
    #0.05;
    if (!$isunknown({hreadyout, hresp, s_axis_tready, m_axis_tvalid, m_axis_tlast, s_axis_aclk, m_axis_aclk})) begin
      fail("every control output is known before any reset has acted, so the run did not start from X");
    end
    forever begin
      if (host_checked) begin
        if ($isunknown(hreadyout)) unknown("hreadyout", $sformatf("%b", hreadyout));
        if ($isunknown(hresp)) unknown("hresp", $sformatf("%b", hresp));
      end
      if (core_checked) begin
        if ($isunknown(s_axis_tready)) unknown("s_axis_tready", $sformatf("%b", s_axis_tready));
        if ($isunknown(m_axis_tvalid)) unknown("m_axis_tvalid", $sformatf("%b", m_axis_tvalid));
        if ($isunknown(m_axis_tlast)) unknown("m_axis_tlast", $sformatf("%b", m_axis_tlast));
        if ($isunknown(s_axis_aclk)) unknown("s_axis_aclk", $sformatf("%b", s_axis_aclk));
        if ($isunknown(m_axis_aclk)) unknown("m_axis_aclk", $sformatf("%b", m_axis_aclk));
        if (m_axis_tvalid === 1'b1) begin
          record_samples++;
          if ($isunknown(m_axis_tdata)) unknown("m_axis_tdata", $sformatf("%h", m_axis_tdata));
        end
      end
      if (host_checked || core_checked) samples++;
      #0.1;
    end
  end

  // RECORDS
  // Counted at the falling edge, where the values hold until the transfer edge.
  int records = 0;

  always @(negedge m_axis_aclk) begin
    if (core_checked && m_axis_tvalid === 1'b1 && m_axis_tready) records++;
  end

  // HOST BUS
  // The bench is the interconnect of a single slave: hready follows hreadyout
  // during the data phase and is high otherwise.
  logic data_phase = 1'b0;
  int reads = 0;

  assign hready = data_phase ? hreadyout : 1'b1;

  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic response);
    logic ready;
    int waited;

    @(posedge hclk);
    #HOST_SKEW;
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr = address;
    hsize = 3'd2;

    @(posedge hclk);
    #HOST_SKEW;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    data_phase = 1'b1;

    // Outputs are read at the falling edge, where they hold until the next rising edge.
    waited = 0;
    forever begin
      @(negedge hclk);
      ready = hreadyout;
      read_data = hrdata;
      response = hresp;
      @(posedge hclk);
      if (ready === 1'b1) break;
      waited++;
      if (waited > AHB_WAIT_LIMIT) begin
        fail($sformatf("no response from address %h", address));
        break;
      end
    end
    #HOST_SKEW;
    data_phase = 1'b0;

    if (response !== 1'b0) fail($sformatf("response %b from address %h", response, address));
    if (!write) begin
      reads++;
      if ($isunknown(read_data)) unknown($sformatf("hrdata from %h", address), $sformatf("%h", read_data));
    end
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    logic response;
    ahb_transfer(1'b0, address, 32'd0, data, response);
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    logic response;
    ahb_transfer(1'b1, address, data, ignored, response);
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    ahb_read(address, data);
    if (data !== expected) fail($sformatf("read %h from address %h, expected %h", data, address, expected));
  endtask

  // Polls STATUS until the given bit reads 1.
  task automatic wait_status(input int bit_index, input int polls, input string what);
    logic [31:0] status;
    for (int poll = 0; poll < polls; poll++) begin
      ahb_read(REG_STATUS, status);
      if (status[bit_index] === 1'b1) return;
    end
    fail($sformatf("STATUS shows no %s after %0d polls", what, polls));
  endtask

  // PACKET STREAM
  typedef struct {
    int idle;
    logic last;
    logic [35:0] user;
    logic [511:0] data;
  } beat_t;

  beat_t beats[$];
  int beats_sent = 0;
  logic ready_seen = 1'b0;

  task automatic load_beats(input string path, input int packets);
    int handle;
    int count;
    int idle;
    int last;
    logic [35:0] user;
    logic [511:0] data;
    string line;
    int lasts;

    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail({"cannot open ", path});
      return;
    end
    lasts = 0;
    while ($fgets(line, handle) != 0 && lasts < packets + 1) begin
      if (line.len() < 2 || line.getc(0) == "#") continue;
      count = $sscanf(line, "%h %h %h %h", idle, last, user, data);
      if (count != 4 || last > 1) begin
        fail({"unparsed line in ", path, ": ", line});
        continue;
      end
      beats.push_back('{idle, last[0], user, data});
      if (last == 1) lasts++;
    end
    $fclose(handle);
    if (lasts < packets + 1) fail($sformatf("%s holds fewer than %0d packets after its flush beat", path, packets));
  endtask

  always @(negedge s_axis_aclk) ready_seen = s_axis_tready;

  // Drives beats first to last, one per core cycle where idle allows, with the
  // normal handshake. A beat is taken at the rising edge that follows a falling
  // edge with tready high.
  task automatic send_beats(input int first, input int last);
    for (int index = first; index <= last; index++) begin
      repeat (beats[index].idle) begin
        @(posedge s_axis_aclk);
        #STREAM_SKEW;
      end
      s_axis_tvalid = 1'b1;
      s_axis_tlast = beats[index].last;
      s_axis_tuser = beats[index].user;
      s_axis_tdata = beats[index].data;
      do begin
        @(posedge s_axis_aclk);
      end while (ready_seen !== 1'b1);
      beats_sent++;
      #STREAM_SKEW;
      s_axis_tvalid = 1'b0;
      s_axis_tlast = 1'b0;
    end
  endtask

  // SEQUENCE
  initial begin
    string path;
    int packets;
    int half;
    logic [31:0] value;

    if (!$value$plusargs("beats=%s", path)) begin
      fail("no +beats=FILE given");
      $finish;
    end
    if (!$value$plusargs("packets=%d", packets)) packets = 20;
    load_beats(path, packets);

    wait (host_checked && core_checked);

    // Register reads from reset values
    expect_read(REG_ID, 32'h5049_4D01);
    expect_read(REG_CONTROL, 32'h0000_0001);
    expect_read(REG_CMD_STATUS, 32'h0000_0000);
    wait_status(0, READY_POLLS, "core_ready");

    // Packets on clk_hi, then on clk_lo after a switch. The first beat of the
    // file is the flush beat.
    half = 1 + 3 * (packets / 2);
    send_beats(0, half - 1);
    clk_sel = 1'b1;
    wait_status(1, SWITCH_POLLS, "clk_lo_active");
    send_beats(half, beats.size() - 1);
    repeat (DRAIN_CYCLES) @(posedge s_axis_aclk);

    // Counters from a snapshot
    ahb_write(REG_SNAPSHOT, 32'd1);
    ahb_read(REG_PACKETS, value);
    if (value !== packets) fail($sformatf("PACKETS reads %0d, expected %0d", value, packets));
    ahb_read(REG_RECORDS, value);
    if (value !== records) fail($sformatf("RECORDS reads %0d, while %0d records left m_axis", value, records));

    if (records == 0) fail("no record left m_axis, so m_axis_tdata went unchecked");
    if (samples == 0) fail("no output was sampled");
    $display("XPROP samples %0d, record samples %0d, host reads %0d, beats %0d, records %0d, unknowns %0d",
             samples, record_samples, reads, beats_sent, records, unknowns);
    if (failures == 0 && unknowns == 0) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL");
    end
    $finish;
  end

  initial begin
    #RUN_LIMIT_NS;
    fail($sformatf("run limit of %0.0f ns reached", RUN_LIMIT_NS));
    $display("XPROP FAIL");
    $finish;
  end

endmodule
