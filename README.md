# Balclutha-TDOA

Balclutha-TDOA is the inter-TRP differential arrival-time estimator of a 5G DU
baseband. For each SRS occasion it takes the channel estimates of up to eight
phase-synchronized TRPs (512 bins each), correlates the 28 TRP pairs through a
512-point inverse FFT of their whitened cross-power spectrum, finds each pair's
first-path peak and fits the pair delays to seven arrival differences against a
reference TRP by weighted least squares. It is one flat ASAP7 block in two
speed grades on one layout, `core_clk` at 1,105.92 MHz or 1,228.8 MHz, with a
600 MHz result port, 22 SRAM macros and 63,602 cells after synthesis (78,924
placed with the clock tree, repair buffers and taps, and 1,512 spare and tie
cells beside them).

![Routed base layout of releases 1.4 and 1.5: 432.6 x 89.9 um, banks along the south edge, lanes and solver in the north band, clock nets drawn (make final_picture on the base of signoff-7, reduced to 1,400 pixels)](doc/images/tdoa_layout.png)

## Release 1.5

Release 1.5 keeps the RTL of 1.3 (`4db6646`) and the base layout of 1.4,
routed DEF and GDS included, and remakes the ECO revision so that it
changes only the wires that its nine spare connections need:

- the edit stage connects the spares and moves no wire, and a held-wire
  routing step keeps every other net's wires exactly (clock nets included),
  keeps each changed net's old wire where it still serves, cuts it at the
  pins that leave it on M1 to M4, and routes only the new connections on
  M2 to M4 ([specification](doc/specification.rst), *Changes in metal*);
- the revision changes M2 to M4 and V1 to V3 only, 6 masks against 12 in
  1.4 (M2 to M7 and V1 to V6 on the merged layers, which 1.4's own count of
  the top cell's shapes gave as 13); no net outside the change has another
  wire (95 in 1.4), which `make eco_wires` checks net by net, and the
  sign-off's frozen check of both ECO levels holds M5 to M9 and V4 to V8;
- the step was reviewed afresh (HW-1 to HW-16 in the
  [design review](doc/design_review.rst)), and its trials are in
  [eco-held-1](runs/eco-held-1.rst).

The figures below are from the recording run signoff-8 on the layouts that
the flow of commit `0d3c176` builds: `tdoa` (the 1.4 base, recorded whole
again), `tdoa_eco` and `tdoa_fast_eco` signed off whole with `--record`
(SIGNOFF PASS), and `tdoa_fast` from signoff-7 on the same base GDS. The
base's own checks (targets, scan, X-propagation, spares, idle power) are
those of release 1.4 on the same base layout, and the ECO revision's 12 own
checks passed on the layout of `0d3c176` ([eco-held-1](runs/eco-held-1.rst)).
The release run, `make signoff SIGNOFF_FLAGS=--release` and `make handoff`
from a fresh clone of `cca5735` (tag `1.5`) with an empty build folder,
gave SIGNOFF PASS on all four levels, every own check passed (8 of 8 on the
base, 12 of 12 on the ECO revision), MODEL COMPARE PASS on both revisions,
and routed DEF files equal to signoff-8's ([release-1.5](runs/release-1.5.rst)).
CI (`.ci/run`) passed 26 of 26 steps on a fresh clone of `cca5735` in
1,067 s, with an empty HOME. To rebuild release 1.5, check out `cca5735`
(tag `1.5`) in a fresh clone and run `make signoff SIGNOFF_FLAGS=--release`
and `make handoff` there.

| Target (specification) | Limit | `tdoa` 1,105.92 MHz | `tdoa_fast` 1,228.8 MHz | `tdoa_eco` | `tdoa_fast_eco` | Mode, corner |
|---|---|---|---|---|---|---|
| occasion interval, sustained input | <= 7,500 cycles | 7,169 | 7,169 | 7,169 | 7,169 | `workload` run |
| latency, closing beat to last result beat | <= 9,000 cycles | 8,235 largest (`double_close`) | 8,239 (`make latency_runs`, which CI runs on the unchanged RTL) | same | same | bench runs |
| `core_clk` setup, 5% OCV, 25 ps uncertainty | slack >= 0 | +96.6 ps | +6.2 ps (`in_cfg` to `in_ready`), +22.3 ps between registers (the flow's timer on the sign-off's extraction of the base) | +96.6 ps | +6.2 ps | func, SS |
| hold, `core_clk` registers | slack >= 0 | +10.6 ps (5 ps uncertainty) | +10.6 ps | +6.2 ps (10 ps) | +6.2 ps (10 ps) | func and shift, FF |
| data transition | <= 150 ps / <= 110 ps | 97.2 ps | 97.2 ps | 91.5 ps | 91.5 ps | func, SS |
| clock transition | <= 60 ps | 33.4 ps at the registers; 50.8 ps at every clock pin at SS (own check) | same | same | same | TT; SS |
| clock insertion `core_clk` / `l2_clk` | figure | 288.4 / 152.2 ps | same | same | same | SS |
| clock skew, port-register skew | figure; 5% or 30 ps | 21.6 ps, 6.1 ps | same | same | same | worst corner |
| macro clock pins against the register mean | figure | -7.8 to +11.9 ps (`make macro_clock_report`) | same | same | same | SS |
| static IR drop | <= 2% | 1.01% | 1.08% | 1.01% | 1.08% | workload, TT |
| power, workload | goal <= 90 mW at both grades | 76.7 mW (0.17 mW in spares) | 82.0 mW | 76.7 mW | 82.0 mW | TT |
| power, idle after reset | figure | 34.3 mW | 34.9 mW | | | TT |
| outline | die <= 38,900 um2 | 38,899 um2; 50.8% after the scan swap, 54.1% final without spares, 54.6% with | same | same | same | |
| spare cells | 1.5% of cell area, 20 um reach | 126 clusters, 1,512 cells with ties, 1.47%, 19.3 um largest | same | 9 connected | same GDS | own check |
| SLVT share of cells | <= 35% | 9.1% | same | same | same | own check |
| hold buffers, share of cell area | < 10% | 1.82% (2,855 cells) | same | same | same | own check |
| ECO cells touched, base cells changed | <= 4%; 0 | | | 9 spares (0.01%); 0 added, removed, resized or moved; 26 nets rerouted, all of them changed nets (1.4: 121) | same GDS | own check, sign-off `frozen` |
| ECO masks, wires outside the change | fewest | | | M2 to M4 and V1 to V3 (6; 1.4: 12); 0 nets (1.4: 95); 86.1 um of new wire, 13.7 um longest, 0 router markers | same GDS | `make eco_layers`, `make eco_wires`, sign-off `frozen` layers |
| DRC, LVS, router markers | clean | 0 in the sign-off's 80 windows, the 316 others by our own run on the same GDS in 1.4 ([drc-coverage-1.4](runs/drc-coverage-1.4.rst)), pass, 0 | same | 0 in the sign-off's 80 windows, the 316 others by our own run ([drc-coverage-1.5](runs/drc-coverage-1.5.rst)), pass, 0 | same | whole die: `tool:` row |
| coverage, mutants | 90%; 26 of 30, 14 of 20 | 98.7% lines, 98.4% branches; 28 of 30, 19 of 20 | same | same | same | |
| equivalence | proved | sign-off `equiv` and `rtl` pass with the spares; own proofs of the placed netlist pass | same | same | same | |

### Closed

- The ECO revision in the fewest masks: M2 to M4 and V1 to V3 (`make
  eco_layers`, on the merged layers; M1 stays because every changed
  `VIA12` pad lies inside a cell pin). The nine connections keep the 1.4
  repair: 8 `BUFx4f` spares take the loads of nets over 88 ps and one
  `BUFx2` pads a scan link, with 86.1 um of new wire in all, 13.7 um at
  most, 0 router markers and 0 wiring faults.
- Every net outside the change keeps its wires (`make eco_wires`, with a
  failing case for a moved clock wire and one for a moved M5 wire of a
  changed net), and a routed DEF with a via missing fails the router's
  checks (`make eco_wiring_case`).
- The `tdoa` rows of `runs/signoff.csv` are now those of a whole recording
  run on the release base.

### Open

- 23 nets of the ECO revision stay between 88.0 and 91.5 ps, over the
  stage's own 88 ps target and under the 110 ps limit, as in 1.4. Each is a
  weak driver on a short net, where a spare would lengthen the driver's
  wire. They are listed with the distance to the nearest free spare in
  `build/eco/short_of_margin.tsv`.
- The new routes take the clock rule's double spacing from every wire,
  since held clock wires lose their rule in the scratch session; this cost
  19 um of wire against routes at the default spacing.
- Two connections that need the same kept segment stop the step (HW-11),
  and a kept wire with no M2 to M4 segment of about 320 nm cannot take a
  connection; neither arose.
- Worse than 1.3 within the limits, as in 1.4: the worst path between
  registers at 1,228.8 MHz +22.3 ps (1.3: +56.3 ps), hold at FF +10.6 ps on
  the base (1.3: +12.4 ps), hold buffers 1.82% (1.3: 1.44%).
- 15 cells lie more than 20 um from one spare of their nearest cluster.
- DRC on the whole die and the clock transition at the macro pins stay
  `tool:` rows in `signoff/pending`, with our own runs standing in. Both
  were tried again in signoff-8: the drc check again drew 80 of the 396
  windows, and the clocks check again read the register clock pins only.
- Mutant 26 survives as a listed miss; the rtl check leaves 231 compare
  points to random runs. Antennas are not judged for this kit. Macro timing
  views are typical only, and the block has not been timed inside a top.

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
