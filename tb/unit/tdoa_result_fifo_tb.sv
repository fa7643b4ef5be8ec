// Unit testbench of the result FIFO: packet order, drop counts and the reset handshakes.
`timescale 1ps/1ps

module tdoa_result_fifo_tb;

  localparam int CORE_RESET_CYCLES = 32;
  localparam int L2_RESET_CYCLES = 16;
  localparam int BOTH_OVERLAP = 8;      // core_clk edges with both pins low that make a reset of both
  localparam int RANDOM_RESETS = 60;

  typedef enum int {
    READY_RANDOM,
    READY_HIGH,
    READY_LOW,
    READY_STOP
  } ready_mode_t;

  // RANDOM NUMBERS
  // Own generators, one per process, so that both simulators see the same stimulus.
  int unsigned seed = 1;
  int unsigned main_state;
  int unsigned core_state;
  int unsigned l2_state;

  function automatic int unsigned step(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int unsigned below(ref int unsigned state, input int unsigned limit);
    return step(state) % limit;
  endfunction

  // CLOCKS
  int core_half;
  int l2_half;
  logic core_clk = 1'b0;
  logic l2_clk = 1'b0;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    main_state = 32'h1234_5678 ^ (seed * 32'h9E37_79B9);
    core_state = 32'h0BAD_F00D ^ (seed * 32'h85EB_CA77);
    l2_state = 32'h5EED_1234 ^ (seed * 32'hC2B2_AE3D);
    void'(step(main_state));
    void'(step(core_state));
    void'(step(l2_state));

    // 1,105.92 MHz and 600 MHz, each moved by up to 0.5% so that the phase drifts differently per seed.
    core_half = 450 + int'(below(main_state, 5));
    l2_half = 829 + int'(below(main_state, 9));
    #(below(main_state, 900));
    fork
      forever #(core_half) core_clk = !core_clk;
      begin
        #(below(main_state, 1600));
        forever #(l2_half) l2_clk = !l2_clk;
      end
    join_none
  end

  // DEVICE UNDER TEST
  // The pins start high and fall at 1 ps, so that the asynchronous reset of the
  // synchronizers acts before the first clock edge.
  logic core_pin = 1'b1;
  logic l2_pin = 1'b1;
  logic core_rst_n;
  logic l2_rst_n;
  logic solver_rst;

  logic        write = 1'b0;
  logic [63:0] write_data;
  logic        write_last;
  logic        write_ready;
  logic        restart;
  logic        res_valid;
  logic        res_ready = 1'b0;
  logic [63:0] res_data;
  logic        res_last;

  tdoa_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_pin),
    .rst_n_out (core_rst_n)
  );

  tdoa_reset_sync u_l2_reset_sync (
    .clk       (l2_clk),
    .rst_n_in  (l2_pin),
    .rst_n_out (l2_rst_n)
  );

  // The solver leaves and enters reset through the distribution pipeline, as in the top.
  tdoa_reset_dist #(
    .LANES (1)
  ) u_reset_dist (
    .clk         (core_clk),
    .rst_n_sync  (core_rst_n),
    .ingress_rst (),
    .sched_rst   (),
    .solver_rst  (solver_rst),
    .lane_rst    (),
    .released    ()
  );

  tdoa_result_fifo dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .l2_clk      (l2_clk),
    .l2_rst_n    (l2_rst_n),
    .write       (write),
    .write_data  (write_data),
    .write_last  (write_last),
    .write_ready (write_ready),
    .restart     (restart),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .res_last    (res_last)
  );

  // PACKET CONTENTS
  // Only the bits that the packet format uses are filled: header 47:0 with the loss count at 39:32
  // left 0, TRP beats 31:0. Bits 31:16 carry the packet number and 15:13 the beat.
  function automatic logic [63:0] beat_word(input int unsigned id, input int beat);
    logic [31:0] payload;
    logic [63:0] word;
    payload = (id * 32'h9E37_79B1) ^ (32'(beat) * 32'h85EB_CA77);
    word = '0;
    word[31:16] = id[15:0];
    word[15:13] = 3'(beat);
    word[12:0] = payload[12:0];
    if (beat == 0) begin
      word[47:40] = payload[20:13];
    end
    return word;
  endfunction

  // SCOREBOARD
  int errors = 0;
  int unsigned committed [$];           // packets whose eighth beat was taken, in order
  int delivered = 0;
  int lost_total = 0;
  int restart_count = 0;
  int carried = 0;                      // count in the header of a started packet that may yet be lost
  bit checks_armed = 1'b0;

  task automatic fail(input string message);
    errors++;
    $error("%0t: %s", $time, message);
  endtask

  // SOLVER MODEL
  int unsigned driver_id = 1;
  int driver_beat = 0;
  int driver_pause_at = -1;
  int driver_idle_percent = 20;
  bit driver_in_reset = 1'b0;

  assign write_data = beat_word(driver_id, driver_beat);
  assign write_last = (driver_beat == 7);

  always @(posedge core_clk) begin
    int next_beat;
    bit taken;
    taken = write && write_ready;
    next_beat = driver_beat;
    if (solver_rst) begin
      if (!driver_in_reset) begin
        driver_id <= driver_id + 1;
      end
      driver_in_reset <= 1'b1;
      driver_beat <= 0;
      write <= 1'b0;
    end else begin
      driver_in_reset <= 1'b0;
      if (restart) begin
        restart_count++;
        if (taken) begin
          fail("a beat was taken in the cycle of restart");
        end
        driver_beat <= 0;
        write <= 1'b0;
      end else begin
        if (taken) begin
          if (driver_beat == 7) begin
            committed.push_back(driver_id);
            driver_id <= driver_id + 1;
            next_beat = 0;
          end else begin
            next_beat = driver_beat + 1;
          end
          driver_beat <= next_beat;
        end
        if (taken || !write) begin
          write <= (next_beat != driver_pause_at) && (below(core_state, 100) >= driver_idle_percent);
        end
      end
    end
  end

  // CONSUMER MODEL AND CHECKS
  ready_mode_t ready_mode = READY_RANDOM;
  int ready_percent = 70;
  int stop_position = 0;
  int reader_taken = 0;                 // beats taken of the current packet
  int unsigned reader_id = 0;
  bit reader_in_packet = 1'b0;

  task automatic check_beat();
    int unsigned id;
    int beat;
    int lost;
    int expected;
    logic [63:0] reference;
    id = int'(res_data[31:16]);
    beat = int'(res_data[15:13]);
    reference = beat_word(id, beat);
    if (!reader_in_packet) begin
      if (beat != 0) begin
        fail($sformatf("beat %0d of packet %0d arrived without its header", beat, id));
      end
      lost = 0;
      while (committed.size() > 0 && committed[0] < id) begin
        void'(committed.pop_front());
        lost++;
      end
      if (committed.size() == 0 || committed[0] != id) begin
        fail($sformatf("packet %0d was delivered but is not the oldest committed one", id));
      end
      expected = carried + lost;
      if (expected > 255) begin
        expected = 255;
      end
      if (res_data[39:32] !== 8'(expected)) begin
        fail($sformatf("header of packet %0d counts %0d lost packets, expected %0d", id, res_data[39:32], expected));
      end
      lost_total += lost;
      carried = expected;
      reference[39:32] = res_data[39:32];
      reader_in_packet = 1'b1;
      reader_id = id;
      reader_taken = 0;
    end else if (id != reader_id || beat != reader_taken) begin
      fail($sformatf("beat %0d of packet %0d arrived in place of beat %0d of packet %0d", beat, id, reader_taken, reader_id));
    end
    if (res_data !== reference) begin
      fail($sformatf("beat %0d of packet %0d was corrupted", beat, id));
    end
    if (res_last !== (beat == 7)) begin
      fail($sformatf("res_last is %b on beat %0d", res_last, beat));
    end
    reader_taken++;
    if (beat == 7) begin
      void'(committed.pop_front());
      delivered++;
      carried = 0;
      reader_in_packet = 1'b0;
      reader_taken = 0;
    end
  endtask

  logic        previous_valid = 1'b0;
  logic        previous_ready = 1'b0;
  logic [63:0] previous_data;
  logic        previous_last;
  bit          l2_reset_since_edge = 1'b0;
  bit          l2_pin_at_edge = 1'b1;

  always @(negedge l2_pin) begin
    l2_reset_since_edge = 1'b1;
    #1;
    if (res_valid !== 1'b0) begin
      fail("res_valid did not fall with l2_rst_n");
    end
  end

  always @(posedge l2_clk) begin
    if (checks_armed && ($isunknown(res_valid) || $isunknown(res_last))) begin
      fail("res_valid or res_last is unknown");
    end
    if (!l2_pin && !l2_pin_at_edge && res_valid !== 1'b0) begin
      fail("res_valid is high during the l2 reset");
    end

    // An offered beat stays until it is taken, except under the l2 reset.
    if (previous_valid && !previous_ready && !l2_reset_since_edge) begin
      if (res_valid !== 1'b1 || res_data !== previous_data || res_last !== previous_last) begin
        fail("res_valid fell or its beat changed without a handshake");
      end
    end
    previous_valid = res_valid;
    previous_ready = res_ready;
    previous_data = res_data;
    previous_last = res_last;
    l2_reset_since_edge = !l2_pin;
    l2_pin_at_edge = l2_pin;

    if (!l2_pin) begin
      reader_in_packet = 1'b0;
      reader_taken = 0;
    end else if (res_valid && res_ready) begin
      check_beat();
    end

    case (ready_mode)
      READY_HIGH: res_ready <= 1'b1;
      READY_LOW: res_ready <= 1'b0;
      READY_STOP: res_ready <= (reader_taken != stop_position);
      default: res_ready <= (below(l2_state, 100) < ready_percent);
    endcase
  end

  // Reset rules on the write side, and both resets together.
  int core_low_edges = 0;
  int l2_low_edges = 0;
  int both_low_edges = 0;

  always @(posedge core_clk) begin
    core_low_edges = core_pin ? 0 : core_low_edges + 1;
    l2_low_edges = l2_pin ? 0 : l2_low_edges + 1;
    both_low_edges = (core_pin || l2_pin) ? 0 : both_low_edges + 1;
    if (checks_armed && ($isunknown(write_ready) || $isunknown(restart))) begin
      fail("write_ready or restart is unknown");
    end
    if (core_low_edges >= 3 && write_ready) begin
      fail("write_ready is high during the core reset");
    end
    if (l2_low_edges >= 8 && write_ready) begin
      fail("write_ready is high during the l2 reset");
    end
    if (l2_low_edges >= 2 && res_valid !== 1'b0) begin
      fail("res_valid is high during the l2 reset");
    end

    // Both resets empty the FIFO and clear the count.
    if (both_low_edges == BOTH_OVERLAP) begin
      committed.delete();
      carried = 0;
    end
  end

  // STIMULUS TASKS
  task automatic core_reset(input int cycles);
    @(posedge core_clk);
    #(below(main_state, 2 * core_half));
    core_pin = 1'b0;
    repeat (cycles) @(posedge core_clk);
    #(below(main_state, 2 * core_half));
    core_pin = 1'b1;
  endtask

  task automatic l2_reset(input int cycles);
    @(posedge l2_clk);
    #(below(main_state, 2 * l2_half));
    l2_pin = 1'b0;
    repeat (cycles) @(posedge l2_clk);
    #(below(main_state, 2 * l2_half));
    l2_pin = 1'b1;
  endtask

  task automatic wait_deliveries(input int count, input string step_name);
    int target;
    int cycles;
    target = delivered + count;
    cycles = 0;
    while (delivered < target) begin
      @(posedge l2_clk);
      cycles++;
      if (cycles > 2000 * count) begin
        fail($sformatf("%s: no progress, %0d of %0d packets delivered", step_name, delivered - target + count, count));
        return;
      end
    end
  endtask

  // Hold the consumer so that beat `position` of a packet is offered and not taken.
  task automatic hold_at(input int position, input string step_name);
    int cycles;
    ready_mode = READY_STOP;
    stop_position = position;
    cycles = 0;
    do begin
      @(posedge l2_clk);
      cycles++;
    end while (!(res_valid && !res_ready && reader_in_packet == (position != 0) && reader_taken == position) && cycles < 4000);
    if (cycles >= 4000) begin
      fail($sformatf("%s: beat %0d was never offered", step_name, position));
    end
  endtask

  // Hold the solver model after `position` beats of an uncommitted packet.
  task automatic pause_writer_at(input int position, input string step_name);
    int cycles;
    driver_pause_at = position;
    cycles = 0;
    do begin
      @(posedge core_clk);
      cycles++;
    end while (!(driver_beat == position && !write && !solver_rst) && cycles < 8000);
    if (cycles >= 8000) begin
      fail($sformatf("%s: the writer never reached beat %0d", step_name, position));
    end
  endtask

  task automatic reset_at_read_position(input bit core_kind, input bit ready_high, input int position);
    string step_name;
    step_name = $sformatf("%s reset at read beat %0d, res_ready %s", core_kind ? "core" : "l2", position, ready_high ? "high" : "low");
    hold_at(position, step_name);
    ready_mode = ready_high ? READY_HIGH : READY_LOW;
    if (core_kind) begin
      core_reset(CORE_RESET_CYCLES);
    end else begin
      l2_reset(L2_RESET_CYCLES);
    end
    if (!ready_high) begin
      repeat (30) @(posedge l2_clk);
    end
    ready_mode = READY_RANDOM;
    wait_deliveries(3, step_name);
  endtask

  task automatic reset_at_write_position(input bit core_kind, input int position);
    string step_name;
    int restarts;
    step_name = $sformatf("%s reset at write beat %0d", core_kind ? "core" : "l2", position);
    pause_writer_at(position, step_name);
    restarts = restart_count;
    if (core_kind) begin
      core_reset(CORE_RESET_CYCLES);
    end else begin
      l2_reset(L2_RESET_CYCLES);
    end
    driver_pause_at = -1;
    repeat (8) @(posedge core_clk);
    if (!core_kind && restart_count != restarts + 1) begin
      fail($sformatf("%s: %0d restart pulses, expected one", step_name, restart_count - restarts));
    end
    if (core_kind && restart_count != restarts) begin
      fail($sformatf("%s: restart pulsed under the core reset", step_name));
    end
    wait_deliveries(3, step_name);
  endtask

  // Both pins fall together; the release order is given by the lengths.
  task automatic both_resets(input int core_cycles, input int l2_cycles);
    fork
      core_reset(core_cycles);
      l2_reset(l2_cycles);
    join
  endtask

  task automatic traffic_settings();
    ready_percent = 10 + int'(below(main_state, 91));
    driver_idle_percent = int'(below(main_state, 60));
  endtask

  // TEST SEQUENCE
  initial begin
    #1;
    core_pin = 1'b0;
    l2_pin = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    repeat (L2_RESET_CYCLES) @(posedge l2_clk);
    core_pin = 1'b1;
    repeat (3) @(posedge core_clk);
    l2_pin = 1'b1;
    repeat (6) @(posedge l2_clk);
    checks_armed = 1'b1;

    // Traffic with random back-pressure on both sides
    for (int block = 0; block < 10; block++) begin
      traffic_settings();
      wait_deliveries(30, "traffic");
    end
    ready_percent = 100;
    driver_idle_percent = 0;
    wait_deliveries(30, "full rate");
    if (lost_total != 0) begin
      fail($sformatf("%0d packets lost without a reset", lost_total));
    end

    // Each reset alone at every beat of the port
    driver_idle_percent = 10;
    ready_percent = 70;
    for (int kind = 0; kind < 2; kind++) begin
      for (int ready_high = 0; ready_high < 2; ready_high++) begin
        for (int position = 0; position < 8; position++) begin
          reset_at_read_position(kind == 0, ready_high == 1, position);
        end
      end
    end

    // Each reset alone at every beat of a packet being written
    for (int kind = 0; kind < 2; kind++) begin
      for (int position = 1; position < 8; position++) begin
        reset_at_write_position(kind == 0, position);
      end
    end

    // Both resets, released together and in either order
    both_resets(CORE_RESET_CYCLES, L2_RESET_CYCLES);
    wait_deliveries(3, "both resets");
    both_resets(CORE_RESET_CYCLES, 4 * L2_RESET_CYCLES);
    wait_deliveries(3, "both resets, core released first");
    both_resets(4 * CORE_RESET_CYCLES, L2_RESET_CYCLES);
    wait_deliveries(3, "both resets, l2 released first");

    // Both resets clear a count that an l2 reset left for the next header
    hold_at(3, "count before both resets");
    driver_pause_at = 0;
    l2_reset(L2_RESET_CYCLES);
    repeat (100) @(posedge core_clk);
    both_resets(CORE_RESET_CYCLES, L2_RESET_CYCLES);
    driver_pause_at = -1;
    ready_mode = READY_RANDOM;
    wait_deliveries(3, "both resets after an l2 reset");

    // A lost packet takes the count of its own header into the next one
    hold_at(3, "first lost packet");
    l2_reset(L2_RESET_CYCLES);
    hold_at(3, "second lost packet");
    l2_reset(L2_RESET_CYCLES);
    ready_mode = READY_RANDOM;
    wait_deliveries(3, "two lost packets");

    // An l2 reset while the core side's flush request is pending
    for (int position = 0; position < 8; position += 3) begin
      hold_at(position, "flush pending");
      core_reset(CORE_RESET_CYCLES);
      repeat (10 + below(main_state, 40)) @(posedge core_clk);
      l2_reset(L2_RESET_CYCLES);
      ready_mode = READY_RANDOM;
      wait_deliveries(3, "l2 reset during a pending flush");
    end

    // A core reset while the read side waits for its answer after its own reset
    l2_reset(L2_RESET_CYCLES);
    repeat (20) @(posedge core_clk);
    core_reset(CORE_RESET_CYCLES);
    wait_deliveries(3, "core reset after an l2 reset");

    // Random resets, apart from each other or together
    for (int index = 0; index < RANDOM_RESETS; index++) begin
      traffic_settings();
      repeat (16 + below(main_state, 400)) @(posedge core_clk);
      case (below(main_state, 5))
        0, 1: core_reset(CORE_RESET_CYCLES + int'(below(main_state, 3)) * int'(below(main_state, 20)));
        2, 3: l2_reset(L2_RESET_CYCLES + int'(below(main_state, 3)) * int'(below(main_state, 10)));
        default: both_resets(CORE_RESET_CYCLES + int'(below(main_state, 40)), L2_RESET_CYCLES + int'(below(main_state, 30)));
      endcase
      repeat (16) @(posedge core_clk);
    end
    traffic_settings();
    wait_deliveries(10, "after random resets");

    // Drain: every committed packet must leave
    driver_pause_at = 0;
    ready_mode = READY_HIGH;
    repeat (400) @(posedge l2_clk);
    if (committed.size() != 0 || reader_in_packet) begin
      fail($sformatf("%0d committed packets were never delivered", committed.size()));
    end

    $display("packets delivered %0d, lost to resets %0d, restarts %0d", delivered, lost_total, restart_count);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(50_000_000);
    fail("watchdog");
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
