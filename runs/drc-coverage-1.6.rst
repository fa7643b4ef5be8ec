==========================================================
drc-coverage-1.6: DRC of every window of the 1.6 GDS
==========================================================

Every one of the die's 396 windows of each revision's 1.6 GDS is checked at
least once, by the sign-off's drc check or by the project's own run of the
same deck on the windows left, as for releases 1.1 to 1.5 (drc-coverage-1.2
describes how a window is judged).

The drc check of ``tdoa`` in signoff-9 drew 80 windows on the base GDS
(``build/flow/tdoa.gds``, SHA-256 ``46f8c8574c4e``) and passed with 0
violations and 83,816 markers in rules that stock blocks break too, and
that of ``tdoa_eco`` drew the same 80 on the ECO revision's GDS
(``build/eco/tdoa_eco.gds``, ``6523a80b008c``). The other 316 windows of
each were cut from its GDS and run with ``scripts/drc_left_windows.py`` and
6 or 5 cores, with the revision's signoff-9 run as the reference, on the
windows that ``scripts/drc_windows.py`` listed as not drawn by that run
(the base from 18:36 to 19:56 UTC on 2026-12-25, beside the sign-off, the
ECO revision from 19:27 to 20:39, beside CI and the hand-off):

.. list-table::
   :header-rows: 1

   * - Revision
     - Windows
     - Markers
     - In the halo only
     - In rules not judged
     - Violations
     - Verdict
   * - ``tdoa``
     - 316
     - 976,978
     - 675,725
     - 301,121
     - 0
     - PASS
   * - ``tdoa_eco``
     - 316
     - 976,978
     - 675,725
     - 301,121
     - 0
     - PASS

The latch-up rule (``ACTIVE.LUP.1``) was judged again on cuts up to 32 um
for the 66 windows of each revision whose 8 um cut flagged it. The two runs
printed the same totals, since the ECO's changes lie in 7 places on M2 to
M4 and V1 to V3 and add no marker.

The union of windows was taken from the ``tdoa`` and ``tdoa_eco`` runs
alone, not with ``tdoa_fast`` and ``tdoa_fast_eco``, which check the same
GDS files (``make drc_union`` reads all four). A window that a faster-grade
run drew and this run also judged was checked twice, and none was skipped.
