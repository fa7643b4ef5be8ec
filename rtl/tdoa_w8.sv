// Multiplication by W8 on flagged samples, others delayed alike.
module tdoa_w8 (
  input  logic               clk,
  input  logic               apply,
  input  logic signed [11:0] in_re,
  input  logic signed [11:0] in_im,
  output logic signed [11:0] out_re,
  output logic signed [11:0] out_im
);

  // SUM AND DIFFERENCE
  logic signed [12:0] difference;
  logic signed [12:0] sum;
  logic signed [11:0] bypass_re;
  logic signed [11:0] bypass_im;
  logic               applied;

  always_ff @(posedge clk) begin
    difference <= 13'(in_re) - 13'(in_im);
    sum <= 13'(in_re) + 13'(in_im);
    bypass_re <= in_re;
    bypass_im <= in_im;
    applied <= apply;
  end

  // SCALING BY 1448
  // 1448 = 8 * 181 and the rounding constant 1024 = 8 * 128, so the product is taken as
  // (v * 181 + 128) >> 8 with 181 = 128 + 32 + 16 + 4 + 1.
  logic signed [21:0] product_re;
  logic signed [21:0] product_im;

  assign product_re = (22'(difference) <<< 7) + (22'(difference) <<< 5) + (22'(difference) <<< 4) + (22'(difference) <<< 2) + 22'(difference) + 22'sd128;
  assign product_im = (22'(sum) <<< 7) + (22'(sum) <<< 5) + (22'(sum) <<< 4) + (22'(sum) <<< 2) + 22'(sum) + 22'sd128;

  always_ff @(posedge clk) begin
    out_re <= applied ? product_re[19:8] : bypass_re;
    out_im <= applied ? product_im[19:8] : bypass_im;
  end

endmodule
