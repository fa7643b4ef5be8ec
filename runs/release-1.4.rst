=============================================
release-1.4: release run of the tag 1.4
=============================================

``make signoff SIGNOFF_FLAGS=--release`` and then ``make handoff`` ran in a
fresh clone of ``410d42f`` (tag ``1.4``) with an empty build folder, from
23:52 UTC on 2026-12-24 to 01:28 UTC on 2026-12-25 (95 minutes for both,
beside the project's own DRC runs of the windows left).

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
     - 21.7
   * - ``tdoa_fast_eco``
     - SIGNOFF PASS, 30 passed
     - +6.2
     - +6.2 (10 ps)
     - 82.01
     - 21.7

The record check passed on every level against ``runs/signoff.csv`` of
signoff-7, and the frozen check of both ECO levels, with ``base_layers``,
reported 0 cells added, removed, resized or moved and 121 nets rerouted.
The project's own checks passed: 8 of 8 on the base (``check_targets``,
``scan_sim``, ``xprop_sim``, ``xprop_sim_netlist``, ``delay_ways_proof``,
``spare_report``, ``spare_report_case``, ``spare_power``), the ECO stage,
and 8 of 8 on the ECO revision (``eco_touched``, ``eco_touched_case``,
``eco_targets``, ``eco_scan_sim``, ``eco_xprop_sim``, ``eco_equivalence``,
``eco_layers``, ``eco_layers_case``). ``make handoff`` wrote both
revisions' views and ended with MODEL COMPARE PASS on both: 1,884 compared
lines a revision, each within its tolerance of 2 ps or 1%, 0 failing.

The routed DEF files of the release run equal those of signoff-7 apart
from their date line (SHA-256 of the rest ``f61a0338130b`` for the base,
``93a36b93e37b`` for the ECO revision), so the figures of the README and of
spares-1 hold for the release.
