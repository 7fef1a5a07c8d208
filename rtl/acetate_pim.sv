// Acetate-PIM top level: clocks, resets, host registers, crossings and the core.
module acetate_pim #(
  parameter int MAX_INNER_OFFSET = 144  // bytes, even, 96 to 144
) (
  input  logic clk_hi,
  input  logic clk_lo,
  input  logic clk_sel,
  input  logic rst_n,

  input  logic [511:0] s_axis_tdata,
  input  logic [35:0] s_axis_tuser,
  input  logic s_axis_tvalid,
  input  logic s_axis_tlast,
  output logic s_axis_tready,
  output logic s_axis_aclk,

  output logic [127:0] m_axis_tdata,
  output logic m_axis_tvalid,
  output logic m_axis_tlast,
  input  logic m_axis_tready,
  output logic m_axis_aclk,

  input  logic hclk,
  input  logic hresetn,
  input  logic hsel,
  input  logic [11:0] haddr,
  input  logic [1:0] htrans,
  input  logic hwrite,
  input  logic [2:0] hsize,
  input  logic [31:0] hwdata,
  input  logic hready,
  output logic hreadyout,
  output logic [31:0] hrdata,
  output logic hresp,

  input  logic scan_clk,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // CLOCKS
  logic core_clk;
  logic host_clk;
  logic lo_active;

  pim_clock_mux u_clock_mux (
    .clk_hi(clk_hi),
    .clk_lo(clk_lo),
    .clk_sel(clk_sel),
    .rst_n(rst_n),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .core_clk(core_clk),
    .lo_active(lo_active)
  );

  pim_hclk_mux u_hclk_mux (
    .hclk(hclk),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .clk(host_clk)
  );

  assign s_axis_aclk = core_clk;
  assign m_axis_aclk = core_clk;

  // RESETS
  logic core_rst;
  logic host_rst;

  pim_reset_sync #(.STAGES(3)) u_core_reset_sync (
    .clk(core_clk),
    .rst_n(rst_n),
    .rst(core_rst)
  );

  pim_reset_sync #(.STAGES(2)) u_host_reset_sync (
    .clk(host_clk),
    .rst_n(hresetn),
    .rst(host_rst)
  );

  // The layout flow stitches the scan chains.
  assign scan_out = 16'd0;

  // HOST BUS
  logic reg_read;
  logic reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic reg_wait;

  pim_ahb_slave u_ahb_slave (
    .clk(host_clk),
    .rst(host_rst),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hrdata(hrdata),
    .hresp(hresp),
    .reg_read(reg_read),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .reg_wait(reg_wait)
  );

  // STATUS CROSSINGS
  logic core_ready;
  logic host_core_ready;
  logic host_lo_active;

  pim_sync u_ready_sync (
    .clk(host_clk),
    .d(core_ready),
    .q(host_core_ready)
  );

  pim_sync u_lo_active_sync (
    .clk(host_clk),
    .d(lo_active),
    .q(host_lo_active)
  );

  // REGISTERS
  logic cfg_start;
  logic [129:0] cfg_request;
  logic cfg_busy;
  logic cmd_start;
  logic [141:0] cmd_request;
  logic cmd_busy;
  logic cmd_host_done;
  logic [129:0] cmd_response;
  logic snap_start;
  logic snap_busy;
  logic snap_host_done;
  logic [223:0] snap_counters;

  pim_regs u_regs (
    .clk(host_clk),
    .rst(host_rst),
    .test_en(scan_en),
    .reg_read(reg_read),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .reg_wait(reg_wait),
    .core_ready(host_core_ready),
    .clk_lo_active(host_lo_active),
    .cfg_start(cfg_start),
    .cfg_request(cfg_request),
    .cfg_busy(cfg_busy),
    .cmd_start(cmd_start),
    .cmd_request(cmd_request),
    .cmd_busy(cmd_busy),
    .cmd_done(cmd_host_done),
    .cmd_response(cmd_response),
    .snap_start(snap_start),
    .snap_busy(snap_busy),
    .snap_done(snap_host_done),
    .snap_counters(snap_counters)
  );

  // CONFIGURATION CROSSING
  // The core copy has no reset. It is loaded by every transfer, also while the
  // core is in reset, so a core reset alone leaves it equal to the registers.
  logic cfg_load;
  logic [129:0] cfg_core_request;
  logic cfg_clk;
  logic [129:0] cfg_core;

  pim_cdc_handshake #(
    .REQUEST_WIDTH(130),
    .RESPONSE_WIDTH(1),
    .RESPONSE_HELD(1'b0)
  ) u_cfg_crossing (
    .src_clk(host_clk),
    .src_rst(host_rst),
    .test_en(scan_en),
    .src_start(cfg_start),
    .src_request(cfg_request),
    .src_busy(cfg_busy),
    .src_done(),
    .src_response(),
    .dst_clk(core_clk),
    .dst_rst(core_rst),
    .dst_start(cfg_load),
    .dst_request(cfg_core_request),
    .dst_done(cfg_load),
    .dst_response(1'b0)
  );

  pim_clock_gate u_cfg_gate (
    .clk(core_clk),
    .en(cfg_load),
    .test_en(scan_en),
    .gclk(cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    cfg_core <= cfg_core_request;
  end

  // TABLE COMMAND CROSSING
  // A command that meets a core reset is answered as refused by the crossing.
  logic cmd_valid;
  logic cmd_core_start;
  logic [141:0] cmd_core_request;
  logic cmd_done;
  logic [1:0] cmd_result;
  logic [127:0] cmd_rdata;

  pim_cdc_handshake #(
    .REQUEST_WIDTH(142),
    .RESPONSE_WIDTH(130)
  ) u_cmd_crossing (
    .src_clk(host_clk),
    .src_rst(host_rst),
    .test_en(scan_en),
    .src_start(cmd_start),
    .src_request(cmd_request),
    .src_busy(cmd_busy),
    .src_done(cmd_host_done),
    .src_response(cmd_response),
    .dst_clk(core_clk),
    .dst_rst(core_rst),
    .dst_start(cmd_core_start),
    .dst_request(cmd_core_request),
    .dst_done(cmd_done),
    .dst_response({core_rst ? 2'd1 : cmd_result, cmd_rdata})
  );

  assign cmd_valid = cmd_core_start & ~core_rst;

  // SNAPSHOT CROSSING
  logic snap_req;
  logic snap_core_start;
  logic snap_done;

  pim_cdc_handshake #(
    .REQUEST_WIDTH(1),
    .RESPONSE_WIDTH(1),
    .REQUEST_HELD(1'b0),
    .RESPONSE_HELD(1'b0)
  ) u_snap_crossing (
    .src_clk(host_clk),
    .src_rst(host_rst),
    .test_en(scan_en),
    .src_start(snap_start),
    .src_request(1'b1),
    .src_busy(snap_busy),
    .src_done(snap_host_done),
    .src_response(),
    .dst_clk(core_clk),
    .dst_rst(core_rst),
    .dst_start(snap_core_start),
    .dst_request(),
    .dst_done(snap_done),
    .dst_response(1'b0)
  );

  assign snap_req = snap_core_start & ~core_rst;

  // CORE
  logic core_m_tvalid;
  logic core_m_tlast;

  pim_core #(
    .MAX_INNER_OFFSET(MAX_INNER_OFFSET)
  ) u_core (
    .clk(core_clk),
    .rst(core_rst),
    .test_en(scan_en),
    .s_tdata(s_axis_tdata),
    .s_tuser(s_axis_tuser),
    .s_tvalid(s_axis_tvalid),
    .s_tlast(s_axis_tlast),
    .s_tready(s_axis_tready),
    .m_tdata(m_axis_tdata),
    .m_tvalid(core_m_tvalid),
    .m_tlast(core_m_tlast),
    .m_tready(m_axis_tready),
    .cfg_match_en(cfg_core[0]),
    .cfg_nat_en(cfg_core[1]),
    .cfg_sample_lo(cfg_core[33:2]),
    .cfg_sample_hi(cfg_core[65:34]),
    .cfg_pool_prefix(cfg_core[97:66]),
    .cfg_pool_mask(cfg_core[129:98]),
    .cmd_valid(cmd_valid),
    .cmd_op(cmd_core_request[141:140]),
    .cmd_table(cmd_core_request[139:138]),
    .cmd_set(cmd_core_request[137:130]),
    .cmd_way(cmd_core_request[129:128]),
    .cmd_wdata(cmd_core_request[127:0]),
    .cmd_done(cmd_done),
    .cmd_result(cmd_result),
    .cmd_rdata(cmd_rdata),
    .snap_req(snap_req),
    .snap_done(snap_done),
    .snap_counters(snap_counters),
    .core_ready(core_ready)
  );

  // The record register clears one edge into the reset, so the port is gated
  // as well: no record is offered from the edge at which the core reset asserts.
  assign m_axis_tvalid = core_m_tvalid & ~core_rst;
  assign m_axis_tlast = core_m_tlast & ~core_rst;

endmodule
