// Inner digest, translation key choice and the sample decision.
module pim_digest
  import pim_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic test_en,

  input  logic key_valid,
  input  logic [KEY_BITS-1:0] key,
  input  logic key_err,
  input  logic key_v4,
  input  logic [3:0] key_tap,
  input  logic [31:0] key_ts,

  input  logic cfg_match_en,
  input  logic cfg_nat_en,
  input  logic [31:0] cfg_sample_lo,
  input  logic [31:0] cfg_sample_hi,
  input  logic [31:0] cfg_pool_prefix,
  input  logic [31:0] cfg_pool_mask,

  output logic lookup_valid,               // translation read, registered at edge 0
  output logic [7:0] lookup_set,

  output logic stage0_valid,
  output logic stage0_lookup,
  output logic stage0_src_keyed,
  output logic stage0_dst_keyed,
  output logic [31:0] stage0_addr,
  output logic [15:0] stage0_port,
  output logic [7:0] stage0_proto,
  output logic [31:0] stage0_din,
  output logic stage0_err,
  output logic [3:0] stage0_tap,
  output logic [31:0] stage0_ts,

  input  logic back_valid,
  input  logic back_err,
  input  logic back_nat_hit,
  input  logic [31:0] back_dback,
  input  logic [REF_BITS-1:0] back_ref,
  input  logic [3:0] back_tap,
  input  logic [31:0] back_ts,

  output logic sample,                     // digest tables, registered at edge 4
  output logic own_valid,
  output logic own_sampled,
  output logic own_nat_hit,
  output logic [31:0] own_dback,
  output logic [3:0] own_tap,
  output logic [31:0] own_ts,
  output logic [REF_BITS-1:0] own_ref
);

  // TRANSLATION KEY CHOICE
  logic [31:0] key_src;
  logic [31:0] key_dst;
  logic [15:0] key_sport;
  logic [15:0] key_dport;
  logic [7:0] key_proto;
  logic may_translate;
  logic src_in_pool;
  logic dst_in_pool;
  logic src_keyed;
  logic dst_keyed;
  logic [31:0] lookup_addr;
  logic [15:0] lookup_port;

  assign key_src = key[KEY_SRC_V4 -: 32];
  assign key_dst = key[KEY_DST_V4 -: 32];
  assign key_sport = key[KEY_SPORT -: 16];
  assign key_dport = key[KEY_DPORT -: 16];
  assign key_proto = key[KEY_PROTO -: 8];

  assign may_translate = cfg_nat_en & key_v4 & ~key_err;
  assign src_in_pool = ((key_src ^ cfg_pool_prefix) & cfg_pool_mask) == 32'd0;
  assign dst_in_pool = ((key_dst ^ cfg_pool_prefix) & cfg_pool_mask) == 32'd0;
  assign src_keyed = may_translate & src_in_pool;
  assign dst_keyed = may_translate & ~src_in_pool & dst_in_pool;
  assign lookup_addr = src_keyed ? key_src : key_dst;
  assign lookup_port = src_keyed ? key_sport : key_dport;

  assign lookup_valid = key_valid & (src_keyed | dst_keyed);
  assign lookup_set = nat_set_index(lookup_addr, lookup_port, key_proto);

  // EDGE 0
  logic stage0_clk;

  pim_clock_gate u_stage0_gate (
    .clk(clk),
    .en(key_valid),
    .test_en(test_en),
    .gclk(stage0_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      stage0_valid <= 1'b0;
    end else begin
      stage0_valid <= key_valid;
    end
  end

  always_ff @(posedge stage0_clk) begin
    stage0_lookup <= src_keyed | dst_keyed;
    stage0_src_keyed <= src_keyed;
    stage0_dst_keyed <= dst_keyed;
    stage0_addr <= lookup_addr;
    stage0_port <= lookup_port;
    stage0_proto <= key_proto;
    stage0_din <= crc_key(key);
    stage0_err <= key_err;
    stage0_tap <= key_tap;
    stage0_ts <= key_ts;
  end

  // SAMPLE DECISION
  // The range compare sits between edges 3 and 4, apart from the translation
  // correction, to keep each of the two stages inside one cycle.
  assign sample = back_valid & ~back_err & cfg_match_en & (back_dback >= cfg_sample_lo) & (back_dback <= cfg_sample_hi);

  // EDGE 4
  logic own_clk;

  pim_clock_gate u_own_gate (
    .clk(clk),
    .en(back_valid),
    .test_en(test_en),
    .gclk(own_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      own_valid <= 1'b0;
      own_sampled <= 1'b0;
    end else begin
      own_valid <= back_valid;
      own_sampled <= sample;
    end
  end

  always_ff @(posedge own_clk) begin
    own_nat_hit <= back_nat_hit;
    own_dback <= back_dback;
    own_tap <= back_tap;
    own_ts <= back_ts;
    own_ref <= back_ref;
  end

endmodule
