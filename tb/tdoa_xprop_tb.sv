// Four-state testbench that checks that no control output is unknown after reset.
module tdoa_xprop_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // TIMING
  localparam real CORE_PERIOD_NS = 0.9042;
  localparam real L2_PERIOD_NS = 1.6667;
  localparam real L2_PHASE_NS = 0.3173;
  localparam real SAMPLE_LEAD_NS = 0.02;
  localparam real DRIVE_DELAY_NS = 0.1;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int L2_RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 4;           // checks start this many cycles after release
  localparam int IDLE_CYCLES = 1000;
  localparam int RUN_CYCLES = 6000;
  localparam int PACKETS = 2;

  // CLOCKS
  logic core_clk = 1'b0;
  logic l2_clk = 1'b0;

  always #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;

  initial begin
    #(L2_PHASE_NS);
    forever #(L2_PERIOD_NS / 2) l2_clk = ~l2_clk;
  end

  // DESIGN
  // Only the pins are driven. Every register and memory starts unknown.
  logic        core_rst_n;
  logic        l2_rst_n;
  logic        in_valid;
  logic        in_ready;
  logic [63:0] in_data;
  logic [2:0]  in_trp;
  logic [3:0]  in_occ;
  logic        in_cfg;
  logic        in_last;
  logic        res_valid;
  logic        res_ready;
  logic [63:0] res_data;
  logic        res_last;
  logic [15:0] scan_out;

  tdoa u_dut (
    .core_clk   (core_clk),
    .l2_clk     (l2_clk),
    .core_rst_n (core_rst_n),
    .l2_rst_n   (l2_rst_n),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_data    (in_data),
    .in_trp     (in_trp),
    .in_occ     (in_occ),
    .in_cfg     (in_cfg),
    .in_last    (in_last),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data),
    .res_last   (res_last),
    .scan_en    (1'b0),
    .scan_in    (16'd0),
    .scan_out   (scan_out)
  );

  // RESETS
  // Both pins fall just after time 0 and each is released at its minimum length, counted in rising
  // edges of its own clock.
  int unsigned core_cycle;              // rising edges since the checks began
  int unsigned l2_cycle;
  bit          core_checked;
  bit          l2_checked;
  int unsigned failures;

  initial begin
    #(DRIVE_DELAY_NS);
    core_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    #(DRIVE_DELAY_NS);
    core_rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    core_checked = 1'b1;
  end

  initial begin
    #(DRIVE_DELAY_NS);
    l2_rst_n = 1'b0;
    repeat (L2_RESET_CYCLES) @(posedge l2_clk);
    #(DRIVE_DELAY_NS);
    l2_rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge l2_clk);
    l2_checked = 1'b1;
  end

  // CHECKS
  // Outputs are sampled just before each rising edge of their own clock.
  always @(posedge core_clk) if (core_checked) core_cycle++;
  always @(posedge l2_clk) if (l2_checked) l2_cycle++;

  function automatic void report(input string text);
    failures++;
    if (failures <= 10) $display("XPROP FAIL: %s", text);
  endfunction

  always begin
    @(posedge core_clk);
    #(CORE_PERIOD_NS - SAMPLE_LEAD_NS);
    if (core_checked && $isunknown(in_ready)) begin
      report($sformatf("in_ready is %b at core cycle %0d", in_ready, core_cycle));
    end
  end

  // A netlist drives scan_out from the last flop of each chain, which may have no reset, so unknown
  // cycles there are counted and not failed. The RTL ties scan_out low.
  int unsigned scan_out_unknown;

  always begin
    @(posedge core_clk);
    #(CORE_PERIOD_NS - SAMPLE_LEAD_NS);
    if (core_checked && $isunknown(scan_out)) scan_out_unknown++;
  end

  always begin
    @(posedge l2_clk);
    #(L2_PERIOD_NS - SAMPLE_LEAD_NS);
    if (l2_checked && ($isunknown(res_valid) || $isunknown(res_last))) begin
      report($sformatf("res_valid is %b and res_last %b at l2 cycle %0d", res_valid, res_last, l2_cycle));
    end
  end

  // RESULT PORT
  // res_ready follows a fixed pseudo-random sequence, so that beats wait on the port.
  int unsigned packets;
  logic [15:0] ready_sequence = 16'hace1;

  initial begin
    res_ready = 1'b0;
    forever begin
      @(posedge l2_clk);
      if (l2_checked && res_valid === 1'b1 && res_ready && res_last === 1'b1) packets++;
      #(DRIVE_DELAY_NS);
      ready_sequence = {ready_sequence[14:0], ready_sequence[15] ^ ready_sequence[13] ^ ready_sequence[12] ^ ready_sequence[10]};
      res_ready = l2_checked && ready_sequence[0];
    end
  end

  // INGRESS
  // Between beats the data pins are left unknown, as a source may leave them. in_last and in_cfg
  // stay driven, because in_ready depends on them in the same cycle.
  task automatic idle();
    in_valid = 1'b0;
    in_data = 'x;
    in_trp = 'x;
    in_occ = 'x;
    in_cfg = 1'b0;
    in_last = 1'b0;
  endtask

  task automatic send(input logic [2:0] trp, input logic [3:0] tag, input logic last, input logic [63:0] data);
    in_valid = 1'b1;
    in_data = data;
    in_trp = trp;
    in_occ = tag;
    in_cfg = 1'b0;
    in_last = last;
    do begin
      @(posedge core_clk);
    end while (in_ready !== 1'b1);
    #(DRIVE_DELAY_NS);
    idle();
  endtask

  // The first burst gives an occasion with every TRP absent, whose packet leaves at once. The second
  // gives TRPs 0 and 1 in full, so one pair runs through a lane and the solver.
  initial begin
    idle();
    wait (core_checked && l2_checked);
    repeat (IDLE_CYCLES) @(posedge core_clk);
    #(DRIVE_DELAY_NS);
    for (int beat = 0; beat < 24; beat++) begin
      send(3'(beat % 8), 4'd5, beat == 23, {$urandom, $urandom});
    end
    repeat (200) @(posedge core_clk);
    #(DRIVE_DELAY_NS);
    for (int beat = 0; beat < 512; beat++) begin
      send(3'(beat / 256), 4'd6, beat == 511, {$urandom, $urandom});
    end
  end

  // END
  initial begin
    wait (core_checked && l2_checked);
    repeat (IDLE_CYCLES + RUN_CYCLES) @(posedge core_clk);
    $display("checked %0d core cycles and %0d l2 cycles from %0d cycles after release, %0d packets out",
             core_cycle, l2_cycle, SETTLE_CYCLES, packets);
    $display("scan_out unknown in %0d of them (not a control output)", scan_out_unknown);
    if (packets < PACKETS) begin
      report($sformatf("%0d packets came out, %0d expected, so the port was not exercised", packets, PACKETS));
    end
    if (failures != 0) begin
      $error("XPROP FAIL: %0d unknown or missing outputs", failures);
    end else begin
      $display("XPROP PASS");
    end
    $finish;
  end

endmodule
