// Group twiddle multiplication, with the angle given in 1/512 of a turn and angle 0 passed unchanged.
module tdoa_twiddle (
  input  logic               clk,
  input  logic [8:0]         angle,
  input  logic signed [11:0] in_re,
  input  logic signed [11:0] in_im,
  output logic signed [11:0] out_re,
  output logic signed [11:0] out_im
);

  // TABLE AND QUADRANT TURN
  // The sample is turned by j^q exactly and multiplied by the first-quadrant entry of the rest of
  // the angle, which gives the same products as the full table.
  logic [10:0]        table_cosine;
  logic [10:0]        table_sine;
  logic signed [12:0] turned_re;
  logic signed [12:0] turned_im;

  tdoa_twiddle_rom u_rom (
    .index  (angle[6:0]),
    .cosine (table_cosine),
    .sine   (table_sine)
  );

  always_comb begin
    case (angle[8:7])
      2'd0: begin
        turned_re = 13'(in_re);
        turned_im = 13'(in_im);
      end
      2'd1: begin
        turned_re = -13'(in_im);
        turned_im = 13'(in_re);
      end
      2'd2: begin
        turned_re = -13'(in_re);
        turned_im = -13'(in_im);
      end
      default: begin
        turned_re = 13'(in_im);
        turned_im = -13'(in_re);
      end
    endcase
  end

  logic [10:0]        cosine;
  logic [10:0]        sine;
  logic signed [12:0] sample_re;
  logic signed [12:0] sample_im;
  logic signed [11:0] bypass_re [2];
  logic signed [11:0] bypass_im [2];
  logic [1:0]         bypass;

  always_ff @(posedge clk) begin
    cosine <= table_cosine;
    sine <= table_sine;
    sample_re <= turned_re;
    sample_im <= turned_im;
    bypass_re[0] <= in_re;
    bypass_im[0] <= in_im;
    bypass[0] <= angle == 9'd0;
  end

  // PARTIAL PRODUCTS
  // The coefficients split into bits 10:6 and 5:0. Each of the eight products is registered on its
  // own and the sums of two products are left to the rounding stage, which keeps the multiply stage
  // to one multiplier deep. A product with bits 10:6 is shifted by 6 and only bits 22:11 of the
  // rounded sum are kept, so 17 bits of it are enough.
  logic signed [5:0]  cosine_high;
  logic signed [6:0]  cosine_low;
  logic signed [5:0]  sine_high;
  logic signed [6:0]  sine_low;
  logic signed [16:0] re_cosine_high;
  logic signed [16:0] im_sine_high;
  logic signed [16:0] re_sine_high;
  logic signed [16:0] im_cosine_high;
  logic signed [17:0] re_cosine_low;
  logic signed [17:0] im_sine_low;
  logic signed [17:0] re_sine_low;
  logic signed [17:0] im_cosine_low;

  assign cosine_high = {1'b0, cosine[10:6]};
  assign cosine_low = {1'b0, cosine[5:0]};
  assign sine_high = {1'b0, sine[10:6]};
  assign sine_low = {1'b0, sine[5:0]};

  always_ff @(posedge clk) begin
    re_cosine_high <= sample_re * cosine_high;
    im_sine_high <= sample_im * sine_high;
    re_sine_high <= sample_re * sine_high;
    im_cosine_high <= sample_im * cosine_high;
    re_cosine_low <= sample_re * cosine_low;
    im_sine_low <= sample_im * sine_low;
    re_sine_low <= sample_re * sine_low;
    im_cosine_low <= sample_im * cosine_low;
    bypass_re[1] <= bypass_re[0];
    bypass_im[1] <= bypass_im[0];
    bypass[1] <= bypass[0];
  end

  // ROUNDING
  logic [16:0] high_re;
  logic [16:0] high_im;
  logic [22:0] rounded_re;
  logic [22:0] rounded_im;

  assign high_re = 17'(re_cosine_high - im_sine_high);
  assign high_im = 17'(re_sine_high + im_cosine_high);
  assign rounded_re = {high_re, 6'b000000} + 23'(re_cosine_low) - 23'(im_sine_low) + 23'd1024;
  assign rounded_im = {high_im, 6'b000000} + 23'(re_sine_low) + 23'(im_cosine_low) + 23'd1024;

  always_ff @(posedge clk) begin
    out_re <= bypass[1] ? bypass_re[1] : rounded_re[22:11];
    out_im <= bypass[1] ? bypass_im[1] : rounded_im[22:11];
  end

endmodule
