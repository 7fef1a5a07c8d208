// Front-end stand-in that frames three beats and takes the key from the first beat.
`ifndef FRONT_STANDIN_LATENCY
`define FRONT_STANDIN_LATENCY 7
`endif
module pim_front
  import pim_pkg::*;
#(
  parameter int MAX_INNER_OFFSET = 128,
  parameter int LATENCY = `FRONT_STANDIN_LATENCY
) (
  input  logic clk,
  input  logic rst,
  input  logic test_en,
  input  logic [511:0] s_tdata,
  input  logic [35:0] s_tuser,
  input  logic s_tvalid,
  input  logic s_tlast,
  output logic s_tready,
  input  logic slot_start,
  input  logic accept_en,
  output logic key_valid,
  output logic [KEY_BITS-1:0] key,
  output logic key_err,
  output logic key_v4,
  output logic [3:0] key_tap,
  output logic [31:0] key_ts,
  output logic cnt_packet,
  output logic cnt_misframed
);

  // FRAMING
  logic in_sync;
  logic [1:0] beat;
  logic overlong;
  logic beat_taken;
  logic complete;
  logic [KEY_BITS-1:0] first_key;
  logic [35:0] first_user;
  logic [1:0] flags;

  assign s_tready = accept_en;
  assign beat_taken = s_tvalid & s_tready;
  assign complete = beat_taken & in_sync & s_tlast & (beat == 2'd2) & ~overlong;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_sync <= 1'b0;
      beat <= 2'd0;
      overlong <= 1'b0;
      cnt_misframed <= 1'b0;
    end else begin
      cnt_misframed <= 1'b0;
      if (beat_taken && !in_sync) begin
        in_sync <= s_tlast;
      end else if (beat_taken) begin
        if (s_tlast) begin
          beat <= 2'd0;
          overlong <= 1'b0;
          cnt_misframed <= (beat != 2'd2) | overlong;
        end else if (beat == 2'd2) begin
          overlong <= 1'b1;
        end else begin
          beat <= beat + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_taken && beat == 2'd0) begin
      first_key <= s_tdata[KEY_BITS-1:0];
      first_user <= s_tuser;
    end
    if (beat_taken && beat == 2'd1) begin
      flags <= s_tdata[1:0];
    end
  end

  // HOLDING REGISTER
  logic pending;
  logic take;
  logic [KEY_BITS-1:0] held_key;
  logic [35:0] held_user;
  logic [1:0] held_flags;

  assign take = pending & slot_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
    end else begin
      pending <= complete | (pending & ~slot_start);
    end
    if (complete) begin
      held_key <= first_key;
      held_user <= first_user;
      held_flags <= flags;
    end
  end

  // FIXED LATENCY
  logic [LATENCY-1:0] valid_line;
  logic [LATENCY-1:0][KEY_BITS+37:0] data_line;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_line <= '0;
      cnt_packet <= 1'b0;
    end else begin
      valid_line <= {valid_line[LATENCY-2:0], take};
      cnt_packet <= take;
    end
    data_line <= {data_line[LATENCY-2:0], {held_key, held_user, held_flags}};
  end

  assign key_valid = valid_line[LATENCY-1];
  assign {key, key_tap, key_ts, key_v4, key_err} = data_line[LATENCY-1];

endmodule
