=============================================
release-1.5: release run of the tag 1.5
=============================================

``make signoff SIGNOFF_FLAGS=--release`` and then ``make handoff`` ran in a
fresh clone of ``cca5735`` (tag ``1.5``) with an empty build folder, from
07:49 to 09:02 UTC on 2026-12-25 (73 minutes for both, beside a CI run of
the same commit for its first 18 minutes).

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup (ps)
     - Hold (ps)
     - Power (mW)
     - Clock skew (ps)
   * - ``tdoa``
     - SIGNOFF PASS, 29 passed
     - +96.6
     - +10.6
     - 76.74
     - 21.6
   * - ``tdoa_fast``
     - SIGNOFF PASS, 29 passed
     - +6.2
     - +10.6
     - 82.01
     - 21.6
   * - ``tdoa_eco``
     - SIGNOFF PASS, 30 passed
     - +96.6
     - +6.2 (10 ps)
     - 76.74
     - 21.6
   * - ``tdoa_fast_eco``
     - SIGNOFF PASS, 30 passed
     - +6.2
     - +6.2 (10 ps)
     - 82.01
     - 21.6

The record check passed on every level against ``runs/signoff.csv`` of
signoff-8 (17 of 17 items each), and the frozen check of both ECO levels,
with ``base_layers`` and M5 to M9 and V4 to V8 held, reported 0 cells
added, removed, resized or moved and 26 nets rerouted, the changed nets
themselves. The project's own checks passed: 8 of 8 on the base, the ECO
stage, and 12 of 12 on the ECO revision (``eco_wires`` with its case,
``eco_wiring_case``, ``eco_touched`` with its case, ``eco_targets``,
``eco_scan_sim``, ``eco_xprop_sim``, ``eco_equivalence``, ``eco_layers`` with
its two cases). The layer comparison named M2, M3, M4, V1, V2 and V3 as the
changed masks, and the ECO's own target check read 50.8 ps of clock
transition at worst on the sign-off's SS extraction. ``make handoff`` wrote
both revisions' views and ended with MODEL COMPARE PASS on both.

The routed DEF files of the release run equal those of signoff-8 apart
from their date line (SHA-256 of the rest ``f61a0338130b`` for the base, as
in 1.4, and ``e1aea5b95201`` for the ECO revision), and the held-wire step
wrote the same 86.10 um of new wire, so the figures of the README and of
eco-held-1 hold for the release.

A first release run of the same commit, from 07:09, stopped at 07:31 when
the disk filled: ``tdoa`` had passed (29 checks), and the next own check
failed on "No space left on device". Old trial build folders were removed
and the run was made again from a new clone and an empty build folder.

CI (``.ci/run``, empty HOME) on a fresh clone of ``cca5735`` passed 26 of 26
steps in 1,067 s. The run beside the first release attempt had failed one
step (``early_fast_eco``) when the disk filled.
