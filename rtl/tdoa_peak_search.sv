// First-path window, peak decision and interpolation of the transform magnitudes.
module tdoa_peak_search
  import tdoa_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic [MAG_BITS-1:0]           magnitude,
  input  logic [8:0]                    next_position,     // stream address of the next magnitude

  // NEXT FRAME
  input  logic                          frame_live,
  input  logic                          frame_slot,
  input  logic [4:0]                    frame_pair,
  output logic                          frame_taken,

  // WINDOW SETTINGS BY SLOT
  input  logic [SLOTS-1:0][8:0]         window_start,
  input  logic [SLOTS-1:0][6:0]         window_length,
  input  logic [SLOTS-1:0][12:0]        detect_threshold,

  // RESULT
  output logic                          busy,
  output logic                          result_valid,
  output logic                          result_slot,
  output logic [4:0]                    result_pair,
  output logic                          result_detected,
  output logic [DELAY_BITS-1:0]         result_delay,
  output logic [QUALITY_BITS-1:0]       result_quality
);

  localparam int ENTRIES = 33;         // even lags among the 66 window samples

  // FRAME SETTINGS
  // Two sets alternate frame by frame, and each keeps its frame's slot, pair and window until the
  // result has left. The next frame takes the other set two samples before its first magnitude.
  logic [1:0]       set_live;
  logic             set_slot [2];
  logic [4:0]       set_pair [2];
  logic [8:0]       set_offset [2];      // 1 - start, the window index of lag 0
  logic [6:0]       set_length [2];
  logic [12:0]      set_threshold [2];
  logic             write_set;
  logic             pass_done;
  logic             pass_set;

  assign frame_taken = next_position == 9'd511;

  always_ff @(posedge clk) begin
    if (rst) begin
      set_live <= '0;
      write_set <= 1'b0;
    end else begin
      if (frame_taken) begin
        write_set <= !write_set;
        set_live[!write_set] <= frame_live;
      end
      if (pass_done) begin
        set_live[pass_set] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int set = 0; set < 2; set++) begin
        set_slot[set] <= 1'b0;
        set_pair[set] <= '0;
      end
    end else if (frame_taken) begin
      set_slot[!write_set] <= frame_slot;
      set_pair[!write_set] <= frame_pair;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_taken) begin
      set_offset[!write_set] <= 9'd1 - window_start[frame_slot];
      set_length[!write_set] <= window_length[frame_slot];
      set_threshold[!write_set] <= detect_threshold[frame_slot];
    end
  end

  assign busy = |set_live;

  // WINDOW INDEX
  // Computed one sample ahead from the next stream address, whose lag is bitrev9 of it. The index
  // counts from the sample before the window, so window sample j has index j + 1.
  logic [8:0] next_lag;
  logic [8:0] next_index;
  logic [7:0] next_length;

  assign next_lag = {next_position[0], next_position[1], next_position[2], next_position[3], next_position[4], next_position[5], next_position[6], next_position[7], next_position[8]};
  assign next_index = next_lag + set_offset[write_set];
  assign next_length = 8'(set_length[write_set]);

  logic       sample_stored;
  logic       sample_candidate;
  logic [6:0] sample_index;
  logic       sample_odd;
  logic       sample_first;
  logic       sample_odd_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      sample_first <= 1'b0;
    end else begin
      sample_first <= next_position == 9'd0;
    end
  end

  always_ff @(posedge clk) begin
    sample_stored <= next_index <= 9'(next_length + 8'd1);
    sample_candidate <= next_index != 9'd0 && next_index <= 9'(next_length);
    sample_index <= next_index[6:0];
    sample_odd <= next_position[8];
    sample_odd_first <= next_position == 9'd256;
  end

  // EVEN LAG STORE
  // Even lags leave the transform in the first half of the frame and odd lags in the second.
  // Only the even lags are stored: an odd lag that becomes the largest reads its two neighbours
  // from here at once, and the neighbours of the largest even lag are caught as they pass.
  logic [MAG_BITS-1:0] even_store [ENTRIES];

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (sample_stored && !sample_odd && int'(sample_index[6:1]) == entry) begin
        even_store[entry] <= magnitude;
      end
    end
  end

  // LARGEST EVEN LAG
  // The largest magnitude and, on a tie, the lowest index is kept as the samples arrive, so the
  // arrival order does not matter.
  logic [MAG_BITS-1:0] even_peak;
  logic [6:0]          even_index;
  logic [MAG_BITS-1:0] even_base;
  logic [6:0]          even_base_index;
  logic                even_better;
  logic [MAG_BITS-1:0] even_left;
  logic [MAG_BITS-1:0] even_right;

  assign even_base = sample_first ? '0 : even_peak;
  assign even_base_index = sample_first ? 7'd127 : even_index;
  assign even_better = !sample_odd && sample_candidate && (magnitude > even_base || (magnitude == even_base && sample_index < even_base_index));

  always_ff @(posedge clk) begin
    if (sample_first || even_better) begin
      even_peak <= even_better ? magnitude : '0;
      even_index <= even_better ? sample_index : 7'd127;
    end
    if (sample_odd && sample_stored && sample_index == even_index - 7'd1) begin
      even_left <= magnitude;
    end
    if (sample_odd && sample_stored && sample_index == even_index + 7'd1) begin
      even_right <= magnitude;
    end
  end

  // LARGEST ODD LAG
  logic [MAG_BITS-1:0] odd_peak;
  logic [6:0]          odd_index;
  logic [MAG_BITS-1:0] odd_base;
  logic [6:0]          odd_base_index;
  logic                odd_better;
  logic                odd_taken;
  logic [4:0]          odd_neighbour;
  logic [MAG_BITS-1:0] odd_left;
  logic [MAG_BITS-1:0] odd_right;

  assign odd_base = sample_odd_first ? '0 : odd_peak;
  assign odd_base_index = sample_odd_first ? 7'd127 : odd_index;
  assign odd_better = sample_odd && sample_candidate && (magnitude > odd_base || (magnitude == odd_base && sample_index < odd_base_index));

  always_ff @(posedge clk) begin
    if (sample_odd_first || odd_better) begin
      odd_peak <= odd_better ? magnitude : '0;
      odd_index <= odd_better ? sample_index : 7'd127;
    end
    odd_taken <= odd_better;
    odd_neighbour <= 5'((sample_index - 7'd1) >> 1);
    if (odd_taken) begin
      odd_left <= even_store[6'(odd_neighbour)];
      odd_right <= even_store[6'(odd_neighbour) + 6'd1];
    end
  end

  // POST-PASS SEQUENCE
  // It starts when the next frame's first magnitude arrives, which is also the last cycle before
  // the largest even lag and its neighbours are taken over by that frame.
  localparam logic [3:0] STEP_CHOOSE = 4'd0;
  localparam logic [3:0] STEP_SLOPE = 4'd1;
  localparam logic [3:0] STEP_CURVATURE = 4'd2;
  localparam logic [3:0] STEP_DIVIDE = 4'd3;
  localparam logic [3:0] STEP_LAST_BIT = 4'd9;
  localparam logic [3:0] STEP_RESULT = 4'd10;
  localparam logic [3:0] STEP_DONE = 4'd11;

  logic                pass_active;
  logic [3:0]          pass_step;
  logic [MAG_BITS-1:0] held_peak;
  logic [6:0]          held_index;
  logic [MAG_BITS-1:0] held_left;
  logic [MAG_BITS-1:0] held_right;

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_active <= 1'b0;
      pass_step <= '0;
      pass_set <= 1'b0;
    end else if (sample_first) begin
      pass_active <= set_live[!write_set];
      pass_step <= '0;
      pass_set <= !write_set;
    end else if (pass_active) begin
      pass_step <= pass_step + 4'd1;
      if (pass_step == STEP_DONE) begin
        pass_active <= 1'b0;
      end
    end
  end

  assign pass_done = pass_active && pass_step == STEP_DONE;

  always_ff @(posedge clk) begin
    if (sample_first) begin
      held_peak <= even_peak;
      held_index <= even_index;
      held_left <= even_left;
      held_right <= even_right;
    end
  end

  // PEAK AND NEIGHBOURS
  logic [MAG_BITS-1:0] peak;
  logic [6:0]          peak_index;
  logic [MAG_BITS-1:0] left;
  logic [MAG_BITS-1:0] right;
  logic                odd_wins;

  assign odd_wins = odd_peak > held_peak || (odd_peak == held_peak && odd_index < held_index);

  always_ff @(posedge clk) begin
    if (pass_step == STEP_CHOOSE) begin
      peak <= odd_wins ? odd_peak : held_peak;
      peak_index <= odd_wins ? odd_index : held_index;
      left <= odd_wins ? odd_left : held_left;
      right <= odd_wins ? odd_right : held_right;
    end
  end

  // CURVATURE, SLOPE AND LAG
  logic signed [14:0] curvature;
  logic signed [13:0] slope;
  logic [8:0]         lag;

  always_ff @(posedge clk) begin
    if (pass_step == STEP_SLOPE) begin
      curvature <= 15'({peak, 1'b0}) - 15'(left);
      slope <= 14'(right) - 14'(left);
      lag <= 9'(peak_index) - set_offset[pass_set];
    end
    if (pass_step == STEP_CURVATURE) begin
      curvature <= curvature - 15'(right);
    end
  end

  // DIVISION
  // frac = floor((64 |N| + D) / 2D), held to 32, by restoring division one quotient bit a cycle.
  logic [19:0] remainder;
  logic [19:0] divisor;
  logic [5:0]  quotient;
  logic        curved;
  logic        falling;
  logic [13:0] slope_size;
  logic [20:0] trial;

  assign slope_size = slope[13] ? 14'(-slope) : 14'(slope);
  assign trial = 21'(remainder) - 21'(divisor);

  always_ff @(posedge clk) begin
    if (pass_step == STEP_DIVIDE) begin
      remainder <= 20'({slope_size, 6'b000000}) + 20'(curvature);
      divisor <= {curvature[13:0], 6'b000000};
      quotient <= '0;
      curved <= curvature > 15'sd0;
      falling <= slope[13];
    end else if (pass_step > STEP_DIVIDE && pass_step <= STEP_LAST_BIT) begin
      if (!trial[20]) begin
        remainder <= trial[19:0];
      end
      divisor <= divisor >> 1;
      quotient <= {quotient[4:0], !trial[20]};
    end
  end

  // RESULT
  logic [5:0]            fraction_size;
  logic signed [6:0]     fraction;
  logic signed [15:0]    delay;

  assign fraction_size = !curved ? 6'd0 : quotient[5] ? 6'd32 : quotient;
  assign fraction = falling ? -7'(fraction_size) : 7'(fraction_size);
  assign delay = {lag[8], lag, 6'b000000} + 16'(fraction);

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
      result_slot <= 1'b0;
      result_pair <= '0;
      result_detected <= 1'b0;
      result_delay <= '0;
      result_quality <= '0;
    end else begin
      result_valid <= pass_active && pass_step == STEP_RESULT;
      if (pass_active && pass_step == STEP_RESULT) begin
        result_slot <= set_slot[pass_set];
        result_pair <= set_pair[pass_set];
        result_detected <= peak != '0 && peak >= set_threshold[pass_set];
        result_delay <= delay;
        result_quality <= peak[12] ? 8'd255 : peak[11:4];
      end
    end
  end

endmodule
