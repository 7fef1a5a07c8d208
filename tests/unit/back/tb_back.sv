// Core testbench: vector sets at key level through pim_core, with table command checks.
`timescale 1ns/1ps
module tb_back;
  import pim_pkg::*;

  // CLOCK AND DUT
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic [511:0] s_tdata = '0;
  logic [35:0] s_tuser = '0;
  logic s_tvalid = 1'b0;
  logic s_tlast = 1'b0;
  logic s_tready;
  logic [127:0] m_tdata;
  logic m_tvalid;
  logic m_tlast;
  logic m_tready = 1'b0;
  logic cfg_match_en = 1'b1;
  logic cfg_nat_en = 1'b0;
  logic [31:0] cfg_sample_lo = 32'h0;
  logic [31:0] cfg_sample_hi = 32'hFFFF_FFFF;
  logic [31:0] cfg_pool_prefix = 32'h0;
  logic [31:0] cfg_pool_mask = 32'h0;
  logic cmd_valid = 1'b0;
  logic [1:0] cmd_op = '0;
  logic [1:0] cmd_table = '0;
  logic [7:0] cmd_set = '0;
  logic [1:0] cmd_way = '0;
  logic [127:0] cmd_wdata = '0;
  logic cmd_done;
  logic [1:0] cmd_result;
  logic [127:0] cmd_rdata;
  logic snap_req = 1'b0;
  logic snap_done;
  logic [32*COUNTERS-1:0] snap_counters;
  logic core_ready;

  always #0.5 clk = ~clk;

  pim_core dut (
    .clk(clk),
    .rst(rst),
    .test_en(1'b0),
    .s_tdata(s_tdata),
    .s_tuser(s_tuser),
    .s_tvalid(s_tvalid),
    .s_tlast(s_tlast),
    .s_tready(s_tready),
    .m_tdata(m_tdata),
    .m_tvalid(m_tvalid),
    .m_tlast(m_tlast),
    .m_tready(m_tready),
    .cfg_match_en(cfg_match_en),
    .cfg_nat_en(cfg_nat_en),
    .cfg_sample_lo(cfg_sample_lo),
    .cfg_sample_hi(cfg_sample_hi),
    .cfg_pool_prefix(cfg_pool_prefix),
    .cfg_pool_mask(cfg_pool_mask),
    .cmd_valid(cmd_valid),
    .cmd_op(cmd_op),
    .cmd_table(cmd_table),
    .cmd_set(cmd_set),
    .cmd_way(cmd_way),
    .cmd_wdata(cmd_wdata),
    .cmd_done(cmd_done),
    .cmd_result(cmd_result),
    .cmd_rdata(cmd_rdata),
    .snap_req(snap_req),
    .snap_done(snap_done),
    .snap_counters(snap_counters),
    .core_ready(core_ready)
  );

  // CHECKING
  int errors = 0;
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL at cycle %0d: %s", cycle, message);
  endtask

  // RECORD MONITOR
  logic [127:0] expected [$];
  int received = 0;

  always @(posedge clk) begin
    if (!rst && $isunknown({m_tvalid, s_tready, cmd_done, snap_done, core_ready})) begin
      fail("control output unknown after reset");
    end
    if (!rst && m_tvalid && m_tready) begin
      if (m_tlast !== 1'b1) begin
        fail("m_tlast low with a record");
      end
      if (received >= expected.size()) begin
        fail($sformatf("unexpected record %032x", m_tdata));
      end else if (m_tdata !== expected[received]) begin
        fail($sformatf("record %0d is %032x, expected %032x", received, m_tdata, expected[received]));
      end
      received <= received + 1;
    end
  end

  // READY DRIVER
  int ready_mode = 0;
  logic ready_released = 1'b0;

  always @(posedge clk) begin
    case (ready_mode)
      0: m_tready <= 1'b1;
      1: m_tready <= ($urandom_range(0, 3) != 0);
      default: m_tready <= ready_released;
    endcase
  end

  // HOST SIDE
  logic [31:0] data_regs [4];
  logic [1:0] last_result = RESULT_OK;
  logic [127:0] last_rdata = '0;
  logic nat_cleared = 1'b0;
  logic [255:0][3:0] nat_written = '0;

  task automatic command(input logic [31:0] word, input logic [1:0] expect_result);
    int waited;
    @(negedge clk);
    cmd_valid = 1'b1;
    cmd_op = word[1:0];
    cmd_table = word[3:2];
    cmd_set = word[15:8];
    cmd_way = word[17:16];
    cmd_wdata = {data_regs[3], data_regs[2], data_regs[1], data_regs[0]};
    @(negedge clk);
    cmd_valid = 1'b0;
    waited = 0;
    while (!cmd_done) begin
      @(negedge clk);
      waited++;
      if (waited > 2000) begin
        fail($sformatf("command %08x never completed", word));
        return;
      end
    end
    last_result = cmd_result;
    if (word[1:0] == OP_READ && cmd_result == RESULT_OK) begin
      last_rdata = cmd_rdata;
    end
    if (word[3:0] == {TABLE_NAT, OP_CLEAR} && cmd_result == RESULT_OK) begin
      nat_cleared = 1'b1;
      nat_written = '0;
    end
    if (word[3:0] == {TABLE_NAT, OP_WRITE} && cmd_result == RESULT_OK) begin
      nat_written[word[15:8]][word[17:16]] = 1'b1;
    end
    if (cmd_result !== expect_result) begin
      fail($sformatf("command %08x result %0d, expected %0d", word, cmd_result, expect_result));
    end
  endtask

  task automatic config_write(input logic [11:0] address, input logic [31:0] value);
    case (address)
      12'h004: begin
        cfg_match_en = value[0];
        cfg_nat_en = value[1];
      end
      12'h010: cfg_sample_lo = value;
      12'h014: cfg_sample_hi = value;
      12'h018: cfg_pool_prefix = value;
      12'h01C: cfg_pool_mask = value;
      12'h030: data_regs[0] = value;
      12'h034: data_regs[1] = value;
      12'h038: data_regs[2] = value;
      12'h03C: data_regs[3] = value;
      default: fail($sformatf("write to %03x is not a core setting", address));
    endcase
  endtask

  task automatic read_check(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] actual;
    case (address)
      12'h024: actual = {29'd0, last_result, 1'b0};
      12'h030: actual = last_rdata[31:0];
      12'h034: actual = last_rdata[63:32];
      12'h038: actual = last_rdata[95:64];
      12'h03C: actual = last_rdata[127:96];
      default: begin
        fail($sformatf("read of %03x is not a core value", address));
        actual = value;
      end
    endcase
    if (actual !== value) begin
      fail($sformatf("read %03x gave %08x, expected %08x", address, actual, value));
    end
  endtask

  // INGRESS
  int last_beat_cycle = 0;

  task automatic beat(input int idle, input logic last, input logic [35:0] user, input logic [511:0] data);
    @(negedge clk);
    s_tvalid = 1'b0;
    repeat (idle) @(negedge clk);
    s_tvalid = 1'b1;
    s_tlast = last;
    s_tuser = user;
    s_tdata = data;
    @(posedge clk);
    while (!s_tready) @(posedge clk);
    last_beat_cycle = cycle;
  endtask

  // HOST LOAD DURING TRAFFIC
  // Translation entries that the case leaves empty are written with the valid
  // bit clear, read back and cleared again while packets use the table, and
  // digest tables are read. Packets must not see any of it.
  logic host_load = 1'b0;
  logic host_load_running = 1'b0;
  logic traffic_done = 1'b0;
  int host_load_checks = 0;

  task automatic host_background();
    logic [127:0] value;
    logic [7:0] set;
    logic [1:0] way;
    int index;
    host_load_running = 1'b1;
    index = 0;
    while (!traffic_done) begin
      repeat ($urandom_range(0, 5)) @(negedge clk);
      set = 8'(index * 37 + 11);
      way = 2'(index);
      if (!nat_written[set][way]) begin
        value = {1'b0, 31'($urandom), $urandom, $urandom, $urandom};
        {data_regs[3], data_regs[2], data_regs[1], data_regs[0]} = value;
        command({14'd0, way, set, TABLE_NAT, OP_WRITE}, RESULT_OK);
        command({14'd0, way, set, TABLE_NAT, OP_READ}, RESULT_OK);
        if (last_rdata !== value) begin
          fail($sformatf("translation entry %02x/%0d read %032x under traffic, wrote %032x", set, way, last_rdata, value));
        end
        {data_regs[3], data_regs[2], data_regs[1], data_regs[0]} = 128'd0;
        command({14'd0, way, set, TABLE_NAT, OP_WRITE}, RESULT_OK);
        host_load_checks++;
      end
      command({14'd0, 1'b0, way[0], set, (index % 2 == 0) ? TABLE_INNER : TABLE_TRANSLATED, OP_READ}, RESULT_OK);
      index++;
    end
    host_load_running = 1'b0;
  endtask

  // END OF TRAFFIC
  task automatic finish_traffic(input logic [32*COUNTERS-1:0] counters, input int hold);
    int waited;
    @(negedge clk);
    s_tvalid = 1'b0;
    traffic_done = 1'b1;
    while (host_load_running) @(negedge clk);
    if (host_load && host_load_checks == 0) begin
      fail("host load made no translation access under traffic");
    end
    if (host_load) begin
      $display("host load: %0d translation entries written and read back under traffic", host_load_checks);
    end
    if (ready_mode == 2) begin
      repeat (hold) @(negedge clk);
      ready_released = 1'b1;
    end
    waited = 0;
    while (received < expected.size() || cycle - last_beat_cycle < 256) begin
      @(negedge clk);
      waited++;
      if (waited > 20000) begin
        fail($sformatf("%0d of %0d records arrived", received, expected.size()));
        break;
      end
    end
    snap_req = 1'b1;
    @(negedge clk);
    snap_req = 1'b0;
    while (!snap_done) @(negedge clk);
    @(negedge clk);
    for (int index = 0; index < COUNTERS; index++) begin
      if (snap_counters[32*index +: 32] !== counters[32*index +: 32]) begin
        fail($sformatf("counter %0d is %0d, expected %0d", index, snap_counters[32*index +: 32], counters[32*index +: 32]));
      end
    end
  endtask

  // COMMAND CHECKS
  // Refused during the clear, bad codes rejected without action.
  task automatic command_checks();
    data_regs[0] = 32'h0;
    data_regs[1] = 32'h0;
    data_regs[2] = 32'h0;
    data_regs[3] = 32'h0;
    command(32'h0000_0000, RESULT_REFUSED);
    command(32'h0000_0005, RESULT_REFUSED);
    if (core_ready) begin
      fail("core_ready before the digest table clear could end");
    end
    while (!core_ready) @(negedge clk);
    command(32'h0000_0003, RESULT_BAD);
    command(32'h0000_000C, RESULT_BAD);
    command(32'h0000_0005, RESULT_BAD);
    command(32'h0000_0006, RESULT_BAD);
    command(32'h0002_0004, RESULT_BAD);
    command(32'h0003_0008, RESULT_BAD);
    command(32'h0001_2A04, RESULT_OK);
    if (last_rdata[63:0] !== 64'd0) begin
      fail("digest table entry not cleared after reset");
    end
  endtask

  // MAIN
  string stim_path;
  string rec_path;
  int stim;
  int recs;
  int count;
  int fields;
  byte kind;
  int idle;
  logic last;
  logic [35:0] user;
  logic [511:0] data;
  logic [31:0] word;
  logic [31:0] value;
  logic [11:0] address;
  logic [1:0] result;
  logic [127:0] record;
  logic [32*COUNTERS-1:0] counters;
  int hold;
  int mode;

  initial begin
    #200000;
    $display("BENCH FAIL watchdog at cycle %0d", cycle);
    $finish;
  end

  initial begin
    if (!$value$plusargs("stim=%s", stim_path) || !$value$plusargs("rec=%s", rec_path)) begin
      $display("BENCH FAIL no +stim= or +rec=");
      $finish;
    end
    stim = $fopen(stim_path, "r");
    recs = $fopen(rec_path, "r");
    if (stim == 0 || recs == 0) begin
      $display("BENCH FAIL cannot open %s or %s", stim_path, rec_path);
      $finish;
    end
    fields = $fscanf(recs, "%h", count);
    for (int index = 0; index < count; index++) begin
      fields = $fscanf(recs, "%h", record);
      expected.push_back(record);
    end
    $fclose(recs);

    host_load = $test$plusargs("host_load");
    nat_written = '0;
    repeat (8) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    command_checks();

    forever begin
      fields = $fscanf(stim, " %c", kind);
      if (fields != 1) begin
        fail("stimulus ends without Z");
        break;
      end
      if (kind == "Z") begin
        break;
      end
      case (kind)
        "T": begin
          fields = $fscanf(stim, "%h %h", mode, hold);
          ready_mode = mode;
        end
        "W": begin
          fields = $fscanf(stim, "%h %h", address, value);
          config_write(address, value);
        end
        "C": begin
          fields = $fscanf(stim, "%h %h", word, result);
          command(word, result);
        end
        "R": begin
          fields = $fscanf(stim, "%h %h", address, value);
          read_check(address, value);
        end
        "B": begin
          if (host_load && !host_load_running && !traffic_done) begin
            if (!nat_cleared) begin
              fail("host load needs a case that clears the translation table");
            end
            fork
              host_background();
            join_none
            @(negedge clk);
          end
          fields = $fscanf(stim, "%h %h %h %h", idle, last, user, data);
          beat(idle, last, user, data);
        end
        "E": begin
          for (int index = 0; index < COUNTERS; index++) begin
            fields = $fscanf(stim, "%h", value);
            counters[32*index +: 32] = value;
          end
          finish_traffic(counters, hold);
        end
        default: begin
          fail($sformatf("unknown stimulus line %c", kind));
          break;
        end
      endcase
    end

    repeat (4) @(negedge clk);
    if (received != expected.size()) begin
      fail($sformatf("%0d records received, %0d expected", received, expected.size()));
    end
    if (errors == 0) begin
      $display("BENCH PASS %s", stim_path);
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
