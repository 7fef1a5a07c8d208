// Builds the fixed-format flow key from the aligned inner IP header.
module pim_normalizer (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,
  input  logic         win_valid,
  input  logic [511:0] window,
  input  logic [2:0]   l4_select,
  input  logic         is_v6,
  input  logic         err,
  output logic         key_valid,
  output logic [399:0] key,
  output logic         key_err,
  output logic         key_v4
);

  localparam logic [7:0] PROTO_TCP = 8'd6;
  localparam logic [7:0] PROTO_UDP = 8'd17;

  logic [7:0] w [64];

  for (genvar i = 0; i < 64; i++) begin : g_window
    assign w[i] = window[8*i +: 8];
  end

  // L4 HEADER
  // Window bytes 20 + 4 * l4_select onwards; IPv6 arrives with l4_select = 5.
  logic [127:0] l4_bits;
  logic [7:0]   l4 [16];

  assign l4_bits = 128'(window[511:160] >> (32 * l4_select));

  for (genvar i = 0; i < 16; i++) begin : g_l4
    assign l4[i] = l4_bits[8*i +: 8];
  end

  // FIELDS
  logic [7:0]  proto;
  logic [15:0] v4_total;
  logic [15:0] v4_header;
  logic [15:0] payload_length;
  logic        first_fragment;
  logic        tcp;
  logic        udp;
  logic [15:0] udp_length;

  assign proto          = is_v6 ? w[6] : w[9];
  assign v4_total       = {w[2], w[3]};
  assign v4_header      = 16'({l4_select, 2'd0}) + 16'd20;
  assign payload_length = is_v6 ? {w[4], w[5]} : v4_total - v4_header;
  assign first_fragment = is_v6 || ({w[6][4:0], w[7]} == 13'd0);
  assign tcp            = first_fragment && (proto == PROTO_TCP);
  assign udp            = first_fragment && (proto == PROTO_UDP);
  assign udp_length     = {l4[4], l4[5]};

  // KEY
  logic [7:0] key_byte [50];

  always_comb begin
    for (int k = 0; k < 50; k++) begin
      key_byte[k] = 8'd0;
    end

    if (is_v6) begin
      for (int k = 0; k < 16; k++) begin
        key_byte[k]      = w[8 + k];
        key_byte[16 + k] = w[24 + k];
      end
      key_byte[37] = {4'd0, w[1][3:0]};
      key_byte[38] = w[2];
      key_byte[39] = w[3];
    end else begin
      key_byte[10] = 8'hFF;
      key_byte[11] = 8'hFF;
      key_byte[26] = 8'hFF;
      key_byte[27] = 8'hFF;
      for (int k = 0; k < 4; k++) begin
        key_byte[12 + k] = w[12 + k];
        key_byte[28 + k] = w[16 + k];
      end
      key_byte[38] = w[4];
      key_byte[39] = w[5];
    end

    key_byte[36] = proto;
    key_byte[40] = payload_length[15:8];
    key_byte[41] = payload_length[7:0];

    if (tcp || udp) begin
      for (int k = 0; k < 4; k++) begin
        key_byte[32 + k] = l4[k];
      end
    end

    // UDP payload byte i is kept only while i < length - 8.
    for (int i = 0; i < 8; i++) begin
      if (tcp) begin
        key_byte[42 + i] = l4[4 + i];
      end else if (udp && (udp_length > 16'(8 + i))) begin
        key_byte[42 + i] = l4[8 + i];
      end
    end
  end

  logic [399:0] key_next;

  for (genvar k = 0; k < 50; k++) begin : g_key
    assign key_next[399 - 8*k -: 8] = key_byte[k];
  end

  // Key bits 103:100 (the top of byte 37) are always 0 and are not stored.
  logic         key_clk;
  logic [399:104] key_high;
  logic [99:0]  key_low;

  pim_clock_gate u_key_gate (.clk(clk), .en(win_valid), .test_en(test_en), .gclk(key_clk));

  always_ff @(posedge key_clk) begin
    key_high <= key_next[399:104];
    key_low  <= key_next[99:0];
    key_err  <= err;
    key_v4   <= ~is_v6;
  end

  assign key = {key_high, 4'd0, key_low};

  always_ff @(posedge clk) begin
    if (rst) begin
      key_valid <= 1'b0;
    end else begin
      key_valid <= win_valid;
    end
  end

endmodule
