=========================================================
release-1.1: make signoff and make handoff from a checkout
=========================================================

The release run started from a fresh clone of commit ``9ff5ab6`` with an
empty build folder. ``make signoff SIGNOFF_FLAGS=--release`` rebuilt the
base from synthesis to GDS, ran its whole sign-off with the release bars and
its own checks, built the ECO revision on that run's extraction, and ran
the ECO revision's whole sign-off with the release bars and its own checks.
It took 2,259 s (38 minutes), and ``make handoff`` took 59 s more. The
commits after ``9ff5ab6`` change documents, and the unit benches with a
model of the kit's clock-gate cell (``sim/models/ICGx1_ASAP7_75t_R.sv``).
``make signoff`` reads none of them: the sign-off simulates the kit cell
with its own model.

.. code-block:: text

   SIGNOFF PASS tdoa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS check_targets, scan_sim, xprop_sim, xprop_sim_netlist
   PASS eco (29 s)
   SIGNOFF PASS tdoa_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS eco_touched, eco_touched_case, eco_targets, eco_scan_sim, eco_xprop_sim, eco_equivalence

Both runs were release runs, with nothing open and no pending list. The
record check compared the figures of each revision with
``runs/signoff.csv`` (written by signoff-4 and signoff-eco-2) and found
every one within its bound. The goals passed on both: occasion interval
7,169 cycles, largest latency 8,537 cycles, die 38,899 um2 and power
83.4 mW against 90 mW. The ECO made the same two threshold-voltage swaps.
KLayout's layout comparison found both hand-off GDS files identical to the
ones of the development build on which signoff-4, signoff-eco-2 and the
extra DRC draws ran.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis, floorplan, scan swap, placement
     - 19 s
   * - clock tree, global route, detailed route, fill
     - 50 s
   * - ECO stage
     - 29 s with its make step and the GDS
   * - each whole sign-off
     - about 17 minutes

The own checks of the release run read each revision's sign-off extraction
at SS: clock transition 46.1 ps at the worst of 19,196 clock pins on both
revisions, 24 macro gates of ``ICGx8DC`` each driving its macro pin alone,
SLVT 7.4%, hold buffers 2.53% of cell area.

Hand-off
========

``make handoff`` wrote ``build/handoff/tdoa`` and ``build/handoff/tdoa_eco``
from each revision's final database, with a README in each that names the
database, the GDS and the commit.

.. code-block:: text

   tdoa.gds 128,044,952   tdoa.lef 28,651   tdoa.v 10,525,622   tdoa_pg.v 12,977,576
   tdoa_ss.lib 461,115    tdoa_tt.lib 456,783    tdoa_ff.lib 453,089
   tdoa_ss.spef, tdoa_tt.spef, tdoa_ff.spef 76,430,137 each
   tdoa_func.sdc 5,994    tdoa_shift.sdc 5,845
   tdoa_eco.gds 128,045,330   tdoa_eco.lef 28,651   tdoa_eco.v 10,525,624   tdoa_eco_pg.v 12,977,578
   tdoa_eco_ss.lib 461,311    tdoa_eco_tt.lib 457,228    tdoa_eco_ff.lib 453,484
   tdoa_eco_ss.spef, tdoa_eco_tt.spef, tdoa_eco_ff.spef 76,431,270 each
   tdoa_eco_func.sdc 6,213    tdoa_eco_shift.sdc 6,064
