// Behavioural model of the kit's NOR2x1_ASAP7_75t_SL cell, for the unit benches.
module NOR2x1_ASAP7_75t_SL (
  output logic Y,
  input  logic A,
  input  logic B
);

  assign Y = !(A | B);

endmodule
