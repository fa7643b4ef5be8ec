======================================================
drc-coverage-1.2: DRC of every window of the 1.2 GDS
======================================================

Release 1.2 asks for every one of the die's 396 windows (44 columns by 9
rows, about 10 um each) of each revision's GDS to be checked at least once,
by the sign-off's draws or by the project's own run on the windows left, as
in release 1.1 (``drc-coverage-1.1``).

The GDS files
=============

The runs below read the GDS files of signoff-5 (commit ``51150dd``):
``build/flow/tdoa.gds`` SHA-256 ``77c5796de83b`` and
``build/eco/tdoa_eco.gds`` ``95b4abb96952``. The release run's files
(commit ``598c1a0``) differ from these only in their structure dates, and
their DEF files are equal (``release-1.2``).

The sign-off's draws
====================

The drc check of each level ran the flow's KLayout deck on 80 windows and
passed with no violation and 82,468 markers in rules that stock blocks
break too. Both grades of one GDS drew the same 80 windows:
``make drc_union`` placed the windows of ``tdoa`` and ``tdoa_fast`` (and of
``tdoa_eco`` and ``tdoa_fast_eco``) and gave a union of 80 and 316 windows
never drawn on each revision. No seeded runs were made for 1.2: in release
1.1, 19 seeds reached 338 windows and never the filler, tap and macro
strips at the edges, so the project's own run covers the rest.

The windows left, by the project's own run
==========================================

``make -j2 drc_left DRC_LEFT_CORES=5`` ran ``scripts/drc_left_windows.py``
on the 316 windows left of each GDS, both revisions side by side on an
otherwise idle machine, from 03:14 to 04:20 UTC on 2026-12-24 (66 minutes,
``make drc_left_case`` ran beside it). The script was that of commit
``f5bb354`` except the error text for an unreadable STOCK source, which was
added while the run went on.

How a window is judged
----------------------

Each window is cut from the GDS with 2 um all round, flattened, and run
through the whole deck (``platforms/asap7/drc/asap7.lydrc`` of the installed
flow). A marker that touches the window counts; one in the halo only is
dropped, as it can come from the cut's edge. A marker counts as a violation
unless its rule is one that the sign-off does not judge: the rules of the
revision's passing sign-off run's ``violations.txt`` and the STOCK set of
the installed sign-off command, which its help names and the script reads
at run time.

``ACTIVE.LUP.1`` (a device with no substrate or well tap within 30 um)
looks farther than the halo. Where the first cut shows it, the window is
cut again with 8, then 14, then 32 um, and run through a deck reduced at
run time to that rule's two outputs, until a cut shows none in the window.
The rule grows every device by 30 um, merges the result and flags a merged
region that touches no tap. A cut that holds more of the layout can only
join a region to more taps, so a window clear in a narrower cut is clear
in the whole die; a marker that the 32 um cut still shows is a violation.
Release 1.1 recut with the whole deck at 32 um: on window 3,3 of the 1.2
base that took 17 minutes 50 seconds and 9.6 GB for the rule alone, which
is why the second pass of the previous attempt ran out of memory. The same
window took 17 seconds and 0.7 GB at 8 um.

Two outputs of the flow's deck lack the comma between rule and description,
so their category reads ``LIG.LISD.S.7LIG.LISD.S.7 : ...``; the script
reads the doubled word as the rule.

``make drc_left_case`` showed the script failing on a 10 nm wide M2 wire
drawn into window 0,0 (``M2.W.1=1``), on a reference run of another GDS,
on the base GDS with its tap cell emptied (window 3,8:
``ACTIVE.LUP.1`` 2 markers at 8, 14 and 32 um, ``FAIL``), and on two
sources without a readable STOCK set. All five cases passed (the script
failed each time, with the expected message).

Results
-------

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
     - 975,277
     - 675,325
     - 299,832
     - 0
     - PASS
   * - ``tdoa_eco``
     - 316
     - 975,302
     - 675,352
     - 299,830
     - 0
     - PASS

On both revisions the first cut of the same 59 windows gave 120
``ACTIVE.LUP.1`` markers; each of the 59 was clear at 8 um, so no wider cut
ran. A one-off KLayout count (not committed) placed no tap cell in the
first cut of any of the 59: the taps stand in columns 25 um apart, and a
14 um cut between two columns holds none. Of the 257 other windows, 37 hold
no tap in their cut either, and gave no marker of the rule.

One window, 1,5, holds four ``LIG.SDT.S.8`` markers, inside four
``DFFASRHQNx1`` cells of the kit. The sign-off counts that rule among those
that the kit's cells break (its STOCK set), but its own 80 windows held
none, so the reference ``violations.txt`` does not list it; the script
judged it by the STOCK set.

Whole die
=========

Each of the 396 windows of each revision's 1.2 GDS was checked once: 80 by
the sign-off's drc check (pass) and 316 by the project's run of the same
deck (pass, no violation). The sign-off command itself still draws 80
windows a run, so ``signoff/pending`` keeps a ``tool:`` row for each
revision, renewed with these figures.

The drc check tried again
=========================

The sign-off's drc check was run once more on both GDS files above with
the same sign-off command (1.6d), ``signoff run signoff/LEVEL.toml --only
drc -j 4`` for ``tdoa`` and ``tdoa_eco`` side by side, from 05:03 to
05:17 UTC on 2026-12-24. Both passed (832 s and 840 s) with the same
notes::

   note: the deck ran on 80 of the die's 396 windows; --seed draws others
   note: 82468 markers lie in 15 rules that stock blocks break too, and are not judged

Its help still reads that a die of over 36 windows is checked on 36 of
them or a fifth, whichever is more, and it has no setting for every
window, so both ``tool:`` rows stay.

It was run a third time from commit ``98808d9``, from 08:09 to 08:21 UTC
on 2026-12-24, with the same command and sign-off 1.6d, each revision on
four cores side by side. Both passed again (671 s and 670 s, 3.4 GB each)
with the same two notes and the same 82,468 stock markers, so the check
again read 80 of the 396 windows and both rows stay.
