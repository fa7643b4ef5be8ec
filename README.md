# Balclutha-TDOA

Balclutha-TDOA is the inter-TRP differential arrival-time estimator of a 5G DU
baseband. For each SRS occasion it takes the channel estimates of up to eight
phase-synchronized TRPs (512 bins each), correlates the 28 TRP pairs through a
512-point inverse FFT of their whitened cross-power spectrum, finds each pair's
first-path peak and fits the pair delays to seven arrival differences against a
reference TRP by weighted least squares. It is one flat ASAP7 block in two
speed grades on one layout, `core_clk` at 1,105.92 MHz or 1,228.8 MHz, with a
600 MHz result port, 22 SRAM macros and 64,018 cells after synthesis (79,633
placed with the clock tree, repair buffers and taps, and 1,368 spare and tie
cells beside them).

![Routed base layout of release 1.6: 432.6 x 89.9 um, banks along the south edge, lanes and solver in the north band, clock nets drawn (make final_picture on the base of signoff-9, reduced to 1,400 pixels)](doc/images/tdoa_layout.png)

## Release 1.6

Release 1.6 repairs two faults of the RTL of 1.3 to 1.5 (`4db6646`) and
lays the block out again:

- An occasion closed by the first beat of a new tag while the lanes ran
  the previous one was closed only at the end of that one, 13,323 cycles
  from the beat to its last result beat (27,657 with one lane). Now,
  without the close token, every data beat is examined in the first cycle
  it is offered and taken in the next if it closes nothing, so a new-tag
  beat waits at the port like an `in_last` beat. `in_ready` depends on
  `in_cfg` alone through one cell, because a tag compare, and even
  `in_last`, did not fit the 68.8 ps from pin to pin at 1,228.8 MHz
  ([port-gate-1](runs/port-gate-1.rst)). The input takes one beat every two
  cycles while a close would wait, which still loads an occasion in 4,096
  of its 7,168 cycles ([interface](doc/interface.rst), *Flow control*).
- The solver failed a pivot below 2048, which the last TRP of a chain of
  weight-1 pairs has (4096/7 for seven hops), so chains lost solvable TRPs
  and the others came out wrong yet valid. Pivots of 512 and more are now
  accepted, with a 28-bit reciprocal
  ([specification](doc/specification.rst), *Solve*).
- Both have tests that fail on `4db6646`: `make tag_close_runs` (both lane
  counts, both grades), a solver chain bench and model tests. The
  specification now states the precision that the solver meets (10.7/64 of
  a sample on random inputs, up to 640.2/64 found by a search), and the
  interface states five rules that it left open.
- The base is a new layout from RTL to GDS, and the ECO revision connects 7
  spares on it ([eco-held-2](runs/eco-held-2.rst)). The reworked gate was
  reviewed afresh (AP-1 to AP-5 in the [design review](doc/design_review.rst)).

The figures below are from the recording run signoff-9 on the layouts that
the flow of commit `182b7b6` builds (the base is the same from `690f0e1`
on): all four levels SIGNOFF PASS with `--record`
([signoff-9](runs/signoff-9.rst)). `make handoff` on that run ended with
MODEL COMPARE PASS on both revisions. The release bars (`--release`) were
not run on 1.6 from a clean clone, as they were for 1.5. CI (`.ci/run`, empty HOME)
passed 27 of 27 steps in 1,059 s on a fresh clone of `d755cea`, the last
commit that changes a built file; the later ones change documents and
run records only. To rebuild release 1.6, check out the commit tagged `1.6`
in a fresh clone and run `make signoff SIGNOFF_FLAGS=--release` and `make
handoff` there.

| Target (specification) | Limit | `tdoa` 1,105.92 MHz | `tdoa_fast` 1,228.8 MHz | `tdoa_eco` | `tdoa_fast_eco` | Mode, corner |
|---|---|---|---|---|---|---|
| occasion interval, sustained input | <= 7,500 cycles | 7,169 | 7,169 | 7,169 | 7,169 | `workload` run |
| latency, closing beat to last result beat | <= 9,000 cycles | 8,644 largest over all runs (`double_close_resolve` at 0.8138 ns, `make latency_runs`); 8,245 in the sign-off's runs | 8,644 | same | same | bench runs |
| latency with one lane | 17,000 cycles | 15,398 largest (`make tag_close_runs`) | | | | bench runs |
| `core_clk` setup, 5% OCV, 25 ps uncertainty | slack >= 0 | +96.0 ps (`in_cfg` to `in_ready`) | +5.6 ps (`in_cfg` to `in_ready`), +13.9 ps between registers | +96.0 ps | +5.6 ps | func, SS |
| hold, `core_clk` registers | slack >= 0 | +10.4 ps (5 ps uncertainty) | +10.4 ps | +1.9 ps (10 ps) | +1.9 ps (10 ps) | func and shift, FF |
| data transition | <= 150 ps / <= 110 ps | 98.4 ps | 98.4 ps | 98.4 ps | 98.4 ps | func, SS |
| clock transition | <= 60 ps | 33.6 ps at the registers; 48.4 ps at every clock pin at SS (own check) | same | same | same | TT; SS |
| clock insertion `core_clk` / `l2_clk` | figure | 283.3 / 171.9 ps | same | same | same | SS |
| clock skew, port-register skew | figure; 5% or 30 ps | 21.9 ps, 9.8 ps | same | same | same | worst corner |
| macro clock pins against the register mean | figure | -9.4 to +14.3 ps (`make macro_clock_report`) | same | same | same | SS |
| static IR drop | <= 2% | 1.01% | 1.08% | 1.01% | 1.08% | workload, TT |
| power, workload | goal <= 90 mW at both grades | 77.2 mW (0.14 mW in spares) | 82.5 mW | 77.2 mW | 82.5 mW | TT |
| power, idle after reset | figure | 34.2 mW | 34.8 mW | | | TT |
| outline | die <= 38,900 um2 | 38,899 um2; 50.8% after the scan swap, 54.1% final without spares, 54.5% with | same | same | same | |
| spare cells | 1.5% of cell area, 20 um reach | 114 clusters, 1,368 cells with ties, 1.34%; 20.1 um largest, one cell over (listed miss) | same | 7 connected | same GDS | own check |
| SLVT share of cells | <= 35% | 9.7% | same | same | same | own check |
| hold buffers, share of cell area | < 10% | 1.65% (2,604 cells) | same | same | same | own check |
| ECO cells touched, base cells changed | <= 4%; 0 | | | 7 spares; 0 added, removed, resized or moved | same GDS | own check, sign-off `frozen` |
| ECO masks, wires outside the change | fewest | | | M2 to M4 and V1 to V3 (6); 0 nets outside the change; 0 router markers, 0 wiring faults | same GDS | `make eco_layers`, `make eco_wires`, sign-off `frozen` layers |
| DRC, LVS, router markers | clean | 0 in the sign-off's 80 windows, the 316 others by our own run ([drc-coverage-1.6](runs/drc-coverage-1.6.rst)), pass, 0 | same | 0 in the sign-off's 80 windows, the 316 others by our own run ([drc-coverage-1.6](runs/drc-coverage-1.6.rst)), pass, 0 | same | whole die: `tool:` row |
| coverage, mutants | 90%; 26 of 30, 14 of 20 | 98.7% lines, 98.4% branches; 27 of 30, 19 of 20 | same | same | same | |
| equivalence | proved | sign-off `equiv` and `rtl` pass with the spares (684 compare points on random cycles); own proofs of the placed netlist pass | same | same | same | |

### Closed

- An occasion closed by a new tag meets the latency bound at both lane
  counts and grades (8,231 and 15,398 cycles at most in `make
  tag_close_runs`; 13,323 and 27,657 on `4db6646`).
- Every TRP tied to the reference through valid pairs is solved, whatever
  the numbering (solver chain bench and model tests; valid 0x06 for 0x0e on
  `4db6646`). The locked cases' packets are unchanged.
- `in_ready` meets its port budget at 1,228.8 MHz with +5.6 ps through one
  cell (1.5: +6.2 ps through two).
- The documents state the solver's precision as measured, the largest
  latency over all runs, and the rules for one lane, the steady-state
  interval, a disabled TRP past 256 beats, a packet started just after a
  core reset and the refusal of a beat that closes nothing.

### Open

- The solver's difference from a floating-point least-squares fit reaches
  140/64 of a sample on chains of weight-1 pairs and 640.2/64 in a search
  over weight-15 groups behind such a chain. The cause is the specified
  integer arithmetic (4096 per unit weight); a larger scale brought one
  such case to 17/64 but was not made.
- The pivot test can no longer fail for a TRP tied to the reference, so a
  change to its bound is an equivalent mutant.
- The ECO revision leaves seven nets of 89.8 to 98.3 ps that the held-wire
  step cannot change on this base (a cut under an M5 stub, markers between
  held wires at four spares, a splice fault); they stay under the 110 ps
  limit, and the revision's hold is +1.9 ps with 10 ps.
- One cell lies 20.1 um from a complete spare cluster (`make spare_report`
  fails on it, a listed miss); 27 cells lie more than 20 um from one spare
  of their cluster.
- A source that waits for `in_ready` before it raises `in_valid` gets one
  occasion every 11,830 cycles; the interface forbids it, and no bench
  source does it (AP-1).
- Sign-off mutants 19 (a bit that is always 0), 23 (caught by the ingress
  bench since `f9c582f`) and 27 (caught by the scheduler bench) survive the
  locked bench, as does 101 (proved by induction). The rtl check leaves 684
  compare points to random runs (1.5: 231).
- Worse than 1.5 within the limits: setup between registers at 1,228.8 MHz
  +13.9 ps (1.5: +22.3 ps), hold on the ECO revision +1.9 ps (1.5: +6.2 ps).
- DRC on the whole die and the clock transition at the macro pins stay
  `tool:` rows in `signoff/pending`, with our own runs standing in. Antennas
  are not judged for this kit. Macro timing views are typical only, and the
  block has not been timed inside a top.

## Release 1.5

Release 1.5 (commit `cca5735`, tag `1.5`, RTL of `4db6646`, base layout of
1.4) remade the ECO revision in 6 masks (M2 to M4, V1 to V3; 12 in 1.4) with
a held-wire routing step that keeps every wire outside the change. Its
figures are in [release-1.5](runs/release-1.5.rst) and
[eco-held-1](runs/eco-held-1.rst): setup +96.6 and +6.2 ps, hold +10.6 ps
(+6.2 ps on the ECO revision with 10 ps), 76.74 and 82.01 mW. To rebuild
it, check out `cca5735` (tag `1.5`) in a fresh clone and run `make signoff
SIGNOFF_FLAGS=--release` and `make handoff` there.

## Release 1.4

Release 1.4 (commit `410d42f`, tag `1.4`, RTL frozen at `4db6646`) placed
126 spare clusters in the base (1,512 cells with ties, 1.47% of the cell
area), made the ECO revision by connecting spares and routing the changed
nets again (12 masks, 95 neighbouring nets moved), took the clock skew from
49.6 to 21.6 ps and made the flow's timer read the port paths as the
sign-off does. Its figures are in [release-1.4](runs/release-1.4.rst),
[spares-1](runs/spares-1.rst) and [drc-coverage-1.4](runs/drc-coverage-1.4.rst):
setup +96.6 ps and +6.2 ps, hold +10.6 ps (+6.2 ps on the ECO revision
with 10 ps), 76.74 and 82.01 mW on the workload. CI failed two
placement-stage own checks on it, which `76dc4df` fixes without touching
any layout input. To rebuild it, check out `410d42f` (tag `1.4`) in a fresh
clone and run `make signoff SIGNOFF_FLAGS=--release` and `make handoff`
there.

## Release 1.3

Release 1.3 (tag `1.3` on `9b34997`, RTL frozen at `4db6646`) split the
flip-flop delay lines of FFT stages 3 to 5 into gated ways and brought the
1,228.8 MHz grade inside the 90 mW goal: 76.6 mW and 81.8 mW on the
workload, setup +95.8 ps and +5.4 ps, hold +12.4 ps (+6.3 ps on the ECO
revision, which added 201 buffers). Its figures are in
[release-1.3](runs/release-1.3.rst) and [signoff-6](runs/signoff-6.rst),
its power trials in [power-2](runs/power-2.rst) and its DRC coverage in
[drc-coverage-1.3](runs/drc-coverage-1.3.rst). To rebuild it, check out
`9b34997` (tag `1.3`) in a fresh clone and run `make signoff
SIGNOFF_FLAGS=--release` and `make handoff` there.

## Release 1.2

Release 1.2 (tag `1.2` on `598c1a0`, RTL frozen at `b6dd1f2`) added the
1,228.8 MHz grade on the outline, pins and macro places of 1.1, one layout
per revision signed off at both periods. Its figures are in
[release-1.2](runs/release-1.2.rst) and [signoff-5](runs/signoff-5.rst):
setup +96.3 ps and +5.9 ps, hold +9.1 ps (+4.1 ps on the ECO revision),
85.3 mW at 1,105.92 MHz and 91.5 mW at 1,228.8 MHz, 1.5 mW over the goal
that 1.3 now holds at both grades. Its DRC coverage is in
[drc-coverage-1.2](runs/drc-coverage-1.2.rst). To rebuild it, check out
`598c1a0` (tag `1.2`) in a fresh clone and run `make signoff
SIGNOFF_FLAGS=--release` and `make handoff` there. The lock has not changed since 1.2, so no
limits file needs replacing. The hand-off models of 1.2 were written on
the router's own extraction and are up to 8.8 ps off flat timing; the
rebuilt tag writes them the same way.

## Release 1.1

Release 1.1 (tag `1.1` on `2d7c160`, RTL frozen at `4498717`) clocks each
bank and FFT macro only in the cycles that access it, which took the
workload power at TT from 139.0 to 83.5 mW. It has one grade, 1,105.92 MHz,
with setup +33.4 ps and hold +11.0 ps (+6.0 ps on the ECO revision). Its
figures are in [release-1.1](runs/release-1.1.rst) and
[signoff-4](runs/signoff-4.rst), and its DRC coverage in
[drc-coverage-1.1](runs/drc-coverage-1.1.rst). To rebuild it, check out
`2d7c160` (tag `1.1`) in a fresh clone, take the limits files of the faster
levels from `598c1a0` (tag `1.2`), which the lock now holds and without
which the lock check fails:

    git checkout 598c1a0 -- signoff/tdoa_fast.limits.toml signoff/tdoa_fast_eco.limits.toml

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
it, check out `53ff9cf` (tag `1.0`) in a fresh clone and take the four
limits files from `598c1a0` (tag `1.2`), since the lock now holds the
faster levels' limits and names the largest latency over all runs in the
latency goal:

    git checkout 598c1a0 -- signoff/tdoa.limits.toml signoff/tdoa_eco.limits.toml \
                        signoff/tdoa_fast.limits.toml signoff/tdoa_fast_eco.limits.toml

then run `make signoff SIGNOFF_FLAGS=--release` and `make handoff` there.
Rebuilt so on 2026-12-24 with the sign-off command of 1.2: SIGNOFF PASS
on both levels, every recorded figure met, the largest latency 8,537
cycles against 9,000 ([rebuild-1.0-1.1](runs/rebuild-1.0-1.1.rst)).

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's tests, the seven unit benches, the delay-way
proof without its delay of 64 with its failing cases and the mutants of the
ways, the sign-off command's function checks (lock, design, testbench, coverage, mutants), the
top-level bench at 0.8138 ns with the re-solve case (`make latency_runs`),
the tag-close bench at both lane counts and grades (`make tag_close_runs`),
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
  `build/handoff/tdoa_eco`, with the functional SDC of each grade, and ends
  with `make model_compare`, which holds each timing model to the block's
  flat timing on the sign-off's extraction (`model_compare.rpt` in each
  folder; `make model_compare_case` shows it failing on a model written on
  the router's own extraction). It needs the sign-off of the same layout.
- `make delay_ways_proof` proves the gated delay ways equal to the stage of
  release 1.2 and the phase one-hot again from any state;
  `make delay_ways_mutants` and `make delay_ways_mutant_proofs` run the
  mutants of the ways.
- `make drc_union DRC_SEEDS="..."` places the DRC windows of the extra
  seed runs and prints the union and the windows left; `make drc_left`
  then runs the flow's DRC deck on those windows of each revision's GDS,
  and `scripts/drc_probe.sh` maps which windows a seed draws.
- `make idle_power IDLE_POWER_SIGNOFF=<sign-off folder>` gives the idle power
  at TT of the final layout (`make idle_power_fast` at 1,228.8 MHz), and `python3 scripts/power_groups.py <sign-off
  folder>` splits a sign-off run's workload power by group.
- `make spare_report`, `make spare_power` and `make spare_picture` give the
  spare clusters' count, area, reach, power at SS and picture on the routed
  base; `make eco_layers` compares the ECO revision's GDS with the base's
  layer by layer, on the merged layers, and fails on any change to a cell;
  `make eco_wires` compares the two routed DEF files net by net and fails
  on any wire outside the change; `make
  macro_clock_report` gives each macro clock pin's arrival with the slack
  of its macro's paths.
- `make eco_sizing SIGNOFF_BASE=<sign-off folder>` counts what the ECO limits
  would fail on a base, by class; `make mutant_proofs` and
  `make mutant_induction` rerun the proofs of the surviving mutants.
- The stages are `synth`, `floorplan`, `scan`, `place`, `cts`, `groute`,
  `route`, `final`, `gds` and `eco`; each saves a database and reruns only
  when its inputs' content changes. The `eco` stage has three steps of its
  own (edit, held-wire routing, finishing), each redone only when its
  inputs change.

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
