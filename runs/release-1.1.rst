=========================================================
release-1.1: make signoff and make handoff from a checkout
=========================================================

The release run started from a fresh clone of commit ``07cad85`` with an
empty build folder. ``make signoff SIGNOFF_FLAGS=--release`` rebuilt the
base from synthesis to GDS, ran its whole sign-off with the release bars and
its own checks, built the ECO revision on that run's extraction, and ran
the ECO revision's whole sign-off with the release bars and its own checks.
It took 1,850 s (31 minutes), and ``make handoff`` took 53 s more. The
commits after ``07cad85`` change documents and add the DRC window script,
none of which ``make signoff`` reads. An earlier release run of route-8
(commit ``9ff5ab6``) also passed, and was set aside with that layout
because its pins had moved from their 1.0 places.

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
83.5 mW against 90 mW. The ECO made the same single threshold-voltage swap.
KLayout's layout comparison found both hand-off GDS files identical to the
ones of the development build on which signoff-4, signoff-eco-2 and the
extra DRC draws (drc-coverage-1.1) ran.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis, floorplan, scan swap, placement
     - 19 s
   * - clock tree, global route, detailed route, fill
     - 43 s
   * - ECO stage
     - 29 s with its make step and the GDS
   * - each whole sign-off
     - about 14 minutes

The own checks of the release run read each revision's sign-off extraction
at SS: clock transition 49.4 ps at the worst of 19,254 clock pins on both
revisions, 24 macro gates of ``ICGx8DC`` each driving its macro pin alone,
SLVT 7.4%, hold buffers 2.79% of cell area. The ECO's equivalence proof
decided 1,989 of 1,989 compare points.

Hand-off
========

``make handoff`` wrote ``build/handoff/tdoa`` and ``build/handoff/tdoa_eco``
from each revision's final database, with a README in each that names the
database, the GDS and the commit.

.. code-block:: text

   tdoa.gds 127,298,164   tdoa.lef 29,109   tdoa.v 10,542,170   tdoa_pg.v 12,998,024
   tdoa_ss.lib 454,914    tdoa_tt.lib 454,322    tdoa_ff.lib 460,657
   tdoa_ss.spef 75,552,592 (TT and FF the same size)
   tdoa_func.sdc 6,003    tdoa_shift.sdc 5,854
   tdoa_eco.gds 127,297,590   tdoa_eco.lef 29,109   tdoa_eco.v 10,542,171   tdoa_eco_pg.v 12,998,025
   tdoa_eco_ss.lib 455,083    tdoa_eco_tt.lib 454,873    tdoa_eco_ff.lib 460,839
   tdoa_eco_ss.spef 75,550,982 (TT and FF the same size)
   tdoa_eco_func.sdc 6,222    tdoa_eco_shift.sdc 6,073
