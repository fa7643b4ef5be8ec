==========================================================
release-1.3: make signoff and make handoff from a checkout
==========================================================

The release run started from a fresh clone of commit ``9b34997`` (tag
``1.3``) with an empty build folder, from 17:00 to 18:52 UTC on
2026-12-24. ``make signoff SIGNOFF_FLAGS=--release`` rebuilt the base from
synthesis to GDS, signed it off at both grades with the release bars, ran
its own checks, built the ECO revision on the base's extraction, and
signed that off at both grades with its own checks (6,580 s). ``make
handoff`` then wrote both revisions' views and compared the timing models
with flat timing (130 s). The machine also ran CI and the project's own DRC
of the windows left during the run, so the times are long.

.. code-block:: text

   SIGNOFF PASS tdoa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS check_targets, scan_sim, xprop_sim, xprop_sim_netlist, eco
   SIGNOFF PASS tdoa_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tdoa_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS tdoa_fast_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   6 passed, 0 failed (eco_touched, eco_touched_case, eco_targets, eco_scan_sim, eco_xprop_sim, eco_equivalence)
   MODEL COMPARE PASS (0 failing)     tdoa and tdoa_eco, 1,536 arcs each

The record check compared each level's figures with ``runs/signoff.csv``
(written by signoff-6), and every figure of ``report.json`` equals
signoff-6's: setup +95.8 / +5.4 ps, hold +12.4 ps (base) and +6.3 ps (ECO,
10 ps), power 76.55 / 81.80 mW (base) and 76.56 / 81.81 mW (ECO), drop
1.01% / 1.08%. The routed DEF files of both revisions equal those of
signoff-6 line for line apart from their date, and the GDS files have the
same sizes (128,530,876 and 128,592,292 bytes).

The own checks read, on the sign-off's SS extraction: SLVT 12.4% of cells,
hold buffers 1.44% of cell area on the base (2,214) and 1.45% on the ECO
revision (2,221), clock transition 52.5 ps at worst of 19,909 clock pins
on both. The ECO touched 201 of 77,974 base cells (0.26%), and its routed
netlist is equal to the RTL on 2,061 of 2,061 compare points.

Hand-off
========

Each model was written on the sign-off's extraction of its corner, and
each SPEF file is a copy of it. ``make model_compare`` timed the 256 arcs
of each grade and corner on both sides: the largest difference is 0.5 ps
on the base (``core_clk`` to ``in_ready``, max, at SS: 434.1 against
433.6 ps) and 0.4 ps on the ECO revision, within the tolerance of 2 ps or
1% that the integration notes give.

The delay-way proof
===================

The release commit's ``make signoff`` does not run the whole delay-way
proof, which joined it afterwards (``bf9a8c6``). It ran on the RTL of the
release in ``make delay_ways_proof`` at 15:50 (342 s, every task passed)
and in CI on ``c37c9b9`` (330 s).

Not run here: the DRC of the windows that the sign-off's draws leave, which
ran on the GDS files of signoff-6 (drc-coverage-1.3), and whose DEF files
equal the release run's.
