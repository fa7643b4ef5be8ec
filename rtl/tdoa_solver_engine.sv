// Weighted least-squares solve of one occasion with closure residuals and one re-solve.
module tdoa_solver_engine
  import tdoa_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [2:0]  ref_trp,
  input  logic [7:0]  present,
  input  logic [15:0] outlier_threshold,
  input  logic [27:0] pair_detected,
  output logic        done,

  // PAIR STORE READ
  output logic        store_read,
  output logic [4:0]  store_read_addr,
  input  logic [23:0] store_read_word,

  // RESULTS
  output logic [NUM_TRP-1:0]           trp_valid,
  output logic [4:0]                   pairs_dropped,
  output logic [6:0][DELAY_BITS-1:0]   trp_delay,
  output logic [6:0][QUALITY_BITS-1:0] trp_quality
);

  // TRP AND ROW NUMBERING
  function automatic logic [2:0] trp_of_row(input logic [2:0] row, input logic [2:0] reference);
    return (row < reference) ? row : row + 3'd1;
  endfunction

  function automatic logic [2:0] row_of_trp(input logic [2:0] trp, input logic [2:0] reference);
    return (trp < reference) ? trp : trp - 3'd1;
  endfunction

  function automatic logic [4:0] pair_of(input logic [2:0] first, input logic [2:0] second);
    logic [4:0] index;
    int pair;
    index = '0;
    pair = 0;
    for (int low = 0; low < 7; low++) begin
      for (int high = low + 1; high < 8; high++) begin
        if ((first == 3'(low) && second == 3'(high)) || (first == 3'(high) && second == 3'(low))) begin
          index = 5'(pair);
        end
        pair++;
      end
    end
    return index;
  endfunction

  // PHASES
  typedef enum logic [2:0] {
    IDLE,
    REACH,
    NORMAL,
    ELIMINATE,
    RESIDUAL,
    FINISH
  } phase_t;

  phase_t     phase;
  logic       second_solve;
  logic [1:0] reach_count;
  logic       normal_done;
  logic       back_done;
  logic       residual_done;
  logic       resolve;

  // OCCASION SETTINGS
  logic [2:0]  reference;
  logic [7:0]  present_mask;
  logic [15:0] threshold_value;

  always_ff @(posedge clk) begin
    if (start) begin
      reference <= ref_trp;
      present_mask <= present;
      threshold_value <= outlier_threshold;
    end
  end

  // STORAGE
  logic signed [27:0] matrix [7][7];
  logic signed [29:0] vector [7];
  logic signed [27:0] factor [7];
  logic [33:0]        reciprocal [7];
  logic [6:0]         reciprocal_valid;
  logic [6:0]         pivot_ok;
  logic signed [15:0] solution [7];
  logic [7:0]         quality [7];
  logic signed [47:0] accumulator;
  logic [27:0]        pair_ok;
  logic [7:0]         reach;

  // VALID TRPS
  logic [7:0] valid_now;

  always_comb begin
    logic [2:0] row;
    for (int trp = 0; trp < 8; trp++) begin
      row = row_of_trp(3'(trp), reference);
      valid_now[trp] = 3'(trp) != reference && reach[trp] && present_mask[trp] && pivot_ok[row];
    end
  end

  // REACH
  function automatic logic [7:0] reach_step(input logic [7:0] current, input logic [27:0] ok);
    logic [7:0] next;
    int pair;
    next = current;
    pair = 0;
    for (int first = 0; first < 7; first++) begin
      for (int second = first + 1; second < 8; second++) begin
        if (ok[pair] && (current[first] || current[second])) begin
          next[first] = 1'b1;
          next[second] = 1'b1;
        end
        pair++;
      end
    end
    return next;
  endfunction

  // Two reach steps per cycle for four cycles cover the seven steps that an
  // eight-TRP chain needs. Further steps leave the set unchanged.
  always_ff @(posedge clk) begin
    if (start) begin
      reach <= present[ref_trp] ? (8'd1 << ref_trp) : 8'd0;
    end else if (phase == RESIDUAL && resolve) begin
      reach <= present_mask[reference] ? (8'd1 << reference) : 8'd0;
    end else if (phase == REACH) begin
      reach <= reach_step(reach_step(reach, pair_ok), pair_ok);
    end
  end

  // SHORT SOLVE
  // With no valid pair at the reference, R holds at most the reference, so
  // every other TRP is invalid with delay and quality 0 whatever the
  // equations give, and no pair can be dropped. The solve then ends after
  // its first reach cycle. Pairs of an absent reference are never valid.
  logic reference_linked;

  always_comb begin
    reference_linked = 1'b0;
    for (int trp = 0; trp < 8; trp++) begin
      if (3'(trp) != reference && pair_ok[pair_of(3'(trp), reference)]) begin
        reference_linked = 1'b1;
      end
    end
  end

  // NORMAL EQUATIONS PASS
  // Row i' reads its seven pairs in partner order: select (TRPs), fetch
  // (address), read (macro access), word (pair word registered), term
  // (weighted terms), then the sums and the writes.
  logic       normal_count;
  logic [2:0] normal_row;
  logic [2:0] normal_slot;
  logic [2:0] normal_trp;
  logic [2:0] normal_partner;

  assign normal_trp = trp_of_row(normal_row, reference);
  assign normal_partner = (normal_slot < normal_trp) ? normal_slot : normal_slot + 3'd1;

  logic       select_valid;
  logic [2:0] select_row;
  logic [2:0] select_trp;
  logic [2:0] select_partner;
  logic       select_last;

  logic       fetch_valid;
  logic [4:0] fetch_pair;
  logic [2:0] fetch_row;
  logic [2:0] fetch_column;
  logic       fetch_reference;
  logic       fetch_lower;
  logic       fetch_reached;
  logic       fetch_last;

  logic       read_valid;
  logic [2:0] read_row;
  logic [2:0] read_column;
  logic       read_reference;
  logic       read_lower;
  logic       read_reached;
  logic       read_ok;
  logic       read_last;

  logic        word_valid;
  logic [2:0]  word_row;
  logic [2:0]  word_column;
  logic        word_reference;
  logic        word_reached;
  logic        word_last;
  logic [3:0]  word_weight;
  logic signed [16:0] word_delay;
  logic [7:0]  word_quality;

  logic        term_valid;
  logic [2:0]  term_row;
  logic [2:0]  term_column;
  logic        term_reference;
  logic        term_reached;
  logic        term_last;
  logic [3:0]  term_weight;
  logic signed [20:0] term_delay;
  logic [7:0]  term_quality;

  logic [6:0]  weight_sum;
  logic signed [22:0] delay_sum;
  logic [10:0] quality_sum;

  always_ff @(posedge clk) begin
    if (rst) begin
      normal_count <= 1'b0;
      select_valid <= 1'b0;
      fetch_valid <= 1'b0;
      read_valid <= 1'b0;
      word_valid <= 1'b0;
      term_valid <= 1'b0;
    end else begin
      if (phase == REACH && reach_count == 2'd3) begin
        normal_count <= 1'b1;
      end else if (normal_count && normal_row == 3'd6 && normal_slot == 3'd6) begin
        normal_count <= 1'b0;
      end
      select_valid <= normal_count;
      fetch_valid <= select_valid;
      read_valid <= fetch_valid;
      word_valid <= read_valid;
      term_valid <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == REACH) begin
      normal_row <= '0;
      normal_slot <= '0;
    end else if (normal_count) begin
      if (normal_slot == 3'd6) begin
        normal_slot <= '0;
        normal_row <= normal_row + 3'd1;
      end else begin
        normal_slot <= normal_slot + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    select_row <= normal_row;
    select_trp <= normal_trp;
    select_partner <= normal_partner;
    select_last <= normal_slot == 3'd6;
    fetch_pair <= pair_of(select_trp, select_partner);
    fetch_row <= select_row;
    fetch_column <= row_of_trp(select_partner, reference);
    fetch_reference <= select_partner == reference;
    fetch_lower <= select_trp < select_partner;
    fetch_reached <= reach[select_trp];
    fetch_last <= select_last;
    read_row <= fetch_row;
    read_column <= fetch_column;
    read_reference <= fetch_reference;
    read_lower <= fetch_lower;
    read_reached <= fetch_reached;
    read_ok <= pair_ok[fetch_pair] && fetch_reached;
    read_last <= fetch_last;
    word_row <= read_row;
    word_column <= read_column;
    word_reference <= read_reference;
    word_reached <= read_reached;
    word_last <= read_last;
  end

  // Terms of pairs that are not valid are zero, so the sums need no select.
  always_ff @(posedge clk) begin
    logic signed [16:0] delay;
    delay = 17'(signed'(store_read_word[15:0]));
    if (!read_ok) begin
      word_weight <= 4'd0;
      word_delay <= 17'sd0;
      word_quality <= 8'd0;
    end else begin
      word_weight <= (store_read_word[23:20] == 4'd0) ? 4'd1 : store_read_word[23:20];
      word_delay <= read_lower ? delay : -delay;
      word_quality <= store_read_word[23:16];
    end
  end

  always_ff @(posedge clk) begin
    term_row <= word_row;
    term_column <= word_column;
    term_reference <= word_reference;
    term_reached <= word_reached;
    term_last <= word_last;
    term_weight <= word_weight;
    term_delay <= signed'({1'b0, word_weight}) * word_delay;
    term_quality <= word_quality;
  end

  logic [6:0]  weight_next;
  logic signed [22:0] delay_next;
  logic [10:0] quality_next;

  assign weight_next = weight_sum + 7'(term_weight);
  assign delay_next = delay_sum + 23'(term_delay);
  assign quality_next = quality_sum + 11'(term_quality);

  always_ff @(posedge clk) begin
    if (phase == REACH || (term_valid && term_last)) begin
      weight_sum <= '0;
      delay_sum <= '0;
      quality_sum <= '0;
    end else if (term_valid) begin
      weight_sum <= weight_next;
      delay_sum <= delay_next;
      quality_sum <= quality_next;
    end
  end

  assign normal_done = term_valid && term_last && term_row == 3'd6;

  // OPERATION SEQUENCE
  typedef enum logic [3:0] {
    OP_STEP,
    OP_FACTOR,
    OP_UPDATE,
    OP_VECTOR,
    OP_LOAD,
    OP_PRODUCT,
    OP_SOLVE_LOW,
    OP_SOLVE_GAP,
    OP_SOLVE_HIGH,
    OP_DRAIN
  } op_t;

  // Destination kinds for the hazard check
  localparam logic [2:0] DEST_NONE = 3'd0;
  localparam logic [2:0] DEST_MATRIX = 3'd1;
  localparam logic [2:0] DEST_VECTOR = 3'd2;
  localparam logic [2:0] DEST_FACTOR = 3'd3;
  localparam logic [2:0] DEST_ACCUMULATOR = 3'd4;
  localparam logic [2:0] DEST_SOLUTION = 3'd5;

  op_t        op;
  logic [2:0] op_step;
  logic [2:0] op_row;
  logic [2:0] op_column;
  logic       op_issue;
  logic       op_stall;
  logic       divide_ready;

  logic [3:0]      stage_valid;
  logic [3:0][2:0] stage_kind;
  logic [3:0][2:0] stage_row;
  logic [3:0][2:0] stage_column;

  function automatic logic busy_at(input logic [3:0] valid, input logic [3:0][2:0] kind,
                                   input logic [3:0][2:0] row, input logic [3:0][2:0] column,
                                   input logic [2:0] want_kind, input logic [2:0] want_row,
                                   input logic [2:0] want_column, input logic any_place);
    logic hit;
    hit = 1'b0;
    for (int stage = 0; stage < 4; stage++) begin
      if (valid[stage] && kind[stage] == want_kind
          && (any_place || (row[stage] == want_row && column[stage] == want_column))) begin
        hit = 1'b1;
      end
    end
    return hit;
  endfunction

  always_comb begin
    op_stall = 1'b0;
    case (op)
      OP_STEP: begin
        op_stall = op_step != 3'd6 && !reciprocal_valid[op_step];
      end
      OP_FACTOR: begin
        op_stall = busy_at(stage_valid, stage_kind, stage_row, stage_column,
                           DEST_MATRIX, op_row, op_step, 1'b0);
      end
      OP_UPDATE: begin
        op_stall = busy_at(stage_valid, stage_kind, stage_row, stage_column,
                           DEST_MATRIX, op_row, op_column, 1'b0)
                   || busy_at(stage_valid, stage_kind, stage_row, stage_column,
                              DEST_MATRIX, op_step, op_column, 1'b0)
                   || busy_at(stage_valid, stage_kind, stage_row, stage_column,
                              DEST_FACTOR, op_row, 3'd0, 1'b0);
      end
      OP_VECTOR: begin
        op_stall = busy_at(stage_valid, stage_kind, stage_row, stage_column,
                           DEST_VECTOR, op_row, 3'd0, 1'b0)
                   || busy_at(stage_valid, stage_kind, stage_row, stage_column,
                              DEST_VECTOR, op_step, 3'd0, 1'b0)
                   || busy_at(stage_valid, stage_kind, stage_row, stage_column,
                              DEST_FACTOR, op_row, 3'd0, 1'b0);
      end
      OP_LOAD: begin
        op_stall = busy_at(stage_valid, stage_kind, stage_row, stage_column,
                           DEST_VECTOR, op_step, 3'd0, 1'b0);
      end
      OP_PRODUCT: begin
        op_stall = busy_at(stage_valid, stage_kind, stage_row, stage_column,
                           DEST_MATRIX, op_step, op_column, 1'b0)
                   || busy_at(stage_valid, stage_kind, stage_row, stage_column,
                              DEST_SOLUTION, op_column, 3'd0, 1'b0);
      end
      OP_SOLVE_LOW: begin
        op_stall = !reciprocal_valid[op_step]
                   || busy_at(stage_valid, stage_kind, stage_row, stage_column,
                              DEST_ACCUMULATOR, 3'd0, 3'd0, 1'b1);
      end
      OP_SOLVE_GAP, OP_SOLVE_HIGH: begin
        op_stall = 1'b0;
      end
      default: begin
        op_stall = stage_valid != '0;
      end
    endcase
  end

  assign op_issue = phase == ELIMINATE && !op_stall;
  assign back_done = phase == ELIMINATE && op == OP_DRAIN && stage_valid == '0;

  // DIVIDER
  logic        divider_start;
  logic        divider_busy;
  logic        divider_done;
  logic [33:0] divider_result;
  logic [2:0]  divide_index;

  assign divider_start = divide_ready && !divider_busy && !divider_done
                         && !busy_at(stage_valid, stage_kind, stage_row, stage_column,
                                     DEST_MATRIX, divide_index, divide_index, 1'b0);

  tdoa_solver_divider u_divider (
    .clk        (clk),
    .rst        (rst),
    .start      (divider_start),
    .pivot      (matrix[divide_index][divide_index]),
    .busy       (divider_busy),
    .done       (divider_done),
    .reciprocal (divider_result)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      divide_index <= '0;
      reciprocal_valid <= '0;
    end else if (phase == REACH) begin
      divide_index <= '0;
      reciprocal_valid <= '0;
    end else if (divider_done) begin
      divide_index <= divide_index + 3'd1;
      reciprocal_valid[divide_index] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (divider_done) begin
      reciprocal[divide_index] <= divider_result;
      pivot_ok[divide_index] <= divider_result != '0;
    end
  end

  // SEQUENCER
  // Elimination step k runs the factors of its lower rows, then each lower
  // row's matrix updates and its vector update. The next pivot goes to the
  // divider as soon as its update has been issued. Back substitution runs
  // row by row from the last one.
  always_ff @(posedge clk) begin
    if (rst) begin
      op <= OP_STEP;
      op_step <= '0;
      op_row <= '0;
      op_column <= '0;
      divide_ready <= 1'b0;
    end else begin
      if (phase == REACH) begin
        op <= OP_STEP;
        op_step <= '0;
        divide_ready <= 1'b0;
      end else if (term_valid && term_last && term_row == 3'd0) begin
        divide_ready <= 1'b1;
      end else if (divider_start) begin
        divide_ready <= 1'b0;
      end
      if (op_issue) begin
        case (op)
          OP_STEP: begin
            if (op_step == 3'd6) begin
              op <= OP_LOAD;
            end else if (!pivot_ok[op_step]) begin
              op_step <= op_step + 3'd1;
              divide_ready <= 1'b1;
            end else begin
              op <= OP_FACTOR;
              op_row <= op_step + 3'd1;
              op_column <= op_step;
            end
          end
          OP_FACTOR: begin
            if (op_row == 3'd6) begin
              op <= OP_UPDATE;
              op_row <= op_step + 3'd1;
              op_column <= op_step + 3'd1;
            end else begin
              op_row <= op_row + 3'd1;
            end
          end
          OP_UPDATE: begin
            if (op_row == op_step + 3'd1 && op_column == op_step + 3'd1) begin
              divide_ready <= 1'b1;
            end
            if (op_column == 3'd6) begin
              op <= OP_VECTOR;
            end else begin
              op_column <= op_column + 3'd1;
            end
          end
          OP_VECTOR: begin
            if (op_row == 3'd6) begin
              op <= OP_STEP;
              op_step <= op_step + 3'd1;
            end else begin
              op <= OP_UPDATE;
              op_row <= op_row + 3'd1;
              op_column <= op_step + 3'd1;
            end
          end
          OP_LOAD: begin
            if (op_step == 3'd6) begin
              op <= OP_SOLVE_LOW;
            end else begin
              op <= OP_PRODUCT;
              op_column <= 3'd6;
            end
          end
          OP_PRODUCT: begin
            if (op_column == op_step + 3'd1) begin
              op <= OP_SOLVE_LOW;
            end else begin
              op_column <= op_column - 3'd1;
            end
          end
          OP_SOLVE_LOW: begin
            op <= OP_SOLVE_GAP;
          end
          OP_SOLVE_GAP: begin
            op <= OP_SOLVE_HIGH;
          end
          OP_SOLVE_HIGH: begin
            if (op_step == 3'd0) begin
              op <= OP_DRAIN;
            end else begin
              op <= OP_LOAD;
              op_step <= op_step - 3'd1;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // OPERAND READ
  logic signed [27:0] column_read [7];
  logic signed [27:0] target_read;
  logic signed [27:0] operand_read;
  logic signed [42:0] accumulator_clamped;

  // During the factors of step k the column index holds k.
  always_comb begin
    for (int row = 0; row < 7; row++) begin
      column_read[row] = matrix[row][op_column];
    end
  end

  assign target_read = column_read[op_row];
  assign operand_read = column_read[op_step];

  // A sum of 2^42 or more saturates the solution for every accepted pivot
  // (reciprocal at least 2^23), so the product needs only 43 bits of it.
  always_comb begin
    if (accumulator > 48'sh3ff_ffff_ffff) begin
      accumulator_clamped = 43'sh3ff_ffff_ffff;
    end else if (accumulator < -48'sh400_0000_0000) begin
      accumulator_clamped = -43'sh400_0000_0000;
    end else begin
      accumulator_clamped = 43'(accumulator);
    end
  end

  // ISSUE
  logic signed [34:0] operand_x;
  logic signed [27:0] operand_y;
  logic signed [29:0] issue_target;
  logic [2:0]         issue_kind;
  logic [2:0]         issue_row;
  logic [2:0]         issue_column;
  logic               issue_valid;

  always_comb begin
    operand_x = '0;
    operand_y = '0;
    issue_target = '0;
    issue_kind = DEST_NONE;
    issue_row = op_row;
    issue_column = 3'd0;
    issue_valid = 1'b1;
    case (op)
      OP_FACTOR: begin
        operand_x = signed'({1'b0, reciprocal[op_step]});
        operand_y = target_read;
        issue_kind = DEST_FACTOR;
      end
      OP_UPDATE: begin
        operand_x = 35'(factor[op_row]);
        operand_y = operand_read;
        issue_target = 30'(target_read);
        issue_kind = DEST_MATRIX;
        issue_column = op_column;
      end
      OP_VECTOR: begin
        operand_x = 35'(vector[op_step]);
        operand_y = factor[op_row];
        issue_target = vector[op_row];
        issue_kind = DEST_VECTOR;
      end
      OP_LOAD: begin
        issue_target = vector[op_step];
        issue_kind = DEST_ACCUMULATOR;
        issue_row = 3'd0;
      end
      OP_PRODUCT: begin
        operand_x = 35'(solution[op_column]);
        operand_y = operand_read;
        issue_kind = DEST_ACCUMULATOR;
        issue_row = 3'd0;
      end
      OP_SOLVE_LOW: begin
        operand_x = signed'({1'b0, reciprocal[op_step]});
        operand_y = signed'({1'b0, accumulator_clamped[26:0]});
        issue_row = op_step;
      end
      OP_SOLVE_HIGH: begin
        operand_x = signed'({1'b0, reciprocal[op_step]});
        operand_y = 28'(signed'(accumulator_clamped[42:27]));
        issue_kind = DEST_SOLUTION;
        issue_row = op_step;
      end
      default: begin
        issue_valid = 1'b0;
      end
    endcase
  end


  // PIPELINE
  // Stages 0 to 2 multiply and stage 3 subtracts, accumulates or saturates
  // and writes. Every shifted product is rounded by the half step that its
  // addend brings. The high half of the solution product is issued two
  // cycles after the low half, so that the low product, shifted by 27, is
  // added in the multiplier's second stage. The final shift by 23 then gives
  // the product shifted by 50, and the low half's addend of 2^49 rounds it.
  logic [3:0][3:0]    stage_op;
  logic signed [29:0] stage_target [4];
  logic signed [34:0] multiply_x;
  logic signed [27:0] multiply_y;
  logic signed [62:0] multiply_addend;
  logic signed [62:0] product;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[2:0], op_issue && issue_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_kind <= {stage_kind[2:0], issue_kind};
    stage_row <= {stage_row[2:0], issue_row};
    stage_column <= {stage_column[2:0], issue_column};
    stage_op <= {stage_op[2:0], 4'(op)};
    stage_target[0] <= issue_target;
    for (int stage = 1; stage < 4; stage++) begin
      stage_target[stage] <= stage_target[stage - 1];
    end
    multiply_x <= operand_x;
    multiply_y <= operand_y;
  end

  always_comb begin
    case (stage_op[1])
      4'(OP_FACTOR): multiply_addend = 63'sd1 <<< 23;
      4'(OP_UPDATE), 4'(OP_VECTOR): multiply_addend = 63'sd1 <<< 25;
      4'(OP_SOLVE_LOW): multiply_addend = 63'sd1 <<< 49;
      4'(OP_SOLVE_HIGH): multiply_addend = product >>> 27;
      default: multiply_addend = 63'sd0;
    endcase
  end

  tdoa_solver_multiplier u_multiplier (
    .clk     (clk),
    .x       (multiply_x),
    .y       (multiply_y),
    .addend  (multiply_addend),
    .product (product)
  );

  // WRITE BACK
  logic               write_valid;
  logic [3:0]         write_op;
  logic [2:0]         write_row;
  logic [2:0]         write_column;
  logic signed [29:0] write_target;
  logic signed [15:0] solution_next;

  assign write_valid = stage_valid[3];
  assign write_op = stage_op[3];
  assign write_row = stage_row[3];
  assign write_column = stage_column[3];
  assign write_target = stage_target[3];

  always_comb begin
    if (signed'(product[62:23]) > 40'sd32767) begin
      solution_next = 16'sd32767;
    end else if (signed'(product[62:23]) < -40'sd32768) begin
      solution_next = -16'sd32768;
    end else begin
      solution_next = product[38:23];
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      case (write_op)
        4'(OP_FACTOR): begin
          factor[write_row] <= product[51:24];
        end
        4'(OP_LOAD): begin
          accumulator <= 48'(write_target) <<< 16;
        end
        4'(OP_PRODUCT): begin
          accumulator <= accumulator - 48'(product);
        end
        4'(OP_SOLVE_HIGH): begin
          solution[write_row] <= solution_next;
        end
        default: begin
        end
      endcase
    end
  end

  // MATRIX AND VECTOR WRITES
  logic               matrix_write;
  logic [2:0]         matrix_write_row;
  logic [2:0]         matrix_write_column;
  logic signed [27:0] matrix_write_data;

  always_comb begin
    matrix_write = 1'b0;
    matrix_write_row = term_row;
    matrix_write_column = term_column;
    matrix_write_data = -signed'({4'd0, term_weight, 20'd0});
    if (phase == NORMAL) begin
      matrix_write = term_valid && !term_reference;
    end else if (write_valid && write_op == 4'(OP_UPDATE)) begin
      matrix_write = 1'b1;
      matrix_write_row = write_row;
      matrix_write_column = write_column;
      matrix_write_data = write_target[27:0] - product[53:26];
    end
  end

  always_ff @(posedge clk) begin
    if (matrix_write) begin
      matrix[matrix_write_row][matrix_write_column] <= matrix_write_data;
    end
    if (write_valid && write_op == 4'(OP_VECTOR)) begin
      vector[write_row] <= write_target - product[55:26];
    end
    if (phase == NORMAL && term_valid && term_last) begin
      matrix[term_row][term_row] <= term_reached ? signed'({1'b0, weight_next, 20'd0}) : 28'sd1048576;
      vector[term_row] <= 30'(delay_next) <<< 4;
      quality[term_row] <= (quality_next > 11'd255) ? 8'd255 : quality_next[7:0];
    end
  end

  // RESIDUAL PASS
  logic       residual_issue;
  logic [2:0] residual_first;
  logic [2:0] residual_second;
  logic [4:0] residual_pair;

  logic       check1_valid;
  logic       check1_test;
  logic [4:0] check1_pair;
  logic [2:0] check1_first_row;
  logic [2:0] check1_second_row;
  logic       check1_first_reference;
  logic       check1_second_reference;
  logic       check1_last;

  logic       check2_valid;
  logic       check2_test;
  logic [4:0] check2_pair;
  logic signed [15:0] check2_delay;
  logic signed [15:0] check2_first;
  logic signed [15:0] check2_second;
  logic       check2_last;

  logic       check_difference_valid;
  logic       check_difference_test;
  logic [4:0] check_difference_pair;
  logic signed [15:0] check_difference_delay;
  logic signed [16:0] check_difference;
  logic       check_difference_last;

  logic       check3_valid;
  logic       check3_test;
  logic [4:0] check3_pair;
  logic signed [17:0] check3_residual;
  logic       check3_last;

  logic [7:0] usable;
  logic signed [15:0] first_solution;
  logic signed [15:0] second_solution;

  assign usable = valid_now | (8'd1 << reference);
  assign first_solution = check1_first_reference ? 16'sd0 : solution[check1_first_row];
  assign second_solution = check1_second_reference ? 16'sd0 : solution[check1_second_row];

  always_ff @(posedge clk) begin
    if (rst) begin
      residual_issue <= 1'b0;
      check1_valid <= 1'b0;
      check2_valid <= 1'b0;
      check_difference_valid <= 1'b0;
      check3_valid <= 1'b0;
    end else begin
      if (back_done && !second_solve) begin
        residual_issue <= 1'b1;
      end else if (residual_issue && residual_pair == 5'd27) begin
        residual_issue <= 1'b0;
      end
      check1_valid <= residual_issue;
      check2_valid <= check1_valid;
      check_difference_valid <= check2_valid;
      check3_valid <= check_difference_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (back_done) begin
      residual_first <= 3'd0;
      residual_second <= 3'd1;
      residual_pair <= '0;
    end else if (residual_issue) begin
      residual_pair <= residual_pair + 5'd1;
      if (residual_second == 3'd7) begin
        residual_first <= residual_first + 3'd1;
        residual_second <= residual_first + 3'd2;
      end else begin
        residual_second <= residual_second + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    check1_test <= pair_ok[residual_pair] && usable[residual_first] && usable[residual_second];
    check1_pair <= residual_pair;
    check1_first_row <= row_of_trp(residual_first, reference);
    check1_second_row <= row_of_trp(residual_second, reference);
    check1_first_reference <= residual_first == reference;
    check1_second_reference <= residual_second == reference;
    check1_last <= residual_pair == 5'd27;
    check2_test <= check1_test;
    check2_pair <= check1_pair;
    check2_delay <= store_read_word[15:0];
    check2_first <= first_solution;
    check2_second <= second_solution;
    check2_last <= check1_last;
    check_difference_test <= check2_test;
    check_difference_pair <= check2_pair;
    check_difference_delay <= check2_delay;
    check_difference <= 17'(check2_first) - 17'(check2_second);
    check_difference_last <= check2_last;
    check3_test <= check_difference_test;
    check3_pair <= check_difference_pair;
    check3_residual <= 18'(check_difference_delay) - 18'(check_difference);
    check3_last <= check_difference_last;
  end

  logic signed [17:0] threshold;
  logic               outlier;

  assign threshold = signed'({2'b00, threshold_value});
  assign outlier = check3_valid && check3_test && (check3_residual > threshold || check3_residual < -threshold);
  assign residual_done = check3_valid && check3_last;
  assign resolve = residual_done && (pairs_dropped != '0 || outlier);

  always_ff @(posedge clk) begin
    if (start) begin
      pair_ok <= pair_detected;
      for (int first = 0; first < 7; first++) begin
        for (int second = first + 1; second < 8; second++) begin
          if (!present[first] || !present[second]) begin
            pair_ok[pair_of(3'(first), 3'(second))] <= 1'b0;
          end
        end
      end
    end else if (outlier) begin
      pair_ok[check3_pair] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      pairs_dropped <= '0;
    end else if (outlier) begin
      pairs_dropped <= pairs_dropped + 5'd1;
    end
  end

  // STORE READ
  assign store_read = fetch_valid || residual_issue;
  assign store_read_addr = fetch_valid ? fetch_pair : residual_pair;

  // PHASE
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= IDLE;
      second_solve <= 1'b0;
      reach_count <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= REACH;
            second_solve <= 1'b0;
            reach_count <= '0;
          end
        end
        REACH: begin
          reach_count <= reach_count + 2'd1;
          if (!reference_linked) begin
            phase <= FINISH;
          end else if (reach_count == 2'd3) begin
            phase <= NORMAL;
          end
        end
        NORMAL: begin
          if (normal_done) begin
            phase <= ELIMINATE;
          end
        end
        ELIMINATE: begin
          if (back_done) begin
            phase <= second_solve ? FINISH : RESIDUAL;
          end
        end
        RESIDUAL: begin
          if (resolve) begin
            phase <= REACH;
            second_solve <= 1'b1;
            reach_count <= '0;
          end else if (residual_done) begin
            phase <= FINISH;
          end
        end
        default: begin
          phase <= IDLE;
          done <= 1'b1;
        end
      endcase
    end
  end

  // CHECKS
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

  // The widths rest on bounds that rounding could in principle exceed, so
  // every write is checked against its register in simulation.
  logic signed [64:0] wide_factor;
  logic signed [64:0] wide_matrix;
  logic signed [64:0] wide_vector;
  logic signed [64:0] wide_accumulator;

  assign wide_factor = 65'(product) >>> 24;
  assign wide_matrix = 65'(signed'(write_target[27:0])) - (65'(product) >>> 26);
  assign wide_vector = 65'(write_target) - (65'(product) >>> 26);
  assign wide_accumulator = 65'(accumulator) - 65'(product);

  a_solution_halves : assert property (@(posedge clk) disable iff (rst || !checks_on)
    op_issue && op == OP_SOLVE_HIGH |-> stage_valid[1] && stage_op[1] == 4'(OP_SOLVE_LOW));

  a_factor_width : assert property (@(posedge clk) disable iff (rst || !checks_on)
    write_valid && write_op == 4'(OP_FACTOR) |-> wide_factor == 65'(signed'(product[51:24])));

  a_matrix_width : assert property (@(posedge clk) disable iff (rst || !checks_on)
    write_valid && write_op == 4'(OP_UPDATE) |-> wide_matrix == 65'(signed'(wide_matrix[27:0])));

  a_vector_width : assert property (@(posedge clk) disable iff (rst || !checks_on)
    write_valid && write_op == 4'(OP_VECTOR) |-> wide_vector == 65'(signed'(wide_vector[29:0])));

  a_accumulator_width : assert property (@(posedge clk) disable iff (rst || !checks_on)
    write_valid && write_op == 4'(OP_PRODUCT) |-> wide_accumulator == 65'(signed'(wide_accumulator[47:0])));

  // RESULTS
  assign trp_valid = valid_now;

  always_comb begin
    for (int row = 0; row < 7; row++) begin
      trp_delay[row] = valid_now[trp_of_row(3'(row), reference)] ? solution[row] : 16'sd0;
      trp_quality[row] = valid_now[trp_of_row(3'(row), reference)] ? quality[row] : 8'd0;
    end
  end

endmodule
