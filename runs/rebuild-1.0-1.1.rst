=====================================================
rebuild-1.0-1.1: releases 1.0 and 1.1 rebuilt at 1.2
=====================================================

Release 1.2 is to keep releases 1.0 and 1.1 reproducible. Both were rebuilt
on 2026-12-24 from fresh clones of their tags with empty build folders,
with the sign-off command of release 1.2 (1.6d), by ``make signoff
SIGNOFF_FLAGS="--release -j 7"`` and ``make handoff``.

The locked limits files
=======================

The lock now holds the limits of the faster levels, and the latency goal
of 1.0 has since been renamed, so the lock check of a plain checkout of a
tag fails::

   tag 1.1: fail files: 2 of 43 locked files are missing or changed:
            signoff/tdoa_fast.limits.toml, signoff/tdoa_fast_eco.limits.toml
   tag 1.0: fail files: 4 of 43 locked files are missing or changed:
            signoff/tdoa.limits.toml, signoff/tdoa_eco.limits.toml,
            signoff/tdoa_fast.limits.toml, signoff/tdoa_fast_eco.limits.toml

Each rebuild therefore takes the limits files of tag ``1.2`` first, which
passes the lock check; nothing else of the tag is changed::

   git checkout 1.2 -- signoff/tdoa_fast.limits.toml signoff/tdoa_fast_eco.limits.toml   # 1.1
   git checkout 1.2 -- signoff/tdoa.limits.toml signoff/tdoa_eco.limits.toml \
                       signoff/tdoa_fast.limits.toml signoff/tdoa_fast_eco.limits.toml   # 1.0

The fast limits files are not included by the levels of 1.0 and 1.1. The
only change in the two others between 1.0 and 1.2 is the latency goal's
figure, ``bench_latency_cycles`` (the workload run's) renamed to
``bench_max_latency_cycles`` (the largest over all runs), so 1.0 is now
judged on its double close, 8,537 cycles, against 9,000.

Release 1.1 (tag ``1.1``, ``2d7c160``)
======================================

.. code-block:: text

   SIGNOFF PASS tdoa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   4 passed, 0 failed      (check_targets, scan_sim, xprop_sim, xprop_sim_netlist)
   1 passed, 0 failed      (eco)
   SIGNOFF PASS tdoa_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   6 passed, 0 failed      (eco_touched, eco_touched_case, eco_targets, eco_scan_sim, eco_xprop_sim, eco_equivalence)
   handoff: both revisions written

The record check of each level compared 17 figures with the tag's
``runs/signoff.csv`` and passed; setup +33.4 ps, hold +11.0 ps (base) and
+6.0 ps (ECO), 83.474 mW, 61,532 cells after synthesis. Every hand-off
file has the size that ``release-1.1`` lists (``tdoa.gds`` 127,298,164,
``tdoa_eco.gds`` 127,297,590 bytes, the netlists, Liberty and SPEF files
alike). The run took 66 minutes beside the 1.0 rebuild and the trial
rebuilds of ``speed-1``.

Release 1.0 (tag ``1.0``, ``53ff9cf``)
======================================

The first pass ran beside the 1.1 rebuild and two of the trial rebuilds,
and the machine ran out of memory in the base level's sign-off: the kernel
ended its main process (``Killed``, exit 137) after the coverage check.
The ECO revision, built and signed off in the same pass, passed. The base
level's sign-off was then run again alone, and after it the ECO stage,
the ECO level's sign-off, its own checks and the hand-off, so that the ECO
starts from a complete base sign-off:

.. code-block:: text

   SIGNOFF PASS tdoa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   4 passed, 0 failed      (check_targets, scan_sim, xprop_sim, xprop_sim_netlist; first pass)
   SIGNOFF PASS tdoa_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   6 passed, 0 failed      (eco_touched, eco_touched_case, eco_targets, eco_scan_sim, eco_xprop_sim, eco_equivalence)
   handoff: both revisions written

The base level's sign-off alone took 25 minutes at seven cores, and the
ECO chain after it 24 minutes. The ECO level's sign-off figures of the
second pass equal those of the first (setup +32.4 ps, hold +4.9 ps).

The record check passed on each level against the tag's
``runs/signoff.csv``: setup +32.4 ps, hold +2.5 ps (base) and +4.9 ps
(ECO, 10 ps uncertainty), 139.03 mW, 61,895 cells after synthesis. The
goals passed: interval 7,169, largest latency 8,537 and die 38,899 um2.

Not run: the whole-die DRC of the rebuilt GDS files beyond the sign-off's
own 80 windows (the own run on the windows left was made for 1.1 and 1.2
only), and ``make ci`` at either tag.
