// Whitening of one bin to a 4-bit weight and a 12-bit phase by a pipelined vectoring CORDIC.
module tdoa_whiten (
  input  logic        clk,
  input  logic [15:0] i_in,
  input  logic [15:0] q_in,
  output logic [15:0] stored_bin          // from the last register stage through one adder
);

  localparam int ITERATIONS = 12;
  localparam logic [15:0] ANGLE [ITERATIONS] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326,
    16'd163, 16'd81, 16'd41, 16'd20, 16'd10, 16'd5
  };

  // Widths of y before each iteration. An exhaustive run over all 2^32 inputs gave the largest |y|
  // before iterations 0 to 11 as 32768, 32768, 32768, 16384, 7912, 4365, 2310, 1191, 596, 299, 151
  // and 77, and x never negative and at most 76312, so these widths give the 20-bit results exactly.
  function automatic int y_width(input int iteration);
    case (iteration)
      0, 1, 2: return 17;
      3:       return 16;
      4, 5:    return 14;
      6:       return 13;
      7:       return 12;
      8:       return 11;
      9:       return 10;
      10:      return 9;
      default: return 8;
    endcase
  endfunction

  logic [16:0]        x [ITERATIONS-1];
  logic signed [16:0] y [ITERATIONS];     // sign-extended from the stage register
  logic               negative [ITERATIONS];
  logic [15:0]        z [ITERATIONS];
  logic [3:0]         weight [1:ITERATIONS-1];

  // PRE-ROTATION
  logic [15:0]        i_magnitude;
  logic [15:0]        q_magnitude;
  logic signed [16:0] q_extended;
  logic signed [16:0] y_rotated;
  logic [15:0]        x_first;
  logic signed [16:0] y_first;
  logic               negative_first;
  logic               z_first;
  logic [15:0]        magnitude_bits;     // |I| | |Q|

  assign i_magnitude = i_in[15] ? 16'(-i_in) : i_in;
  assign q_magnitude = q_in[15] ? 16'(-q_in) : q_in;
  assign q_extended = 17'(signed'(q_in));
  assign y_rotated = i_in[15] ? -q_extended : q_extended;

  always_ff @(posedge clk) begin
    x_first <= i_magnitude;
    y_first <= y_rotated;
    negative_first <= y_rotated[16];
    z_first <= i_in[15];
    magnitude_bits <= i_magnitude | q_magnitude;
  end

  assign x[0] = {1'b0, x_first};
  assign y[0] = y_first;
  assign negative[0] = negative_first;
  assign z[0] = {z_first, 15'd0};

  // WEIGHT
  // bitlen(max(|I|, |Q|)) equals bitlen(|I| | |Q|), clamped at 15.
  logic [3:0] bit_length;

  always_comb begin
    bit_length = 4'd0;
    for (int position = 0; position < 15; position++) begin
      if (magnitude_bits[position]) begin
        bit_length = 4'(position + 1);
      end
    end
    if (magnitude_bits[15]) begin
      bit_length = 4'd15;
    end
  end

  // ITERATIONS 0 TO 10
  // Each update is one adder with a carry-in, a - b being a + ~b + 1. The x addend, y >>> i or its
  // complement, is never negative, so its sign extension folds away. y is computed modulo
  // 2^width of the next stage, which is exact because the result fits. The sign of y is kept
  // twice, in y and in negative, to halve the load on the select of the next stage.
  for (genvar i = 0; i < ITERATIONS - 1; i++) begin : g_iteration
    localparam int WIDTH = y_width(i + 1);

    logic [WIDTH-1:0]   y_addend;
    logic [WIDTH-1:0]   y_next;
    logic [WIDTH-1:0]   y_register;
    logic               negative_register;
    logic [15:0]        z_register;
    logic [3:0]         weight_register;

    assign y_addend = WIDTH'(x[i] >> i) ^ {WIDTH{!y[i][16]}};
    assign y_next = WIDTH'(y[i]) + y_addend + WIDTH'(!y[i][16]);

    always_ff @(posedge clk) begin
      y_register <= y_next;
      negative_register <= y_next[WIDTH-1];
      z_register <= negative[i] ? z[i] - ANGLE[i] : z[i] + ANGLE[i];
    end

    assign y[i+1] = 17'(signed'(y_register));
    assign negative[i+1] = negative_register;
    assign z[i+1] = z_register;

    if (i == 0) begin : g_weight_first
      always_ff @(posedge clk) begin
        weight_register <= bit_length;
      end
    end else begin : g_weight
      always_ff @(posedge clk) begin
        weight_register <= weight[i];
      end
    end

    assign weight[i+1] = weight_register;

    // The last iteration needs only the sign of y, so x stops one stage early.
    if (i < ITERATIONS - 2) begin : g_x
      logic signed [16:0] y_shifted;
      logic [16:0]        x_addend;
      logic [16:0]        x_register;

      assign y_shifted = y[i] >>> i;
      assign x_addend = y_shifted ^ {17{negative[i]}};

      always_ff @(posedge clk) begin
        x_register <= x[i] + x_addend + 17'(negative[i]);
      end

      assign x[i+1] = x_register;
    end
  end

  // LAST ITERATION AND ROUNDING
  // The last angle step and the rounding offset of 8 are folded into one constant, 8 + 5 or 8 - 5.
  logic [15:0] z_rounded;

  assign z_rounded = negative[ITERATIONS-1] ? z[ITERATIONS-1] + 16'd3 : z[ITERATIONS-1] + 16'd13;
  assign stored_bin = (weight[ITERATIONS-1] == 4'd0) ? 16'd0 : {weight[ITERATIONS-1], z_rounded[15:4]};

endmodule
