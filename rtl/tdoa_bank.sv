// Bank of one TRP: its two occasion buffers and their local input registers.
module tdoa_bank (
  input  logic             clk,
  input  logic             test_enable,

  // WRITE BUS
  input  logic [1:0]       write,
  input  logic [6:0]       write_addr,
  input  logic [63:0]      write_data,

  // READ
  input  logic             read,
  input  logic             read_buffer,
  input  logic [6:0]       read_addr,
  output logic [1:0][63:0] read_data
);

  // MACRO INPUT REGISTERS
  logic [1:0]      enable_q;
  logic [1:0]      write_q;
  logic [1:0][6:0] addr_q;
  logic [63:0]     data_q;

  always_ff @(posedge clk) begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      enable_q[buffer] <= write[buffer] | (read & (read_buffer == 1'(buffer)));
      write_q[buffer] <= write[buffer];
      addr_q[buffer] <= write[buffer] ? write_addr : read_addr;
    end
    data_q <= write_data;
  end

  // BUFFERS
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    tdoa_sram_128x64 u_sram (
      .clk         (clk),
      .test_enable (test_enable),
      .ce          (enable_q[buffer]),
      .we          (write_q[buffer]),
      .addr        (addr_q[buffer]),
      .wdata       (data_q),
      .rdata       (read_data[buffer])
    );
  end

endmodule
