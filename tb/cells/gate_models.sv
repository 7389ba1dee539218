// Simulation models of the kit gates in the reset bypass

module INVx1_ASAP7_75t_R (
  input  logic A,
  output logic Y
);

  assign Y = ~A;

endmodule

module NOR2xp33_ASAP7_75t_R (
  input  logic A,
  input  logic B,
  output logic Y
);

  assign Y = ~(A | B);

endmodule

module OR2x2_ASAP7_75t_R (
  input  logic A,
  input  logic B,
  output logic Y
);

  assign Y = A | B;

endmodule
