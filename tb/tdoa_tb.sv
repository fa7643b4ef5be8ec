// Self-checking top-level testbench of the TDOA estimator.
module tdoa_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // TIMING
  localparam real L2_PERIOD_NS = 1.6667;
  localparam real L2_PHASE_NS = 0.3173;       // odd offset, so the two clocks never line up
  localparam real SHIFT_PERIOD_NS = 10.0;
  localparam real SAMPLE_LEAD_NS = 0.02;      // outputs are sampled this long before each rising edge
  localparam real DRIVE_DELAY_NS = 0.1;
  localparam real SETTLE_NS = 0.05;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int L2_RESET_CYCLES = 16;
  localparam longint NOMINAL_CYCLES = 7899;
  localparam longint OCCASION_LIMIT = 7500;
  localparam longint LATENCY_LIMIT = 9000;

  // SIZES
  localparam int BEAT_DEPTH = 16384;
  localparam int PACKET_LINES = 1024;
  localparam int ALL = 1 << 30;
  localparam int PROMPT_BIT = 86;             // beat file: the interface lets this beat pass at once
  localparam longint OPEN = 64'd1 << 40;

  // EXPECTED PACKET FATES
  localparam logic [1:0] MUST = 2'd0;
  localparam logic [1:0] MAY_COUNTED = 2'd1;  // dropped and counted, unless it was started
  localparam logic [1:0] MAY_EITHER = 2'd2;   // delivered, dropped and counted, or lost in the core

  typedef struct packed {
    logic [7:0][63:0] beats;
    logic [1:0]       fate;
  } expected_t;

  // DUT PORTS
  logic        core_clk;
  logic        l2_clk;
  logic        core_rst_n;
  logic        l2_rst_n;
  logic        in_valid;
  logic        in_ready;
  logic [63:0] in_data;
  logic [2:0]  in_trp;
  logic [3:0]  in_occ;
  logic        in_cfg;
  logic        in_last;
  logic        res_valid;
  logic        res_ready;
  logic [63:0] res_data;
  logic        res_last;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  tdoa dut (
    .core_clk   (core_clk),
    .l2_clk     (l2_clk),
    .core_rst_n (core_rst_n),
    .l2_rst_n   (l2_rst_n),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_data    (in_data),
    .in_trp     (in_trp),
    .in_occ     (in_occ),
    .in_cfg     (in_cfg),
    .in_last    (in_last),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data),
    .res_last   (res_last),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // RUN STATE
  string  test;
  bit     verbose;
  real    core_period_ns;
  bit     shift_clocks;
  bit     checks_on;
  longint core_cycle;
  longint cycle_limit;

  // core side samples, taken just before each rising edge
  logic        core_seen_ready;
  logic        core_seen_rst_n;

  // l2 side samples
  logic        l2_seen_valid;
  logic [63:0] l2_seen_data;
  logic        l2_seen_last;
  logic        l2_seen_rst_n;

  // SEGMENT FILES
  logic [95:0] beat_memory [BEAT_DEPTH];
  logic [63:0] packet_memory [PACKET_LINES];
  string       segment;
  int          segment_beats;
  int          segment_packets;

  // SOURCE STATE
  int     beat_next;          // next beat of the segment to offer
  int     beats_taken;        // beats of the segment taken by the DUT
  int     lasts_allowed;      // in_last beats the source may send in this segment
  int     lasts_taken;
  int     offer_limit;        // the source offers no beat from this one on
  int     closed;             // occasions of the segment closed so far
  bit     filling;
  logic [3:0] filling_tag;
  bit     source_hold;
  bit     gap_loaded;
  int     gap_left;
  longint close_cycles [$];   // one per closed occasion, the cycle its closing beat was taken
  longint closing_cycle;      // the latest of them
  longint core_release_cycle;
  bit     ready_pending;      // in_ready has not risen since the last core release
  longint ready_rise_worst;
  int     stall_cycles;       // consecutive cycles with in_valid high and in_ready low
  logic [63:0] offered_data;

  // SINK AND CHECKER STATE
  expected_t   expected [$];
  expected_t   current;
  logic [63:0] received [8];
  int     beat_index;         // beat of the packet on the port
  int     lost_min;           // packets lost to resets since the last delivered header
  int     lost_max;
  int     delivered;
  longint taken_beats;        // result beats taken since time 0
  longint sink_budget;        // res_ready is high while taken_beats is below this
  bit     sink_random;
  bit     measure;            // latency and throughput of every packet
  longint finish_cycles [$];
  longint latencies [$];      // of every packet, -1 where res_ready was low after its close
  longint latency_worst;
  int     latency_misses;     // packets over LATENCY_LIMIT, failed at the end of the run
  longint ready_low_cycle;    // the last core cycle in which res_ready was set low
  longint header_shown_cycle;   // a new header first offered
  longint packet_shown_cycle;   // that of the packet being delivered
  bit     previous_valid;
  bit     previous_taken;
  logic [63:0] previous_data;
  logic   previous_last;
  bit     l2_reset_mark;

  // FAILURE AND PASS
  function automatic void fail(string reason);
    $display("tdoa_tb %s: segment %s, %0d of %0d beats taken, %0d packets delivered, %0d expected",
             test, segment, beats_taken, segment_beats, delivered, expected.size());
    $display("BENCH FAIL %s: %s (%0.3f ns, core cycle %0d)", test, reason, $realtime, core_cycle);
    $error("%s", reason);
    $finish;
  endfunction

  function automatic void note(string text);
    $display("tdoa_tb %s: %s", test, text);
    $fflush();
  endfunction

  // CLOCKS
  initial begin : core_clock
    realtime edge_time;
    core_clk = 1'b0;
    core_cycle = 0;
    edge_time = 0.0;
    shift_clocks = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 0.9042;
    end
    forever begin
      edge_time = edge_time + (shift_clocks ? SHIFT_PERIOD_NS : core_period_ns) / 2.0;
      #(edge_time - SAMPLE_LEAD_NS - $realtime);
      core_seen_ready = in_ready;
      core_seen_rst_n = core_rst_n;
      #(edge_time - $realtime);
      core_clk = 1'b1;
      core_cycle = core_cycle + 1;
      if (core_cycle > cycle_limit) begin
        fail($sformatf("watchdog: the run passed %0d core cycles", cycle_limit));
      end
      edge_time = edge_time + (shift_clocks ? SHIFT_PERIOD_NS : core_period_ns) / 2.0;
      #(edge_time - $realtime);
      core_clk = 1'b0;
    end
  end

  initial begin : l2_clock
    realtime edge_time;
    l2_clk = 1'b0;
    edge_time = L2_PHASE_NS;
    forever begin
      edge_time = edge_time + (shift_clocks ? SHIFT_PERIOD_NS : L2_PERIOD_NS) / 2.0;
      #(edge_time - SAMPLE_LEAD_NS - $realtime);
      l2_seen_valid = res_valid;
      l2_seen_data = res_data;
      l2_seen_last = res_last;
      l2_seen_rst_n = l2_rst_n;
      #(edge_time - $realtime);
      l2_clk = 1'b1;
      edge_time = edge_time + (shift_clocks ? SHIFT_PERIOD_NS : L2_PERIOD_NS) / 2.0;
      #(edge_time - $realtime);
      l2_clk = 1'b0;
    end
  end

  // FILE LOADING
  task automatic load(string name);
    string path;
    if (in_valid && !source_hold) begin
      fail($sformatf("bench: segment %s loaded while a beat is offered", name));
    end
    for (int line = 0; line < BEAT_DEPTH; line++) begin
      beat_memory[line] = '1;
    end
    for (int line = 0; line < PACKET_LINES; line++) begin
      packet_memory[line] = '1;
    end
    path = {"tests/cases/", name, ".beats"};
    $readmemh(path, beat_memory);
    path = {"tests/cases/", name, ".packets"};
    $readmemh(path, packet_memory);

    segment_beats = -1;
    for (int line = 0; line < BEAT_DEPTH; line++) begin
      if (segment_beats < 0 && beat_memory[line] === '1) begin
        segment_beats = line;
      end
    end
    segment_packets = -1;
    for (int line = 0; line < PACKET_LINES; line++) begin
      if (segment_packets < 0 && packet_memory[line] === '1) begin
        segment_packets = line / 8;
      end
    end
    if (segment_beats <= 0 || segment_packets < 0) begin
      fail($sformatf("case %s is missing, empty or has no end line", name));
    end

    segment = name;
    beat_next = 0;
    beats_taken = 0;
    lasts_allowed = 0;
    lasts_taken = 0;
    offer_limit = ALL;
    closed = 0;
    filling = 1'b0;
    gap_loaded = 1'b0;
    note($sformatf("segment %s, %0d beats, %0d packets", name, segment_beats, segment_packets));
  endtask

  // SOURCE
  function automatic void close_occasion();
    expected_t entry;
    if (closed >= segment_packets) begin
      fail($sformatf("bench: segment %s closes more occasions than it has packets", segment));
    end
    for (int beat = 0; beat < 8; beat++) begin
      entry.beats[beat] = packet_memory[closed * 8 + beat];
    end
    entry.fate = MUST;
    expected.push_back(entry);
    closed++;
    closing_cycle = core_cycle;
    close_cycles.push_back(core_cycle);
  endfunction

  function automatic void accept_beat();
    logic [95:0] beat;
    beat = beat_memory[beat_next];
    beat_next++;
    beats_taken++;
    gap_loaded = 1'b0;
    if (!beat[84]) begin
      if (filling && beat[75:72] != filling_tag) begin
        close_occasion();
        filling = 1'b0;
      end
      if (!filling) begin
        filling = 1'b1;
        filling_tag = beat[75:72];
      end
      if (beat[80]) begin
        close_occasion();
        filling = 1'b0;
        lasts_taken++;
      end
    end
  endfunction

  function automatic void drive_source();
    logic [95:0] beat;
    if (source_hold || scan_en) begin
      in_valid = 1'b0;
      return;
    end
    if (in_valid) begin
      return;
    end
    if (beat_next >= segment_beats || beat_next >= offer_limit || lasts_taken >= lasts_allowed) begin
      return;
    end
    beat = beat_memory[beat_next];
    if (!gap_loaded) begin
      gap_left = int'(beat[95:88]);
      gap_loaded = 1'b1;
    end
    if (gap_left > 0) begin
      gap_left--;
      return;
    end
    in_valid = 1'b1;
    in_data = beat[63:0];
    in_trp = beat[78:76];
    in_occ = beat[75:72];
    in_cfg = beat[84];
    in_last = beat[80];
  endfunction

  initial begin : source
    bit taken;
    in_valid = 1'b0;
    in_data = '0;
    in_trp = '0;
    in_occ = '0;
    in_cfg = 1'b0;
    in_last = 1'b0;
    forever begin
      @(posedge core_clk);

      // input port rules
      if (checks_on) begin
        if ($isunknown(core_seen_ready)) begin
          fail("in_ready is unknown");
        end
        if (!core_seen_rst_n && core_seen_ready) begin
          fail("in_ready high while core_rst_n is low");
        end
        if (in_valid && !(core_seen_ready && core_rst_n) && core_rst_n && !source_hold
            && in_data !== offered_data) begin
          fail("bench: in_data changed before the beat was taken");
        end
        if (ready_pending && core_rst_n && core_seen_ready) begin
          if (core_cycle - core_release_cycle < 2) begin
            fail("in_ready rose in the first cycle after core_rst_n was released");
          end
          if (core_cycle - core_release_cycle > ready_rise_worst) begin
            ready_rise_worst = core_cycle - core_release_cycle;
          end
          ready_pending = 1'b0;
        end
        if (ready_pending && core_rst_n && core_cycle - core_release_cycle > 16) begin
          fail("in_ready still low 16 cycles after core_rst_n was released");
        end
      end

      // handshake of this edge; the pins change only after it, to avoid a race with the DUT's flops
      taken = in_valid && core_seen_ready && core_rst_n;
      if (checks_on && in_valid && !taken && core_rst_n && !source_hold && beat_memory[beat_next][PROMPT_BIT]) begin
        fail($sformatf("beat %0d of %s was not taken in the first cycle it was offered", beat_next, segment));
      end
      if (taken) begin
        accept_beat();
        stall_cycles = 0;
      end else if (in_valid) begin
        stall_cycles++;
      end else begin
        stall_cycles = 0;
      end

      #(DRIVE_DELAY_NS);
      if (taken) begin
        in_valid = 1'b0;
      end
      drive_source();
      offered_data = in_data;
    end
  end

  // SINK AND CHECKER
  function automatic void check_structure(int beat, logic [63:0] data, logic last, logic [2:0] reference);
    int trp;
    if (last !== (beat == 7)) begin
      fail($sformatf("res_last is %0b on beat %0d", last, beat));
    end
    if (beat == 0) begin
      if (data[7] || data[23:21] != 0 || data[63:48] != 0) begin
        fail($sformatf("header %016h has bits set outside its fields", data));
      end
      return;
    end
    trp = beat - 1;
    if (trp >= int'(reference)) begin
      trp++;
    end
    if (data[2:0] != 3'(trp) || data[7:4] != 0 || data[63:32] != 0) begin
      fail($sformatf("beat %0d is %016h, expected TRP %0d and clear spare bits", beat, data, trp));
    end
    if (!data[3] && data[31:8] != 0) begin
      fail($sformatf("beat %0d reports an invalid TRP with a result: %016h", beat, data));
    end
  endfunction

  function automatic void take_header(logic [63:0] data);
    int minimum;
    int maximum;
    minimum = lost_min;
    maximum = lost_max;
    while (expected.size() > 0 && expected[0].fate != MUST && expected[0].beats[0][3:0] != data[3:0]) begin
      maximum++;
      if (expected[0].fate == MAY_COUNTED) begin
        minimum++;
      end
      void'(expected.pop_front());
    end
    if (expected.size() == 0) begin
      fail($sformatf("unexpected packet, header %016h", data));
    end
    if (expected[0].beats[0][3:0] != data[3:0]) begin
      fail($sformatf("packet with tag %0d arrived, expected tag %0d", data[3:0], expected[0].beats[0][3:0]));
    end
    minimum = minimum > 255 ? 255 : minimum;
    maximum = maximum > 255 ? 255 : maximum;
    if (int'(data[39:32]) < minimum || int'(data[39:32]) > maximum) begin
      if (minimum == maximum) begin
        fail($sformatf("tag %0d header reports %0d packets lost to resets, expected %0d",
                       data[3:0], data[39:32], minimum));
      end
      fail($sformatf("tag %0d header reports %0d packets lost to resets, expected %0d to %0d",
                     data[3:0], data[39:32], minimum, maximum));
    end
    current = expected.pop_front();
    packet_shown_cycle = header_shown_cycle;
    if (verbose) begin
      note($sformatf("header %016h at core cycle %0d", data, core_cycle));
    end
    lost_min = 0;
    lost_max = 0;
  endfunction

  function automatic void check_truth();
    int delay;
    if (test != "config_changes") begin
      return;
    end

    // multipath TRP 1 against reference 0, direct path 14 samples earlier
    if (received[0][3:0] == 4'd6) begin
      delay = int'($signed(received[1][31:16]));
      if (delay < -896 - 8 || delay > -896 + 8) begin
        fail($sformatf("multipath TRP 1 reports %0d, true delay -896", delay));
      end
    end

    // TRP 7 at the window edge against reference 3
    if (received[0][3:0] == 4'd5) begin
      delay = int'($signed(received[7][31:16]));
      if (delay < -960 - 8 || delay > -960 + 8) begin
        fail($sformatf("window-edge TRP 7 reports %0d, true delay -960", delay));
      end
    end
  endfunction

  function automatic void take_beat(logic [63:0] data, logic last);
    logic [63:0] wanted;
    taken_beats++;
    if (beat_index == 0) begin
      take_header(data);
    end
    check_structure(beat_index, data, last, current.beats[0][6:4]);
    wanted = current.beats[beat_index];
    if (beat_index == 0) begin
      wanted[39:32] = data[39:32];
    end
    if (data !== wanted) begin
      fail($sformatf("tag %0d beat %0d is %016h, expected %016h",
                     current.beats[0][3:0], beat_index, data, wanted));
    end
    received[beat_index] = data;
    beat_index++;
    if (beat_index < 8) begin
      return;
    end

    // packet complete
    beat_index = 0;
    delivered++;
    check_truth();
    if (measure) begin
      longint close;
      longint latency;
      if (close_cycles.size() == 0) begin
        fail("bench: a packet completed before its closing beat was taken");
      end
      close = close_cycles.pop_front();
      latency = core_cycle - close;

      // The bound holds only with res_ready high from the closing beat on.
      if (ready_low_cycle > close) begin
        latencies.push_back(-1);
      end else begin
        latencies.push_back(latency);
        if (latency > latency_worst) begin
          latency_worst = latency;
        end
        if (latency > LATENCY_LIMIT) begin
          latency_misses++;
          note($sformatf("tag %0d took %0d cycles from its closing beat to res_last", received[0][3:0], latency));
        end
      end
      finish_cycles.push_back(core_cycle);
    end
  endfunction

  initial begin : sink
    res_ready = 1'b0;
    forever begin
      @(posedge l2_clk);

      // result port rules
      if (checks_on) begin
        if ($isunknown(l2_seen_valid)) begin
          fail("res_valid is unknown");
        end
        if (l2_seen_valid && $isunknown({l2_seen_data, l2_seen_last})) begin
          fail("res_data or res_last is unknown while res_valid is high");
        end
        if (!l2_seen_rst_n && l2_seen_valid) begin
          fail("res_valid high while l2_rst_n is low");
        end
        if (previous_valid && !previous_taken && !l2_reset_mark) begin
          if (!l2_seen_valid) begin
            fail("res_valid fell without a handshake");
          end
          if (l2_seen_data !== previous_data || l2_seen_last !== previous_last) begin
            fail("the result beat changed before it was taken");
          end
        end
        if (l2_seen_valid && beat_index == 0 && (!previous_valid || previous_taken)) begin
          header_shown_cycle = core_cycle;
        end
      end

      // handshake of this edge
      previous_taken = l2_seen_valid && res_ready && l2_rst_n;
      if (previous_taken && checks_on) begin
        take_beat(l2_seen_data, l2_seen_last);
      end
      previous_valid = l2_seen_valid && checks_on;
      previous_data = l2_seen_data;
      previous_last = l2_seen_last;
      l2_reset_mark = !l2_rst_n;

      #(DRIVE_DELAY_NS);
      res_ready = taken_beats < sink_budget && (!sink_random || $urandom_range(3) != 0) && !scan_en;
      if (!res_ready) begin
        ready_low_cycle = core_cycle;
      end
    end
  end

  // WAITING
  // Every wait ends just after a rising edge, once the source and sink have handled it.
  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
    #(SETTLE_NS);
  endtask

  task automatic wait_l2(int cycles);
    repeat (cycles) @(posedge l2_clk);
    #(SETTLE_NS);
  endtask

  task automatic wait_cycle(longint cycle);
    while (core_cycle < cycle) begin
      @(posedge core_clk);
      #(SETTLE_NS);
    end
  endtask

  task automatic wait_lasts(int count, longint limit);
    longint start;
    start = core_cycle;
    while (lasts_taken < count) begin
      @(posedge core_clk);
      #(SETTLE_NS);
      if (core_cycle - start > limit) begin
        fail($sformatf("in_last %0d of %s not taken within %0d cycles", count, segment, limit));
      end
    end
  endtask

  task automatic wait_beats(int count, longint limit);
    longint start;
    start = core_cycle;
    while (beats_taken < count) begin
      @(posedge core_clk);
      #(SETTLE_NS);
      if (core_cycle - start > limit) begin
        fail($sformatf("beat %0d of %s not taken within %0d cycles", count, segment, limit));
      end
    end
  endtask

  task automatic wait_delivered(int count, longint limit);
    longint start;
    start = core_cycle;
    while (delivered < count) begin
      @(posedge core_clk);
      #(SETTLE_NS);
      if (core_cycle - start > limit) begin
        fail($sformatf("packet %0d not delivered within %0d cycles", count, limit));
      end
    end
  endtask

  task automatic wait_taken(longint count, longint limit);
    longint start;
    start = core_cycle;
    while (taken_beats < count) begin
      @(posedge l2_clk);
      #(SETTLE_NS);
      if (core_cycle - start > limit) begin
        fail($sformatf("result beat %0d not taken within %0d cycles", count, limit));
      end
    end
  endtask

  task automatic wait_shown(longint limit);
    longint start;
    start = core_cycle;
    while (!l2_seen_valid) begin
      @(posedge l2_clk);
      #(SETTLE_NS);
      if (core_cycle - start > limit) begin
        fail($sformatf("no result beat offered within %0d cycles", limit));
      end
    end
  endtask

  task automatic wait_offered(int index, longint limit);
    longint start;
    start = core_cycle;
    while (!(in_valid && beat_next == index)) begin
      @(posedge core_clk);
      #(SETTLE_NS);
      if (core_cycle - start > limit) begin
        fail($sformatf("beat %0d of %s not offered within %0d cycles", index, segment, limit));
      end
    end
  endtask

  // SOURCE AND SINK CONTROL
  task automatic play(int occasions);
    if (occasions >= ALL) begin
      lasts_allowed = ALL;
    end else begin
      lasts_allowed = lasts_taken + occasions;
    end
  endtask

  task automatic source_abort();
    source_hold = 1'b1;
    in_valid = 1'b0;
    filling = 1'b0;
  endtask

  task automatic sink_hold();
    sink_random = 1'b0;
    sink_budget = taken_beats;
  endtask

  task automatic sink_open();
    sink_budget = OPEN;
  endtask

  // RESETS AND EXPECTED FATES
  // The packet on the port is completed, the rest of the fifo_count packets held in the FIFO
  // may be dropped, and everything behind them is lost in the core without a count.
  function automatic void mark_core_reset(int fifo_count);
    expected_t kept [$];
    int first;
    first = 0;
    if (beat_index > 0) begin
      fifo_count--;
    end else if (res_valid === 1'b1 && expected.size() > 0) begin
      kept.push_back(expected[0]);
      first = 1;
    end
    for (int index = first; index < expected.size() && index < fifo_count; index++) begin
      expected_t entry;
      entry = expected[index];
      if (entry.fate == MUST) begin
        entry.fate = MAY_COUNTED;
      end
      kept.push_back(entry);
    end
    expected = kept;
  endfunction

  // The first definite packets, the one on the port included, were committed and are lost with
  // a count, the next maybe packets may have been committed, and the rest are still in the core.
  function automatic void mark_l2_reset(int definite, int maybe);
    if (beat_index > 0) begin
      lost_max += int'(received[0][39:32]);
      lost_min++;
      lost_max++;
      definite--;
    end else if (res_valid === 1'b1) begin
      lost_max += int'(res_data[39:32]);
    end
    for (int index = 0; index < definite; index++) begin
      if (expected.size() == 0) begin
        fail("bench: more packets marked lost than are expected");
      end
      void'(expected.pop_front());
      lost_min++;
      lost_max++;
    end
    for (int index = 0; index < maybe && index < expected.size(); index++) begin
      expected[index].fate = MAY_COUNTED;
    end
    beat_index = 0;
  endfunction

  function automatic void mark_both_reset();
    expected.delete();
    lost_min = 0;
    lost_max = 0;
    beat_index = 0;
  endfunction

  // Entries that may have been dropped and have not shown by now were dropped.
  function automatic int resolve_dropped();
    int dropped;
    dropped = 0;
    while (expected.size() > 0 && expected[0].fate != MUST) begin
      if (beat_index == 0 && res_valid === 1'b1 && res_data[3:0] == expected[0].beats[0][3:0]) begin
        expected[0].fate = MUST;
      end else begin
        lost_max++;
        if (expected[0].fate == MAY_COUNTED) begin
          lost_min++;
        end
        void'(expected.pop_front());
        dropped++;
      end
    end
    return dropped;
  endfunction

  task automatic core_reset_assert();
    if (verbose) begin
      note($sformatf("core_rst_n falls, %0d packets expected, beat %0d on the port", expected.size(), beat_index));
    end
    core_rst_n = 1'b0;
    checks_on = 1'b1;
    #0.01;
    if (in_ready !== 1'b0) begin
      fail("in_ready did not fall with core_rst_n");
    end
  endtask

  task automatic core_reset_release();
    @(posedge core_clk);
    #0.3;
    core_rst_n = 1'b1;
    core_release_cycle = core_cycle;
    ready_pending = 1'b1;
  endtask

  task automatic l2_reset_assert();
    if (verbose) begin
      note($sformatf("l2_rst_n falls, %0d packets expected, beat %0d on the port", expected.size(), beat_index));
    end
    l2_rst_n = 1'b0;
    l2_reset_mark = 1'b1;
    checks_on = 1'b1;
    #0.01;
    if (res_valid !== 1'b0) begin
      fail("res_valid did not fall with l2_rst_n");
    end
  endtask

  task automatic l2_reset_release();
    @(posedge l2_clk);
    #0.3;
    l2_rst_n = 1'b1;
  endtask

  // Core reset of minimum length, with the next segment offered while it lasts.
  task automatic core_reset(string next, int occasions);
    core_reset_assert();
    wait_core(3);
    source_abort();
    if (next != "") begin
      load(next);
    end
    play(occasions);
    source_hold = 1'b0;
    wait_core(CORE_RESET_CYCLES - 4);
    core_reset_release();
  endtask

  task automatic l2_reset();
    l2_reset_assert();
    wait_l2(L2_RESET_CYCLES - 1);
    l2_reset_release();
  endtask

  // Both resets asserted together. Order 0 releases each after its minimum length, order 1
  // releases l2 100 core cycles after core, and order 2 releases core 100 cycles after l2.
  task automatic both_reset(string next, int order);
    mark_both_reset();
    l2_reset_mark = 1'b1;
    l2_rst_n = 1'b0;
    core_reset_assert();
    if (res_valid !== 1'b0) begin
      fail("res_valid did not fall with l2_rst_n");
    end
    wait_core(3);
    source_abort();
    if (next != "") begin
      load(next);
    end
    play(ALL);
    source_hold = 1'b0;
    fork
      begin
        wait_core(CORE_RESET_CYCLES - 4);
        if (order == 2) begin
          wait (l2_rst_n === 1'b1);
          wait_core(100);
        end
        core_reset_release();
      end
      begin
        wait_l2(L2_RESET_CYCLES - 1);
        if (order == 1) begin
          wait (core_rst_n === 1'b1);
          wait_core(100);
        end
        l2_reset_release();
      end
    join
  endtask

  // TESTS
  task automatic test_workload();
    cycle_limit = 80000;
    load("workload");
    measure = 1'b1;
    sink_open();
    play(ALL);
    wait_delivered(6, 70000);
  endtask

  task automatic test_nominal_rate();
    longint start;
    cycle_limit = 50000;
    load("nominal_rate");
    measure = 1'b1;
    sink_open();

    // isolated occasion, nothing follows until its packet is out
    play(1);
    wait_lasts(1, 4000);
    start = close_cycles[0];
    wait_delivered(1, LATENCY_LIMIT);

    // two occasions at the slot rate, the second followed by a long pause
    wait_cycle(start + 2 * NOMINAL_CYCLES - 2048);
    play(1);
    wait_lasts(2, 4000);
    start = core_cycle;
    wait_cycle(start + NOMINAL_CYCLES - 2048);
    play(1);
    wait_lasts(3, 4000);
    wait_delivered(3, 2 * LATENCY_LIMIT);
    wait_core(3000);
  endtask

  task automatic test_config_changes();
    longint start;
    cycle_limit = 60000;
    load("config_changes");
    sink_open();
    sink_random = 1'b1;

    // three occasions back to back, then one at the slot rate
    play(3);
    wait_lasts(3, 30000);
    start = core_cycle;
    wait_cycle(start + NOMINAL_CYCLES - 2048);
    play(1);
    wait_delivered(4, 30000);

    // late window and image window
    play(ALL);
    wait_delivered(6, 30000);
  endtask

  task automatic test_sparse_occasions();
    cycle_limit = 30000;
    load("sparse_occasions");
    sink_open();
    sink_random = 1'b1;
    play(ALL);
    wait_delivered(5, 25000);
  endtask

  task automatic test_solver_cases();
    cycle_limit = 30000;
    load("solver_cases");
    sink_open();
    sink_random = 1'b1;
    play(ALL);
    wait_delivered(4, 25000);
  endtask

  task automatic test_framing();
    cycle_limit = 40000;
    load("framing");
    sink_open();
    play(ALL);
    wait_delivered(3, 35000);
  endtask

  task automatic test_stall_empty();
    longint start;
    cycle_limit = 30000;
    load("stall_empty");
    sink_hold();
    play(ALL);
    start = core_cycle;
    while (stall_cycles < 300) begin
      @(posedge core_clk);
      #(SETTLE_NS);
      if (core_cycle - start > 20000) begin
        fail("the input never stalled with res_ready held low");
      end
    end
    note($sformatf("input stalled with %0d of %0d beats taken", beats_taken, segment_beats));
    sink_open();
    wait_delivered(13, 20000);
  endtask

  task automatic test_reset_core();
    longint base;
    longint start;
    longint deadline;
    longint attempt;
    longint offset;
    int dropped;
    int lost;
    cycle_limit = 120000;

    // a packet on the port in each beat position, res_ready high and low
    load("reset_core_positions");
    sink_hold();
    play(2);
    for (longint scenario = 0; scenario < 16; scenario++) begin
      bit ready;
      longint position;
      ready = scenario < 8;
      position = scenario % 8;
      wait_lasts(lasts_allowed, 2000);
      wait_shown(3000);
      wait_core(1500);
      base = taken_beats;
      sink_budget = base + position + (ready ? 1 : 0);
      wait_taken(base + position, 200);
      if (ready) begin
        #0.3;
      end else begin
        wait_l2(3);
        #0.3;
      end
      mark_core_reset(2);
      core_reset("", scenario < 15 ? 2 : 0);
      wait_l2(20);
      sink_budget = base + 8;
      wait_taken(base + 8, 400);
      wait_l2(20);
      dropped = resolve_dropped();
      if (dropped == 0) begin
        if (position < 7 || !ready) begin
          fail($sformatf("a committed packet was started after the core reset (position %0d)", position));
        end
        sink_budget = base + 16;
        wait_taken(base + 16, 400);
      end
    end

    // core reset across the solver's write into the FIFO
    load("reset_sweep");
    sink_open();
    wait_core(200);
    play(1);
    wait_lasts(1, 2000);
    start = close_cycles[$];
    wait_delivered(delivered + 1, 5000);
    offset = packet_shown_cycle - start;
    note($sformatf("empty occasion: in_last to res_valid %0d cycles", offset));
    lost = 0;
    for (attempt = 0; attempt < 14; attempt++) begin
      wait_core(200);
      play(1);
      wait_lasts(lasts_taken + 1, 2000);
      deadline = close_cycles[$] + offset - 24 + 2 * attempt;
      wait_cycle(deadline);
      #(0.37 * core_period_ns);
      if (res_valid === 1'b1 || beat_index > 0) begin
        mark_core_reset(1);
      end else begin
        expected[expected.size() - 1].fate = MAY_EITHER;
        mark_core_reset(expected.size());
      end
      core_reset("", 0);
      wait_core(1000);
      lost += resolve_dropped();
    end
    note($sformatf("core reset sweep: %0d of 14 packets lost", lost));
    play(1);
    wait_delivered(delivered + 1, 3000);

    // core reset in mid-occasion while the lanes are busy
    load("reset_traffic");
    play(ALL);
    wait_beats(2048 + 1000, 20000);
    mark_core_reset(0);
    core_reset("reset_after", ALL);
    wait_delivered(delivered + 1, 20000);
  endtask

  task automatic test_reset_l2();
    longint base;
    longint start;
    longint attempt;
    longint offset;
    int lost;
    cycle_limit = 140000;

    // a packet on the port in each beat position, two committed and one in the solver
    load("reset_l2_positions");
    sink_hold();
    for (longint scenario = 0; scenario < 16; scenario++) begin
      bit ready;
      longint position;
      ready = scenario < 8;
      position = scenario % 8;
      play(3);
      wait_lasts(lasts_allowed, 2000);
      wait_shown(3000);
      wait_core(2000);
      base = taken_beats;
      sink_budget = base + position + (ready ? 1 : 0);
      wait_taken(base + position, 200);
      if (ready) begin
        #0.3;
      end else begin
        wait_l2(3);
        #0.3;
      end
      mark_l2_reset(2, 0);
      l2_reset();
      if (!ready) begin
        wait_l2(20);
      end
      sink_budget = taken_beats + 8;
      wait_taken(sink_budget, 2000);
    end

    // l2 reset across the solver's write into the FIFO
    load("reset_sweep");
    sink_open();
    wait_core(200);
    play(1);
    wait_lasts(1, 2000);
    start = close_cycles[$];
    wait_delivered(delivered + 1, 5000);
    offset = packet_shown_cycle - start;
    note($sformatf("empty occasion: in_last to res_valid %0d cycles", offset));
    lost = 0;
    for (attempt = 0; attempt < 26; attempt++) begin
      wait_core(200);
      play(1);
      wait_lasts(lasts_taken + 1, 2000);
      wait_cycle(close_cycles[$] + offset - 24 + attempt);
      #(0.37 * core_period_ns);
      if (res_valid === 1'b1 || beat_index > 0) begin
        mark_l2_reset(1, 0);
        lost++;
      end else begin
        mark_l2_reset(0, 1);
      end
      l2_reset();
      wait_core(1000);
      lost += resolve_dropped();
    end
    note($sformatf("l2 reset sweep: %0d of 26 packets lost", lost));
    play(1);
    wait_delivered(delivered + 1, 3000);

    // l2 reset in mid-packet while the next occasion is in the lanes
    load("reset_traffic");
    play(ALL);
    wait_lasts(1, 4000);
    sink_hold();
    wait_shown(12000);
    base = taken_beats;
    sink_budget = base + 4;
    wait_taken(base + 3, 200);
    #0.3;
    mark_l2_reset(1, 0);
    l2_reset();
    sink_open();
    wait_delivered(delivered + 1, 20000);
  endtask

  // Two packets of the segment are taken, two wait in the FIFO and an occasion is cut off.
  task automatic settle_staggered();
    sink_budget = taken_beats + 16;
    wait_taken(sink_budget, 3000);
    wait_beats(4 + 1400, 6000);
    wait_shown(3000);
    wait_core(200);
  endtask

  task automatic test_reset_staggered();
    cycle_limit = 30000;
    load("staggered_a");
    sink_hold();
    play(ALL);

    // together, each at its minimum length, then staggered both ways
    settle_staggered();
    both_reset("staggered_b", 0);
    settle_staggered();
    both_reset("staggered_c", 1);
    settle_staggered();
    both_reset("staggered_d", 2);
    sink_open();
    wait_delivered(delivered + 2, 3000);
  endtask

  // The segment's last beat has a new tag and in_last. The occasion before it is open and the
  // one before that is full, so the beat closes two occasions while the lanes may still be busy.
  function automatic int double_close_beat();
    return segment_beats - 1;
  endfunction

  function automatic int double_close_open();
    int first;
    first = segment_beats - 2;
    while (first > 0 && beat_memory[first - 1][75:72] == beat_memory[segment_beats - 2][75:72]) begin
      first--;
    end
    return first;
  endfunction

  task automatic report_double_close(string scenario);
    longint closed;
    longint single;
    closed = latencies[latencies.size() - 2];
    single = latencies[latencies.size() - 1];
    if (closed < 0 || single < 0) begin
      fail($sformatf("bench: res_ready fell after the double close of %s", scenario));
    end
    note($sformatf("%s: tag %0d, closed by the new tag, latency %0d cycles", scenario,
                   packet_memory[8 * (segment_packets - 2)][3:0], closed));
    note($sformatf("%s: tag %0d, the one-beat occasion, latency %0d cycles", scenario,
                   packet_memory[8 * (segment_packets - 1)][3:0], single));
  endtask

  task automatic test_double_close();
    localparam int LEADS = 3;
    localparam longint READY_LEAD [LEADS] = '{0, 24, 1000};
    int     base;
    longint previous;
    longint offered;
    longint accept_offset;
    longint opened;
    cycle_limit = 250000;
    measure = 1'b1;

    // lanes on the previous occasion, one buffer processing and one filling, port open
    base = delivered;
    load("double_close");
    sink_open();
    play(ALL);
    wait_lasts(4, 20000);
    previous = closing_cycle;
    wait_offered(double_close_beat(), 20000);
    offered = core_cycle;
    wait_lasts(5, 20000);
    accept_offset = closing_cycle - previous;
    note($sformatf("busy lanes: closing beat offered %0d and taken %0d cycles after the previous close",
                   offered - previous, accept_offset));
    wait_delivered(base + 6, 30000);
    report_double_close("busy lanes");

    // FIFO and both solver slots full, res_ready raised ahead of the cycle the beat was taken above
    for (int lead = 0; lead < LEADS; lead++) begin
      string scenario;
      scenario = $sformatf("stalled port, lead %0d", READY_LEAD[lead]);
      base = delivered;
      load("double_close");
      sink_hold();
      play(ALL);
      wait_lasts(4, 20000);
      previous = closing_cycle;
      wait_cycle(previous + accept_offset - READY_LEAD[lead]);
      if (lasts_taken > 4) begin
        fail($sformatf("bench: %s took the closing beat while the port was stalled", scenario));
      end
      sink_open();
      opened = core_cycle;
      wait_lasts(5, 20000);
      note($sformatf("%s: res_ready raised %0d cycles before the closing beat was taken, %0d after the previous close",
                     scenario, closing_cycle - opened, closing_cycle - previous));
      wait_delivered(base + 6, 30000);
      report_double_close(scenario);
    end

    // FIFO full and the previous occasion's slot held, res_ready raised as the beat is taken
    base = delivered;
    load("double_close");
    sink_hold();
    sink_budget = taken_beats + 8;
    play(ALL);
    wait_lasts(5, 30000);
    if (taken_beats != sink_budget) begin
      fail("bench: the result port was not stalled when the closing beat was taken");
    end
    sink_open();
    wait_delivered(base + 6, 30000);
    report_double_close("port opened at the close");

    // idle lanes, the beat right behind the full occasion
    base = delivered;
    load("double_close");
    sink_open();
    offer_limit = double_close_open();
    play(ALL);
    wait_delivered(base + 4, 30000);
    offer_limit = ALL;
    wait_delivered(base + 6, 30000);
    report_double_close("idle lanes");

    // busy lanes, the beat offered after a gap, just after the close permission that it waited for above
    base = delivered;
    load("double_close");
    sink_open();
    offer_limit = double_close_beat();
    play(ALL);
    wait_lasts(4, 20000);
    previous = closing_cycle;
    wait_cycle(previous + accept_offset + 16);
    offer_limit = ALL;
    wait_lasts(5, 20000);
    note($sformatf("busy lanes, late beat: closing beat taken %0d cycles after the previous close",
                   closing_cycle - previous));
    wait_delivered(base + 6, 30000);
    report_double_close("busy lanes, late beat");
  endtask

  task automatic test_reset_start();
    cycle_limit = 40000;
    load("start_first");
    sink_open();
    play(ALL);
    wait_delivered(2, 15000);

    // scan shift with random data, then both resets
    source_abort();
    checks_on = 1'b0;
    scan_en = 1'b1;
    shift_clocks = 1'b1;
    repeat (1000) begin
      @(posedge core_clk);
      #(DRIVE_DELAY_NS);
      scan_in = 16'($urandom);
    end
    scan_en = 1'b0;
    scan_in = '0;
    shift_clocks = 1'b0;
    wait_core(2);
    both_reset("start_after", 0);
    wait_delivered(delivered + 2, 15000);
  endtask

  // MAIN
  initial begin : main
    longint interval_worst;
    test = "";
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    verbose = $test$plusargs("verbose");

    // all state set here, because a gate-level run may start the bench from random values
    checks_on = 1'b0;
    cycle_limit = 100000;
    core_rst_n = 1'b1;
    l2_rst_n = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    segment = "";
    segment_beats = 0;
    segment_packets = 0;
    beat_next = 0;
    beats_taken = 0;
    lasts_allowed = 0;
    lasts_taken = 0;
    offer_limit = ALL;
    closed = 0;
    filling = 1'b0;
    filling_tag = '0;
    source_hold = 1'b0;
    gap_loaded = 1'b0;
    gap_left = 0;
    core_release_cycle = 0;
    ready_pending = 1'b0;
    ready_rise_worst = 0;
    stall_cycles = 0;
    offered_data = '0;
    beat_index = 0;
    lost_min = 0;
    lost_max = 0;
    delivered = 0;
    taken_beats = 0;
    sink_budget = 0;
    sink_random = 1'b0;
    measure = 1'b0;
    latency_worst = 0;
    latency_misses = 0;
    ready_low_cycle = 0;
    closing_cycle = 0;
    header_shown_cycle = 0;
    packet_shown_cycle = 0;
    previous_valid = 1'b0;
    previous_taken = 1'b0;
    previous_data = '0;
    previous_last = 1'b0;
    l2_reset_mark = 1'b1;
    note($sformatf("core_clk %0.4f ns, l2_clk %0.4f ns", core_period_ns, L2_PERIOD_NS));

    // power-on reset, both at minimum length
    // The pins fall just after time 0, so that the reset synchronizers see an edge as at power-up.
    #0.02;
    core_rst_n = 1'b0;
    l2_rst_n = 1'b0;
    #0.03;
    checks_on = 1'b1;
    fork
      begin
        wait_core(CORE_RESET_CYCLES - 1);
        core_reset_release();
      end
      begin
        wait_l2(L2_RESET_CYCLES - 1);
        l2_reset_release();
      end
    join

    case (test)
      "workload": test_workload();
      "nominal_rate": test_nominal_rate();
      "config_changes": test_config_changes();
      "sparse_occasions": test_sparse_occasions();
      "solver_cases": test_solver_cases();
      "framing": test_framing();
      "double_close": test_double_close();
      "stall_empty": test_stall_empty();
      "reset_core": test_reset_core();
      "reset_l2": test_reset_l2();
      "reset_staggered": test_reset_staggered();
      "reset_start": test_reset_start();
      default: fail($sformatf("unknown test %s", test));
    endcase

    // nothing left over
    wait_core(200);
    if (beat_index != 0) begin
      fail($sformatf("a packet stopped after %0d beats", beat_index));
    end
    foreach (expected[index]) begin
      if (expected[index].fate == MUST) begin
        fail($sformatf("packet with tag %0d never arrived", expected[index].beats[0][3:0]));
      end
    end
    if (res_valid !== 1'b0) begin
      fail("res_valid is high after the last expected packet");
    end

    // figures
    if (ready_rise_worst > 0) begin
      note($sformatf("in_ready rose at most %0d cycles after core_rst_n was released", ready_rise_worst));
    end
    if (measure) begin
      $display("FIGURE latency_cycles %0d", latency_worst);
      if (latency_misses > 0) begin
        fail($sformatf("%0d packets took more than %0d cycles from their closing beat to res_last, the worst %0d",
                       latency_misses, LATENCY_LIMIT, latency_worst));
      end
    end
    if (test == "workload") begin
      interval_worst = 0;
      for (int index = 2; index < finish_cycles.size(); index++) begin
        if (finish_cycles[index] - finish_cycles[index - 1] > interval_worst) begin
          interval_worst = finish_cycles[index] - finish_cycles[index - 1];
        end
      end
      if (finish_cycles.size() < 4) begin
        fail("too few packets to measure the occasion interval");
      end
      for (int index = 1; index < finish_cycles.size(); index++) begin
        note($sformatf("packet %0d completed %0d cycles after the one before", index,
                       finish_cycles[index] - finish_cycles[index - 1]));
      end
      $display("FIGURE occasion_cycles %0d", interval_worst);
      if (interval_worst > OCCASION_LIMIT) begin
        fail($sformatf("occasions complete every %0d cycles, more than %0d", interval_worst, OCCASION_LIMIT));
      end
    end
    note($sformatf("%0d packets delivered, %0d core cycles", delivered, core_cycle));
    $display("BENCH PASS");
    $finish;
  end

endmodule
