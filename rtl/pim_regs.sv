// Host register map, configuration transfer, table commands and counter snapshot.
module pim_regs (
  input  logic clk,
  input  logic rst,
  input  logic test_en,

  input  logic reg_read,
  input  logic reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic reg_wait,

  input  logic core_ready,             // synchronized into this domain
  input  logic clk_lo_active,          // synchronized into this domain

  output logic cfg_start,
  output logic [129:0] cfg_request,    // {pool_mask, pool_prefix, sample_hi, sample_lo, nat_en, match_en}
  input  logic cfg_busy,

  output logic cmd_start,
  output logic [141:0] cmd_request,    // {op, table, set, way, data}
  input  logic cmd_busy,
  input  logic cmd_done,
  input  logic [129:0] cmd_response,   // {result, data}

  output logic snap_start,
  input  logic snap_busy,
  input  logic snap_done,
  input  logic [223:0] snap_counters   // held by the core after snap_done
);

  // ADDRESS MAP
  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CONTROL = 10'h001;
  localparam logic [9:0] WORD_STATUS = 10'h002;
  localparam logic [9:0] WORD_SAMPLE_LO = 10'h004;
  localparam logic [9:0] WORD_SAMPLE_HI = 10'h005;
  localparam logic [9:0] WORD_POOL_PREFIX = 10'h006;
  localparam logic [9:0] WORD_POOL_MASK = 10'h007;
  localparam logic [9:0] WORD_CMD = 10'h008;
  localparam logic [9:0] WORD_CMD_STATUS = 10'h009;
  localparam logic [9:0] WORD_DATA0 = 10'h00C;
  localparam logic [9:0] WORD_SNAPSHOT = 10'h010;
  localparam logic [9:0] WORD_COUNTER0 = 10'h020;
  localparam int COUNTERS = 7;

  localparam logic [31:0] ID_VALUE = 32'h5049_4D01;
  localparam logic [1:0] RESULT_OK = 2'd0;
  localparam logic [1:0] RESULT_BAD = 2'd2;
  localparam logic [1:0] OP_READ = 2'd0;

  logic [9:0] word;
  logic counter_word;

  assign word = reg_addr[11:2];
  assign counter_word = (word >= WORD_COUNTER0) && (word < WORD_COUNTER0 + 10'(COUNTERS));

  // CONFIGURATION
  logic [1:0] control;                 // {nat_en, match_en}
  logic [31:0] sample_lo;
  logic [31:0] sample_hi;
  logic [31:0] pool_prefix;
  logic [31:0] pool_mask;
  logic config_write;

  assign config_write = reg_write && (word == WORD_CONTROL || (word >= WORD_SAMPLE_LO && word <= WORD_POOL_MASK));

  always_ff @(posedge clk) begin
    if (rst) begin
      control <= 2'b01;
      sample_lo <= 32'h0000_0000;
      sample_hi <= 32'hFFFF_FFFF;
      pool_prefix <= 32'h0000_0000;
      pool_mask <= 32'h0000_0000;
    end else if (reg_write) begin
      case (word)
        WORD_CONTROL: control <= reg_wdata[1:0];
        WORD_SAMPLE_LO: sample_lo <= reg_wdata;
        WORD_SAMPLE_HI: sample_hi <= reg_wdata;
        WORD_POOL_PREFIX: pool_prefix <= reg_wdata;
        WORD_POOL_MASK: pool_mask <= reg_wdata;
        default: ;
      endcase
    end
  end

  // CONFIGURATION TRANSFER
  // A transfer follows every configuration write and the end of this reset.
  // The core's copy has no reset and is loaded also while the core is in
  // reset, so a core reset alone needs no transfer.
  logic cfg_pending;

  assign cfg_start = cfg_pending & ~cfg_busy;
  assign cfg_request = {pool_mask, pool_prefix, sample_hi, sample_lo, control};

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_pending <= 1'b1;
    end else begin
      cfg_pending <= (cfg_pending & ~cfg_start) | config_write;
    end
  end

  // TABLE COMMANDS
  logic [1:0] cmd_op;
  logic [1:0] cmd_table;
  logic [7:0] cmd_set;
  logic [1:0] cmd_way;
  logic [1:0] cmd_result;
  logic cmd_read;                      // the command in flight is a read
  logic cmd_result_held;               // a later CMD write was refused as bad
  logic cmd_write;
  logic [3:0][31:0] data;

  assign cmd_write = reg_write && word == WORD_CMD;
  assign cmd_start = cmd_write & ~cmd_busy;
  assign cmd_request = {reg_wdata[1:0], reg_wdata[3:2], reg_wdata[15:8], reg_wdata[17:16], data};

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_op <= 2'd0;
      cmd_table <= 2'd0;
      cmd_set <= 8'd0;
      cmd_way <= 2'd0;
      cmd_result <= RESULT_OK;
      cmd_read <= 1'b0;
      cmd_result_held <= 1'b0;
    end else begin
      if (cmd_write) begin
        cmd_op <= reg_wdata[1:0];
        cmd_table <= reg_wdata[3:2];
        cmd_set <= reg_wdata[15:8];
        cmd_way <= reg_wdata[17:16];
      end
      // The result shows the last CMD write, so a refusal while busy is not
      // overwritten when the command in flight finishes.
      if (cmd_start) begin
        cmd_read <= reg_wdata[1:0] == OP_READ;
        cmd_result <= RESULT_OK;
        cmd_result_held <= 1'b0;
      end else if (cmd_write) begin
        cmd_result <= RESULT_BAD;
        cmd_result_held <= 1'b1;
      end else if (cmd_done && !cmd_result_held) begin
        cmd_result <= cmd_response[129:128];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      data <= '0;
    end else if (cmd_done && cmd_read && cmd_response[129:128] == RESULT_OK) begin
      data <= cmd_response[127:0];
    end else if (reg_write && word[9:2] == WORD_DATA0[9:2]) begin
      data[word[1:0]] <= reg_wdata;
    end
  end

  // COUNTER SNAPSHOT
  // A read of a counter waits while a snapshot is pending, so a snapshot
  // write followed by reads returns the new values.
  logic snap_pending;
  logic snap_clk;
  logic [COUNTERS-1:0][31:0] counters;

  assign snap_start = snap_pending & ~snap_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      snap_pending <= 1'b0;
    end else begin
      snap_pending <= (snap_pending & ~snap_start) | (reg_write && word == WORD_SNAPSHOT && reg_wdata[0]);
    end
  end

  pim_clock_gate u_snapshot_gate (
    .clk(clk),
    .en(snap_done | rst),
    .test_en(test_en),
    .gclk(snap_clk)
  );

  always_ff @(posedge snap_clk) begin
    if (rst) begin
      counters <= '0;
    end else begin
      counters <= snap_counters;
    end
  end

  assign reg_wait = reg_read & counter_word & (snap_pending | snap_busy);

  // READ DATA
  always_comb begin
    reg_rdata = 32'd0;
    for (int index = 0; index < COUNTERS; index++) begin
      if (word == WORD_COUNTER0 + 10'(index)) begin
        reg_rdata = counters[index];
      end
    end
    case (word)
      WORD_ID: reg_rdata = ID_VALUE;
      WORD_CONTROL: reg_rdata = {30'd0, control};
      WORD_STATUS: reg_rdata = {29'd0, cfg_pending | cfg_busy, clk_lo_active, core_ready};
      WORD_SAMPLE_LO: reg_rdata = sample_lo;
      WORD_SAMPLE_HI: reg_rdata = sample_hi;
      WORD_POOL_PREFIX: reg_rdata = pool_prefix;
      WORD_POOL_MASK: reg_rdata = pool_mask;
      WORD_CMD: reg_rdata = {14'd0, cmd_way, cmd_set, 4'd0, cmd_table, cmd_op};
      WORD_CMD_STATUS: reg_rdata = {29'd0, cmd_result, cmd_busy};
      WORD_DATA0: reg_rdata = data[0];
      WORD_DATA0 + 10'd1: reg_rdata = data[1];
      WORD_DATA0 + 10'd2: reg_rdata = data[2];
      WORD_DATA0 + 10'd3: reg_rdata = data[3];
      default: ;
    endcase
  end

endmodule
