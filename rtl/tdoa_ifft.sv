// 512-point radix-2^3 single-path delay-feedback inverse FFT with 12-bit samples.
module tdoa_ifft (
  input  logic               clk,
  input  logic               rst,
  input  logic               test_enable,
  input  logic [8:0]         in_position,
  input  logic signed [11:0] in_re,
  input  logic signed [11:0] in_im,
  output logic signed [11:0] out_re,
  output logic signed [11:0] out_im,
  output logic [8:0]         out_position,

  // DELAY 256 REGISTER FILE
  output logic               long_read_enable,
  output logic [6:0]         long_read_addr,
  input  logic [63:0]        long_read_data,
  output logic               long_write_enable,
  output logic [6:0]         long_write_addr,
  output logic [63:0]        long_write_data,
  output logic [63:0]        long_write_mask,

  // DELAY 128 REGISTER FILE
  output logic               short_read_enable,
  output logic [5:0]         short_read_addr,
  input  logic [63:0]        short_read_data,
  output logic               short_write_enable,
  output logic [5:0]         short_write_addr,
  output logic [63:0]        short_write_data,
  output logic [63:0]        short_write_mask
);

  // Offsets of each unit's input from the transform input, in cycles. A butterfly stage adds its
  // delay plus one, a W8 unit two and a twiddle unit three.
  localparam int AT_STAGE2 = 257;
  localparam int AT_W8_512 = 386;
  localparam int AT_STAGE3 = 388;
  localparam int AT_TWIDDLE_512 = 453;
  localparam int AT_STAGE4 = 456;
  localparam int AT_STAGE5 = 489;
  localparam int AT_W8_64 = 506;
  localparam int AT_STAGE6 = 508;
  localparam int AT_TWIDDLE_64 = 517;
  localparam int AT_STAGE7 = 520;
  localparam int AT_STAGE8 = 525;
  localparam int AT_W8_8 = 528;
  localparam int AT_STAGE9 = 530;
  localparam int LATENCY = 532;

  // STREAM ADDRESSES
  // Every control below is registered from the address its unit will see in the next cycle.
  logic [8:0] next_stage2;
  logic [8:0] next_w8_512;
  logic [8:0] next_stage3;
  logic [8:0] next_twiddle_512;
  logic [8:0] next_stage4;
  logic [8:0] next_stage5;
  logic [8:0] next_w8_64;
  logic [8:0] next_stage6;
  logic [8:0] next_twiddle_64;
  logic [8:0] next_stage7;
  logic [8:0] next_stage8;
  logic [8:0] next_w8_8;
  logic [8:0] next_stage9;

  assign next_stage2 = in_position - 9'(AT_STAGE2 - 1);
  assign next_w8_512 = in_position - 9'(AT_W8_512 - 1);
  assign next_stage3 = in_position - 9'(AT_STAGE3 - 1);
  assign next_twiddle_512 = in_position - 9'(AT_TWIDDLE_512 - 1);
  assign next_stage4 = in_position - 9'(AT_STAGE4 - 1);
  assign next_stage5 = in_position - 9'(AT_STAGE5 - 1);
  assign next_w8_64 = in_position - 9'(AT_W8_64 - 1);
  assign next_stage6 = in_position - 9'(AT_STAGE6 - 1);
  assign next_twiddle_64 = in_position - 9'(AT_TWIDDLE_64 - 1);
  assign next_stage7 = in_position - 9'(AT_STAGE7 - 1);
  assign next_stage8 = in_position - 9'(AT_STAGE8 - 1);
  assign next_w8_8 = in_position - 9'(AT_W8_8 - 1);
  assign next_stage9 = in_position - 9'(AT_STAGE9 - 1);

  logic [8:0] stage2_position;
  logic       w8_512_apply;
  logic       stage3_half;
  logic       stage3_rotate;
  logic [8:0] twiddle_512_angle;
  logic       stage4_half;
  logic       stage5_half;
  logic       stage5_rotate;
  logic       w8_64_apply;
  logic       stage6_half;
  logic       stage6_rotate;
  logic [8:0] twiddle_64_angle;
  logic       stage7_half;
  logic       stage8_half;
  logic       stage8_rotate;
  logic       w8_8_apply;
  logic       stage9_half;
  logic       stage9_rotate;

  // In a block the address splits as b1 b2 b3 n. Stage 2 turns b1 = b2 = 1 by +j, stage 3 applies
  // W8^(k1 + 2 k2) to b3 = 1, and the twiddle angle is n (k1 + 2 k2 + 4 k3).
  always_ff @(posedge clk) begin
    stage2_position <= next_stage2;
    w8_512_apply <= next_w8_512[6] & next_w8_512[8];
    stage3_half <= next_stage3[6];
    stage3_rotate <= next_stage3[6] & next_stage3[7];
    twiddle_512_angle <= 9'(next_twiddle_512[5:0]) * 9'({next_twiddle_512[6], next_twiddle_512[7], next_twiddle_512[8]});
    stage4_half <= next_stage4[5];
    stage5_half <= next_stage5[4];
    stage5_rotate <= next_stage5[4] & next_stage5[5];
    w8_64_apply <= next_w8_64[3] & next_w8_64[5];
    stage6_half <= next_stage6[3];
    stage6_rotate <= next_stage6[3] & next_stage6[4];
    twiddle_64_angle <= {6'(next_twiddle_64[2:0]) * 6'({next_twiddle_64[3], next_twiddle_64[4], next_twiddle_64[5]}), 3'b000};
    stage7_half <= next_stage7[2];
    stage8_half <= next_stage8[1];
    stage8_rotate <= next_stage8[1] & next_stage8[2];
    w8_8_apply <= next_w8_8[0] & next_w8_8[2];
    stage9_half <= next_stage9[0];
    stage9_rotate <= next_stage9[0] & next_stage9[1];
    out_position <= in_position - 9'(LATENCY - 1);
  end

  // GROUP OF 512
  logic signed [11:0] stage1_re;
  logic signed [11:0] stage1_im;
  logic signed [11:0] stage2_re;
  logic signed [11:0] stage2_im;
  logic signed [11:0] w8_512_re;
  logic signed [11:0] w8_512_im;
  logic signed [11:0] stage3_re;
  logic signed [11:0] stage3_im;
  logic signed [11:0] twiddle_512_re;
  logic signed [11:0] twiddle_512_im;

  tdoa_sdf_memory_stage #(
    .ADDRESS_BITS (7)
  ) u_stage1 (
    .clk          (clk),
    .position     (in_position),
    .rotate       (1'b0),
    .in_re        (in_re),
    .in_im        (in_im),
    .out_re       (stage1_re),
    .out_im       (stage1_im),
    .read_enable  (long_read_enable),
    .read_addr    (long_read_addr),
    .read_data    (long_read_data),
    .write_enable (long_write_enable),
    .write_addr   (long_write_addr),
    .write_data   (long_write_data),
    .write_mask   (long_write_mask)
  );

  tdoa_sdf_memory_stage #(
    .ADDRESS_BITS (6)
  ) u_stage2 (
    .clk          (clk),
    .position     (stage2_position),
    .rotate       (stage2_position[8] & stage2_position[7]),
    .in_re        (stage1_re),
    .in_im        (stage1_im),
    .out_re       (stage2_re),
    .out_im       (stage2_im),
    .read_enable  (short_read_enable),
    .read_addr    (short_read_addr),
    .read_data    (short_read_data),
    .write_enable (short_write_enable),
    .write_addr   (short_write_addr),
    .write_data   (short_write_data),
    .write_mask   (short_write_mask)
  );

  tdoa_w8 u_w8_512 (
    .clk    (clk),
    .apply  (w8_512_apply),
    .in_re  (stage2_re),
    .in_im  (stage2_im),
    .out_re (w8_512_re),
    .out_im (w8_512_im)
  );

  tdoa_sdf_stage #(
    .DELAY (64),
    .WAYS  (4)
  ) u_stage3 (
    .clk         (clk),
    .rst         (rst),
    .test_enable (test_enable),
    .second_half (stage3_half),
    .rotate      (stage3_rotate),
    .in_re       (w8_512_re),
    .in_im       (w8_512_im),
    .out_re      (stage3_re),
    .out_im      (stage3_im)
  );

  tdoa_twiddle u_twiddle_512 (
    .clk    (clk),
    .angle  (twiddle_512_angle),
    .in_re  (stage3_re),
    .in_im  (stage3_im),
    .out_re (twiddle_512_re),
    .out_im (twiddle_512_im)
  );

  // GROUP OF 64
  logic signed [11:0] stage4_re;
  logic signed [11:0] stage4_im;
  logic signed [11:0] stage5_re;
  logic signed [11:0] stage5_im;
  logic signed [11:0] w8_64_re;
  logic signed [11:0] w8_64_im;
  logic signed [11:0] stage6_re;
  logic signed [11:0] stage6_im;
  logic signed [11:0] twiddle_64_re;
  logic signed [11:0] twiddle_64_im;

  tdoa_sdf_stage #(
    .DELAY (32),
    .WAYS  (4)
  ) u_stage4 (
    .clk         (clk),
    .rst         (rst),
    .test_enable (test_enable),
    .second_half (stage4_half),
    .rotate      (1'b0),
    .in_re       (twiddle_512_re),
    .in_im       (twiddle_512_im),
    .out_re      (stage4_re),
    .out_im      (stage4_im)
  );

  tdoa_sdf_stage #(
    .DELAY (16),
    .WAYS  (4)
  ) u_stage5 (
    .clk         (clk),
    .rst         (rst),
    .test_enable (test_enable),
    .second_half (stage5_half),
    .rotate      (stage5_rotate),
    .in_re       (stage4_re),
    .in_im       (stage4_im),
    .out_re      (stage5_re),
    .out_im      (stage5_im)
  );

  tdoa_w8 u_w8_64 (
    .clk    (clk),
    .apply  (w8_64_apply),
    .in_re  (stage5_re),
    .in_im  (stage5_im),
    .out_re (w8_64_re),
    .out_im (w8_64_im)
  );

  tdoa_sdf_stage #(
    .DELAY (8)
  ) u_stage6 (
    .clk         (clk),
    .rst         (1'b0),
    .test_enable (1'b0),
    .second_half (stage6_half),
    .rotate      (stage6_rotate),
    .in_re       (w8_64_re),
    .in_im       (w8_64_im),
    .out_re      (stage6_re),
    .out_im      (stage6_im)
  );

  tdoa_twiddle u_twiddle_64 (
    .clk    (clk),
    .angle  (twiddle_64_angle),
    .in_re  (stage6_re),
    .in_im  (stage6_im),
    .out_re (twiddle_64_re),
    .out_im (twiddle_64_im)
  );

  // GROUP OF 8
  logic signed [11:0] stage7_re;
  logic signed [11:0] stage7_im;
  logic signed [11:0] stage8_re;
  logic signed [11:0] stage8_im;
  logic signed [11:0] w8_8_re;
  logic signed [11:0] w8_8_im;

  tdoa_sdf_stage #(
    .DELAY (4)
  ) u_stage7 (
    .clk         (clk),
    .rst         (1'b0),
    .test_enable (1'b0),
    .second_half (stage7_half),
    .rotate      (1'b0),
    .in_re       (twiddle_64_re),
    .in_im       (twiddle_64_im),
    .out_re      (stage7_re),
    .out_im      (stage7_im)
  );

  tdoa_sdf_stage #(
    .DELAY (2)
  ) u_stage8 (
    .clk         (clk),
    .rst         (1'b0),
    .test_enable (1'b0),
    .second_half (stage8_half),
    .rotate      (stage8_rotate),
    .in_re       (stage7_re),
    .in_im       (stage7_im),
    .out_re      (stage8_re),
    .out_im      (stage8_im)
  );

  tdoa_w8 u_w8_8 (
    .clk    (clk),
    .apply  (w8_8_apply),
    .in_re  (stage8_re),
    .in_im  (stage8_im),
    .out_re (w8_8_re),
    .out_im (w8_8_im)
  );

  tdoa_sdf_stage #(
    .DELAY (1)
  ) u_stage9 (
    .clk         (clk),
    .rst         (1'b0),
    .test_enable (1'b0),
    .second_half (stage9_half),
    .rotate      (stage9_rotate),
    .in_re       (w8_8_re),
    .in_im       (w8_8_im),
    .out_re      (out_re),
    .out_im      (out_im)
  );

endmodule
