// Port gate of in_ready, built from kit cells so that in_cfg passes a single cell.
module tdoa_ready_gate (
  input  logic cfg,
  input  logic pass,                     // close token held, or the beat on the pins checked
  input  logic free,                     // reset released and a skid entry free
  output logic ready,
  output logic cfg_copy                  // in_cfg for the logic behind the pins
);

  // ready = free & (cfg | pass). A configuration beat passes whenever the skid buffer has room, and
  // a data beat needs pass, which depends on registers alone.
  OA21x2_ASAP7_75t_SL u_ready (
    .A1 (pass),
    .A2 (cfg),
    .B  (free),
    .Y  (ready)
  );

  // PIN COPY
  // The rest of the ingress reads in_cfg through this buffer, so that the port buffer in front of
  // the gate drives the gate and this buffer alone.
  BUFx2_ASAP7_75t_SL u_cfg_copy (
    .A (cfg),
    .Y (cfg_copy)
  );

endmodule
