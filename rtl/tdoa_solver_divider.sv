// Pivot reciprocal floor(2^42 / P), one quotient bit per cycle.
module tdoa_solver_divider (
  input  logic               clk,
  input  logic               rst,
  input  logic               start,
  input  logic signed [23:0] pivot,
  output logic               busy,
  output logic               done,
  output logic [29:0]        reciprocal
);

  logic [22:0] divisor;
  logic [22:0] remainder;
  logic [4:0]  count;

  // RADIX-2 STEP
  logic [23:0] shifted;
  logic [24:0] difference;
  logic        quotient_bit;
  logic [22:0] next_remainder;

  assign shifted = {remainder, 1'b0};
  assign difference = {1'b0, shifted} - {2'b00, divisor};
  assign quotient_bit = !difference[24];
  assign next_remainder = quotient_bit ? difference[22:0] : shifted[22:0];

  // SEQUENCE
  // The remainder starts at 2^42 >> 30 = 4096, below every accepted pivot, so
  // 30 steps over the zero bits below give all 30 quotient bits.
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
      count <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        if (pivot < 24'sd8192) begin
          done <= 1'b1;
        end else begin
          busy <= 1'b1;
          count <= 5'd30;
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

  // An accepted pivot is below 2^23, so its low 23 bits are the divisor.
  always_ff @(posedge clk) begin
    if (start) begin
      divisor <= pivot[22:0];
      remainder <= 23'd4096;
      reciprocal <= '0;
    end else if (busy) begin
      remainder <= next_remainder;
      reciprocal <= {reciprocal[28:0], quotient_bit};
    end
  end

endmodule
