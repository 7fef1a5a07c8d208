// Reset synchronizer with synchronous assertion and synchronous release.
module pim_reset_sync #(
  parameter int STAGES = 2             // at least 2
) (
  input  logic clk,
  input  logic rst_n,                  // asynchronous, active low
  output logic rst                     // synchronous, active high
);

  // The reset is asserted through the same stages as it is released, never
  // asynchronously. An asynchronous assertion could land just before a clock
  // edge and reach some registers and an SRAM chip enable at that edge but not
  // others, so a macro write could be cut short or half the pipeline cleared.
  // This needs a clock that runs in reset, which the clock mux keeps for the core.
  logic [STAGES-1:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[STAGES-2:0], rst_n};
  end

  assign rst = ~stage[STAGES-1];

endmodule
