========================
place-1: first placement
========================

The first full RTL went through synthesis, floorplan, scan swap and global
placement in about 30 s at four threads.

* Synthesis gave 61,923 cells, 17,972 of them registers, against the plan's
  estimate of about 53,500. The solver alone is about 11,500 cells, because
  its 7x7 matrix, vector and reciprocals sit in flops; each flop of the kit
  has only an inverted output and costs an inverter and an enable mux.
* The scan swap left 17,954 SDFH flops and 18 synchronizer flops unscanned.
  Cell area with taps is 11,325 um2, macros 6,984 um2, so 50% utilization at
  5:1 gives a core of 428.5 x 85.6 um.
* Setup at SS with ideal clocks: WNS -10 ps, TNS -29 ps, before any timing
  repair. The operand reads from the farthest banks to the operand registers
  have +161 to +223 ps.

We keep two lanes: one lane would come nearer the planned cell count
(about 46,000) but halves the throughput, and the occasion and latency
targets need two.

Placement guides for the ingress and the lanes made the worst slack -280 and
-484 ps against -12 ps without them, so only the reset synchronizers keep a
guide at the west edge; the macros and the keep-out strips along the macro
pin edges shape the rest.
