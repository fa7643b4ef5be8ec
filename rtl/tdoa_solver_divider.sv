// Pivot reciprocal floor(2^36 / P), one quotient bit per cycle.
module tdoa_solver_divider (
  input  logic               clk,
  input  logic               rst,
  input  logic               start,
  input  logic signed [19:0] pivot,
  output logic               busy,
  output logic               done,
  output logic [27:0]        reciprocal
);

  logic [18:0] divisor;
  logic [18:0] remainder;
  logic [4:0]  count;

  // RADIX-2 STEP
  logic [19:0] shifted;
  logic [20:0] difference;
  logic        quotient_bit;
  logic [18:0] next_remainder;

  assign shifted = {remainder, 1'b0};
  assign difference = {1'b0, shifted} - {2'b00, divisor};
  assign quotient_bit = !difference[20];
  assign next_remainder = quotient_bit ? difference[18:0] : shifted[18:0];

  // SEQUENCE
  // The remainder starts at 2^36 >> 28 = 256, below every accepted pivot, so
  // 28 steps over the zero bits below give all 28 quotient bits.
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
      count <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        if (pivot < 20'sd512) begin
          done <= 1'b1;
        end else begin
          busy <= 1'b1;
          count <= 5'd28;
        end
      end else if (busy) begin
        count <= count - 5'd1;
        if (count == 5'd1) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // An accepted pivot is below 2^19, so its low 19 bits are the divisor.
  always_ff @(posedge clk) begin
    if (start) begin
      divisor <= pivot[18:0];
      remainder <= 19'd256;
      reciprocal <= '0;
    end else if (busy) begin
      remainder <= next_remainder;
      reciprocal <= {reciprocal[26:0], quotient_bit};
    end
  end

endmodule
