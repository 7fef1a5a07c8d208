// Front end of the core pipeline, from the ingress stream to the flow key.
module pim_front #(
  parameter int MAX_INNER_OFFSET = 144
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,
  input  logic [511:0] s_tdata,
  input  logic [35:0]  s_tuser,
  input  logic         s_tvalid,
  input  logic         s_tlast,
  output logic         s_tready,
  input  logic         accept_en,      // out of reset and table clear done
  input  logic         slot_start,     // cycle that ends at a slot start
  output logic         cnt_packet,
  output logic         cnt_misframed,
  output logic         key_valid,      // FRONT_LATENCY edges after the slot start
  output logic [399:0] key,            // held until the next key_valid
  output logic         key_err,        // held until the next key_valid
  output logic         key_v4,         // held until the next key_valid
  output logic [3:0]   key_tap,        // valid in the key_valid cycle only
  output logic [31:0]  key_ts          // valid in the key_valid cycle only
);

  localparam int FRONT_LATENCY = 5;
  localparam int SHIFT_BITS    = $clog2((MAX_INNER_OFFSET - 12) / 4 + 1);

  if ((MAX_INNER_OFFSET < 96) || (MAX_INNER_OFFSET > 144) || (MAX_INNER_OFFSET % 2 != 0)) begin : g_bad_offset
    $error("MAX_INNER_OFFSET must be even and within 96 to 144");
  end

  logic                  pkt_valid;
  logic [1535:0]         pkt_data;
  logic [3:0]            pkt_tap;
  logic [31:0]           pkt_ts;
  logic                  shift_valid;
  logic [SHIFT_BITS-1:0] quad_shift;
  logic                  hdr_valid;
  logic [1:0]            fine_shift;
  logic [2:0]            l4_select;
  logic                  is_v6;
  logic                  err;
  logic                  win_valid;
  logic [511:0]          window;

  pim_ingress #(
    .MAX_INNER_OFFSET(MAX_INNER_OFFSET)
  ) u_ingress (
    .clk           (clk),
    .rst           (rst),
    .test_en       (test_en),
    .s_tdata       (s_tdata),
    .s_tuser       (s_tuser),
    .s_tvalid      (s_tvalid),
    .s_tlast       (s_tlast),
    .s_tready      (s_tready),
    .accept_en     (accept_en),
    .slot_start    (slot_start),
    .pkt_valid     (pkt_valid),
    .pkt_data      (pkt_data),
    .pkt_tap       (pkt_tap),
    .pkt_ts        (pkt_ts),
    .cnt_packet    (cnt_packet),
    .cnt_misframed (cnt_misframed)
  );

  pim_parser #(
    .MAX_INNER_OFFSET(MAX_INNER_OFFSET),
    .SHIFT_BITS      (SHIFT_BITS)
  ) u_parser (
    .clk         (clk),
    .rst         (rst),
    .test_en     (test_en),
    .pkt_valid   (pkt_valid),
    .pkt_data    (pkt_data),
    .pkt_tap     (pkt_tap),
    .pkt_ts      (pkt_ts),
    .shift_valid (shift_valid),
    .quad_shift  (quad_shift),
    .hdr_valid   (hdr_valid),
    .fine_shift  (fine_shift),
    .l4_select   (l4_select),
    .is_v6       (is_v6),
    .err         (err),
    .hdr_tap     (key_tap),
    .hdr_ts      (key_ts)
  );

  pim_aligner #(
    .MAX_INNER_OFFSET(MAX_INNER_OFFSET),
    .SHIFT_BITS      (SHIFT_BITS)
  ) u_aligner (
    .clk         (clk),
    .rst         (rst),
    .test_en     (test_en),
    .pkt_data    (pkt_data),
    .shift_valid (shift_valid),
    .quad_shift  (quad_shift),
    .hdr_valid   (hdr_valid),
    .fine_shift  (fine_shift),
    .win_valid   (win_valid),
    .window      (window)
  );

  pim_normalizer u_normalizer (
    .clk       (clk),
    .rst       (rst),
    .test_en   (test_en),
    .win_valid (win_valid),
    .window    (window),
    .l4_select (l4_select),
    .is_v6     (is_v6),
    .err       (err),
    .key_valid (key_valid),
    .key       (key),
    .key_err   (key_err),
    .key_v4    (key_v4)
  );

  // CHECKS
  a_latency: assert property (@(posedge clk) disable iff (rst !== 1'b0) key_valid |-> $past(pkt_valid, FRONT_LATENCY));
  a_key_spacing: assert property (@(posedge clk) disable iff (rst !== 1'b0) key_valid |-> !$past(key_valid) && !$past(key_valid, 2));

endmodule
