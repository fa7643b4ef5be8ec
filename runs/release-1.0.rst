=========================================================
release-1.0: make signoff and make handoff from a checkout
=========================================================

The release run started from a fresh clone of commit ``8fbd4f3`` with an
empty build folder. ``make signoff SIGNOFF_FLAGS=--release`` rebuilt the
base from synthesis to GDS, ran its whole sign-off with the release bars and
its own checks, built the ECO revision on that run's extraction, and ran
the ECO revision's whole sign-off with the release bars and its own checks.
It took 37 minutes at the pinned thread counts, and ``make handoff`` took
68 s more. The commits after ``8fbd4f3`` change documents and
``tools/README.rst`` only, none of which is read by the build.

.. code-block:: text

   SIGNOFF PASS tdoa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS check_targets, scan_sim, xprop_sim, xprop_sim_netlist
   PASS eco (29 s)
   SIGNOFF PASS tdoa_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS eco_touched, eco_touched_case, eco_targets, eco_scan_sim, eco_xprop_sim, eco_equivalence

Both runs were release runs (``release`` true in their reports), with
nothing open and no pending list. The record check compared 17 figures of
each revision with ``runs/signoff.csv`` and found every one within its
bound, so the figures of signoff-3 and signoff-eco-1 are those of this run:
the base layout and the ECO's three edits came out the same.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis, floorplan, scan swap, placement
     - 26 s
   * - clock tree, global route, detailed route, fill
     - 58 s
   * - ECO stage
     - 16 s (29 s with its make step and the GDS)
   * - each whole sign-off
     - about 16 minutes

Hand-off
========

``make handoff`` wrote ``build/handoff/tdoa`` and ``build/handoff/tdoa_eco``
from each revision's final database, with a README in each that names the
database, the GDS and the commit.

.. code-block:: text

   tdoa.gds 126,944,322   tdoa.lef 28,661   tdoa.v 10,464,480   tdoa_pg.v 12,887,994
   tdoa_ss.lib 449,834    tdoa_tt.lib 455,783    tdoa_ff.lib 460,205
   tdoa_ss.spef, tdoa_tt.spef, tdoa_ff.spef 74,701,205 each
   tdoa_func.sdc 5,992    tdoa_shift.sdc 5,843
   tdoa_eco.gds 126,946,538   tdoa_eco.lef 28,661   tdoa_eco.v 10,464,560   tdoa_eco_pg.v 12,888,104
   tdoa_eco_ss.lib 449,554    tdoa_eco_tt.lib 455,980    tdoa_eco_ff.lib 460,423
   tdoa_eco_ss.spef, tdoa_eco_tt.spef, tdoa_eco_ff.spef 74,703,665 each
   tdoa_eco_func.sdc 6,211    tdoa_eco_shift.sdc 6,062

DRC on more windows
===================

Each sign-off run draws 80 of the die's 396 DRC windows. We ran the drc
check twice more on each revision's GDS from this build, with ``--seed 2``
and ``--seed 3``. The windows are given by the lower-left corner of the
cells drawn in each, in um, rounded.

.. list-table::
   :header-rows: 1

   * - Revision, seed
     - Result
     - Markers in the rules not judged
   * - ``tdoa``, sign-off run's own draw
     - pass, 0 violations
     - 83,888 in 14 rules
   * - ``tdoa``, seed 2
     - pass, 0 violations, 540 s
     - 83,006 in 13 rules
   * - ``tdoa``, seed 3
     - pass, 0 violations, 546 s
     - 82,717 in 15 rules
   * - ``tdoa_eco``, sign-off run's own draw
     - pass, 0 violations
     - 83,890 in 14 rules
   * - ``tdoa_eco``, seed 2
     - pass, 0 violations, 512 s
     - 83,008 in 13 rules
   * - ``tdoa_eco``, seed 3
     - pass, 0 violations, 512 s
     - 82,717 in 15 rules

A seed draws the same windows on both revisions, since they share the die.
The three draws together covered about 180 of the 396 windows. The
windows of seeds 2 and 3 are listed below by their corners. The markers that are not judged are mostly via
enclosure rules on M3 to M8 (``V2.M3.AUX.2`` to ``V7.M8.AUX.2``), with
``M1.S.2``, ``LIG.S.4-5``, ``M4.S.3`` to ``M4.S.5``, ``M5.S.5``,
``LIG.LISD.S.7``, ``GATE.S.1``, ``V0.S.1`` and, in the seed 3 draw, two
``V1.S.4`` markers. The sign-off counts each of these rules among those
that stock blocks break too.

.. code-block:: text

   seed 2: 29,29 39,29 39,49 39,59 58,19 58,59 58,79 62,9 68,29 68,59 78,59 88,9 96,59 98,9 98,39
     98,49 113,59 117,25 117,29 117,69 127,29 127,49 137,29 137,39 137,49 147,39 147,59 147,69 173,9
     176,19 176,59 176,79 186,29 186,49 196,19 197,2 197,9 226,29 226,69 235,25 235,29 235,49 235,69
     245,59 255,29 255,39 255,59 255,69 261,9 265,49 265,79 275,25 275,79 285,25 285,39 285,69 294,19
     294,29 294,39 294,49 294,59 296,2 296,9 304,25 304,39 304,69 314,29 314,49 324,9 324,49 344,29
     344,39 344,49 353,69 363,29 363,39 363,59 383,49 383,69 393,49
   seed 3: 39,29 39,39 49,49 49,69 58,49 78,59 98,2 98,9 98,49 108,29 113,69 117,25 117,79 137,25
     137,69 137,79 147,49 157,29 157,49 157,69 167,29 167,39 167,49 167,59 167,69 176,29 176,59 176,79
     186,25 186,29 186,59 196,49 196,59 206,2 206,9 206,29 206,39 206,79 216,2 216,9 216,29 216,39
     226,9 226,19 226,39 226,49 235,25 235,39 245,19 245,49 245,59 245,79 254,9 255,19 255,49 255,59
     255,69 265,59 265,79 285,69 294,39 294,69 294,79 304,29 304,49 304,59 314,29 330,59 334,39 334,49
     334,69 353,39 353,49 373,39 373,49 373,79 383,59 383,69 393,69 403,79

The corners were read from the window files that each run leaves in its
folder, as the lower-left corner of the cells drawn in the window, so a
window over a macro alone shows where its first drawn cell starts.
