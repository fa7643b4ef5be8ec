# Balclutha-TDOA

Balclutha-TDOA is the inter-TRP differential arrival-time estimator of a 5G DU
baseband. For each SRS occasion it takes the channel estimates of up to eight
phase-synchronized TRPs (512 bins each), correlates the 28 TRP pairs through a
512-point inverse FFT of their whitened cross-power spectrum, finds each pair's
first-path peak and fits the pair delays to seven arrival differences against a
reference TRP by weighted least squares. It is one flat ASAP7 block at
1,105.92 MHz with a 600 MHz result port, 22 SRAM macros and 61,901 cells after
synthesis (75,594 placed, with the clock tree, repair buffers and taps).

![Routed block: 432.6 x 89.9 um, banks along the south edge, lanes and solver in the north band, clock nets drawn](doc/images/tdoa_layout.png)

## Status

The base revision is **signed off**: the sign-off command gave SIGNOFF PASS
(28 checks passed, none open) on the layout run `route-5`, with the flow of
commit `ef9b363` and the RTL frozen at `f480913`. The run is recorded in
[runs/signoff-2.rst](runs/signoff-2.rst) and `runs/signoff.csv`. The project's
own checks pass on the same database. The block is flat, so flat timing
across a hierarchy does not apply. The hold and transition ECO revision has
not been started.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| occasion interval, sustained input | <= 7,500 cycles | 7,169 | sign-off bench, `workload` |
| latency, last input beat to last result beat | <= 9,000 cycles | 8,163 (8,145 at the nominal rate) | sign-off bench |
| `core_clk` 1,105.92 MHz, setup at SS, 5% OCV, 25 ps | slack >= 0 | +40.6 ps | sign-off `slack` |
| hold at SS and FF, 5 ps uncertainty | slack >= 0 | +9.9 ps (FF) | sign-off `slack` |
| `l2_clk` 600 MHz, and scan shift at 100 MHz | slack >= 0 | met in both modes at SS, TT, FF | sign-off `slack` |
| data transition | <= 150 ps | met | sign-off `electrical` |
| clock transition at TT / at SS | <= 60 ps | 35.6 ps / 38.1 ps | sign-off `clocks` / `check_targets` |
| port budgets, port-register skew | 360 ps, 830 ps; 5% or 30 ps | met; 9.0 ps | sign-off `sdc`, `clocks` |
| static IR drop per rail | <= 2% | 1.63% (VSS), 1.58% (VDD) | sign-off `ir` |
| SLVT share of cells | <= 35% | 6.3% | `check_targets` |
| hold buffers, share of cell area | < 10% | 1.5% | `check_targets` |
| utilization, outline | 50% at 5:1 | 49.9% after the scan swap (52.8% routed), core 428.5 x 85.6 um | `check_targets`, sign-off `placement` |
| routing layers, pins | M1-M7; pins M5/M7, west M6 | met | `check_floorplan`, sign-off `routing` |
| DRC, LVS, router markers | clean | 0, pass, 0 | sign-off `drc`, `lvs`, `routing` |
| coverage, mutants | 90%; 26 of 30, 14 of 20 | 98.7% lines, 98.4% branches; 28 of 30, 19 of 20 | sign-off `coverage`, `mutants` |
| scan chains | 16, shift through every chain | 15 x 1,192-1,193 on `core_clk`, 62 on `l2_clk`, all pass | `scan_sim` |
| power, workload | figure | 138.6 mW (99.6 mW in macros) | sign-off `power` |

Figures that touch the SRAM macros are estimates, because the macros have
typical timing views only and their power comes from their Liberty plus the
specification's per-macro figure. The planned size was about 54,000 cells; the
solver's matrix in flops takes it to 61,901. Two lanes are kept because one
would halve the throughput and miss the occasion and latency targets.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's tests, the sign-off command's function checks
(lock, design, testbench, coverage, mutants), the layout flow through global
placement with its checks, the project's own checks and their bad inputs, the
equivalence proofs of the synthesized and placed netlists against the RTL, and
the early sign-off run on the placed design. It ends with a pass/fail count.

`make signoff` rebuilds the layout to GDS, runs the whole sign-off and the own
checks (`check_targets`, `scan_sim`, `xprop_sim`); `make handoff` writes the
hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC). The stages
are `synth`, `floorplan`, `scan`, `place`, `cts`, `groute`, `route`, `final`,
`gds`; each saves a database and reruns only when its inputs' content changes.

## Tools

The project needs the `signoff` command, which is its sign-off: only its
SIGNOFF PASS signs the block off. The synthesis, place-and-route, simulation
and equivalence tools are named only in [tools/](tools/README.rst), with their
versions and the step each runs; the open tools (OpenROAD for pictures, KLayout
for the GDS merge, Verilator, and what the sign-off command runs) do the rest.

## Documents

- [Specification](doc/specification.rst) and [interface](doc/interface.rst)
- [Design review](doc/design_review.rst) and [verification plan](doc/verification.rst)
- [Integration notes](doc/integration.rst)
- Unit notes: [ingress](doc/ingress.rst), [scheduler](doc/scheduler.rst),
  [lane](doc/lane.rst), [solver](doc/solver.rst), [result FIFO](doc/result_fifo.rst),
  [reference model](doc/model.rst)
- [Runs](runs/runs.rst)
