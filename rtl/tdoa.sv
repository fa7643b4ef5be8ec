// Inter-TRP differential arrival-time estimator, top level.
module tdoa
  import tdoa_pkg::*;
#(
  parameter int LANES = 2
) (
  // CLOCKS AND RESETS
  input  logic        core_clk,
  input  logic        l2_clk,
  input  logic        core_rst_n,
  input  logic        l2_rst_n,

  // INGRESS, CORE_CLK
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,
  input  logic [2:0]  in_trp,
  input  logic [3:0]  in_occ,
  input  logic        in_cfg,
  input  logic        in_last,

  // RESULTS, L2_CLK
  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data,
  output logic        res_last,

  // SCAN
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // RESETS
  logic core_rst_n_sync;
  logic l2_rst_n_sync;
  logic ingress_rst;
  logic sched_rst;
  logic solver_rst;
  logic [LANES-1:0] lane_rst;
  logic core_released;

  tdoa_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_rst_n_sync)
  );

  tdoa_reset_sync u_l2_reset_sync (
    .clk       (l2_clk),
    .rst_n_in  (l2_rst_n),
    .rst_n_out (l2_rst_n_sync)
  );

  tdoa_reset_dist #(
    .LANES (LANES)
  ) u_reset_dist (
    .clk         (core_clk),
    .rst_n_sync  (core_rst_n_sync),
    .ingress_rst (ingress_rst),
    .sched_rst   (sched_rst),
    .solver_rst  (solver_rst),
    .lane_rst    (lane_rst),
    .released    (core_released)
  );

  // CLOCK GATES
  logic ingress_clock_enable;
  logic ingress_gclk;
  logic solver_clock_enable;
  logic solver_gclk;
  logic [LANES-1:0] lane_clock_enable;
  logic [LANES-1:0] lane_gclk;

  tdoa_clock_gate u_ingress_gate (
    .clk         (core_clk),
    .enable      (ingress_clock_enable | ingress_rst),
    .test_enable (scan_en),
    .gclk        (ingress_gclk)
  );

  tdoa_clock_gate u_solver_gate (
    .clk         (core_clk),
    .enable      (solver_clock_enable | solver_rst),
    .test_enable (scan_en),
    .gclk        (solver_gclk)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_gate
    tdoa_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (lane_clock_enable[lane] | lane_rst[lane]),
      .test_enable (scan_en),
      .gclk        (lane_gclk[lane])
    );
  end

  // INGRESS
  logic [NUM_TRP-1:0][1:0] bank_write;
  logic [6:0]  bank_write_addr;
  logic [63:0] bank_write_data;
  logic [1:0]  buffer_full;
  descriptor_t buffer_descriptor [2];
  logic [1:0]  buffer_release;
  logic        close_allowed;

  tdoa_ingress u_ingress (
    .clk                 (core_clk),
    .datapath_clk        (ingress_gclk),
    .rst                 (ingress_rst),
    .rst_n_async         (core_rst_n_sync),
    .released            (core_released),
    .datapath_enable     (ingress_clock_enable),
    .in_valid            (in_valid),
    .in_ready            (in_ready),
    .in_data             (in_data),
    .in_trp              (in_trp),
    .in_occ              (in_occ),
    .in_cfg              (in_cfg),
    .in_last             (in_last),
    .bank_write          (bank_write),
    .bank_write_addr     (bank_write_addr),
    .bank_write_data     (bank_write_data),
    .buffer_full         (buffer_full),
    .buffer_descriptor   (buffer_descriptor),
    .buffer_release      (buffer_release),
    .close_allowed       (close_allowed)
  );

  // BANKS
  logic                    bank_read;
  logic                    bank_read_buffer;
  logic [NUM_TRP-1:0]      bank_read_trp;
  logic [6:0]              bank_read_addr;
  logic [NUM_TRP-1:0][1:0][63:0] bank_read_data;

  for (genvar trp = 0; trp < NUM_TRP; trp++) begin : g_trp
    tdoa_bank u_bank (
      .clk          (core_clk),
      .test_enable  (scan_en),
      .write        (bank_write[trp]),
      .write_addr   (bank_write_addr),
      .write_data   (bank_write_data),
      .read         (bank_read & bank_read_trp[trp]),
      .read_buffer  (bank_read_buffer),
      .read_addr    (bank_read_addr),
      .read_data    (bank_read_data[trp])
    );
  end

  // The ingress writes only a filling buffer and the scheduler reads only a processing one. State is
  // random until the reset has acted, so the check starts after seven cycles of it.
  logic [2:0] reset_cycles = '0;
  logic       checks_on;

  always_ff @(posedge core_clk) begin
    if (sched_rst && reset_cycles != 3'd7) begin
      reset_cycles <= reset_cycles + 3'd1;
    end
  end

  assign checks_on = (reset_cycles == 3'd7);

  for (genvar trp = 0; trp < NUM_TRP; trp++) begin : g_bank_check
    for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
      assert property (@(posedge core_clk) disable iff (sched_rst || !checks_on)
                       bank_write[trp][buffer] |-> !(bank_read && bank_read_trp[trp] && bank_read_buffer == 1'(buffer)));
    end
  end

  // SCHEDULER
  descriptor_t             descriptor [SLOTS];
  logic [SLOTS-1:0]        descriptor_valid;
  logic [SLOTS-1:0]        slot_release;
  logic                    operand_load;
  logic                    operand_buffer;
  logic [LANES-1:0][2:0]   operand_trp_a;
  logic [LANES-1:0][2:0]   operand_trp_b;
  logic [1:0]              operand_bin;
  logic [LANES-1:0]        lane_first;
  logic [LANES-1:0]        lane_live;
  logic [LANES-1:0]        lane_slot;
  logic [LANES-1:0][4:0]   lane_pair;
  logic [LANES-1:0]        lane_busy;

  tdoa_sched #(
    .LANES (LANES)
  ) u_sched (
    .clk                (core_clk),
    .rst                (sched_rst),
    .buffer_full        (buffer_full),
    .buffer_descriptor  (buffer_descriptor),
    .buffer_release     (buffer_release),
    .close_allowed      (close_allowed),
    .bank_read          (bank_read),
    .bank_read_buffer   (bank_read_buffer),
    .bank_read_trp      (bank_read_trp),
    .bank_read_addr     (bank_read_addr),
    .operand_load       (operand_load),
    .operand_buffer     (operand_buffer),
    .operand_trp_a      (operand_trp_a),
    .operand_trp_b      (operand_trp_b),
    .operand_bin        (operand_bin),
    .lane_clock_enable  (lane_clock_enable),
    .lane_first         (lane_first),
    .lane_live          (lane_live),
    .lane_slot          (lane_slot),
    .lane_pair          (lane_pair),
    .lane_busy          (lane_busy),
    .descriptor         (descriptor),
    .descriptor_valid   (descriptor_valid),
    .slot_release       (slot_release)
  );

  // CROSSBAR
  logic [LANES-1:0][15:0] lane_bin_a;
  logic [LANES-1:0][15:0] lane_bin_b;

  tdoa_xbar #(
    .LANES (LANES)
  ) u_xbar (
    .clk            (core_clk),
    .bank_read_data (bank_read_data),
    .operand_load   (operand_load),
    .operand_buffer (operand_buffer),
    .operand_trp_a  (operand_trp_a),
    .operand_trp_b  (operand_trp_b),
    .operand_bin    (operand_bin),
    .lane_bin_a     (lane_bin_a),
    .lane_bin_b     (lane_bin_b)
  );

  // LANES
  logic [SLOTS-1:0][8:0]  window_start;
  logic [SLOTS-1:0][6:0]  window_length;
  logic [SLOTS-1:0][12:0] detect_threshold;
  logic [LANES-1:0]       pair_valid;
  logic [LANES-1:0]       pair_slot;
  logic [LANES-1:0][4:0]  pair_index;
  logic [LANES-1:0]       pair_detected;
  logic [LANES-1:0][DELAY_BITS-1:0]   pair_delay;
  logic [LANES-1:0][QUALITY_BITS-1:0] pair_quality;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_window
    assign window_start[slot] = descriptor[slot].window_start;
    assign window_length[slot] = descriptor[slot].window_length;
    assign detect_threshold[slot] = descriptor[slot].detect_threshold;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    tdoa_lane u_lane (
      .clk              (lane_gclk[lane]),
      .test_enable      (scan_en),
      .rst              (lane_rst[lane]),
      .in_first         (lane_first[lane]),
      .in_live          (lane_live[lane]),
      .in_slot          (lane_slot[lane]),
      .in_pair          (lane_pair[lane]),
      .in_bin_a         (lane_bin_a[lane]),
      .in_bin_b         (lane_bin_b[lane]),
      .window_start     (window_start),
      .window_length    (window_length),
      .detect_threshold (detect_threshold),
      .busy             (lane_busy[lane]),
      .result_valid     (pair_valid[lane]),
      .result_slot      (pair_slot[lane]),
      .result_pair      (pair_index[lane]),
      .result_detected  (pair_detected[lane]),
      .result_delay     (pair_delay[lane]),
      .result_quality   (pair_quality[lane])
    );
  end

  // SOLVER
  logic        fifo_write;
  logic [63:0] fifo_write_data;
  logic        fifo_write_last;
  logic        fifo_write_ready;
  logic        fifo_restart;

  tdoa_solver #(
    .LANES (LANES)
  ) u_solver (
    .clk               (solver_gclk),
    .rst               (solver_rst),
    .clock_enable      (solver_clock_enable),
    .pair_valid        (pair_valid),
    .pair_slot         (pair_slot),
    .pair_index        (pair_index),
    .pair_detected     (pair_detected),
    .pair_delay        (pair_delay),
    .pair_quality      (pair_quality),
    .descriptor        (descriptor),
    .descriptor_valid  (descriptor_valid),
    .slot_release      (slot_release),
    .fifo_write        (fifo_write),
    .fifo_write_data   (fifo_write_data),
    .fifo_write_last   (fifo_write_last),
    .fifo_write_ready  (fifo_write_ready),
    .fifo_restart      (fifo_restart)
  );

  // RESULT FIFO
  tdoa_result_fifo u_result_fifo (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n_sync),
    .l2_clk           (l2_clk),
    .l2_rst_n         (l2_rst_n_sync),
    .write            (fifo_write),
    .write_data       (fifo_write_data),
    .write_last       (fifo_write_last),
    .write_ready      (fifo_write_ready),
    .restart          (fifo_restart),
    .res_valid        (res_valid),
    .res_ready        (res_ready),
    .res_data         (res_data),
    .res_last         (res_last)
  );

  // SCAN
  // Chains are stitched after placement; the ports stand here so that the RTL and the layout agree.
  assign scan_out = '0;

endmodule
