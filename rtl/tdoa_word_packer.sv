// Beat control along the whitening pipeline, word packer and bank write registers.
module tdoa_word_packer
  import tdoa_pkg::*;
#(
  parameter int LATENCY = 12              // register stages of the whitening pipeline
) (
  input  logic                    clk,    // gated datapath clock
  input  logic                    rst,

  // BEAT AT THE PIPELINE INPUT
  input  logic                    beat_valid,
  input  logic                    beat_write,
  input  logic [2:0]              beat_trp,
  input  logic [7:0]              beat_index,
  input  logic                    beat_buffer,
  input  logic                    beat_close_after,
  input  logic                    beat_close_before,

  // WHITENED BINS AT THE PIPELINE OUTPUT
  input  logic [15:0]             even_bin,
  input  logic [15:0]             odd_bin,

  // BANK WRITE BUS
  output logic [NUM_TRP-1:0][1:0] bank_write,
  output logic [6:0]              bank_write_addr,
  output logic [63:0]             bank_write_data,
  output logic [1:0]              close_done,
  output logic                    active  // a beat or an output pulse needs the next clock edge
);

  typedef struct packed {
    logic       write;
    logic [2:0] trp;
    logic [7:0] index;
    logic       buffer;
    logic       close_after;
    logic       close_before;
  } control_t;

  // CONTROL DELAY LINE
  logic [LATENCY-1:0] valid;
  control_t           control [LATENCY];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[LATENCY-2:0], beat_valid};
    end
  end

  always_ff @(posedge clk) begin
    control[0] <= '{
      write:        beat_write,
      trp:          beat_trp,
      index:        beat_index,
      buffer:       beat_buffer,
      close_after:  beat_close_after,
      close_before: beat_close_before
    };
    for (int stage = 1; stage < LATENCY; stage++) begin
      control[stage] <= control[stage-1];
    end
  end

  // WORD PACKER
  // The first beat of every word is held per TRP until its second beat arrives.
  control_t                last;
  logic                    last_valid;
  logic [NUM_TRP-1:0][31:0] first_half;
  logic                    store_first;
  logic                    store_second;

  assign last = control[LATENCY-1];
  assign last_valid = valid[LATENCY-1];
  assign store_first = last_valid & last.write & !last.index[0];
  assign store_second = last_valid & last.write & last.index[0];

  always_ff @(posedge clk) begin
    if (store_first) begin
      first_half[last.trp] <= {odd_bin, even_bin};
    end
  end

  // BANK WRITE REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_write <= '0;
      bank_write_addr <= '0;
      close_done <= '0;
    end else begin
      bank_write <= '0;
      if (store_second) begin
        bank_write[last.trp][last.buffer] <= 1'b1;
        bank_write_addr <= last.index[7:1];
      end
      close_done[0] <= last_valid & ((last.close_after & !last.buffer) | (last.close_before & last.buffer));
      close_done[1] <= last_valid & ((last.close_after & last.buffer) | (last.close_before & !last.buffer));
    end
  end

  always_ff @(posedge clk) begin
    if (store_second) begin
      bank_write_data <= {odd_bin, even_bin, first_half[last.trp]};
    end
  end

  assign active = (|valid) | (|bank_write) | (|close_done);

endmodule
