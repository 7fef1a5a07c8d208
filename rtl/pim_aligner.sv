// Two-step byte shift that moves the inner IP header of the held packet to window byte 0.
module pim_aligner #(
  parameter int MAX_INNER_OFFSET = 144,
  parameter int SHIFT_BITS       = 5
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_en,
  input  logic [1535:0]         pkt_data,
  input  logic                  shift_valid,
  input  logic [SHIFT_BITS-1:0] quad_shift,
  input  logic                  hdr_valid,
  input  logic [1:0]            fine_shift,
  output logic                  win_valid,
  output logic [511:0]          window
);

  localparam int LAST_BYTE    = (MAX_INNER_OFFSET + 63 < 191) ? MAX_INNER_OFFSET + 63 : 191;
  localparam int SOURCE_BYTES = LAST_BYTE - 11;
  localparam int STAGE_BYTES  = 72;

  // Window byte 0 (version and header length) never reaches the key, and the parser has
  // checked it already, so it is not stored.
  localparam int LOW_BIT = 8;

  // COARSE SHIFT
  // The packet register changes at the next slot start, so this step must take the packet in
  // the third cycle of the slot. It moves byte 12 + 4 * quad_shift to byte 0, with zeros past
  // the last stored byte.
  logic [8*SOURCE_BYTES-1:0] source;
  logic [8*STAGE_BYTES-1:0]  coarse_next;
  logic                      coarse_clk;
  logic [8*STAGE_BYTES-1:LOW_BIT] coarse;

  assign source      = pkt_data[8*LAST_BYTE+7:96];
  assign coarse_next = (8*STAGE_BYTES)'(source >> (32 * quad_shift));

  pim_clock_gate u_coarse_gate (.clk(clk), .en(shift_valid), .test_en(test_en), .gclk(coarse_clk));

  always_ff @(posedge coarse_clk) begin
    coarse <= coarse_next[8*STAGE_BYTES-1:LOW_BIT];
  end

  // FINE SHIFT
  logic [511:LOW_BIT] window_next;
  logic               window_clk;
  logic [511:LOW_BIT] window_bank;

  always_comb begin
    case (fine_shift)
      2'd0:    window_next = coarse[511:LOW_BIT];
      2'd1:    window_next = coarse[527:LOW_BIT+16];
      2'd2:    window_next = coarse[543:LOW_BIT+32];
      default: window_next = coarse[575:LOW_BIT+64];
    endcase
  end

  pim_clock_gate u_window_gate (.clk(clk), .en(hdr_valid), .test_en(test_en), .gclk(window_clk));

  always_ff @(posedge window_clk) begin
    window_bank <= window_next;
  end

  assign window = {window_bank, {LOW_BIT{1'b0}}};

  always_ff @(posedge clk) begin
    if (rst) begin
      win_valid <= 1'b0;
    end else begin
      win_valid <= hdr_valid;
    end
  end

endmodule
