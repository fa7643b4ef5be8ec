======================================================
drc-coverage-1.3: DRC of every window of the 1.3 GDS
======================================================

Every one of the die's 396 windows of each revision's 1.3 GDS is checked
at least once, by the sign-off's drc check or by the project's own run of
the same deck on the windows left, as for releases 1.1 and 1.2
(drc-coverage-1.2 describes how a window is judged).

The GDS files
=============

The runs below read the GDS files of signoff-6: ``build/flow/tdoa.gds``
SHA-256 ``b2e7eda28e0c`` and ``build/eco/tdoa_eco.gds`` ``12ed756fd2fb``
(the ECO written again with ``e278f57``, whose DEF is the same). The
release run's DEF files equal these line for line apart from their date,
and its GDS files have the same sizes (release-1.3).

The sign-off's draws
====================

The drc check of each level of signoff-6 ran on 80 windows and passed
with no violation and 82,490 markers (base) and 82,494 (ECO) in rules that
stock blocks break too. Both grades of one GDS drew the same 80 windows,
so ``make drc_union`` left 316 windows never drawn on each revision. The
ECO's GDS was streamed again after its sign-off, so the reference of its
own run is a ``signoff run signoff/tdoa_eco.toml --only drc -j 4`` on that
file (``build/signoff/tdoa_eco_drc``, PASS, the same 80 windows).

The windows left
================

``make -j2 drc_left DRC_LEFT_CORES=6`` (the base from 16:59 to 18:48 UTC,
the ECO from 17:24 to 19:02 UTC on 2026-12-24, beside the release run
and CI):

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
     - 973,140
     - 671,665
     - 301,357
     - 0
     - PASS
   * - ``tdoa_eco``
     - 316
     - 973,491
     - 672,026
     - 301,347
     - 0
     - PASS

On both revisions the first cut of the same 59 windows gave
``ACTIVE.LUP.1`` markers from the cut's edge, and each of them was clear at
8 um, so no wider cut ran.

Whole die
=========

Each of the 396 windows of each revision's 1.3 GDS was checked once: 80
by the sign-off's drc check (pass) and 316 by the project's run of the same
deck (pass, no violation).The sign-off command still draws 80 windows a run, so
``signoff/pending`` keeps its ``tool:`` row for each revision.
