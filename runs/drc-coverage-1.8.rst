==========================================================
drc-coverage-1.8: DRC of every window of the 1.8 GDS
==========================================================

Every one of the die's 396 windows of each revision's 1.8 GDS is checked at
least once, by the sign-off's drc check or by the project's own run of the
same deck on the windows left, as for releases 1.1 to 1.7 (drc-coverage-1.2
describes how a window is judged).

The drc checks of ``tdoa`` and ``tdoa_fast`` in signoff-11 drew the same 80
windows on the base GDS (``build/flow/tdoa.gds``, SHA-256
``361384ef090f``) and passed with 0 violations and 84,194 markers in rules
that stock blocks break too, and those of ``tdoa_eco`` and
``tdoa_fast_eco`` drew the same 80 on the ECO revision's GDS
(``build/eco/tdoa_eco.gds``, ``6a769a43f980``). ``scripts/drc_windows.py``
read both grades' runs of each revision and listed 316 windows as never
drawn. ``scripts/drc_left_windows.py`` then cut those windows from each GDS
and ran them in the clone of signoff-11, with that run's ``tdoa`` and
``tdoa_eco`` folders as the references, beside the run itself: the base's
316 windows with 4 cores (07:16 to 09:08 UTC on 2026-12-26), and the ECO
revision's in three parts of 105, 105 and 106 windows with 3 cores each
(08:24 to 09:05 UTC), so that they would end in time. This is what
``make drc_left_tdoa`` and ``make drc_left_tdoa_eco`` run, with the window
lists written out by hand.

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
     - 994,171
     - 690,125
     - 303,914
     - 0
     - PASS
   * - ``tdoa_eco`` (three parts)
     - 106 + 105 + 105
     - 311,566 + 321,895 + 360,710
     - 212,313 + 222,043 + 255,769
     - 99,213 + 99,796 + 104,905
     - 0
     - PASS in each part

The ECO revision's parts add up to the base's figures exactly: its four
connected spares and 18.3 um of new wire on M2 to M4 add no marker. The
latch-up rule (``ACTIVE.LUP.1``) flagged 66 windows of each revision in the
first cut, and each was cut again at 8 um with no marker of that rule, so
no larger cut was needed.

Not run: ``make drc_left_case``, which the earlier releases ran once to
see the step fail on bad inputs, since the step's script has not changed.
