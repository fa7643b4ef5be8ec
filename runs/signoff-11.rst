================================
signoff-11: recording run of 1.8
================================

``make signoff SIGNOFF_FLAGS=--record`` ran from 06:38 to 08:32 UTC on
2026-12-26 in a fresh clone of ``96bd91e`` beside the project, and rebuilt
everything there: synthesis to GDS of the base (RTL of ``217a7b8``, routed
DEF SHA-256 ``f32d3d6133c1``, GDS ``361384ef090f``), the base's sign-off at
both grades and its own checks, the ECO revision on that run's extraction
(``make eco``, final DEF ``dc6acfc7b066``, GDS ``6a769a43f980``), its sign-off
at both grades and its own checks. The four sign-off levels passed, and the run ended with exit 2 (below). CI, the
project's own DRC of the windows left, ``make idle_power`` and the precision
searches ran beside it for part of the time.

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
     - +96.1 (``in_cfg`` to ``in_ready``)
     - +10.9
     - 95.9
     - 77.76
   * - ``tdoa_fast``
     - SIGNOFF PASS, 28 passed
     - +5.7 (``in_cfg`` to ``in_ready``), +12.9 between registers
     - +10.9
     - 95.9
     - 83.14
   * - ``tdoa_eco``
     - SIGNOFF PASS, 29 passed
     - +96.1
     - +5.9 (10 ps)
     - 95.9
     - 77.76
   * - ``tdoa_fast_eco``
     - SIGNOFF PASS, 29 passed
     - +5.7
     - +5.9 (10 ps)
     - 95.9
     - 83.14

Each level read N/A for antenna, rebuilt, levels and faults (nothing of
this project to judge) and for record, since ``--record`` wrote the
figures into ``runs/signoff.csv`` instead of comparing them. The base
levels also read N/A for frozen. The lock check passed at every level. The
frozen check of the ECO levels reported 0 cells added, removed, resized or
moved, 0 changes to ports, pins, outline, clock tree, logic, placement and
the base layers, none on M5 to M9 and V4 to V8, and 12 nets rerouted.

The project's own checks, as the run printed them:

.. code-block:: text

   PASS check_targets   PASS scan_sim   PASS xprop_sim   PASS xprop_sim_netlist
   PASS delay_ways_proof (314 s)   PASS spare_report   PASS spare_report_case
   PASS spare_power   PASS eco (82 s)
   FAIL eco_wires   FAIL eco_wires_case   FAIL eco_wiring_case   FAIL eco_touched
   FAIL eco_touched_case   FAIL eco_targets   FAIL eco_scan_sim   FAIL eco_xprop_sim
   FAIL eco_equivalence   FAIL eco_layers   PASS eco_layers_case
   FAIL eco_layers_mask_case

Each failed step stopped at the same line::

   Error: eco.tcl, 12 build/signoff/tdoa/parasitics/SS.spef is older than build/flow/8_final.odb

While the run signed off ``tdoa_eco``, ``make final_picture spare_picture``
was run in the same clone. It rebuilt the base from the clock tree on
(08:02), to a routed DEF of the same content (``f32d3d6133c1``), and so
left the base's database newer than the extraction of the base's sign-off.
The ECO steps at the end then tried to redo the ECO edit from that base
and refused. The four sign-off levels had already passed on the files
built before. In the same clone afterwards, the base's extraction files
were touched (content unchanged), ``make eco`` rebuilt the ECO revision to
the same final DEF (``dc6acfc7b066``), and the twelve ECO steps ran by hand
(``scripts/run_steps.sh``) and passed. The rebuilt ECO GDS (``0f0682143a88``)
differs from the signed-off one (``6a769a43f980``) only in its write time:
KLayout's layout comparison finds them identical. The hand-off folders hold
the rebuilt one. The steps printed:

.. code-block:: text

   PASS eco_wires   PASS eco_wires_case   PASS eco_wiring_case   PASS eco_touched
   PASS eco_touched_case   PASS eco_targets   PASS eco_scan_sim   PASS eco_xprop_sim
   PASS eco_equivalence   PASS eco_layers (215 s)   PASS eco_layers_case
   PASS eco_layers_mask_case (229 s)

``eco_targets`` read 35.2 ps of clock transition with its own extraction,
since the rebuilt ECO database was newer than the ECO sign-off's
extraction. With that extraction touched in turn, it read 46.0 ps at worst
over 20,869 clock pins on the sign-off's SS extraction.

- ``check_targets``: SLVT 8.3% of cells, hold buffers 2.65% of the cell
  area (4,580 cells), clock transition at SS 46.0 ps at worst over 20,869
  clock pins, ``core_clk`` insertion 284.4 ps, ``l2_clk`` 157.7 ps.
- ``spare_report``: 123 clusters, 1,476 cells with ties, 1.35% of the cell
  area, every cell within 19.7 um of a complete cluster (goal 20 um).
- ``eco``: 4 ``BUFx4f`` for transition and no hold edit, with
  ``_048609_``, ``net12198`` and ``_045875_`` left by name (eco-held-4);
  0 router markers, 0 wiring faults. The splice joins 12 changed nets
  with 18.32 um of new wire in 8 routes, 6.26 um at most. The layer
  comparison names M2, M3, M4, V1, V2 and V3 (6 masks), and ``make
  eco_wires`` finds 0 of 91,161 other nets with other pins or wiring.

The sign-off's mutant run caught 26 of 30 and 19 of 20 control mutants
(limits 85% and 70%). Its draw on this RTL holds mutant 5, the carry bit of
the solver multiplier's second stage that mutant 1 of the 1.7 draw
inverted; ``make mutant_multiplier_case`` fails the multiplier bench on it.
The other survivors are those of 1.7: 19, 23, 27 and 101. The rtl check
proved 18,577 of 19,277 registers' next states and left the rest to 64
random runs of 20,000 cycles (0 differences), 700 against 223 in 1.7; the
first of them listed are registers of the FFT twiddle units. Coverage: 98.67% of lines,
98.38% of branches.

In the same clone afterwards, ``make idle_power idle_power_fast`` gave
34.25 mW and 34.80 mW at TT, ``make macro_clock_report`` put the macro
clock pins -9.5 to +17.7 ps from the register mean at SS, and ``make
final_picture spare_picture`` drew the pictures of the integration notes
and the README. The run's own ``make handoff`` stopped on the ECO
revision for the same reason, after writing the base's views. Run again
after the ECO steps, it wrote both revisions' views and ended with MODEL
COMPARE PASS: 1,860 arcs a revision (192 of them outputs tied low), the
largest difference between model and flat timing 0.3 ps. The own DRC run
of the windows that the sign-off leaves is in drc-coverage-1.8.

Not run: the release bars (``--release``), which cannot be combined with
``--record``. A second whole run with them would have ended after the time
this release had.

The target check of the placed design in CI judges the fill after the scan
swap, which this run's final database does not: it reads 52.6% (target 50
+- 2%). A trial with a core margin of 1 um on the same die filled the core
to 51.0%, but the macro placement snaps the banks to a 0.048 um grid, so
they left the core's south edge and the floorplan check failed 16 banks.
The miss is listed in ``tests/listed_misses.txt`` (commit ``6fe1d0d``).
