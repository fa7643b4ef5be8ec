// Occasion scheduler: pair walk, bank reads, crossbar selects and lane frames.
module tdoa_sched
  import tdoa_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst,

  // BANK BUFFERS
  input  logic [1:0]            buffer_full,
  input  descriptor_t           buffer_descriptor [2],
  output logic [1:0]            buffer_release,
  output logic                  close_allowed,

  // BANK READS
  output logic                  bank_read,
  output logic                  bank_read_buffer,
  output logic [NUM_TRP-1:0]    bank_read_trp,
  output logic [6:0]            bank_read_addr,

  // CROSSBAR
  output logic                  operand_load,
  output logic                  operand_buffer,
  output logic [LANES-1:0][2:0] operand_trp_a,
  output logic [LANES-1:0][2:0] operand_trp_b,
  output logic [1:0]            operand_bin,

  // LANES
  output logic [LANES-1:0]      lane_clock_enable,
  output logic [LANES-1:0]      lane_first,
  output logic [LANES-1:0]      lane_live,
  output logic [LANES-1:0]      lane_slot,
  output logic [LANES-1:0][4:0] lane_pair,
  input  logic [LANES-1:0]      lane_busy,

  // SOLVER SLOTS
  output descriptor_t           descriptor [SLOTS],
  output logic [SLOTS-1:0]      descriptor_valid,
  input  logic [SLOTS-1:0]      slot_release
);

  localparam int FRAME_LAST = NUM_BINS - 1;
  localparam int READ_DEPTH = 4;        // sample counter to lane input, in cycles
  localparam int CLOSE_LEAD = 40;       // last lane sample after close_allowed, at most
  localparam int CLOSE_LATENCY = 24;    // close_allowed to buffer_full in the ingress, at most

  // While the lanes run, a close is allowed only in a window before a frame end at which the
  // occasion can start. A close taken later would fill its buffer too late for that frame end, and
  // the start would slip by a whole drain frame. The buffer must be full three cycles before the
  // frame end, and both bounds are one sample early because the output is a register.
  localparam int WINDOW_FIRST = FRAME_LAST + READ_DEPTH - CLOSE_LEAD - 1;
  localparam int WINDOW_LAST = FRAME_LAST - CLOSE_LATENCY - 4;

  // SCHEDULE TABLE
  logic [NUM_PAIRS-1:0][4:0] table_pair;
  logic [NUM_PAIRS-1:0][2:0] table_first;
  logic [NUM_PAIRS-1:0][2:0] table_second;

  for (genvar entry = 0; entry < NUM_PAIRS; entry++) begin : g_schedule
    localparam logic [4:0] PAIR = schedule_pair(5'(entry));
    localparam logic [2:0] FIRST = pair_first(PAIR);
    localparam logic [2:0] SECOND = pair_second(PAIR);
    assign table_pair[entry] = PAIR;
    assign table_first[entry] = FIRST;
    assign table_second[entry] = SECOND;
  end

  // STATE
  logic                  next_buffer;
  logic                  next_slot;
  logic                  full_seen;
  logic                  mask_seen;
  logic                  candidate_seen;
  logic [NUM_PAIRS-1:0]  remaining;

  logic                  running;
  logic [8:0]            sample;
  logic [LANES-1:0]      frame_live;
  logic [LANES-1:0][4:0] frame_pair;
  logic [LANES-1:0][2:0] frame_trp_a;
  logic [LANES-1:0][2:0] frame_trp_b;
  logic                  frame_slot;
  logic                  frame_buffer;
  logic                  frame_last;

  // CANDIDATE OCCASION
  descriptor_t          candidate;
  logic [NUM_PAIRS-1:0] candidate_mask;

  assign candidate = buffer_descriptor[next_buffer];

  always_comb begin
    for (int entry = 0; entry < NUM_PAIRS; entry++) begin
      candidate_mask[entry] = candidate.present[table_first[entry]] & candidate.present[table_second[entry]];
    end
  end

  // PAIR PICK
  // Lane 0's pair is picked in one cycle and lane 1's in the next, from the pairs that remain.
  // Once the walk is done, remaining follows the candidate, so a start waits until the buffer
  // has been full for three cycles.
  logic                  walk_done;
  logic [NUM_PAIRS-1:0]  first_onehot;
  logic [4:0]            first_next_pair;
  logic [2:0]            first_next_trp_a;
  logic [2:0]            first_next_trp_b;
  logic                  first_live;
  logic [4:0]            first_pair;
  logic [2:0]            first_trp_a;
  logic [2:0]            first_trp_b;
  logic [NUM_PAIRS-1:0]  first_left;

  logic [LANES-1:0]      pick_live;
  logic [LANES-1:0][4:0] pick_pair;
  logic [LANES-1:0][2:0] pick_trp_a;
  logic [LANES-1:0][2:0] pick_trp_b;
  logic [NUM_PAIRS-1:0]  pick_rest;

  function automatic logic [NUM_PAIRS-1:0] lowest(input logic [NUM_PAIRS-1:0] mask);
    logic [NUM_PAIRS-1:0] result;
    for (int entry = 0; entry < NUM_PAIRS; entry++) begin
      result[entry] = mask[entry] & ~|(mask & NUM_PAIRS'((64'd1 << entry) - 64'd1));
    end
    return result;
  endfunction

  assign first_onehot = lowest(remaining);

  always_comb begin
    first_next_pair = '0;
    first_next_trp_a = '0;
    first_next_trp_b = '0;
    for (int entry = 0; entry < NUM_PAIRS; entry++) begin
      first_next_pair |= {5{first_onehot[entry]}} & table_pair[entry];
      first_next_trp_a |= {3{first_onehot[entry]}} & table_first[entry];
      first_next_trp_b |= {3{first_onehot[entry]}} & table_second[entry];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      first_live <= 1'b0;
      first_pair <= '0;
      first_trp_a <= '0;
      first_trp_b <= '0;
      first_left <= '0;
    end else begin
      first_live <= |first_onehot;
      first_pair <= first_next_pair;
      first_trp_a <= first_next_trp_a;
      first_trp_b <= first_next_trp_b;
      first_left <= remaining & ~first_onehot;
    end
  end

  if (LANES == 1) begin : g_one_lane
    assign pick_live = first_live;
    assign pick_pair = first_pair;
    assign pick_trp_a = first_trp_a;
    assign pick_trp_b = first_trp_b;
    assign pick_rest = first_left;
  end else begin : g_two_lanes
    logic [NUM_PAIRS-1:0] second_onehot;
    logic [4:0]           second_next_pair;
    logic [2:0]           second_next_trp_a;
    logic [2:0]           second_next_trp_b;

    assign second_onehot = lowest(first_left);

    always_comb begin
      second_next_pair = '0;
      second_next_trp_a = '0;
      second_next_trp_b = '0;
      for (int entry = 0; entry < NUM_PAIRS; entry++) begin
        second_next_pair |= {5{second_onehot[entry]}} & table_pair[entry];
        second_next_trp_a |= {3{second_onehot[entry]}} & table_first[entry];
        second_next_trp_b |= {3{second_onehot[entry]}} & table_second[entry];
      end

      // An idle lane reads the operands of lane 0, so that its inputs stay defined.
      if (!(|second_onehot)) begin
        second_next_trp_a = first_trp_a;
        second_next_trp_b = first_trp_b;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        pick_live <= '0;
        pick_pair <= '0;
        pick_trp_a <= '0;
        pick_trp_b <= '0;
        pick_rest <= '0;
      end else begin
        pick_live <= {|second_onehot, first_live};
        pick_pair <= {second_next_pair, first_pair};
        pick_trp_a <= {second_next_trp_a, first_trp_a};
        pick_trp_b <= {second_next_trp_b, first_trp_b};
        pick_rest <= first_left & ~second_onehot;
      end
    end
  end

  // FRAME DECISION
  logic                  frame_end;
  logic                  in_window;
  logic                  busy;
  logic                  lanes_idle;
  logic                  may_start;
  logic                  start;
  logic                  continuing;
  logic                  new_frame;
  logic [LANES-1:0]      live_s1;
  logic [LANES-1:0]      live_s2;
  logic [LANES-1:0]      live_s3;

  assign in_window = (sample >= 9'(WINDOW_FIRST)) & (sample <= 9'(WINDOW_LAST));
  // A lane is busy from its first live sample on, which covers the live samples still in the read pipeline.
  assign lanes_idle = !(|frame_live) & !busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else begin
      busy <= |lane_busy;
    end
  end

  assign may_start = walk_done & (!running | frame_end);
  assign start = may_start & candidate_seen & !descriptor_valid[next_slot];
  assign continuing = frame_end & !walk_done;
  assign new_frame = continuing | (start & |pick_live);

  // PAIR WALK
  always_ff @(posedge clk) begin
    if (rst) begin
      remaining <= '0;
      walk_done <= 1'b1;
    end else if (new_frame) begin
      remaining <= pick_rest;
      walk_done <= (pick_rest == '0);
    end else if (walk_done) begin
      remaining <= candidate_mask;
    end
  end

  // FRAMES
  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      sample <= '0;
      frame_end <= 1'b0;
      frame_live <= '0;
      frame_pair <= '0;
      frame_trp_a <= '0;
      frame_trp_b <= '0;
      frame_slot <= 1'b0;
      frame_buffer <= 1'b0;
      frame_last <= 1'b0;
    end else begin
      frame_end <= running & !new_frame & !lanes_idle & (sample == 9'(FRAME_LAST - 1));
      if (new_frame) begin
        running <= 1'b1;
        sample <= '0;
        frame_live <= pick_live;
        frame_pair <= pick_pair;
        frame_trp_a <= pick_trp_a;
        frame_trp_b <= pick_trp_b;
        frame_last <= (pick_rest == '0);
        if (!continuing) begin
          frame_slot <= next_slot;
          frame_buffer <= next_buffer;
        end
      end else if (running && lanes_idle) begin
        // A drain frame stops as soon as no lane is busy and no live sample is on its way.
        running <= 1'b0;
      end else if (running) begin
        sample <= sample + 9'd1;
        if (frame_end) begin
          frame_live <= '0;
          frame_last <= 1'b0;
        end
      end
    end
  end

  // OCCASION START AND RELEASE
  always_ff @(posedge clk) begin
    if (rst) begin
      next_buffer <= 1'b0;
      next_slot <= 1'b0;
      full_seen <= 1'b0;
      mask_seen <= 1'b0;
      candidate_seen <= 1'b0;
      buffer_release <= '0;
      descriptor_valid <= '0;
      close_allowed <= 1'b0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        descriptor[slot] <= '0;
      end
    end else begin
      full_seen <= buffer_full[next_buffer] & !start;
      mask_seen <= full_seen & !start;
      candidate_seen <= mask_seen & !start;

      buffer_release <= '0;
      if (frame_end && frame_last) begin
        buffer_release[frame_buffer] <= 1'b1;
      end
      if (start && !(|pick_live)) begin
        buffer_release[next_buffer] <= 1'b1;
      end

      descriptor_valid <= descriptor_valid & ~slot_release;
      if (start) begin
        next_buffer <= ~next_buffer;
        next_slot <= ~next_slot;
        descriptor[next_slot] <= candidate;
        descriptor_valid[next_slot] <= 1'b1;
      end

      close_allowed <= !buffer_full[next_buffer] & !descriptor_valid[next_slot] & (!running | (walk_done & in_window));
    end
  end

  // READ PIPELINE
  // Stage 1 drives the banks, stage 2 is the bank register, stage 3 the macro read and stage 4 the operand register.
  // The frame counter runs on while a lane is busy, so the lane clock enable follows stage 3 alone.
  logic [NUM_TRP-1:0]    read_trp;
  logic                  run_s1;
  logic                  first_s1;
  logic [1:0]            bin_s1;
  logic [LANES-1:0][4:0] pair_s1;
  logic [LANES-1:0][2:0] trp_a_s1;
  logic [LANES-1:0][2:0] trp_b_s1;
  logic                  slot_s1;
  logic                  run_s2;
  logic                  first_s2;
  logic [1:0]            bin_s2;
  logic                  read_s2;
  logic                  buffer_s2;
  logic [LANES-1:0][4:0] pair_s2;
  logic [LANES-1:0][2:0] trp_a_s2;
  logic [LANES-1:0][2:0] trp_b_s2;
  logic                  slot_s2;
  logic                  run_s3;
  logic                  first_s3;
  logic [1:0]            bin_s3;
  logic [LANES-1:0][4:0] pair_s3;
  logic                  slot_s3;

  always_comb begin
    read_trp = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (frame_live[lane]) begin
        read_trp[frame_trp_a[lane]] = 1'b1;
        read_trp[frame_trp_b[lane]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_read <= 1'b0;
      bank_read_buffer <= 1'b0;
      bank_read_trp <= '0;
      bank_read_addr <= '0;
      run_s1 <= 1'b0;
      first_s1 <= 1'b0;
      bin_s1 <= '0;
      live_s1 <= '0;
      pair_s1 <= '0;
      trp_a_s1 <= '0;
      trp_b_s1 <= '0;
      slot_s1 <= 1'b0;
      run_s2 <= 1'b0;
      first_s2 <= 1'b0;
      bin_s2 <= '0;
      read_s2 <= 1'b0;
      buffer_s2 <= 1'b0;
      live_s2 <= '0;
      pair_s2 <= '0;
      trp_a_s2 <= '0;
      trp_b_s2 <= '0;
      slot_s2 <= 1'b0;
      run_s3 <= 1'b0;
      first_s3 <= 1'b0;
      bin_s3 <= '0;
      operand_load <= 1'b0;
      operand_buffer <= 1'b0;
      operand_trp_a <= '0;
      operand_trp_b <= '0;
      live_s3 <= '0;
      pair_s3 <= '0;
      slot_s3 <= 1'b0;
      lane_first <= '0;
      lane_live <= '0;
      lane_slot <= '0;
      lane_pair <= '0;
      operand_bin <= '0;
      lane_clock_enable <= '0;
    end else begin
      bank_read <= running & (|frame_live) & (sample[1:0] == 2'd0);
      bank_read_buffer <= frame_buffer;
      bank_read_trp <= read_trp;
      bank_read_addr <= sample[8:2];
      run_s1 <= running;
      first_s1 <= running & (sample == '0);
      bin_s1 <= sample[1:0];
      live_s1 <= frame_live;
      pair_s1 <= frame_pair;
      trp_a_s1 <= frame_trp_a;
      trp_b_s1 <= frame_trp_b;
      slot_s1 <= frame_slot;

      run_s2 <= run_s1;
      first_s2 <= first_s1;
      bin_s2 <= bin_s1;
      read_s2 <= bank_read;
      buffer_s2 <= bank_read_buffer;
      live_s2 <= live_s1;
      pair_s2 <= pair_s1;
      trp_a_s2 <= trp_a_s1;
      trp_b_s2 <= trp_b_s1;
      slot_s2 <= slot_s1;

      run_s3 <= run_s2;
      first_s3 <= first_s2;
      bin_s3 <= bin_s2;
      operand_load <= read_s2;
      operand_buffer <= buffer_s2;
      operand_trp_a <= trp_a_s2;
      operand_trp_b <= trp_b_s2;
      live_s3 <= live_s2;
      pair_s3 <= pair_s2;
      slot_s3 <= slot_s2;

      lane_first <= {LANES{first_s3}};
      lane_live <= live_s3;
      lane_slot <= {LANES{slot_s3}};
      lane_pair <= pair_s3;
      operand_bin <= bin_s3;
      lane_clock_enable <= {LANES{run_s3}};
    end
  end

  // ASSERTION ENABLE
  // State is random until the reset has acted, so the assertions start after seven cycles of it.
  logic [2:0] reset_cycles = '0;
  logic       checks_on;

  always_ff @(posedge clk) begin
    if (rst && reset_cycles != 3'd7) begin
      reset_cycles <= reset_cycles + 3'd1;
    end
  end

  assign checks_on = (reset_cycles == 3'd7);

  // CHECKS
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot_check
    assert property (@(posedge clk) disable iff (rst || !checks_on) slot_release[slot] |-> descriptor_valid[slot]);
  end

endmodule
