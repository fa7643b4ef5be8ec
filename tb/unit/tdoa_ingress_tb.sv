// Unit testbench of the ingress against the reference model.
`timescale 1ps/1ps

module tdoa_ingress_tb;
  import tdoa_pkg::*;

  // CLOCK
  logic clk = 1'b0;
  logic gate_open = 1'b0;
  logic datapath_clk;
  logic datapath_enable;

  always #452 clk = !clk;

  // RESETS
  // rst_n_async falls at once, rst follows after two cycles and released one cycle after rst ends,
  // as in the reset distribution of the top.
  logic       rst_n_async = 1'b0;
  logic [1:0] reset_pipe = 2'b11;
  logic       rst;
  logic       released = 1'b0;

  always_ff @(posedge clk) begin
    reset_pipe <= {reset_pipe[0], !rst_n_async};
  end

  assign rst = reset_pipe[1];

  always_ff @(posedge clk) begin
    released <= !rst & rst_n_async;
  end

  // CLOCK GATE
  // Latch-based as in the standard ICG, so that a late enable shows up as lost beats.
  always_latch begin
    if (!clk) begin
      gate_open = datapath_enable | rst;
    end
  end

  assign datapath_clk = clk & gate_open;

  // DEVICE UNDER TEST
  logic                    in_valid = 1'b0;
  logic                    in_ready;
  logic [63:0]             in_data = '0;
  logic [2:0]              in_trp = '0;
  logic [3:0]              in_occ = '0;
  logic                    in_cfg = 1'b0;
  logic                    in_last = 1'b0;
  logic [NUM_TRP-1:0][1:0] bank_write;
  logic [6:0]              bank_write_addr;
  logic [63:0]             bank_write_data;
  logic [1:0]              buffer_full;
  descriptor_t             buffer_descriptor [2];
  logic [1:0]              buffer_release = '0;
  logic                    close_allowed = 1'b0;

  tdoa_ingress dut (
    .clk               (clk),
    .datapath_clk      (datapath_clk),
    .rst               (rst),
    .rst_n_async       (rst_n_async),
    .released          (released),
    .datapath_enable   (datapath_enable),
    .in_valid          (in_valid),
    .in_ready          (in_ready),
    .in_data           (in_data),
    .in_trp            (in_trp),
    .in_occ            (in_occ),
    .in_cfg            (in_cfg),
    .in_last           (in_last),
    .bank_write        (bank_write),
    .bank_write_addr   (bank_write_addr),
    .bank_write_data   (bank_write_data),
    .buffer_full       (buffer_full),
    .buffer_descriptor (buffer_descriptor),
    .buffer_release    (buffer_release),
    .close_allowed     (close_allowed)
  );

  // BOOKKEEPING
  int   errors = 0;
  int   cycle = 0;
  int   last_progress = 0;
  int   occasions_checked = 0;
  int   beats_taken = 0;
  int   expected_file;
  int   stimulus_file;
  string vector_dir;
  logic  verbose;

  initial begin
    verbose = $test$plusargs("verbose");
  end

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  // SCHEDULER STAND-IN
  // Takes full buffers in closing order, holds each for a random processing time and releases it.
  // close_allowed follows the scheduler's rule unless a command forces it low or high for a while.
  int       processing_min = 50;
  int       processing_max = 200;
  int       close_mode = 0;            // 0 scheduler rule, 1 forced low, 2 forced high
  int       close_mode_until = 0;
  int       forced_low_since = 0;
  logic     processing = 1'b0;
  int       processing_left = 0;
  logic     processing_buffer = 1'b0;
  logic     waiting [$];
  logic [1:0] full_seen = '0;

  always @(posedge clk) begin
    logic next_buffer;

    buffer_release <= '0;
    if (rst) begin
      processing <= 1'b0;
      waiting.delete();
      close_allowed <= 1'b0;
    end else begin
      if (processing) begin
        if (processing_left == 0) begin
          buffer_release[processing_buffer] <= 1'b1;
          processing <= 1'b0;
        end else begin
          processing_left <= processing_left - 1;
        end
      end else if (waiting.size() != 0 && buffer_release == '0) begin
        next_buffer = waiting.pop_front();
        processing <= 1'b1;
        processing_buffer <= next_buffer;
        processing_left <= (buffer_descriptor[next_buffer].runnable_pairs == 0) ? 2
                         : $urandom_range(processing_max, processing_min);
      end
      if (close_mode != 0 && cycle >= close_mode_until) begin
        close_mode <= 0;
      end
      case (close_mode)
        1:       close_allowed <= 1'b0;
        2:       close_allowed <= 1'b1;
        default: close_allowed <= (waiting.size() == 0) && (!processing || processing_left <= 40);
      endcase
    end
  end

  // BANK MODEL
  logic [63:0] bank [NUM_TRP][2][128];
  logic        written [NUM_TRP][2][128];
  int          write_count;

  always @(posedge clk) begin
    if (rst) begin
      for (int trp = 0; trp < NUM_TRP; trp++) begin
        for (int buffer = 0; buffer < 2; buffer++) begin
          for (int word = 0; word < 128; word++) begin
            written[trp][buffer][word] <= 1'b0;
          end
        end
      end
    end else begin
      write_count = 0;
      for (int trp = 0; trp < NUM_TRP; trp++) begin
        for (int buffer = 0; buffer < 2; buffer++) begin
          if (bank_write[trp][buffer]) begin
            write_count++;
            if (buffer_full[buffer]) begin
              fail($sformatf("write to TRP %0d of full buffer %0d", trp, buffer));
            end
            if (written[trp][buffer][bank_write_addr]) begin
              fail($sformatf("word %0d of TRP %0d buffer %0d written twice", bank_write_addr, trp, buffer));
            end
            bank[trp][buffer][bank_write_addr] <= bank_write_data;
            written[trp][buffer][bank_write_addr] <= 1'b1;
          end
        end
      end
      if (write_count > 1) begin
        fail("more than one bank write in a cycle");
      end
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (buffer_release[buffer]) begin
          for (int trp = 0; trp < NUM_TRP; trp++) begin
            for (int word = 0; word < 128; word++) begin
              written[trp][buffer][word] <= 1'b0;
            end
          end
        end
      end
    end
  end

  // OCCASION CHECK
  // At each rise of buffer_full the buffer and descriptor must be the next expected occasion's.
  logic        next_close_buffer = 1'b0;
  descriptor_t held [2];

  task automatic check_occasion(input int buffer);
    string       token;
    int          fields [9];
    int          trp;
    int          count;
    logic [63:0] word;
    descriptor_t expected;
    descriptor_t actual;

    void'($fscanf(expected_file, "%s", token));
    if (token != "O") begin
      fail($sformatf("buffer %0d closed, but the next expected item is %s", buffer, token));
      return;
    end
    for (int field = 0; field < 9; field++) begin
      void'($fscanf(expected_file, "%d", fields[field]));
    end
    expected.tag = 4'(fields[0]);
    expected.ref_trp = 3'(fields[1]);
    expected.present = 8'(fields[2]);
    expected.status = 8'(fields[3]);
    expected.window_start = 9'(fields[4]);
    expected.window_length = 7'(fields[5]);
    expected.detect_threshold = 13'(fields[6]);
    expected.outlier_threshold = 16'(fields[7]);
    expected.runnable_pairs = 5'(fields[8]);
    actual = buffer_descriptor[buffer];
    if (verbose) begin
      $display("cycle %0d: occasion %0d closed in buffer %0d, tag %0d present %h status %h runnable %0d",
               cycle, occasions_checked, buffer, actual.tag, actual.present, actual.status, actual.runnable_pairs);
    end
    if (buffer != int'(next_close_buffer)) begin
      fail($sformatf("occasion %0d closed in buffer %0d, expected %0d", occasions_checked, buffer, next_close_buffer));
    end
    if (actual != expected) begin
      fail($sformatf("occasion %0d descriptor %h, expected %h", occasions_checked, actual, expected));
    end
    for (int index = 0; index < NUM_TRP; index++) begin
      void'($fscanf(expected_file, "%s %d %d", token, trp, count));
      for (int address = 0; address < 128; address++) begin
        if (address < count) begin
          void'($fscanf(expected_file, "%h", word));
          if (!written[trp][buffer][address]) begin
            fail($sformatf("occasion %0d TRP %0d word %0d not written", occasions_checked, trp, address));
          end else if (bank[trp][buffer][address] !== word) begin
            fail($sformatf("occasion %0d TRP %0d word %0d is %h, expected %h",
                           occasions_checked, trp, address, bank[trp][buffer][address], word));
          end
        end else if (written[trp][buffer][address]) begin
          fail($sformatf("occasion %0d TRP %0d word %0d written, expected none", occasions_checked, trp, address));
        end
      end
    end
    occasions_checked++;
  endtask

  always @(posedge clk) begin
    if (!rst) begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (buffer_full[buffer] && !full_seen[buffer]) begin
          check_occasion(buffer);
          held[buffer] = buffer_descriptor[buffer];
          waiting.push_back(1'(buffer));
          next_close_buffer = !next_close_buffer;
          last_progress = cycle;
          if (close_mode == 1 && cycle > forced_low_since + 20) begin
            fail($sformatf("buffer %0d closed while close_allowed was held low", buffer));
          end
        end
        if (buffer_full[buffer] && full_seen[buffer] && buffer_descriptor[buffer] != held[buffer]) begin
          fail($sformatf("descriptor of full buffer %0d changed", buffer));
        end
      end
      full_seen = buffer_full;
    end else begin
      full_seen = '0;
      next_close_buffer = 1'b0;
    end
  end

  // ADMISSION CHECKS
  // The handshake is sampled shortly before the rising edge, where the inputs and in_ready are settled.
  logic sampled_valid = 1'b0;
  logic sampled_ready = 1'b0;
  logic sampled_last = 1'b0;
  logic sampled_cfg = 1'b0;
  logic [3:0] sampled_occ = '0;

  always @(negedge clk) begin
    #300;
    sampled_valid = in_valid;
    sampled_ready = in_ready;
    sampled_last = in_last;
    sampled_cfg = in_cfg;
    sampled_occ = in_occ;
  end

  logic close_allowed_before = 1'b0;
  int   closing_beats_open = 0;
  logic released_before = 1'b0;
  logic [1:0] full_before = '0;
  logic pins_open = 1'b0;
  logic [3:0] pins_tag = '0;
  int   tag_closes_open = 0;
  logic new_tag;

  always @(posedge clk) begin
    if (sampled_ready && (!rst_n_async || !released)) begin
      fail("in_ready high in reset");
    end
    if (sampled_valid && sampled_ready) begin
      beats_taken++;
      last_progress = cycle;
      new_tag = !sampled_cfg && pins_open && sampled_occ != pins_tag;
      if (sampled_last && !sampled_cfg && tag_closes_open != 0) begin
        fail("closing beat taken while a tag close is pending");
      end
      if (new_tag) begin
        tag_closes_open++;
      end
      if (!sampled_cfg) begin
        pins_open = !sampled_last;
        pins_tag = sampled_occ;
      end
      if (sampled_last && !sampled_cfg) begin
        if (!close_allowed_before) begin
          fail("closing beat taken without close_allowed");
        end
        // A close may overlap the end of the occasion under processing, whose buffer is still full;
        // it must never pass while a closed occasion waits for the lanes, unless the stand-in forced it.
        if (waiting.size() != 0 && close_mode != 2) begin
          fail("closing beat taken while a closed occasion waits to start");
        end
        if (closing_beats_open != 0) begin
          fail("second closing beat taken before the first closed");
        end
        closing_beats_open++;
      end
    end
    if (released && !released_before && sampled_valid && !sampled_last && !sampled_ready) begin
      fail("beat refused in the first cycle after reset");
    end
    for (int buffer = 0; buffer < 2; buffer++) begin
      if (buffer_full[buffer] && !full_before[buffer]) begin
        if (buffer_descriptor[buffer].status[STATUS_TAG_CLOSE] && tag_closes_open > 0) begin
          tag_closes_open--;
        end else if (closing_beats_open > 0) begin
          closing_beats_open--;
        end
      end
    end
    if (rst) begin
      closing_beats_open = 0;
      tag_closes_open = 0;
      pins_open = 1'b0;
    end
    close_allowed_before = close_allowed;
    released_before = released;
    full_before = buffer_full;
  end

  // FOUR-STATE CHECK OF THE CONTROL OUTPUTS
  always @(negedge clk) begin
    if (released) begin
      if ($isunknown({in_ready, datapath_enable, bank_write, bank_write_addr, buffer_full})) begin
        fail("control output unknown");
      end
      if ($isunknown({buffer_descriptor[0], buffer_descriptor[1]})) begin
        fail("descriptor unknown");
      end
    end
  end

  // STIMULUS
  // Beats are offered at the falling edge and taken at the rising edge.
  logic reset_request = 1'b0;
  int   reset_delay;
  int   reset_length;
  logic reset_seen = 1'b0;

  int accept_limit = 0;                  // cycles the next beat may wait, 0 for no limit

  task automatic offer(input logic [95:0] value, input logic dropping);
    int   gap;
    int   waited;
    logic accepted;

    gap = int'(value[95:88]);
    @(negedge clk);
    repeat (gap) @(negedge clk);
    in_data = value[63:0];
    in_occ = value[75:72];
    in_trp = value[78:76];
    in_last = value[80];
    in_cfg = value[84];
    in_valid = 1'b1;
    waited = 0;
    forever begin
      #300;
      accepted = in_ready;
      @(posedge clk);
      if (accepted || (dropping && reset_seen)) begin
        break;
      end
      waited++;
      if (accept_limit != 0 && waited == accept_limit) begin
        fail($sformatf("beat held for %0d cycles", waited));
      end
      @(negedge clk);
    end
    accept_limit = 0;
    #100;
    in_valid = 1'b0;
  endtask

  task automatic wait_idle();
    int quiet;

    quiet = 0;
    while (quiet < 30) begin
      @(posedge clk);
      if (buffer_full == '0 && !processing && waiting.size() == 0 && close_mode == 0 && !datapath_enable) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
  endtask

  task automatic apply_reset(input int length);
    #200;
    rst_n_async = 1'b0;
    reset_seen = 1'b1;
    #100;
    if (in_ready) begin
      fail("in_ready still high after the reset pin fell");
    end
    repeat (length) @(posedge clk);
    #200;
    rst_n_async = 1'b1;
  endtask

  always begin
    @(posedge clk);
    if (reset_request) begin
      repeat (reset_delay) @(posedge clk);
      apply_reset(reset_length);
      reset_request = 1'b0;
    end
  end

  initial begin
    string       command;
    logic [95:0] value;
    int          first;
    int          second;
    logic        dropping;
    string       token;

    if (!$value$plusargs("vectors=%s", vector_dir)) begin
      vector_dir = "build/ingress/vectors";
    end
    stimulus_file = $fopen({vector_dir, "/stimulus.txt"}, "r");
    expected_file = $fopen({vector_dir, "/expected.txt"}, "r");
    if (stimulus_file == 0 || expected_file == 0) begin
      $display("BENCH FAIL: no vectors in %s", vector_dir);
      $finish;
    end

    repeat (40) @(posedge clk);
    #200;
    rst_n_async = 1'b1;
    dropping = 1'b0;

    forever begin
      void'($fscanf(stimulus_file, "%s", command));
      if (command == "E") begin
        break;
      end
      case (command)
        "B": begin
          void'($fscanf(stimulus_file, "%h", value));
          if (!(dropping && reset_seen)) begin
            offer(value, dropping);
          end
        end
        "P": begin
          void'($fscanf(stimulus_file, "%d %d", processing_min, processing_max));
        end
        "C": begin
          void'($fscanf(stimulus_file, "%d %d", first, second));
          @(negedge clk);
          close_mode = first;
          close_mode_until = cycle + second;
          forced_low_since = cycle;
        end
        "D": begin
          wait_idle();
        end
        "W": begin
          void'($fscanf(stimulus_file, "%d", first));
          repeat (first) @(negedge clk);
        end
        "A": begin
          void'($fscanf(stimulus_file, "%d", accept_limit));
        end
        "R": begin
          void'($fscanf(stimulus_file, "%d %d", reset_delay, reset_length));
          reset_seen = 1'b0;
          dropping = 1'b1;
          reset_request = 1'b1;
        end
        "Q": begin
          dropping = 1'b0;
          while (reset_request || !reset_seen) begin
            @(posedge clk);
          end
          void'($fscanf(expected_file, "%s", token));
          if (token != "R") begin
            fail($sformatf("reset, but the next expected item is %s", token));
          end
          // The next beat is offered before release, so the first cycle of in_ready takes it.
          while (!rst) begin
            @(posedge clk);
          end
        end
        default: begin
          fail($sformatf("unknown command %s", command));
          break;
        end
      endcase
    end

    wait_idle();
    void'($fscanf(expected_file, "%s", token));
    if (token != "E") begin
      fail($sformatf("stimulus ended, but the next expected item is %s", token));
    end
    $display("FIGURE cycles %0d", cycle);
    $display("ingress: %0d beats taken, %0d occasions checked", beats_taken, occasions_checked);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // WATCHDOG
  always @(posedge clk) begin
    if (cycle - last_progress > 20000) begin
      $display("BENCH FAIL: no progress for 20000 cycles at cycle %0d", cycle);
      $finish;
    end
  end

endmodule
