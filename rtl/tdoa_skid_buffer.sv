// Two-entry skid buffer that takes beats from the input pins.
module tdoa_skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic                  clk,
  input  logic                  rst,

  // PUSH SIDE
  input  logic                  push,
  input  logic [WIDTH-1:0]      push_data,
  output logic                  space,          // registered, an entry is free in this cycle

  // POP SIDE
  input  logic                  pop,
  output logic                  head_valid,
  output logic [WIDTH-1:0]      head_data,

  // ENTRIES, FOR FLAGS THAT LOOK AT EVERY BEAT INSIDE
  output logic [1:0]            entry_valid,
  output logic [1:0][WIDTH-1:0] entry_data
);

  // Entry 0 is always the head, so the head leaves a register without a select. Entry 1 moves to
  // entry 0 on a pop. The data registers load the pins whenever their entry will be free, so their
  // enables do not wait for in_ready.
  logic [1:0]       valid;
  logic [WIDTH-1:0] head;
  logic [WIDTH-1:0] second;
  logic             head_free;
  logic             second_free;

  assign head_free = !valid[0] | (pop & !valid[1]);
  assign second_free = !valid[1] | pop;

  // OCCUPANCY
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
      space <= 1'b1;
    end else begin
      case ({valid[1], valid[0]})
        2'b00:   valid <= {1'b0, push};
        2'b01:   valid <= {push & !pop, push | !pop};
        default: valid <= {!pop | push, 1'b1};
      endcase
      space <= !(valid[1] & !pop) & !(valid[0] & !pop & push);
    end
  end

  // STORAGE
  always_ff @(posedge clk) begin
    if (pop & valid[1]) begin
      head <= second;
    end else if (head_free) begin
      head <= push_data;
    end
    if (second_free) begin
      second <= push_data;
    end
  end

  assign head_valid = valid[0];
  assign head_data = head;
  assign entry_valid = valid;
  assign entry_data = {second, head};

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

  // A push always finds a free entry and a pop a full one.
  assert property (@(posedge clk) disable iff (rst || !checks_on) push |-> !valid[1]);
  assert property (@(posedge clk) disable iff (rst || !checks_on) pop |-> valid[0]);

endmodule
