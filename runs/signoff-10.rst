=============================================
signoff-10: release run of 1.7
=============================================

``make signoff SIGNOFF_FLAGS=--record`` ran from 22:57 UTC on 2026-12-25
to 00:22 UTC on 2026-12-26 in a fresh clone of ``3da9f69``, and rebuilt
everything there: synthesis to GDS of the base (RTL of ``8b41668``, routed
DEF SHA-256 ``35dac875aee9``, GDS ``104a501d37c0``), the base's sign-off at
both grades and its own checks, the ECO revision on that run's extraction
(``make eco``, final DEF ``c1e9bc0b58d0``, GDS ``cf8bcee9460b``), its
sign-off at both grades and its own checks. The run ended with exit 0.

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
     - +95.9 (``in_cfg`` to ``in_ready``)
     - +9.2
     - 94.1
     - 77.38
   * - ``tdoa_fast``
     - SIGNOFF PASS, 28 passed
     - +5.5 (``in_cfg`` to ``in_ready``), +18.9 between registers
     - +9.2
     - 94.1
     - 82.72
   * - ``tdoa_eco``
     - SIGNOFF PASS, 29 passed
     - +95.9
     - +4.3 (10 ps)
     - 94.1
     - 77.38
   * - ``tdoa_fast_eco``
     - SIGNOFF PASS, 29 passed
     - +5.5
     - +4.3 (10 ps)
     - 94.1
     - 82.72

Each level read N/A for antenna, rebuilt, levels and faults (nothing of
this project to judge) and for record, since ``--record`` wrote the
figures into ``runs/signoff.csv`` instead of comparing them; the base
levels also read N/A for frozen. The lock check passed at every level. The
frozen check of both ECO levels reported 0 changes to ports, pins, outline,
clock tree, logic, placement and the base layers, and none on M5 to M9 and
V4 to V8.

The project's own checks, as the run printed them:

.. code-block:: text

   PASS check_targets   PASS scan_sim   PASS xprop_sim   PASS xprop_sim_netlist
   PASS delay_ways_proof (272 s)   PASS spare_report   PASS spare_report_case
   PASS spare_power   PASS eco (66 s)
   PASS eco_wires   PASS eco_wires_case   PASS eco_wiring_case   PASS eco_touched
   PASS eco_touched_case   PASS eco_targets   PASS eco_scan_sim   PASS eco_xprop_sim
   PASS eco_equivalence   PASS eco_layers   PASS eco_layers_case
   PASS eco_layers_mask_case

- ``spare_report``: 120 clusters, 1,440 cells with ties, 1.37% of the cell
  area, every cell within 19.8 um of a complete cluster (goal 20 um).
- ``eco``: 6 spares (3 ``BUFx4f`` for transition, 3 for hold), with the
  nets that the held-wire step cannot change left by name (run
  eco-held-3); 0 router markers, 0 wiring faults.
- ``eco_wires_case`` and ``eco_wiring_case`` picked ``spare_*`` nets of
  this revision and failed as intended.
- ``check_targets``: SLVT 9.7% of cells, hold buffers 1.45% of the cell
  area (2,308 cells), clock transition at SS 47.8 ps at worst over 20,507
  clock pins (``clkbuf_leaf_46_core_clk/A``).

The layer comparison names M2, M3, M4, V1, V2 and V3 (6 masks), and ``make
eco_wires`` finds 0 of 86,807 nets outside the 17 changed nets with other
pins or wiring. The held-wire step wrote 119.12 um of new wire in 12
routes, 26.51 um at most (``spare_26_bufx2_0_y``).

The sign-off's mutant run caught 26 of 30 and 19 of 20 control mutants
(limits 85% and 70%). Its draw on this RTL holds mutant 1, one carry bit of
the solver multiplier's second stage inverted, which the locked bench
misses because every use of the product rounds away 32 units; the
multiplier bench of ``1b83384`` fails on it (``make
mutant_multiplier_case``). The other survivors are those of 1.6: 19 (a bit
that is always 0), 23 (caught by the ingress bench), 27 (caught by the
scheduler bench) and 101 (proved equal by induction, ``make
mutant_induction``, run again on this RTL). The rtl check proved 18,573 of
18,796 registers' next states and left the rest to 64 random runs of
20,000 cycles (0 differences). Coverage: 98.67% of lines, 98.38% of
branches.

A first start of the same run, in a clone outside the project's folder,
read N/A for the lock check and passed ``tdoa``; it was stopped then and
started again here, so that the lock is compared.

``make handoff`` in the same clone afterwards wrote both revisions' views
and ended with MODEL COMPARE PASS: 1,860 compared arcs a revision, the
largest difference between model and flat timing 0.5 ps. The own DRC run
of the windows that the sign-off leaves is in drc-coverage-1.7. Idle power
at TT is 34.32 mW at 1,105.92 MHz and 34.87 mW at 1,228.8 MHz (``make
idle_power idle_power_fast`` on this run), and the macro clock pins lie
-10.0 to +12.6 ps from the register mean at SS (``make
macro_clock_report``).

Not run in this record: the release bars (``--release``), which cannot be
combined with ``--record``.
