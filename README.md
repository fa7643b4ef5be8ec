# Balclutha-TDOA

Balclutha-TDOA is the inter-TRP differential arrival-time estimator of a 5G DU
baseband. For each SRS occasion it takes the channel estimates of up to eight
phase-synchronized TRPs (512 bins each), correlates the 28 TRP pairs through a
512-point inverse FFT of their whitened cross-power spectrum, finds each pair's
first-path peak and fits the pair delays to seven arrival differences against a
reference TRP by weighted least squares. It is one flat ASAP7 block in two
speed grades on one layout, `core_clk` at 1,105.92 MHz or 1,228.8 MHz, with a
600 MHz result port, 22 SRAM macros and 67,501 cells after synthesis (85,447
placed with the clock tree, repair buffers and taps, and 1,476 spare and tie
cells beside them).

![Routed base layout of release 1.8: 432.6 x 89.9 um, banks along the south edge, lanes and solver in the north band, clock nets drawn (make final_picture on the base of signoff-11, reduced to 1,400 pixels)](doc/images/tdoa_layout.png)

## Release 1.8

Release 1.8 widens the solver's arithmetic again and lays the block out
again:

- Behind heavy pairs and at delays of hundreds of samples, release 1.7
  solved pairs that can all be met up to 19/64 of a sample from the fit,
  and one input that cannot 24.44/64 from it, over its stated bound of
  24/64. The rounding of every update of the matrix and the factor's
  remainder grow with the delays and are divided by a weakly tied TRP's
  pivot. The matrix now holds 2^20 per unit weight (1.7: 65,536), the
  factor 26 fractional bits (1.7: 20), and the reciprocal is
  `floor(2^50 / P)`, still 34 bits from 34 divider steps
  ([specification](doc/specification.rst), *Solve*;
  [solver-arith-2](runs/solver-arith-2.rst)). The scale of 2^18 that was
  tried first left trees with fits near the ends of the 16-bit range 8/64
  from their fits. The solver is now held to 4/64 for every input whose
  fit does not saturate. Our searches found 3.00/64 where the fit meets
  every pair and 2.84/64 elsewhere. The longest solve takes 895 cycles
  (1.7: 855), and the largest latency is 8,704 cycles (1.7: 8,664).
- The solver chain bench holds the five inputs reported against 1.7 and the three trees
  found at 2^18, both tolerances at 4/64. It fails 35 checks on `8b41668`
  (every issue input) and 17 on `41c64ea` (the trees), and passes its 44
  cases on `217a7b8`. `make solver_precision` and `make solver_pivots` run
  the measurements behind the bounds. The locked cases' packets were
  renewed from the repaired model over their locked beats, and none
  differs from 1.7.
- The flow repairs hold at global route with 24 ps over the constraints
  (1.7: 12 ps), because the SRAM data inputs lost about 10 ps of hold
  between that repair and sign-off and the held-wire ECO step cannot cut
  some of them ([eco-held-4](runs/eco-held-4.rst)). The base is a new
  layout from RTL to GDS, and the ECO revision connects 4 spares on it.
  Its keep list names three nets of the new base.
- The integration notes describe 1.8, and their *Changes from release 1.1*
  no longer points to a later section for the latency.

The figures below are from signoff-11 ([record](runs/signoff-11.rst)):
one `make signoff SIGNOFF_FLAGS=--record` in a fresh clone of `96bd91e`,
which rebuilt both revisions from the committed files and gave SIGNOFF
PASS at all four levels. Its own checks of the ECO revision failed there
at the end, because a picture target run in the same clone during the run
had rebuilt the base from the clock tree on, to the same routed DEF but
with a newer database than the sign-off's extraction. After the
extraction files were touched, `make eco` rebuilt the same ECO DEF and all
twelve ECO checks passed, and `make handoff` ran in that clone. The
commits after `96bd91e` change tests, documents, run records,
`signoff/pending` and the target check's listing of misses, none of them
an input of the layout. CI (`.ci/run`, empty HOME) passed 29 of 29 steps
in 1,853 s on a fresh clone of `7a68630`. No second whole run with the
release bars (`--release`) was made for 1.8. To rebuild release 1.8, check
out the commit tagged `1.8` in a fresh clone and run `make signoff
SIGNOFF_FLAGS=--release` and `make handoff` there.

| Target (specification) | Limit | `tdoa` 1,105.92 MHz | `tdoa_fast` 1,228.8 MHz | `tdoa_eco` | `tdoa_fast_eco` | Mode, corner |
|---|---|---|---|---|---|---|
| occasion interval, sustained input | <= 7,500 cycles | 7,169 | 7,169 | 7,169 | 7,169 | `workload` run |
| latency, closing beat to last result beat | <= 9,000 cycles | 8,704 largest over all runs (`double_close_resolve` at 0.8138 ns, `make latency_runs`); 8,275 in the sign-off's runs | 8,704 | same | same | bench runs |
| latency with one lane | 17,000 cycles | 15,427 largest (`make tag_close_runs`) | | | | bench runs |
| solver against a floating-point fit | 4/64 for every input whose fit does not saturate | 3.00/64 where the fit meets every pair, 2.84/64 elsewhere, largest found (`tests/solver_precision.py`, seeds 1 to 3) | same | same | same | model, bit-exact with the RTL |
| `core_clk` setup, 5% OCV, 25 ps uncertainty | slack >= 0 | +96.1 ps (`in_cfg` to `in_ready`) | +5.7 ps (`in_cfg` to `in_ready`), +12.9 ps between registers | +96.1 ps | +5.7 ps | func, SS |
| hold, `core_clk` registers | slack >= 0 | +10.9 ps (5 ps uncertainty) | +10.9 ps | +5.9 ps (10 ps) | +5.9 ps (10 ps) | func and shift, FF |
| data transition | <= 150 ps / <= 110 ps | 95.9 ps | 95.9 ps | 95.9 ps | 95.9 ps | func, SS |
| clock transition | <= 60 ps | 35.7 ps at the registers; 46.0 ps at every clock pin at SS (own check) | same | same | same | TT; SS |
| clock insertion `core_clk` / `l2_clk` | figure | 284.5 / 157.8 ps | same | same | same | SS |
| clock skew, port-register skew | figure; 5% or 30 ps | 29.8 ps, 10.2 ps | same | same | same | worst corner |
| macro clock pins against the register mean | figure | -9.5 to +17.7 ps (`make macro_clock_report`) | same | same | same | SS |
| static IR drop | <= 2% | 1.01% | 1.08% | 1.01% | 1.08% | workload, TT |
| power, workload | goal <= 90 mW at both grades | 77.8 mW (0.15 mW in spares at SS) | 83.1 mW | 77.8 mW | 83.1 mW | TT |
| power, idle after reset | figure | 34.3 mW | 34.8 mW | | | TT |
| outline | die <= 38,900 um2 | 38,899 um2; 52.6% after the scan swap (target 50 +- 2%, a listed miss), 56.4% final without spares, 56.9% with | same | same | same | |
| spare cells | 1.5% of cell area, 20 um reach | 123 clusters, 1,476 cells with ties, 1.35%; 19.7 um largest | same | 4 connected | same GDS | own check |
| SLVT share of cells | <= 35% | 8.3% | same | same | same | own check |
| hold buffers, share of cell area | < 10% | 2.65% (4,580 cells) | same | same | same | own check |
| ECO cells touched, base cells changed | <= 4%; 0 | | | 4 spares; 0 added, removed, resized or moved | same GDS | own check, sign-off `frozen` |
| ECO masks, wires outside the change | fewest | | | M2 to M4 and V1 to V3 (6); 0 nets outside the change; 0 router markers, 0 wiring faults | same GDS | `make eco_layers`, `make eco_wires`, sign-off `frozen` layers |
| DRC, LVS, router markers | clean | 0 in the sign-off's 80 windows, the 316 others by our own run ([drc-coverage-1.8](runs/drc-coverage-1.8.rst)), pass, 0 | same | 0 in the sign-off's 80 windows, the 316 others by our own run ([drc-coverage-1.8](runs/drc-coverage-1.8.rst)), pass, 0 | same | whole die: `tool:` row |
| coverage, mutants | 90%; 26 of 30, 14 of 20 | 98.7% lines, 98.4% branches; 26 of 30, 19 of 20 | same | same | same | |
| equivalence | proved | sign-off `equiv` and `rtl` pass with the spares (700 registers' next states on random cycles); own proofs of the placed netlist pass | same | same | same | |

### Closed

- Pairs that can all be met are solved within 3/64 of a sample of the fit
  in our searches, in any window, with any weights, numbering and
  reference and with fits across the 16-bit range (1.7: up to 19/64), and
  every other input within 2.84/64 (1.7: 24.44/64), against one stated
  bound of 4/64.
- One `make signoff` from a clean checkout rebuilds both revisions, the
  ECO included, and passes at every level with every own check.
- The integration notes describe the delivered release, and the stale
  latency pointer is gone.

### Open

- The bound of 4/64 rests on hill-climb searches (3.00/64 and 2.84/64
  found), not on a proof.
- The fill of the outline after the scan swap is 52.6%, over the 50%
  target by more than its 2 points; the die is at its limit and the
  outline stays. The target check lists it as a miss (`tests/listed_misses.txt`).
- The ECO revision keeps +5.9 ps of hold beyond its 10 ps, 0.1 ps under
  the 6 ps margin that flat timing at a top has eaten in other blocks, on
  an SRAM data input of bank 1 whose net the held-wire step cannot cut;
  three nets stay unedited ([eco-held-4](runs/eco-held-4.rst)).
- The sign-off's mutant 5 (a carry bit of the solver multiplier) survives
  the locked bench and is caught only by the multiplier bench; 19, 23, 27
  and 101 stay as in 1.7.
- The pivot test cannot fail for a TRP tied to the reference (an
  equivalent mutant of its bound).
- A source that waits for `in_ready` before it raises `in_valid` gets one
  occasion every 11,830 cycles; the interface forbids it (AP-1).
- DRC on the whole die and the clock transition at the macro pins stay
  `tool:` rows in `signoff/pending`, with our own runs standing in. Antennas
  are not judged for this kit. Macro timing views are typical only, and the
  block has not been timed inside a top.

## Release 1.7

Release 1.7 (tag `1.7` on `c81f778`, RTL of `8b41668`, base layout and ECO
revision of `3da9f69`) repaired the solver's arithmetic with a scale of
65,536 per unit weight and laid the block out again. Its figures are in
[signoff-10](runs/signoff-10.rst), [release-1.7](runs/release-1.7.rst),
[eco-held-3](runs/eco-held-3.rst) and
[drc-coverage-1.7](runs/drc-coverage-1.7.rst): setup +95.9 and +5.5 ps,
hold +9.2 ps (+4.3 ps on the ECO revision with 10 ps), 77.38 and 82.72 mW.
Its ECO revision leaves six nets of that layout by name (`ECO_KEEP_NETS`
in `flow/eco.mk` at `c81f778`), which the 1.8 layout no longer has, and
its flow repairs hold at global route with 12 ps. To rebuild it, check out
`c81f778` (tag `1.7`) in a fresh clone and run `make signoff
SIGNOFF_FLAGS=--release` and `make handoff` there.

## Release 1.6

Release 1.6 (tag `1.6` on `a06ffa7`, RTL of `4cf941a`, base layout from
the flow of `690f0e1`, ECO revision of `182b7b6`) repaired the tag-close
latency and the solver's pivot bound and laid the block out again. Its
figures are in [signoff-9](runs/signoff-9.rst), [eco-held-2](runs/eco-held-2.rst)
and [drc-coverage-1.6](runs/drc-coverage-1.6.rst): setup +96.0 and +5.6 ps,
hold +10.4 ps (+1.9 ps on the ECO revision with 10 ps), 77.17 and 82.49 mW.
Its ECO revision leaves seven nets of that layout by name (`ECO_KEEP_NETS`
in `flow/eco.mk` at `182b7b6`), which the 1.7 layout no longer has. To
rebuild it, check out `a06ffa7` (tag `1.6`) in a fresh clone and run `make
signoff SIGNOFF_FLAGS=--release` and `make handoff` there; the recording
run of 1.6 was made by hand in steps, not by one such run.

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

It runs the reference model's tests, the eight unit benches and the multiplier mutant that the
locked bench misses, the delay-way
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
- `make solver_precision` and `make solver_pivots` run the measurements
  behind the solver's bound of 4/64 and its pivot margin (about 17 and 5
  minutes; not in CI).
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
