`timescale 1ns/1ps

// Switchover testbench of the core clock mux.
module pim_clock_mux_tb;

  // The reset length under test is the specification's minimum for rst_n.
  localparam real HI_HALF = 0.5;
  localparam real LO_HALF = 0.8;
  localparam real SCAN_HALF = 5.0;
  localparam real MIN_PULSE = 0.5;
  localparam real RESET_LENGTH = 64 * 2 * LO_HALF;
  localparam real SWITCH_LIMIT = 30.0;     // ns from a clk_sel change to the new leg on
  localparam real PARK_LIMIT = 30.0;       // ns from rst_n low to the clk_hi leg on

  logic clk_hi = 1'b0;
  logic clk_lo = 1'b0;
  logic scan_clk = 1'b0;
  logic clk_sel = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic core_clk;
  logic lo_active;

  pim_clock_mux dut (
    .clk_hi(clk_hi),
    .clk_lo(clk_lo),
    .clk_sel(clk_sel),
    .rst_n(rst_n),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .core_clk(core_clk),
    .lo_active(lo_active)
  );

  // CLOCKS
  bit hi_running = 1'b1;
  bit lo_running = 1'b1;
  int lo_offset_ps = 0;

  initial begin
    forever begin
      #(HI_HALF);
      clk_hi = hi_running ? ~clk_hi : 1'b1;
    end
  end

  initial begin
    if (!$value$plusargs("lo_offset_ps=%d", lo_offset_ps)) begin
      lo_offset_ps = 0;
    end
    #(lo_offset_ps / 1000.0);
    forever begin
      #(LO_HALF);
      clk_lo = lo_running ? ~clk_lo : 1'b1;
    end
  end

  initial begin
    forever begin
      #(SCAN_HALF);
      scan_clk = ~scan_clk;
    end
  end

  // CHECKERS
  int errors = 0;
  bit monitor_on = 1'b0;
  bit monitor_arm = 1'b0;              // start checking at the next edge
  realtime last_edge = 0.0;
  realtime shortest = 1000.0;
  realtime longest_gap = 0.0;          // longest low phase outside shift
  int pulses = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
  endtask

  always @(core_clk) begin
    if (monitor_arm) begin
      monitor_on = 1'b1;
      monitor_arm = 1'b0;
    end else if (monitor_on) begin
      if ($realtime - last_edge < MIN_PULSE - 0.0005) begin
        fail($sformatf("core clock %s pulse of %0.3f ns", core_clk ? "low" : "high", $realtime - last_edge));
      end
      if ($realtime - last_edge < shortest) begin
        shortest = $realtime - last_edge;
      end
      if (core_clk && !test_mode && $realtime - last_edge > longest_gap) begin
        longest_gap = $realtime - last_edge;
      end
      pulses++;
    end
    last_edge = $realtime;
  end

  always @(dut.hi_enable or dut.lo_enable or dut.hi_gclk or dut.lo_gclk) begin
    if (monitor_on && dut.hi_enable === 1'b1 && dut.lo_enable === 1'b1) begin
      fail("both gate enables on");
    end
    if (monitor_on && dut.hi_gclk === 1'b1 && dut.lo_gclk === 1'b1) begin
      fail("both gated clocks high");
    end
  end

  always @(core_clk or scan_clk) begin
    #0.001;
    if (monitor_on && test_mode && core_clk !== scan_clk) begin
      fail("core clock differs from scan_clk in test mode");
    end
  end

  // Token protocol: an offer rises only at a falling edge after the one that
  // took the leg's enable low, and a leg enables only while it holds the token.
  logic hi_enable_at_edge;
  logic hi_give_at_edge;
  logic lo_enable_at_edge;
  logic lo_give_at_edge;

  always @(negedge clk_hi) begin
    hi_enable_at_edge = dut.hi_enable;
    hi_give_at_edge = dut.hi_give;
    #0.01;
    if (monitor_on && hi_give_at_edge === 1'b0 && dut.hi_give === 1'b1 && hi_enable_at_edge !== 1'b0) begin
      fail("clk_hi leg offers within one edge of its enable");
    end
    if (monitor_on && dut.hi_enable === 1'b1 && dut.hi_token !== 1'b1) begin
      fail("clk_hi leg enabled without the token");
    end
  end

  always @(negedge clk_lo) begin
    lo_enable_at_edge = dut.lo_enable;
    lo_give_at_edge = dut.lo_give;
    #0.01;
    if (monitor_on && lo_give_at_edge === 1'b0 && dut.lo_give === 1'b1 && lo_enable_at_edge !== 1'b0) begin
      fail("clk_lo leg offers within one edge of its enable");
    end
    if (monitor_on && dut.lo_enable === 1'b1 && dut.lo_token !== 1'b1) begin
      fail("clk_lo leg enabled without the token");
    end
  end

  // STEPS
  realtime longest_switch = 0.0;
  realtime longest_park = 0.0;

  function automatic bit settled(input bit select);
    return dut.lo_enable === select && dut.hi_enable === !select && dut.hi_token === !select && dut.lo_token === select;
  endfunction

  task automatic wait_settled(input bit select, input realtime limit, input string what);
    realtime start;
    start = $realtime;
    while (!settled(select) && $realtime - start < limit) begin
      #0.05;
    end
    if (!settled(select)) begin
      fail($sformatf("%s: clk_%s leg not on after %0.1f ns", what, select ? "lo" : "hi", limit));
    end else if ($realtime - start > longest_switch) begin
      longest_switch = $realtime - start;
    end
  endtask

  task automatic check_period(input bit select);
    realtime rise;
    realtime high;
    @(posedge core_clk);
    rise = $realtime;
    @(negedge core_clk);
    high = $realtime - rise;
    if (high < (select ? 2 * LO_HALF : 2 * HI_HALF) / 2 - 0.001 || high > (select ? 2 * LO_HALF : 2 * HI_HALF) / 2 + 0.001) begin
      fail($sformatf("core clock high for %0.3f ns on clk_%s", high, select ? "lo" : "hi"));
    end
  endtask

  task automatic reset_pulse(input realtime length, input bit check_park);
    realtime start;
    rst_n = 1'b0;
    start = $realtime;
    if (check_park) begin
      while (!settled(1'b0) && $realtime - start < PARK_LIMIT) begin
        #0.05;
      end
      if (!settled(1'b0)) begin
        fail("clk_hi leg not on during reset");
      end else if ($realtime - start > longest_park) begin
        longest_park = $realtime - start;
      end
    end
    #(length - ($realtime - start));
    rst_n = 1'b1;
  endtask

  initial begin
    int step;

    // Power-up from a random state with both source clocks running.
    clk_sel = 1'b1;
    rst_n = 1'b0;
    #(PARK_LIMIT);
    monitor_on = 1'b1;
    if (!settled(1'b0)) begin
      fail("clk_hi leg not on at the end of the power-up bound");
    end
    #(RESET_LENGTH - PARK_LIMIT);
    rst_n = 1'b1;
    wait_settled(1'b1, SWITCH_LIMIT, "release");
    check_period(1'b1);

    // Plain switches at swept phases.
    for (step = 0; step < 40; step++) begin
      #(0.137 * step);
      clk_sel = ~clk_sel;
      wait_settled(clk_sel, SWITCH_LIMIT, "switch");
      check_period(clk_sel);
    end

    // Reversals during a switch, swept over its whole length.
    for (step = 0; step < 120; step++) begin
      #(3.0 + 0.071 * step);
      clk_sel = ~clk_sel;
      #(0.13 * step);
      clk_sel = ~clk_sel;
      if (step % 3 == 0) begin
        #(0.05 * step);
        clk_sel = ~clk_sel;
      end
      wait_settled(clk_sel, 2 * SWITCH_LIMIT, "reversal");
      check_period(clk_sel);
    end

    // Reset at the minimum length at swept phases, starting on clk_lo.
    clk_sel = 1'b1;
    wait_settled(1'b1, SWITCH_LIMIT, "before reset");
    for (step = 0; step < 40; step++) begin
      @(posedge clk_hi);
      #(HI_HALF * 2 - 0.010 - ((53 * step) % 990) / 1000.0);
      reset_pulse(RESET_LENGTH, 1'b1);
      wait_settled(1'b1, SWITCH_LIMIT, "after reset");
    end

    // Reset just before a clk_hi rising edge and during switches.
    for (step = 0; step < 40; step++) begin
      @(posedge clk_hi);
      #(HI_HALF * 2 - 0.010);
      clk_sel = ~clk_sel;
      #(0.19 * step);
      reset_pulse(RESET_LENGTH, 1'b1);
      wait_settled(clk_sel, SWITCH_LIMIT, "reset during switch");
    end

    // Reset pulses shorter than the minimum must not glitch or hang the mux.
    for (step = 0; step < 40; step++) begin
      #(0.31 * step);
      reset_pulse(0.2 + 0.23 * step, 1'b0);
      wait_settled(clk_sel, SWITCH_LIMIT, "short reset");
    end

    // Reset pulses shorter than the minimum in the middle of switches.
    for (step = 0; step < 80; step++) begin
      #(0.41 * (step % 7));
      clk_sel = ~clk_sel;
      #(0.17 * step);
      reset_pulse(0.3 + 0.21 * (step % 13), 1'b0);
      wait_settled(clk_sel, 2 * SWITCH_LIMIT, "short reset during switch");
      check_period(clk_sel);
    end

    // Shift: scan_clk alone with the functional clocks running, then parked high.
    @(negedge scan_clk);
    monitor_on = 1'b0;
    test_mode = 1'b1;
    #1.0;
    monitor_arm = 1'b1;
    #100.0;
    hi_running = 1'b0;
    lo_running = 1'b0;
    #100.0;
    if (clk_hi !== 1'b1 || clk_lo !== 1'b1) begin
      fail("functional clocks not parked high");
    end
    hi_running = 1'b1;
    lo_running = 1'b1;
    #20.0;
    @(negedge scan_clk);
    monitor_on = 1'b0;
    test_mode = 1'b0;
    #1.0;
    monitor_arm = 1'b1;
    wait_settled(clk_sel, SWITCH_LIMIT, "after shift");
    clk_sel = ~clk_sel;
    wait_settled(clk_sel, SWITCH_LIMIT, "switch after shift");
    check_period(clk_sel);

    $display("FIGURE mux_pulses %0d", pulses);
    $display("FIGURE mux_shortest_pulse_ns %0.3f", shortest);
    $display("FIGURE mux_longest_gap_ns %0.3f", longest_gap);
    $display("FIGURE mux_longest_switch_ns %0.3f", longest_switch);
    $display("FIGURE mux_longest_park_ns %0.3f", longest_park);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #100000.0;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
