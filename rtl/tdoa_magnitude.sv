// Magnitude estimate max(|re|, |im|) + min(|re|, |im|) / 2 of the transform output.
module tdoa_magnitude (
  input  logic               clk,
  input  logic [8:0]         in_position,
  input  logic signed [11:0] in_re,
  input  logic signed [11:0] in_im,
  output logic [12:0]        magnitude,
  output logic [8:0]         next_position      // stream address of the next magnitude
);

  localparam int LATENCY = 2;

  logic [11:0] absolute_re;
  logic [11:0] absolute_im;

  always_ff @(posedge clk) begin
    absolute_re <= in_re[11] ? 12'(-in_re) : 12'(in_re);
    absolute_im <= in_im[11] ? 12'(-in_im) : 12'(in_im);
  end

  // Both orders are summed beside the compare, which then only selects.
  logic [12:0] re_larger;
  logic [12:0] im_larger;

  assign re_larger = 13'(absolute_re) + 13'(absolute_im[11:1]);
  assign im_larger = 13'(absolute_im) + 13'(absolute_re[11:1]);

  always_ff @(posedge clk) begin
    magnitude <= absolute_re > absolute_im ? re_larger : im_larger;
    next_position <= in_position - 9'(LATENCY - 2);
  end

endmodule
