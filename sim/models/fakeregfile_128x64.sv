// Behavioural model of the fakeregfile_128x64 one-read one-write macro.
module fakeregfile_128x64 (
  output logic [63:0] rdata_out,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic        rclk,
  input  logic        wclk
);

  logic [63:0] memory [128];

  // WRITE PORT
  // A mask bit of 1 writes its data bit.
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // READ PORT
  // With one clock on both ports, a read of the address written in the same cycle returns
  // the old word, because the write lands after the edge. rdata_out holds while ren_in is low.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

endmodule
