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

  // Admission failures are also counted by check, since one fault can trip several of them.
  int admission_failures [string];

  function automatic void fail_admission(input string check, input string message);
    if (admission_failures.exists(check)) begin
      admission_failures[check]++;
    end else begin
      admission_failures[check] = 1;
    end
    fail({check, ": ", message});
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
  logic        sampled_valid = 1'b0;
  logic        sampled_ready = 1'b0;
  logic        sampled_last = 1'b0;
  logic        sampled_cfg = 1'b0;
  logic [3:0]  sampled_occ = '0;
  logic [2:0]  sampled_trp = '0;
  logic [63:0] sampled_data = '0;
  logic        sampled_reset_pin = 1'b0;
  logic        sampled_rst = 1'b1;
  logic        sampled_released = 1'b0;
  logic        sampled_close_allowed = 1'b0;
  logic [1:0]  sampled_release = '0;
  logic [1:0]  sampled_full = '0;
  int          source_number = 0;      // beats raised by the source so far
  int          source_due = 0;         // cycle in which the latest beat must be on the pins
  int          sampled_source_number = 0;
  int          sampled_source_due = 0;

  always @(negedge clk) begin
    #300;
    sampled_valid = in_valid;
    sampled_ready = in_ready;
    sampled_last = in_last;
    sampled_cfg = in_cfg;
    sampled_occ = in_occ;
    sampled_trp = in_trp;
    sampled_data = in_data;
    sampled_reset_pin = rst_n_async;
    sampled_rst = rst;
    sampled_released = released;
    sampled_close_allowed = close_allowed;
    sampled_release = buffer_release;
    sampled_full = buffer_full;
    sampled_source_number = source_number;
    sampled_source_due = source_due;
  end

  localparam int CLOSE_LIMIT = 24;     // closing beat to buffer_full, as the scheduler allows

  logic close_allowed_before = 1'b0;
  int   close_cycles [$];              // of the closes still to come, -1 where no bound applies
  logic released_before = 1'b0;
  logic [1:0] full_before = '0;
  logic pins_open = 1'b0;              // the last data beat taken left its occasion open
  logic [3:0] pins_tag = '0;
  logic new_tag;
  string kind;
  int   taken_cycle;
  int   close_delay_worst = 0;
  int   resets_done = 1;               // the power-on reset included
  int   taken_after_reset = 0;

  // ADMISSION MODEL
  // The bench follows the skid buffer, the occasion buffers and the close token from what it drives
  // and sees: the beats taken, buffer_release, buffer_full and close_allowed. The head pops when it
  // is a configuration beat, continues the filling occasion or finds the next buffer free. A tag
  // close at the head whose next buffer is busy goes ahead alone and leaves the beat waiting.
  typedef struct packed {
    logic cfg;
    logic last;
    logic new_tag;
  } entry_t;

  entry_t     skid_entries [$];
  logic       filling = 1'b0;
  logic       filling_buffer = 1'b0;
  logic       opening_buffer = 1'b0;
  logic [1:0] buffer_busy = '0;
  logic [1:0] full_delayed = '0;
  logic [1:0] full_known = '0;         // full for two edges, so the scheduler holds it
  logic       close_token = 1'b0;
  logic       beat_checked = 1'b0;

  // Offer history of the beat on the pins
  // A beat refused under reset counts as offered, because the RTL examines it in the cycle between
  // the end of rst and released, and takes it in the first cycle of in_ready.
  int          offered_cycles = 0;     // edges at which the beat on the pins was refused
  logic        offered_token = 1'b0;   // the token was held at its first edge
  logic [63:0] offered_data;
  logic [2:0]  offered_trp;
  logic [3:0]  offered_occ;
  logic        offered_cfg;
  logic        offered_last;
  int          source_seen = 0;        // number of the last beat of the source seen on the pins
  int          taken_last_cycle = -10;
  int          first_offer_cycle = 0;

  // Cases reached
  int at_once_token = 0;
  int closing_at_once = 0;
  int checked_opening = 0;
  int checked_opening_busy = 0;
  int checked_open = 0;
  int half_rate_run = 0;
  int half_rate_longest = 0;
  int config_at_once_busy = 0;
  int last_held = 0;
  int last_wait_longest = 0;
  int new_tag_held = 0;
  int new_tag_wait_longest = 0;
  int double_closes = 0;

  always @(posedge clk) begin
    entry_t head;
    logic   head_valid;
    logic   tag_close;
    logic   opening;
    logic   pop;
    logic   data_pop;
    logic   close_only;
    logic   close_room;
    logic   closing_inside;
    logic   space;
    logic   free;
    logic   pass;
    logic   expected_ready;
    logic   taken;
    logic   in_reset;
    logic   first_cycle;
    logic   closing;
    logic   opened;
    logic   opened_buffer;
    logic   token_before;

    // Terms before the edge
    head_valid = skid_entries.size() != 0;
    head = head_valid ? skid_entries[0] : '0;
    tag_close = head.new_tag & filling;
    opening = !filling | tag_close;
    pop = head_valid & (head.cfg | !opening | !buffer_busy[opening_buffer]);
    data_pop = pop & !head.cfg;
    close_only = head_valid & !head.cfg & tag_close & buffer_busy[opening_buffer];
    opened = data_pop & opening;
    opened_buffer = opening_buffer;
    close_room = (!buffer_busy[0] | (filling & !filling_buffer) | full_known[0])
               & (!buffer_busy[1] | (filling & filling_buffer) | full_known[1]);
    closing_inside = 1'b0;
    foreach (skid_entries[index]) begin
      closing_inside |= skid_entries[index].last | skid_entries[index].new_tag;
    end
    space = skid_entries.size() < 2;
    free = sampled_reset_pin & sampled_released & space;
    pass = close_token | beat_checked;
    expected_ready = free & (sampled_cfg | pass);
    taken = sampled_valid & sampled_ready;
    in_reset = !sampled_reset_pin | sampled_rst | !sampled_released;
    first_cycle = sampled_valid & offered_cycles == 0;
    new_tag = !sampled_cfg && pins_open && sampled_occ != pins_tag;
    closing = !sampled_cfg && (sampled_last || new_tag);
    token_before = close_token;

    // in_ready against the rule
    if (sampled_ready !== expected_ready) begin
      fail_admission("rule", $sformatf("in_ready %b, expected %b: free %b (skid %0d), token %b, checked %b, in_cfg %b",
                     sampled_ready, expected_ready, free, skid_entries.size(), close_token, beat_checked, sampled_cfg));
    end

    // Every beat at once with the token, configuration beats whenever there is room
    if (sampled_valid && close_token && free && !taken) begin
      fail_admission("token", $sformatf("beat of tag %0d (in_cfg %b, in_last %b) refused with the close token and a free skid entry",
                     sampled_occ, sampled_cfg, sampled_last));
    end
    if (sampled_valid && sampled_cfg && free && !taken) begin
      fail_admission("configuration", $sformatf("configuration beat refused with a free skid entry after %0d cycles",
                     offered_cycles));
    end

    // One cycle of check for data beats without the token
    if (first_cycle && !sampled_cfg && !close_token && taken) begin
      fail_admission("first cycle", $sformatf("data beat of tag %0d taken in its first cycle without the token, %s",
                     sampled_occ, pins_open ? $sformatf("tag %0d open", pins_tag) : "no occasion open"));
    end
    if (sampled_valid && offered_cycles != 0 && !sampled_cfg && !closing && free && !taken) begin
      fail_admission("second cycle", $sformatf("data beat of tag %0d that closes nothing refused after %0d cycles with a free skid entry",
                     sampled_occ, offered_cycles));
    end

    // The source offers each beat when its idle cycles are over and keeps it until taken, except under reset
    if (sampled_valid && sampled_source_number != source_seen) begin
      if (cycle != sampled_source_due) begin
        fail_admission("source", $sformatf("beat offered %0d cycles after its idle cycles ended", cycle - sampled_source_due));
      end
      source_seen = sampled_source_number;
    end
    if (offered_cycles != 0 && !in_reset) begin
      if (!sampled_valid) begin
        fail_admission("source", "in_valid fell before the beat was taken");
      end else if ({sampled_data, sampled_trp, sampled_occ, sampled_cfg, sampled_last}
                   != {offered_data, offered_trp, offered_occ, offered_cfg, offered_last}) begin
        fail_admission("source", "beat changed before it was taken");
      end
    end

    // Cases reached
    if (taken && !sampled_cfg) begin
      if (first_cycle && close_token) begin
        if (closing) begin
          closing_at_once++;
        end else begin
          at_once_token++;
        end
      end else if (!closing && offered_cycles == 1 && !offered_token) begin
        if (pins_open) begin
          checked_open++;
          half_rate_run = (first_offer_cycle == taken_last_cycle + 1) ? half_rate_run + 1 : 1;
          if (half_rate_run > half_rate_longest) begin
            half_rate_longest = half_rate_run;
          end
        end else begin
          checked_opening++;
          if (buffer_busy != '0) begin
            checked_opening_busy++;
          end
        end
      end else if (closing && offered_cycles != 0 && !offered_token) begin
        if (new_tag) begin
          new_tag_held++;
          if (offered_cycles > new_tag_wait_longest) begin
            new_tag_wait_longest = offered_cycles;
          end
        end else begin
          last_held++;
          if (offered_cycles > last_wait_longest) begin
            last_wait_longest = offered_cycles;
          end
        end
      end
      if (new_tag && sampled_last) begin
        double_closes++;
      end
    end
    if (taken && sampled_cfg && first_cycle && pins_open && !close_token && sampled_occ != pins_tag) begin
      config_at_once_busy++;
    end

    if (sampled_ready && (!rst_n_async || !released)) begin
      fail("in_ready high in reset");
    end
    if (taken) begin
      beats_taken++;
      last_progress = cycle;
      if (closing) begin
        kind = new_tag ? (sampled_last ? "new-tag beat with in_last" : "new-tag beat") : "in_last beat";
        if (!close_allowed_before) begin
          fail_admission("closing beat", $sformatf("%s taken without a close token, close_allowed was low", kind));
        end
        // A close may overlap the end of the occasion under processing, whose buffer is still full;
        // it must never pass while a closed occasion waits for the lanes, unless the stand-in forced it.
        if (waiting.size() != 0 && close_mode != 2) begin
          fail($sformatf("%s taken while a closed occasion waits to start", kind));
        end
        if (close_cycles.size() != 0) begin
          fail($sformatf("%s taken before the earlier closing beat closed its occasion", kind));
        end
        close_cycles.push_back(close_mode == 2 ? -1 : cycle);
        if (new_tag && sampled_last) begin
          close_cycles.push_back(-1);
        end
      end
    end
    if (released && !released_before && sampled_valid && !sampled_last) begin
      if (sampled_ready) begin
        taken_after_reset++;
      end else begin
        fail("beat refused in the first cycle after reset");
      end
    end
    for (int buffer = 0; buffer < 2; buffer++) begin
      if (buffer_full[buffer] && !full_before[buffer] && close_cycles.size() != 0) begin
        taken_cycle = close_cycles.pop_front();
        if (taken_cycle >= 0 && cycle - taken_cycle > close_delay_worst) begin
          close_delay_worst = cycle - taken_cycle;
        end
        if (taken_cycle >= 0 && cycle - taken_cycle > CLOSE_LIMIT) begin
          fail($sformatf("buffer %0d closed %0d cycles after its closing beat was taken", buffer, cycle - taken_cycle));
        end
      end
    end

    // Model state after the edge
    close_token = sampled_close_allowed & close_room & !closing_inside & !(taken & closing);
    beat_checked = sampled_valid & !taken & !sampled_last & (!pins_open | (sampled_occ == pins_tag));
    for (int buffer = 0; buffer < 2; buffer++) begin
      if (opened && opened_buffer == 1'(buffer)) begin
        buffer_busy[buffer] = 1'b1;
      end else if (sampled_release[buffer]) begin
        buffer_busy[buffer] = 1'b0;
      end
    end
    if (data_pop) begin
      filling = !head.last;
    end else if (close_only) begin
      filling = 1'b0;
    end
    if (opened) begin
      filling_buffer = opened_buffer;
      opening_buffer = !opened_buffer;
    end
    full_known = full_delayed & sampled_full;
    full_delayed = sampled_full;
    if (pop) begin
      void'(skid_entries.pop_front());
    end
    if (taken) begin
      if (skid_entries.size() == 2) begin
        fail_admission("skid", "beat taken with the skid buffer full");
      end
      skid_entries.push_back('{cfg: sampled_cfg, last: sampled_last & !sampled_cfg, new_tag: new_tag});
      taken_last_cycle = cycle;
      if (!sampled_cfg) begin
        pins_open = !sampled_last;
        pins_tag = sampled_occ;
      end
    end

    // Offer history
    if (sampled_valid && !taken) begin
      if (offered_cycles == 0) begin
        offered_token = token_before;
        first_offer_cycle = cycle;
      end
      offered_cycles++;
      offered_data = sampled_data;
      offered_trp = sampled_trp;
      offered_occ = sampled_occ;
      offered_cfg = sampled_cfg;
      offered_last = sampled_last;
    end else begin
      offered_cycles = 0;
    end

    if (sampled_rst) begin
      close_cycles.delete();
      pins_open = 1'b0;
      pins_tag = '0;
      skid_entries.delete();
      filling = 1'b0;
      filling_buffer = 1'b0;
      opening_buffer = 1'b0;
      buffer_busy = '0;
      full_delayed = '0;
      full_known = '0;
      close_token = 1'b0;
      beat_checked = 1'b0;
    end
    close_allowed_before = close_allowed;
    released_before = released;
    full_before = buffer_full;
  end

  // ADMISSION SUMMARY
  function automatic void print_admission();
    $display("admission: %0d data beats taken at once with the close token, %0d of them closing",
             at_once_token + closing_at_once, closing_at_once);
    $display("admission: taken after one cycle of check, %0d opening beats (%0d while a buffer was in use) and %0d %s",
             checked_opening, checked_opening_busy, checked_open, "beats of the open occasion");
    $display("admission: longest back-to-back run of checked beats %0d", half_rate_longest);
    $display("admission: %0d configuration beats of another tag taken at once while an occasion was open without the token",
             config_at_once_busy);
    $display("admission: held for the token, %0d in_last beats (longest %0d cycles) and %0d new-tag beats (longest %0d cycles)",
             last_held, last_wait_longest, new_tag_held, new_tag_wait_longest);
    $display("admission: %0d double closes", double_closes);
    foreach (admission_failures[check]) begin
      $display("admission check %s: %0d failures", check, admission_failures[check]);
    end
  endfunction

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
    source_due = cycle + gap;
    repeat (gap) @(negedge clk);
    in_data = value[63:0];
    in_occ = value[75:72];
    in_trp = value[78:76];
    in_last = value[80];
    in_cfg = value[84];
    in_valid = 1'b1;
    source_number++;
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
          resets_done++;
          while (!reset_seen) begin
            @(posedge clk);
          end
          void'($fscanf(expected_file, "%s", token));
          if (token != "R") begin
            fail($sformatf("reset, but the next expected item is %s", token));
          end
          // The next beat is offered while rst is high, so the first cycle of in_ready takes it. Waiting
          // for the pin to rise instead lets a beat with idle cycles arrive after the release.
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
    $display("closing beat to buffer_full: at most %0d cycles (limit %0d)", close_delay_worst, CLOSE_LIMIT);
    $display("reset: %0d of %0d resets followed by a beat taken in the first cycle of in_ready",
             taken_after_reset, resets_done);
    if (taken_after_reset != resets_done) begin
      fail("a reset was not followed by a beat taken in the first cycle of in_ready");
    end
    print_admission();
    if (at_once_token == 0 || closing_at_once == 0 || checked_opening_busy == 0 || checked_open == 0
        || half_rate_longest < 2 || config_at_once_busy == 0 || last_held == 0 || new_tag_held == 0
        || double_closes == 0) begin
      fail("an admission case was not reached");
    end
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
      print_admission();
      $display("BENCH FAIL: no progress for 20000 cycles at cycle %0d", cycle);
      $finish;
    end
  end

endmodule
