=============================================
signoff-9: recording run of release 1.6
=============================================

``make signoff SIGNOFF_FLAGS=--record`` ran from 18:13 to 19:52 UTC on
2026-12-25 on the base that the flow of ``690f0e1`` builds from the RTL of
``4cf941a`` (routed DEF SHA-256 ``be7aef6815d3``, GDS ``46f8c8574c4e``), in the
checkout of ``45f5d23``. The ECO stage of that commit stopped in the
held-wire plan, so the ECO revision was made by hand with ``make eco``
after the change of ``182b7b6`` (run eco-held-2), while ``tdoa_fast`` ran;
the chain's ``tdoa_eco`` and ``tdoa_fast_eco`` runs then signed it off
(final DEF ``0eb88b6ad23d``, GDS ``6523a80b008c``).

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup (ps)
     - Hold (ps)
     - Data transition (ps)
     - Power (mW)
   * - ``tdoa``
     - SIGNOFF PASS, 28 passed
     - +96.0 (``in_cfg`` to ``in_ready``)
     - +10.4
     - 98.4
     - 77.17
   * - ``tdoa_fast``
     - SIGNOFF PASS, 28 passed
     - +5.6 (``in_cfg`` to ``in_ready``), +13.9 between registers
     - +10.4
     - 98.4
     - 82.49
   * - ``tdoa_eco``
     - SIGNOFF PASS, 29 passed
     - +96.0
     - +1.9 (10 ps)
     - 98.4
     - 77.17
   * - ``tdoa_fast_eco``
     - SIGNOFF PASS, 29 passed
     - +5.6
     - +1.9 (10 ps)
     - 98.4
     - 82.49

``runs/signoff.csv`` holds the figures of all four levels from this run.
The frozen check of both ECO levels reported 0 changes to ports, pins,
outline, clock tree, logic, placement and the base layers, and none on M5
to M9 and V4 to V8.

The project's own checks, as the run printed them:

.. code-block:: text

   PASS check_targets   PASS scan_sim   PASS xprop_sim   PASS xprop_sim_netlist
   PASS delay_ways_proof
   FAIL spare_report: 1 cells lie farther than 20.0 um from a complete cluster
   PASS spare_report_case   PASS spare_power
   FAIL eco: the cut leaves M4 ( 135852 24972 ) VIA45 of _042635_ hanging above M4
   PASS eco_wires   FAIL eco_wires_case   FAIL eco_wiring_case   PASS eco_touched
   PASS eco_touched_case   PASS eco_targets   PASS eco_scan_sim   PASS eco_xprop_sim
   PASS eco_equivalence   PASS eco_layers   PASS eco_layers_case
   PASS eco_layers_mask_case

- ``spare_report``: the 1.6 base has 114 clusters (1,368 cells with ties,
  1.34% of the cell area), and one cell, at (121.1, 25.0), lies 20.1 um
  from the nearest complete cluster against the 20 um goal. It stays a
  listed miss, because moving the clusters means a new placement and a new
  sign-off of every level.
- ``eco``: made after ``182b7b6`` as above.
- ``eco_wires_case`` and ``eco_wiring_case`` named nets of the 1.5
  revision (an M5 segment of ``spare_103_bufx4_0_y``, a ``VIA34`` of
  ``spare_59_bufx4_0_y``), which the 1.6 revision does not have. With
  ``spare_37_bufx4_0_y`` and ``spare_14_bufx4_0_y`` of the 1.6 revision both
  pass (the comparison fails on the moved M5 segment, the router's checks
  fail on the missing via).

The layer comparison again names M2, M3, M4, V1, V2 and V3 (6 masks), and
``make eco_wires`` finds 0 of 85,107 nets outside the 21 changed nets with
other pins or wiring. The held-wire step wrote 31.91 um of new wire in 14
routes, 6.10 um at most (``net19548``). The idle power at TT is 34.23 mW at
1,105.92 MHz and 34.77 mW at 1,228.8 MHz (``make idle_power`` and
``make idle_power_fast`` on this run), and the macro clock pins lie -9.4 to
+14.3 ps from the register mean at SS.

The sign-off's mutant run caught 27 of 30 and 19 of 20 control mutants.
Of the survivors, 19 sticks a bit that is always 0 (bit 3 of a sum of
terms shifted by 4 or more), 23 is caught by the ingress bench since
``f9c582f``, 27 by the scheduler bench (``occasion 0 pair 6 lane 0 sample 1:
bins 0001 0e41, expected 0001 0e01``), and 101 is proved equal by induction
(``make mutant_induction``). The rtl check left 684 of 57,000 compare points
to random cycles (1.5: 231).

Not run in this record: the release bars (``--release``), which a clean
clone must run, and the hand-off models, which ``make handoff`` writes
after it.
