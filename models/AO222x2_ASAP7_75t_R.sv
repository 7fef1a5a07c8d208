// Simulation model of the AO222x2 cell.
module AO222x2_ASAP7_75t_R (
  input  logic A1,
  input  logic A2,
  input  logic B1,
  input  logic B2,
  input  logic C1,
  input  logic C2,
  output logic Y
);

  assign Y = (A1 & A2) | (B1 & B2) | (C1 & C2);

endmodule
