// Directed testbench of the solver on chains of TRPs against their least-squares delays.
module tdoa_solver_chain_tb #(
  parameter int EXACT_TOLERANCE = 4,      // fit that meets every pair, 1/64 sample
  parameter int GENERAL_TOLERANCE = 4     // floating-point least-squares fit, 1/64 sample
);
  timeunit 1ns;
  timeprecision 1ps;

  import tdoa_pkg::*;

  localparam int PACKET_LIMIT = 3000;
  localparam int INVALID = 0;
  localparam int EXACT = 1;
  localparam int GENERAL = 2;

  // CLOCK, GATE AND RESET
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic clock_enable;
  logic enable_latch;
  logic gated_clk;

  always #0.452 clk = !clk;

  always_latch begin
    if (!clk) begin
      enable_latch = clock_enable || rst;
    end
  end

  assign gated_clk = clk && enable_latch;

  // DEVICE UNDER TEST
  logic [1:0]       pair_valid = '0;
  logic [1:0]       pair_slot = '0;
  logic [1:0][4:0]  pair_index = '0;
  logic [1:0]       pair_detected = '0;
  logic [1:0][15:0] pair_delay = '0;
  logic [1:0][7:0]  pair_quality = '0;
  descriptor_t      descriptor [SLOTS];
  logic [1:0]       descriptor_valid = '0;
  logic [1:0]       slot_release;
  logic             fifo_write;
  logic [63:0]      fifo_write_data;
  logic             fifo_write_last;

  tdoa_solver #(
    .LANES (2)
  ) dut (
    .clk              (gated_clk),
    .rst              (rst),
    .clock_enable     (clock_enable),
    .pair_valid       (pair_valid),
    .pair_slot        (pair_slot),
    .pair_index       (pair_index),
    .pair_detected    (pair_detected),
    .pair_delay       (pair_delay),
    .pair_quality     (pair_quality),
    .descriptor       (descriptor),
    .descriptor_valid (descriptor_valid),
    .slot_release     (slot_release),
    .fifo_write       (fifo_write),
    .fifo_write_data  (fifo_write_data),
    .fifo_write_last  (fifo_write_last),
    .fifo_write_ready (1'b1),
    .fifo_restart     (1'b0)
  );

  // PACKET CAPTURE
  logic [63:0] packet [8];
  int beats = 0;
  int cases_run = 0;
  int errors = 0;

  always @(posedge clk) begin
    if (!rst && fifo_write) begin
      packet[beats] = fifo_write_data;
      beats++;
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (slot_release[slot]) begin
        descriptor_valid[slot] <= 1'b0;
      end
    end
  end

  function automatic void fail(string text);
    $display("ERROR %s", text);
    errors++;
  endfunction

  // CASE UNDER TEST
  logic        case_detected [28];
  logic [15:0] case_delay [28];
  logic [7:0]  case_quality [28];
  int          case_expected [8];
  int          case_kind [8];             // INVALID, EXACT or GENERAL

  function automatic void clear_case();
    foreach (case_detected[index]) begin
      case_detected[index] = 1'b0;
      case_delay[index] = '0;
      case_quality[index] = '0;
    end
    foreach (case_kind[trp]) begin
      case_expected[trp] = 0;
      case_kind[trp] = INVALID;
    end
  endfunction

  function automatic void add_pair(int a, int b, int delay, int quality);
    logic [4:0] index;
    index = tdoa_pkg::pair_index(3'(a), 3'(b));
    case_detected[index] = 1'b1;
    case_delay[index] = 16'(delay);
    case_quality[index] = 8'(quality);
  endfunction

  // DRIVE AND CHECK
  task automatic run_case(string name, logic [2:0] reference, logic [7:0] present, logic [15:0] threshold);
    logic [7:0] expected_valid;
    int slot;
    int runnable;
    int waited;
    int trp;
    int got;
    int error;
    int tolerance;
    int worst [3];
    int case_errors;
    string fit;
    string verdict;

    expected_valid = '0;
    foreach (case_kind[trp]) begin
      if (case_kind[trp] != INVALID) begin
        expected_valid[trp] = 1'b1;
      end
    end

    // descriptor and one result per runnable pair
    slot = cases_run % SLOTS;
    runnable = 0;
    for (int index = 0; index < 28; index++) begin
      if (present[pair_first(5'(index))] && present[pair_second(5'(index))]) begin
        runnable++;
      end
    end
    @(negedge clk);
    descriptor[slot] = '0;
    descriptor[slot].tag = 4'(cases_run);
    descriptor[slot].ref_trp = reference;
    descriptor[slot].present = present;
    descriptor[slot].window_start = 9'd496;
    descriptor[slot].window_length = 7'd64;
    descriptor[slot].detect_threshold = 13'd64;
    descriptor[slot].outlier_threshold = threshold;
    descriptor[slot].runnable_pairs = 5'(runnable);
    descriptor_valid[slot] = 1'b1;
    beats = 0;
    for (int index = 0; index < 28; index++) begin
      if (present[pair_first(5'(index))] && present[pair_second(5'(index))]) begin
        @(negedge clk);
        pair_valid[0] = 1'b1;
        pair_slot[0] = 1'(slot);
        pair_index[0] = 5'(index);
        pair_detected[0] = case_detected[index];
        pair_delay[0] = case_delay[index];
        pair_quality[0] = case_quality[index];
        @(negedge clk);
        pair_valid[0] = 1'b0;
      end
    end

    // packet
    waited = 0;
    while (beats < 8 && waited < PACKET_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    wait (descriptor_valid[slot] == 1'b0);
    cases_run++;
    if (beats < 8) begin
      fail($sformatf("%s: %0d of 8 beats within %0d cycles", name, beats, PACKET_LIMIT));
      return;
    end
    case_errors = errors;
    if (packet[0][47:40] != expected_valid) begin
      fail($sformatf("%s: valid TRPs %02h, expected %02h", name, packet[0][47:40], expected_valid));
    end
    if (packet[0][20:16] != 0) begin
      fail($sformatf("%s: %0d pairs dropped", name, packet[0][20:16]));
    end
    worst = '{0, 0, 0};
    for (int beat = 1; beat < 8; beat++) begin
      trp = beat - 1 + (beat - 1 >= int'(reference) ? 1 : 0);
      got = int'($signed(packet[beat][31:16]));
      if (packet[beat][2:0] != 3'(trp)) begin
        fail($sformatf("%s: beat %0d names TRP %0d, expected %0d", name, beat, packet[beat][2:0], trp));
      end
      if (case_kind[trp] == INVALID) begin
        continue;
      end
      error = got > case_expected[trp] ? got - case_expected[trp] : case_expected[trp] - got;
      tolerance = case_kind[trp] == EXACT ? EXACT_TOLERANCE : GENERAL_TOLERANCE;
      worst[case_kind[trp]] = error > worst[case_kind[trp]] ? error : worst[case_kind[trp]];
      fit = case_kind[trp] == EXACT ? "exact" : "least-squares";
      if (error > tolerance) begin
        fail($sformatf("%s: TRP %0d delay %0d, %s fit %0d, off by %0d (tolerance %0d)", name, trp, got,
                       fit, case_expected[trp], error, tolerance));
      end
    end
    verdict = errors == case_errors ? "ok" : "FAILED";
    $display("%s %s: reference %0d, valid %02h, worst error %0d exact, %0d least-squares", verdict, name,
             reference, packet[0][47:40], worst[EXACT], worst[GENERAL]);
  endtask

  // CHAIN CASE
  // time_of holds each TRP's arrival time and quality_of the quality of the pair to the next TRP in
  // order. Only the neighbours along order are detected, so the fit is exact: t_i - t_ref.
  task automatic run_chain(string name, logic [2:0] reference, logic [7:0] present, int order [],
                           int time_of [8], int quality_of []);
    clear_case();
    for (int step = 0; step + 1 < order.size(); step++) begin
      int a;
      int b;
      a = order[step] < order[step + 1] ? order[step] : order[step + 1];
      b = order[step] < order[step + 1] ? order[step + 1] : order[step];
      add_pair(a, b, time_of[a] - time_of[b], quality_of[step]);
    end
    foreach (order[step]) begin
      if (order[step] != int'(reference)) begin
        case_expected[order[step]] = time_of[order[step]] - time_of[reference];
        case_kind[order[step]] = EXACT;
      end
    end
    run_case(name, reference, present, 16'hFFFF);
  endtask

  // LISTED CASES
  // Each case is a line of name, reference, present mask, outlier threshold and pair count, the
  // pairs as a, b, delay and quality, then the eight expected delays and their kinds.
  task automatic run_vectors(string path);
    int file;
    string name;
    int reference;
    int present;
    int threshold;
    int count;
    int a;
    int b;
    int delay;
    int quality;

    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("no vector file %s", path));
      return;
    end
    while ($fscanf(file, "%s %d %h %h %d", name, reference, present, threshold, count) == 5) begin
      clear_case();
      repeat (count) begin
        void'($fscanf(file, "%d %d %d %d", a, b, delay, quality));
        add_pair(a, b, delay, quality);
      end
      foreach (case_expected[trp]) begin
        void'($fscanf(file, "%d", case_expected[trp]));
      end
      foreach (case_kind[trp]) begin
        void'($fscanf(file, "%d", case_kind[trp]));
      end
      run_case(name, 3'(reference), 8'(present), 16'(threshold));
    end
    $fclose(file);
  endtask

  // CASES
  // Neighbour pairs of quality 20 (weight 1) and a delay of -64 or 64, so each TRP lies one sample
  // from the next. The longest chain has the lowest pivot of any TRP tied to the reference.
  int forward [8] = '{0, 64, 128, 192, 256, 320, 384, 448};
  int reversed [8] = '{448, 384, 320, 256, 192, 128, 64, 0};
  int uneven [8] = '{0, 37, -150, 401, 260, -75, 1234, 999};

  initial begin
    string vectors;

    repeat (32) @(negedge clk);
    rst = 1'b0;
    repeat (4) @(negedge clk);

    run_chain("four-chain", 3'd0, 8'h0F, '{0, 1, 2, 3}, forward, '{20, 20, 20});
    run_chain("four-chain", 3'd3, 8'h0F, '{0, 1, 2, 3}, forward, '{20, 20, 20});
    run_chain("eight-chain", 3'd0, 8'hFF, '{0, 1, 2, 3, 4, 5, 6, 7}, forward, '{20, 20, 20, 20, 20, 20, 20});
    run_chain("eight-chain", 3'd7, 8'hFF, '{0, 1, 2, 3, 4, 5, 6, 7}, forward, '{20, 20, 20, 20, 20, 20, 20});
    run_chain("eight-chain reversed", 3'd0, 8'hFF, '{7, 6, 5, 4, 3, 2, 1, 0}, reversed, '{20, 20, 20, 20, 20, 20, 20});
    run_chain("eight-chain reversed", 3'd7, 8'hFF, '{7, 6, 5, 4, 3, 2, 1, 0}, reversed, '{20, 20, 20, 20, 20, 20, 20});
    run_chain("eight-chain uneven", 3'd0, 8'hFF, '{0, 1, 2, 3, 4, 5, 6, 7}, uneven, '{20, 255, 100, 16, 47, 200, 5});

    if ($value$plusargs("vectors=%s", vectors)) begin
      run_vectors(vectors);
    end else begin
      fail("no +vectors file given");
    end

    if (errors == 0) begin
      $display("PASS tdoa_solver_chain_tb: %0d cases", cases_run);
    end else begin
      $display("FAIL tdoa_solver_chain_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
