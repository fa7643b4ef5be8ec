// Sequential equivalence of the gated delay ways with release 1.2's single delay line.
module tdoa_sdf_stage_proof #(
  parameter int DELAY = 64
) (
  input  logic               rst,
  input  logic               second_half,
  input  logic               rotate,
  input  logic signed [11:0] in_re,
  input  logic signed [11:0] in_im
);

  localparam int LENGTH = DELAY / 4;

  // CLOCK
  // The kit's clock-gate model is read as it is and the solver runs on a global clock of its own,
  // so the latch and the AND gate of each way gate are modelled exactly. A clock stopped upstream
  // moves neither stage and is left out.
  logic clk;

  tdoa_formal_clock u_clock (
    .clk (clk)
  );

  // STAGES
  logic signed [11:0] reference_re;
  logic signed [11:0] reference_im;
  logic signed [11:0] ways_re;
  logic signed [11:0] ways_im;

  tdoa_sdf_stage_1_2 #(
    .DELAY (DELAY)
  ) u_reference (
    .clk         (clk),
    .second_half (second_half),
    .rotate      (rotate),
    .in_re       (in_re),
    .in_im       (in_im),
    .out_re      (reference_re),
    .out_im      (reference_im)
  );

  tdoa_sdf_stage #(
    .DELAY (DELAY),
    .WAYS  (4)
  ) u_ways (
    .clk         (clk),
    .rst         (rst),
    .test_enable (1'b0),
    .second_half (second_half),
    .rotate      (rotate),
    .in_re       (in_re),
    .in_im       (in_im),
    .out_re      (ways_re),
    .out_im      (ways_im)
  );

  // PHASE HISTORY AND CLEAN SAMPLES
  // A sample is clean when it was written after the last reset and depends on no sample held
  // across it. The reset restarts the phase wherever it was, so the samples held across it sit in
  // another order than in the single line, and only clean samples are compared.
  logic [3:0]       phase;
  logic [3:0]       history [3];                 // phase of the last three cycles, newest first
  logic [1:0]       written;                     // cycles since the reset, up to 3
  logic             reset_seen = 1'b0;
  logic [DELAY-1:0] clean = '0;                  // bit i for the single line's flop i
  logic             outputs_clean = 1'b0;
  logic             last_second_half;

  assign phase = u_ways.g_ways.phase;

  always_ff @(posedge clk) begin
    history[0] <= phase;
    history[1] <= history[0];
    history[2] <= history[1];
    outputs_clean <= clean[DELAY-1];
    last_second_half <= second_half;
    if (rst) begin
      reset_seen <= 1'b1;
      written <= '0;
      clean <= '0;
    end else begin
      if (written != 2'd3) begin
        written <= written + 2'd1;
      end
      clean <= {clean[DELAY-2:0], reset_seen & (!second_half | clean[DELAY-1])};
    end
  end

  // Age of each way, the number of edges since it was last written.
  logic [1:0] age [4];

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      age[way] = history[0][way] ? 2'd0 : history[1][way] ? 2'd1 : history[2][way] ? 2'd2 : 2'd3;
    end
  end

  // PHASE CHECKS
  always_comb begin
    if (!reset_seen) begin
      assert (clean == '0 && !outputs_clean);
    end
    if (reset_seen) begin
      assert (phase != '0 && (phase & (phase - 4'd1)) == '0);
    end
    for (int newer = 0; newer < 3; newer++) begin
      if (reset_seen && written > newer) begin
        assert (history[newer] != '0 && (history[newer] & (history[newer] - 4'd1)) == '0);
        assert ((history[newer] & phase) == '0);
        for (int older = newer + 1; older < 3; older++) begin
          if (written > older) begin
            assert ((history[newer] & history[older]) == '0);
          end
        end
      end
    end
  end

  // MATCHED SAMPLES
  // Flop m of way w holds the sample of the single line's flop 4m + age, inverted where the two
  // flops differ in parity.
  for (genvar way = 0; way < 4; way++) begin : g_way
    for (genvar index = 0; index < LENGTH; index++) begin : g_flop
      logic [$clog2(DELAY)-1:0] position;
      logic [23:0]              expected;

      assign position = $clog2(DELAY)'(4 * index) + $clog2(DELAY)'(age[way]);
      assign expected = u_reference.delay[position] ^ {24{age[way][0] ^ 1'(index % 2)}};

      always_comb begin
        if (clean[position]) begin
          assert (u_ways.g_ways.g_way[way].delay[index] == expected);
        end
      end
    end
  end

  // OUTPUTS
  always_comb begin
    if (outputs_clean) begin
      assert (ways_re == reference_re && ways_im == reference_im);
    end
  end

  // A butterfly on a clean held sample must be reachable, or the output check says nothing.
  always_comb begin
    cover (outputs_clean && last_second_half);
  end

endmodule
