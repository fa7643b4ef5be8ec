// Testbench of the latency of occasions closed by a new tag while the lanes are busy.
module tdoa_tag_close_tb #(
  parameter int LANES = 2
);
  timeunit 1ns;
  timeprecision 1ps;

  // TIMING
  localparam real L2_PERIOD_NS = 1.6667;
  localparam real L2_PHASE_NS = 0.3173;
  localparam real SAMPLE_LEAD_NS = 0.02;      // outputs are sampled this long before each rising edge
  localparam real DRIVE_DELAY_NS = 0.1;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int L2_RESET_CYCLES = 16;
  localparam longint LATENCY_LIMIT = (LANES == 1) ? 17000 : 9000;
  localparam longint CYCLE_LIMIT = (LANES == 1) ? 90000 : 50000;

  // STREAM
  localparam int TRP_BEATS = 256;
  localparam int OCCASION_BEATS = 8 * TRP_BEATS;
  localparam int OCCASIONS = 3;
  localparam int STREAM_BEATS = OCCASIONS * OCCASION_BEATS;
  localparam logic [3:0] TAGS [OCCASIONS] = '{4'd1, 4'd2, 4'd3};
  localparam int STATUS_TAG_CLOSE = 2;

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
  logic [15:0] scan_out;

  tdoa #(
    .LANES (LANES)
  ) dut (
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
    .scan_en    (1'b0),
    .scan_in    (16'd0),
    .scan_out   (scan_out)
  );

  // RUN STATE
  real    core_period_ns;
  int     offset;                 // idle cycles before the first beat of the third occasion
  longint core_cycle = 0;
  logic   core_seen_ready;
  logic   l2_seen_valid;
  logic [63:0] l2_seen_data;
  logic   l2_seen_last;
  int     failures = 0;

  // SOURCE STATE
  int     beat_next = 0;
  bit     source_on = 1'b0;
  int     gap_left = 0;
  bit     gap_loaded = 1'b0;
  bit     filling = 1'b0;
  logic [3:0] filling_tag = '0;
  longint offered_cycle;
  longint close_cycles [$];
  logic [3:0] close_tags [$];
  bit     tag_closed [$];

  // SINK STATE
  int     beat_index = 0;
  int     delivered = 0;
  logic [63:0] header;
  longint latency_worst = 0;

  function automatic void fail(string reason);
    $display("BENCH FAIL tdoa_tag_close_tb LANES=%0d offset %0d: %s (core cycle %0d)", LANES, offset, reason, core_cycle);
    failures++;
  endfunction

  // BEATS
  // Every bin is the same, so every pair is detected at lag 0 and the solve is a full one.
  function automatic int occasion_of(int beat);
    return beat / OCCASION_BEATS;
  endfunction

  function automatic bit last_of(int beat);
    return occasion_of(beat) != 1 && beat % OCCASION_BEATS == OCCASION_BEATS - 1;
  endfunction

  function automatic int gap_of(int beat);
    return beat == 2 * OCCASION_BEATS ? offset : 0;
  endfunction

  // CLOCKS
  initial begin : core_clock
    realtime edge_time;
    core_clk = 1'b0;
    edge_time = 0.0;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 0.9042;
    end
    forever begin
      edge_time = edge_time + core_period_ns / 2.0;
      #(edge_time - SAMPLE_LEAD_NS - $realtime);
      core_seen_ready = in_ready;
      #(edge_time - $realtime);
      core_clk = 1'b1;
      core_cycle = core_cycle + 1;
      edge_time = edge_time + core_period_ns / 2.0;
      #(edge_time - $realtime);
      core_clk = 1'b0;
    end
  end

  initial begin : l2_clock
    realtime edge_time;
    l2_clk = 1'b0;
    edge_time = L2_PHASE_NS;
    forever begin
      edge_time = edge_time + L2_PERIOD_NS / 2.0;
      #(edge_time - SAMPLE_LEAD_NS - $realtime);
      l2_seen_valid = res_valid;
      l2_seen_data = res_data;
      l2_seen_last = res_last;
      #(edge_time - $realtime);
      l2_clk = 1'b1;
      edge_time = edge_time + L2_PERIOD_NS / 2.0;
      #(edge_time - $realtime);
      l2_clk = 1'b0;
    end
  end

  // SOURCE
  function automatic void accept_beat();
    logic [3:0] tag;
    tag = TAGS[occasion_of(beat_next)];
    if (filling && tag != filling_tag) begin
      close_cycles.push_back(core_cycle);
      close_tags.push_back(filling_tag);
      tag_closed.push_back(1'b1);
      $display("tag %0d closed by the first beat of tag %0d, offered at core cycle %0d and taken at %0d",
               filling_tag, tag, offered_cycle, core_cycle);
      filling = 1'b0;
    end
    if (!filling) begin
      filling = 1'b1;
      filling_tag = tag;
    end
    if (last_of(beat_next)) begin
      close_cycles.push_back(core_cycle);
      close_tags.push_back(tag);
      tag_closed.push_back(1'b0);
      $display("tag %0d closed by its in_last beat, offered at core cycle %0d and taken at %0d",
               tag, offered_cycle, core_cycle);
      filling = 1'b0;
    end
    beat_next++;
    gap_loaded = 1'b0;
  endfunction

  function automatic void drive_source();
    if (!source_on || in_valid || beat_next >= STREAM_BEATS) begin
      return;
    end
    if (!gap_loaded) begin
      gap_left = gap_of(beat_next);
      gap_loaded = 1'b1;
    end
    if (gap_left > 0) begin
      gap_left--;
      return;
    end
    in_valid = 1'b1;
    in_data = {16'd0, 16'd1000, 16'd0, 16'd1000};
    in_trp = 3'((beat_next % OCCASION_BEATS) / TRP_BEATS);
    in_occ = TAGS[occasion_of(beat_next)];
    in_cfg = 1'b0;
    in_last = last_of(beat_next);
    offered_cycle = core_cycle + 1;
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
      taken = in_valid && core_seen_ready && core_rst_n;
      if (taken) begin
        accept_beat();
      end
      #(DRIVE_DELAY_NS);
      if (taken) begin
        in_valid = 1'b0;
      end
      drive_source();
    end
  end

  // SINK
  task automatic take_beat(logic [63:0] data, logic last);
    longint latency;
    if (last !== (beat_index == 7)) begin
      fail($sformatf("res_last is %0b on beat %0d", last, beat_index));
    end
    if (beat_index == 0) begin
      header = data;
      if (close_tags.size() == 0) begin
        fail($sformatf("packet with tag %0d before any occasion closed", data[3:0]));
      end else if (data[3:0] != close_tags[0]) begin
        fail($sformatf("packet with tag %0d, expected tag %0d", data[3:0], close_tags[0]));
      end else begin
        if (data[15:8] != 8'hFF || data[47:40] != 8'hFE) begin
          fail($sformatf("tag %0d reports present TRPs %02h and valid TRPs %02h, expected ff and fe",
                         data[3:0], data[15:8], data[47:40]));
        end
        if (data[24 + STATUS_TAG_CLOSE] != tag_closed[0] || data[31:24] & ~(8'd1 << STATUS_TAG_CLOSE)) begin
          fail($sformatf("tag %0d reports status %02h", data[3:0], data[31:24]));
        end
      end
    end
    beat_index++;
    if (beat_index < 8) begin
      return;
    end
    beat_index = 0;
    delivered++;
    if (close_cycles.size() == 0) begin
      return;
    end
    latency = core_cycle - close_cycles.pop_front();
    void'(close_tags.pop_front());
    void'(tag_closed.pop_front());
    if (latency > latency_worst) begin
      latency_worst = latency;
    end
    $display("tag %0d: res_last taken at core cycle %0d, %0d cycles after its closing beat (limit %0d)",
             header[3:0], core_cycle, latency, LATENCY_LIMIT);
    if (latency > LATENCY_LIMIT) begin
      fail($sformatf("tag %0d took %0d cycles from its closing beat to res_last, more than %0d",
                     header[3:0], latency, LATENCY_LIMIT));
    end
  endtask

  initial begin : sink
    forever begin
      @(posedge l2_clk);
      if (l2_seen_valid && res_ready && l2_rst_n) begin
        take_beat(l2_seen_data, l2_seen_last);
      end
    end
  end

  // MAIN
  initial begin : main
    if (!$value$plusargs("offset=%d", offset)) begin
      offset = 0;
    end
    res_ready = 1'b1;
    core_rst_n = 1'b1;
    l2_rst_n = 1'b1;

    // power-on reset of both clock domains at minimum length
    #0.02;
    $display("tdoa_tag_close_tb: LANES=%0d, core_clk %0.4f ns, l2_clk %0.4f ns, offset %0d cycles",
             LANES, core_period_ns, L2_PERIOD_NS, offset);
    core_rst_n = 1'b0;
    l2_rst_n = 1'b0;
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        #0.3;
        core_rst_n = 1'b1;
      end
      begin
        repeat (L2_RESET_CYCLES) @(posedge l2_clk);
        #0.3;
        l2_rst_n = 1'b1;
      end
    join
    source_on = 1'b1;

    // every beat taken and every packet delivered
    while ((beat_next < STREAM_BEATS || delivered < OCCASIONS) && core_cycle < CYCLE_LIMIT) begin
      @(posedge core_clk);
    end
    if (beat_next < STREAM_BEATS) begin
      fail($sformatf("watchdog: %0d of %0d beats taken, beat %0d (tag %0d) waits since core cycle %0d",
                     beat_next, STREAM_BEATS, beat_next, TAGS[occasion_of(beat_next)], offered_cycle));
    end else if (delivered < OCCASIONS) begin
      fail($sformatf("watchdog: %0d of %0d packets delivered", delivered, OCCASIONS));
    end
    repeat (500) @(posedge core_clk);
    if (delivered != OCCASIONS || beat_index != 0 || res_valid !== 1'b0) begin
      fail($sformatf("%0d packets and %0d beats delivered, expected %0d packets", delivered, beat_index, OCCASIONS));
    end
    $display("FIGURE latency_cycles %0d", latency_worst);
    if (failures == 0) begin
      $display("BENCH PASS tdoa_tag_close_tb LANES=%0d offset %0d", LANES, offset);
    end
    $finish;
  end

endmodule
