// One-read one-write 128x64 register-file wrapper on a single clock, each port clocked only when it is enabled.
module tdoa_regfile_128x64 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        read_enable,
  input  logic [6:0]  read_addr,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  // CLOCK GATES
  // Each port does nothing on an edge with its enable low, so its clock is gated by that enable.
  logic read_gclk;
  logic write_gclk;

  tdoa_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (test_enable),
    .gclk        (read_gclk)
  );

  tdoa_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (test_enable),
    .gclk        (write_gclk)
  );

  // MACRO
  fakeregfile_128x64 u_macro (
    .rclk      (read_gclk),
    .wclk      (write_gclk),
    .ren_in    (read_enable),
    .raddr_in  (read_addr),
    .rdata_out (read_data),
    .wen_in    (write_enable),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

endmodule
