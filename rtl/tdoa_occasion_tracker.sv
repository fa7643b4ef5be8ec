// Stream parser, configuration registers and occasion bookkeeping of the two bank buffers.
module tdoa_occasion_tracker
  import tdoa_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  // HEAD OF THE SKID BUFFER
  input  logic              head_valid,
  input  logic              head_cfg,
  input  logic              head_last,
  input  logic              head_new_tag,   // data beat whose tag differs from the filling occasion's
  input  logic [2:0]        head_trp,
  input  logic [3:0]        head_occ,
  input  logic [7:0]        head_index,     // configuration register index
  input  logic [15:0]       head_value,     // configuration value, the bits any register uses
  output logic              pop,

  // BEAT INTO THE WHITENING PIPELINE
  output logic              beat_valid,
  output logic              beat_write,
  output logic [2:0]        beat_trp,
  output logic [7:0]        beat_index,     // beat of its TRP in the occasion
  output logic              beat_buffer,
  output logic              beat_close_after,
  output logic              beat_close_before,

  // BUFFERS
  input  logic [1:0]        close_done,     // the closing beat of a buffer has left the pipeline
  input  logic [1:0]        buffer_release,
  output logic [1:0]        buffer_full,
  output descriptor_t       buffer_descriptor [2],
  output logic              close_room      // no buffer is in use but the filling one
);

  // CONFIGURATION REGISTERS
  logic [2:0]  ref_trp;
  logic [7:0]  trp_enable;
  logic [8:0]  window_start;
  logic [6:0]  window_length;
  logic [12:0] detect_threshold;
  logic [15:0] outlier_threshold;

  logic       config_write;
  logic [6:0] length_clamped;

  assign config_write = pop & head_cfg;

  always_comb begin
    length_clamped = head_value[6:0];
    if (head_value[6:0] == 7'd0) begin
      length_clamped = 7'd1;
    end
    if (head_value[6:0] > 7'd64) begin
      length_clamped = 7'd64;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ref_trp <= 3'd0;
      trp_enable <= 8'hFF;
      window_start <= 9'd496;
      window_length <= 7'd64;
      detect_threshold <= 13'd64;
      outlier_threshold <= 16'd128;
    end else if (config_write) begin
      case (head_index)
        REG_REF_TRP:           ref_trp <= head_value[2:0];
        REG_TRP_ENABLE:        trp_enable <= head_value[7:0];
        REG_WINDOW_START:      window_start <= head_value[8:0];
        REG_WINDOW_LENGTH:     window_length <= length_clamped;
        REG_DETECT_THRESHOLD:  detect_threshold <= head_value[12:0];
        REG_OUTLIER_THRESHOLD: outlier_threshold <= head_value[15:0];
        default: ;
      endcase
    end
  end

  // OCCASION STATE
  logic                  filling;
  logic                  fill_buffer;
  logic                  next_buffer;       // buffers are opened alternately
  logic [1:0]            busy;              // from open until release
  logic [7:0]            fill_enable;       // snapshot of TRP_ENABLE
  logic                  overflow_seen;
  logic                  disabled_seen;
  logic [NUM_TRP-1:0][8:0] beat_count;      // bit 8 is set at 256 beats

  // ADMISSION OF THE HEAD BEAT
  // A data beat that opens an occasion needs the next buffer free. A new-tag beat was taken on the
  // close token, so its tag close is made at once. If the next buffer is still busy, the close goes
  // ahead alone and the beat stays at the head as a plain opening beat.
  logic data_pop;
  logic tag_close;
  logic close_only;
  logic opening;
  logic open_ok;

  assign tag_close = head_new_tag & filling;
  assign opening = !filling | tag_close;
  assign open_ok = !busy[next_buffer];
  assign pop = head_valid & (head_cfg | !opening | open_ok);
  assign data_pop = pop & !head_cfg;
  assign close_only = head_valid & !head_cfg & tag_close & busy[next_buffer];

  // BEAT COUNTING
  logic [7:0]              occasion_enable;
  logic                    trp_enabled;
  logic [8:0]              current_count;
  logic [8:0]              incremented_count;
  logic                    write;
  logic [NUM_TRP-1:0][8:0] count_next;

  assign occasion_enable = opening ? trp_enable : fill_enable;
  assign trp_enabled = occasion_enable[head_trp];
  assign current_count = opening ? 9'd0 : beat_count[head_trp];
  assign write = trp_enabled & !current_count[8];
  assign incremented_count = current_count + 9'd1;

  always_comb begin
    for (int trp = 0; trp < NUM_TRP; trp++) begin
      count_next[trp] = opening ? 9'd0 : beat_count[trp];
      if (write && head_trp == 3'(trp)) begin
        count_next[trp] = incremented_count;
      end
    end
  end

  // CLOSING FIGURES
  // An in_last close counts the beat itself, a tag close is decided before the beat.
  logic [7:0] present_after;
  logic [7:0] present_before;
  logic [7:0] status_after;
  logic [7:0] status_before;
  logic       overflow_after;
  logic       disabled_after;

  always_comb begin
    for (int trp = 0; trp < NUM_TRP; trp++) begin
      present_after[trp] = occasion_enable[trp] & count_next[trp][8];
      present_before[trp] = fill_enable[trp] & beat_count[trp][8];
    end
  end

  assign overflow_after = (!opening & overflow_seen) | (trp_enabled & current_count[8]);
  assign disabled_after = (!opening & disabled_seen) | !trp_enabled;

  always_comb begin
    status_after = 8'd0;
    status_after[STATUS_SHORT] = |(occasion_enable & ~present_after);
    status_after[STATUS_OVERFLOW] = overflow_after;
    status_after[STATUS_DISABLED] = disabled_after;
    status_before = 8'd0;
    status_before[STATUS_SHORT] = |(fill_enable & ~present_before);
    status_before[STATUS_OVERFLOW] = overflow_seen;
    status_before[STATUS_TAG_CLOSE] = 1'b1;
    status_before[STATUS_DISABLED] = disabled_seen;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      filling <= 1'b0;
      fill_buffer <= 1'b0;
      next_buffer <= 1'b0;
      fill_enable <= '0;
      overflow_seen <= 1'b0;
      disabled_seen <= 1'b0;
      beat_count <= '0;
    end else if (data_pop) begin
      filling <= !head_last;
      overflow_seen <= overflow_after;
      disabled_seen <= disabled_after;
      beat_count <= count_next;
      if (opening) begin
        fill_buffer <= next_buffer;
        next_buffer <= !next_buffer;
        fill_enable <= trp_enable;
      end
    end else if (close_only) begin
      filling <= 1'b0;
    end
  end

  // BEAT INTO THE PIPELINE
  // Dropped beats still travel when they carry a close, so that buffer_full rises behind the last write.
  // A tag close on its own travels as a dropped beat.
  assign beat_write = write & data_pop;
  assign beat_trp = head_trp;
  assign beat_index = current_count[7:0];
  assign beat_buffer = opening ? next_buffer : fill_buffer;
  assign beat_close_after = head_last & data_pop;
  assign beat_close_before = tag_close;
  assign beat_valid = (data_pop & (write | head_last | tag_close)) | close_only;

  // BUFFER STATE
  logic [1:0] full;

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    logic open_here;

    assign open_here = data_pop & opening & (next_buffer == 1'(buffer));

    always_ff @(posedge clk) begin
      if (rst) begin
        busy[buffer] <= 1'b0;
        full[buffer] <= 1'b0;
      end else begin
        if (open_here) begin
          busy[buffer] <= 1'b1;
        end else if (buffer_release[buffer]) begin
          busy[buffer] <= 1'b0;
        end
        if (close_done[buffer]) begin
          full[buffer] <= 1'b1;
        end else if (buffer_release[buffer]) begin
          full[buffer] <= 1'b0;
        end
      end
    end
  end

  // A buffer that closed inside the ingress is unknown to the scheduler until its full flag has been
  // registered there, two cycles after the flag rises, so no further close is allowed until then. A
  // buffer that the lanes are still reading does not hold a close back, because the next occasion
  // starts only after the lanes finish it.
  logic [1:0] full_delayed;
  logic [1:0] full_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      full_delayed <= '0;
      full_seen <= '0;
    end else begin
      full_delayed <= full;
      full_seen <= full_delayed & full;
    end
  end

  assign buffer_full = full;
  assign close_room = (!busy[0] | (filling & !fill_buffer) | full_seen[0]) & (!busy[1] | (filling & fill_buffer) | full_seen[1]);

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

  // DESCRIPTORS
  // Each buffer keeps its own descriptor from open to release, so a close of one buffer and
  // the open of the other in the same beat do not disturb each other. The runnable pair count and
  // REF_ABSENT follow from the stored present mask one cycle after the close, long before
  // buffer_full rises.
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_descriptor
    descriptor_t descriptor;
    logic        open_here;
    logic        close_after_here;
    logic        close_before_here;
    logic [3:0]  present_count;
    logic [4:0]  runnable;

    assign open_here = data_pop & opening & (next_buffer == 1'(buffer));
    assign close_after_here = data_pop & head_last & (beat_buffer == 1'(buffer));
    assign close_before_here = (data_pop | close_only) & tag_close & (fill_buffer == 1'(buffer));

    always_ff @(posedge clk) begin
      if (rst) begin
        descriptor <= '0;
      end else begin
        if (open_here) begin
          descriptor.tag <= head_occ;
          descriptor.ref_trp <= ref_trp;
          descriptor.window_start <= window_start;
          descriptor.window_length <= window_length;
          descriptor.detect_threshold <= detect_threshold;
          descriptor.outlier_threshold <= outlier_threshold;
          descriptor.present <= '0;
          descriptor.status <= '0;
        end
        if (close_after_here) begin
          descriptor.present <= present_after;
          descriptor.status <= status_after;
        end
        if (close_before_here) begin
          descriptor.present <= present_before;
          descriptor.status <= status_before;
        end
        descriptor.runnable_pairs <= runnable;
        descriptor.status[STATUS_REF_ABSENT] <= !descriptor.present[descriptor.ref_trp];
      end
    end

    // RUNNABLE PAIRS
    always_comb begin
      present_count = '0;
      for (int trp = 0; trp < NUM_TRP; trp++) begin
        present_count = present_count + 4'(descriptor.present[trp]);
      end
      case (present_count)
        4'd2:    runnable = 5'd1;
        4'd3:    runnable = 5'd3;
        4'd4:    runnable = 5'd6;
        4'd5:    runnable = 5'd10;
        4'd6:    runnable = 5'd15;
        4'd7:    runnable = 5'd21;
        4'd8:    runnable = 5'd28;
        default: runnable = 5'd0;
      endcase
    end

    assign buffer_descriptor[buffer] = descriptor;

    // The scheduler releases only a full buffer, and a full buffer is never opened again before release.
    assert property (@(posedge clk) disable iff (rst || !checks_on) buffer_release[buffer] |-> full[buffer]);
    assert property (@(posedge clk) disable iff (rst || !checks_on) open_here |-> !busy[buffer]);
  end

  // A tag close always closes the buffer that the beat does not open, and a close on its own never
  // comes with a pop.
  assert property (@(posedge clk) disable iff (rst || !checks_on) ((data_pop | close_only) & tag_close) |-> (fill_buffer != next_buffer));
  assert property (@(posedge clk) disable iff (rst || !checks_on) close_only |-> !pop);

endmodule
