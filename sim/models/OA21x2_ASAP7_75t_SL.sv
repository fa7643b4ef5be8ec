// Behavioural model of the kit's OA21x2_ASAP7_75t_SL cell, for the unit benches.
module OA21x2_ASAP7_75t_SL (
  output logic Y,
  input  logic A1,
  input  logic A2,
  input  logic B
);

  assign Y = (A1 | A2) & B;

endmodule
