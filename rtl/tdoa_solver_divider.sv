// Pivot reciprocal floor(2^50 / P), one quotient bit per cycle.
module tdoa_solver_divider (
  input  logic               clk,
  input  logic               rst,
  input  logic               start,
  input  logic signed [27:0] pivot,
  output logic               busy,
  output logic               done,
  output logic [33:0]        reciprocal
);

  logic [26:0] divisor;
  logic [26:0] remainder;
  logic [5:0]  count;

  // RADIX-2 STEP
  logic [27:0] shifted;
  logic [28:0] difference;
  logic        quotient_bit;
  logic [26:0] next_remainder;

  assign shifted = {remainder, 1'b0};
  assign difference = {1'b0, shifted} - {2'b00, divisor};
  assign quotient_bit = !difference[28];
  assign next_remainder = quotient_bit ? difference[26:0] : shifted[26:0];

  // SEQUENCE
  // The remainder starts at 2^50 >> 34 = 65,536, below every accepted pivot,
  // so 34 steps over the zero bits below give all 34 quotient bits.
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
      count <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        if (pivot < 28'sd131072) begin
          done <= 1'b1;
        end else begin
          busy <= 1'b1;
          count <= 6'd34;
        end
      end else if (busy) begin
        count <= count - 6'd1;
        if (count == 6'd1) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // An accepted pivot is below 2^27, so its low 27 bits are the divisor.
  always_ff @(posedge clk) begin
    if (start) begin
      divisor <= pivot[26:0];
      remainder <= 27'd65536;
      reciprocal <= '0;
    end else if (busy) begin
      remainder <= next_remainder;
      reciprocal <= {reciprocal[32:0], quotient_bit};
    end
  end

endmodule
