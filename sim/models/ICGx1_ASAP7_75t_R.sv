// Behavioural model of the kit's ICGx1_ASAP7_75t_R clock-gating cell, for the unit benches.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  // The latch is open while CLK is low, so the enable cannot change inside a high phase.
  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
