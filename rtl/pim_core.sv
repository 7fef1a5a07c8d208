// Core clock domain: front end, digest and table pipeline, host table commands and counters.
module pim_core
  import pim_pkg::*;
#(
  parameter int MAX_INNER_OFFSET = 144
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
  input  logic [127:0] cmd_wdata,          // held from cmd_valid until cmd_done
  output logic cmd_done,
  output logic [1:0] cmd_result,
  output logic [127:0] cmd_rdata,

  input  logic snap_req,
  output logic snap_done,
  output logic [32*COUNTERS-1:0] snap_counters,

  output logic core_ready
);

  // SLOT PHASE
  logic [1:0] phase;
  logic slot_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 2'd0;
    end else if (phase == 2'd2) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  assign slot_start = phase == 2'd2;

  // FRONT END
  logic key_valid;
  logic [KEY_BITS-1:0] key;
  logic key_err;
  logic key_v4;
  logic [3:0] key_tap;
  logic [31:0] key_ts;
  logic cnt_packet;
  logic cnt_misframed;

  pim_front #(
    .MAX_INNER_OFFSET(MAX_INNER_OFFSET)
  ) u_front (
    .clk(clk),
    .rst(rst),
    .test_en(test_en),
    .s_tdata(s_tdata),
    .s_tuser(s_tuser),
    .s_tvalid(s_tvalid),
    .s_tlast(s_tlast),
    .s_tready(s_tready),
    .slot_start(slot_start),
    .accept_en(core_ready),
    .key_valid(key_valid),
    .key(key),
    .key_err(key_err),
    .key_v4(key_v4),
    .key_tap(key_tap),
    .key_ts(key_ts),
    .cnt_packet(cnt_packet),
    .cnt_misframed(cnt_misframed)
  );

  // TABLE PHASE
  // Table accesses are timed from key_valid, whose phase in the slot is fixed by
  // the front-end latency. The counter takes that phase from the first key and
  // never moves after it. Before the first key no packet uses a table, so host
  // accesses can take any phase.
  logic [1:0] table_phase_q;
  logic [1:0] table_phase;
  logic phase_locked;

  assign table_phase = key_valid ? 2'd0 : table_phase_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      table_phase_q <= 2'd0;
      phase_locked <= 1'b0;
    end else begin
      table_phase_q <= (table_phase == 2'd2) ? 2'd0 : table_phase + 2'd1;
      phase_locked <= phase_locked | key_valid;
    end
  end

  // DIGEST TABLE CLEAR
  logic clearing;
  logic clear_load;
  logic [7:0] clear_set;

  assign clear_load = clearing & (table_phase == 2'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      clearing <= 1'b1;
      clear_set <= 8'd0;
      core_ready <= 1'b0;
    end else begin
      if (clear_load) begin
        clear_set <= clear_set + 8'd1;
      end
      if (clear_load && clear_set == 8'd255) begin
        clearing <= 1'b0;
      end
      core_ready <= ~clearing;
    end
  end

  // DIGEST AND TRANSLATION
  logic lookup_valid;
  logic [7:0] lookup_set;
  logic stage0_valid;
  logic stage0_lookup;
  logic stage0_src_keyed;
  logic stage0_dst_keyed;
  logic [31:0] stage0_addr;
  logic [15:0] stage0_port;
  logic [7:0] stage0_proto;
  logic [31:0] stage0_din;
  logic stage0_err;
  logic [3:0] stage0_tap;
  logic [31:0] stage0_ts;
  logic back_valid;
  logic back_err;
  logic back_nat_hit;
  logic [31:0] back_din;
  logic [31:0] back_dback;
  logic [REF_BITS-1:0] back_ref;
  logic [3:0] back_tap;
  logic [31:0] back_ts;
  logic sample;
  logic own_valid;
  logic own_sampled;
  logic own_nat_hit;
  logic [31:0] own_dback;
  logic [3:0] own_tap;
  logic [31:0] own_ts;
  logic [REF_BITS-1:0] own_ref;

  pim_digest u_digest (
    .clk(clk),
    .rst(rst),
    .test_en(test_en),
    .key_valid(key_valid),
    .key(key),
    .key_err(key_err),
    .key_v4(key_v4),
    .key_tap(key_tap),
    .key_ts(key_ts),
    .cfg_match_en(cfg_match_en),
    .cfg_nat_en(cfg_nat_en),
    .cfg_sample_lo(cfg_sample_lo),
    .cfg_sample_hi(cfg_sample_hi),
    .cfg_pool_prefix(cfg_pool_prefix),
    .cfg_pool_mask(cfg_pool_mask),
    .lookup_valid(lookup_valid),
    .lookup_set(lookup_set),
    .stage0_valid(stage0_valid),
    .stage0_lookup(stage0_lookup),
    .stage0_src_keyed(stage0_src_keyed),
    .stage0_dst_keyed(stage0_dst_keyed),
    .stage0_addr(stage0_addr),
    .stage0_port(stage0_port),
    .stage0_proto(stage0_proto),
    .stage0_din(stage0_din),
    .stage0_err(stage0_err),
    .stage0_tap(stage0_tap),
    .stage0_ts(stage0_ts),
    .back_valid(back_valid),
    .back_err(back_err),
    .back_nat_hit(back_nat_hit),
    .back_dback(back_dback),
    .back_ref(back_ref),
    .back_tap(back_tap),
    .back_ts(back_ts),
    .sample(sample),
    .own_valid(own_valid),
    .own_sampled(own_sampled),
    .own_nat_hit(own_nat_hit),
    .own_dback(own_dback),
    .own_tap(own_tap),
    .own_ts(own_ts),
    .own_ref(own_ref)
  );

  logic nat_go;
  logic [1:0] cmd_op_q;
  logic [1:0] cmd_table_q;
  logic [7:0] cmd_set_q;
  logic [1:0] cmd_way_q;
  logic nat_done;
  logic [127:0] nat_rdata;

  pim_nat_lookup u_nat (
    .clk(clk),
    .rst(rst),
    .test_en(test_en),
    .lookup_valid(lookup_valid),
    .lookup_set(lookup_set),
    .stage0_valid(stage0_valid),
    .stage0_lookup(stage0_lookup),
    .stage0_src_keyed(stage0_src_keyed),
    .stage0_dst_keyed(stage0_dst_keyed),
    .stage0_addr(stage0_addr),
    .stage0_port(stage0_port),
    .stage0_proto(stage0_proto),
    .stage0_din(stage0_din),
    .stage0_err(stage0_err),
    .stage0_tap(stage0_tap),
    .stage0_ts(stage0_ts),
    .host_valid(nat_go),
    .host_op(cmd_op_q),
    .host_set(cmd_set_q),
    .host_way(cmd_way_q),
    .host_wdata(cmd_wdata),
    .host_done(nat_done),
    .host_rdata(nat_rdata),
    .back_valid(back_valid),
    .back_err(back_err),
    .back_nat_hit(back_nat_hit),
    .back_din(back_din),
    .back_dback(back_dback),
    .back_ref(back_ref),
    .back_tap(back_tap),
    .back_ts(back_ts)
  );

  // DIGEST TABLES
  logic inner_go;
  logic inner_done;
  logic [63:0] inner_rdata;
  logic inner_result_valid;
  logic inner_hit;
  logic [3:0] inner_tap;
  logic [31:0] inner_ts;
  logic [REF_BITS-1:0] inner_ref;

  pim_digest_table u_inner (
    .clk(clk),
    .rst(rst),
    .test_en(test_en),
    .look(sample),
    .look_digest(back_din),
    .own_tap(own_tap),
    .own_ts(own_ts),
    .own_ref(own_ref),
    .clear(clear_load),
    .clear_set(clear_set),
    .host_read(inner_go),
    .host_set(cmd_set_q),
    .host_way(cmd_way_q[0]),
    .host_done(inner_done),
    .host_rdata(inner_rdata),
    .result_valid(inner_result_valid),
    .hit(inner_hit),
    .partner_tap(inner_tap),
    .partner_ts(inner_ts),
    .partner_ref(inner_ref)
  );

  logic translated_go;
  logic translated_done;
  logic [63:0] translated_rdata;
  logic translated_result_valid;
  logic translated_hit;
  logic [3:0] translated_tap;
  logic [31:0] translated_ts;
  logic [REF_BITS-1:0] translated_ref;

  pim_digest_table u_translated (
    .clk(clk),
    .rst(rst),
    .test_en(test_en),
    .look(sample),
    .look_digest(back_dback),
    .own_tap(own_tap),
    .own_ts(own_ts),
    .own_ref(own_ref),
    .clear(clear_load),
    .clear_set(clear_set),
    .host_read(translated_go),
    .host_set(cmd_set_q),
    .host_way(cmd_way_q[0]),
    .host_done(translated_done),
    .host_rdata(translated_rdata),
    .result_valid(translated_result_valid),
    .hit(translated_hit),
    .partner_tap(translated_tap),
    .partner_ts(translated_ts),
    .partner_ref(translated_ref)
  );

  // RECORDS
  logic result_done;
  logic [1:0] records_written;
  logic [1:0] records_dropped;

  pim_match_out u_match (
    .clk(clk),
    .rst(rst),
    .test_en(test_en),
    .result_valid(inner_result_valid),
    .inner_hit(inner_hit),
    .inner_tap(inner_tap),
    .inner_ts(inner_ts),
    .inner_ref(inner_ref),
    .translated_hit(translated_hit),
    .translated_tap(translated_tap),
    .translated_ts(translated_ts),
    .translated_ref(translated_ref),
    .own_nat_hit(own_nat_hit),
    .own_dback(own_dback),
    .own_tap(own_tap),
    .own_ts(own_ts),
    .own_ref(own_ref),
    .m_tdata(m_tdata),
    .m_tvalid(m_tvalid),
    .m_tlast(m_tlast),
    .m_tready(m_tready),
    .result_done(result_done),
    .records_written(records_written),
    .records_dropped(records_dropped)
  );

  // HOST TABLE COMMANDS
  // The translation table takes host accesses in the two phases that packets
  // leave free, and clears one set per slot. Digest tables are read in the phase
  // between a packet's read and its insert.
  logic cmd_busy;
  logic cmd_issued;
  logic cmd_bad;
  logic cmd_go;
  logic cmd_finish;
  logic last_clear_set;

  assign cmd_bad = (cmd_table == 2'd3) | (cmd_op == 2'd3) | ((cmd_table != TABLE_NAT) && ((cmd_op != OP_READ) || cmd_way[1]));

  assign nat_go = cmd_busy & ~cmd_issued & (cmd_table_q == TABLE_NAT) & ((cmd_op_q == OP_CLEAR) ? (table_phase == 2'd1) : (table_phase != 2'd0));
  assign inner_go = cmd_busy & ~cmd_issued & (cmd_table_q == TABLE_INNER) & (table_phase == 2'd2);
  assign translated_go = cmd_busy & ~cmd_issued & (cmd_table_q == TABLE_TRANSLATED) & (table_phase == 2'd2);
  assign cmd_go = nat_go | inner_go | translated_go;
  assign last_clear_set = (cmd_op_q != OP_CLEAR) | (cmd_set_q == 8'd255);
  assign cmd_finish = cmd_busy & cmd_issued & (nat_done | inner_done | translated_done);

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_busy <= 1'b0;
      cmd_issued <= 1'b0;
      cmd_done <= 1'b0;
      cmd_result <= RESULT_OK;
      cmd_op_q <= OP_READ;
      cmd_table_q <= TABLE_NAT;
      cmd_set_q <= 8'd0;
      cmd_way_q <= 2'd0;
    end else begin
      cmd_done <= 1'b0;
      if (cmd_valid && !cmd_busy) begin
        cmd_op_q <= cmd_op;
        cmd_table_q <= cmd_table;
        cmd_set_q <= (cmd_op == OP_CLEAR) ? 8'd0 : cmd_set;
        cmd_way_q <= cmd_way;
        if (!core_ready) begin
          cmd_done <= 1'b1;
          cmd_result <= RESULT_REFUSED;
        end else if (cmd_bad) begin
          cmd_done <= 1'b1;
          cmd_result <= RESULT_BAD;
        end else begin
          cmd_busy <= 1'b1;
          cmd_issued <= 1'b0;
        end
      end
      if (cmd_go) begin
        if (cmd_op_q == OP_CLEAR) begin
          cmd_set_q <= cmd_set_q + 8'd1;
        end
        if (last_clear_set) begin
          cmd_issued <= 1'b1;
        end
      end
      if (cmd_finish) begin
        cmd_busy <= 1'b0;
        cmd_done <= 1'b1;
        cmd_result <= RESULT_OK;
      end
    end
  end

  always_comb begin
    case (cmd_table_q)
      TABLE_INNER: cmd_rdata = {64'd0, inner_rdata};
      TABLE_TRANSLATED: cmd_rdata = {64'd0, translated_rdata};
      default: cmd_rdata = nat_rdata;
    endcase
  end

  // COUNTERS
  logic [COUNTERS-1:0][31:0] counters;
  logic [COUNTERS-1:0][31:0] increments;

  always_comb begin
    increments = '0;
    increments[CNT_PACKETS] = 32'(cnt_packet);
    increments[CNT_MISFRAMED] = 32'(cnt_misframed);
    increments[CNT_PARSE_ERRORS] = 32'(key_valid & key_err);
    increments[CNT_SAMPLED] = 32'(own_sampled);
    increments[CNT_NAT_HITS] = 32'(back_valid & back_nat_hit);
    increments[CNT_RECORDS] = 32'(records_written);
    increments[CNT_RECORDS_DROPPED] = 32'(records_dropped);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      counters <= '0;
    end else begin
      for (int index = 0; index < COUNTERS; index++) begin
        counters[index] <= counters[index] + increments[index];
      end
    end
  end

  // SNAPSHOT
  logic snapshot_clk;
  logic [COUNTERS-1:0][31:0] snapshot;

  // The bank has no reset: the hclk side may still be copying it when a core
  // reset starts, so it changes only on a snapshot request.
  pim_clock_gate u_snapshot_gate (
    .clk(clk),
    .en(snap_req & ~rst),
    .test_en(test_en),
    .gclk(snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= counters;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      snap_done <= 1'b0;
    end else begin
      snap_done <= snap_req;
    end
  end

  assign snap_counters = snapshot;

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (rst !== 1'b0) key_valid |-> !$past(key_valid) && !$past(key_valid, 2))
    else $error("core: more than one packet in a slot");
  assert property (@(posedge clk) disable iff (rst !== 1'b0) key_valid && phase_locked |-> table_phase_q == 2'd0)
    else $error("core: key_valid moved to another phase of the slot");
  assert property (@(posedge clk) disable iff (rst !== 1'b0) key_valid |-> core_ready)
    else $error("core: packet during the digest table clear");
  assert property (@(posedge clk) disable iff (rst !== 1'b0) own_valid == $past(stage0_valid, 4))
    else $error("core: translation address to sample decision is not four edges");
  assert property (@(posedge clk) disable iff (rst !== 1'b0) result_done == $past(own_sampled, 3))
    else $error("core: sample decision to registered hit is not three edges");
  assert property (@(posedge clk) disable iff (rst !== 1'b0) sample |-> table_phase == 2'd1)
    else $error("core: digest table read loaded outside its phase");
  assert property (@(posedge clk) disable iff (rst !== 1'b0) nat_go |-> table_phase != 2'd0)
    else $error("core: host translation access in the packet phase");
  assert property (@(posedge clk) disable iff (rst !== 1'b0) inner_result_valid == translated_result_valid)
    else $error("core: digest tables out of step");
  assert property (@(posedge clk) disable iff (rst !== 1'b0) cmd_valid |-> !cmd_busy)
    else $error("core: table command while one is in progress");

endmodule
