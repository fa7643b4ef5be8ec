==========================================================
signoff-eco-1: whole sign-off of the ECO revision on eco-1
==========================================================

The ECO revision ``tdoa_eco`` is route-6 after the ECO stage of eco-1 (one
hold buffer, one resize, one threshold-voltage swap). The whole sign-off
with ``signoff/tdoa_eco.toml`` and the locked ECO limits took about 16
minutes and ended in SIGNOFF PASS with 29 checks passed, ``frozen``
included, and antenna, rebuilt, levels, faults and record not applicable.
It ran with ``--record``, which added the revision's figures to
``runs/signoff.csv``.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 386 s
   PASS  slack        42 of 42 items passed, 496 s
   PASS  electrical   13 of 13 items passed, 490 s
   PASS  drc          3 of 3 items passed, 861 s
   figures: ... setup_slack_ns=0.032431 hold_slack_ns=0.004925 ...
   SIGNOFF PASS tdoa_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ``frozen`` check kept ports, pins, pin order, outline, clock tree,
logic and placement against the base's routed DEF, with nothing under
``except``. It counted one cell added, two resized (the resize and the
swap), none removed or moved, and eight nets rerouted.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Base (signoff-3)
     - ECO (signoff-eco-1)
     - Mode, corner
   * - setup, ``core_clk`` registers
     - 0
     - +32.4 ps
     - +32.4 ps
     - func, SS
   * - hold, ``core_clk`` registers
     - 0 (10 ps uncertainty)
     - -2.5 ps with 10 ps (+2.5 with 5)
     - +4.9 ps
     - func and shift, FF
   * - hold at SS
     - 0 (10 ps uncertainty)
     - +15.0 ps with 10 ps
     - +27.0 ps
     - func, SS
   * - hold, ``l2_clk`` registers
     - 0
     - +21.6 ps with 5 ps
     - +16.5 ps
     - func and shift, FF
   * - setup, ``l2_clk`` registers
     - 0
     - +415.0 ps
     - +415.0 ps
     - func, SS
   * - setup, shift mode
     - 0
     - +7,623.2 ps
     - +7,623.2 ps
     - shift, SS
   * - port budget ``in_*``, setup / hold
     - 0
     - +76.2 / +29.0 ps (5 ps)
     - +76.2 / +24.0 ps
     - func, SS / FF
   * - port budget ``res_*``, setup / hold
     - 0
     - +415.0 / +32.5 ps (5 ps)
     - +415.0 / +27.5 ps
     - func, SS / FF
   * - data transition
     - 110 ps
     - 110.5 ps
     - 106.5 ps (``rebuffer14647/Y``)
     - func and shift, SS
   * - clock transition
     - 60 ps
     - 33.0 ps
     - 33.0 ps
     - func, TT
   * - static drop, VDD / VSS
     - 2%
     - 1.58% / 1.63%
     - 1.58% / 1.63%
     - workload, TT
   * - mean insertion delay, ``core_clk`` / ``l2_clk``
     - figure
     - 275.2 / 159.2 ps
     - 275.2 / 159.2 ps
     - SS
   * - clock skew, port-register skew
     - figure; 5% or 30 ps
     - 19.6, 5.1 ps
     - 19.6, 5.1 ps
     - worst corner

Other figures of the ECO revision: 76,523 placed cells, cell area
12,325 um2, power 139.0 mW, DRC 0 on 80 sampled windows (83,890 markers in
14 stock-broken rules not judged), router markers 0, die 38,899 um2.

The worst hold path at FF is the write data of bank 7 buffer 1, from
``g_trp[7].u_bank.data_q[10]`` to ``wd_in[10]`` of its macro. It was
+4.92 ps with 10 ps before the ECO as well. The bank's data register sits
next to the macro's pins on the left edge, and the macro pins need about
50 ps of hold at every corner, so this path is held by the hold buffers
that the base flow placed there. The worst setup path is the base's, the
64-point twiddle product of lane 0 (signoff-3).

Own checks on the ECO database
------------------------------

.. code-block:: text

   PASS eco_touched        0.00 % (1 added, 1 resized, 1 Vt swaps, 0 removed, of 76095 base cells)
   PASS eco_touched_case   resizing 3,805 cells gives 5.00 %, FAIL as it must
   PASS eco_targets        SLVT 7.1 % of cells, hold buffers 1.81 % of cell area, clock transition at SS 38.0 ps
   PASS eco_scan_sim       16 of 16 chains, 17,954 flops
   PASS eco_xprop_sim      four-state reset simulation of the ECO netlist
   PASS eco_equivalence    EQUIVALENT, 1917 of 1917 compare points proved, 0 undecided, 22 s

What was not checked, or only estimated: macro timing, power and drop rest
on the macros' typical view, the DRC deck sampled 80 of 396 windows, and
the rtl check left 224 compare points to random runs, as for the base.
