# Balclutha-TDOA

Balclutha-TDOA is the inter-TRP differential arrival-time estimator of a 5G DU
baseband. For each SRS occasion it takes the channel estimates of up to eight
phase-synchronized TRPs (512 bins each), correlates the 28 TRP pairs through a
512-point inverse FFT of their whitened cross-power spectrum, finds each pair's
first-path peak and fits the pair delays to seven arrival differences against a
reference TRP by weighted least squares. It is one flat ASAP7 block in two
speed grades on one layout, `core_clk` at 1,105.92 MHz or 1,228.8 MHz, with a
600 MHz result port, 22 SRAM macros and 63,086 cells after synthesis (78,190
placed, with the clock tree, repair buffers and taps).

![Routed base layout of release 1.2: 432.6 x 89.9 um, banks along the south edge, lanes and solver in the north band, clock nets drawn (make final_picture, reduced to 1,400 pixels)](doc/images/tdoa_layout.png)

## Release 1.2

Release 1.2 adds the faster grade, `core_clk` at 1,228.8 MHz (0.8138 ns, ten
times the 122.88 MHz sample rate), on the outline, pins and macro places of
release 1.1. The layout is built at 0.8138 ns, and each revision's GDS is
signed off at both periods, as a binned part: four levels, `tdoa` and
`tdoa_fast` on the base GDS, `tdoa_eco` and `tdoa_fast_eco` on the ECO
revision's. The plan is in the [specification](doc/specification.rst),
*Speed grades*, with its review (SG-1 to SG-6) in the
[design review](doc/design_review.rst). The RTL of 1.2 is frozen at
`b6dd1f2`. Its changes serve the faster grade:

- the group twiddles register their eight partial products one by one, and
  the magnitude gets a third stage;
- the solver forms its pivot reciprocals one bit per cycle, and ends a solve
  at once when no valid pair has the reference, which keeps a double close
  with a re-solve at 8,624 cycles instead of 9,035;
- `in_ready` comes from a port gate of two kit cells, so that `in_last`
  passes one gate between the port buffers. The flow control at the ports
  is unchanged, and the locked testbench passes unchanged.

The clock tree step taps each gated macro's clock buffer at the tree level
that clocks it nearest the registers, which took the hold buffers from
4,004 in 1.1 to 2,756. The figures below are from the release run,
`make signoff SIGNOFF_FLAGS=--release` and `make handoff` from a fresh clone
of commit `598c1a0` with an empty build folder: SIGNOFF PASS on all four
levels under the release bars, every own check passed
([release-1.2](runs/release-1.2.rst)). They equal those of the recording
run [signoff-5](runs/signoff-5.rst) on `51150dd`. The commits after
`598c1a0` change documents, the project's own rows in `signoff/pending`,
the script of the own DRC run on the windows left and a script that
rebuilds the layout trials (`scripts/trial_rebuild.sh`) only: no input of
the layout or of its views. CI (`.ci/run`)
passed 22 of 22 steps on a fresh clone of `598c1a0`, again on `f6deccd`,
on `c6b92db` (853 s, empty HOME) and on `1389d94` (16 min).

| Target (specification) | Limit | `tdoa` 1,105.92 MHz | `tdoa_fast` 1,228.8 MHz | `tdoa_eco` | `tdoa_fast_eco` | Mode, corner |
|---|---|---|---|---|---|---|
| occasion interval, sustained input | <= 7,500 cycles | 7,169 | 7,169 | 7,169 | 7,169 | `workload` run |
| latency, closing beat to last result beat | <= 9,000 cycles | 8,235 largest (`double_close`) | 8,239 (`make latency_runs`) | same as base | same as base | bench runs |
| latency, double close with a re-solve | <= 9,000 cycles | 8,620 | 8,624 | same | same | `make latency_runs` |
| `core_clk` setup, 5% OCV, 25 ps uncertainty | slack >= 0 | +96.3 ps | +5.9 ps (`in_cfg` to `in_ready`), +61.6 ps between registers | +96.3 ps | +5.9 ps, +61.6 ps between registers | func, SS |
| hold, `core_clk` registers | slack >= 0 | +9.1 ps (5 ps uncertainty) | +9.1 ps | +4.1 ps (10 ps) | +4.1 ps (10 ps) | func and shift, FF |
| `l2_clk` setup / hold | slack >= 0 | +299.1 / +16.5 ps | +299.1 / +16.5 ps | +299.1 / +11.5 ps | same | func, SS / FF |
| scan shift at 100 MHz, setup / hold | slack >= 0 | +7,617 / +9.1 ps | same | +7,617 / +4.1 ps | same | shift, SS / FF |
| port budgets `in_*` (360 ps), setup / hold | slack >= 0 | +96.3 / +20.5 ps | +5.9 / +20.5 ps | +96.3 / +15.5 ps | +5.9 / +15.5 ps | func, SS / FF |
| port budgets `res_*` (830 ps), setup / hold | slack >= 0 | +299.1 / +39.0 ps | same | +299.1 / +34.0 ps | same | func, SS / FF |
| data transition | <= 150 ps / <= 110 ps | 146.5 ps | 146.5 ps | 107.8 ps | 107.8 ps | func and shift, SS |
| clock transition | <= 60 ps | 31.3 ps at the registers; 51.7 ps at every clock pin at SS (own check) | same | same at the registers | same | TT; SS |
| clock insertion, `core_clk` / `l2_clk` | figure | 280.3 / 155.0 ps | same | same | same | SS |
| clock skew, port-register skew | figure; 5% or 30 ps | 25.7 ps, 14.1 ps | same | same | same | worst corner |
| macro clock pins against the register mean | figure | -2.1 to +39.0 ps, mean +9.4 ps | same | same | same | SS, tree step |
| static IR drop, VDD / VSS | <= 2% | 0.98% / 1.01% | 1.05% / 1.08% | 0.98% / 1.01% | 1.05% / 1.08% | workload, TT |
| power, workload | goal <= 90 mW at 1,105.92 MHz | 85.3 mW (43.9 mW in macros) | 91.5 mW (figure) | 85.3 mW | 91.5 mW | TT |
| power, idle after reset | figure | 34.0 mW (`make idle_power`) | 34.6 mW (`make idle_power_fast`) | | | TT |
| outline | die <= 38,900 um2, 50% at 5:1 | 38,899 um2, 432.648 x 89.910 um; 50.6% after the scan swap, 54.0% final | same | same | same | |
| SLVT share of cells | <= 35% | 13.2% | same | 13.2% | same as ECO | own check |
| hold buffers, share of cell area | < 10% | 1.79% (2,756 cells) | same | 1.79% | same as ECO | own check |
| ECO instances touched | <= 4% | | | 18 of 77,762 (0.02%) | same GDS | own check |
| DRC, LVS, router markers | clean | 0 in the sign-off's 80 windows, 0 in the 316 others (`make drc_left`), pass, 0 | same | same | same | whole die: `tool:` row, below |
| coverage, mutants | 90%; 26 of 30, 14 of 20 | 98.7% lines, 98.4% branches; 28 of 30, 19 of 20 | same | same | same | |
| equivalence to the RTL | proved | 1,989 of 1,989 points (placed) | same netlist | 1,989 of 1,989 points (routed) | same netlist | own proofs |
| scan chains | shift through every chain | 16 chains | same | 16 chains | same | own check |

Figures that touch the SRAM macros are estimates, because the macros have
typical timing views only and their power comes from their Liberty plus the
specification's per-macro figure. The faster grade's workload power is 1.5 mW
over the 90 mW that the slower grade's goal sets; the flip-flop delay lines
of FFT stages 3 to 5 (11.2 mW at 1,228.8 MHz) are the lever if it must come
down. The power split by group of both grades is in
[signoff-5](runs/signoff-5.rst).

### Closed

- Both grades on one layout per revision, signed off at both periods.
- The latency bound with the slower divider, through the short solve, with
  the review case `double_close_resolve` run at both grades.
- The macro clock taps, with their offsets reported by the tree step.
- Every one of the 396 DRC windows of both 1.2 GDS files checked once: 80
  by the sign-off's drc check, 316 by our own run of the same deck, with no
  violation ([drc-coverage-1.2](runs/drc-coverage-1.2.rst)).
- Why synthesis gave 363 fewer cells for the 1.1 RTL than for 1.0: the
  synthesizer's own scatter, which the 24 gate instances set off
  ([synth-cells](runs/synth-cells.rst)).
- What each layout trial at 0.8138 ns cost in power as well as area and
  hold buffers: every trial rebuilt from its commits, 83.5 to 84.8 mW at
  1,105.92 MHz against 83.5 mW in 1.1 and 85.3 mW in 1.2
  ([speed-1](runs/speed-1.rst), *Power of the trials*).
- Releases 1.0 and 1.1 rebuilt from their tags with the sign-off command
  of 1.2: SIGNOFF PASS on both revisions of each, every recorded figure
  met ([rebuild-1.0-1.1](runs/rebuild-1.0-1.1.rst)).

### Open

- DRC on the whole die stays a `tool:` row in `signoff/pending` for each
  revision, because the sign-off's drc check draws 80 of the die's 396
  windows a run (both grades' runs of one GDS draw the same 80, and pass
  with no violation). Our own run of the flow's KLayout deck on the 316
  windows left (`make drc_left`, the latch-up rule judged on cuts of up to
  32 um) passed on both 1.2 GDS files with no violation, so every window has
  been checked once ([drc-coverage-1.2](runs/drc-coverage-1.2.rst)).
- The whitening iterations, the W8 units and the solver's closure checks
  are met by synthesis at 0.8138 ns, not by RTL changes. A carry-select
  form of the whitening updates was proved exact but gave no slack, because
  the synthesizer merged it back ([speed-1](runs/speed-1.rst)).
- `in_cfg` to `in_ready` keeps +5.9 ps at 1,228.8 MHz: the input buffer,
  two gates and the output buffer in 62.9 ps of 68.8 ps.
- Four bank macro clock pins at the west end keep the 1.1 tap, +34 to
  +39 ps behind the register mean, because a higher tap breaks the 60 ps
  clock limit at their buffers.
- Mutant 26 (crossbar `operand_b[22]` inverted) survives as a listed miss in
  the [verification notes](doc/verification.rst). The rtl check of the
  sign-off leaves 227 compare points, the twiddle products, to random runs;
  our own proofs decide all of theirs.
- The place-and-route tool reads `in_cfg`/`in_last` to `in_ready` about
  40 ps worse in setup and 20 ps worse in hold than the sign-off does. The
  ECO keeps that cone out of its repairs.
- The sign-off's clock transition check reads the register clock pins
  only, so the macro clock pins stand as a `tool:` row in `signoff/pending`
  for each revision (added after the release run of 1.2; a whole
  `--release` sign-off of `tdoa` and `tdoa_eco` passed again with the four
  rows, [release-1.2](runs/release-1.2.rst)).
  The 24 macro gates, the macro buffers and every other clock pin are held
  to 60 ps by our own target check on the sign-off's SS extraction
  (51.7 ps at worst of 19,819 clock pins, both revisions). The drc and
  clocks checks were run once more from `98808d9` with the same sign-off
  command: 80 windows and 18,313 register clock pins again, both passing
  ([release-1.2](runs/release-1.2.rst)).

## Release 1.1

Release 1.1 (tag `1.1` on `2d7c160`, RTL frozen at `4498717`) clocks each
bank and FFT macro only in the cycles that access it, which took the
workload power at TT from 139.0 to 83.5 mW. It has one grade, 1,105.92 MHz,
with setup +33.4 ps and hold +11.0 ps (+6.0 ps on the ECO revision). Its
figures are in [release-1.1](runs/release-1.1.rst) and
[signoff-4](runs/signoff-4.rst), and its DRC coverage in
[drc-coverage-1.1](runs/drc-coverage-1.1.rst). To rebuild it, check out the
tag in a fresh clone, take the limits files of the faster levels from tag
`1.2`, which the lock now holds and without which the lock check fails:

    git checkout 1.2 -- signoff/tdoa_fast.limits.toml signoff/tdoa_fast_eco.limits.toml

and run `make signoff SIGNOFF_FLAGS=--release` and `make handoff` there.
The release run of 1.1 was made from `07cad85`, and the commits up to the
tag change documents, DRC scripts and `signoff/pending` only. Rebuilt so
on 2026-12-24 with the sign-off command of 1.2: SIGNOFF PASS on both
levels, every recorded figure met, and every hand-off file of the size
that the 1.1 release lists ([rebuild-1.0-1.1](runs/rebuild-1.0-1.1.rst)).

## Release 1.0

Release 1.0 (tag `1.0`, commit `53ff9cf`) has the same ports, outline, pins
and macro places, without the macro clock gates. Its figures are in
[release-1.0](runs/release-1.0.rst) (139.0 mW on the workload). To rebuild
it, check out the tag in a fresh clone and take the four limits files from
tag `1.2`, since the lock now holds the faster levels' limits and names
the largest latency over all runs in the latency goal:

    git checkout 1.2 -- signoff/tdoa.limits.toml signoff/tdoa_eco.limits.toml \
                        signoff/tdoa_fast.limits.toml signoff/tdoa_fast_eco.limits.toml

then run `make signoff SIGNOFF_FLAGS=--release` and `make handoff` there.
Rebuilt so on 2026-12-24 with the sign-off command of 1.2: SIGNOFF PASS
on both levels, every recorded figure met, the largest latency 8,537
cycles against 9,000 ([rebuild-1.0-1.1](runs/rebuild-1.0-1.1.rst)).

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's tests, the five unit benches, the sign-off
command's function checks (lock, design, testbench, coverage, mutants), the
top-level bench at 0.8138 ns with the re-solve case (`make latency_runs`),
the layout flow through global placement with its checks, the project's own
checks and their bad inputs, the equivalence proofs of the synthesized and
placed netlists against the RTL, and the early sign-off runs of all four
levels on the placed design. It ends with a pass/fail count.

- `make signoff` rebuilds the base to GDS, runs its whole sign-off at both
  grades (`tdoa`, `tdoa_fast`) and its own checks, then builds the ECO
  revision on the base's sign-off extraction (`make eco`) and runs its
  whole sign-off at both grades (`tdoa_eco`, `tdoa_fast_eco`) and its own
  checks. `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, and
  `SIGNOFF_FLAGS=--release` applies the release bars.
- `make handoff` writes both revisions' views into `build/handoff/tdoa` and
  `build/handoff/tdoa_eco`, with the functional SDC of each grade.
- `make drc_union DRC_SEEDS="..."` places the DRC windows of the extra
  seed runs and prints the union and the windows left; `make drc_left`
  then runs the flow's DRC deck on those windows of each revision's GDS,
  and `scripts/drc_probe.sh` maps which windows a seed draws.
- `make idle_power IDLE_POWER_SIGNOFF=<sign-off folder>` gives the idle power
  at TT of the final layout (`make idle_power_fast` at 1,228.8 MHz), and `python3 scripts/power_groups.py <sign-off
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
