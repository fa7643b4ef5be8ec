// Pivot reciprocal floor(2^36 / P), two quotient bits per cycle.
module tdoa_solver_divider (
  input  logic               clk,
  input  logic               rst,
  input  logic               start,
  input  logic signed [19:0] pivot,
  output logic               busy,
  output logic               done,
  output logic [25:0]        reciprocal
);

  logic [20:0] divisor;
  logic [20:0] divisor_x2;
  logic [20:0] divisor_x3;
  logic [18:0] remainder;
  logic [3:0]  count;

  // RADIX-4 STEP
  logic [20:0] shifted;
  logic [21:0] less_x1;
  logic [21:0] less_x2;
  logic [21:0] less_x3;
  logic [1:0]  digit;
  logic [18:0] next_remainder;

  assign shifted = {remainder, 2'b00};
  assign less_x1 = {1'b0, shifted} - {1'b0, divisor};
  assign less_x2 = {1'b0, shifted} - {1'b0, divisor_x2};
  assign less_x3 = {1'b0, shifted} - {1'b0, divisor_x3};

  always_comb begin
    if (!less_x3[21]) begin
      digit = 2'd3;
      next_remainder = less_x3[18:0];
    end else if (!less_x2[21]) begin
      digit = 2'd2;
      next_remainder = less_x2[18:0];
    end else if (!less_x1[21]) begin
      digit = 2'd1;
      next_remainder = less_x1[18:0];
    end else begin
      digit = 2'd0;
      next_remainder = shifted[18:0];
    end
  end

  // SEQUENCE
  // The remainder starts at 2^36 >> 26 = 1024, below every accepted pivot, so
  // thirteen steps over the zero bits below give all 26 quotient bits.
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
      count <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        if (pivot < 20'sd2048) begin
          done <= 1'b1;
        end else begin
          busy <= 1'b1;
          count <= 4'd13;
        end
      end else if (busy) begin
        count <= count - 4'd1;
        if (count == 4'd1) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      divisor <= 21'(pivot);
      divisor_x2 <= {pivot, 1'b0};
      remainder <= 19'd1024;
      reciprocal <= '0;
    end else if (busy) begin
      remainder <= next_remainder;
      reciprocal <= {reciprocal[23:0], digit};
    end
  end

  // 3P is formed during the first step, which cannot reach it (4 * 1024 < 3 * 2048).
  always_ff @(posedge clk) begin
    if (start) begin
      divisor_x3 <= '1;
    end else if (busy && count == 4'd13) begin
      divisor_x3 <= divisor + divisor_x2;
    end
  end

endmodule
