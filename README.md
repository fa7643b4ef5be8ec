# Balclutha-TDOA

Balclutha-TDOA is the inter-TRP differential arrival-time estimator of a 5G DU
baseband. For each SRS occasion it takes the channel estimates of up to eight
phase-synchronized TRPs (512 bins each), correlates the 28 TRP pairs through a
512-point inverse FFT of their whitened cross-power spectrum, finds each pair's
first-path peak and fits the pair delays to seven arrival differences against a
reference TRP by weighted least squares. It is one flat ASAP7 block at
1,105.92 MHz with a 600 MHz result port, 22 SRAM macros and 61,895 cells after
synthesis (76,523 placed, with the clock tree, repair buffers and taps).

![Routed base layout route-6: 432.6 x 89.9 um, banks along the south edge, lanes and solver in the north band, clock nets drawn (make final_picture, reduced to 1,400 pixels)](doc/images/tdoa_layout.png)

## Release 1.0

Release 1.0 hands over two revisions of the block, both signed off by the
sign-off command with SIGNOFF PASS and nothing open:

- `tdoa`, the base: layout run `route-6`, RTL of `08dbe48` (frozen at
  `f480913`, one change after freeze for review finding R3-1), flow of `70bf706`.
- `tdoa_eco`, the hold and transition ECO of `route-6`, and the default for
  integration: layout run `eco-1`, three cells touched, with the ECO
  revision's tighter limits (hold uncertainty 10 ps, data transition 110 ps).
  Its frozen start is `route-6`. The ECO changes no RTL and no test, so there
  is no patch under `eco/`.

The figures below come from the release run (run record
[release-1.0](runs/release-1.0.rst)): `make signoff SIGNOFF_FLAGS=--release`
and `make handoff` from a fresh clone of commit `8fbd4f3` with an empty build
folder, 37 minutes in all. Both levels gave SIGNOFF PASS under the release
bars with nothing open (29 and 30 checks, the record check included), and
every own check passed. The commits after `8fbd4f3` change documents only.
The release is tagged `1.0`.

| Target (specification) | Limit | `tdoa` | `tdoa_eco` | Mode, corner |
|---|---|---|---|---|
| occasion interval, sustained input | <= 7,500 cycles | 7,169 | 7,169 | `workload` run |
| latency, closing beat to last result beat | <= 9,000 cycles | 8,163 workload, 8,537 worst (`double_close`) | same | bench runs |
| `core_clk` setup, 5% OCV, 25 ps uncertainty | slack >= 0 | +32.4 ps | +32.4 ps | func, SS |
| hold, `core_clk` registers | slack >= 0 | +2.5 ps (5 ps uncertainty) | +4.9 ps (10 ps) | func and shift, FF |
| `l2_clk` setup / hold | slack >= 0 | +415.0 / +21.6 ps | +415.0 / +16.5 ps | func, SS / FF |
| scan shift at 100 MHz, setup / hold | slack >= 0 | +7,623 / +2.5 ps | +7,623 / +4.9 ps | shift, SS / FF |
| port budgets `in_*` (360 ps), setup / hold | slack >= 0 | +76.2 / +29.0 ps | +76.2 / +24.0 ps | func, SS / FF |
| port budgets `res_*` (830 ps), setup / hold | slack >= 0 | +415.0 / +32.5 ps | +415.0 / +27.5 ps | func, SS / FF |
| data transition | <= 150 ps / <= 110 ps | 110.5 ps | 106.5 ps | func and shift, SS |
| clock transition | <= 60 ps | 33.0 ps (38.0 ps at SS, own check) | same | TT |
| clock insertion, `core_clk` / `l2_clk` | figure | 275.2 / 159.2 ps | same | SS |
| clock skew, port-register skew | figure; 5% or 30 ps | 19.6 ps, 5.1 ps | same | worst corner |
| static IR drop, VDD / VSS | <= 2% | 1.58% / 1.63% | 1.58% / 1.63% | workload, TT |
| outline | die <= 38,900 um2, 50% at 5:1 | 38,899 um2, 432.648 x 89.910 um | same | |
| SLVT share of cells | <= 35% | 7.1% | 7.1% | own check |
| hold buffers, share of cell area | < 10% | 1.81% | 1.81% | own check |
| ECO instances touched | <= 4% | | 3 of 76,095 (0.004%) | own check |
| DRC, LVS, router markers | clean | 0, pass, 0 | 0, pass, 0 | 80 sampled windows |
| coverage, mutants | 90%; 26 of 30, 14 of 20 | 98.7% lines, 98.4% branches; 28 of 30, 19 of 20 | same | |
| equivalence to the RTL | proved | 1,917 of 1,917 points (placed) | 1,917 of 1,917 (routed) | own proofs |
| scan chains | shift through every chain | 16 chains, 17,954 flops | same | own check |
| power, workload | figure | 139.0 mW (99.6 mW in macros) | 139.0 mW | TT |

Figures that touch the SRAM macros are estimates, because the macros have
typical timing views only and their power comes from their Liberty plus the
specification's per-macro figure. The run records in [runs/](runs/runs.rst)
give the worst paths behind each figure.

### Closed

- The base revision: the double close on one beat (R3-1) is fixed in the
  RTL and covered by the `double_close` run; the outline is fixed at its RTL
  freeze size; the base was rebuilt and signed off again (signoff-3).
- The ECO revision: sizing by class (eco-sizing), the ECO stage (eco-1) and
  its sign-off with the `frozen` check (signoff-eco-1), and its own checks.
- Hand-off views of both revisions (`make handoff`), described in the
  [integration notes](doc/integration.rst).

### Open

- Mutant 25 (crossbar `operand_b[22]` inverted) survives: it differs at the
  crossbar's ports, and no sequence at the block's ports was found that
  shows it. It is a listed miss in the [verification notes](doc/verification.rst).
- The rtl check of the sign-off leaves 224 of 55,824 compare points (the
  twiddle products) to random runs; our own proofs decide all of theirs.
- The DRC deck samples 80 of 396 windows a run, and markers in 14 rules that
  stock blocks also break are not judged. Two more seeds on
  each revision drew 160 more windows (about 180 distinct of 396 with the
  sign-off's own draw) and found no violation.
- The locked latency goal names `bench_latency_cycles`, which the sign-off
  takes from the `workload` run, while its comment says "the largest in any
  run". The largest is 8,537 cycles (`bench_max_latency_cycles`), within the
  9,000-cycle bound either way.
- The place-and-route tool reads the `in_cfg`/`in_last` to `in_ready` hold
  about 29 ps worse at FF than the sign-off does. The ECO keeps that cone out
  of its repairs, and the sign-off reads +24.5 ps there.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's tests, the five unit benches, the sign-off
command's function checks (lock, design, testbench, coverage, mutants), the
layout flow through global placement with its checks, the project's own
checks and their bad inputs, the equivalence proofs of the synthesized and
placed netlists against the RTL, and the early sign-off runs of both
revisions on the placed design. It ends with a pass/fail count.

- `make signoff` rebuilds the base to GDS, runs its whole sign-off and own
  checks, then builds the ECO revision on the base's sign-off extraction
  (`make eco`) and runs its whole sign-off and own checks.
  `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, and
  `SIGNOFF_FLAGS=--release` applies the release bars.
- `make handoff` writes both revisions' views into `build/handoff/tdoa` and
  `build/handoff/tdoa_eco`.
- `make eco_sizing SIGNOFF_BASE=<sign-off folder>` counts what the ECO limits
  would fail on a base, by class; `make mutant_proofs` and
  `make mutant_induction` rerun the proofs of the surviving mutants.
- The stages are `synth`, `floorplan`, `scan`, `place`, `cts`, `groute`,
  `route`, `final`, `gds` and `eco`; each saves a database and reruns only
  when its inputs' content changes.

## Tools

The project needs the `signoff` command, which is its sign-off: only its
SIGNOFF PASS signs the block off. The synthesis, place-and-route, simulation
and equivalence tools are named only in [tools/](tools/README.rst), with their
versions and the step each runs; the open tools (OpenROAD for pictures and the
ECO sizing, KLayout for the GDS merge, Verilator, Yosys for one induction
proof, and what the sign-off command runs) do the rest.

## Documents

- [Specification](doc/specification.rst) and [interface](doc/interface.rst)
- [Design review](doc/design_review.rst) and [verification notes](doc/verification.rst)
- [Integration notes](doc/integration.rst)
- Unit notes: [ingress](doc/ingress.rst), [scheduler](doc/scheduler.rst),
  [lane](doc/lane.rst), [solver](doc/solver.rst), [result FIFO](doc/result_fifo.rst),
  [reference model](doc/model.rst)
- [Runs](runs/runs.rst)
