// Unit testbench of the correlation lane against vectors from the reference model.
module tdoa_lane_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import tdoa_pkg::*;

  localparam int FRAME = 512;
  localparam int STREAM_OFFSET = 546;       // input edge of sample 0 to output position 0
  localparam int LATENCY_LIMIT = 700;
  localparam logic [63:0] SENTINEL = '1;

  // VECTORS
  logic [63:0] frames [128];
  logic [31:0] frame_bins [65536];
  logic [23:0] stream [65536];
  logic [39:0] results [128];

  // CLOCK
  // The lane clock is gated like the block's clock gate, so the enable only changes while the
  // free-running clock is low.
  logic base_clk = 1'b0;
  logic clock_on = 1'b1;
  logic clk;

  always #0.452 base_clk = !base_clk;
  assign clk = base_clk & clock_on;

  // DUT
  logic                       rst;
  logic                       in_first;
  logic                       in_live;
  logic                       in_slot;
  logic [4:0]                 in_pair;
  logic [15:0]                in_bin_a;
  logic [15:0]                in_bin_b;
  logic [SLOTS-1:0][8:0]      window_start;
  logic [SLOTS-1:0][6:0]      window_length;
  logic [SLOTS-1:0][12:0]     detect_threshold;
  logic                       busy;
  logic                       result_valid;
  logic                       result_slot;
  logic [4:0]                 result_pair;
  logic                       result_detected;
  logic [DELAY_BITS-1:0]      result_delay;
  logic [QUALITY_BITS-1:0]    result_quality;

  tdoa_lane dut (
    .clk              (clk),
    .test_enable      (1'b0),
    .rst              (rst),
    .in_first         (in_first),
    .in_live          (in_live),
    .in_slot          (in_slot),
    .in_pair          (in_pair),
    .in_bin_a         (in_bin_a),
    .in_bin_b         (in_bin_b),
    .window_start     (window_start),
    .window_length    (window_length),
    .detect_threshold (detect_threshold),
    .busy             (busy),
    .result_valid     (result_valid),
    .result_slot      (result_slot),
    .result_pair      (result_pair),
    .result_detected  (result_detected),
    .result_delay     (result_delay),
    .result_quality   (result_quality)
  );

  // DRIVER STATE
  int driven_frame;                          // frame of the file on the inputs, -1 for drain frames
  int driven_sample;
  int errors = 0;
  int frame_count = 0;
  int expected_results = 0;
  logic [63:0] header [128];

  // MONITOR
  int cycle = 0;
  int outstanding = 0;
  int result_count = 0;
  int stream_count = 0;
  int first_cycle [128];
  int last_cycle [128];
  int stream_base [128];
  int pending_stream [$];
  int pending_result [$];
  int latency = -1;
  logic result_seen = 1'b0;
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;

    // control outputs are never unknown once the reset has acted
    if (reset_seen && ($isunknown(busy) || $isunknown(result_valid))) begin
      $error("busy or result_valid unknown at cycle %0d", cycle);
      errors++;
    end
    if (!rst && outstanding > 0 && busy !== 1'b1) begin
      $error("busy low at cycle %0d with %0d live frames in flight", cycle, outstanding);
      errors++;
    end
    if (rst) begin
      reset_seen = 1'b1;
      outstanding = 0;
      pending_stream.delete();
      pending_result.delete();
    end

    // frame starts and ends
    if (!rst && in_first && driven_frame >= 0) begin
      first_cycle[driven_frame] = cycle;
      if (in_live) begin
        outstanding++;
      end
      if (header[driven_frame][48]) begin
        pending_stream.push_back(driven_frame);
        pending_result.push_back(driven_frame);
      end
    end
    if (!rst && driven_frame >= 0 && driven_sample == FRAME - 1) begin
      last_cycle[driven_frame] = cycle;
    end

    // transform output stream
    if (pending_stream.size() > 0) begin
      automatic int frame = pending_stream[0];
      automatic int offset = cycle - first_cycle[frame] - STREAM_OFFSET;
      if (offset >= 0 && offset < FRAME) begin
        automatic logic [23:0] expected = stream[stream_base[frame] + offset];
        if (dut.u_ifft.out_position !== 9'(offset) || {dut.u_ifft.out_re, dut.u_ifft.out_im} !== expected) begin
          $error("frame %0d position %0d: transform gives %0d %h %h, expected %h %h", frame, offset,
                 dut.u_ifft.out_position, dut.u_ifft.out_re, dut.u_ifft.out_im, expected[23:12], expected[11:0]);
          errors++;
        end
        stream_count++;
        if (offset == FRAME - 1) begin
          void'(pending_stream.pop_front());
        end
      end
    end

    // results
    if (!rst && result_valid) begin
      if (result_seen) begin
        $error("result_valid high for more than one cycle at cycle %0d", cycle);
        errors++;
      end
      if (busy !== 1'b1) begin
        $error("busy low with result_valid at cycle %0d", cycle);
        errors++;
      end
      if (pending_result.size() == 0) begin
        $error("unexpected result at cycle %0d", cycle);
        errors++;
      end else begin
        automatic int frame = pending_result.pop_front();
        automatic logic [39:0] expected = results[result_count];
        automatic int frame_latency = cycle - last_cycle[frame];
        if ({dut.u_peak_search.peak_index, result_slot, result_pair, result_detected, result_delay, result_quality}
            !== expected[37:0]) begin
          $error("frame %0d: index %0d slot %0d pair %0d detected %0d delay %0d quality %0d, expected index %0d slot %0d pair %0d detected %0d delay %0d quality %0d",
                 frame, dut.u_peak_search.peak_index, result_slot, result_pair, result_detected,
                 $signed(result_delay), result_quality, expected[37:31], expected[30], expected[29:25],
                 expected[24], $signed(expected[23:8]), expected[7:0]);
          errors++;
        end
        if (latency < 0) begin
          latency = frame_latency;
        end else if (frame_latency != latency) begin
          $error("frame %0d: latency %0d differs from %0d", frame, frame_latency, latency);
          errors++;
        end
        if (frame_latency > LATENCY_LIMIT) begin
          $error("frame %0d: latency %0d over %0d", frame, frame_latency, LATENCY_LIMIT);
          errors++;
        end
      end
      result_count++;
      outstanding--;
    end
    result_seen = !rst && result_valid;
  end

  // DRIVER
  task automatic idle_inputs();
    in_first = 1'b0;
    in_live = 1'b0;
    in_slot = 1'b0;
    in_pair = '0;
    in_bin_a = '0;
    in_bin_b = '0;
    driven_frame = -1;
    driven_sample = -1;
  endtask

  // Non-live frames keep the lane clocked until busy falls, which may cut the last one short.
  task automatic drain();
    int sample;
    sample = 0;
    while (busy) begin
      @(negedge base_clk);
      idle_inputs();
      in_first = sample == 0;
      sample = (sample + 1) % FRAME;
    end
    @(negedge base_clk);
    idle_inputs();
  endtask

  initial begin
    int stream_pointer;
    logic [63:0] word;
    int samples;

    $readmemh("tests/cases/lane/frames.hex", frames);
    $readmemh("tests/cases/lane/bins.hex", frame_bins);
    $readmemh("tests/cases/lane/stream.hex", stream);
    $readmemh("tests/cases/lane/results.hex", results);

    idle_inputs();
    window_start = '0;
    window_length = '0;
    detect_threshold = '0;
    rst = 1'b1;
    repeat (40) @(negedge base_clk);
    rst = 1'b0;

    stream_pointer = 0;
    while (frames[frame_count] !== SENTINEL) begin
      word = frames[frame_count];
      header[frame_count] = word;
      samples = int'(word[47:38]);
      if (word[48]) begin
        stream_base[frame_count] = stream_pointer;
        stream_pointer += FRAME;
        expected_results++;
      end

      // reset in mid-traffic, held for the specified minimum of 32 cycles
      if (word[36]) begin
        @(negedge base_clk);
        idle_inputs();
        rst = 1'b1;
        repeat (31) @(negedge base_clk);
        rst = 1'b0;
      end

      // drain, then a stopped clock
      if (word[37]) begin
        drain();
        clock_on = 1'b0;
        repeat (40) @(negedge base_clk);
        clock_on = 1'b1;
      end

      for (int sample = 0; sample < samples; sample++) begin
        @(negedge base_clk);
        in_first = sample == 0;
        in_live = word[0];
        in_slot = word[1];
        in_pair = word[6:2];
        if (sample == 0 && word[0]) begin
          window_start[word[1]] = word[15:7];
          window_length[word[1]] = word[22:16];
          detect_threshold[word[1]] = word[35:23];
        end
        in_bin_a = frame_bins[frame_count * FRAME + sample][31:16];
        in_bin_b = frame_bins[frame_count * FRAME + sample][15:0];
        driven_frame = frame_count;
        driven_sample = sample;
      end
      frame_count++;
    end

    drain();
    repeat (4) @(negedge base_clk);

    if (result_count != expected_results) begin
      $error("%0d results, expected %0d", result_count, expected_results);
      errors++;
    end
    if (stream_count != expected_results * FRAME) begin
      $error("%0d transform samples checked, expected %0d", stream_count, expected_results * FRAME);
      errors++;
    end
    $display("frames %0d, results %0d, transform samples %0d, latency %0d cycles from the last input sample",
             frame_count, result_count, stream_count, latency);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #200000;
    $error("watchdog expired");
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
