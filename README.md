# Balclutha-TDOA

Balclutha-TDOA is the inter-TRP differential arrival-time estimator of a 5G DU
baseband. For each SRS occasion it takes the channel estimates of up to eight
phase-synchronized TRPs (512 bins each), correlates the 28 TRP pairs through a
512-point inverse FFT of their whitened cross-power spectrum, finds each pair's
first-path peak and fits the pair delays to seven arrival differences against a
reference TRP by weighted least squares. It is one flat ASAP7 block at
1,105.92 MHz with a 600 MHz result port, 22 SRAM macros and about 62,000 cells.

![Placed block](doc/images/tdoa_place.png)

## Status

Status of this revision: the RTL, its testbench and the layout flow through
global placement are complete; clock tree, routing and sign-off are under way.
The block is **not signed off**. Open items are listed in `signoff/pending`.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| occasion interval, sustained input | 7,500 cycles | 7,169 | bench `workload`, commit below |
| latency, last input beat to last result beat | 9,000 cycles | 8,163 | bench `workload` |
| `core_clk` setup slack, SS, 5% OCV, 25 ps | >= 0 | -10 ps (placed, ideal clocks) | flow `place` |
| utilization | 50% | 49.9% | flow `place` |
| SLVT share of cells | <= 35% | 5.7% | flow `place` |
| cells after synthesis | about 54,000 planned | 61,923 | flow `synth` |

Figures come from commit `9b1d3c8` and the runs named in [runs/runs.rst](runs/runs.rst).

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's tests, the sign-off command's function checks
(lock, design, testbench, coverage, mutants), the layout flow through global
placement with its checks, the equivalence proof of the placed netlist against
the RTL and the early sign-off run on the placed design.

Other targets: `make synth`, `floorplan`, `scan`, `place`, `picture`,
`check_floorplan`, and `make signoff` for the whole rebuild and sign-off.

## Tools

The project needs the `signoff` command, which is its sign-off: only its
SIGNOFF PASS signs the block off. Synthesis, place and route, simulation and
equivalence tools are named in [tools/README.rst](tools/README.rst); the open
tools (OpenROAD, KLayout, Verilator) do the pictures, the GDS merge and what
the sign-off command runs.

## Documents

- [Specification](doc/specification.rst) and [interface](doc/interface.rst)
- [Design review](doc/design_review.rst) and [verification plan](doc/verification.rst)
- [Integration notes](doc/integration.rst)
- Unit notes: [ingress](doc/ingress.rst), [scheduler](doc/scheduler.rst),
  [lane](doc/lane.rst), [solver](doc/solver.rst), [result FIFO](doc/result_fifo.rst),
  [reference model](doc/model.rst)
