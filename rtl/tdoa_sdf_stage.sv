// Radix-2 delay-feedback stage with its delay line in flops.
module tdoa_sdf_stage #(
  parameter int DELAY = 64,
  parameter int WAYS = 1                         // 1, or 4 with DELAY a multiple of 8
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               test_enable,
  input  logic               second_half,       // input sample is the lower leg of its butterfly
  input  logic               rotate,            // turn the lower leg by +j before the butterfly
  input  logic signed [11:0] in_re,
  input  logic signed [11:0] in_im,
  output logic signed [11:0] out_re,
  output logic signed [11:0] out_im
);

  logic signed [11:0] feedback_re;
  logic signed [11:0] feedback_im;
  logic signed [11:0] held_re;
  logic signed [11:0] held_im;

  // DELAY LINE
  // Every other delay flop holds the complement, so each flop's inverted output feeds the next
  // one directly and the line needs no inverters.
  if (WAYS == 1) begin : g_line
    logic [23:0] delay [DELAY];
    logic [23:0] tail;

    assign tail = DELAY % 2 == 0 ? ~delay[DELAY-1] : delay[DELAY-1];
    assign held_re = tail[11:0];
    assign held_im = tail[23:12];

    always_ff @(posedge clk) begin
      delay[0] <= {feedback_im, feedback_re};
      for (int index = 1; index < DELAY; index++) begin
        delay[index] <= ~delay[index-1];
      end
    end

  // GATED WAYS
  // The line is split into four ways of DELAY/4 samples, and the way of phase j takes the feedback
  // sample in cycles j, j+4, ... on a clock gate of its own. The sample written D cycles ago is
  // then the tail of the way that is written in this cycle, so the stage is the same pure delay
  // as the single line whatever the stream address does. Every path stays single-cycle.
  end else begin : g_ways
    localparam int LENGTH = DELAY / WAYS;

    logic [WAYS-1:0] phase;                      // one-hot, way written in this cycle
    logic [23:0]     tail [WAYS];

    // The rotation refills way 0 only when the lower bits are clear, so a phase that scan capture
    // or an upset left with no bit or several bits set is one-hot again within three edges.
    always_ff @(posedge clk) begin
      if (rst) begin
        phase <= WAYS'(1);
      end else begin
        phase <= {phase[WAYS-2:0], ~|phase[WAYS-2:0]};
      end
    end

    for (genvar way = 0; way < WAYS; way++) begin : g_way
      logic        gclk;
      logic [23:0] delay [LENGTH];

      tdoa_clock_gate u_gate (
        .clk         (clk),
        .enable      (phase[way]),
        .test_enable (test_enable),
        .gclk        (gclk)
      );

      always_ff @(posedge gclk) begin
        delay[0] <= {feedback_im, feedback_re};
        for (int index = 1; index < LENGTH; index++) begin
          delay[index] <= ~delay[index-1];
        end
      end

      // LENGTH is even, so the tail flop holds the complement and its inverted output is the sample.
      assign tail[way] = ~delay[LENGTH-1];
    end

    // READ SELECT
    // Kit cells, so that the select keeps its names for the power split by group.
    logic [23:0] low_pair;
    logic [23:0] high_pair;
    logic [23:0] held;

    for (genvar bit_index = 0; bit_index < 24; bit_index++) begin : g_bit
      AOI22x1_ASAP7_75t_R u_select_low (
        .A1 (tail[0][bit_index]),
        .A2 (phase[0]),
        .B1 (tail[1][bit_index]),
        .B2 (phase[1]),
        .Y  (low_pair[bit_index])
      );

      AOI22x1_ASAP7_75t_R u_select_high (
        .A1 (tail[2][bit_index]),
        .A2 (phase[2]),
        .B1 (tail[3][bit_index]),
        .B2 (phase[3]),
        .Y  (high_pair[bit_index])
      );

      NAND2x1_ASAP7_75t_R u_select (
        .A (low_pair[bit_index]),
        .B (high_pair[bit_index]),
        .Y (held[bit_index])
      );
    end

    assign held_re = held[11:0];
    assign held_im = held[23:12];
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
