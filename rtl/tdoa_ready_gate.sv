// Port gate of in_ready, built from kit cells so that in_last passes a single gate.
module tdoa_ready_gate (
  input  logic last,
  input  logic cfg,
  input  logic token,
  input  logic pass,                     // no occasion open, the close token held or the beat checked
  input  logic free,                     // reset released and a skid entry free
  output logic ready
);

  // ready = free & (cfg | pass) & !(last & !cfg & !token). A configuration beat passes whenever
  // the skid buffer has room, a closing data beat needs the token, and any other data beat needs
  // pass. Both terms of in_cfg are single cells in front of the output cell.
  logic held;
  logic stop;

  NOR2x1_ASAP7_75t_SL u_held (
    .A (token),
    .B (cfg),
    .Y (held)
  );

  OAI21x1_ASAP7_75t_SL u_stop (
    .A1 (cfg),
    .A2 (pass),
    .B  (free),
    .Y  (stop)
  );

  AOI21x1_ASAP7_75t_SL u_ready (
    .A1 (last),
    .A2 (held),
    .B  (stop),
    .Y  (ready)
  );

endmodule
