// Testbench that records the switching activity of the block idling after reset.
module tdoa_idle_tb;
  timeunit 1ns;
  timeprecision 10fs;

  // TIMING
  // core_clk runs at the 1,105.92 MHz grade unless +core_period_ns gives the other.
  real core_period_ns = 0.9042;
  localparam real L2_PERIOD_NS = 1.6667;
  localparam real L2_PHASE_NS = 0.3173;
  localparam real DRIVE_DELAY_NS = 0.1;
  localparam int RESET_CYCLES = 32;
  localparam int SETTLE_CYCLES = 200;
  localparam int DEFAULT_WINDOW_CYCLES = 2000;

  // CLOCKS
  logic core_clk = 1'b0;
  logic l2_clk = 1'b0;

  initial begin
    void'($value$plusargs("core_period_ns=%f", core_period_ns));
    forever #(core_period_ns / 2) core_clk = ~core_clk;
  end

  initial begin
    #(L2_PHASE_NS);
    forever #(L2_PERIOD_NS / 2) l2_clk = ~l2_clk;
  end

  // DESIGN
  // Every input but the clocks, the resets and res_ready stays at 0 from time 0.
  logic        core_rst_n = 1'b0;
  logic        l2_rst_n = 1'b0;
  logic        in_ready;
  logic        res_valid;
  logic [63:0] res_data;
  logic        res_last;
  logic [15:0] scan_out;

  tdoa u_dut (
    .core_clk   (core_clk),
    .l2_clk     (l2_clk),
    .core_rst_n (core_rst_n),
    .l2_rst_n   (l2_rst_n),
    .in_valid   (1'b0),
    .in_ready   (in_ready),
    .in_data    (64'd0),
    .in_trp     (3'd0),
    .in_occ     (4'd0),
    .in_cfg     (1'b0),
    .in_last    (1'b0),
    .res_valid  (res_valid),
    .res_ready  (1'b1),
    .res_data   (res_data),
    .res_last   (res_last),
    .scan_en    (1'b0),
    .scan_in    (16'd0),
    .scan_out   (scan_out)
  );

  // RESET AND WINDOW
  // Both resets are held from time 0 for 32 core_clk periods, the core reset's minimum length, which
  // also spans 17 rising edges of l2_clk. The window starts a quarter period after a rising edge of
  // core_clk, so that it holds exactly as many rising and falling edges as it has cycles. The marker is
  // dumped with the design and toggles at the window's end, which gives the dump its last time stamp.
  logic  window_end = 1'b0;
  string dump_file;
  int    window_cycles;

  initial begin
    if (!$value$plusargs("vcd=%s", dump_file)) begin
      $fatal(1, "IDLE FAIL: no +vcd=FILE given");
    end
    if (!$value$plusargs("window_cycles=%d", window_cycles)) begin
      window_cycles = DEFAULT_WINDOW_CYCLES;
    end

    #(RESET_CYCLES * core_period_ns + DRIVE_DELAY_NS);
    core_rst_n = 1'b1;
    l2_rst_n = 1'b1;
    $display("resets released at %0.4f ns after %0d core_clk cycles", $realtime, RESET_CYCLES);

    repeat (SETTLE_CYCLES) @(posedge core_clk);
    #(core_period_ns / 4);
    if (in_ready !== 1'b1 || res_valid !== 1'b0) begin
      $error("IDLE FAIL: in_ready is %b and res_valid %b after reset, ready and empty expected", in_ready, res_valid);
    end
    $display("window starts at %0.4f ns, %0d core_clk cycles after release", $realtime, SETTLE_CYCLES);
    $dumpfile(dump_file);
    $dumpvars(0, u_dut, window_end);

    #(window_cycles * core_period_ns);
    window_end = 1'b1;
    $display("window ends at %0.4f ns after %0d core_clk cycles", $realtime, window_cycles);
    $display("IDLE DONE");
    $finish;
  end

endmodule
