// Clock that changes level on every step of the solver.
module tdoa_formal_clock (
  output reg clk
);

  always @($global_clock) clk <= !clk;

endmodule
