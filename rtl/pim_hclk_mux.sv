// Host clock selection between hclk and the scan clock.
module pim_hclk_mux (
  input  logic hclk,
  input  logic scan_clk,
  input  logic test_mode,
  output logic clk
);

  logic test_mode_n;

  assign test_mode_n = ~test_mode;

  // test_mode is static in every mode, so the join cannot glitch.
  AO22x2_ASAP7_75t_R u_join (
    .A1(hclk),
    .A2(test_mode_n),
    .B1(scan_clk),
    .B2(test_mode),
    .Y(clk)
  );

endmodule
