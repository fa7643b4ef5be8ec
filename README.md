# Balclutha-TDOA

Balclutha-TDOA is the inter-TRP differential arrival-time estimator of a 5G DU
baseband. For each SRS occasion it takes the channel estimates of up to eight
phase-synchronized TRPs (512 bins each), correlates the 28 TRP pairs through a
512-point inverse FFT of their whitened cross-power spectrum, finds each pair's
first-path peak and fits the pair delays to seven arrival differences against a
reference TRP by weighted least squares. It is one flat ASAP7 block in two
speed grades on one layout, `core_clk` at 1,105.92 MHz or 1,228.8 MHz, with a
600 MHz result port, 22 SRAM macros and 63,602 cells after synthesis (78,401
placed, with the clock tree, repair buffers and taps).

![Routed base layout of release 1.3: 432.6 x 89.9 um, banks along the south edge, lanes and solver in the north band, clock nets drawn (make final_picture on signoff-6, reduced to 1,400 pixels)](doc/images/tdoa_layout.png)

## Release 1.3

Release 1.3 brings the faster grade inside the power envelope of the
binned part: 81.8 mW at 1,228.8 MHz and 76.6 mW at 1,105.92 MHz on the
workload at TT, against 91.5 and 85.3 mW in release 1.2 and a goal of
90 mW at both grades. The outline, pins and macro places are those of
1.2. The plan is in the [specification](doc/specification.rst), *Delay
lines of FFT stages 3 to 5*, with its review (DW-1 to DW-7) in the
[design review](doc/design_review.rst). The RTL of 1.3 is frozen at
`4db6646`. Its change splits each flip-flop delay line of FFT stages
3 to 5 (64, 32 and 16 samples) into four ways, each on a clock gate of
its own and written once in four cycles, with a one-hot phase and a read
select of kit cells. The stage is the same pure delay as before: an
induction proof holds it equal to the 1.2 stage, and a stage bench runs
both side by side ([verification notes](doc/verification.rst), *Delay
ways of release 1.3*). Stages 3 to 5 fell from 11.23 to 3.61 mW at
1,228.8 MHz with their gates and selects, 4.38 mW with the clock tree
below the gates ([power-2](runs/power-2.rst)).

The layout changed with it:

- the clock tree step swaps the unit and way clock gates to SLVT `ICGx2`,
  which keeps the mean register arrival near that of 1.2 although the way
  registers sit behind two gates;
- the scan stitch runs the flops of each way gate as one stretch of their
  chain, which took the hold buffers from 3,553 in the first trial to
  2,214;
- global routing ends with a repair at a 20% slew margin, which buffers
  the full-adder outputs that setup repair had loaded with large
  inverters, so the base's data transition went from 146.5 to 107.5 ps
  ([transition-1.2](runs/transition-1.2.rst));
- the ECO keeps 6 ps of hold beyond its 10 ps of uncertainty and 20% of
  its transition limit, with buffers only (201 of 77,974 cells), because
  the 1.3 base already met the ECO's old margins and a revision with no
  edit is refused by the sign-off's frozen check;
- each hand-off timing model and SPEF is written from the sign-off's own
  extraction, and `make handoff` compares the models with flat timing
  (within 2 ps or 1%; the 1.2 models were up to 8.8 ps off,
  [model-vs-flat-1.2](runs/model-vs-flat-1.2.rst)).

The figures below are from the release run, `make signoff
SIGNOFF_FLAGS=--release` and `make handoff` from a fresh clone of commit
`9b34997` (tag `1.3`) with an empty build folder: SIGNOFF PASS on all four
levels under the release bars, every own check passed, and the hand-off
models within 0.5 ps of flat timing ([release-1.3](runs/release-1.3.rst)).
They equal those of the recording run [signoff-6](runs/signoff-6.rst) on
`35a773e`, whose routed DEF files are the same. The commits after
`9b34997` change documents, the project's own rows in `signoff/pending`
and the CI's share of the delay-way proof only: no input of the layout or
of its views. CI (`.ci/run`) passed 26 of 26 steps on fresh clones of
`c37c9b9` and of `af1105b` (1,162 s), with an empty HOME. The RTL of 1.3 is frozen at `4db6646`.

| Target (specification) | Limit | `tdoa` 1,105.92 MHz | `tdoa_fast` 1,228.8 MHz | `tdoa_eco` | `tdoa_fast_eco` | Mode, corner |
|---|---|---|---|---|---|---|
| occasion interval, sustained input | <= 7,500 cycles | 7,169 | 7,169 | 7,169 | 7,169 | `workload` run |
| latency, closing beat to last result beat | <= 9,000 cycles | 8,235 largest (`double_close`) | 8,239 (`make latency_runs`) | same as base | same as base | bench runs |
| latency, double close with a re-solve | <= 9,000 cycles | 8,620 | 8,624 | same | same | `make latency_runs` |
| `core_clk` setup, 5% OCV, 25 ps uncertainty | slack >= 0 | +95.8 ps | +5.4 ps (`in_cfg` to `in_ready`), +56.3 ps between registers | +95.8 ps | +5.4 ps, +57.3 ps between registers | func, SS |
| hold, `core_clk` registers | slack >= 0 | +12.4 ps (5 ps uncertainty) | +12.4 ps | +6.3 ps (10 ps) | +6.3 ps (10 ps) | func and shift, FF |
| `l2_clk` setup / hold | slack >= 0 | +372.8 / +18.0 ps | +358.2 / +18.0 ps | +372.8 / +13.0 ps | +358.2 / +13.0 ps | func, SS / FF |
| port budgets `in_*` (360 ps), setup / hold | slack >= 0 | +95.8 / +21.1 ps | +5.4 / +21.1 ps | +95.8 / +16.1 ps | +5.4 / +16.1 ps | func, SS / FF |
| port budgets `res_*` (830 ps), setup / hold | slack >= 0 | +372.8 / +27.1 ps | same | +372.8 / +22.1 ps | +372.8 / +22.1 ps | func, SS / FF |
| data transition | <= 150 ps / <= 110 ps | 107.5 ps | 107.5 ps | 98.9 ps | 98.9 ps | func and shift, SS |
| clock transition | <= 60 ps | 31.6 ps at the registers; 52.5 ps at every clock pin at SS (own check) | same | same at the registers | same | TT; SS |
| clock insertion, `core_clk` / `l2_clk` | figure | 285.9 / 155.7 ps | same | same | same | SS |
| clock skew, port-register skew | figure; 5% or 30 ps | 49.6 ps, 20.2 ps | same | same | same | worst corner |
| macro clock pins against the register mean | figure | -28.0 to +49.5 ps, mean +7.5 ps | same | same | same | SS, tree step |
| static IR drop, VDD / VSS | <= 2% | 0.98% / 1.01% | 1.05% / 1.08% | 0.98% / 1.01% | 1.05% / 1.08% | workload, TT |
| power, workload | goal <= 90 mW at both grades | 76.6 mW (44.0 mW in macros) | 81.8 mW (45.6 mW in macros) | 76.6 mW | 81.8 mW | TT |
| power, idle after reset | figure | 34.0 mW (`make idle_power`) | 34.5 mW (`make idle_power_fast`) | | | TT |
| outline | die <= 38,900 um2, 50% at 5:1 | 38,899 um2, 432.648 x 89.910 um; 50.8% after the scan swap, 54.0% final | same | same | same | |
| SLVT share of cells | <= 35% | 12.4% | same | 12.4% | same as ECO | own check |
| hold buffers, share of cell area | < 10% | 1.44% (2,214 cells) | same | 1.45% (2,221 cells) | same as ECO | own check |
| ECO instances touched | <= 4% | | | 201 of 77,974 (0.26%) | same GDS | own check |
| DRC, LVS, router markers | clean | 0 in the sign-off's 80 windows, 0 in the 316 others (`make drc_left`), pass, 0 | same | same | same | whole die: `tool:` row, below |
| coverage, mutants | 90%; 26 of 30, 14 of 20 | 98.7% lines, 98.4% branches; 28 of 30, 19 of 20 | same | same | same | |
| equivalence to the RTL | proved | 2,077 of 2,077 points (synthesized), 2,061 of 2,061 (placed) | same netlist | 2,061 of 2,061 points (routed) | same netlist | own proofs |
| scan chains | shift through every chain | 16 chains | same | 16 chains | same | own check |

Figures that touch the SRAM macros are estimates, because the macros have
typical timing views only and their power comes from their Liberty plus the
specification's per-macro figure. The power split by group of both grades
is in [power-2](runs/power-2.rst).

### Closed

- Both grades inside 90 mW on both revisions, with the goal in all four
  levels' configurations.
- Stages 3 to 5 at 3.61 mW at 1,228.8 MHz with their gates and selects,
  32% of the 11.23 mW of 1.2 (target at most half); the fill after the
  scan swap 50.8% (at most 51.0%).
- The base's data transition at its cause: 15 full-adder outputs that
  setup repair had loaded with large inverters, fixed in the flow. The hold
  change from 1.1 to 1.2 split by cause: the worst end moved to a bank
  write-data pin once the macro taps were raised
  ([transition-1.2](runs/transition-1.2.rst)).
- The hand-off timing models against the block's flat timing, with the
  tolerance in the [integration notes](doc/integration.rst)
  ([model-vs-flat-1.2](runs/model-vs-flat-1.2.rst)).

### Open

- DRC on the whole die stays a `tool:` row in `signoff/pending` for each
  revision, because the sign-off's drc check draws 80 of the die's 396
  windows a run. Our own run of the flow's KLayout deck on the 316 windows
  left passed on both 1.3 GDS files with no violation, so every window has
  been checked once ([drc-coverage-1.3](runs/drc-coverage-1.3.rst)).
- The sign-off's clock transition check reads the register clock pins
  only, so the macro clock pins stand as a `tool:` row in `signoff/pending`
  for each revision. Every clock pin, the 24 macro gates, the 24 way gates
  and their buffers included, is held to 60 ps by our own target check on
  the sign-off's SS extraction (52.5 ps at worst of 19,909 clock pins).
- Worse than 1.2 and within the limits: `in_cfg` to `in_ready` at
  1,228.8 MHz +5.4 ps (1.2: +5.9 ps), the worst path between registers at
  that grade +56.3 ps (1.2: +61.6 ps), the clock skew 49.6 ps (1.2:
  25.7 ps) and the macro clock pins -28.0 to +49.5 ps from the register
  mean (1.2: -2.1 to +39.0 ps). The way registers sit behind two gates,
  and the tree builder balances them with the rest; the macro taps were
  not planned again for the new tree.
- The whitening iterations, the W8 units and the solver's closure checks
  are met by synthesis at 0.8138 ns, not by RTL changes
  ([speed-1](runs/speed-1.rst)).
- Mutant 26 (crossbar `operand_b[22]` inverted) survives as a listed miss in
  the [verification notes](doc/verification.rst). The rtl check of the
  sign-off leaves 221 compare points, the twiddle products, to random runs;
  our own proofs decide all of theirs.
- The place-and-route tool reads `in_cfg`/`in_last` to `in_ready` about
  40 ps worse in setup and 20 ps worse in hold than the sign-off does. The
  ECO keeps that cone out of its repairs.
- The delay-way proof compares the two stages with `test_enable` low;
  scan shift through the ways is left to the scan shift simulation of the
  netlist.
- Macro timing views are typical only, and the block has not been timed
  inside a top.

## Release 1.2

Release 1.2 (tag `1.2` on `598c1a0`, RTL frozen at `b6dd1f2`) added the
1,228.8 MHz grade on the outline, pins and macro places of 1.1, one layout
per revision signed off at both periods. Its figures are in
[release-1.2](runs/release-1.2.rst) and [signoff-5](runs/signoff-5.rst):
setup +96.3 ps and +5.9 ps, hold +9.1 ps (+4.1 ps on the ECO revision),
85.3 mW at 1,105.92 MHz and 91.5 mW at 1,228.8 MHz, 1.5 mW over the goal
that 1.3 now holds at both grades. Its DRC coverage is in
[drc-coverage-1.2](runs/drc-coverage-1.2.rst). To rebuild it, check out
the tag in a fresh clone and run `make signoff SIGNOFF_FLAGS=--release`
and `make handoff` there. The lock has not changed since 1.2, so no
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

It runs the reference model's tests, the six unit benches, the delay-way
proof without its delay of 64 with its failing cases and the mutants of the
ways, the sign-off command's function checks (lock, design, testbench, coverage, mutants), the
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
