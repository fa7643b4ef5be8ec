// One-hot recovery of the delay-way phase from any register state, with no reset.
module tdoa_phase_recovery_proof (
  input  logic               second_half,
  input  logic               rotate,
  input  logic signed [11:0] in_re,
  input  logic signed [11:0] in_im
);

  logic clk;

  tdoa_formal_clock u_clock (
    .clk (clk)
  );

  logic signed [11:0] out_re;
  logic signed [11:0] out_im;

  tdoa_sdf_stage #(
    .DELAY (16),
    .WAYS  (4)
  ) u_ways (
    .clk         (clk),
    .rst         (1'b0),
    .test_enable (1'b0),
    .second_half (second_half),
    .rotate      (rotate),
    .in_re       (in_re),
    .in_im       (in_im),
    .out_re      (out_re),
    .out_im      (out_im)
  );

  // The phase starts from any value. From the third edge on it must be one-hot and stay so.
  logic [1:0] edges = '0;

  always_ff @(posedge clk) begin
    if (edges != 2'd3) begin
      edges <= edges + 2'd1;
    end
  end

  logic [3:0] phase;

  assign phase = u_ways.g_ways.phase;

  always_comb begin
    if (edges == 2'd3) begin
      assert (phase != '0 && (phase & (phase - 4'd1)) == '0);
    end
  end

endmodule
