// Unit testbench of the SRAM macro wrappers and their clock gates.
`timescale 1ns/1ps

module pim_sram_tb #(
  parameter int WIDTH = 128              // 128 or 64
);

  localparam real PERIOD = 1.0;
  localparam real DRIVE_DELAY = 0.1;     // ns after the edge, as from a register
  localparam real SAMPLE_LEAD = 0.1;     // ns before the edge, as into a register
  localparam string NAME = (WIDTH == 128) ? "256x128" : "256x64";
  localparam int MESSAGE_LIMIT = 10;

  logic clk = 1'b0;
  logic test_en = 1'b0;
  logic ce = 1'b0;
  logic we = 1'b0;
  logic [7:0] addr = '0;
  logic [WIDTH-1:0] wdata = '0;
  logic [WIDTH-1:0] rdata;
  logic macro_clk;

  // DUT
  // Release 2.2's wrappers have no test_en port, and their build defines
  // PIM_SRAM_NO_TEST_EN.
  if (WIDTH == 128) begin : g_128
    pim_sram_256x128 dut (
      .clk(clk),
`ifndef PIM_SRAM_NO_TEST_EN
      .test_en(test_en),
`endif
      .ce(ce),
      .we(we),
      .addr(addr),
      .wdata(wdata),
      .rdata(rdata)
    );
    assign macro_clk = dut.u_macro.clk;
  end else begin : g_64
    pim_sram_256x64 dut (
      .clk(clk),
`ifndef PIM_SRAM_NO_TEST_EN
      .test_en(test_en),
`endif
      .ce(ce),
      .we(we),
      .addr(addr),
      .wdata(wdata),
      .rdata(rdata)
    );
    assign macro_clk = dut.u_macro.clk;
  end

  initial begin
    forever begin
      #(PERIOD / 2);
      clk = ~clk;
    end
  end

  // ERRORS
  int clock_errors = 0;
  int read_errors = 0;
  int hold_errors = 0;

  function automatic void report(ref int count, input string message);
    count++;
    if (count <= MESSAGE_LIMIT) begin
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    end
  endfunction

  // MACRO CLOCK CHECK
  // The gate's latch is open while clk is low, so an edge is enabled by the
  // ce and test_en that stand at the rising edge.
  int edges = 0;
  int enabled_edges = 0;
  int test_only_edges = 0;
  int macro_pulses = 0;
  int cycle_pulses = 0;
  bit edge_enabled = 1'b0;
  logic edge_ce;
  logic edge_test_en;

  always @(posedge clk) begin
    edges++;
    edge_ce = ce;
    edge_test_en = test_en;
    edge_enabled = (ce | test_en) === 1'b1;
    if (edge_enabled) begin
      enabled_edges++;
    end
    if (test_en === 1'b1 && ce !== 1'b1) begin
      test_only_edges++;
    end
  end

  always @(posedge macro_clk) begin
    macro_pulses++;
    cycle_pulses++;
    if (clk !== 1'b1) begin
      report(clock_errors, "macro clock rose while clk was low");
    end
  end

  always @(negedge clk) begin
    if (cycle_pulses != (edge_enabled ? 1 : 0)) begin
      report(clock_errors, $sformatf("edge %0d: macro clock pulsed %0d times, expected %0d (ce %b, test_en %b at the edge)",
                                     edges, cycle_pulses, edge_enabled ? 1 : 0, edge_ce, edge_test_en));
    end
    cycle_pulses = 0;
  end

  // ACCESS CHECK
  // The macro's read data is valid from the read edge and is taken one
  // cycle later. While no edge clocks the macro it must hold the last read.
  typedef enum {NO_DATA, READ_DATA, HELD_DATA} data_state_t;

  logic [WIDTH-1:0] reference [0:255];
  logic [WIDTH-1:0] expected;
  data_state_t data_state = NO_DATA;
  bit idle_before = 1'b0;
  int writes = 0;
  int reads = 0;
  int reads_after_idle = 0;
  int held_cycles = 0;

  initial begin
    forever begin
      @(posedge clk);
      if (ce === 1'b1 && we === 1'b1) begin
        reference[addr] = wdata;
        writes++;
        data_state = NO_DATA;
      end else if (ce === 1'b1) begin
        expected = reference[addr];
        data_state = READ_DATA;
        if (idle_before) begin
          reads_after_idle++;
        end
      end else if (test_en === 1'b1) begin
        data_state = NO_DATA;
      end else if (data_state != NO_DATA) begin
        data_state = HELD_DATA;
      end
      idle_before = ce !== 1'b1 && test_en !== 1'b1;

      #(PERIOD - SAMPLE_LEAD);
      if (macro_clk !== 1'b0) begin
        report(clock_errors, $sformatf("macro clock is %b in the low phase", macro_clk));
      end
      if (data_state == READ_DATA) begin
        reads++;
        if (rdata !== expected) begin
          report(read_errors, $sformatf("read returned %h, expected %h", rdata, expected));
        end
      end else if (data_state == HELD_DATA) begin
        held_cycles++;
        if (rdata !== expected) begin
          report(hold_errors, $sformatf("read data changed to %h in an idle cycle, expected %h held", rdata, expected));
        end
      end
    end
  end

  // STIMULUS
  // Every drive sets what the next rising edge sees. A late drive comes in
  // the low phase, as a latch-based gate allows.
  function automatic logic [WIDTH-1:0] random_word();
    logic [WIDTH-1:0] word;
    for (int bit_index = 0; bit_index < WIDTH; bit_index += 32) begin
      word[bit_index +: 32] = $urandom;
    end
    return word;
  endfunction

  task automatic drive(input bit ce_value, input bit test_value, input bit we_value, input logic [7:0] addr_value,
                       input logic [WIDTH-1:0] data_value, input bit late = 1'b0);
    @(posedge clk);
    if (late) begin
      @(negedge clk);
      #(PERIOD / 4);
    end else begin
      #(DRIVE_DELAY);
    end
    ce = ce_value;
    test_en = test_value;
    we = we_value;
    addr = addr_value;
    wdata = data_value;
  endtask

  // Inputs other than the enables carry random values while ce is low.
  task automatic idle(input int cycles, input bit test_value = 1'b0);
    repeat (cycles) begin
      drive(1'b0, test_value, 1'($urandom), 8'($urandom), random_word());
    end
  endtask

  task automatic write(input logic [7:0] addr_value, input bit test_value = 1'b0, input bit late = 1'b0);
    drive(1'b1, test_value, 1'b1, addr_value, random_word(), late);
  endtask

  task automatic read(input logic [7:0] addr_value, input bit test_value = 1'b0, input bit late = 1'b0);
    drive(1'b1, test_value, 1'b0, addr_value, random_word(), late);
  endtask

  task automatic access(input bit test_value = 1'b0);
    if ($urandom_range(1)) begin
      write(8'($urandom), test_value);
    end else begin
      read(8'($urandom), test_value);
    end
  endtask

  // The enable rises and falls inside the high phase, where the latch is
  // closed, so it must not reach the macro.
  task automatic glitch(input bit on_test_en);
    @(posedge clk);
    #(DRIVE_DELAY);
    ce = 1'b0;
    test_en = 1'b0;
    #(PERIOD / 4);
    if (on_test_en) begin
      test_en = 1'b1;
    end else begin
      ce = 1'b1;
    end
    #(PERIOD / 8);
    ce = 1'b0;
    test_en = 1'b0;
  endtask

  initial begin
    int cycles;
    int density;
    logic [7:0] address;

    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 3000;
    end

    // Idle, then a burst that writes every word
    idle(8);
    for (int index = 0; index < 256; index++) begin
      write(8'(index));
    end
    idle(2);

    // Single accesses between gaps of one to five cycles
    repeat (40) begin
      access();
      idle($urandom_range(5, 1));
    end

    // Back to back single cycles
    repeat (20) begin
      access();
      idle(1);
    end

    // Bursts of two to sixteen
    repeat (20) begin
      repeat ($urandom_range(16, 2)) begin
        access();
      end
      idle($urandom_range(3, 1));
    end

    // test_en alone, single and in bursts
    repeat (10) begin
      idle(1, 1'b1);
      idle(2);
    end
    idle(8, 1'b1);
    idle(2);

    // Both together, and test_en across a burst
    repeat (10) begin
      access(1'b1);
      idle(1);
    end
    idle(2, 1'b1);
    repeat (8) begin
      access(1'b1);
    end
    idle(2, 1'b1);
    idle(2);

    // Enables that arrive in the low phase
    repeat (10) begin
      read(8'($urandom), 1'b0, 1'b1);
      drive(1'b0, 1'b0, 1'b0, '0, '0, 1'b1);
      write(8'($urandom), 1'b0, 1'b1);
      drive(1'b0, 1'b1, 1'b0, '0, '0, 1'b1);
      drive(1'b0, 1'b0, 1'b0, '0, '0, 1'b1);
    end

    // Enables that pulse in the high phase only
    repeat (10) begin
      glitch(1'b0);
      glitch(1'b1);
    end
    idle(2);

    // A read held over a long idle, then read again
    repeat (10) begin
      address = 8'($urandom);
      read(address);
      idle($urandom_range(40, 10));
      read(address);
      idle(1);
    end

    // Random traffic at a density drawn every 64 cycles
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (cycle % 64 == 0) begin
        density = $urandom_range(95, 5);
      end
      if ($urandom_range(99) < density) begin
        access($urandom_range(99) < 5);
      end else begin
        idle(1, $urandom_range(99) < 5);
      end
    end

    // Every word read back after idle cycles
    for (int index = 0; index < 256; index++) begin
      idle($urandom_range(2));
      read(8'(index));
    end
    idle(4);
    @(posedge clk);
    #(PERIOD / 2);

    $display("FIGURE %s edges %0d enabled %0d test_en_only %0d macro_pulses %0d", NAME, edges, enabled_edges,
             test_only_edges, macro_pulses);
    $display("FIGURE %s writes %0d reads %0d reads_after_idle %0d held_cycles %0d", NAME, writes, reads,
             reads_after_idle, held_cycles);
    if (macro_pulses != enabled_edges) begin
      report(clock_errors, $sformatf("macro clock pulsed on %0d edges, expected %0d", macro_pulses, enabled_edges));
    end
    $display("ERRORS %s clock %0d read %0d hold %0d", NAME, clock_errors, read_errors, hold_errors);
    if (clock_errors + read_errors + hold_errors == 0 && reads > 0 && held_cycles > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule

// TOPS
module pim_sram_256x128_tb;
  pim_sram_tb #(.WIDTH(128)) bench ();
endmodule

module pim_sram_256x64_tb;
  pim_sram_tb #(.WIDTH(64)) bench ();
endmodule
