=====================================
release-1.7: the release bars of 1.7
=====================================

``make signoff SIGNOFF_FLAGS=--release`` ran from 01:27 to 03:03 UTC on
2026-12-26 in a fresh clone of ``cec17cb``, which builds the same files as
``3da9f69`` (the commits between them change documents, run records,
tests and ``signoff/pending``). It rebuilt the base and the ECO revision
to the same routed DEF files as signoff-10 (SHA-256 ``35dac875aee9`` and
``c1e9bc0b58d0``; the GDS files carry their write time and differ in
their hashes), and ended with exit 0:

.. code-block:: text

   SIGNOFF PASS tdoa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tdoa_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tdoa_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS tdoa_fast_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check compared 17 figures of each level with ``runs/signoff.csv``
of signoff-10 and passed; the lock check passed at every level. Setup,
hold and power repeat signoff-10 exactly: +95.9 and +5.5 ps, +9.2 ps (+4.3
ps on the ECO revision with 10 ps), 77.38 and 82.72 mW. The mutant draw
is that of signoff-10 (26 of 30, 19 of 20, the same survivors). Every own
check of the base (8) and of the ECO revision (12) passed, and the ECO
stage passed.

Not run here: ``make handoff`` and ``make drc_left``, which signoff-10's
clone ran on the same layouts (drc-coverage-1.7).
