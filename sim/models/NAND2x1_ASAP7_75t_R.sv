// Behavioural model of the kit's NAND2x1_ASAP7_75t_R cell, for the unit benches.
module NAND2x1_ASAP7_75t_R (
  output logic Y,
  input  logic A,
  input  logic B
);

  assign Y = !(A & B);

endmodule
