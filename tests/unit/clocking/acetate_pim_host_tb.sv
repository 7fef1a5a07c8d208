`timescale 1ns/1ps

// Host-side testbench of the top: AHB-Lite registers, crossings and resets.
module acetate_pim_host_tb;

  // Reset lengths under test default to the specification's minimums.
  real RST_N_LENGTH = 64 * 1.6;
  int HRESETN_CYCLES = 16;
  int rst_n_cycles;

  initial begin
    if ($value$plusargs("rst_n_cycles=%d", rst_n_cycles)) begin
      RST_N_LENGTH = rst_n_cycles * 1.6;
    end
    if ($value$plusargs("hresetn_cycles=%d", HRESETN_CYCLES)) begin
      $display("hresetn low for %0d cycles", HRESETN_CYCLES);
    end
  end
  localparam int POLL_LIMIT = 400;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_SAMPLE_LO = 12'h010;
  localparam logic [11:0] ADDR_SAMPLE_HI = 12'h014;
  localparam logic [11:0] ADDR_POOL_PREFIX = 12'h018;
  localparam logic [11:0] ADDR_POOL_MASK = 12'h01C;
  localparam logic [11:0] ADDR_CMD = 12'h020;
  localparam logic [11:0] ADDR_CMD_STATUS = 12'h024;
  localparam logic [11:0] ADDR_DATA0 = 12'h030;
  localparam logic [11:0] ADDR_SNAPSHOT = 12'h040;
  localparam logic [11:0] ADDR_COUNTER0 = 12'h080;

  logic clk_hi = 1'b0;
  logic clk_lo = 1'b0;
  logic clk_sel = 1'b0;
  logic rst_n = 1'b0;
  logic hclk = 1'b0;
  logic hresetn = 1'b0;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic hready;
  logic hreadyout;
  logic [31:0] hrdata;
  logic hresp;
  logic [127:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic s_axis_tready;
  logic s_axis_aclk;
  logic m_axis_aclk;
  logic [15:0] scan_out;

  acetate_pim dut (
    .clk_hi(clk_hi),
    .clk_lo(clk_lo),
    .clk_sel(clk_sel),
    .rst_n(rst_n),
    .s_axis_tdata(512'd0),
    .s_axis_tuser(36'd0),
    .s_axis_tvalid(1'b0),
    .s_axis_tlast(1'b0),
    .s_axis_tready(s_axis_tready),
    .s_axis_aclk(s_axis_aclk),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(1'b1),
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
    .scan_clk(1'b0),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  // CLOCKS
  initial begin
    #0.13;
    forever begin
      #0.5;
      clk_hi = ~clk_hi;
    end
  end

  initial begin
    #0.41;
    forever begin
      #0.8;
      clk_lo = ~clk_lo;
    end
  end

  initial begin
    forever begin
      #2.0;
      hclk = ~hclk;
    end
  end

  // INTERCONNECT
  // Another slave owns the data phase unless this one was selected, and it is
  // always ready.
  logic own_data_phase = 1'b0;
  logic ready_at_edge;
  logic response_at_edge;
  logic [31:0] rdata_at_edge;

  assign hready = own_data_phase ? hreadyout : 1'b1;

  always @(posedge hclk) begin
    ready_at_edge = hready;
    response_at_edge = hresp;
    rdata_at_edge = hrdata;
  end

  always @(posedge hclk) begin
    if (!hresetn) begin
      own_data_phase <= 1'b0;
    end else if (hready) begin
      own_data_phase <= hsel & htrans[1];
    end
  end

  // CHECKS
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
  endtask

  always @(posedge hclk) begin
    if (!hresetn && hreadyout !== 1'b1 && $realtime > 20.0) begin
      fail("hreadyout low while hresetn is low");
    end
  end

  // BUS FUNCTIONAL MODEL
  logic [31:0] read_data;
  logic response;
  int waits;

  // Starts an address phase just after an edge and returns after the data phase.
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata, input logic [2:0] size);
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    hsize = size;
    do begin
      @(posedge hclk);
      #0.2;
    end while (!ready_at_edge);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = wdata;
    waits = 0;
    forever begin
      @(posedge hclk);
      #0.2;
      if (ready_at_edge) begin
        break;
      end
      waits++;
      if (waits > POLL_LIMIT) begin
        fail("data phase never ends");
        break;
      end
    end
    read_data = rdata_at_edge;
    response = response_at_edge;
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] value);
    transfer(1'b1, address, value, 3'd2);
    if (response !== 1'b0) begin
      fail($sformatf("write of 0x%03h got ERROR", address));
    end
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] value);
    transfer(1'b0, address, 32'd0, 3'd2);
    if (response !== 1'b0) begin
      fail($sformatf("read of 0x%03h got ERROR", address));
    end
    value = read_data;
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] seen;
    read_reg(address, seen);
    if (seen !== value) begin
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, address, seen, value));
    end
  endtask

  task automatic wait_status(input int bit_index, input bit value, input string what);
    logic [31:0] seen;
    int polls;
    polls = 0;
    do begin
      read_reg(ADDR_STATUS, seen);
      polls++;
    end while (seen[bit_index] !== value && polls < POLL_LIMIT);
    if (seen[bit_index] !== value) begin
      fail($sformatf("%s: STATUS[%0d] never %0d", what, bit_index, value));
    end
  endtask

  task automatic command(input logic [31:0] word, output logic [1:0] result);
    logic [31:0] seen;
    int polls;
    write_reg(ADDR_CMD, word);
    polls = 0;
    do begin
      read_reg(ADDR_CMD_STATUS, seen);
      polls++;
    end while (seen[0] !== 1'b0 && polls < POLL_LIMIT);
    if (seen[0] !== 1'b0) begin
      fail("command never finishes");
    end
    result = seen[2:1];
  endtask

  task automatic expect_command(input logic [31:0] word, input logic [1:0] result, input string what);
    logic [1:0] seen;
    command(word, seen);
    if (seen !== result) begin
      fail($sformatf("%s: command 0x%05h gave result %0d, expected %0d", what, word, seen, result));
    end
  endtask

  task automatic expect_config(input logic [31:0] sample_lo, input logic [31:0] sample_hi,
                               input logic [31:0] prefix, input logic [31:0] mask, input logic [1:0] control, input string what);
    logic [1:0] shown;
    // The ports are forced low while the core reset is asserted, so the
    // stand-in's CONTROL bits can only be seen outside it.
    shown = rst_n ? control : 2'b00;
    if (m_axis_tdata !== {mask, prefix, sample_hi, sample_lo} || {m_axis_tlast, m_axis_tvalid} !== shown) begin
      fail($sformatf("%s: core configuration %h %b", what, m_axis_tdata, {m_axis_tlast, m_axis_tvalid}));
    end
  endtask

  task automatic host_reset(input bit with_first_write);
    @(posedge hclk);
    #0.2;
    hresetn = 1'b0;
    repeat (HRESETN_CYCLES) @(posedge hclk);
    #0.2;
    hresetn = 1'b1;
    if (with_first_write) begin
      transfer(1'b1, ADDR_SAMPLE_HI, 32'h0BAD_F00D, 3'd2);
    end else begin
      transfer(1'b0, ADDR_CONTROL, 32'd0, 3'd2);
      if (read_data !== 32'h1) begin
        fail($sformatf("first read after hresetn: CONTROL 0x%08h", read_data));
      end
    end
    if (waits < 1 || response !== 1'b0) begin
      fail($sformatf("first access after hresetn: %0d wait states, response %b", waits, response));
    end
  endtask

  task automatic core_reset(input realtime length);
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
  endtask

  // A core reset that runs beside the bus accesses of the main sequence.
  bit core_reset_start = 1'b0;
  bit core_reset_running = 1'b0;

  always @(posedge core_reset_start) begin
    core_reset_running = 1'b1;
    core_reset(RST_N_LENGTH);
    core_reset_running = 1'b0;
    core_reset_start = 1'b0;
  end

  task automatic core_reset_beside();
    core_reset_start = 1'b1;
    #0.01;
  endtask

  task automatic snapshot_writes(output logic [31:0] writes);
    write_reg(ADDR_SNAPSHOT, 32'h1);
    read_reg(ADDR_COUNTER0 + 12'h4, writes);
    if (waits < 1) begin
      fail("counter read right after a snapshot write did not wait");
    end
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] value;
    logic [31:0] writes_before;
    logic [31:0] writes_after;
    logic [1:0] result;
    int step;

    // Power-up: both resets at their minimum length from a random state.
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (HRESETN_CYCLES + 2) @(posedge hclk);
    #0.2;
    hresetn = 1'b1;
    transfer(1'b0, ADDR_CONTROL, 32'd0, 3'd2);
    if (read_data !== 32'h1 || waits < 1) begin
      fail($sformatf("first access after power-up: 0x%08h, %0d wait states", read_data, waits));
    end
    expect_reg(ADDR_ID, 32'h5049_4D01, "ID");
    expect_reg(ADDR_SAMPLE_HI, 32'hFFFF_FFFF, "reset value");
    wait_status(2, 1'b0, "transfer after hresetn");
    expect_config(32'h0, 32'hFFFF_FFFF, 32'h0, 32'h0, 2'b01, "transfer during core reset");
    expect_command(32'h0, 2'd1, "command during core reset");
    if ($realtime < RST_N_LENGTH) begin
      #(RST_N_LENGTH - $realtime);
    end
    rst_n = 1'b1;
    expect_command(32'h0, 2'd1, "command during clear");
    wait_status(0, 1'b1, "core ready");

    // Register map and bus responses.
    write_reg(ADDR_ID, 32'hFFFF_FFFF);
    expect_reg(ADDR_ID, 32'h5049_4D01, "read-only ID");
    expect_reg(12'h0FC, 32'h0, "unmapped");
    expect_reg(12'h0A0, 32'h0, "past the counters");
    transfer(1'b0, ADDR_CONTROL, 32'd0, 3'd1);
    if (response !== 1'b1 || waits != 1) begin
      fail($sformatf("halfword read: response %b after %0d wait states", response, waits));
    end
    transfer(1'b1, ADDR_CONTROL, 32'h0, 3'd0);
    if (response !== 1'b1 || waits != 1) begin
      fail($sformatf("byte write: response %b after %0d wait states", response, waits));
    end
    expect_reg(ADDR_CONTROL, 32'h1, "CONTROL after a refused byte write");

    // Configuration transfer after each write.
    write_reg(ADDR_SAMPLE_LO, 32'h1000_0000);
    write_reg(ADDR_SAMPLE_HI, 32'h8000_0000);
    write_reg(ADDR_POOL_PREFIX, 32'hCB00_7100);
    write_reg(ADDR_POOL_MASK, 32'hFFFF_FF00);
    write_reg(ADDR_CONTROL, 32'h3);
    wait_status(2, 1'b0, "transfer after writes");
    expect_config(32'h1000_0000, 32'h8000_0000, 32'hCB00_7100, 32'hFFFF_FF00, 2'b11, "after writes");

    // Table commands.
    write_reg(ADDR_DATA0, 32'h1111_1111);
    write_reg(ADDR_DATA0 + 12'h4, 32'h2222_2222);
    write_reg(ADDR_DATA0 + 12'h8, 32'h3333_3333);
    write_reg(ADDR_DATA0 + 12'hC, 32'h4444_4444);
    expect_command(32'h2_0501, 2'd0, "translation write");
    expect_reg(ADDR_CMD, 32'h2_0501, "CMD read back");
    write_reg(ADDR_DATA0, 32'h0);
    expect_command(32'h2_0500, 2'd0, "translation read");
    expect_reg(ADDR_DATA0, 32'h1111_1114, "DATA0 after read");
    expect_reg(ADDR_DATA0 + 12'hC, 32'h4444_4444, "DATA3 after read");
    expect_command(32'h0_0005, 2'd2, "digest table write");
    expect_command(32'h0_000C, 2'd2, "table code 3");
    write_reg(ADDR_CMD, 32'h2_0500);
    write_reg(ADDR_CMD, 32'h2_0500);
    expect_reg(ADDR_CMD_STATUS, 32'h5, "command while busy");
    do begin
      read_reg(ADDR_CMD_STATUS, value);
    end while (value[0] === 1'b1);
    if (value !== 32'h4) begin
      fail($sformatf("refusal while busy overwritten: CMD_STATUS 0x%08h", value));
    end
    expect_command(32'h2_0500, 2'd0, "command after a busy refusal");

    // Snapshot, with reads held until it has landed.
    snapshot_writes(writes_before);
    if (writes_before !== 32'd1) begin
      fail($sformatf("snapshot: %0d table writes, expected 1", writes_before));
    end

    // Clock switch shows in STATUS.
    clk_sel = 1'b1;
    wait_status(1, 1'b1, "clk_lo active");

    // Core reset alone keeps the core configuration and refuses commands.
    core_reset_beside();
    #(RST_N_LENGTH / 2);
    expect_config(32'h1000_0000, 32'h8000_0000, 32'hCB00_7100, 32'hFFFF_FF00, 2'b11, "during core reset");
    expect_command(32'h2_0500, 2'd1, "command during core reset alone");
    if (RST_N_LENGTH > 60.0) begin
      wait_status(1, 1'b0, "clk_hi during core reset");
    end
    wait (!core_reset_running);
    wait_status(0, 1'b1, "core ready after core reset");
    wait_status(2, 1'b0, "transfer after core_ready");
    expect_config(32'h1000_0000, 32'h8000_0000, 32'hCB00_7100, 32'hFFFF_FF00, 2'b11, "after core reset");
    wait_status(1, 1'b1, "clk_lo back after core reset");
    snapshot_writes(value);
    if (value !== 32'd0) begin
      fail($sformatf("counters not cleared by the core reset: %0d", value));
    end

    // Host reset alone: registers and the core copy return to reset values,
    // and the first access after it is a write.
    host_reset(1'b1);
    expect_reg(ADDR_SAMPLE_HI, 32'h0BAD_F00D, "first write after hresetn");
    expect_reg(ADDR_CONTROL, 32'h1, "CONTROL after hresetn");
    wait_status(2, 1'b0, "transfer after hresetn alone");
    expect_config(32'h0, 32'h0BAD_F00D, 32'h0, 32'h0, 2'b01, "after hresetn alone");
    host_reset(1'b0);
    wait_status(2, 1'b0, "transfer after second hresetn");
    expect_config(32'h0, 32'hFFFF_FFFF, 32'h0, 32'h0, 2'b01, "after second hresetn");

    // Core reset swept over a table write: refused or done, never twice.
    for (step = 0; step < 24; step++) begin
      snapshot_writes(writes_before);
      write_reg(ADDR_CMD, 32'h1_0701);
      #(0.9 * step);
      core_reset(RST_N_LENGTH);
      command(32'h1_0700, result);
      wait_status(0, 1'b1, "core ready in sweep");
      read_reg(ADDR_CMD_STATUS, value);
      if (value[0] !== 1'b0) begin
        fail("command busy after the core reset sweep step");
      end
      expect_command(32'h1_0700, 2'd0, "read after core reset sweep step");
    end

    // Host reset swept over a table write: done once at most, then usable.
    for (step = 0; step < 24; step++) begin
      wait_status(0, 1'b1, "core ready before host reset step");
      snapshot_writes(writes_before);
      write_reg(ADDR_CMD, 32'h1_0901);
      #(1.3 * step);
      host_reset(1'b0);
      expect_command(32'h1_0900, 2'd0, "read after host reset sweep step");
      snapshot_writes(writes_after);
      if (writes_after - writes_before > 32'd1) begin
        fail($sformatf("table write carried out %0d times", writes_after - writes_before));
      end
    end

    // Both resets together at their minimum lengths.
    core_reset_beside();
    host_reset(1'b0);
    wait (!core_reset_running);
    wait_status(0, 1'b1, "core ready after both resets");
    wait_status(2, 1'b0, "transfer after both resets");
    expect_config(32'h0, 32'hFFFF_FFFF, 32'h0, 32'h0, 2'b01, "after both resets");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000.0;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
