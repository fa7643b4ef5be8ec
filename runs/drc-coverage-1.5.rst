==========================================================
drc-coverage-1.5: DRC of every window of the 1.5 GDS
==========================================================

Every one of the die's 396 windows of each revision's 1.5 GDS is checked at
least once, by the sign-off's drc check or by the project's own run of the
same deck on the windows left, as for releases 1.1 to 1.4 (drc-coverage-1.2
describes how a window is judged).

The base GDS of 1.5 is the file of 1.4, ``build/flow/tdoa.gds`` (SHA-256
``939ffc9a6cc5``). The drc check of ``tdoa`` in signoff-8 drew the same 80
windows on it as ``tdoa`` and ``tdoa_fast`` in signoff-7 and passed with 0
violations, so the own run of drc-coverage-1.4 on the 316 windows left of
that same file stands for the base (0 violations).

The ECO revision's GDS changed in 1.5 (``build/eco/tdoa_eco.gds``,
``5ba276076068``). The drc check of ``tdoa_eco`` and ``tdoa_fast_eco`` in
signoff-8 drew the same 80 windows on it and passed with 0 violations and
83,400 markers in rules that stock blocks break too, so ``make drc_union``
left 316 windows never drawn. Those were run with
``scripts/drc_left_windows.py`` and 7 cores, with the ``tdoa_eco`` run of
signoff-8 as the reference (``make drc_left_tdoa_eco``, from 06:22 to 07:04
UTC on 2026-12-25, beside the ECO's own checks and the hand-off):

.. list-table::
   :header-rows: 1

   * - Revision
     - Windows
     - Markers
     - In the halo only
     - In rules not judged
     - Violations
     - Verdict
   * - ``tdoa_eco``
     - 316
     - 976,600
     - 674,028
     - 302,446
     - 0
     - PASS

The latch-up rule (``ACTIVE.LUP.1``) was judged again on cuts up to 32 um
for the 62 windows whose 8 um cut flagged it, as in 1.4. The changes of the
ECO lie in 9 places, all on M2 to M4 and V1 to V3, and the run judged every
window of the revision, not only those.
