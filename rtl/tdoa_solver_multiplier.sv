// Three-stage signed 35 x 28 multiplier with an addend: Booth rows in carry-save form, then one add.
module tdoa_solver_multiplier (
  input  logic               clk,
  input  logic signed [34:0] x,
  input  logic signed [27:0] y,
  input  logic signed [62:0] addend,        // joins in the second stage, one cycle after x and y
  output logic signed [62:0] product
);

  // SIGN CONSTANT
  // Every Booth row is kept as 36 bits with its sign bit inverted, which adds
  // 2^35 at the row's place. This sum of -2^35 * 4^m over the fourteen rows
  // takes that back. Its low 35 bits are zero, so the last row's negation
  // bit goes into the same word.
  localparam logic [62:0] SIGN_CONSTANT = 63'(-(64'sd89478485 * 64'sd34359738368));

  // BOOTH DIGIT ROW
  function automatic logic [62:0] booth_row(input logic signed [34:0] multiplicand, input logic [2:0] digit,
                                            input int position);
    logic [35:0] magnitude;
    magnitude = '0;
    if (digit[1] ^ digit[0]) begin
      magnitude = 36'(multiplicand);
    end else if (digit == 3'b011 || digit == 3'b100) begin
      magnitude = {multiplicand, 1'b0};
    end
    if (digit[2] && !(digit[1] && digit[0])) begin
      magnitude = ~magnitude;
    end
    magnitude[35] = !magnitude[35];
    return 63'(magnitude) << (2 * position);
  endfunction

  function automatic logic booth_negative(input logic [2:0] digit);
    return digit[2] && !(digit[1] && digit[0]);
  endfunction

  function automatic logic [125:0] compress(input logic [62:0] a, input logic [62:0] b, input logic [62:0] c);
    logic [62:0] sum;
    logic [62:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  function automatic logic [125:0] reduce_six(input logic [5:0][62:0] rows);
    logic [3:0][62:0] level1;
    logic [2:0][62:0] level2;
    logic [1:0][62:0] level3;
    {level1[1], level1[0]} = compress(rows[0], rows[1], rows[2]);
    {level1[3], level1[2]} = compress(rows[3], rows[4], rows[5]);
    {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
    level2[2] = level1[3];
    {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
    return {level3[1], level3[0]};
  endfunction

  // STAGE 1: ROWS TO CARRY-SAVE FORM
  // Rows 0 to 5 and rows 6 to 11 are each reduced to a pair, and rows 12 and
  // 13 are registered as they are. Row 13 starts at bit 26, so the negation
  // bits of rows 0 to 12 (bits 0 to 24) go into its low bits. Its own
  // negation bit goes into the sign row.
  logic [5:0][62:0] low_rows;
  logic [5:0][62:0] high_rows;
  logic [1:0][62:0] low_pair;
  logic [1:0][62:0] high_pair;
  logic [62:0]      row_12;
  logic [62:0]      last_row;
  logic [62:0]      sign_row;

  always_comb begin
    logic [2:0] digit;
    for (int m = 0; m < 6; m++) begin
      digit = {y[2*m+1], y[2*m], (m == 0) ? 1'b0 : y[2*m-1]};
      low_rows[m] = booth_row(x, digit, m);
    end
    for (int m = 6; m < 12; m++) begin
      digit = y[2*m-1 +: 3];
      high_rows[m-6] = booth_row(x, digit, m);
    end
    row_12 = booth_row(x, y[23 +: 3], 12);
    last_row = booth_row(x, y[25 +: 3], 13);
    for (int m = 0; m < 13; m++) begin
      digit = {y[2*m+1], y[2*m], (m == 0) ? 1'b0 : y[2*m-1]};
      last_row[2*m] = booth_negative(digit);
    end
    sign_row = SIGN_CONSTANT;
    sign_row[26] = booth_negative(y[25 +: 3]);
    {low_pair[1], low_pair[0]} = reduce_six(low_rows);
    {high_pair[1], high_pair[0]} = reduce_six(high_rows);
  end

  logic [6:0][62:0] partial;

  always_ff @(posedge clk) begin
    partial <= {sign_row, last_row, row_12, high_pair[1], high_pair[0], low_pair[1], low_pair[0]};
  end

  // STAGE 2: SEVEN ROWS AND THE ADDEND
  // The sign row is constant but for one bit, so the compressor that takes it is mostly wiring.
  logic [4:0][62:0] merge_level1;
  logic [3:0][62:0] merge_level2;
  logic [2:0][62:0] merge_level3;
  logic [1:0][62:0] merge_level4;

  always_comb begin
    {merge_level1[1], merge_level1[0]} = compress(partial[0], partial[1], partial[2]);
    {merge_level1[3], merge_level1[2]} = compress(partial[3], partial[4], partial[5]);
    merge_level1[4] = partial[6];
    {merge_level2[1], merge_level2[0]} = compress(merge_level1[0], merge_level1[1], merge_level1[2]);
    {merge_level2[3], merge_level2[2]} = compress(merge_level1[3], merge_level1[4], addend);
    {merge_level3[1], merge_level3[0]} = compress(merge_level2[0], merge_level2[1], merge_level2[2]);
    merge_level3[2] = merge_level2[3];
    {merge_level4[1], merge_level4[0]} = compress(merge_level3[0], merge_level3[1], merge_level3[2]);
  end

  // STAGE 3: FINAL ADD
  logic [62:0] merged_sum;
  logic [62:0] merged_carry;

  always_ff @(posedge clk) begin
    merged_sum <= merge_level4[0];
    merged_carry <= merge_level4[1];
    product <= signed'(merged_sum + merged_carry);
  end

endmodule
