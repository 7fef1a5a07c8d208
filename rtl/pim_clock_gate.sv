// Integrated clock gate taken directly from the standard-cell library.
module pim_clock_gate #(
  parameter int DRIVE = 1              // 1 or 4
) (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  if (DRIVE == 4) begin : g_x4
    ICGx4_ASAP7_75t_R u_icg (
      .CLK(clk),
      .ENA(en),
      .SE(test_en),
      .GCLK(gclk)
    );
  end else begin : g_x1
    ICGx1_ASAP7_75t_R u_icg (
      .CLK(clk),
      .ENA(en),
      .SE(test_en),
      .GCLK(gclk)
    );
  end

endmodule
