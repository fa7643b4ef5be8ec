===================================================
drc-coverage-1.2: DRC of the windows left, not done
===================================================

The sign-off's drc check ran the kit's deck on 80 of the 396 windows of
each 1.2 GDS, and passed with no violation and 82,468 stock markers on
each. The runs of both grades on one GDS drew the same 80 windows
(``make drc_union``: union 80, never drawn 316 on each revision).

``make -j2 drc_left DRC_LEFT_CORES=4`` then ran the flow's deck on the 316
windows left of both GDS files of signoff-5 (base ``77c5796de83b``, ECO
``95b4abb96952``; the release run's files differ from these only in their
structure dates). The first pass finished all 316 windows of each. In 59
windows of each the latch-up rule ``ACTIVE.LUP.1`` gave markers, which the
script cuts again with a 32 um halo, as in release 1.1. That second pass
ran out of memory (a KLayout process at 8.2 GB, four beside the release
run) and was ended by the kernel, so the script gave no verdict for either
revision. The markers of the first pass were not judged.

Whole-die DRC of release 1.2 is therefore open: the 80 windows of the
sign-off passed, and the 316 others have no verdict. The next run is
``make drc_left`` with fewer cores (``DRC_LEFT_CORES=2``) on an idle
machine.
