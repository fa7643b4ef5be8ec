// Port gate of in_ready, built from kit cells so that in_last passes a single gate.
module tdoa_ready_gate (
  input  logic last,
  input  logic cfg,
  input  logic token,
  input  logic blocked,                  // reset asserted, not yet released or no skid entry free
  output logic ready
);

  // ready = !blocked & (!last | cfg | token). A closing data beat without a token is held by
  // last & !(cfg | token), which needs no inverter on in_last.
  logic held;

  NOR2x1_ASAP7_75t_R u_held (
    .A (cfg),
    .B (token),
    .Y (held)
  );

  AOI21x1_ASAP7_75t_R u_ready (
    .A1 (last),
    .A2 (held),
    .B  (blocked),
    .Y  (ready)
  );

endmodule
