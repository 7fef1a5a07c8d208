// Shared constants, field positions and digest functions of the core.
package pim_pkg;

  // KEY LAYOUT
  localparam int KEY_BYTES = 50;
  localparam int KEY_BITS = 8 * KEY_BYTES;

  // Most significant bit of a field that starts at key byte k is KEY_BITS - 1 - 8k.
  localparam int KEY_SRC_V4 = KEY_BITS - 1 - 8 * 12;
  localparam int KEY_DST_V4 = KEY_BITS - 1 - 8 * 28;
  localparam int KEY_SPORT = KEY_BITS - 1 - 8 * 32;
  localparam int KEY_DPORT = KEY_BITS - 1 - 8 * 34;
  localparam int KEY_PROTO = KEY_BITS - 1 - 8 * 36;

  // TRANSLATION ENTRY
  localparam int NAT_WAYS = 4;
  localparam int NAT_COMPARE_LSB = 48;
  localparam int NAT_ORIG_ADDR_LSB = 16;
  localparam int NAT_ORIG_PORT_LSB = 0;

  // DIGEST TABLE ENTRY
  localparam int DIG_WAYS = 2;
  localparam int DIG_VALID = 63;
  localparam int DIG_TAG_LSB = 46;
  localparam int DIG_TAP_LSB = 42;
  localparam int DIG_TS_LSB = 10;
  localparam int DIG_REF_LSB = 0;
  localparam int TAG_BITS = 17;
  localparam int REF_BITS = 10;

  // HOST COMMANDS
  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_CLEAR = 2'd2;
  localparam logic [1:0] TABLE_NAT = 2'd0;
  localparam logic [1:0] TABLE_INNER = 2'd1;
  localparam logic [1:0] TABLE_TRANSLATED = 2'd2;
  localparam logic [1:0] RESULT_OK = 2'd0;
  localparam logic [1:0] RESULT_REFUSED = 2'd1;
  localparam logic [1:0] RESULT_BAD = 2'd2;

  // COUNTERS
  localparam int COUNTERS = 7;
  localparam int CNT_PACKETS = 0;
  localparam int CNT_MISFRAMED = 1;
  localparam int CNT_PARSE_ERRORS = 2;
  localparam int CNT_SAMPLED = 3;
  localparam int CNT_NAT_HITS = 4;
  localparam int CNT_RECORDS = 5;
  localparam int CNT_RECORDS_DROPPED = 6;

  // CRC-32C
  // Reflected polynomial, zero initial value and no final XOR, so the digest is
  // linear and a translated field can be corrected by XOR alone.
  localparam logic [31:0] CRC_POLY = 32'h82F63B78;

  function automatic logic [31:0] crc_shift_zero(input logic [31:0] state);
    logic [31:0] next;
    next = state >> 1;
    if (state[0]) begin
      next = next ^ CRC_POLY;
    end
    return next;
  endfunction

  // Bit t of the serial stream is bit t % 8 of key byte t / 8.
  function automatic int key_index(input int t);
    return KEY_BITS - 8 - 8 * (t / 8) + t % 8;
  endfunction

  // Row i holds the key bits that feed digest bit i. A one fed at stream position
  // t leaves POLY shifted by the KEY_BITS - 1 - t zero bits that follow it.
  function automatic logic [31:0][KEY_BITS-1:0] crc_matrix();
    logic [31:0][KEY_BITS-1:0] rows;
    logic [31:0] column;
    for (int i = 0; i < 32; i++) begin
      rows[i] = '0;
    end
    column = CRC_POLY;
    for (int t = KEY_BITS - 1; t >= 0; t--) begin
      for (int i = 0; i < 32; i++) begin
        rows[i][key_index(t)] = column[i];
      end
      column = crc_shift_zero(column);
    end
    return rows;
  endfunction

  localparam logic [31:0][KEY_BITS-1:0] CRC_MATRIX = crc_matrix();

  function automatic logic [31:0] crc_key(input logic [KEY_BITS-1:0] key);
    logic [31:0] crc;
    for (int i = 0; i < 32; i++) begin
      crc[i] = ^(key & CRC_MATRIX[i]);
    end
    return crc;
  endfunction

  // TRANSLATION CORRECTION
  // Digest of a key that is zero except the translated address and port. The two
  // keying choices use disjoint key bytes, so both deltas share one XOR tree.
  function automatic logic [31:0] crc_correction(input logic [31:0] addr_delta, input logic [15:0] port_delta, input logic src_keyed, input logic dst_keyed);
    logic [KEY_BITS-1:0] delta;
    delta = '0;
    delta[KEY_SRC_V4 -: 32] = addr_delta & {32{src_keyed}};
    delta[KEY_SPORT -: 16] = port_delta & {16{src_keyed}};
    delta[KEY_DST_V4 -: 32] = addr_delta & {32{dst_keyed}};
    delta[KEY_DPORT -: 16] = port_delta & {16{dst_keyed}};
    return crc_key(delta);
  endfunction

  // TRANSLATION SET INDEX
  function automatic logic [7:0] nat_set_index(input logic [31:0] addr, input logic [15:0] port, input logic [7:0] proto);
    return addr[31:24] ^ addr[23:16] ^ addr[15:8] ^ addr[7:0] ^ port[15:8] ^ port[7:0] ^ proto;
  endfunction

  // DIGEST TABLE AGE
  // Way 0 is replaced when it is older, or on a tie.
  function automatic logic way0_older(input logic [31:0] ts0, input logic [31:0] ts1);
    logic [31:0] difference;
    difference = ts0 - ts1;
    return difference[31] | (ts0 == ts1);
  endfunction

endpackage
