// Scan shift testbench that sends a known pattern through each of the 16 chains of the netlist.
`timescale 1ns/1ps

module tdoa_scan_tb;

  localparam int CHAINS = 16;
  localparam int CORE_CHAINS = 15;
  localparam int PATTERN_BITS = 64;
  localparam int TAIL_BITS = 8;

  // CLOCKS
  // Shift runs both clocks at 100 MHz. The l2_clk edges are offset so that the domains never share a
  // time step.
  logic core_clk = 1'b0;
  logic l2_clk = 1'b0;

  always #5 core_clk = ~core_clk;

  initial begin
    #3;
    forever #5 l2_clk = ~l2_clk;
  end

  // DESIGN
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic        in_ready;
  logic        res_valid;
  logic [63:0] res_data;
  logic        res_last;

  tdoa u_dut (
    .core_clk   (core_clk),
    .l2_clk     (l2_clk),
    .core_rst_n (1'b0),
    .l2_rst_n   (1'b0),
    .in_valid   (1'b0),
    .in_ready   (in_ready),
    .in_data    (64'd0),
    .in_trp     (3'd0),
    .in_occ     (4'd0),
    .in_cfg     (1'b0),
    .in_last    (1'b0),
    .res_valid  (res_valid),
    .res_ready  (1'b0),
    .res_data   (res_data),
    .res_last   (res_last),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // SETTINGS
  int unsigned scan_flops;      // SDFH cells in the netlist
  int unsigned limit;           // cycles allowed for one chain to give its first bit
  logic [15:0] invert;          // chains whose path holds an odd number of inversions
  logic [15:0] traced;          // chains whose polarity the netlist gave

  initial begin
    if (!$value$plusargs("scan_flops=%d", scan_flops) || !$value$plusargs("limit=%d", limit) ||
        !$value$plusargs("invert=%h", invert) || !$value$plusargs("traced=%h", traced)) begin
      $fatal(1, "SCAN FAIL: +scan_flops, +limit, +invert and +traced are required");
    end
  end

  // CHAIN SHIFT
  int unsigned length [CHAINS];
  bit          passed [CHAINS];
  logic        inverting [CHAINS];
  string       verdict [CHAINS];

  task automatic next_cycle(input int chain);
    if (chain < CORE_CHAINS) begin
      @(negedge core_clk);
    end else begin
      @(negedge l2_clk);
    end
  endtask

  function automatic logic [PATTERN_BITS-1:0] chain_pattern(input int chain);
    logic [31:0] state;
    logic [PATTERN_BITS-1:0] pattern;
    state = 32'h9e37_79b9 * (chain + 1);
    for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      pattern[bit_index] = state[0];
    end
    // The first bit marks the front of the pattern against the zeros of the flush.
    pattern[0] = 1'b1;
    return pattern;
  endfunction

  // Zeros are shifted in from the start, and the output becomes known once they reach it, after as
  // many edges as the chain has flops. The pattern follows, and its first bit must come out after
  // the same number of edges.
  task automatic shift_chain(input int chain);
    logic [PATTERN_BITS-1:0] pattern;
    logic steady;
    int unsigned flush_length;
    int unsigned cycle;
    logic out;

    pattern = chain_pattern(chain);
    flush_length = 0;
    for (cycle = 1; cycle <= limit; cycle++) begin
      next_cycle(chain);
      if (!$isunknown(scan_out[chain])) begin
        flush_length = cycle;
        break;
      end
    end
    if (flush_length == 0) begin
      verdict[chain] = $sformatf("no known bit out after %0d cycles", limit);
      return;
    end
    steady = scan_out[chain];
    inverting[chain] = steady;
    if (traced[chain] && steady != invert[chain]) begin
      verdict[chain] = $sformatf("zeros come out as %b, but the netlist gives %s", steady,
                                 invert[chain] ? "an inverting path" : "a non-inverting path");
      return;
    end

    // PATTERN
    scan_in[chain] = pattern[0];
    length[chain] = 0;
    for (cycle = 1; cycle < limit + PATTERN_BITS + TAIL_BITS; cycle++) begin
      next_cycle(chain);
      out = scan_out[chain];
      scan_in[chain] = cycle < PATTERN_BITS ? pattern[cycle] : 1'b0;
      if (length[chain] == 0) begin
        if (out === steady) continue;
        length[chain] = cycle;
        if (length[chain] != flush_length) begin
          verdict[chain] = $sformatf("pattern front after %0d cycles, zeros after %0d", cycle, flush_length);
          return;
        end
      end
      if (cycle < length[chain] + PATTERN_BITS) begin
        if (out !== (pattern[cycle - length[chain]] ^ steady)) begin
          verdict[chain] = $sformatf("pattern bit %0d came out as %b", cycle - length[chain], out);
          return;
        end
      end else if (cycle < length[chain] + PATTERN_BITS + TAIL_BITS) begin
        if (out !== steady) begin
          verdict[chain] = $sformatf("bit %0d after the pattern came out as %b", cycle - length[chain] - PATTERN_BITS, out);
          return;
        end
      end else begin
        break;
      end
    end
    if (length[chain] == 0) begin
      verdict[chain] = "pattern never came out";
      return;
    end
    passed[chain] = 1'b1;
  endtask

  // RUN
  initial begin
    int unsigned total;
    int unsigned failures;

    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int this_chain = chain;
      fork
        shift_chain(this_chain);
      join_none
    end
    wait fork;

    total = 0;
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      total += length[chain];
      if (!passed[chain]) failures++;
      $display("chain %2d  length %5d  %s  %s  %s", chain, length[chain], passed[chain] ? "PASS" : "FAIL",
               chain < CORE_CHAINS ? "core_clk" : "l2_clk", !passed[chain] ? verdict[chain] :
               inverting[chain] ? "pattern out, inverted" : "pattern out");
    end
    $display("chains hold %0d flops, the netlist has %0d scan flops", total, scan_flops);
    if (total != scan_flops) failures++;
    if (failures != 0) begin
      $error("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
