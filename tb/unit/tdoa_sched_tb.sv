`timescale 1ns/1ps
// Unit testbench of the scheduler, the crossbar and the eight banks.
module tdoa_sched_tb;
  import tdoa_pkg::*;

  parameter int LANES = 2;

  localparam int FRAME = NUM_BINS;
  localparam int CLOSE_LEAD = 40;
  localparam int CLOSE_LATENCY = 24;
  localparam int START_BOUND = 41;      // close_allowed cycle to first live lane sample
  localparam int IDLE_CLOCKS = 7;       // lane clocks after busy falls, at most
  localparam int MAX_OCCASIONS = 64;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.4521 clk = ~clk;

  // DEVICE UNDER TEST
  logic [NUM_TRP-1:0][1:0]       bank_write;
  logic [6:0]                    bank_write_addr;
  logic [63:0]                   bank_write_data;
  logic [1:0]                    buffer_full;
  descriptor_t                   buffer_descriptor [2];
  logic [1:0]                    buffer_release;
  logic                          close_allowed;
  logic                          bank_read;
  logic                          bank_read_buffer;
  logic [NUM_TRP-1:0]            bank_read_trp;
  logic [6:0]                    bank_read_addr;
  logic [NUM_TRP-1:0][1:0][63:0] bank_read_data;
  descriptor_t                   descriptor [SLOTS];
  logic [SLOTS-1:0]              descriptor_valid;
  logic [SLOTS-1:0]              slot_release;
  logic                          operand_load;
  logic                          operand_buffer;
  logic [LANES-1:0][2:0]         operand_trp_a;
  logic [LANES-1:0][2:0]         operand_trp_b;
  logic [1:0]                    operand_bin;
  logic [LANES-1:0]              lane_clock_enable;
  logic [LANES-1:0]              lane_first;
  logic [LANES-1:0]              lane_live;
  logic [LANES-1:0]              lane_slot;
  logic [LANES-1:0][4:0]         lane_pair;
  logic [LANES-1:0]              lane_busy;
  logic [LANES-1:0][15:0]        lane_bin_a;
  logic [LANES-1:0][15:0]        lane_bin_b;

  for (genvar trp = 0; trp < NUM_TRP; trp++) begin : g_trp
    tdoa_bank u_bank (
      .clk          (clk),
      .test_enable  (1'b0),
      .write        (bank_write[trp]),
      .write_addr   (bank_write_addr),
      .write_data   (bank_write_data),
      .read         (bank_read & bank_read_trp[trp]),
      .read_buffer  (bank_read_buffer),
      .read_addr    (bank_read_addr),
      .read_data    (bank_read_data[trp])
    );
  end

  tdoa_sched #(
    .LANES (LANES)
  ) dut (
    .clk                (clk),
    .rst                (rst),
    .buffer_full        (buffer_full),
    .buffer_descriptor  (buffer_descriptor),
    .buffer_release     (buffer_release),
    .close_allowed      (close_allowed),
    .bank_read          (bank_read),
    .bank_read_buffer   (bank_read_buffer),
    .bank_read_trp      (bank_read_trp),
    .bank_read_addr     (bank_read_addr),
    .operand_load       (operand_load),
    .operand_buffer     (operand_buffer),
    .operand_trp_a      (operand_trp_a),
    .operand_trp_b      (operand_trp_b),
    .operand_bin        (operand_bin),
    .lane_clock_enable  (lane_clock_enable),
    .lane_first         (lane_first),
    .lane_live          (lane_live),
    .lane_slot          (lane_slot),
    .lane_pair          (lane_pair),
    .lane_busy          (lane_busy),
    .descriptor         (descriptor),
    .descriptor_valid   (descriptor_valid),
    .slot_release       (slot_release)
  );

  tdoa_xbar #(
    .LANES (LANES)
  ) u_xbar (
    .clk            (clk),
    .bank_read_data (bank_read_data),
    .operand_load   (operand_load),
    .operand_buffer (operand_buffer),
    .operand_trp_a  (operand_trp_a),
    .operand_trp_b  (operand_trp_b),
    .operand_bin    (operand_bin),
    .lane_bin_a     (lane_bin_a),
    .lane_bin_b     (lane_bin_b)
  );

  // TEST SETTINGS
  string test_name;
  int    seed;
  int    errors;
  int    cycle;
  int    solver_delay_min;
  int    solver_delay_max;
  logic  rogue;                         // the ingress closes without close_allowed

  function automatic int pick(input int low, input int high);
    return low + int'($urandom % 32'(high - low + 1));
  endfunction

  // STORED DATA
  // A stored bin carries its own occasion, TRP and bin number, so that any wrong select shows.
  function automatic logic [15:0] bin_value(input int id, input int trp, input int bin);
    return {4'(id), 3'(trp), 9'(bin)};
  endfunction

  function automatic logic [63:0] word_value(input int id, input int trp, input int word);
    return {bin_value(id, trp, 4 * word + 3), bin_value(id, trp, 4 * word + 2),
            bin_value(id, trp, 4 * word + 1), bin_value(id, trp, 4 * word)};
  endfunction

  // OCCASIONS
  descriptor_t occasion_descriptor [MAX_OCCASIONS];
  int          occasion_gap [MAX_OCCASIONS];
  int          occasion_latency [MAX_OCCASIONS];
  int          occasion_hold [MAX_OCCASIONS];       // cycles between the last write and the close request
  int          occasion_skip [MAX_OCCASIONS];       // cycles of close_allowed let pass before the close
  int          occasion_solver [MAX_OCCASIONS];     // slot hold after the last sample, or -1 for random
  int          occasion_close [MAX_OCCASIONS];      // close_allowed cycle of its close
  int          occasion_full [MAX_OCCASIONS];       // first cycle of buffer_full
  int          occasion_started [MAX_OCCASIONS];    // first cycle of descriptor_valid
  int          occasion_slot [MAX_OCCASIONS];
  int          occasion_buffer [MAX_OCCASIONS];
  int          occasion_frames [MAX_OCCASIONS];
  int          occasion_first_sample [MAX_OCCASIONS];
  int          occasion_last_frame [MAX_OCCASIONS];
  int          occasion_count;
  int          occasions_done;
  int          first_id;                            // occasions before a reset are dropped

  function automatic int solver_delay(input int id);
    return occasion_solver[id] >= 0 ? occasion_solver[id] : pick(solver_delay_min, solver_delay_max);
  endfunction

  function automatic descriptor_t make_descriptor(input int id, input logic [7:0] present);
    descriptor_t result;
    int runnable;
    result.tag = 4'(id);
    result.ref_trp = 3'($urandom);
    result.present = present;
    result.status = 8'($urandom);
    result.window_start = 9'($urandom);
    result.window_length = 7'(pick(1, 64));
    result.detect_threshold = 13'($urandom);
    result.outlier_threshold = 16'($urandom);
    runnable = 0;
    for (int a = 0; a < NUM_TRP; a++) begin
      for (int b = a + 1; b < NUM_TRP; b++) begin
        runnable += int'(present[a] & present[b]);
      end
    end
    result.runnable_pairs = 5'(runnable);
    return result;
  endfunction

  task automatic add_occasion(input logic [7:0] present, input int gap, input int latency, input int hold = 0);
    int id;
    id = occasion_count;
    occasion_descriptor[id] = make_descriptor(id, present);
    occasion_gap[id] = gap;
    occasion_latency[id] = latency;
    occasion_hold[id] = hold;
    occasion_skip[id] = 0;
    occasion_solver[id] = -1;
    occasion_close[id] = -1;
    occasion_full[id] = -1;
    occasion_started[id] = -1;
    occasion_last_frame[id] = -1;
    occasion_frames[id] = -1;
    occasion_first_sample[id] = -1;
    occasion_count++;
  endtask

  // EXPECTED FRAMES
  typedef struct packed {
    logic [7:0]            id;
    logic                  slot;
    logic [4:0]            index;
    logic [LANES-1:0]      live;
    logic [LANES-1:0][4:0] pair;
  } frame_t;

  frame_t expected_frames [$];

  function automatic int schedule_frames(input int id, input int slot);
    int runnable [$];
    int frames;
    frame_t frame;
    logic [4:0] pair;
    for (int position = 0; position < NUM_PAIRS; position++) begin
      pair = schedule_pair(5'(position));
      if (occasion_descriptor[id].present[pair_first(pair)] && occasion_descriptor[id].present[pair_second(pair)]) begin
        runnable.push_back(int'(pair));
      end
    end
    frames = (runnable.size() + LANES - 1) / LANES;
    for (int index = 0; index < frames; index++) begin
      frame = '0;
      frame.id = 8'(id);
      frame.slot = 1'(slot);
      frame.index = 5'(index);
      for (int lane = 0; lane < LANES; lane++) begin
        if (index * LANES + lane < runnable.size()) begin
          frame.live[lane] = 1'b1;
          frame.pair[lane] = 5'(runnable[index * LANES + lane]);
        end
      end
      expected_frames.push_back(frame);
    end
    return frames;
  endfunction

  // INGRESS MODEL
  // Buffers are filled alternately, one word a cycle, from word 127 down, so that an early
  // release corrupts the last word read. A close waits for close_allowed and then takes the
  // occasion's own close latency.
  typedef enum logic [2:0] {
    INGRESS_IDLE,
    INGRESS_GAP,
    INGRESS_FILL,
    INGRESS_CLOSE_WAIT,
    INGRESS_CLOSE
  } ingress_state_t;

  ingress_state_t ingress_state;
  int             send_index;
  int             fill_buffer;
  int             fill_trp [$];
  int             fill_word;
  int             ingress_count;
  logic [1:0]     buffer_in_use;
  int             buffer_owner [2];
  int             closed [$];           // closed occasions not yet started

  // buffer_full rises in the next cycle.
  task automatic close_buffer();
    buffer_full[fill_buffer] <= 1'b1;
    buffer_descriptor[fill_buffer] <= occasion_descriptor[send_index];
    occasion_full[send_index] = cycle + 1;
    closed.push_back(send_index);
    fill_buffer <= 1 - fill_buffer;
    send_index <= send_index + 1;
    ingress_state <= INGRESS_IDLE;
  endtask

  always @(posedge clk) begin
    bank_write <= '0;
    if (rst) begin
      ingress_state <= INGRESS_IDLE;
      fill_buffer <= 0;
      buffer_full <= '0;
      buffer_in_use <= '0;
      closed.delete();
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (buffer_release[buffer]) begin
          if (!buffer_full[buffer]) begin
            $error("release of buffer %0d, which is not full", buffer);
            errors++;
          end
          buffer_full[buffer] <= 1'b0;
          buffer_in_use[buffer] <= 1'b0;
        end
      end

      case (ingress_state)
        INGRESS_IDLE: begin
          if (send_index < occasion_count) begin
            ingress_count <= occasion_gap[send_index];
            ingress_state <= INGRESS_GAP;
          end
        end

        INGRESS_GAP: begin
          if (ingress_count > 0) begin
            ingress_count <= ingress_count - 1;
          end else if (!buffer_in_use[fill_buffer]) begin
            buffer_in_use[fill_buffer] <= 1'b1;
            buffer_owner[fill_buffer] <= send_index;
            occasion_buffer[send_index] = fill_buffer;
            fill_trp.delete();
            for (int trp = 0; trp < NUM_TRP; trp++) begin
              if (occasion_descriptor[send_index].present[trp]) begin
                fill_trp.push_back(trp);
              end
            end
            fill_trp.shuffle();
            fill_word <= 127;
            ingress_state <= INGRESS_FILL;
          end
        end

        INGRESS_FILL: begin
          if (fill_trp.size() == 0) begin
            ingress_count <= occasion_hold[send_index];
            ingress_state <= INGRESS_CLOSE_WAIT;
          end else begin
            bank_write[fill_trp[0]][fill_buffer] <= 1'b1;
            bank_write_addr <= 7'(fill_word);
            bank_write_data <= word_value(send_index, fill_trp[0], fill_word);
            if (fill_word == 0) begin
              void'(fill_trp.pop_front());
              fill_word <= 127;
            end else begin
              fill_word <= fill_word - 1;
            end
          end
        end

        INGRESS_CLOSE_WAIT: begin
          if (ingress_count > 0) begin
            ingress_count <= ingress_count - 1;
          end else if (close_allowed && occasion_skip[send_index] > 0) begin
            occasion_skip[send_index]--;
          end else if (close_allowed || rogue) begin
            occasion_close[send_index] = cycle;
            ingress_count <= occasion_latency[send_index] - 1;
            ingress_state <= INGRESS_CLOSE;
            if (occasion_latency[send_index] == 1) begin
              close_buffer();
            end
          end
        end

        INGRESS_CLOSE: begin
          if (ingress_count > 1) begin
            ingress_count <= ingress_count - 1;
          end else begin
            close_buffer();
          end
        end

        default: ingress_state <= INGRESS_IDLE;
      endcase
    end
  end

  // START, DESCRIPTOR AND SLOT
  logic [SLOTS-1:0] valid_before;
  int               slot_timer [SLOTS];
  int               expected_slot;
  int               processing [$];     // started occasions with frames still to come

  always @(posedge clk) begin
    slot_release <= '0;
    if (rst) begin
      valid_before <= '0;
      expected_slot = 0;
      processing.delete();
      expected_frames.delete();
      for (int slot = 0; slot < SLOTS; slot++) begin
        slot_timer[slot] = -1;
      end
    end else begin
      valid_before <= descriptor_valid;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (descriptor_valid[slot] && !valid_before[slot]) begin
          int id;
          if (closed.size() == 0) begin
            $error("slot %0d filled with no closed occasion", slot);
            errors++;
          end else begin
            id = closed.pop_front();
            if (slot != expected_slot) begin
              $error("occasion %0d went to slot %0d, expected %0d", id, slot, expected_slot);
              errors++;
            end
            if (descriptor[slot] !== occasion_descriptor[id]) begin
              $error("occasion %0d: descriptor %h in slot %0d, expected %h", id, descriptor[slot], slot, occasion_descriptor[id]);
              errors++;
            end
            expected_slot = 1 - expected_slot;
            occasion_started[id] = cycle;
            occasion_slot[id] = slot;
            occasion_frames[id] = schedule_frames(id, slot);
            if (occasion_frames[id] == 0) begin
              slot_timer[slot] = solver_delay(id);
              occasions_done++;
            end else begin
              processing.push_back(id);
            end
          end
        end
      end

      // Buffer release, after the descriptors of this cycle are taken.
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (buffer_release[buffer]) begin
          int id;
          id = buffer_owner[buffer];
          if (occasion_frames[id] == 0) begin
            if (occasion_started[id] != cycle) begin
              $error("occasion %0d without pairs: release not in the cycle its descriptor appeared", id);
              errors++;
            end
          end else if (occasion_last_frame[id] < 0 || cycle != occasion_last_frame[id] + FRAME - 4) begin
            $error("occasion %0d: buffer released in cycle %0d, last frame began in %0d", id, cycle, occasion_last_frame[id]);
            errors++;
          end
        end
      end

      // The solver releases a slot some time after the last sample of its occasion.
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (slot_timer[slot] == 0) begin
          slot_release[slot] <= 1'b1;
        end
        if (slot_timer[slot] >= 0) begin
          slot_timer[slot] = slot_timer[slot] - 1;
        end
      end
    end
  end

  // LANE MODEL
  // Busy rises with the first live sample and falls a drain time after the last one. It is
  // a register on the gated clock, as in the lane.
  int lane_drain [LANES];
  int drain_left [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    always @(posedge clk) begin
      if (rst) begin
        lane_busy[lane] <= 1'b0;
        drain_left[lane] = 0;
      end else if (lane_clock_enable[lane]) begin
        if (lane_live[lane]) begin
          drain_left[lane] = lane_drain[lane];
        end else if (drain_left[lane] > 0) begin
          drain_left[lane] = drain_left[lane] - 1;
        end
        lane_busy[lane] <= (drain_left[lane] > 0);
      end
    end
  end

  // FRAME MONITOR
  logic                  frame_open;
  int                    frame_samples;
  logic [LANES-1:0]      frame_live;
  logic                  frame_slot;
  logic [LANES-1:0][4:0] frame_pair;
  frame_t                frame_expected;
  int                    previous_start;
  int                    idle_clocks;
  logic [1:0]            busy_history;
  logic [2:0]            read_history;
  logic [2:0][NUM_TRP-1:0] read_trp_history;
  logic [2:0][6:0]       read_addr_history;
  logic [2:0]            read_buffer_history;
  int                    drain_frames;
  int                    live_frames;

  function automatic logic [15:0] expected_bin(input int id, input int trp, input int bin);
    return bin_value(id, trp, bin);
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      frame_open <= 1'b0;
      idle_clocks <= 0;
      busy_history <= '0;
      read_history <= '0;
    end else begin
      busy_history <= {busy_history[0], |lane_busy};
      read_history <= {read_history[1:0], bank_read};
      read_trp_history <= {read_trp_history[1:0], bank_read_trp};
      read_addr_history <= {read_addr_history[1:0], bank_read_addr};
      read_buffer_history <= {read_buffer_history[1:0], bank_read_buffer};

      // Lanes run in lockstep.
      for (int lane = 1; lane < LANES; lane++) begin
        if (lane_clock_enable[lane] !== lane_clock_enable[0] || lane_first[lane] !== lane_first[0] || lane_slot[lane] !== lane_slot[0]) begin
          $error("lane %0d out of step with lane 0", lane);
          errors++;
        end
      end

      // A busy lane keeps its clock.
      if (busy_history[1] && !lane_clock_enable[0]) begin
        $error("lane clock stopped while a lane is busy");
        errors++;
      end

      if (lane_clock_enable[0]) begin
        if (!(|lane_busy) && !(|lane_live)) begin
          idle_clocks <= idle_clocks + 1;
          if (idle_clocks >= IDLE_CLOCKS) begin
            $error("lane clock still running %0d cycles after the lanes went idle", idle_clocks + 1);
            errors++;
          end
        end else begin
          idle_clocks <= 0;
        end

        if (lane_first[0]) begin
          if (frame_open && frame_samples != FRAME) begin
            $error("frame cut after %0d samples (live %b)", frame_samples, frame_live);
            errors++;
          end
          frame_live = lane_live;
          frame_slot = lane_slot[0];
          frame_pair = lane_pair;
          frame_samples = 0;
          frame_open = 1'b1;
          if (lane_live[0]) begin
            live_frames++;
            if (expected_frames.size() == 0) begin
              $error("live frame with none expected");
              errors++;
              frame_expected = '0;
            end else begin
              frame_expected = expected_frames.pop_front();
              if (frame_expected.live !== lane_live || frame_expected.slot !== lane_slot[0]) begin
                $error("occasion %0d frame %0d: live %b slot %0d, expected live %b slot %0d", frame_expected.id, frame_expected.index,
                       lane_live, lane_slot[0], frame_expected.live, frame_expected.slot);
                errors++;
              end
              for (int lane = 0; lane < LANES; lane++) begin
                if (frame_expected.live[lane] && frame_expected.pair[lane] !== lane_pair[lane]) begin
                  $error("occasion %0d frame %0d lane %0d: pair %0d, expected %0d", frame_expected.id, frame_expected.index, lane,
                         lane_pair[lane], frame_expected.pair[lane]);
                  errors++;
                end
              end
              if (frame_expected.index == 0) begin
                occasion_first_sample[frame_expected.id] = cycle;
                if (!rogue && cycle > occasion_close[frame_expected.id] + START_BOUND) begin
                  $error("occasion %0d: first sample %0d cycles after close_allowed", frame_expected.id,
                         cycle - occasion_close[frame_expected.id]);
                  errors++;
                end
              end else if (cycle != previous_start + FRAME) begin
                $error("occasion %0d frame %0d: gap of %0d cycles after the previous frame", frame_expected.id, frame_expected.index,
                       cycle - previous_start - FRAME);
                errors++;
              end
              if (frame_expected.index == occasion_frames[frame_expected.id] - 1) begin
                occasion_last_frame[frame_expected.id] = cycle;
              end
              previous_start = cycle;
            end
          end else begin
            drain_frames++;
            if (|lane_live) begin
              $error("lane 0 idle while another lane is live");
              errors++;
            end
            if (processing.size() > 0 && occasion_first_sample[processing[0]] >= 0) begin
              $error("drain frame inside occasion %0d", processing[0]);
              errors++;
            end
          end
        end else if (!frame_open) begin
          $error("lane sample outside a frame");
          errors++;
        end else begin
          if (lane_live !== frame_live || lane_slot[0] !== frame_slot || lane_pair !== frame_pair) begin
            $error("live, slot or pair changed inside a frame");
            errors++;
          end
          if (frame_samples >= FRAME) begin
            $error("frame longer than %0d samples", FRAME);
            errors++;
          end
        end

        // Samples of live lanes, and the read that brought their word.
        if (operand_bin !== 2'(frame_samples)) begin
          $error("bin select %0d at sample %0d", operand_bin, frame_samples);
          errors++;
        end
        if (frame_live[0]) begin
          logic [NUM_TRP-1:0] read_mask;
          read_mask = '0;
          for (int lane = 0; lane < LANES; lane++) begin
            if (frame_live[lane]) begin
              int first;
              int second;
              first = int'(pair_first(frame_pair[lane]));
              second = int'(pair_second(frame_pair[lane]));
              read_mask[first] = 1'b1;
              read_mask[second] = 1'b1;
              if (lane_bin_a[lane] !== expected_bin(frame_expected.id, first, frame_samples)
                  || lane_bin_b[lane] !== expected_bin(frame_expected.id, second, frame_samples)) begin
                $error("occasion %0d pair %0d lane %0d sample %0d: bins %h %h, expected %h %h", frame_expected.id, frame_pair[lane], lane,
                       frame_samples, lane_bin_a[lane], lane_bin_b[lane], expected_bin(frame_expected.id, first, frame_samples),
                       expected_bin(frame_expected.id, second, frame_samples));
                errors++;
              end
            end
          end
          for (int lane = 1; lane < LANES; lane++) begin
            if (!frame_live[lane] && (lane_bin_a[lane] !== lane_bin_a[0] || lane_bin_b[lane] !== lane_bin_b[0])) begin
              $error("idle lane %0d does not show the operands of lane 0", lane);
              errors++;
            end
          end
          if (frame_samples % 4 == 0) begin
            if (!read_history[2] || read_trp_history[2] !== read_mask || read_addr_history[2] !== 7'(frame_samples / 4)
                || read_buffer_history[2] !== 1'(occasion_buffer[frame_expected.id])) begin
              $error("sample %0d: read %b of TRPs %b word %0d buffer %0d three cycles before, expected TRPs %b", frame_samples,
                     read_history[2], read_trp_history[2], read_addr_history[2], read_buffer_history[2], read_mask);
              errors++;
            end
          end else if (read_history[2]) begin
            $error("bank read between words");
            errors++;
          end
          if (frame_samples == FRAME - 1 && frame_expected.index == occasion_frames[frame_expected.id] - 1) begin
            int id;
            id = int'(frame_expected.id);
            if (processing.size() == 0 || processing[0] != id) begin
              $error("occasion %0d finished out of order", id);
              errors++;
            end else begin
              void'(processing.pop_front());
            end
            slot_timer[occasion_slot[id]] = solver_delay(id);
            occasions_done++;
          end
        end else if (read_history[2]) begin
          $error("bank read for a frame without live lanes");
          errors++;
        end
        frame_samples = frame_samples + 1;
      end else begin
        idle_clocks <= 0;
        if (|{lane_first, lane_live}) begin
          $error("lane_first or lane_live set while the lane clock is stopped");
          errors++;
        end
        if (frame_open && frame_samples != FRAME) begin
          if (frame_live[0] || busy_history[1]) begin
            $error("lane clock stopped inside a frame (live %b, %0d samples)", frame_live, frame_samples);
            errors++;
          end
        end
        frame_open <= 1'b0;
      end
    end
  end

  // CLOSE ALLOWED
  // close_allowed must be low after a cycle in which a full buffer waited, and high when the
  // lanes are stopped and a slot is free. Within an occasion it may be high only in the last
  // 40 cycles of the last frame.
  int stopped_cycles;

  function automatic logic waiting_in(input int when);
    for (int id = first_id; id < occasion_count; id++) begin
      if (occasion_full[id] >= 0 && occasion_full[id] <= when && (occasion_started[id] < 0 || occasion_started[id] > when)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      stopped_cycles <= 0;
    end else begin
      stopped_cycles <= (lane_clock_enable[0] || waiting_in(cycle)) ? 0 : stopped_cycles + 1;
      if (close_allowed && waiting_in(cycle - 1)) begin
        $error("close_allowed while a full buffer waits");
        errors++;
      end
      if (close_allowed && processing.size() > 0 && occasion_first_sample[processing[0]] >= 0) begin
        int id;
        id = processing[0];
        if (occasion_last_frame[id] < occasion_first_sample[id] || cycle < occasion_last_frame[id] + FRAME - 1 - CLOSE_LEAD) begin
          $error("close_allowed while occasion %0d still has more than %0d cycles to run", id, CLOSE_LEAD);
          errors++;
        end
      end
      if (!close_allowed && stopped_cycles > 8 && !(|descriptor_valid) && !(|valid_before)) begin
        $error("close_allowed low while the lanes are stopped (valid %b, full %b, next buffer %0d, next slot %0d, running %0d)", descriptor_valid, buffer_full, dut.next_buffer, dut.next_slot, dut.running);
        errors++;
      end
    end
  end

  // FOUR-STATE CHECK
  logic reset_seen;

  always @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      if ($isunknown({bank_read, bank_read_buffer, bank_read_trp, bank_read_addr, operand_load, operand_buffer, operand_trp_a,
                      operand_trp_b, operand_bin, lane_clock_enable, lane_first, lane_live, lane_slot, lane_pair, buffer_release,
                      close_allowed, descriptor_valid})) begin
        $error("control output unknown after reset");
        errors++;
      end
    end
  end

  // CYCLE COUNT
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // TESTS
  task automatic full_occasions(input int count, input int latency);
    for (int index = 0; index < count; index++) begin
      add_occasion(8'hFF, 0, latency);
    end
  endtask

  task automatic random_occasions(input int count);
    logic [7:0] present;
    int gaps [8] = '{0, 0, 200, 3000, 6500, 7200, 7700, 9000};
    for (int index = 0; index < count; index++) begin
      case (pick(0, 7))
        0: present = 8'h00;
        1: present = 8'(1 << pick(0, 7));
        2: present = 8'(1 << pick(0, 7)) | 8'(1 << pick(0, 7));
        3: present = 8'hFF;
        4: present = 8'hFF & ~8'(1 << pick(0, 7));
        default: present = 8'($urandom);
      endcase
      add_occasion(present, gaps[pick(0, 7)], pick(1, CLOSE_LATENCY), pick(0, 1) ? pick(0, 8000) : 0);
      if (pick(0, 1) == 1) begin
        occasion_skip[occasion_count - 1] = pick(0, 40);
      end
    end
  endtask

  task automatic reset_pulse(input int length);
    rst <= 1'b1;
    repeat (length) @(posedge clk);
    rst <= 1'b0;
  endtask

  task automatic wait_done(input int limit);
    int start;
    start = cycle;
    while ((occasions_done < occasion_count || lane_clock_enable[0] || (|lane_busy)) && cycle - start < limit) begin
      @(posedge clk);
    end
    if (cycle - start >= limit) begin
      $error("timeout: %0d of %0d occasions done", occasions_done, occasion_count);
      errors++;
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "single";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    errors = 0;
    cycle = 0;
    occasion_count = 0;
    occasions_done = 0;
    first_id = 0;
    send_index = 0;
    drain_frames = 0;
    live_frames = 0;
    rogue = 1'b0;
    solver_delay_min = 200;
    solver_delay_max = 1500;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_drain[lane] = pick(560, 1300);
    end

    rst <= 1'b1;
    repeat (32) @(posedge clk);
    rst <= 1'b0;

    case (test_name)
      "single": begin
        full_occasions(1, CLOSE_LATENCY);
        wait_done(20000);
        if (live_frames != 28 / LANES || drain_frames < (lane_drain[0] + FRAME - 1) / FRAME) begin
          $error("%0d live and %0d drain frames", live_frames, drain_frames);
          errors++;
        end
      end

      "sustained": begin
        full_occasions(5, CLOSE_LATENCY);
        wait_done(150000);
        for (int id = 1; id < occasion_count; id++) begin
          $display("occasion %0d: %0d cycles after the previous one", id, occasion_first_sample[id] - occasion_first_sample[id - 1]);
          if (occasion_first_sample[id] - occasion_first_sample[id - 1] != FRAME * 28 / LANES) begin
            $error("occasions %0d cycles apart, expected %0d", occasion_first_sample[id] - occasion_first_sample[id - 1], FRAME * 28 / LANES);
            errors++;
          end
        end
        $display("FIGURE occasion_cycles %0d", occasion_first_sample[occasion_count - 1] - occasion_first_sample[occasion_count - 2]);
      end

      "window": begin
        // Closes taken late in the close window, and just after it.
        automatic int skips [7] = '{0, 6, 9, 10, 11, 30, 40};
        for (int index = 0; index < 7; index++) begin
          add_occasion(8'hFF, 0, CLOSE_LATENCY);
          occasion_skip[occasion_count - 1] = skips[index];
        end
        wait_done(150000);
      end

      "random": begin
        random_occasions(14);
        wait_done(250000);
      end

      "stall": begin
        solver_delay_min = 9000;
        solver_delay_max = 16000;
        add_occasion(8'hFF, 0, CLOSE_LATENCY);
        add_occasion(8'h00, 0, 3);
        add_occasion(8'h0F, 0, 10);
        add_occasion(8'h03, 0, 1);
        add_occasion(8'h00, 0, 5);
        wait_done(150000);
      end

      "rogue": begin
        rogue = 1'b1;
        solver_delay_min = 3000;
        solver_delay_max = 12000;
        add_occasion(8'hFF, 0, 1);
        add_occasion(8'h81, 0, 1);
        add_occasion(8'h42, 0, 1);
        add_occasion(8'h00, 0, 1);
        add_occasion(8'hFF, 0, 1);

        // Two full buffers wait for slots, and the first of them has no pairs.
        add_occasion(8'hFF, 0, 1);
        occasion_solver[occasion_count - 1] = 12000;
        add_occasion(8'h03, 0, 1);
        occasion_solver[occasion_count - 1] = 3000;
        add_occasion(8'h00, 0, 1);
        add_occasion(8'hFF, 0, 1);
        random_occasions(4);
        wait_done(250000);
      end

      "reset": begin
        random_occasions(3);
        full_occasions(1, CLOSE_LATENCY);
        while (!(occasions_done >= 1 && processing.size() > 0 && occasion_first_sample[processing[0]] >= 0)) begin
          @(posedge clk);
        end
        repeat (pick(100, 3000)) @(posedge clk);
        $display("reset in cycle %0d", cycle);
        reset_pulse(32);
        send_index = occasion_count;
        occasions_done = occasion_count;
        first_id = occasion_count;
        for (int lane = 0; lane < LANES; lane++) begin
          lane_drain[lane] = pick(560, 1300);
        end
        full_occasions(1, CLOSE_LATENCY);
        random_occasions(3);
        wait_done(100000);
      end

      default: begin
        $error("unknown test %s", test_name);
        errors++;
      end
    endcase

    if (expected_frames.size() != 0) begin
      $error("%0d expected frames never arrived", expected_frames.size());
      errors++;
    end
    $display("%0d occasions, %0d live frames, %0d drain frames, %0d cycles", occasion_count, live_frames, drain_frames, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #2ms;
    $error("watchdog");
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
