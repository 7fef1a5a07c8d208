`timescale 1ns/1ps

// Shift bench for the scan chains of a stitched acetate_pim netlist.
module scan_tb;

  localparam int CHAINS = 16;
  localparam int PATTERN_CYCLES = 96;      // compared cycles in each phase, beyond the fill
  localparam int REPORT_LIMIT = 4;         // messages for each chain

  // CLOCKS
  // The functional clocks run at their own rates while the chains shift, then
  // stay parked high for the second phase.
  // Periods in ns: the first grade's, scaled by +period_ns (the clk_hi period,
  // 1.0 unless given), as the top-level testbench derives its clocks.
  function automatic real scaled(input real base);
    real value;
    if (!$value$plusargs("period_ns=%f", value)) value = 1.0;
    return base * value;
  endfunction
  real PERIOD_SCAN = scaled(10.0);
  real PERIOD_HI = scaled(1.0);
  real PERIOD_LO = scaled(1.6);
  real PERIOD_H = scaled(4.0);

  bit parked = 1'b0;
  logic scan_clk = 1'b0;
  logic clk_hi = 1'b0;
  logic clk_lo = 1'b0;
  logic hclk = 1'b0;

  initial begin
    fork
      forever #(PERIOD_SCAN / 2.0) scan_clk = ~scan_clk;
      forever #(PERIOD_HI / 2.0) clk_hi = parked ? 1'b1 : ~clk_hi;
      begin
        #0.137;
        forever #(PERIOD_LO / 2.0) clk_lo = parked ? 1'b1 : ~clk_lo;
      end
      begin
        #0.291;
        forever #(PERIOD_H / 2.0) hclk = parked ? 1'b1 : ~hclk;
      end
    join_none
  end

  // DEVICE UNDER TEST
  logic clk_sel = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  wire s_axis_tready;
  wire s_axis_aclk;
  wire [127:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  wire m_axis_aclk;
  wire hreadyout;
  wire [31:0] hrdata;
  wire hresp;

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
    .hsel(1'b0),
    .haddr(12'd0),
    .htrans(2'b00),
    .hwrite(1'b0),
    .hsize(3'd2),
    .hwdata(32'd0),
    .hready(1'b1),
    .hreadyout(hreadyout),
    .hrdata(hrdata),
    .hresp(hresp),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CHAIN TABLE
  // One line per chain from the netlist tracer: index, length in flops and
  // 1 where scan_out is the inverse of scan_in. Length -1 marks a chain the
  // tracer could not follow.
  int length[CHAINS];
  bit inverted[CHAINS];
  int failures = 0;

  task automatic load_chains(input string path);
    int handle;
    int count;
    int index;
    int chain_length;
    int invert;
    string line;
    bit seen[CHAINS];

    handle = $fopen(path, "r");
    if (handle == 0) begin
      $error("SCAN cannot open %s", path);
      failures++;
      return;
    end
    while ($fgets(line, handle) != 0) begin
      if (line.len() < 2 || line.getc(0) == "#") continue;
      count = $sscanf(line, "%d %d %d", index, chain_length, invert);
      if (count != 3 || index < 0 || index >= CHAINS || seen[index]) begin
        $error("SCAN unparsed line in %s: %s", path, line);
        failures++;
        continue;
      end
      seen[index] = 1'b1;
      length[index] = chain_length;
      inverted[index] = invert != 0;
    end
    $fclose(handle);
    foreach (seen[chain]) begin
      if (!seen[chain]) begin
        $error("SCAN chain %0d missing from %s", chain, path);
        failures++;
        length[chain] = -1;
      end
    end
  endtask

  // PATTERN
  // A hash of chain and edge number, so that every chain carries its own
  // sequence and no shift of one sequence resembles another.
  int unsigned seed = 1;

  function automatic logic pattern(input int chain, input int edge_number);
    logic [31:0] value;
    value = edge_number * 32'h9E37_79B1 + chain * 32'h7F4A_7C15 + seed;
    value ^= value >> 16;
    value *= 32'h85EB_CA6B;
    value ^= value >> 13;
    value *= 32'hC2B2_AE35;
    value ^= value >> 16;
    return value[0];
  endfunction

  // SHIFT AND COMPARE
  // scan_in changes and scan_out is sampled at the falling edge of scan_clk,
  // halfway between the rising edges that shift. After rising edge n, chain
  // output i shows the bit that its input held before rising edge n - L + 1.
  int compared[CHAINS];
  int compared_parked[CHAINS];
  int mismatches[CHAINS];

  initial begin
    string path;
    int longest;
    int edges;
    int fill_end;
    logic expected;

    if (!$value$plusargs("chains=%s", path)) begin
      $error("SCAN no +chains=FILE given");
      $finish;
    end
    void'($value$plusargs("seed=%d", seed));
    load_chains(path);

    longest = 0;
    foreach (length[chain]) begin
      if (length[chain] < 1) begin
        $error("SCAN scan_out[%0d] has no traced chain", chain);
        failures++;
      end else if (length[chain] > longest) begin
        longest = length[chain];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern(chain, 1);
    edges = 0;
    fill_end = longest + PATTERN_CYCLES;
    while (edges < 2 * fill_end) begin
      @(posedge scan_clk);
      edges++;
      if (edges == fill_end) parked = 1'b1;
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] < 1 || edges < length[chain]) continue;
        expected = pattern(chain, edges - length[chain] + 1) ^ inverted[chain];
        if (scan_out[chain] !== expected) begin
          mismatches[chain]++;
          if (mismatches[chain] <= REPORT_LIMIT) begin
            $error("SCAN scan_out[%0d] is %b after edge %0d, expected %b (chain of %0d flops%s)", chain,
                   scan_out[chain], edges, expected, length[chain], inverted[chain] ? ", inverted" : "");
          end
        end
        compared[chain]++;
        if (edges > fill_end + length[chain]) compared_parked[chain]++;
      end
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern(chain, edges + 1);
    end

    foreach (length[chain]) begin
      if (length[chain] < 1) continue;
      $display("SCAN chain %0d: %0d flops%s, %0d cycles compared, %0d with parked clocks, %0d mismatches", chain,
               length[chain], inverted[chain] ? ", inverted" : "", compared[chain], compared_parked[chain],
               mismatches[chain]);
      if (mismatches[chain] > 0) failures++;
      if (compared_parked[chain] < PATTERN_CYCLES) begin
        $error("SCAN chain %0d: only %0d cycles compared with parked clocks", chain, compared_parked[chain]);
        failures++;
      end
    end
    $display("SCAN %0d edges of scan_clk, longest chain %0d flops", edges, longest);
    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
