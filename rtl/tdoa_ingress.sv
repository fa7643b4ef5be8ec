// Input port of the TDOA estimator: admission, whitening and bank writes of each occasion.
module tdoa_ingress
  import tdoa_pkg::*;
(
  input  logic                    clk,
  input  logic                    datapath_clk,
  input  logic                    rst,
  input  logic                    rst_n_async,
  input  logic                    released,
  output logic                    datapath_enable,

  // INPUT STREAM
  input  logic                    in_valid,
  output logic                    in_ready,
  input  logic [63:0]             in_data,
  input  logic [2:0]              in_trp,
  input  logic [3:0]              in_occ,
  input  logic                    in_cfg,
  input  logic                    in_last,

  // BANK WRITE BUS
  output logic [NUM_TRP-1:0][1:0] bank_write,
  output logic [6:0]              bank_write_addr,
  output logic [63:0]             bank_write_data,

  // BUFFERS
  output logic [1:0]              buffer_full,
  output descriptor_t             buffer_descriptor [2],
  input  logic [1:0]              buffer_release,
  input  logic                    close_allowed
);

  typedef struct packed {
    logic [63:0] data;
    logic [2:0]  trp;
    logic [3:0]  occ;
    logic        cfg;
    logic        last;
    logic        new_tag;
  } beat_t;

  // ADMISSION
  // in_ready has about 70 ps from the pins at 1,228.8 MHz, which holds a port buffer at each end and
  // one cell between, so only in_cfg reaches it. Without the close token, every data beat is
  // examined in the cycle it is first offered (in_ready low) and taken in the next one if it closes
  // nothing: no in_last and, while an occasion is open, the open occasion's tag. The beat must stay
  // until taken, so a closing beat (in_last or a new tag) waits for the token.
  // close_token allows exactly one closing beat and is cleared in the cycle one is taken, so that
  // a second closing beat cannot pass on the same close_allowed.
  logic  space;
  logic  close_token;
  logic  push;
  logic  closing_push;
  logic  pins_open;                      // the last data beat taken left its occasion open
  logic  [3:0] pins_tag;
  logic  beat_checked;                   // the beat on the pins was offered before and closes nothing
  beat_t push_beat;

  logic  free;
  logic  pass;
  logic  cfg;
  logic  new_tag;
  logic  accept;

  assign free = rst_n_async & released & space;
  assign pass = close_token | beat_checked;

  tdoa_ready_gate u_ready_gate (
    .cfg      (in_cfg),
    .pass     (pass),
    .free     (free),
    .ready    (in_ready),
    .cfg_copy (cfg)
  );

  assign new_tag = !cfg & pins_open & (in_occ != pins_tag);
  assign accept = free & (cfg | pass);
  assign push = in_valid & accept;
  assign closing_push = push & in_last & !cfg;

  assign push_beat.data = in_data;
  assign push_beat.trp = in_trp;
  assign push_beat.occ = in_occ;
  assign push_beat.cfg = cfg;
  assign push_beat.last = in_last & !cfg;
  assign push_beat.new_tag = new_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      pins_open <= 1'b0;
      pins_tag <= '0;
    end else if (push & !cfg) begin
      pins_open <= !in_last;
      pins_tag <= in_occ;
    end
  end

  // BEAT CHECK
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_checked <= 1'b0;
    end else begin
      beat_checked <= in_valid & !push & !in_last & (!pins_open | (in_occ == pins_tag));
    end
  end

  // A closing beat is taken only on the token, as long as the source keeps each beat until taken.
  assert property (@(posedge clk) disable iff (rst) (push & (new_tag | (in_last & !cfg))) |-> close_token);

  // SKID BUFFER
  logic             head_valid;
  beat_t            head;
  logic             pop;
  logic [1:0]       entry_valid;
  beat_t [1:0]      entry;

  tdoa_skid_buffer #(
    .WIDTH ($bits(beat_t))
  ) u_skid_buffer (
    .clk         (clk),
    .rst         (rst),
    .push        (push),
    .push_data   (push_beat),
    .space       (space),
    .pop         (pop),
    .head_valid  (head_valid),
    .head_data   (head),
    .entry_valid (entry_valid),
    .entry_data  (entry)
  );

  // CLOSE TOKEN
  // No token while a closing beat is inside (in_last or new tag) or a buffer other than the
  // filling one is in use, because close_allowed does not yet know of that close.
  logic close_room;
  logic closing_inside;

  assign closing_inside = (entry_valid[0] & (entry[0].last | entry[0].new_tag))
                        | (entry_valid[1] & (entry[1].last | entry[1].new_tag));

  always_ff @(posedge clk) begin
    if (rst) begin
      close_token <= 1'b0;
    end else begin
      close_token <= close_allowed & close_room & !closing_inside & !closing_push & !(push & push_beat.new_tag);
    end
  end

  // OCCASION TRACKER
  logic       beat_valid;
  logic       beat_write;
  logic [2:0] beat_trp;
  logic [7:0] beat_index;
  logic       beat_buffer;
  logic       beat_close_after;
  logic       beat_close_before;
  logic [1:0] close_done;

  tdoa_occasion_tracker u_tracker (
    .clk               (clk),
    .rst               (rst),
    .head_valid        (head_valid),
    .head_cfg          (head.cfg),
    .head_last         (head.last),
    .head_new_tag      (head.new_tag),
    .head_trp          (head.trp),
    .head_occ          (head.occ),
    .head_index        (head.data[63:56]),
    .head_value        (head.data[15:0]),
    .pop               (pop),
    .beat_valid        (beat_valid),
    .beat_write        (beat_write),
    .beat_trp          (beat_trp),
    .beat_index        (beat_index),
    .beat_buffer       (beat_buffer),
    .beat_close_after  (beat_close_after),
    .beat_close_before (beat_close_before),
    .close_done        (close_done),
    .buffer_release    (buffer_release),
    .buffer_full       (buffer_full),
    .buffer_descriptor (buffer_descriptor),
    .close_room        (close_room)
  );

  // WHITENING
  logic [15:0] even_bin;
  logic [15:0] odd_bin;

  tdoa_whiten u_whiten_even (
    .clk        (datapath_clk),
    .i_in       (head.data[15:0]),
    .q_in       (head.data[31:16]),
    .stored_bin (even_bin)
  );

  tdoa_whiten u_whiten_odd (
    .clk        (datapath_clk),
    .i_in       (head.data[47:32]),
    .q_in       (head.data[63:48]),
    .stored_bin (odd_bin)
  );

  // WORD PACKER AND BANK WRITES
  logic packer_active;

  tdoa_word_packer #(
    .LATENCY (12)
  ) u_packer (
    .clk               (datapath_clk),
    .rst               (rst),
    .beat_valid        (beat_valid),
    .beat_write        (beat_write),
    .beat_trp          (beat_trp),
    .beat_index        (beat_index),
    .beat_buffer       (beat_buffer),
    .beat_close_after  (beat_close_after),
    .beat_close_before (beat_close_before),
    .even_bin          (even_bin),
    .odd_bin           (odd_bin),
    .bank_write        (bank_write),
    .bank_write_addr   (bank_write_addr),
    .bank_write_data   (bank_write_data),
    .close_done        (close_done),
    .active            (packer_active)
  );

  assign datapath_enable = beat_valid | packer_active;

endmodule
