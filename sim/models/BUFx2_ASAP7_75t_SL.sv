// Behavioural model of the kit's BUFx2_ASAP7_75t_SL cell, for the unit benches.
module BUFx2_ASAP7_75t_SL (
  output logic Y,
  input  logic A
);

  assign Y = A;

endmodule
