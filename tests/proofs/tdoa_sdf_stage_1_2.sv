// Release 1.2's radix-2 delay-feedback stage, renamed, kept as the reference for the delay-way proof and bench.
module tdoa_sdf_stage_1_2 #(
  parameter int DELAY = 64
) (
  input  logic               clk,
  input  logic               second_half,       // input sample is the lower leg of its butterfly
  input  logic               rotate,            // turn the lower leg by +j before the butterfly
  input  logic signed [11:0] in_re,
  input  logic signed [11:0] in_im,
  output logic signed [11:0] out_re,
  output logic signed [11:0] out_im
);

  // DELAY LINE
  // Every other delay flop holds the complement, so each flop's inverted output feeds the next
  // one directly and the line needs no inverters.
  logic [23:0]        delay [DELAY];
  logic [23:0]        tail;
  logic signed [11:0] feedback_re;
  logic signed [11:0] feedback_im;
  logic signed [11:0] held_re;
  logic signed [11:0] held_im;

  assign tail = DELAY % 2 == 0 ? ~delay[DELAY-1] : delay[DELAY-1];
  assign held_re = tail[11:0];
  assign held_im = tail[23:12];

  always_ff @(posedge clk) begin
    delay[0] <= {feedback_im, feedback_re};
    for (int index = 1; index < DELAY; index++) begin
      delay[index] <= ~delay[index-1];
    end
  end

  // BUTTERFLY
  logic signed [11:0] sum_re;
  logic signed [11:0] sum_im;
  logic signed [11:0] difference_re;
  logic signed [11:0] difference_im;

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

endmodule
