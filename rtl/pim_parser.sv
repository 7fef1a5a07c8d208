// Header parser that locates the inner IP header of the held packet.
module pim_parser #(
  parameter int MAX_INNER_OFFSET = 144,
  parameter int SHIFT_BITS       = 5
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_en,
  input  logic                  pkt_valid,
  input  logic [1535:0]         pkt_data,
  input  logic [3:0]            pkt_tap,
  input  logic [31:0]           pkt_ts,
  output logic                  shift_valid,  // quad_shift is new (third cycle of the slot)
  output logic [SHIFT_BITS-1:0] quad_shift,   // window base is byte 12 + 4 * quad_shift
  output logic                  hdr_valid,    // fine_shift is new, the fields below a cycle later
  output logic [1:0]            fine_shift,   // 0, 2, 4 or 8 bytes past the base
  output logic [2:0]            l4_select,    // L4 header at window byte 20 + 4 * l4_select
  output logic                  is_v6,
  output logic                  err,
  output logic [3:0]            hdr_tap,      // with fine_shift
  output logic [31:0]           hdr_ts        // with fine_shift
);

  // Every window base lies at or below this quad, else the packet is too deep.
  localparam int LAST_QUAD = (MAX_INNER_OFFSET - 12) / 4;
  localparam int L4_CANDIDATES = 17;

  localparam logic [15:0] TYPE_IPV4 = 16'h0800;
  localparam logic [15:0] TYPE_IPV6 = 16'h86DD;
  localparam logic [15:0] TYPE_MPLS = 16'h8847;
  localparam logic [15:0] TYPE_VLAN = 16'h8100;
  localparam logic [15:0] TYPE_QINQ = 16'h88A8;
  localparam logic [15:0] TYPE_TEB  = 16'h6558;
  localparam logic [15:0] PORT_VXLAN  = 16'd4789;
  localparam logic [15:0] PORT_GENEVE = 16'd6081;
  localparam logic [7:0]  PROTO_UDP = 8'd17;
  localparam logic [7:0]  PROTO_GRE = 8'd47;

  logic [7:0]  pkt_byte [192];
  logic [15:0] pkt_word [191];          // network order, from byte j

  for (genvar j = 0; j < 192; j++) begin : g_byte
    assign pkt_byte[j] = pkt_data[8*j +: 8];
  end

  for (genvar j = 0; j < 191; j++) begin : g_word
    assign pkt_word[j] = {pkt_byte[j], pkt_byte[j + 1]};
  end

  function automatic logic is_vlan(input logic [15:0] ethertype);
    return (ethertype == TYPE_VLAN) || (ethertype == TYPE_QINQ);
  endfunction

  // STAGE 1: OUTER ETHERNET, LABELS AND OUTER IP
  logic [15:0] outer_type;
  logic [1:0]  outer_tags;
  logic [5:0]  bottom_label;
  logic        mpls;
  logic        mpls_found;
  logic [2:0]  outer_quad;            // outer IP at byte 14 + 4 * outer_quad
  logic [7:0]  outer_first;
  logic        outer_v6;
  logic        outer_bad;
  logic [7:0]  outer_proto;

  always_comb begin
    outer_tags = 2'd0;
    outer_type = pkt_word[12];
    if (is_vlan(pkt_word[12])) begin
      outer_tags = 2'd1;
      outer_type = pkt_word[16];
      if (is_vlan(pkt_word[16])) begin
        outer_tags = 2'd2;
        outer_type = pkt_word[20];
      end
    end
  end

  for (genvar t = 0; t < 6; t++) begin : g_label
    assign bottom_label[t] = pkt_byte[16 + 4*t][0];
  end

  always_comb begin
    mpls       = (outer_type == TYPE_MPLS);
    mpls_found = 1'b0;
    outer_quad = 3'(outer_tags);
    if (mpls) begin
      for (int i = 3; i >= 0; i--) begin
        if (bottom_label[32'(outer_tags) + i]) begin
          mpls_found = 1'b1;
          outer_quad = 3'(32'(outer_tags) + i + 1);
        end
      end
    end
  end

  // Every outer IP position is decoded in parallel, and the label search picks one.
  logic [7:0] quad_first [8];
  logic [7:0] quad_proto [8];
  logic [4:0] quad_l4 [8];              // L4 header at byte 34 + 4 * quad_l4
  logic [L4_CANDIDATES-1:0] quad_l4_hot [8];

  for (genvar o = 0; o < 8; o++) begin : g_outer
    if (o < 7) begin : g_quad
      logic v6;

      assign v6             = (pkt_byte[14 + 4*o][7:4] == 4'd6);
      assign quad_first[o]  = pkt_byte[14 + 4*o];
      assign quad_proto[o]  = v6 ? pkt_byte[20 + 4*o] : pkt_byte[23 + 4*o];
      assign quad_l4[o]     = v6 ? 5'(o + 5) : 5'(o) + 5'(pkt_byte[14 + 4*o][3:0]) - 5'd5;
      assign quad_l4_hot[o] = L4_CANDIDATES'(1) << quad_l4[o];
    end else begin : g_none
      assign quad_first[o]  = 8'd0;
      assign quad_proto[o]  = 8'd0;
      assign quad_l4[o]     = 5'd0;
      assign quad_l4_hot[o] = '0;
    end
  end

  assign outer_first = quad_first[outer_quad];
  assign outer_proto = quad_proto[outer_quad];

  always_comb begin
    outer_v6  = 1'b0;
    outer_bad = 1'b1;
    if (outer_type == TYPE_IPV4) begin
      outer_bad = (outer_first[7:4] != 4'd4);
    end else if (outer_type == TYPE_IPV6) begin
      outer_v6  = 1'b1;
      outer_bad = (outer_first[7:4] != 4'd6);
    end else if (mpls) begin
      outer_v6  = (outer_first[7:4] == 4'd6);
      outer_bad = !mpls_found || ((outer_first[7:4] != 4'd4) && (outer_first[7:4] != 4'd6));
    end
    if (!outer_v6 && (outer_first[3:0] < 4'd5)) begin
      outer_bad = 1'b1;
    end
  end

  logic       stage1_valid;
  logic       stage1_clk;
  logic [2:0] stage1_quad;
  logic [L4_CANDIDATES-1:0] stage1_l4;     // one-hot, meaningless with an outer IHL below 5
  logic       stage1_v6;
  logic [7:0] stage1_proto;
  logic       stage1_err;

  pim_clock_gate u_stage1_gate (.clk(clk), .en(pkt_valid), .test_en(test_en), .gclk(stage1_clk));

  always_ff @(posedge stage1_clk) begin
    stage1_quad  <= outer_quad;
    stage1_l4    <= quad_l4_hot[outer_quad];
    stage1_v6    <= outer_v6;
    stage1_proto <= outer_proto;
    stage1_err   <= outer_bad;
  end

  // STAGE 2: TUNNEL HEADERS
  // The outer L4 header starts at byte 34 + 4 * k for one of 17 values of k. Each candidate is
  // decoded in full, and the stage selects one. The window base is counted in quads from byte
  // 12: past the inner Ethernet header when there is one, else 2 bytes before the inner IP.
  logic [L4_CANDIDATES-1:0] port_vxlan;
  logic [L4_CANDIDATES-1:0] port_geneve;
  logic [L4_CANDIDATES-1:0] geneve_eth;
  logic [L4_CANDIDATES-1:0] geneve_v6;
  logic [L4_CANDIDATES-1:0] geneve_bad;
  logic [7:0]               geneve_quads [L4_CANDIDATES];
  logic [L4_CANDIDATES-1:0] gre_eth;
  logic [L4_CANDIDATES-1:0] gre_v6;
  logic [L4_CANDIDATES-1:0] gre_bad;
  logic [7:0]               gre_quads [L4_CANDIDATES];

  // Deepest base quad: past an inner Ethernet header, or before an inner IP header.
  localparam int LAST_ETH_QUAD = LAST_QUAD;
  localparam int LAST_IP_QUAD  = (MAX_INNER_OFFSET - 14) / 4;

  for (genvar k = 0; k < L4_CANDIDATES; k++) begin : g_l4
    localparam int L4 = 34 + 4*k;
    logic [15:0] type_at_2;
    logic [15:0] type_at_10;
    logic [1:0]  gre_words;
    logic        geneve_ip4;
    logic        gre_ip4;

    assign type_at_2      = pkt_word[L4 + 2];
    assign type_at_10     = pkt_word[L4 + 10];
    assign port_vxlan[k]  = (type_at_2 == PORT_VXLAN);
    assign port_geneve[k] = (type_at_2 == PORT_GENEVE);

    assign geneve_eth[k]   = (type_at_10 == TYPE_TEB);
    assign geneve_ip4      = (type_at_10 == TYPE_IPV4);
    assign geneve_v6[k]    = (type_at_10 == TYPE_IPV6);
    assign geneve_quads[k] = 8'(9 + k) + 8'(pkt_byte[L4 + 8][5:0]) + (geneve_eth[k] ? 8'd4 : 8'd0);
    assign geneve_bad[k]   = !(geneve_eth[k] || geneve_ip4 || geneve_v6[k])
                             || (int'(pkt_byte[L4 + 8][5:0]) > (geneve_eth[k] ? LAST_ETH_QUAD - 13 - k : LAST_IP_QUAD - 9 - k));

    assign gre_eth[k]   = (type_at_2 == TYPE_TEB);
    assign gre_ip4      = (type_at_2 == TYPE_IPV4);
    assign gre_v6[k]    = (type_at_2 == TYPE_IPV6);
    assign gre_words    = 2'(pkt_byte[L4][7]) + 2'(pkt_byte[L4][5]) + 2'(pkt_byte[L4][4]);
    assign gre_quads[k] = 8'(6 + k) + 8'(gre_words) + (gre_eth[k] ? 8'd4 : 8'd0);
    assign gre_bad[k]   = (pkt_byte[L4 + 1][2:0] != 3'd0) || !(gre_eth[k] || gre_ip4 || gre_v6[k])
                          || (int'(gre_words) > (gre_eth[k] ? LAST_ETH_QUAD - 10 - k : LAST_IP_QUAD - 6 - k));
  end

  logic       tunnel_udp;
  logic       tunnel_gre;
  logic       vxlan;
  logic       geneve;
  logic       geneve_eth_sel;
  logic       geneve_v6_sel;
  logic       geneve_bad_sel;
  logic [7:0] geneve_quads_sel;
  logic       gre_eth_sel;
  logic       gre_v6_sel;
  logic       gre_bad_sel;
  logic [7:0] gre_quads_sel;
  logic       vxlan_bad;
  logic [7:0] vxlan_quads;

  always_comb begin
    vxlan            = 1'b0;
    geneve           = 1'b0;
    geneve_eth_sel   = 1'b0;
    geneve_v6_sel    = 1'b0;
    geneve_bad_sel   = 1'b0;
    geneve_quads_sel = 8'd0;
    gre_eth_sel      = 1'b0;
    gre_v6_sel       = 1'b0;
    gre_bad_sel      = 1'b0;
    gre_quads_sel    = 8'd0;
    vxlan_bad        = 1'b0;
    vxlan_quads      = 8'd0;
    for (int k = 0; k < L4_CANDIDATES; k++) begin
      if (stage1_l4[k]) begin
        vxlan            = vxlan | port_vxlan[k];
        geneve           = geneve | port_geneve[k];
        geneve_eth_sel   = geneve_eth_sel | geneve_eth[k];
        geneve_v6_sel    = geneve_v6_sel | geneve_v6[k];
        geneve_bad_sel   = geneve_bad_sel | geneve_bad[k];
        geneve_quads_sel = geneve_quads_sel | geneve_quads[k];
        gre_eth_sel      = gre_eth_sel | gre_eth[k];
        gre_v6_sel       = gre_v6_sel | gre_v6[k];
        gre_bad_sel      = gre_bad_sel | gre_bad[k];
        gre_quads_sel    = gre_quads_sel | gre_quads[k];
        vxlan_bad        = vxlan_bad | (13 + k > LAST_ETH_QUAD);
        vxlan_quads      = vxlan_quads | 8'(13 + k);
      end
    end
  end

  logic       tunnel_eth;
  logic       tunnel_v6;
  logic       tunnel_bad;
  logic [7:0] tunnel_quads;

  assign tunnel_udp = (stage1_proto == PROTO_UDP);
  assign tunnel_gre = (stage1_proto == PROTO_GRE);

  always_comb begin
    tunnel_eth   = 1'b0;
    tunnel_v6    = stage1_v6;
    tunnel_bad   = 1'b0;
    tunnel_quads = 8'(stage1_quad);
    if (tunnel_udp && vxlan) begin
      tunnel_eth   = 1'b1;
      tunnel_bad   = vxlan_bad;
      tunnel_quads = vxlan_quads;
    end else if (tunnel_udp && geneve) begin
      tunnel_eth   = geneve_eth_sel;
      tunnel_v6    = geneve_v6_sel;
      tunnel_bad   = geneve_bad_sel;
      tunnel_quads = geneve_quads_sel;
    end else if (tunnel_gre) begin
      tunnel_eth   = gre_eth_sel;
      tunnel_v6    = gre_v6_sel;
      tunnel_bad   = gre_bad_sel;
      tunnel_quads = gre_quads_sel;
    end
  end

  logic stage2_clk;
  logic stage2_eth;
  logic stage2_v6;
  logic stage2_err;

  pim_clock_gate u_stage2_gate (.clk(clk), .en(stage1_valid), .test_en(test_en), .gclk(stage2_clk));

  always_ff @(posedge stage2_clk) begin
    quad_shift <= SHIFT_BITS'(tunnel_quads);
    stage2_eth <= tunnel_eth;
    stage2_v6  <= tunnel_v6;
    stage2_err <= stage1_err | tunnel_bad;
  end

  // STAGE 3: INNER ETHERNET AND INNER IP
  // Type fields at byte 10 + 4 * j for every quad j that an inner Ethernet header can reach.
  localparam int TYPE_SLOTS = LAST_QUAD + 3;

  logic [TYPE_SLOTS-1:0] type_vlan;
  logic [TYPE_SLOTS-1:0] type_ip4;
  logic [TYPE_SLOTS-1:0] type_ip6;

  for (genvar j = 0; j < TYPE_SLOTS; j++) begin : g_type
    logic [15:0] ethertype;

    assign ethertype   = pkt_word[10 + 4*j];
    assign type_vlan[j] = is_vlan(ethertype);
    assign type_ip4[j]  = (ethertype == TYPE_IPV4);
    assign type_ip6[j]  = (ethertype == TYPE_IPV6);
  end

  // Each window base is read both as an inner Ethernet header and as an inner IP header. This
  // is the last cycle with the packet register, so only the fields are selected here and the
  // checks are left to stage 4.
  localparam int BASES = 1 << SHIFT_BITS;

  logic [1:0]       eth_tags [BASES];
  logic [BASES-1:0] eth_ip4;
  logic [BASES-1:0] eth_ip6;
  logic [BASES-1:0] eth_deep;
  logic [7:0]       eth_first [BASES];
  logic [7:0]       ip_first [BASES];

  for (genvar a = 0; a < BASES; a++) begin : g_base
    if (a <= LAST_QUAD) begin : g_reach
      always_comb begin
        eth_tags[a]  = 2'd0;
        eth_ip4[a]   = type_ip4[a];
        eth_ip6[a]   = type_ip6[a];
        eth_first[a] = pkt_byte[4*a + 12];
        if (type_vlan[a]) begin
          eth_tags[a]  = 2'd1;
          eth_ip4[a]   = type_ip4[a + 1];
          eth_ip6[a]   = type_ip6[a + 1];
          eth_first[a] = pkt_byte[4*a + 16];
          if (type_vlan[a + 1]) begin
            eth_tags[a]  = 2'd2;
            eth_ip4[a]   = type_ip4[a + 2];
            eth_ip6[a]   = type_ip6[a + 2];
            eth_first[a] = pkt_byte[4*a + 20];
          end
        end
      end

      assign eth_deep[a] = (a + 32'(eth_tags[a]) > LAST_QUAD);
      assign ip_first[a] = pkt_byte[4*a + 14];
    end else begin : g_deep
      assign eth_tags[a]  = 2'd0;
      assign eth_ip4[a]   = 1'b0;
      assign eth_ip6[a]   = 1'b0;
      assign eth_deep[a]  = 1'b1;
      assign eth_first[a] = 8'd0;
      assign ip_first[a]  = 8'd0;
    end
  end

  logic       stage3_clk;
  logic       stage3_ip4;
  logic       stage3_ip6;
  logic [7:0] stage3_first;
  logic       stage3_err;

  pim_clock_gate u_stage3_gate (.clk(clk), .en(shift_valid), .test_en(test_en), .gclk(stage3_clk));

  always_ff @(posedge stage3_clk) begin
    if (stage2_eth) begin
      fine_shift   <= (eth_tags[quad_shift] == 2'd0) ? 2'd0 : {1'b1, eth_tags[quad_shift][1]};
      stage3_ip4   <= eth_ip4[quad_shift];
      stage3_ip6   <= eth_ip6[quad_shift];
      stage3_first <= eth_first[quad_shift];
      stage3_err   <= stage2_err | eth_deep[quad_shift];
    end else begin
      fine_shift   <= 2'd1;
      stage3_ip4   <= !stage2_v6;
      stage3_ip6   <= stage2_v6;
      stage3_first <= ip_first[quad_shift];
      stage3_err   <= stage2_err;
    end
    hdr_tap <= pkt_tap;
    hdr_ts  <= pkt_ts;
  end

  // STAGE 4: INNER IP CHECKS
  logic [3:0] inner_ihl;
  logic       inner_bad;

  assign inner_ihl = stage3_first[3:0];

  always_comb begin
    inner_bad = 1'b1;
    if (stage3_ip6) begin
      inner_bad = (stage3_first[7:4] != 4'd6);
    end else if (stage3_ip4) begin
      inner_bad = (stage3_first[7:4] != 4'd4) || (inner_ihl < 4'd5) || (inner_ihl > 4'd12);
    end
  end

  logic stage4_clk;

  pim_clock_gate u_stage4_gate (.clk(clk), .en(hdr_valid), .test_en(test_en), .gclk(stage4_clk));

  always_ff @(posedge stage4_clk) begin
    l4_select <= stage3_ip6 ? 3'd5 : 3'(inner_ihl - 4'd5);
    is_v6     <= stage3_ip6;
    err       <= stage3_err | inner_bad;
  end

  // VALID CHAIN
  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      shift_valid  <= 1'b0;
      hdr_valid    <= 1'b0;
    end else begin
      stage1_valid <= pkt_valid;
      shift_valid  <= stage1_valid;
      hdr_valid    <= shift_valid;
    end
  end

endmodule
