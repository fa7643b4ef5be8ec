// Operand crossbar from the bank buffers to the lane operand registers.
module tdoa_xbar
  import tdoa_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                            clk,
  input  logic [NUM_TRP-1:0][1:0][63:0]   bank_read_data,
  input  logic                            operand_load,
  input  logic                            operand_buffer,
  input  logic [LANES-1:0][2:0]           operand_trp_a,
  input  logic [LANES-1:0][2:0]           operand_trp_b,
  input  logic [1:0]                      operand_bin,
  output logic [LANES-1:0][15:0]          lane_bin_a,
  output logic [LANES-1:0][15:0]          lane_bin_b
);

  // OCCASION SELECT
  // One select per TRP serves every operand, so that it sits in the pin channel of the bank pair.
  logic [NUM_TRP-1:0][63:0] occasion_word;

  always_comb begin
    for (int trp = 0; trp < NUM_TRP; trp++) begin
      occasion_word[trp] = bank_read_data[trp][operand_buffer];
    end
  end

  // TRP SELECT AND OPERAND REGISTERS
  // Each half of the block is reduced on its own side and the final select is at the operand register.
  logic [LANES-1:0][63:0] operand_a;
  logic [LANES-1:0][63:0] operand_b;
  logic [LANES-1:0][63:0] west_a;
  logic [LANES-1:0][63:0] east_a;
  logic [LANES-1:0][63:0] west_b;
  logic [LANES-1:0][63:0] east_b;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      west_a[lane] = occasion_word[{1'b0, operand_trp_a[lane][1:0]}];
      east_a[lane] = occasion_word[{1'b1, operand_trp_a[lane][1:0]}];
      west_b[lane] = occasion_word[{1'b0, operand_trp_b[lane][1:0]}];
      east_b[lane] = occasion_word[{1'b1, operand_trp_b[lane][1:0]}];
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (operand_load) begin
        operand_a[lane] <= operand_trp_a[lane][2] ? east_a[lane] : west_a[lane];
        operand_b[lane] <= operand_trp_b[lane][2] ? east_b[lane] : west_b[lane];
      end
    end
  end

  // BIN SELECT
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_bin_a[lane] = operand_a[lane][16*operand_bin +: 16];
      lane_bin_b[lane] = operand_b[lane][16*operand_bin +: 16];
    end
  end

endmodule
