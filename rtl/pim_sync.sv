// Flip-flop synchronizer without reset for signals from another clock domain.
module pim_sync #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2,            // at least 2
  parameter bit NEGEDGE = 1'b0         // sample on the falling edge
) (
  input  logic clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [STAGES-1:0][WIDTH-1:0] stage;

  if (NEGEDGE) begin : g_fall
    always_ff @(negedge clk) begin
      stage <= {stage[STAGES-2:0], d};
    end
  end else begin : g_rise
    always_ff @(posedge clk) begin
      stage <= {stage[STAGES-2:0], d};
    end
  end

  assign q = stage[STAGES-1];

endmodule
