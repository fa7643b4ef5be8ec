// Testbench of the solver's multiplier against the exact product and addend.
module tdoa_solver_multiplier_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int RANDOM_PRODUCTS = 200000;

  logic               clk = 1'b0;
  logic signed [34:0] x = '0;
  logic signed [27:0] y = '0;
  logic signed [62:0] addend = '0;
  logic signed [62:0] product;

  always #0.5 clk = !clk;

  tdoa_solver_multiplier dut (
    .clk     (clk),
    .x       (x),
    .y       (y),
    .addend  (addend),
    .product (product)
  );

  // EXPECTED PRODUCTS
  // x and y enter with one edge, the addend with the next, and the product
  // stands after the third.
  logic signed [62:0] expected [$];
  logic signed [62:0] pending_product;
  logic signed [62:0] pending_addend;
  int checked = 0;
  int errors = 0;

  task automatic apply(logic signed [34:0] next_x, logic signed [27:0] next_y, logic signed [62:0] next_addend);
    @(negedge clk);
    x = next_x;
    y = next_y;
    pending_product = 63'(next_x) * 63'(next_y);
    pending_addend = next_addend;
    @(negedge clk);
    addend = pending_addend;
    expected.push_back(pending_product + pending_addend);
    @(negedge clk);
    @(negedge clk);
    if (product !== expected[0]) begin
      if (errors < 10) begin
        $display("ERROR x %0d y %0d addend %0d: product %0d, expected %0d", next_x, next_y, next_addend,
                 product, expected[0]);
      end
      errors++;
    end
    void'(expected.pop_front());
    checked++;
  endtask

  // CASES
  logic signed [34:0] corner_x [6] = '{35'sd0, 35'sd1, -35'sd1, 35'sh3_ffff_ffff, -35'sh4_0000_0000, 35'sh2_aaaa_aaaa};
  logic signed [27:0] corner_y [6] = '{28'sd0, 28'sd1, -28'sd1, 28'sh7ff_ffff, -28'sh800_0000, 28'sh555_5555};

  initial begin
    foreach (corner_x[i]) begin
      foreach (corner_y[j]) begin
        apply(corner_x[i], corner_y[j], 63'sd0);
        apply(corner_x[i], corner_y[j], 63'sd1 <<< 49);
        apply(corner_x[i], corner_y[j], -63'sd1);
      end
    end
    for (int number = 0; number < RANDOM_PRODUCTS; number++) begin
      logic signed [62:0] random_addend;
      random_addend = 63'(signed'({$urandom(), $urandom()}));
      case (number % 4)
        0: random_addend = 63'sd0;
        1: random_addend = 63'sd1 <<< (23 + 2 * ($urandom() % 2) + 24 * ($urandom() % 2));
        2: random_addend = random_addend >>> 27;
        default: begin
        end
      endcase
      apply(35'(signed'({$urandom(), $urandom()})), 28'($urandom()), random_addend);
    end
    if (errors == 0) begin
      $display("PASS tdoa_solver_multiplier_tb: %0d products", checked);
    end else begin
      $display("FAIL tdoa_solver_multiplier_tb: %0d of %0d products wrong", errors, checked);
    end
    $finish;
  end

endmodule
