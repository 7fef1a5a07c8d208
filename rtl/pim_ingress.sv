// Stream slave that frames packets on tlast and hands one to the pipeline at each slot start.
module pim_ingress #(
  parameter int MAX_INNER_OFFSET = 144
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          test_en,
  input  logic [511:0]  s_tdata,
  input  logic [35:0]   s_tuser,
  input  logic          s_tvalid,
  input  logic          s_tlast,
  output logic          s_tready,
  input  logic          accept_en,
  input  logic          slot_start,
  output logic          pkt_valid,
  output logic [1535:0] pkt_data,
  output logic [3:0]    pkt_tap,
  output logic [31:0]   pkt_ts,
  output logic          cnt_packet,
  output logic          cnt_misframed
);

  // Bytes 0 to 11 (the MAC addresses) and bytes past the deepest window are never read, so
  // they are not stored.
  localparam int FIRST_BYTE = 12;
  localparam int LAST_BYTE  = (MAX_INNER_OFFSET + 63 < 191) ? MAX_INNER_OFFSET + 63 : 191;
  localparam int LOW_BIT    = 8 * FIRST_BYTE;
  localparam int HIGH_BIT   = 8 * LAST_BYTE + 7;

  // FRAMING
  logic       beat;
  logic       discard;                 // resynchronizing: drop beats through the next tlast
  logic [1:0] beat_count;              // 3 means past the third beat
  logic       complete;
  logic       misframed;
  logic       held;                    // the holding register has a packet
  logic       take;

  assign s_tready  = accept_en & ~rst;
  assign beat      = s_tvalid & s_tready;
  assign complete  = beat & ~discard & s_tlast & (beat_count == 2'd2);
  assign misframed = beat & ~discard & s_tlast & (beat_count != 2'd2);
  assign take      = slot_start & held;

  always_ff @(posedge clk) begin
    if (rst || !accept_en) begin
      discard    <= 1'b1;
      beat_count <= 2'd0;
    end else if (beat) begin
      if (discard) begin
        discard <= ~s_tlast;
      end else if (s_tlast) begin
        beat_count <= 2'd0;
      end else if (beat_count != 2'd3) begin
        beat_count <= beat_count + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held          <= 1'b0;
      pkt_valid     <= 1'b0;
      cnt_misframed <= 1'b0;
    end else begin
      held          <= complete | (held & ~slot_start);
      pkt_valid     <= take;
      cnt_misframed <= misframed;
    end
  end

  assign cnt_packet = pkt_valid;

  // BEAT BUFFERS
  logic                  beat0_en;
  logic                  beat1_en;
  logic                  beat0_clk;
  logic                  beat1_clk;
  logic [511:LOW_BIT]    beat0_data;
  logic [35:0]           beat0_user;
  logic [1023:512]       beat1_data;

  assign beat0_en = beat & ~discard & (beat_count == 2'd0);
  assign beat1_en = beat & ~discard & (beat_count == 2'd1);

  pim_clock_gate u_beat0_gate (.clk(clk), .en(beat0_en), .test_en(test_en), .gclk(beat0_clk));
  pim_clock_gate u_beat1_gate (.clk(clk), .en(beat1_en), .test_en(test_en), .gclk(beat1_clk));

  always_ff @(posedge beat0_clk) begin
    beat0_data <= s_tdata[511:LOW_BIT];
    beat0_user <= s_tuser;
  end

  always_ff @(posedge beat1_clk) begin
    beat1_data <= s_tdata;
  end

  // HOLDING REGISTER
  logic                  hold_clk;
  logic [HIGH_BIT:LOW_BIT] hold_data;
  logic [35:0]           hold_user;

  pim_clock_gate u_hold_gate (.clk(clk), .en(complete), .test_en(test_en), .gclk(hold_clk));

  always_ff @(posedge hold_clk) begin
    hold_data <= {s_tdata[HIGH_BIT-1024:0], beat1_data, beat0_data};
    hold_user <= beat0_user;
  end

  // PACKET REGISTER
  logic                  pkt_clk;
  logic [HIGH_BIT:LOW_BIT] pkt_bank;
  logic [35:0]           pkt_user;

  pim_clock_gate u_pkt_gate (.clk(clk), .en(take), .test_en(test_en), .gclk(pkt_clk));

  always_ff @(posedge pkt_clk) begin
    pkt_bank <= hold_data;
    pkt_user <= hold_user;
  end

  assign pkt_data = 1536'({pkt_bank, {LOW_BIT{1'b0}}});
  assign pkt_tap  = pkt_user[35:32];
  assign pkt_ts   = pkt_user[31:0];

  // CHECKS
  // A packet completes at most once per three beats, so the held one has always left by then.
  a_no_overwrite: assert property (@(posedge clk) disable iff (rst !== 1'b0) complete |-> (!held || slot_start));
  a_one_per_slot: assert property (@(posedge clk) disable iff (rst !== 1'b0) pkt_valid |-> !$past(pkt_valid));
  a_take_at_slot: assert property (@(posedge clk) disable iff (rst !== 1'b0) pkt_valid |-> $past(slot_start));

endmodule
