=====================================================
drc-coverage-1.1: sign-off DRC on further windows
=====================================================

The sign-off's drc check runs the kit's KLayout deck on 80 of the die's 396
windows (44 columns by 9 rows, about 10 um each), and ``--seed`` draws
another 80. For release 1.1 we ran further seeds on the final GDS of both
revisions, ``signoff run signoff/REV.toml --only drc --seed N -j 5`` into
``build/signoff/drc11/REV_N``, three runs at a time, until 12:20 UTC. The
GDS files are those of signoff-4 and signoff-eco-2 (``build/flow/tdoa.gds``
SHA-256 ``e03e9b07``, ``build/eco/tdoa_eco.gds`` ``120c2c7d``), which
KLayout's layout comparison found identical to the release run's hand-off
GDS. ``make drc_union`` placed the windows of every run with
``scripts/drc_windows.py``, which also checks that every marker lies in a
window it found.

The whole die is not covered. Seven seeds on each revision, with the
sign-off's own draw, reached 279 of the 396 windows on both, and no run
found a violation.

.. list-table::
   :header-rows: 1

   * - Seed
     - ``tdoa``
     - ``tdoa_eco``
     - Stock markers (both)
   * - sign-off draw
     - pass, 0 violations
     - pass, 0 violations
     - 83,339 / 83,335
   * - 15
     - pass, 0 violations
     - pass, 0 violations
     - 84,914 / 84,914
   * - 22
     - pass, 0 violations
     - pass, 0 violations
     - 83,674 / 83,670
   * - 67
     - pass, 0 violations
     - pass, 0 violations
     - 84,038 / 84,034
   * - 55
     - pass, 0 violations
     - pass, 0 violations
     - 83,038 / 83,038
   * - 24
     - pass, 0 violations
     - pass, 0 violations
     - 82,289 / 82,289
   * - 59
     - pass, 0 violations
     - pass, 0 violations
     - 84,411 / 84,411
   * - 96
     - pass, 0 violations
     - pass, 0 violations
     - 85,435 / 85,435

Each run took about 9 minutes at five cores. A seed drew the same windows
on both revisions. The seeds were taken in the order that adds the most
new windows, from a map of which windows seeds 2 to 96 draw on route-8,
made by starting each run at one core and stopping it once its 80 window
files were written, before KLayout started. On route-9 the draws were
close to that map but not equal (the sign-off's own draw shared 77 of 80
windows with route-8's), so the layout moves a draw slightly. Over the 95
probed seeds, 27 windows were never drawn, most at the east and west edges
and in row 1, so seeds alone may not reach every window.

The markers not judged are in the rules that the sign-off counts among
those that stock blocks break too. The earlier draws of this work, on the
route-8 GDS files, are not counted here.

Windows not yet drawn on either revision (column,row), 117:

.. code-block:: text

   0,0 0,1 0,2 0,3 0,4 0,5 0,6 0,7 0,8 1,0 1,1 1,2 1,3 1,4 1,7 1,8 2,3 2,4 2,5 2,6 2,7 2,8 3,0 3,1
   3,3 3,8 4,0 4,1 4,2 5,1 6,4 6,8 7,0 7,1 7,2 7,5 7,6 8,0 8,1 8,2 8,7 8,8 9,0 9,1 9,2 9,8 10,0
   12,0 12,1 13,0 14,1 15,1 16,0 16,1 18,4 18,8 19,1 19,4 19,8 20,8 23,6 23,8 24,0 24,1 24,8 25,2
   25,4 25,6 25,8 27,0 27,1 28,0 28,1 29,0 29,1 29,2 31,1 32,1 32,3 32,7 33,8 34,3 34,6 34,8 35,1
   35,7 36,0 36,1 38,0 38,1 38,8 39,1 40,0 40,1 40,2 40,8 41,0 41,3 41,4 41,6 41,7 42,0 42,1 42,2
   42,3 42,4 42,5 42,6 42,7 43,0 43,1 43,2 43,3 43,4 43,5 43,6 43,7

Run again with ``make drc_union DRC_DEFAULT_BASE=build/signoff/base11c
DRC_DEFAULT_ECO=build/signoff/eco11c DRC_SEEDS="15 22 67 55 24 59 96"``.
