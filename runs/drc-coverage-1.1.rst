=====================================================
drc-coverage-1.1: sign-off DRC on further windows
=====================================================

The sign-off's drc check runs the kit's KLayout deck on 80 of the die's 396
windows (44 columns by 9 rows, about 10 um each), and ``--seed`` draws
another 80. Release 1.1 asks for further seeds on each revision's GDS until
every window has been drawn once. This record holds the runs of
2026-12-23; the draws of the day before (seven seeds, 279 windows, no
violation) ran on build files that were lost with the machine, and are not
counted here.

The GDS files
=============

The build folder was empty on a new machine, so ``make signoff`` rebuilt
both revisions from commit ``2d7c160`` (sign-off command 1.6d). Both gave
SIGNOFF PASS, 29 and 30 checks, and every own check passed. Their figures
equal those of signoff-4 and signoff-eco-2 in ``runs/signoff.csv`` to the
digits recorded there (setup +33.4 ps, hold +11.0 and +6.0 ps, 83.474 mW,
426,708 um of wire, 77,600 placed cells), the GDS files have the byte sizes
of the release run's hand-off GDS (127,298,164 and 127,297,590), and seeds
22, 24 and 59 found the same stock marker counts as on the files of the day
before. The draws below ran on these files: ``build/flow/tdoa.gds`` SHA-256
``d7c3c629ae82`` and ``build/eco/tdoa_eco.gds`` ``7ea3355c51e0``.

How the sign-off draws windows
==============================

``scripts/drc_probe.sh`` starts a drc run at one core, waits until it has
written its 80 window files, stops it and places the windows with
``scripts/drc_windows.py``. Seeds 1 to 91 were probed on the base this way
(the same steps ran from a copy of the script in the build folder, 13 at a
time). A seed draws the same windows on both revisions: the full runs of
every seed below placed equal windows on the two GDS files and equal to the
probe. ``scripts/drc_draw_map.py`` counted the draws of each window over the
91 probes (row 8 on top, column 0 on the west edge):

.. code-block:: text

   row 8  2  0  3  5 17 18  3  3  0  4  3  4 19 38 34 11 24 18  1  1  4 32 22  6  6  7 20 16 22 29 36 16 15  5  7  2  4 11  6  8  1  2  2  1
   row 7  1  0  2 14 15 16 26 16 15  6  9 25 31 43 38 31 44 26 30 33 35 32 27 32 43 42 21 39 31 40 38 45 18 15  9  6 18 23 18 15 14  1  0  1
   row 6  1  2  1 19 19 46 39 13 21 11 19 26 32 31 29 42 44 35 46 28 40 38 24 12 36 30 35 45 41 26 19 34 25 26  6 11 46 39 30 10  8  2  1  3
   row 5  3  4  0 18 22 43 35 17 17 25 46 28 35 27 42 42 40 48 42 38 52 35 30 23 26 29 27 37 38 21 41 35 35 31 16 30 25 37 27 21 10  3  0  1
   row 4  1  0  0  9 17 42 20 32 34 31 29 32 26 37 42 40 47 39  6 19 36 31 40 21 35 24 28 20 39 23 23 38 20 14 19 26 33 38 26 18 16  2  1  0
   row 3  0  1  3  5 20 39 32 21 23 10 12 35 23 31 51 40 33 27 15 23 33 25 33 32 34 16 30 39 32 27 39 26 29  6  2 22 27 24 18 17  7  0  0  2
   row 2  0  1 14  8  3  6 25  7 18 16 18 18 18 19 15 19 17 13  8  4 24 31 16 30 16 17 18 12 18 13 25 16 26 24 21 24  6 18  6  5  8 14  1  1
   row 1  0  0 23  1  0  0 28  0  4 11 15  7  1 29  0  0  0 18 11  1 26 38 39 39  0  8 17  4  1  1 21  0 11 22 19  1  1 18  1  1  0  8  2  0
   row 0  2  0 10  1  0  1  8  3  8  3  5  8  1 11  2  1  1  6  8  2 52 55 65 46  0  8 13  1  1  2 16  4  8  8  6 16  1 17  2  3  4  4  0  0

A uniform draw of 80 in 396 would draw each window about 18 times in 91
seeds, and miss a window in all 91 with a chance of about 1 in 10^9. The
draw is weighted instead: 30 windows were never drawn, and 92 were drawn
three times or fewer. We counted the instances in each window of the base's
GDS (a one-off KLayout count, not committed): each of the 30 windows that no
probe drew holds at most one logic cell, against a median of 175 over the
die. They are the filler and tap strips at the west and east edges and the
windows over the bank macros in rows 0 and 1, whose only own shapes are
the macros' pins, the power grid and its vias. At such weights a window is
drawn far less than once in 91 seeds, so seeds alone do not reach the whole
die in any number of runs that fits a session. This stays open as a
``tool:`` row in ``signoff/pending``, and the project's own run of the same
deck on the windows left stands in for it (below).

The seeded runs
===============

Each seed ran as ``signoff run signoff/REV.toml --only drc --seed N -j 4`` (``-j 5`` for a few)
into ``build/signoff/drc11/REV_N``, up to five runs at a time, in the greedy order
that ``scripts/drc_draw_map.py`` gave from the probe map after the
sign-off's own draw, until the gain fell to two windows a seed. Every run
passed with no violation. The markers not judged are in the 15 rules that
the sign-off counts among those that stock blocks break too.

.. list-table::
   :header-rows: 1

   * - Seed
     - ``tdoa``: drc, violations, stock markers
     - ``tdoa_eco``
     - Seconds (both)
   * - sign-off draw (whole sign-off)
     - pass, 0, 83,339
     - pass, 0, 83,335
     - 765 / 895
   * - 52
     - pass, 0, 82,139
     - pass, 0, 82,139
     - 694 / 695
   * - 56
     - pass, 0, 84,331
     - pass, 0, 84,331
     - 598 / 994
   * - 59
     - pass, 0, 84,411
     - pass, 0, 84,411
     - 964 / 981
   * - 9
     - pass, 0, 83,019
     - pass, 0, 83,019
     - 966 / 870
   * - 63
     - pass, 0, 83,142
     - pass, 0, 83,138
     - 1,100 / 1,088
   * - 84
     - pass, 0, 82,904
     - pass, 0, 82,900
     - 1,048 / 1,062
   * - 24
     - pass, 0, 82,289
     - pass, 0, 82,289
     - 943 / 824
   * - 31
     - pass, 0, 81,869
     - pass, 0, 81,869
     - 821 / 815
   * - 22
     - pass, 0, 83,674
     - pass, 0, 83,670
     - 815 / 717
   * - 17
     - pass, 0, 83,556
     - pass, 0, 83,556
     - 745 / 740
   * - 45
     - pass, 0, 84,195
     - pass, 0, 84,195
     - 717 / 728
   * - 39
     - pass, 0, 83,512
     - pass, 0, 83,508
     - 746 / 749
   * - 11
     - pass, 0, 83,692
     - pass, 0, 83,688
     - 747 / 771
   * - 12
     - pass, 0, 83,017
     - pass, 0, 83,017
     - 780 / 774
   * - 77
     - pass, 0, 83,776
     - pass, 0, 83,776
     - 778 / 734
   * - 42
     - pass, 0, 81,539
     - pass, 0, 81,539
     - 731 / 723
   * - 28
     - pass, 0, 82,261
     - pass, 0, 82,261
     - 718 / 837
   * - 62
     - pass, 0, 84,181
     - pass, 0, 84,177
     - 839 / 837
   * - 81
     - pass, 0, 83,648
     - pass, 0, 83,644
     - 851 / 716

``make drc_union`` placed the windows of all 20 draws of each revision and
checked that every marker of each run lies in a window it placed. The
sign-off's draw and the 19 seeds reached 338 of the 396 windows on both
revisions, the same 338. The 58 windows left were:

.. code-block:: text

   0,0 0,1 0,2 0,3 0,4 0,6 0,7 0,8 1,0 1,1 1,3 1,4 1,7 1,8 2,4 2,5 2,7 3,0 3,1 4,0
   4,1 5,1 7,1 8,8 14,1 15,1 16,1 19,2 20,8 24,0 24,1 27,0 28,0 28,1 29,1 31,0 31,1
   39,0 39,1 40,1 40,8 41,3 41,4 41,5 41,6 41,7 42,0 42,2 42,3 42,5 42,7 43,0 43,1
   43,2 43,3 43,4 43,5 43,7

The windows left, by the project's own run
==========================================

``make drc_left`` runs ``scripts/drc_left_windows.py`` on each revision: it
cuts each window left from the GDS with 2 um all round, flattens the cut
(the deck's via rules read a cell hierarchy differently: unflattened, a cut
lost all of the ``V*.M*.AUX.2`` markers that the sign-off's window showed),
runs the flow's ASAP7 deck (``platforms/asap7/drc/asap7.lydrc`` of the
installed flow) with KLayout, and keeps each marker that touches the window
itself. A marker in a rule that the revision's passing sign-off run listed
in its ``violations.txt`` is counted and not judged; any other fails. The
script refuses a reference run that did not read the same GDS file. On
window 22,0, which the sign-off's own draw holds, it found 1,263 markers in
the window in the same rules and numbers as that run's ``violations.txt``
lists there. ``make drc_left_case`` showed it failing on a 10 nm wide M2
wire drawn into window 0,0 (``M2.W.1=1``) and on a reference run of another
GDS.

``make -j2 drc_left`` with the 19 seeds above ran both revisions side by
side at seven cores each in 27 minutes, about 18 of them in the wider cut of window
1,8. Both passed: in the 58 windows, 45,572 markers lay in rules
that the sign-off does not judge, and none in any other rule. The first
cut of window 1,8, which holds one logic cell and no tap, gave two
``ACTIVE.LUP.1`` markers (a device with no tap within 30 um) on both
revisions. The script then cut that window again with 32 um all round, and
that cut gave none, so the two came from the edge of the first cut. Its
output for the base (the ECO revision's differs only in the GDS, the
reference run and two markers in the halo):

.. code-block:: text

   cut again with 32 um: 1,8
   GDS build/flow/tdoa.gds SHA-256 d7c3c629ae82, deck /opt/orfs/flow/platforms/asap7/drc/asap7.lydrc, halo 2.0 um
   window 1,8 (cut with 32 um) pass: 22512 markers, 21798 in the halo only, 714 in rules not judged, 0 violations
   58 windows: 133622 markers, 88050 in the halo only, 45572 in rules not judged, 0 violations
   PASS

What this leaves
================

Each of the 396 windows of each revision's GDS has now had the flow's deck
run on it: 338 in the sign-off's drc check (its own draw and 19 seeds) and
58 in the project's own run. The sign-off has not drawn those 58, so the
``tool:`` rows stay in ``signoff/pending``, under the keys
``drc-whole-die:tdoa`` and ``drc-whole-die:tdoa_eco``, which the sign-off
takes as the project's own (a key that names one of its checks must name
one that fails).

Not done: seeds past the 19 (each adds one or two windows for about 13
minutes of four cores a revision), and a whole sign-off with
``--release`` with those rows in place. The own run judges against the
rules that each revision's passing sign-off run listed; a stock rule that
fired in none of that run's 80 windows would be judged here, which is the
stricter way.
