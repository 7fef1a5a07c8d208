// Match records from both digest tables into a 16-entry FIFO with an AXI4-Stream master.
module pim_match_out
  import pim_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic test_en,

  input  logic result_valid,               // registered at edge 6
  input  logic inner_hit,
  input  logic [3:0] inner_tap,
  input  logic [31:0] inner_ts,
  input  logic [REF_BITS-1:0] inner_ref,
  input  logic translated_hit,
  input  logic [3:0] translated_tap,
  input  logic [31:0] translated_ts,
  input  logic [REF_BITS-1:0] translated_ref,

  input  logic own_nat_hit,                // held from edge 4 to edge 7
  input  logic [31:0] own_dback,
  input  logic [3:0] own_tap,
  input  logic [31:0] own_ts,
  input  logic [REF_BITS-1:0] own_ref,

  output logic [127:0] m_tdata,
  output logic m_tvalid,
  output logic m_tlast,
  input  logic m_tready,

  output logic result_done,                // registered at edge 7
  output logic [1:0] records_written,
  output logic [1:0] records_dropped
);

  localparam int DEPTH = 16;

  // RECORD BUILD
  // A pair of records is written only when the tables found different partners.
  // The translated table's partner goes first.
  logic partners_differ;
  logic first_valid;
  logic second_valid;
  logic [127:0] first_record;
  logic [127:0] second_record;
  logic [3:0] first_tap;
  logic [31:0] first_ts;
  logic [REF_BITS-1:0] first_ref;
  logic first_inner;

  assign partners_differ = {inner_tap, inner_ts} != {translated_tap, translated_ts};
  assign first_valid = result_valid & (inner_hit | translated_hit);
  assign second_valid = result_valid & inner_hit & translated_hit & partners_differ;

  assign first_tap = translated_hit ? translated_tap : inner_tap;
  assign first_ts = translated_hit ? translated_ts : inner_ts;
  assign first_ref = translated_hit ? translated_ref : inner_ref;
  assign first_inner = inner_hit & ~(translated_hit & partners_differ);

  assign first_record = {own_ts, first_ts, own_dback, first_ref, own_tap, first_tap, first_inner, translated_hit, own_nat_hit, 1'b0, own_ref};
  assign second_record = {own_ts, inner_ts, own_dback, inner_ref, own_tap, inner_tap, 1'b1, 1'b0, own_nat_hit, 1'b1, own_ref};

  // OCCUPANCY
  // Records see the occupancy at the start of the cycle, so a read in the same
  // cycle does not make room for them.
  logic [4:0] count;
  logic [3:0] write_ptr;
  logic [3:0] read_ptr;
  logic pop;
  logic first_accept;
  logic second_accept;
  logic [4:0] count_next;
  logic [3:0] second_ptr;

  assign pop = m_tvalid & m_tready;
  assign first_accept = first_valid & (count != 5'(DEPTH));
  assign second_accept = second_valid & (count < 5'(DEPTH - 1));
  assign count_next = count + 5'(first_accept) + 5'(second_accept) - 5'(pop);
  assign second_ptr = write_ptr + 4'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      write_ptr <= '0;
      read_ptr <= '0;
      m_tvalid <= 1'b0;
    end else begin
      count <= count_next;
      write_ptr <= write_ptr + 4'(first_accept) + 4'(second_accept);
      read_ptr <= read_ptr + 4'(pop);
      m_tvalid <= count_next != 5'd0;
    end
  end

  // ENTRIES
  logic [127:0] entries [DEPTH];

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic write_first;
    logic write_second;
    logic entry_clk;
    logic [127:0] entry;

    assign write_first = first_accept & (write_ptr == 4'(index));
    assign write_second = second_accept & (second_ptr == 4'(index));

    pim_clock_gate u_entry_gate (
      .clk(clk),
      .en(write_first | write_second),
      .test_en(test_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= write_first ? first_record : second_record;
    end

    assign entries[index] = entry;
  end

  // OUTPUT REGISTER
  // m_tdata is a copy of the head entry, so the port leaves from a register.
  // The next head is chosen without m_tready, which arrives late and only
  // enables the copy. Its entry is kept as a one-hot register to keep the wide
  // read short. A record that becomes the head as it is written is taken
  // directly.
  logic head_load;
  logic head_clk;
  logic [DEPTH-1:0] head_select;
  logic [127:0] head_entry;
  logic [127:0] head_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_select <= DEPTH'(2);
    end else if (pop) begin
      head_select <= {head_select[DEPTH-2:0], head_select[DEPTH-1]};
    end
  end

  always_comb begin
    head_entry = '0;
    for (int index = 0; index < DEPTH; index++) begin
      head_entry = head_entry | (entries[index] & {128{head_select[index]}});
    end
  end

  assign head_load = m_tvalid ? m_tready : first_accept;
  assign head_next = (m_tvalid && !(first_accept && count == 5'd1)) ? head_entry : first_record;

  pim_clock_gate u_head_gate (
    .clk(clk),
    .en(head_load),
    .test_en(test_en),
    .gclk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    m_tdata <= head_next;
  end

  assign m_tlast = 1'b1;

  // EDGE 7
  always_ff @(posedge clk) begin
    if (rst) begin
      result_done <= 1'b0;
      records_written <= '0;
      records_dropped <= '0;
    end else begin
      result_done <= result_valid;
      records_written <= 2'(first_accept) + 2'(second_accept);
      records_dropped <= 2'(first_valid & !first_accept) + 2'(second_valid & !second_accept);
    end
  end

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (rst !== 1'b0) count <= 5'(DEPTH))
    else $error("record FIFO: occupancy above its depth");
  assert property (@(posedge clk) disable iff (rst !== 1'b0) m_tvalid == (count != 5'd0))
    else $error("record FIFO: valid disagrees with occupancy");
  assert property (@(posedge clk) disable iff (rst !== 1'b0) head_select == DEPTH'(1) << 4'(read_ptr + 4'd1))
    else $error("record FIFO: head select disagrees with the read pointer");

endmodule
