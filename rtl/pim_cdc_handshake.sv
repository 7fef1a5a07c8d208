// Four-phase request and response crossing between two clock domains.
module pim_cdc_handshake #(
  parameter int REQUEST_WIDTH = 1,
  parameter int RESPONSE_WIDTH = 1,
  parameter bit REQUEST_HELD = 1'b1,   // 0: src_request is passed through unregistered
  parameter bit RESPONSE_HELD = 1'b1   // 0: dst_response is passed through unregistered
) (
  input  logic src_clk,
  input  logic src_rst,
  input  logic test_en,
  input  logic src_start,              // taken only while src_busy is low
  input  logic [REQUEST_WIDTH-1:0] src_request,
  output logic src_busy,
  output logic src_done,               // one cycle, with src_response valid
  output logic [RESPONSE_WIDTH-1:0] src_response,

  input  logic dst_clk,
  input  logic dst_rst,
  output logic dst_start,              // one cycle, dst_request holds until dst_done
  output logic [REQUEST_WIDTH-1:0] dst_request,
  input  logic dst_done,
  input  logic [RESPONSE_WIDTH-1:0] dst_response
);

  // A source reset drops the request at once. A request that the destination
  // has seen is still carried out there and its response is discarded. The
  // source starts nothing new until the destination reports idle on busy, so
  // the source reset must outlast the time the destination takes to see a
  // dropped request and report busy.
  //
  // While the destination is in reset it answers every request at once with
  // dst_response, still pulsing dst_start, and answers a request that was
  // waiting for dst_done the same way. The source therefore gets exactly one
  // response for each request it keeps up.

  // SOURCE SIDE
  logic request;
  logic take;
  logic busy_seen;
  logic ack_seen;
  logic busy;
  logic ack;

  pim_sync #(.WIDTH(2)) u_return_sync (
    .clk(src_clk),
    .d({busy, ack}),
    .q({busy_seen, ack_seen})
  );

  assign src_busy = request | busy_seen | ack_seen;
  assign take = src_start & ~src_busy & ~src_rst;
  assign src_done = request & ack_seen;

  always_ff @(posedge src_clk) begin
    if (src_rst) begin
      request <= 1'b0;
    end else if (take) begin
      request <= 1'b1;
    end else if (src_done) begin
      request <= 1'b0;
    end
  end

  // Held from take until the next take, so stable while the request is up.
  if (REQUEST_HELD) begin : g_request_held
    logic request_clk;
    logic [REQUEST_WIDTH-1:0] request_data;

    pim_clock_gate u_request_gate (
      .clk(src_clk),
      .en(take),
      .test_en(test_en),
      .gclk(request_clk)
    );

    always_ff @(posedge request_clk) begin
      request_data <= src_request;
    end

    assign dst_request = request_data;
  end else begin : g_request_through
    assign dst_request = src_request;
  end

  // DESTINATION SIDE
  logic request_seen;
  logic finish;
  logic load;

  pim_sync u_request_sync (
    .clk(dst_clk),
    .d(request),
    .q(request_seen)
  );

  // States: idle (busy 0), waiting for dst_done (busy 1, ack 0), acknowledged
  // (busy 1, ack 1). Written so that reset alone settles them from any value.
  assign finish = dst_done | dst_rst;
  assign dst_start = request_seen & ~busy;
  assign load = request_seen & ~ack & finish;

  always_ff @(posedge dst_clk) begin
    busy <= request_seen | (busy & ~ack & ~finish);
    ack <= request_seen & (ack | finish);
  end

  if (RESPONSE_HELD) begin : g_response_held
    logic response_clk;
    logic [RESPONSE_WIDTH-1:0] response;

    pim_clock_gate u_response_gate (
      .clk(dst_clk),
      .en(load),
      .test_en(test_en),
      .gclk(response_clk)
    );

    always_ff @(posedge response_clk) begin
      response <= dst_response;
    end

    assign src_response = response;
  end else begin : g_response_through
    assign src_response = dst_response;
  end

endmodule
