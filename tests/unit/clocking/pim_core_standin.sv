// Stand-in for the core with its exact ports, for the host-side unit bench.
module pim_core #(
  parameter int MAX_INNER_OFFSET = 128
) (
  input  logic clk,
  input  logic rst,
  input  logic test_en,
  input  logic [511:0] s_tdata,
  input  logic [35:0] s_tuser,
  input  logic s_tvalid,
  input  logic s_tlast,
  output logic s_tready,
  output logic [127:0] m_tdata,
  output logic m_tvalid,
  output logic m_tlast,
  input  logic m_tready,
  input  logic cfg_match_en,
  input  logic cfg_nat_en,
  input  logic [31:0] cfg_sample_lo,
  input  logic [31:0] cfg_sample_hi,
  input  logic [31:0] cfg_pool_prefix,
  input  logic [31:0] cfg_pool_mask,
  input  logic cmd_valid,
  input  logic [1:0] cmd_op,
  input  logic [1:0] cmd_table,
  input  logic [7:0] cmd_set,
  input  logic [1:0] cmd_way,
  input  logic [127:0] cmd_wdata,
  output logic cmd_done,
  output logic [1:0] cmd_result,
  output logic [127:0] cmd_rdata,
  input  logic snap_req,
  output logic snap_done,
  output logic [32*7-1:0] snap_counters,
  output logic core_ready
);

  // The clear after reset is shortened to 40 cycles. Commands take 6 cycles.
  // The configuration is shown on m_tdata and the flags on m_tvalid and m_tlast.
  localparam int CLEAR_CYCLES = 40;
  localparam int COMMAND_CYCLES = 6;

  logic [7:0] clear_count;
  logic [3:0] command_count;
  logic command_busy;
  logic [3:0][127:0] ways;
  logic [31:0] cycles;
  logic [31:0] writes;                 // table writes carried out

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_count <= 8'd0;
      core_ready <= 1'b0;
      command_busy <= 1'b0;
      command_count <= 4'd0;
      cmd_done <= 1'b0;
      cmd_result <= 2'd0;
      snap_done <= 1'b0;
      snap_counters <= '0;
      cycles <= 32'd0;
      writes <= 32'd0;
    end else begin
      cycles <= cycles + 32'd1;
      if (clear_count != 8'(CLEAR_CYCLES)) begin
        clear_count <= clear_count + 8'd1;
      end
      core_ready <= clear_count == 8'(CLEAR_CYCLES);
      cmd_done <= 1'b0;
      if (cmd_valid && !core_ready) begin
        cmd_done <= 1'b1;
        cmd_result <= 2'd1;
      end else if (cmd_valid && (cmd_table == 2'd3 || cmd_op == 2'd3 || (cmd_op != 2'd0 && cmd_table != 2'd0))) begin
        cmd_done <= 1'b1;
        cmd_result <= 2'd2;
      end else if (cmd_valid) begin
        command_busy <= 1'b1;
        command_count <= 4'd0;
      end
      if (command_busy) begin
        command_count <= command_count + 4'd1;
      end
      if (command_busy && command_count == 4'(COMMAND_CYCLES)) begin
        command_busy <= 1'b0;
        cmd_done <= 1'b1;
        cmd_result <= 2'd0;
        if (cmd_op == 2'd1) begin
          ways[cmd_way] <= cmd_wdata;
          writes <= writes + 32'd1;
        end
      end
      snap_done <= snap_req;
      if (snap_req) begin
        snap_counters <= {cycles + 32'd6, cycles + 32'd5, cycles + 32'd4, cycles + 32'd3, cycles + 32'd2, writes, cycles};
      end
    end
  end

  assign cmd_rdata = ways[cmd_way] ^ {120'd0, cmd_set};
  assign s_tready = core_ready;
  assign m_tdata = {cfg_pool_mask, cfg_pool_prefix, cfg_sample_hi, cfg_sample_lo};
  assign m_tvalid = cfg_match_en;
  assign m_tlast = cfg_nat_en;

endmodule
