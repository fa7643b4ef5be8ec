==========================================================
drc-coverage-1.4: DRC of every window of the 1.4 GDS
==========================================================

Every one of the die's 396 windows of each revision's 1.4 GDS is checked at
least once, by the sign-off's drc check or by the project's own run of the
same deck on the windows left, as for releases 1.1 to 1.3 (drc-coverage-1.2
describes how a window is judged).

The drc check of ``tdoa`` and ``tdoa_fast`` in signoff-7 drew the same 80
windows on ``build/flow/tdoa.gds`` and passed with 0 violations and 83,400
markers in rules that stock blocks break too, so ``make drc_union`` left 316
windows never drawn. ``tdoa_eco`` and ``tdoa_fast_eco`` drew 80 windows on
the ECO revision's GDS and passed with 0 violations.

The 316 windows left of the base were run with
``scripts/drc_left_windows.py`` and 4 cores, with the ``tdoa`` run of
signoff-7 as the reference (from 23:20 UTC on 2026-12-24 to 01:40 UTC on
2026-12-25, beside the other sign-off runs):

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
     - 976,590
     - 674,022
     - 302,442
     - 0
     - PASS
   * - ``tdoa_eco``
     - 316
     - 977,077
     - 674,287
     - 302,664
     - 0
     - PASS

The ECO revision's windows left were run the same way with 6 cores and the
``tdoa_eco`` run of signoff-7 as the reference, from 01:43 to 02:20 UTC.
The GDS files were ``build/flow/tdoa.gds`` (SHA-256 ``939ffc9a6cc5``) and
``build/eco/tdoa_eco.gds`` (``752040e0ab51``), streamed from DEF files equal
to the release run's.
