// Unit testbench of the solver against packets of the reference model.
module tdoa_solver_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import tdoa_pkg::*;

  localparam int LINES_PER_CASE = 37;
  localparam int MAX_CASES = 1024;
  localparam int LATENCY_LIMIT = 900;
  localparam int SHORT_LIMIT = 24;

  // CLOCK, GATE AND RESET
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic clock_enable;
  logic enable_latch;
  logic gated_clk;
  longint cycle = 0;

  always #0.452 clk = !clk;

  always_latch begin
    if (!clk) begin
      enable_latch = clock_enable || rst;
    end
  end

  assign gated_clk = clk && enable_latch;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DEVICE UNDER TEST
  logic [1:0]       pair_valid;
  logic [1:0]       pair_slot;
  logic [1:0][4:0]  pair_index;
  logic [1:0]       pair_detected;
  logic [1:0][15:0] pair_delay;
  logic [1:0][7:0]  pair_quality;
  descriptor_t      descriptor [SLOTS];
  logic [1:0]       descriptor_valid;
  logic [1:0]       slot_release;
  logic             fifo_write;
  logic [63:0]      fifo_write_data;
  logic             fifo_write_last;
  logic             fifo_write_ready;
  logic             fifo_restart;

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
    .fifo_write_ready (fifo_write_ready),
    .fifo_restart     (fifo_restart)
  );

  // VECTORS
  logic [63:0] vectors [LINES_PER_CASE * MAX_CASES + 1];
  int total;
  string vector_file;

  function automatic logic [63:0] line_of(input int number, input int line);
    return vectors[1 + number * LINES_PER_CASE + line];
  endfunction

  // MODES AND COUNTERS
  bit spaced;
  bit dense;
  bit stalls;
  int first_case;
  int last_case;
  int next_case;
  int checked;
  int beats;
  int errors = 0;
  int restarts = 0;
  int latency_max = 0;
  int short_linked = 0;
  int short_absent = 0;
  int short_max = 0;
  longint last_result_cycle [MAX_CASES];
  longint progress_cycle;
  logic [63:0] packet [8];
  logic [1:0] release_expected;

  // SHORT SOLVES
  // When no valid pair has the reference, R holds at most the reference and
  // the packet is fixed: no TRP valid, nothing dropped, delay and quality 0.
  // The solver then skips the equations, so such a case has to finish within
  // SHORT_LIMIT cycles of its last result, against about 470 for a full solve.
  function automatic bit pair_has(input int pair, input logic [2:0] trp);
    int index;
    index = 0;
    for (int low = 0; low < 7; low++) begin
      for (int high = low + 1; high < 8; high++) begin
        if (index == pair && (3'(low) == trp || 3'(high) == trp)) begin
          return 1'b1;
        end
        index++;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit reference_alone(input int number);
    logic [63:0] head;
    logic [63:0] result;
    head = line_of(number, 0);
    if (!head[8 + int'(head[6:4])]) begin
      return 1'b1;
    end
    for (int line = 1; line <= int'(head[44:40]); line++) begin
      result = line_of(number, line);
      if (result[24] && pair_has(int'(result[29:25]), head[6:4])) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit reference_absent(input int number);
    logic [63:0] head;
    head = line_of(number, 0);
    return !head[8 + int'(head[6:4])];
  endfunction

  // SCHEDULER AND LANES
  // Descriptors go to the slots alternately. Results of a case follow its
  // descriptor and come after every result of the case before it.
  task automatic give_case(input int number);
    logic [63:0] head;
    int slot;
    int remaining;
    int line;
    slot = (number - first_case) % 2;
    head = line_of(number, 0);
    while (descriptor_valid[slot] || (spaced && checked < number)) begin
      @(negedge clk);
    end
    repeat ($urandom_range(dense ? 0 : 20, 0)) @(negedge clk);
    descriptor[slot] = '0;
    descriptor[slot].tag = head[3:0];
    descriptor[slot].ref_trp = head[6:4];
    descriptor[slot].present = head[15:8];
    descriptor[slot].status = head[23:16];
    descriptor[slot].outlier_threshold = head[39:24];
    descriptor[slot].runnable_pairs = head[44:40];
    descriptor[slot].window_start = 9'd496;
    descriptor[slot].window_length = 7'd64;
    descriptor[slot].detect_threshold = 13'd64;
    descriptor_valid[slot] = 1'b1;
    remaining = int'(head[44:40]);
    line = 1;
    while (remaining > 0) begin
      @(negedge clk);
      pair_valid = '0;
      repeat ($urandom_range(dense ? 2 : 40, 1)) @(negedge clk);
      for (int lane = 0; lane < 2; lane++) begin
        if (remaining > 0 && (lane == 0 || $urandom_range(1, 0) == 1)) begin
          pair_valid[lane] = 1'b1;
          pair_slot[lane] = 1'(slot);
          pair_index[lane] = line_of(number, line)[29:25];
          pair_detected[lane] = line_of(number, line)[24];
          pair_quality[lane] = line_of(number, line)[23:16];
          pair_delay[lane] = line_of(number, line)[15:0];
          line++;
          remaining--;
        end
      end
    end
    last_result_cycle[number] = cycle;
    @(negedge clk);
    pair_valid = '0;
  endtask

  // The scheduler frees a slot at the edge after the release pulse.
  always @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (slot_release[slot]) begin
        descriptor_valid[slot] <= 1'b0;
      end
    end
  end

  // RESULT FIFO
  always @(negedge clk) begin
    fifo_write_ready = !stalls || $urandom_range(3, 0) != 0;
    fifo_restart = stalls && (beats > 0 || fifo_write) && $urandom_range(60, 0) == 0;
  end

  always @(posedge clk) begin
    if (rst) begin
      beats = 0;
      release_expected = '0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (slot_release[slot] != release_expected[slot]) begin
          $error("slot %0d release %0b, expected %0b", slot, slot_release[slot], release_expected[slot]);
          errors++;
        end
      end
      release_expected = '0;
      if (fifo_restart) begin
        beats = 0;
        restarts++;
      end else if (fifo_write && fifo_write_ready) begin
        if (fifo_write_last != (beats == 7)) begin
          $error("case %0d beat %0d: last flag %0b", checked, beats, fifo_write_last);
          errors++;
        end
        packet[beats] = fifo_write_data;
        beats++;
        if (beats == 8) begin
          check_packet(checked);
          release_expected[(checked - first_case) % 2] = 1'b1;
          if (!stalls && cycle - last_result_cycle[checked] > longint'(latency_max)) begin
            latency_max = int'(cycle - last_result_cycle[checked]);
          end
          if (spaced && reference_alone(checked)) begin
            check_short(checked, int'(cycle - last_result_cycle[checked]));
          end
          checked++;
          beats = 0;
          progress_cycle = cycle;
        end
      end
    end
  end

  task automatic check_packet(input int number);
    for (int beat = 0; beat < 8; beat++) begin
      if (packet[beat] !== line_of(number, 29 + beat)) begin
        $error("case %0d beat %0d: %016h, expected %016h", number, beat, packet[beat], line_of(number, 29 + beat));
        errors++;
      end
    end
  endtask

  // Fields checked by the rule as well as against the model
  task automatic check_short(input int number, input int latency);
    if (packet[0][20:16] !== 5'd0 || packet[0][47:40] !== 8'd0) begin
      $error("case %0d: short solve header %016h", number, packet[0]);
      errors++;
    end
    for (int beat = 1; beat < 8; beat++) begin
      if (packet[beat][3] !== 1'b0 || packet[beat][31:8] !== 24'd0) begin
        $error("case %0d beat %0d: short solve result %016h", number, beat, packet[beat]);
        errors++;
      end
    end
    if (latency > SHORT_LIMIT) begin
      $error("case %0d: short solve took %0d cycles", number, latency);
      errors++;
    end
    if (latency > short_max) begin
      short_max = latency;
    end
    if (reference_absent(number)) begin
      short_absent++;
    end else begin
      short_linked++;
    end
  endtask

  // PORT CHECKS
  always @(posedge clk) begin
    if (!rst) begin
      if ($isunknown({fifo_write, fifo_write_last, slot_release, clock_enable})) begin
        $error("control output unknown after reset");
        errors++;
      end
      if (pair_valid != '0 && !clock_enable) begin
        $error("clock enable low with a pair result");
        errors++;
      end
    end
  end

  // PASSES
  task automatic reset_all(input int length);
    rst = 1'b1;
    pair_valid = '0;
    descriptor_valid = '0;
    repeat (length) @(negedge clk);
    rst = 1'b0;
  endtask

  task automatic run_pass(input string name, input int first, input int last);
    first_case = first;
    last_case = last;
    checked = first;
    progress_cycle = cycle;
    reset_all(32);
    fork
      begin
        for (int number = first; number < last; number++) begin
          give_case(number);
        end
      end
      begin
        while (checked < last && cycle - progress_cycle < 20000) begin
          @(negedge clk);
        end
      end
    join
    if (checked != last) begin
      $error("%s: %0d of %0d packets", name, checked - first, last - first);
      errors++;
    end
    $display("%s: %0d packets checked, %0d restarts, %0d errors so far", name, checked - first, restarts, errors);
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      vector_file = "tests/cases/solver_vectors.hex";
    end
    $readmemh(vector_file, vectors);
    total = int'(vectors[0]);
    if (total < 1 || total > MAX_CASES) begin
      $fatal(1, "no vectors in %s", vector_file);
    end
    pair_valid = '0;
    pair_slot = '0;
    pair_index = '0;
    pair_detected = '0;
    pair_delay = '0;
    pair_quality = '0;
    descriptor_valid = '0;

    // spaced occasions, FIFO always ready: the solve latency is measured here
    spaced = 1'b1;
    dense = 1'b0;
    stalls = 1'b0;
    run_pass("spaced", 0, total);
    $display("latency_cycles %0d (limit %0d)", latency_max, LATENCY_LIMIT);
    if (latency_max > LATENCY_LIMIT) begin
      $error("solve latency %0d cycles", latency_max);
      errors++;
    end
    $display("short solves: %0d with R = {ref}, %0d with the reference absent, at most %0d cycles (limit %0d)",
             short_linked, short_absent, short_max, SHORT_LIMIT);
    if (short_linked == 0 || short_absent == 0) begin
      $error("the vectors need a case with R = {ref} and one with the reference absent");
      errors++;
    end

    // back to back, both lanes in one cycle, FIFO stalls and restarts
    spaced = 1'b0;
    dense = 1'b1;
    stalls = 1'b1;
    run_pass("dense", 0, total);

    // reset in the middle of a solve, then normal traffic
    fork
      run_pass("interrupted", 0, 2);
      begin
        wait (dut.engine_start === 1'b1);
        repeat (100) @(negedge clk);
        reset_all(32);
      end
    join_any
    disable fork;
    stalls = 1'b0;
    run_pass("after reset", 0, 6);
    if (restarts == 0) begin
      $error("no restart was exercised");
      errors++;
    end

    if (errors == 0) begin
      $display("PASS tdoa_solver_tb: %0d cases", total);
    end else begin
      $display("FAIL tdoa_solver_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
