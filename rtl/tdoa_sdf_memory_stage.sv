// Radix-2 delay-feedback stage whose delay line sits in a 1R1W register file, two samples to a word.
module tdoa_sdf_memory_stage #(
  parameter int ADDRESS_BITS = 7                 // delay of 2^(ADDRESS_BITS+1) samples
) (
  input  logic                    clk,
  input  logic [8:0]              position,     // stream address of the input sample
  input  logic                    rotate,
  input  logic signed [11:0]      in_re,
  input  logic signed [11:0]      in_im,
  output logic signed [11:0]      out_re,
  output logic signed [11:0]      out_im,

  // REGISTER FILE
  output logic                    read_enable,
  output logic [ADDRESS_BITS-1:0] read_addr,
  input  logic [63:0]             read_data,
  output logic                    write_enable,
  output logic [ADDRESS_BITS-1:0] write_addr,
  output logic [63:0]             write_data,
  output logic [63:0]             write_mask
);

  localparam int HALF_BIT = ADDRESS_BITS + 1;

  // The pair of samples (2a, 2a+1) is written at the end of position 2a+2 and read at the end of
  // position 2a+D-1 (D the delay), so the loop holds exactly D samples. Reads fall on odd positions and
  // writes on even ones, so one address is never read and written in the same cycle.
  logic second_half;
  logic odd;

  assign second_half = position[HALF_BIT];
  assign odd = position[0];

  // READ SIDE
  logic signed [11:0] held_re;
  logic signed [11:0] held_im;

  always_ff @(posedge clk) begin
    read_enable <= !odd;
    read_addr <= ADDRESS_BITS'(position[ADDRESS_BITS:1] + 1'b1);
  end

  assign held_re = odd ? read_data[35:24] : read_data[11:0];
  assign held_im = odd ? read_data[47:36] : read_data[23:12];

  // BUTTERFLY
  logic signed [11:0] sum_re;
  logic signed [11:0] sum_im;
  logic signed [11:0] difference_re;
  logic signed [11:0] difference_im;
  logic signed [11:0] feedback_re;
  logic signed [11:0] feedback_im;

  tdoa_butterfly u_butterfly (
    .upper_re      (held_re),
    .upper_im      (held_im),
    .lower_re      (in_re),
    .lower_im      (in_im),
    .rotate        (rotate),
    .sum_re        (sum_re),
    .sum_im        (sum_im),
    .difference_re (difference_re),
    .difference_im (difference_im)
  );

  assign feedback_re = second_half ? difference_re : in_re;
  assign feedback_im = second_half ? difference_im : in_im;

  always_ff @(posedge clk) begin
    out_re <= second_half ? sum_re : held_re;
    out_im <= second_half ? sum_im : held_im;
  end

  // WRITE SIDE
  logic signed [11:0] even_re;
  logic signed [11:0] even_im;

  // The previous sample is taken every cycle. At an odd address it is the even one of the pair.
  logic [47:0] write_pair;

  always_ff @(posedge clk) begin
    even_re <= feedback_re;
    even_im <= feedback_im;
    write_enable <= odd;
    write_addr <= position[ADDRESS_BITS:1];
    write_pair <= {feedback_im, feedback_re, even_im, even_re};
  end

  assign write_data = {16'h0000, write_pair};
  assign write_mask = '1;

endmodule
