// Correlation lane: cross-power, inverse FFT and first-path peak of one TRP pair per frame.
module tdoa_lane
  import tdoa_pkg::*;
(
  input  logic                          clk,
  input  logic                          test_enable,
  input  logic                          rst,

  // FRAME INPUT
  input  logic                          in_first,
  input  logic                          in_live,
  input  logic                          in_slot,
  input  logic [4:0]                    in_pair,
  input  logic [15:0]                   in_bin_a,
  input  logic [15:0]                   in_bin_b,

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

  // FRAME TAGS
  // The tag of the frame at the input and of the one before it. The earlier frame leaves the
  // transform while the later one enters, and the peak search takes its tag from here.
  logic [8:0] position;
  logic       current_live;
  logic       current_slot;
  logic [4:0] current_pair;
  logic       previous_live;
  logic       previous_slot;
  logic [4:0] previous_pair;
  logic       frame_taken;
  logic       search_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      position <= '0;
      current_live <= 1'b0;
      current_slot <= 1'b0;
      current_pair <= '0;
      previous_live <= 1'b0;
      previous_slot <= 1'b0;
      previous_pair <= '0;
    end else begin
      position <= in_first ? 9'd0 : position + 9'd1;
      if (in_first) begin
        current_live <= in_live;
        current_slot <= in_slot;
        current_pair <= in_pair;
        previous_live <= current_live;
        previous_slot <= current_slot;
        previous_pair <= current_pair;
      end else if (frame_taken) begin
        previous_live <= 1'b0;
      end
    end
  end

  assign busy = current_live | previous_live | search_busy;

  // INPUT REGISTERS
  logic [15:0] bin_a;
  logic [15:0] bin_b;

  always_ff @(posedge clk) begin
    bin_a <= in_bin_a;
    bin_b <= in_bin_b;
  end

  // CROSS-POWER
  logic signed [11:0] cross_re;
  logic signed [11:0] cross_im;
  logic [8:0]         cross_position;

  tdoa_cross_power u_cross_power (
    .clk          (clk),
    .live         (current_live),
    .bin_a        (bin_a),
    .bin_b        (bin_b),
    .position     (position),
    .out_re       (cross_re),
    .out_im       (cross_im),
    .out_position (cross_position)
  );

  // INVERSE FFT
  logic signed [11:0] time_re;
  logic signed [11:0] time_im;
  logic [8:0]         time_position;
  logic               long_read_enable;
  logic [6:0]         long_read_addr;
  logic [63:0]        long_read_data;
  logic               long_write_enable;
  logic [6:0]         long_write_addr;
  logic [63:0]        long_write_data;
  logic [63:0]        long_write_mask;
  logic               short_read_enable;
  logic [5:0]         short_read_addr;
  logic [63:0]        short_read_data;
  logic               short_write_enable;
  logic [5:0]         short_write_addr;
  logic [63:0]        short_write_data;
  logic [63:0]        short_write_mask;

  tdoa_ifft u_ifft (
    .clk                (clk),
    .rst                (rst),
    .test_enable        (test_enable),
    .in_position        (cross_position),
    .in_re              (cross_re),
    .in_im              (cross_im),
    .out_re             (time_re),
    .out_im             (time_im),
    .out_position       (time_position),
    .long_read_enable   (long_read_enable),
    .long_read_addr     (long_read_addr),
    .long_read_data     (long_read_data),
    .long_write_enable  (long_write_enable),
    .long_write_addr    (long_write_addr),
    .long_write_data    (long_write_data),
    .long_write_mask    (long_write_mask),
    .short_read_enable  (short_read_enable),
    .short_read_addr    (short_read_addr),
    .short_read_data    (short_read_data),
    .short_write_enable (short_write_enable),
    .short_write_addr   (short_write_addr),
    .short_write_data   (short_write_data),
    .short_write_mask   (short_write_mask)
  );

  tdoa_regfile_128x64 u_delay256 (
    .clk          (clk),
    .test_enable  (test_enable),
    .read_enable  (long_read_enable),
    .read_addr    (long_read_addr),
    .read_data    (long_read_data),
    .write_enable (long_write_enable),
    .write_addr   (long_write_addr),
    .write_data   (long_write_data),
    .write_mask   (long_write_mask)
  );

  tdoa_regfile_64x64 u_delay128 (
    .clk          (clk),
    .test_enable  (test_enable),
    .read_enable  (short_read_enable),
    .read_addr    (short_read_addr),
    .read_data    (short_read_data),
    .write_enable (short_write_enable),
    .write_addr   (short_write_addr),
    .write_data   (short_write_data),
    .write_mask   (short_write_mask)
  );

  // MAGNITUDE
  logic [MAG_BITS-1:0] magnitude;
  logic [8:0]          magnitude_next_position;

  tdoa_magnitude u_magnitude (
    .clk           (clk),
    .in_position   (time_position),
    .in_re         (time_re),
    .in_im         (time_im),
    .magnitude     (magnitude),
    .next_position (magnitude_next_position)
  );

  // PEAK SEARCH
  tdoa_peak_search u_peak_search (
    .clk              (clk),
    .rst              (rst),
    .magnitude        (magnitude),
    .next_position    (magnitude_next_position),
    .frame_live       (previous_live),
    .frame_slot       (previous_slot),
    .frame_pair       (previous_pair),
    .frame_taken      (frame_taken),
    .window_start     (window_start),
    .window_length    (window_length),
    .detect_threshold (detect_threshold),
    .busy             (search_busy),
    .result_valid     (result_valid),
    .result_slot      (result_slot),
    .result_pair      (result_pair),
    .result_detected  (result_detected),
    .result_delay     (result_delay),
    .result_quality   (result_quality)
  );

endmodule
