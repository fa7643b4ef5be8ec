# Balclutha-TDOA

Balclutha-TDOA is the inter-TRP differential arrival-time estimator of a 5G DU
baseband. For each SRS occasion it takes the channel estimates of up to eight
phase-synchronized TRPs (512 bins each), correlates the 28 TRP pairs through a
512-point inverse FFT of their whitened cross-power spectrum, finds each pair's
first-path peak and fits the pair delays to seven arrival differences against a
reference TRP by weighted least squares. It is one flat ASAP7 block at
1,105.92 MHz with a 600 MHz result port, 22 SRAM macros and 61,532 cells after
synthesis (77,600 placed, with the clock tree, repair buffers and taps).

![Routed base layout route-9 of release 1.1: 432.6 x 89.9 um, banks along the south edge, lanes and solver in the north band, clock nets drawn (make final_picture, reduced to 1,400 pixels)](doc/images/tdoa_layout.png)

## Release 1.1

Release 1.1 clocks each bank macro and each FFT delay-line macro port only
in the cycles that access it, which takes the workload power at TT from
139.0 mW to 83.5 mW against a goal of 90 mW (run record
[power-1](runs/power-1.rst), plan in the
[specification](doc/specification.rst), *Clock gating of the macros*). The
RTL of 1.1 is frozen at `4498717`, the commit that adds the gates. It hands
over two revisions, both signed off by the sign-off command with SIGNOFF
PASS and nothing open:

- `tdoa`, the base: layout run `route-9`, flow of `9fcd893`, with every pin
  at its release 1.0 place.
- `tdoa_eco`, the hold and transition ECO of `route-9`, and the default for
  integration: layout run `eco-2`, one cell swapped in threshold voltage,
  with the ECO revision's tighter limits (hold uncertainty 10 ps, data
  transition 110 ps). Its frozen start is `route-9`. The ECO changes no RTL
  and no test, so there is no patch under `eco/`.

The figures below come from the release run (run record
[release-1.1](runs/release-1.1.rst)): `make signoff SIGNOFF_FLAGS=--release`
and `make handoff` from a fresh clone of commit `07cad85` with an empty build
folder, 32 minutes in all. Both levels gave SIGNOFF PASS under the release
bars with nothing open (29 and 30 checks, the record check and the power
goal included), and every own check passed. The commits after `07cad85` change documents, the DRC scripts,
the CI step list and `signoff/pending`, which `make signoff` reads but
whose two rows are the project's own (whole-die DRC, below). CI (`.ci/run`) passes on the landing commit.

| Target (specification) | Limit | `tdoa` | `tdoa_eco` | Mode, corner |
|---|---|---|---|---|
| occasion interval, sustained input | <= 7,500 cycles | 7,169 | 7,169 | `workload` run |
| latency, closing beat to last result beat | <= 9,000 cycles | 8,537 largest (`double_close`), 8,163 workload | same | bench runs |
| `core_clk` setup, 5% OCV, 25 ps uncertainty | slack >= 0 | +33.4 ps | +33.4 ps | func, SS |
| hold, `core_clk` registers | slack >= 0 | +11.0 ps (5 ps uncertainty) | +6.0 ps (10 ps) | func and shift, FF |
| `l2_clk` setup / hold | slack >= 0 | +375.4 / +19.1 ps | +375.4 / +14.1 ps | func, SS / FF |
| scan shift at 100 MHz, setup / hold | slack >= 0 | +7,728 / +11.0 ps | +7,728 / +6.0 ps | shift, SS / FF |
| port budgets `in_*` (360 ps), setup / hold | slack >= 0 | +79.3 / +25.5 ps | +79.3 / +20.5 ps | func, SS / FF |
| port budgets `res_*` (830 ps), setup / hold | slack >= 0 | +375.4 / +26.6 ps | +375.4 / +21.6 ps | func, SS / FF |
| data transition | <= 150 ps / <= 110 ps | 108.9 ps | 106.6 ps | func and shift, SS |
| clock transition | <= 60 ps | 34.0 ps at the registers; 49.4 ps at every clock pin at SS (own check) | same at the registers | TT; SS |
| clock insertion, `core_clk` / `l2_clk` | figure | 278.6 / 165.4 ps | same | SS |
| clock skew, port-register skew | figure; 5% or 30 ps | 25.4 ps, 13.2 ps | same | worst corner |
| static IR drop, VDD / VSS | <= 2% | 0.98% / 1.01% | 0.98% / 1.01% | workload, TT |
| power, workload | goal <= 90 mW | 83.5 mW (43.9 mW in macros) | 83.5 mW | TT |
| power, idle after reset | figure | 34.0 mW (`make idle_power`) | | TT |
| outline | die <= 38,900 um2, 50% at 5:1 | 38,899 um2, 432.648 x 89.910 um | same | |
| SLVT share of cells | <= 35% | 7.4% | 7.4% | own check |
| hold buffers, share of cell area | < 10% | 2.79% | 2.79% | own check |
| ECO instances touched | <= 4% | | 1 of 77,173 (0.001%) | own check |
| DRC, LVS, router markers | clean | 0, pass, 0 | 0, pass, 0 | see DRC below |
| coverage, mutants | 90%; 26 of 30, 14 of 20 | 98.7% lines, 98.4% branches; 28 of 30, 19 of 20 | same | |
| equivalence to the RTL | proved | 1,989 of 1,989 points (placed) | 1,989 of 1,989 (routed) | own proofs |
| scan chains | shift through every chain | 16 chains | same | own check |

Figures that touch the SRAM macros are estimates, because the macros have
typical timing views only and their power comes from their Liberty plus the
specification's per-macro figure. The run records in [runs/](runs/runs.rst)
give the worst paths behind each figure ([signoff-4](runs/signoff-4.rst)
for both revisions).

### Closed

- The power goal of 90 mW on the workload, in both revisions, with the
  clock gating review (CG-1 to CG-4) in the [design review](doc/design_review.rst).
- The locked testbench and cases pass unchanged, and the locked latency goal
  now reads the largest latency over all runs.
- Both revisions rebuilt and signed off again, the ECO revision on the new
  base with its own frozen check, and the hand-off views of both.
- On a new machine, `make signoff` from commit `2d7c160` under version 1.6d
  of the sign-off command rebuilt both revisions: SIGNOFF PASS on both,
  every own check passed, and the figures equal the table's
  ([drc-coverage-1.1](runs/drc-coverage-1.1.rst), *The GDS files*).

### Open

- DRC on the whole die through the sign-off command alone. Its drc check
  draws 80 of the die's 396 windows a run, weighted towards logic: over
  seeds 1 to 91, 30 windows (edge filler strips and windows over the bank
  macros) were never drawn. The sign-off's own draw and 19 further seeds
  reached 338 windows on each revision, all passing with no violation. This
  stays open as a `tool:` row in `signoff/pending`, and our own run of the
  flow's KLayout deck on the 58 windows left (`make drc_left`) stands in
  for the sign-off there: both revisions passed, with every marker in
  a rule that the sign-off does not judge
  ([drc-coverage-1.1](runs/drc-coverage-1.1.rst)). Markers in the rules
  that stock blocks also break are not judged. No release run has been made
  with that row in place.

- Mutant 26 (18 and 25 in release 1.0 were renumbered; crossbar
  `operand_b[22]` inverted) survives: it differs at the crossbar's ports, and
  no sequence at the block's ports was found that shows it. It is a listed
  miss in the [verification notes](doc/verification.rst).
- The rtl check of the sign-off leaves the twiddle products (about 225
  compare points) to random runs; our own proofs decide all of theirs.
- The place-and-route tool reads the `in_cfg`/`in_last` to `in_ready` hold
  about 20 ps worse at FF than the sign-off does. The ECO keeps that cone
  out of its repairs.
- The sign-off's clock transition check reads the register clock pins
  only. The 24 macro gates' clock inputs are held to 60 ps by our own
  target check, which reads the sign-off's SS extraction.

## Release 1.0

Release 1.0 (tag `1.0`, commit `53ff9cf`) has the same ports, outline, pins
and macro places, without the macro clock gates. Its figures are in
[release-1.0](runs/release-1.0.rst) (139.0 mW on the workload). To rebuild
it, check out the tag in a fresh clone and run
`make signoff SIGNOFF_FLAGS=--release` and `make handoff` there. The
locked limits have changed since (the latency goal now names the largest
latency over all runs), so the lock check of such a rebuild compares the
1.0 copies with the current lock. We have not rebuilt 1.0 in this release.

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
- `make drc_union DRC_SEEDS="..."` places the DRC windows of the extra
  seed runs and prints the union and the windows left; `make drc_left`
  then runs the flow's DRC deck on those windows of each revision's GDS,
  and `scripts/drc_probe.sh` maps which windows a seed draws.
- `make idle_power IDLE_POWER_SIGNOFF=<sign-off folder>` gives the idle power
  at TT of the final layout, and `python3 scripts/power_groups.py <sign-off
  folder>` splits a sign-off run's workload power by group.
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
