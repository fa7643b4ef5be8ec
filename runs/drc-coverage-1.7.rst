==========================================================
drc-coverage-1.7: DRC of every window of the 1.7 GDS
==========================================================

Every one of the die's 396 windows of each revision's 1.7 GDS is checked at
least once, by the sign-off's drc check or by the project's own run of the
same deck on the windows left, as for releases 1.1 to 1.6 (drc-coverage-1.2
describes how a window is judged).

The drc checks of ``tdoa`` and ``tdoa_fast`` in signoff-10 drew the same 80
windows on the base GDS (``build/flow/tdoa.gds``, SHA-256
``104a501d37c0``) and passed with 0 violations and 84,432 markers in rules
that stock blocks break too, and those of ``tdoa_eco`` and
``tdoa_fast_eco`` drew the same 80 on the ECO revision's GDS
(``build/eco/tdoa_eco.gds``, ``cf8bcee9460b``). ``make drc_union`` read
both grades' runs of each revision and listed 316 windows as never drawn.
``make drc_left_tdoa`` and ``make drc_left_tdoa_eco`` then cut those
windows from each GDS and ran them with ``scripts/drc_left_windows.py`` and
5 cores each, side by side in the clone of signoff-10, with that run's
``tdoa`` and ``tdoa_eco`` folders as the references (00:23 to 01:41 UTC on
2026-12-26, beside CI and the hand-off for part of the time):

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
     - 974,270
     - 672,580
     - 301,560
     - 0
     - PASS
   * - ``tdoa_eco``
     - 316
     - 974,277
     - 672,583
     - 301,564
     - 0
     - PASS

The latch-up rule (``ACTIVE.LUP.1``) flagged 64 windows of each revision in
the first cut, and each was cut again at 8 um with no marker of that rule,
so no larger cut was needed. The ECO revision adds 7 markers, all in the
halo or in rules not judged, from its changes on M2 to M4 and V1 to V3.
