// Two-way digest table: lookup of another tap's packet and insertion of our own.
module pim_digest_table
  import pim_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic test_en,

  input  logic look,                       // read registered at edge 4
  input  logic [31:0] look_digest,
  input  logic [3:0] own_tap,              // held from edge 4 to edge 7
  input  logic [31:0] own_ts,
  input  logic [REF_BITS-1:0] own_ref,

  input  logic clear,
  input  logic [7:0] clear_set,

  input  logic host_read,
  input  logic [7:0] host_set,
  input  logic host_way,
  output logic host_done,
  output logic [63:0] host_rdata,

  output logic result_valid,
  output logic hit,
  output logic [3:0] partner_tap,
  output logic [31:0] partner_ts,
  output logic [REF_BITS-1:0] partner_ref
);

  // EDGE 4
  logic look_clk;
  logic read_issued;
  logic [7:0] look_set;
  logic [TAG_BITS-1:0] look_tag;

  pim_clock_gate u_look_gate (
    .clk(clk),
    .en(look),
    .test_en(test_en),
    .gclk(look_clk)
  );

  always_ff @(posedge look_clk) begin
    look_set <= look_digest[7:0];
    look_tag <= look_digest[8 +: TAG_BITS];
  end

  // EDGE 5
  logic read_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_issued <= 1'b0;
      read_data <= 1'b0;
    end else begin
      read_issued <= look;
      read_data <= read_issued;
    end
  end

  // TAG AND TAP COMPARE
  logic [DIG_WAYS-1:0][63:0] mem_rdata;
  logic [DIG_WAYS-1:0] way_valid;
  logic [DIG_WAYS-1:0] way_hit;
  logic [63:0] hit_entry;
  logic insert_way;

  always_comb begin
    for (int way = 0; way < DIG_WAYS; way++) begin
      way_valid[way] = read_data & mem_rdata[way][DIG_VALID];
      way_hit[way] = way_valid[way] & (mem_rdata[way][DIG_TAG_LSB +: TAG_BITS] == look_tag) & (mem_rdata[way][DIG_TAP_LSB +: 4] != own_tap);
    end
  end

  assign hit_entry = way_hit[0] ? mem_rdata[0] : mem_rdata[1];

  // Insert into the first free way, else over the older entry. The age compare
  // starts at the macro output and is the longest path of this stage.
  always_comb begin
    if (!way_valid[0]) begin
      insert_way = 1'b0;
    end else if (!way_valid[1]) begin
      insert_way = 1'b1;
    end else begin
      insert_way = ~way0_older(mem_rdata[0][DIG_TS_LSB +: 32], mem_rdata[1][DIG_TS_LSB +: 32]);
    end
  end

  // EDGE 6
  logic partner_clk;

  pim_clock_gate u_partner_gate (
    .clk(clk),
    .en(read_data),
    .test_en(test_en),
    .gclk(partner_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
      hit <= 1'b0;
    end else begin
      result_valid <= read_data;
      hit <= |way_hit;
    end
  end

  always_ff @(posedge partner_clk) begin
    partner_tap <= hit_entry[DIG_TAP_LSB +: 4];
    partner_ts <= hit_entry[DIG_TS_LSB +: 32];
    partner_ref <= hit_entry[DIG_REF_LSB +: REF_BITS];
  end

  // MACRO CONTROL REGISTERS
  // Packet reads load at edge 4, host reads one edge later and inserts or the
  // clear at edge 6, so each macro sees at most one access per cycle.
  logic [7:0] mem_addr;
  logic [DIG_WAYS-1:0] mem_ce;
  logic mem_we;
  logic [63:0] mem_wdata;
  logic write_load;
  logic wdata_clk;

  assign write_load = read_data | clear;

  always_ff @(posedge clk) begin
    if (rst) begin
      mem_ce <= '0;
      mem_we <= 1'b0;
    end else if (look) begin
      mem_ce <= {DIG_WAYS{1'b1}};
      mem_we <= 1'b0;
    end else if (host_read) begin
      mem_ce <= DIG_WAYS'(1) << host_way;
      mem_we <= 1'b0;
    end else if (read_data) begin
      mem_ce <= DIG_WAYS'(1) << insert_way;
      mem_we <= 1'b1;
    end else if (clear) begin
      mem_ce <= {DIG_WAYS{1'b1}};
      mem_we <= 1'b1;
    end else begin
      mem_ce <= '0;
      mem_we <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (look) begin
      mem_addr <= look_digest[7:0];
    end else if (host_read) begin
      mem_addr <= host_set;
    end else if (read_data) begin
      mem_addr <= look_set;
    end else if (clear) begin
      mem_addr <= clear_set;
    end
  end

  pim_clock_gate u_wdata_gate (
    .clk(clk),
    .en(write_load),
    .test_en(test_en),
    .gclk(wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    if (read_data) begin
      mem_wdata <= {1'b1, look_tag, own_tap, own_ts, own_ref};
    end else begin
      mem_wdata <= 64'd0;
    end
  end

  // MACROS
  for (genvar way = 0; way < DIG_WAYS; way++) begin : g_way
    pim_sram_256x64 u_sram (
      .clk(clk),
      .ce(mem_ce[way]),
      .we(mem_we),
      .addr(mem_addr),
      .wdata(mem_wdata),
      .rdata(mem_rdata[way])
    );
  end

  // HOST READ
  logic host_access;
  logic host_data;
  logic host_way_q;
  logic rdata_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      host_access <= 1'b0;
      host_data <= 1'b0;
      host_done <= 1'b0;
    end else begin
      host_access <= host_read;
      host_data <= host_access;
      host_done <= host_data;
    end
  end

  always_ff @(posedge clk) begin
    if (host_read) begin
      host_way_q <= host_way;
    end
  end

  pim_clock_gate u_rdata_gate (
    .clk(clk),
    .en(host_data),
    .test_en(test_en),
    .gclk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    host_rdata <= mem_rdata[host_way_q];
  end

  // ASSERTIONS
  logic [DIG_WAYS-1:0] mem_read_edge;

  always_ff @(posedge clk) begin
    if (rst) begin
      mem_read_edge <= '0;
    end else begin
      mem_read_edge <= mem_ce & ~{DIG_WAYS{mem_we}};
    end
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0) $onehot0({look, host_read, read_data, clear}))
    else $error("digest table: two accesses loaded at one edge");
  assert property (@(posedge clk) disable iff (rst !== 1'b0) read_data |-> mem_read_edge == {DIG_WAYS{1'b1}})
    else $error("digest table: compare outside the read data cycle");
  assert property (@(posedge clk) disable iff (rst !== 1'b0) host_data |-> mem_read_edge[host_way_q])
    else $error("digest table: host read outside the read data cycle");

endmodule
