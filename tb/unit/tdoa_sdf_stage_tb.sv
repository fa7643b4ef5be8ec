// Unit testbench of the delay-feedback stage with gated ways against release 1.2's single line.
module tdoa_sdf_stage_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CYCLES = 60000;
  localparam int STAGES = 3;
  localparam int DELAYS [STAGES] = '{64, 32, 16};

  // CLOCK
  // The stage clock is stopped like the lane's unit gate, so the enable only changes while the
  // free-running clock is low.
  logic base_clk = 1'b0;
  logic clock_on = 1'b1;
  logic clk;

  always #0.452 base_clk = !base_clk;
  assign clk = base_clk & clock_on;

  // RANDOM SOURCE
  int unsigned seed = 1;
  logic [31:0] random_state;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic signed [11:0] random_sample();
    logic [31:0] value;
    value = next_random();
    case (value[31:29])
      3'd0:    return -12'sd2048;
      3'd1:    return 12'sd2047;
      default: return value[11:0];
    endcase
  endfunction

  // SHARED CONTROLS
  logic       rst = 1'b1;
  logic       test_enable = 1'b0;
  logic       stream_pattern = 1'b1;       // halves from the position, else random
  logic [8:0] position = '0;
  logic       reset_seen = 1'b0;
  int         errors = 0;
  int         cycle = 0;
  int         edges = 0;
  int         stopped_cycles = 0;
  int         reset_count = 0;
  int         test_cycles = 0;
  int         random_cycles = 0;
  int         resets_by_phase [4] = '{0, 0, 0, 0};

  always_ff @(posedge clk) begin
    position <= rst ? 9'd0 : position + 9'd1;
    edges <= edges + 1;
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // STAGES UNDER TEST
  logic               random_half [STAGES];
  logic               random_rotate [STAGES];
  logic signed [11:0] in_re [STAGES];
  logic signed [11:0] in_im [STAGES];
  int                 compared [STAGES];
  logic [3:0]         stage_phase [STAGES];

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    localparam int DELAY = DELAYS[stage];
    localparam int HALF_BIT = $clog2(DELAY);

    logic               second_half;
    logic               rotate;
    logic signed [11:0] reference_re;
    logic signed [11:0] reference_im;
    logic signed [11:0] single_re;
    logic signed [11:0] single_im;
    logic signed [11:0] ways_re;
    logic signed [11:0] ways_im;

    // The stage of delay 32 is FFT stage 4, which never rotates.
    assign second_half = stream_pattern ? position[HALF_BIT] : random_half[stage];
    assign rotate = stream_pattern ? (DELAY != 32 && position[HALF_BIT] && position[HALF_BIT+1]) : random_rotate[stage];

    tdoa_sdf_stage_1_2 #(
      .DELAY (DELAY)
    ) u_reference (
      .clk         (clk),
      .second_half (second_half),
      .rotate      (rotate),
      .in_re       (in_re[stage]),
      .in_im       (in_im[stage]),
      .out_re      (reference_re),
      .out_im      (reference_im)
    );

    tdoa_sdf_stage #(
      .DELAY (DELAY),
      .WAYS  (1)
    ) u_single (
      .clk         (clk),
      .rst         (rst),
      .test_enable (test_enable),
      .second_half (second_half),
      .rotate      (rotate),
      .in_re       (in_re[stage]),
      .in_im       (in_im[stage]),
      .out_re      (single_re),
      .out_im      (single_im)
    );

    tdoa_sdf_stage #(
      .DELAY (DELAY),
      .WAYS  (4)
    ) u_ways (
      .clk         (clk),
      .rst         (rst),
      .test_enable (test_enable),
      .second_half (second_half),
      .rotate      (rotate),
      .in_re       (in_re[stage]),
      .in_im       (in_im[stage]),
      .out_re      (ways_re),
      .out_im      (ways_im)
    );

    assign stage_phase[stage] = u_ways.g_ways.phase;

    // CLEAN SAMPLES
    // Bit i stands for the reference's flop i. A sample is clean when it was written since the
    // start and depends on no sample written before the last reset or test stretch, since the
    // ways take those in another order than the single line. Outputs are compared only when
    // computed from a clean sample.
    logic [DELAY-1:0] clean = '0;
    logic [DELAY-1:0] single_clean = '0;
    logic             outputs_clean = 1'b0;
    logic             single_outputs_clean = 1'b0;

    always_ff @(posedge clk) begin
      outputs_clean <= clean[DELAY-1];
      single_outputs_clean <= single_clean[DELAY-1];
      if (rst || test_enable) begin
        clean <= '0;
      end else begin
        clean <= {clean[DELAY-2:0], !second_half || clean[DELAY-1]};
      end
      single_clean <= {single_clean[DELAY-2:0], !second_half || single_clean[DELAY-1]};
    end

    // OUTPUT AND PHASE CHECKS
    logic [3:0] expected_gates;
    logic       gates_known = 1'b0;

    always @(negedge base_clk) begin
      expected_gates = stage_phase[stage] | {4{test_enable}};
      gates_known = reset_seen;
      if (outputs_clean) begin
        compared[stage]++;
        if (ways_re !== reference_re || ways_im !== reference_im) begin
          errors++;
          $display("FAIL delay %0d cycle %0d: ways (%0d, %0d), release 1.2 (%0d, %0d)", DELAY, cycle,
                   ways_re, ways_im, reference_re, reference_im);
        end
      end
      if (single_outputs_clean && (single_re !== reference_re || single_im !== reference_im)) begin
        errors++;
        $display("FAIL delay %0d cycle %0d: single line (%0d, %0d), release 1.2 (%0d, %0d)", DELAY, cycle,
                 single_re, single_im, reference_re, reference_im);
      end
      if (reset_seen && !$onehot(stage_phase[stage])) begin
        errors++;
        $display("FAIL delay %0d cycle %0d: phase %b is not one-hot", DELAY, cycle, stage_phase[stage]);
      end
    end

    // GATED CLOCKS
    // Each way's clock pulses in the cycles of its phase bit, and in every cycle of a test stretch.
    for (genvar way = 0; way < 4; way++) begin : g_way
      always @(posedge base_clk) begin
        #0.05;
        if (clock_on && gates_known && u_ways.g_ways.g_way[way].gclk !== expected_gates[way]) begin
          errors++;
          $display("FAIL delay %0d cycle %0d: way %0d clock %b, expected %b", DELAY, cycle, way,
                   u_ways.g_ways.g_way[way].gclk, expected_gates[way]);
        end
      end
    end
  end

  logic last_rst = 1'b1;

  always_ff @(posedge clk) begin
    last_rst <= rst;
    if (rst && !last_rst) begin
      for (int way = 0; way < 4; way++) begin
        if (stage_phase[0][way]) begin
          resets_by_phase[way]++;
        end
      end
    end
  end

  // SEQUENCE
  // Inputs change 0.1 ns after each rising edge of the free-running clock. Stretches of the
  // stream pattern and of random halves alternate, with clock stops, resets of random length and
  // test stretches dropped in at random.
  int stop_left = 0;
  int reset_left = 4;
  int test_left = 0;
  int pattern_left = 2000;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    for (int stage = 0; stage < STAGES; stage++) begin
      compared[stage] = 0;
      random_half[stage] = 1'b0;
      random_rotate[stage] = 1'b0;
      in_re[stage] = '0;
      in_im[stage] = '0;
    end

    repeat (CYCLES) begin
      @(posedge base_clk);
      #0.1;
      cycle++;

      // Samples and random halves
      for (int stage = 0; stage < STAGES; stage++) begin
        in_re[stage] = random_sample();
        in_im[stage] = random_sample();
        random_half[stage] = next_random() % 2 == 0;
        random_rotate[stage] = next_random() % 2 == 0;
      end

      // Pattern
      if (pattern_left > 0) begin
        pattern_left--;
      end else begin
        stream_pattern = !stream_pattern;
        pattern_left = 500 + next_random() % 3000;
      end
      if (!stream_pattern) begin
        random_cycles++;
      end

      // Reset
      if (reset_left > 0) begin
        reset_left--;
      end else if (stop_left == 0 && test_left == 0 && next_random() % 600 == 0) begin
        reset_left = 1 + next_random() % 40;
        reset_count++;
      end
      rst = reset_left > 0;

      // Test stretch
      if (test_left > 0) begin
        test_left--;
        test_cycles++;
      end else if (!rst && stop_left == 0 && next_random() % 4000 == 0) begin
        test_left = 1 + next_random() % 60;
      end
      test_enable = test_left > 0;

      // Clock stop, applied while the free-running clock is low
      if (stop_left > 0) begin
        stop_left--;
        stopped_cycles++;
      end else if (!rst && !test_enable && next_random() % 300 == 0) begin
        stop_left = 1 + next_random() % 20;
      end
      @(negedge base_clk);
      clock_on = stop_left == 0;
    end

    // SUMMARY
    for (int stage = 0; stage < STAGES; stage++) begin
      $display("delay %0d: %0d of %0d cycles compared", DELAYS[stage], compared[stage], CYCLES);
      if (compared[stage] < CYCLES / 2) begin
        errors++;
        $display("FAIL delay %0d: too few cycles compared", DELAYS[stage]);
      end
    end
    $display("clock edges %0d, stopped cycles %0d, random-half cycles %0d, test cycles %0d", edges, stopped_cycles,
             random_cycles, test_cycles);
    $display("resets %0d, by phase of the delay-64 stage %0d %0d %0d %0d", reset_count, resets_by_phase[0],
             resets_by_phase[1], resets_by_phase[2], resets_by_phase[3]);
    if (stopped_cycles == 0 || test_cycles == 0 || random_cycles == 0) begin
      errors++;
      $display("FAIL: the run missed a clock stop, a test stretch or a random stretch");
    end
    for (int way = 0; way < 4; way++) begin
      if (resets_by_phase[way] == 0) begin
        errors++;
        $display("FAIL: no reset in phase %0d", way);
      end
    end
    if (errors == 0) begin
      $display("PASS tdoa_sdf_stage_tb seed %0d", seed);
    end else begin
      $display("FAIL tdoa_sdf_stage_tb seed %0d: %0d errors", seed, errors);
      $error("bench failed");
    end
    $finish;
  end

endmodule
