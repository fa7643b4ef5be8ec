// Directed testbench of the solver on chains of TRPs against their least-squares delays.
module tdoa_solver_chain_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import tdoa_pkg::*;

  localparam int FIT_TOLERANCE = 641;     // bound of the block specification (Solver, Solve), 1/64 sample
  localparam int PACKET_LIMIT = 3000;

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

  // CASE
  // time_of holds each TRP's arrival time and quality_of the quality of the pair to the next TRP in
  // order. Only the neighbours along order are detected, so the fit is exact: t_i - t_ref.
  task automatic run_case(string name, logic [2:0] reference, logic [7:0] present, int order [],
                          int time_of [8], int quality_of []);
    logic detected [28];
    logic [15:0] delay [28];
    logic [7:0] quality [28];
    logic [7:0] expected_valid;
    int slot;
    int runnable;
    int waited;
    int trp;
    int got;
    int want;

    // pairs of the chain
    foreach (detected[index]) begin
      detected[index] = 1'b0;
      delay[index] = '0;
      quality[index] = '0;
    end
    for (int step = 0; step + 1 < order.size(); step++) begin
      int a;
      int b;
      logic [4:0] index;
      a = order[step] < order[step + 1] ? order[step] : order[step + 1];
      b = order[step] < order[step + 1] ? order[step + 1] : order[step];
      index = tdoa_pkg::pair_index(3'(a), 3'(b));
      detected[index] = 1'b1;
      delay[index] = 16'(time_of[a] - time_of[b]);
      quality[index] = 8'(quality_of[step]);
    end
    expected_valid = '0;
    foreach (order[step]) begin
      if (order[step] != int'(reference)) begin
        expected_valid[order[step]] = 1'b1;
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
    descriptor[slot].outlier_threshold = 16'hFFFF;
    descriptor[slot].runnable_pairs = 5'(runnable);
    descriptor_valid[slot] = 1'b1;
    beats = 0;
    for (int index = 0; index < 28; index++) begin
      if (present[pair_first(5'(index))] && present[pair_second(5'(index))]) begin
        @(negedge clk);
        pair_valid[0] = 1'b1;
        pair_slot[0] = 1'(slot);
        pair_index[0] = 5'(index);
        pair_detected[0] = detected[index];
        pair_delay[0] = delay[index];
        pair_quality[0] = quality[index];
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
    $display("%s: reference %0d, valid %02h (expected %02h), dropped %0d", name, reference,
             packet[0][47:40], expected_valid, packet[0][20:16]);
    if (packet[0][47:40] != expected_valid) begin
      fail($sformatf("%s: valid TRPs %02h, expected %02h", name, packet[0][47:40], expected_valid));
    end
    if (packet[0][20:16] != 0) begin
      fail($sformatf("%s: %0d pairs dropped", name, packet[0][20:16]));
    end
    for (int beat = 1; beat < 8; beat++) begin
      trp = beat - 1 + (beat - 1 >= int'(reference) ? 1 : 0);
      got = int'($signed(packet[beat][31:16]));
      want = time_of[trp] - time_of[reference];
      if (packet[beat][2:0] != 3'(trp)) begin
        fail($sformatf("%s: beat %0d names TRP %0d, expected %0d", name, beat, packet[beat][2:0], trp));
      end
      if (!expected_valid[trp]) begin
        continue;
      end
      $display("  TRP %0d: delay %0d, least-squares %0d", trp, got, want);
      if (got < want - FIT_TOLERANCE || got > want + FIT_TOLERANCE) begin
        fail($sformatf("%s: TRP %0d delay %0d, least-squares %0d", name, trp, got, want));
      end
    end
  endtask

  // CASES
  // Neighbour pairs of quality 20 (weight 1) and a delay of -64 or 64, so each TRP lies one sample
  // from the next. The longest chain has the lowest pivot of any TRP tied to the reference.
  int forward [8] = '{0, 64, 128, 192, 256, 320, 384, 448};
  int reversed [8] = '{448, 384, 320, 256, 192, 128, 64, 0};
  int uneven [8] = '{0, 37, -150, 401, 260, -75, 1234, 999};

  initial begin
    repeat (32) @(negedge clk);
    rst = 1'b0;
    repeat (4) @(negedge clk);

    run_case("four-chain", 3'd0, 8'h0F, '{0, 1, 2, 3}, forward, '{20, 20, 20});
    run_case("four-chain", 3'd3, 8'h0F, '{0, 1, 2, 3}, forward, '{20, 20, 20});
    run_case("eight-chain", 3'd0, 8'hFF, '{0, 1, 2, 3, 4, 5, 6, 7}, forward, '{20, 20, 20, 20, 20, 20, 20});
    run_case("eight-chain", 3'd7, 8'hFF, '{0, 1, 2, 3, 4, 5, 6, 7}, forward, '{20, 20, 20, 20, 20, 20, 20});
    run_case("eight-chain reversed", 3'd0, 8'hFF, '{7, 6, 5, 4, 3, 2, 1, 0}, reversed, '{20, 20, 20, 20, 20, 20, 20});
    run_case("eight-chain reversed", 3'd7, 8'hFF, '{7, 6, 5, 4, 3, 2, 1, 0}, reversed, '{20, 20, 20, 20, 20, 20, 20});
    run_case("eight-chain uneven", 3'd0, 8'hFF, '{0, 1, 2, 3, 4, 5, 6, 7}, uneven, '{20, 255, 100, 16, 47, 200, 5});

    if (errors == 0) begin
      $display("PASS tdoa_solver_chain_tb: %0d cases", cases_run);
    end else begin
      $display("FAIL tdoa_solver_chain_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
