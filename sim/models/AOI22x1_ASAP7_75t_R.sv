// Behavioural model of the kit's AOI22x1_ASAP7_75t_R cell, for the unit benches.
module AOI22x1_ASAP7_75t_R (
  output logic Y,
  input  logic A1,
  input  logic A2,
  input  logic B1,
  input  logic B2
);

  assign Y = !((A1 & A2) | (B1 & B2));

endmodule
