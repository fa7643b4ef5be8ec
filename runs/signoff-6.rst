=====================================================
signoff-6: release 1.3, both revisions at both grades
=====================================================

``make signoff SIGNOFF_FLAGS=--record`` on commit ``35a773e`` rebuilt the
base from synthesis to GDS with the RTL of ``4db6646``, signed it off as
``tdoa`` and ``tdoa_fast`` and ran the own checks of the base. Its ECO
stage then made no edit, because the new base met the ECO's margins of the
time (hold +7.4 ps with 10 ps of uncertainty, data transition 107.3 ps
against 110 ps), and the sign-off refused the unchanged revision
(``frozen.start is the final layout itself``). The run was stopped there.
With the ECO margins of ``4d7cd52`` (6 ps of hold, 20% of the transition
limit, buffers only), ``make eco`` and ``signoff run ... --record`` of
``tdoa_eco`` and ``tdoa_fast_eco`` finished the run on the same base and
its sign-off extraction, followed by the ECO's own checks.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup at SS
     - Hold at FF
     - Power at TT
   * - ``tdoa``
     - SIGNOFF PASS, 28 checks
     - +95.8 ps (``in_cfg`` to ``in_ready``), +146.7 ps between registers
     - +12.4 ps
     - 76.55 mW
   * - ``tdoa_fast``
     - SIGNOFF PASS, 28 checks
     - +5.4 ps (``in_cfg`` to ``in_ready``), +56.3 ps between registers
     - +12.4 ps
     - 81.80 mW
   * - ``tdoa_eco``
     - SIGNOFF PASS, 29 checks
     - +95.8 ps, +147.7 ps between registers
     - +6.3 ps (10 ps uncertainty)
     - 76.56 mW
   * - ``tdoa_fast_eco``
     - SIGNOFF PASS, 29 checks
     - +5.4 ps, +57.3 ps between registers
     - +6.3 ps (10 ps uncertainty)
     - 81.81 mW

Own checks of the base (``make check_targets scan_sim xprop_sim
xprop_sim_netlist``): 4 of 4 passed.

.. code-block:: text

   slvt_share_count      12.4 %   <= 35 %   PASS  (9733 of 78401 standard cells)
   hold_buffer_area      1.44 %   < 10 %    PASS  (2214 cells named hold*, 182.9 um2)
   clock_transition_ss   52.5 ps  <= 60 ps  PASS  (0 of 19909 clock pins over 60 ps, worst at clkbuf_leaf_89__019674_/A)
   core_clk_insertion    285.9 ps figure          (mean of 18289 registers, 258.7 to 323.5 ps)
   core_clk_port_skew    20.2 ps  figure          (largest distance from the mean of 159 port registers)
   macro_clock_gates     24 pins  24 pins, ICGx8DC  PASS

Paths
=====

The worst register path at 0.8138 ns is the W8 unit of lane 1's group of
8, ``u_w8_8.difference[3]`` to ``out_re[10]`` (+56.3 ps; 1.2: a twiddle
product at +61.6 ps). The port path ``in_cfg`` to ``in_ready`` binds the
faster grade at +5.4 ps: the input buffer, the two cells of the port gate
and the output buffer in 63.5 ps of the budget. The worst hold is a scan
input in the ingress at +12.4 ps on the base, and a bank write-data pin at
+6.3 ps on the ECO revision.

Clock tree
==========

The tree has 680 buffers and 24 more gates than 1.2, with the unit and way
gates swapped to SLVT ``ICGx2``. The mean register arrival at SS is
285.9 ps on the sign-off extraction (1.2: 280.3 ps). The clock skew is
49.6 ps (1.2: 25.7 ps), the port-register skew 20.2 ps. The macro pins
lie -28.0 to +49.5 ps from the register mean at the tree step (mean
+7.5 ps; 1.2: -2.1 to +39.0 ps): the taps were chosen by the same rule on
the new tree and not planned again.

Power by group
==============

``scripts/power_groups.py`` with the final netlist, workload at TT, mW:

.. list-table::
   :header-rows: 1

   * - Group
     - 1,105.92 MHz
     - 1,228.8 MHz
   * - bank macros
     - 5.28
     - 5.64
   * - FFT delay-line macros
     - 11.84
     - 13.10
   * - solver stores
     - 0.63
     - 0.67
   * - per-macro figures of the specification
     - 26.20
     - 26.20
   * - flops, FFT stages 3 to 5
     - 3.08
     - 3.42
   * - way gates, FFT stages 3 to 5
     - 0.04
     - 0.05
   * - read selects, FFT stages 3 to 5
     - 0.12
     - 0.14
   * - clock tree below the way gates (184 buffers)
     - 0.70
     - 0.77
   * - flops, solver
     - 0.24
     - 0.27
   * - flops, other
     - 13.85
     - 15.38
   * - clock gates
     - 0.14
     - 0.15
   * - clock tree buffers, other
     - 5.47
     - 6.06
   * - combinational and repair cells
     - 8.97
     - 9.95
   * - total
     - 76.55
     - 81.80

Idle after reset (``make idle_power``, ``make idle_power_fast``): 33.98 mW
and 34.50 mW.

ECO
===

.. code-block:: text

   hold margin 6 ps, setup margin 10 ps, slew margin 20%, edit cap 2% of cells
   before, on the sign-off extraction:
     hold FF  registers and macros +7.39 ps, u_ingress.u_skid_buffer.valid[1]/SI
     data slew 107.3 ps at rebuffer11325/Y, limit 110 ps
   edits: 201 cells added, 0 resized, 0 swapped in threshold voltage; 201 of 77974 base cells (0.26%), cap 1559
     added 200 x BUFx2_ASAP7_75t_R
     added 1 x BUFx3_ASAP7_75t_R
   start cells moved: 0
   nets touched 395, rerouted 394 (2 outside the touched nets), router markers 0

194 buffers went on nets over 88 ps and 7 on hold ends. The sign-off reads
98.9 ps of data transition on the ECO revision, and +6.3 ps of hold at FF
with 10 ps of uncertainty. A first run with the old margins and resizing
allowed moved two resized cells of the base in legalization, which the
stage refuses, so the ECO now only adds buffers.

Own checks of the ECO revision (``eco_touched``, ``eco_touched_case``,
``eco_targets``, ``eco_scan_sim``, ``eco_xprop_sim``,
``eco_equivalence``): all passed once the stage freed the cells that it
holds during its repairs. A first pass left every base cell marked
``dont_touch`` in the database, and ``eco_touched_case`` could not resize
its 5% there. The stage was run again with that fixed, and gave the same
DEF apart from its date line.

.. code-block:: text

   eco_touched   0.26 %  <= 4 %   PASS  (201 added, 0 resized, 0 Vt swaps, 0 removed, of 77974 base cells)
   hold_buffer_area  1.45 %  < 10 %  PASS  (2221 cells named hold*, 183.4 um2)
   eco.json: EQUIVALENT, 2061 of 2061 compare points proved, 0 undecided, 0 differences, 25 s

Not run here: the DRC of the windows that the sign-off's draws leave
(``make drc_left``), the hand-off and the model comparison, which the
release run makes.
