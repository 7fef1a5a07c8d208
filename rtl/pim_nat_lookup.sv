// Four-way translation table, its compare and the translated-back digest.
module pim_nat_lookup
  import pim_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic test_en,

  input  logic lookup_valid,
  input  logic [7:0] lookup_set,

  input  logic stage0_valid,
  input  logic stage0_lookup,
  input  logic stage0_src_keyed,
  input  logic stage0_dst_keyed,
  input  logic [31:0] stage0_addr,
  input  logic [15:0] stage0_port,
  input  logic [7:0] stage0_proto,
  input  logic [31:0] stage0_din,
  input  logic stage0_err,
  input  logic [3:0] stage0_tap,
  input  logic [31:0] stage0_ts,

  input  logic host_valid,                 // never in the cycle of lookup_valid
  input  logic [1:0] host_op,
  input  logic [7:0] host_set,
  input  logic [1:0] host_way,
  input  logic [127:0] host_wdata,
  output logic host_done,
  output logic [127:0] host_rdata,

  output logic back_valid,
  output logic back_err,
  output logic back_nat_hit,
  output logic [31:0] back_din,
  output logic [31:0] back_dback,
  output logic [REF_BITS-1:0] back_ref,
  output logic [3:0] back_tap,
  output logic [31:0] back_ts
);

  // MACRO CONTROL REGISTERS
  logic [7:0] mem_addr;
  logic [NAT_WAYS-1:0] mem_ce;
  logic mem_we;
  logic [127:0] mem_wdata;
  logic [NAT_WAYS-1:0][127:0] mem_rdata;
  logic [NAT_WAYS-1:0] host_way_select;
  logic host_writes;

  assign host_way_select = (host_op == OP_CLEAR) ? {NAT_WAYS{1'b1}} : NAT_WAYS'(1) << host_way;
  assign host_writes = host_valid & (host_op != OP_READ);

  always_ff @(posedge clk) begin
    if (rst) begin
      mem_ce <= '0;
      mem_we <= 1'b0;
    end else if (lookup_valid) begin
      mem_ce <= {NAT_WAYS{1'b1}};
      mem_we <= 1'b0;
    end else if (host_valid) begin
      mem_ce <= host_way_select;
      mem_we <= host_op != OP_READ;
    end else begin
      mem_ce <= '0;
      mem_we <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      mem_addr <= lookup_set;
    end else if (host_valid) begin
      mem_addr <= host_set;
    end
  end

  logic wdata_clk;

  pim_clock_gate u_wdata_gate (
    .clk(clk),
    .en(host_writes),
    .test_en(test_en),
    .gclk(wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    mem_wdata <= (host_op == OP_WRITE) ? host_wdata : 128'd0;
  end

  // MACROS
  for (genvar way = 0; way < NAT_WAYS; way++) begin : g_way
    pim_sram_256x128 u_sram (
      .clk(clk),
      .ce(mem_ce[way]),
      .we(mem_we),
      .addr(mem_addr),
      .wdata(mem_wdata),
      .rdata(mem_rdata[way])
    );
  end

  // EDGE 0
  logic [7:0] lookup_set_q;

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      lookup_set_q <= lookup_set;
    end
  end

  // EDGE 1
  logic read_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= stage0_valid;
    end
  end

  // WAY COMPARE
  // Read data is valid only in the cycle after the read edge. The compare uses it
  // only when this packet issued the read.
  logic [79:0] compare_key;
  logic [NAT_WAYS-1:0] way_match;
  logic way_hit;
  logic [1:0] hit_way;
  logic [127:0] hit_entry;

  assign compare_key = {1'b1, 23'd0, stage0_proto, stage0_port, stage0_addr};

  always_comb begin
    for (int way = 0; way < NAT_WAYS; way++) begin
      way_match[way] = stage0_lookup & (mem_rdata[way][127:NAT_COMPARE_LSB] == compare_key);
    end
  end

  always_comb begin
    hit_way = 2'd3;
    for (int way = NAT_WAYS - 1; way >= 0; way--) begin
      if (way_match[way]) begin
        hit_way = 2'(way);
      end
    end
  end

  always_comb begin
    hit_entry = '0;
    for (int way = 0; way < NAT_WAYS; way++) begin
      if (way_match[way] && hit_way == 2'(way)) begin
        hit_entry = hit_entry | mem_rdata[way];
      end
    end
  end

  assign way_hit = |way_match;

  // EDGE 2
  logic match_clk;
  logic match_valid;
  logic match_hit;
  logic [1:0] match_way;
  logic [31:0] match_orig_addr;
  logic [15:0] match_orig_port;

  pim_clock_gate u_match_gate (
    .clk(clk),
    .en(read_valid),
    .test_en(test_en),
    .gclk(match_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      match_valid <= 1'b0;
    end else begin
      match_valid <= read_valid;
    end
  end

  always_ff @(posedge match_clk) begin
    match_hit <= way_hit;
    match_way <= hit_way;
    match_orig_addr <= hit_entry[NAT_ORIG_ADDR_LSB +: 32];
    match_orig_port <= hit_entry[NAT_ORIG_PORT_LSB +: 16];
  end

  // EDGE 3
  // The correction is the digest of the key bytes that translation changed,
  // zero without a hit, so D_back equals D_in then.
  logic back_clk;
  logic [31:0] addr_delta;
  logic [15:0] port_delta;
  logic [31:0] correction;

  assign addr_delta = (stage0_addr ^ match_orig_addr) & {32{match_hit}};
  assign port_delta = (stage0_port ^ match_orig_port) & {16{match_hit}};
  assign correction = crc_correction(addr_delta, port_delta, stage0_src_keyed, stage0_dst_keyed);

  pim_clock_gate u_back_gate (
    .clk(clk),
    .en(match_valid),
    .test_en(test_en),
    .gclk(back_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      back_valid <= 1'b0;
    end else begin
      back_valid <= match_valid;
    end
  end

  always_ff @(posedge back_clk) begin
    back_err <= stage0_err;
    back_nat_hit <= match_hit;
    back_din <= stage0_din;
    back_dback <= stage0_din ^ correction;
    back_ref <= match_hit ? {lookup_set_q, match_way} : '0;
    back_tap <= stage0_tap;
    back_ts <= stage0_ts;
  end

  // HOST ACCESS
  logic host_access;
  logic host_data;
  logic host_read_access;
  logic host_read_data;
  logic [1:0] host_way_q;
  logic rdata_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      host_access <= 1'b0;
      host_data <= 1'b0;
      host_read_access <= 1'b0;
      host_read_data <= 1'b0;
      host_done <= 1'b0;
    end else begin
      host_access <= host_valid;
      host_data <= host_access;
      host_read_access <= host_valid & (host_op == OP_READ);
      host_read_data <= host_read_access;
      host_done <= host_data;
    end
  end

  always_ff @(posedge clk) begin
    if (host_valid) begin
      host_way_q <= host_way;
    end
  end

  pim_clock_gate u_rdata_gate (
    .clk(clk),
    .en(host_read_data),
    .test_en(test_en),
    .gclk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    host_rdata <= mem_rdata[host_way_q];
  end

  // ASSERTIONS
  logic [NAT_WAYS-1:0] mem_read_edge;

  always_ff @(posedge clk) begin
    if (rst) begin
      mem_read_edge <= '0;
    end else begin
      mem_read_edge <= mem_ce & ~{NAT_WAYS{mem_we}};
    end
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(lookup_valid && host_valid))
    else $error("translation table: packet and host access loaded at one edge");
  assert property (@(posedge clk) disable iff (rst !== 1'b0) $past(lookup_valid) |-> stage0_valid && stage0_lookup)
    else $error("translation table: read issued without its stage 0");
  assert property (@(posedge clk) disable iff (rst !== 1'b0) read_valid && stage0_lookup |-> mem_read_edge == {NAT_WAYS{1'b1}})
    else $error("translation table: compare outside the read data cycle");
  assert property (@(posedge clk) disable iff (rst !== 1'b0) host_read_data |-> mem_read_edge[host_way_q])
    else $error("translation table: host read outside the read data cycle");

endmodule
