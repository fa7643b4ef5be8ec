// Result FIFO of two whole packets from core_clk to the result port on l2_clk.
module tdoa_result_fifo (
  // WRITE SIDE, CORE_CLK
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        write,
  input  logic [63:0] write_data,
  input  logic        write_last,
  output logic        write_ready,
  output logic        restart,

  // READ SIDE, L2_CLK
  input  logic        l2_clk,
  input  logic        l2_rst_n,
  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data,
  output logic        res_last
);

  localparam int BEATS = 8;
  localparam int COUNT_MAX = 255;

  function automatic logic [1:0] gray_to_binary(input logic [1:0] gray);
    return {gray[1], gray[1] ^ gray[0]};
  endfunction

  function automatic logic [1:0] binary_to_gray(input logic [1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [7:0] saturate(input logic [9:0] sum);
    return (sum > 10'(COUNT_MAX)) ? 8'(COUNT_MAX) : sum[7:0];
  endfunction

  // STORAGE
  // Two packet slots without reset. Only the write side writes them, and only into a slot
  // that the read side has released. Only the bits that the packet format uses are kept
  // (header bits 47:0, TRP beat bits 31:0), and the others leave as 0.
  logic [47:0] header_store [2];
  logic [31:0] beat_store [2][BEATS-1];

  // CROSSING SIGNALS
  logic [1:0] write_pointer;         // Gray, core_clk
  logic       flush_request;         // core_clk
  logic [1:0] read_pointer;          // Gray, l2_clk
  logic       flush_answer;          // l2_clk
  logic       read_active;           // l2_clk, low while the read side is in reset

  logic [1:0] read_pointer_sync;
  logic       answer_sync;
  logic       active_sync;
  logic [1:0] write_pointer_sync;
  logic       request_sync;

  tdoa_sync #(.WIDTH(2)) u_read_pointer_sync (
    .clk      (core_clk),
    .data_in  (read_pointer),
    .data_out (read_pointer_sync)
  );

  tdoa_sync #(.WIDTH(1)) u_answer_sync (
    .clk      (core_clk),
    .data_in  (flush_answer),
    .data_out (answer_sync)
  );

  tdoa_sync #(.WIDTH(1)) u_active_sync (
    .clk      (core_clk),
    .data_in  (read_active),
    .data_out (active_sync)
  );

  tdoa_sync #(.WIDTH(2)) u_write_pointer_sync (
    .clk      (l2_clk),
    .data_in  (write_pointer),
    .data_out (write_pointer_sync)
  );

  tdoa_sync #(.WIDTH(1)) u_request_sync (
    .clk      (l2_clk),
    .data_in  (flush_request),
    .data_out (request_sync)
  );

  // WRITE SIDE
  typedef enum logic [1:0] {
    WRITE_RUN,
    WRITE_REQUEST,
    WRITE_RELEASE
  } write_state_t;

  write_state_t write_state;
  logic       write_reset;
  logic [1:0] active_delay;
  logic       active_settled;
  logic [2:0] write_beat;
  logic [7:0] write_count;           // packets lost to resets, for the next header written
  logic       read_was_reset;        // the read side was reset since the last answer
  logic [1:0] write_binary;
  logic [1:0] read_binary_sync;
  logic [1:0] committed;
  logic       full;
  logic       accept;
  logic [7:0] discard_one [2];
  logic [7:0] discard_both;
  logic [7:0] discard_total;

  assign write_binary = gray_to_binary(write_pointer);
  assign read_binary_sync = gray_to_binary(read_pointer_sync);
  assign committed = write_binary - read_binary_sync;
  assign full = committed[1];
  assign write_ready = !write_reset && (write_state == WRITE_RUN) && active_sync && !full;
  assign accept = write && write_ready;

  // Committed packets that a flush drops, each with the losses its own header carried. The
  // sums are formed for every case ahead of the synchronized pointer, which only selects one.
  assign discard_one[0] = saturate(10'(write_count) + 10'd1 + 10'(header_store[0][39:32]));
  assign discard_one[1] = saturate(10'(write_count) + 10'd1 + 10'(header_store[1][39:32]));
  assign discard_both = saturate(10'(write_count) + 10'd2 + 10'(header_store[0][39:32]) + 10'(header_store[1][39:32]));

  always_comb begin
    case (committed)
      2'd0: discard_total = write_count;
      2'd1: discard_total = discard_one[read_binary_sync[0]];
      default: discard_total = discard_both;
    endcase
  end

  // The pin's reset asserts asynchronously, so it is registered once before it reaches the
  // write logic. The pointer and the storage then never see it in the middle of a commit.
  always_ff @(posedge core_clk) begin
    write_reset <= !core_rst_n;
    active_delay <= {active_delay[0], active_sync};
  end

  // Two cycles after the synchronizer, a read pointer launched with read_active has arrived.
  assign active_settled = active_delay[1];

  always_ff @(posedge core_clk) begin
    restart <= 1'b0;
    if (write_reset) begin
      write_state <= WRITE_REQUEST;
      flush_request <= 1'b1;
      write_beat <= '0;
      if (!active_settled) begin
        write_count <= '0;
        read_was_reset <= 1'b1;
      end
    end else if (!active_settled) begin
      write_state <= WRITE_REQUEST;
      flush_request <= 1'b1;
      write_beat <= '0;
      restart <= (write_beat != 3'd0);
      if (!read_was_reset) begin
        write_count <= discard_total;
        read_was_reset <= 1'b1;
      end
    end else begin
      case (write_state)
        WRITE_RUN: begin
          if (accept) begin
            write_beat <= write_beat + 3'd1;
            if (write_beat == 3'(BEATS - 1)) begin
              write_pointer <= binary_to_gray(write_binary + 2'd1);
              write_count <= '0;
            end
          end
        end
        WRITE_REQUEST: begin
          if (answer_sync) begin
            if (read_was_reset) begin
              write_pointer <= '0;
            end else begin
              write_pointer <= read_pointer_sync;
              write_count <= discard_total;
            end
            read_was_reset <= 1'b0;
            flush_request <= 1'b0;
            write_state <= WRITE_RELEASE;
          end
        end
        default: begin
          if (!answer_sync) begin
            write_state <= WRITE_RUN;
          end
        end
      endcase
    end
  end

  // The header takes the count of packets lost since the last header written.
  always_ff @(posedge core_clk) begin
    if (accept && write_beat == 3'd0) begin
      header_store[write_binary[0]] <= {write_data[47:40], write_count, write_data[31:0]};
    end
  end

  always_ff @(posedge core_clk) begin
    if (accept && write_beat != 3'd0) begin
      beat_store[write_binary[0]][write_beat - 3'd1] <= write_data[31:0];
    end
  end

  // The solver marks the eighth beat. State is random until the reset has acted, so the check
  // starts after seven cycles of it.
  logic [2:0] reset_cycles = '0;
  logic       checks_on;

  always_ff @(posedge core_clk) begin
    if (write_reset && reset_cycles != 3'd7) begin
      reset_cycles <= reset_cycles + 3'd1;
    end
  end

  assign checks_on = (reset_cycles == 3'd7);

  always_ff @(posedge core_clk) begin
    if (accept && checks_on) begin
      assert (write_last == (write_beat == 3'(BEATS - 1)));
    end
  end

  // READ SIDE
  typedef enum logic [1:0] {
    READ_FRESH,
    READ_CLEAR,
    READ_RUN,
    READ_ANSWERED
  } read_state_t;

  read_state_t read_state;
  logic       read_reset;
  logic       request_settled;
  logic       in_packet;             // a header was offered and its last beat is not taken
  logic [2:0] read_beat;
  logic       res_valid_q;
  logic       available;
  logic       transfer;
  logic       load_header;
  logic       load_next;
  logic       load;
  logic       last_taken;
  logic       pointer_clear;
  logic [1:0] read_binary;
  logic [47:0] read_word;
  logic [47:0] res_data_word;

  assign read_binary = gray_to_binary(read_pointer);
  assign available = (write_pointer_sync != read_pointer);

  // res_valid falls with the asynchronously asserted reset, before any flop sees it.
  assign res_valid = res_valid_q && l2_rst_n;
  assign transfer = res_valid && res_ready;
  assign last_taken = transfer && res_last;
  assign load_header = (read_state == READ_RUN) && !request_settled && !in_packet && !res_valid_q && available;
  assign load_next = in_packet && transfer && !res_last;
  assign load = load_header || load_next;
  assign pointer_clear = !read_reset && (read_state == READ_FRESH) && request_settled;

  always_ff @(posedge l2_clk) begin
    read_reset <= !l2_rst_n;
    request_settled <= request_sync;
  end

  always_ff @(posedge l2_clk) begin
    if (read_reset) begin
      read_state <= READ_FRESH;
      read_active <= 1'b0;
      flush_answer <= 1'b0;
      in_packet <= 1'b0;
      read_beat <= '0;
      res_valid_q <= 1'b0;
      res_last <= 1'b0;
    end else begin
      read_active <= 1'b1;

      if (load) begin
        res_valid_q <= 1'b1;
        res_last <= (read_beat == 3'(BEATS - 1));
        read_beat <= read_beat + 3'd1;
      end else if (transfer) begin
        res_valid_q <= 1'b0;
        res_last <= 1'b0;
      end

      if (load_header) begin
        in_packet <= 1'b1;
      end else if (last_taken) begin
        in_packet <= 1'b0;
      end

      case (read_state)
        READ_FRESH: begin
          if (request_settled) begin
            read_state <= READ_CLEAR;
          end
        end
        READ_CLEAR: begin
          flush_answer <= 1'b1;
          read_state <= READ_ANSWERED;
        end
        READ_RUN: begin
          if (request_settled && !in_packet) begin
            flush_answer <= 1'b1;
            read_state <= READ_ANSWERED;
          end
        end
        default: begin
          if (!request_settled) begin
            flush_answer <= 1'b0;
            read_state <= READ_RUN;
          end
        end
      endcase
    end
  end

  // The read pointer keeps its value through the l2 reset, so that the write side can count
  // what the reset dropped. It is cleared only in the flush that follows.
  always_ff @(posedge l2_clk) begin
    if (pointer_clear) begin
      read_pointer <= '0;
    end else if (last_taken) begin
      read_pointer <= binary_to_gray(read_binary + 2'd1);
    end
  end

  always_comb begin
    read_word = header_store[read_binary[0]];
    for (int beat = 1; beat < BEATS; beat++) begin
      if (read_beat == 3'(beat)) begin
        read_word = {16'h0, beat_store[read_binary[0]][beat - 1]};
      end
    end
  end

  always_ff @(posedge l2_clk) begin
    if (load) begin
      res_data_word <= read_word;
    end
  end

  assign res_data = {16'h0, res_data_word};

endmodule
