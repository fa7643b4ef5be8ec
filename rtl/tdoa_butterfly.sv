// Radix-2 butterfly with halving, and an optional +j turn of the lower leg folded into the adders.
module tdoa_butterfly (
  input  logic signed [11:0] upper_re,
  input  logic signed [11:0] upper_im,
  input  logic signed [11:0] lower_re,
  input  logic signed [11:0] lower_im,
  input  logic               rotate,
  output logic signed [11:0] sum_re,
  output logic signed [11:0] sum_im,
  output logic signed [11:0] difference_re,
  output logic signed [11:0] difference_im
);

  // A +j turn maps (re, im) to (-im, re). Folding it into the adders keeps -(-2048) exact.
  logic signed [12:0] leg_re;
  logic signed [12:0] leg_im;
  logic signed [12:0] full_sum_re;
  logic signed [12:0] full_sum_im;
  logic signed [12:0] full_difference_re;
  logic signed [12:0] full_difference_im;

  assign leg_re = rotate ? 13'(lower_im) : 13'(lower_re);
  assign leg_im = rotate ? 13'(lower_re) : 13'(lower_im);

  assign full_sum_re = rotate ? 13'(upper_re) - leg_re : 13'(upper_re) + leg_re;
  assign full_sum_im = 13'(upper_im) + leg_im;
  assign full_difference_re = rotate ? 13'(upper_re) + leg_re : 13'(upper_re) - leg_re;
  assign full_difference_im = 13'(upper_im) - leg_im;

  assign sum_re = full_sum_re[12:1];
  assign sum_im = full_sum_im[12:1];
  assign difference_re = full_difference_re[12:1];
  assign difference_im = full_difference_im[12:1];

endmodule
