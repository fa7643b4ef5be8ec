// Pair store, solve sequencing and result packet of the TDOA estimator.
module tdoa_solver
  import tdoa_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst,
  output logic        clock_enable,

  // PAIR RESULTS
  input  logic [LANES-1:0]                   pair_valid,
  input  logic [LANES-1:0]                   pair_slot,
  input  logic [LANES-1:0][4:0]              pair_index,
  input  logic [LANES-1:0]                   pair_detected,
  input  logic [LANES-1:0][DELAY_BITS-1:0]   pair_delay,
  input  logic [LANES-1:0][QUALITY_BITS-1:0] pair_quality,

  // DESCRIPTORS
  input  descriptor_t       descriptor [SLOTS],
  input  logic [SLOTS-1:0]  descriptor_valid,
  output logic [SLOTS-1:0]  slot_release,

  // RESULT FIFO
  output logic        fifo_write,
  output logic [63:0] fifo_write_data,
  output logic        fifo_write_last,
  input  logic        fifo_write_ready,
  input  logic        fifo_restart
);

  // PENDING PAIR RESULTS
  // Results are taken into one register per lane, so a result is never lost
  // while the other lane's result of the same cycle waits for the store port.
  logic [LANES-1:0]       pending_valid;
  logic [LANES-1:0]       pending_slot;
  logic [LANES-1:0][4:0]  pending_addr;
  logic [LANES-1:0][24:0] pending_word;
  logic [LANES-1:0]       pending_taken;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (rst) begin
        pending_valid[lane] <= 1'b0;
      end else if (pair_valid[lane]) begin
        pending_valid[lane] <= 1'b1;
      end else if (pending_taken[lane]) begin
        pending_valid[lane] <= 1'b0;
      end
      if (pair_valid[lane]) begin
        pending_slot[lane] <= pair_slot[lane];
        pending_addr[lane] <= pair_index[lane];
        pending_word[lane] <= {pair_detected[lane], pair_quality[lane], pair_delay[lane]};
      end
    end
  end

  // STORE WRITE SELECT
  logic [SLOTS-1:0]       store_write;
  logic [SLOTS-1:0][4:0]  store_write_addr;
  logic [SLOTS-1:0][24:0] store_write_word;

  always_comb begin
    pending_taken = '0;
    store_write = '0;
    store_write_addr = '0;
    store_write_word = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (pending_valid[lane] && pending_slot[lane] == 1'(slot) && !store_write[slot]) begin
          store_write[slot] = 1'b1;
          store_write_addr[slot] = pending_addr[lane];
          store_write_word[slot] = pending_word[lane];
          pending_taken[lane] = 1'b1;
        end
      end
    end
  end

  // DETECTED FLAGS PER SLOT
  logic [SLOTS-1:0][27:0] detected;

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (rst) begin
        detected[slot] <= '0;
      end else if (store_write[slot]) begin
        detected[slot][store_write_addr[slot]] <= store_write_word[slot][24];
      end
    end
  end

  // RESULTS RECEIVED PER SLOT
  typedef enum logic [1:0] {
    IDLE,
    SOLVE,
    PACKET,
    RELEASE
  } phase_t;

  phase_t       phase;
  logic         active_slot;
  logic [SLOTS-1:0][4:0] received;
  logic         slot_complete;

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (rst) begin
        received[slot] <= '0;
      end else if (phase == RELEASE && active_slot == 1'(slot)) begin
        received[slot] <= '0;
      end else if (store_write[slot]) begin
        received[slot] <= received[slot] + 5'd1;
      end
    end
  end

  assign slot_complete = descriptor_valid[active_slot]
                         && received[active_slot] == descriptor[active_slot].runnable_pairs;

  // PAIR STORE
  logic        engine_read;
  logic [4:0]  engine_read_addr;
  logic [SLOTS-1:0][27:0] store_read_data;
  logic [23:0] engine_read_word;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_store
    logic        read;
    logic [5:0]  addr;

    assign read = engine_read && active_slot == 1'(slot);
    assign addr = store_write[slot] ? {1'b0, store_write_addr[slot]} : {1'b0, engine_read_addr};

    tdoa_sram_64x28 u_sram (
      .clk   (clk),
      .ce    (store_write[slot] | read),
      .we    (store_write[slot]),
      .addr  (addr),
      .wdata ({3'b000, store_write_word[slot]}),
      .rdata (store_read_data[slot])
    );
  end

  assign engine_read_word = store_read_data[active_slot][23:0];

  // SOLVE
  logic        engine_start;
  logic        engine_done;
  logic [NUM_TRP-1:0] trp_valid;
  logic [4:0]  pairs_dropped;
  logic [6:0][DELAY_BITS-1:0]   trp_delay;
  logic [6:0][QUALITY_BITS-1:0] trp_quality;
  descriptor_t current;

  assign current = descriptor[active_slot];
  assign engine_start = phase == IDLE && slot_complete;

  tdoa_solver_engine u_engine (
    .clk               (clk),
    .rst               (rst),
    .start             (engine_start),
    .ref_trp           (current.ref_trp),
    .present           (current.present),
    .outlier_threshold (current.outlier_threshold),
    .pair_detected     (detected[active_slot]),
    .done              (engine_done),
    .store_read        (engine_read),
    .store_read_addr   (engine_read_addr),
    .store_read_word   (engine_read_word),
    .trp_valid         (trp_valid),
    .pairs_dropped     (pairs_dropped),
    .trp_delay         (trp_delay),
    .trp_quality       (trp_quality)
  );

  // PACKET BEATS
  logic [2:0]  beat;
  logic [2:0]  next_beat;
  logic [63:0] next_data;
  logic        transfer;

  assign transfer = fifo_write && fifo_write_ready && !fifo_restart;
  assign next_beat = (fifo_restart || phase != PACKET) ? 3'd0 : beat + 3'd1;

  always_comb begin
    logic [2:0] row;
    logic [2:0] trp;
    next_data = '0;
    row = (next_beat == 3'd0) ? 3'd0 : next_beat - 3'd1;
    trp = (row < current.ref_trp) ? row : row + 3'd1;
    if (next_beat == 3'd0) begin
      next_data[3:0] = current.tag;
      next_data[6:4] = current.ref_trp;
      next_data[15:8] = current.present;
      next_data[20:16] = pairs_dropped;
      next_data[31:24] = current.status;
      next_data[47:40] = trp_valid;
    end else begin
      next_data[2:0] = trp;
      next_data[3] = trp_valid[trp];
      next_data[15:8] = trp_quality[row];
      next_data[31:16] = trp_delay[row];
    end
  end

  // PHASE
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= IDLE;
      active_slot <= 1'b0;
      fifo_write <= 1'b0;
      fifo_write_last <= 1'b0;
      beat <= '0;
    end else begin
      case (phase)
        IDLE: begin
          if (slot_complete) begin
            phase <= SOLVE;
          end
        end
        SOLVE: begin
          if (engine_done) begin
            phase <= PACKET;
            fifo_write <= 1'b1;
            fifo_write_last <= 1'b0;
            beat <= 3'd0;
          end
        end
        PACKET: begin
          if (fifo_restart) begin
            fifo_write <= 1'b1;
            fifo_write_last <= 1'b0;
            beat <= 3'd0;
          end else if (transfer) begin
            if (beat == 3'd7) begin
              phase <= RELEASE;
              fifo_write <= 1'b0;
              fifo_write_last <= 1'b0;
            end else begin
              fifo_write_last <= next_beat == 3'd7;
              beat <= next_beat;
            end
          end
        end
        default: begin
          phase <= IDLE;
          active_slot <= !active_slot;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if ((phase == SOLVE && engine_done) || (phase == PACKET && (fifo_restart || transfer))) begin
      fifo_write_data <= next_data;
    end
  end

  assign slot_release = (phase == RELEASE) ? (SLOTS'(1) << active_slot) : '0;

  // CLOCK ENABLE
  assign clock_enable = (|pair_valid) || (|pending_valid) || phase != IDLE || slot_complete;

  // ASSERTION ENABLE
  // State is random until the reset has acted, so the assertions start after seven cycles of it.
  logic [2:0] reset_cycles = '0;
  logic       checks_on;

  always_ff @(posedge clk) begin
    if (rst && reset_cycles != 3'd7) begin
      reset_cycles <= reset_cycles + 3'd1;
    end
  end

  assign checks_on = (reset_cycles == 3'd7);

  // CHECKS
  for (genvar lane = 0; lane < LANES; lane++) begin : g_check
    a_pending_free : assert property (@(posedge clk) disable iff (rst || !checks_on)
      pair_valid[lane] |-> !pending_valid[lane] || pending_taken[lane]);
  end

  a_store_port : assert property (@(posedge clk) disable iff (rst || !checks_on)
    engine_read |-> !store_write[active_slot]);

endmodule
