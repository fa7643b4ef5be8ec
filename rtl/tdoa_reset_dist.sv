// Core reset distribution, so that every unit leaves reset in the same cycle.
module tdoa_reset_dist #(
  parameter int LANES = 2
) (
  input  logic             clk,
  input  logic             rst_n_sync,
  output logic             ingress_rst,
  output logic             sched_rst,
  output logic             solver_rst,
  output logic [LANES-1:0] lane_rst,
  output logic             released
);

  logic distribute;        // central stage
  logic released_q;

  // One final flop per unit, placed at the unit. They hold equal values by design and
  // must not be merged in synthesis.
  always_ff @(posedge clk) begin
    distribute <= !rst_n_sync;
    ingress_rst <= distribute;
    sched_rst <= distribute;
    solver_rst <= distribute;
    lane_rst <= {LANES{distribute}};
    released_q <= !distribute && !ingress_rst;
  end

  // Released falls with the asynchronously asserted reset, not two cycles later.
  assign released = released_q && rst_n_sync;

endmodule
