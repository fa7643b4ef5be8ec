// Magnitude estimate max(|re|, |im|) + min(|re|, |im|) / 2 of the transform output.
module tdoa_magnitude (
  input  logic               clk,
  input  logic [8:0]         in_position,
  input  logic signed [11:0] in_re,
  input  logic signed [11:0] in_im,
  output logic [12:0]        magnitude,
  output logic [8:0]         next_position      // stream address of the next magnitude
);

  localparam int LATENCY = 3;

  logic [11:0] absolute_re;
  logic [11:0] absolute_im;

  always_ff @(posedge clk) begin
    absolute_re <= in_re[11] ? 12'(-in_re) : 12'(in_re);
    absolute_im <= in_im[11] ? 12'(-in_im) : 12'(in_im);
  end

  // COMPARE AND BOTH SUMS
  logic        re_larger;
  logic [12:0] re_larger_sum;
  logic [12:0] im_larger_sum;

  always_ff @(posedge clk) begin
    re_larger <= absolute_re > absolute_im;
    re_larger_sum <= 13'(absolute_re) + 13'(absolute_im[11:1]);
    im_larger_sum <= 13'(absolute_im) + 13'(absolute_re[11:1]);
  end

  // SELECT
  always_ff @(posedge clk) begin
    magnitude <= re_larger ? re_larger_sum : im_larger_sum;
  end

  // STREAM ADDRESS
  // The address is delayed, not offset by the latency, so that it follows its sample also where the
  // frame counter restarts before the end of a frame.
  logic [8:0] position_delay [LATENCY - 1];

  always_ff @(posedge clk) begin
    position_delay[0] <= in_position;
    for (int stage = 1; stage < LATENCY - 1; stage++) begin
      position_delay[stage] <= position_delay[stage - 1];
    end
  end

  assign next_position = position_delay[LATENCY - 2];

endmodule
