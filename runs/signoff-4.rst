=======================================================
signoff-4: both revisions of release 1.1 on route-8
=======================================================

route-8 is the base layout of release 1.1, with the macro clock gates of
``4498717`` and the flow of ``13050f6`` (record power-1). The flow took
about 2 minutes from synthesis to GDS. The whole sign-off of the base
(output ``base11b``) ended in SIGNOFF PASS with 28 checks passed, and
frozen, antenna, rebuilt, levels, faults and record not applicable. It ran
with ``--record``. This layout is the frozen start of the ECO revision.

The ECO stage (``make eco`` on the base's sign-off extraction, eco-2) took
29 s. It found no hold endpoint under its margin at FF or SS and made two
threshold-voltage swaps for data transition, 2 of 77,041 base cells:

.. code-block:: text

   edits: 0 cells added, 0 resized, 2 swapped in threshold voltage; 2 of 77041 base cells (0.00%), cap 1540
   nets touched 4, rerouted 4 (0 outside the touched nets), router markers 0
   after, on the sign-off extraction and the touched nets extracted again:
     setup SS +22.23 ps (in_ready; registers and macros +24.98 ps, ...u_w8_64.out_re[9]$_DFF_P_/D)
     hold FF  +3.74 ps (in_ready; registers and macros +6.60 ps, ...u_stage3.delay[30][9]$_DFF_P_/SI)
     data slew 107.5 ps at rebuffer10146/Y, limit 110 ps

The ECO revision's whole sign-off (output ``eco11b``, signoff-eco-2) also
ran with ``--record`` and ended in SIGNOFF PASS with 29 checks passed, the
frozen check included. The ECO stage reads ``in_ready`` hold at FF 3.7 ps
with 10 ps of uncertainty, where the sign-off reads +23.9 ps, as in
release 1.0.

.. code-block:: text

   tdoa:     figures: power_mw=83.435 setup_slack_ns=0.02503 hold_slack_ns=0.011453 synth_cells=61532 die_area_um2=38899
   tdoa:     SIGNOFF PASS tdoa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   tdoa_eco: figures: power_mw=83.435 setup_slack_ns=0.02503 hold_slack_ns=0.006453
   tdoa_eco: SIGNOFF PASS tdoa_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Worst figure of every target
----------------------------

From ``scripts/signoff_figures.py`` on both runs, shortened by hand to the
worst corner of each row, with the 1.0 figures (signoff-3 and
signoff-eco-1) beside them.

.. list-table::
   :header-rows: 1

   * - Target
     - ``tdoa`` 1.1
     - ``tdoa_eco`` 1.1
     - 1.0 (base / ECO)
     - Mode, corner
   * - setup, ``core_clk`` registers
     - +25.0 ps
     - +25.0 ps
     - +32.4 / +32.4 ps
     - func, SS
   * - hold, ``core_clk`` registers
     - +11.5 ps (5 ps)
     - +6.5 ps (10 ps)
     - +2.5 / +4.9 ps
     - func and shift, FF
   * - setup / hold, ``l2_clk`` registers
     - +372.0 / +18.7 ps
     - +372.0 / +13.7 ps
     - +415.0 / +21.6 ps (base)
     - func, SS / FF
   * - port budget ``in_*``, setup / hold
     - +68.8 / +28.9 ps
     - +68.8 / +23.9 ps
     - +76.2 / +29.0 ps (base)
     - func, SS / FF
   * - port budget ``res_*``, setup / hold
     - +372.0 / +28.7 ps
     - +372.0 / +23.7 ps
     - +415.0 / +32.5 ps (base)
     - func, SS / FF
   * - data transition
     - 108.4 ps (150)
     - 108.5 ps (110)
     - 110.5 / 106.5 ps
     - SS
   * - clock transition at the registers
     - 34.9 ps
     - 34.9 ps
     - 33.0 ps
     - TT
   * - clock transition, every clock pin (own check)
     - 46.1 ps
     - 46.1 ps (release run)
     - 38.0 ps
     - SS
   * - mean insertion, ``core_clk`` / ``l2_clk``
     - 293.4 / 165.4 ps
     - same
     - 275.2 / 159.2 ps
     - SS
   * - clock skew, port-register skew
     - 21.2 ps, 4.2 ps
     - same
     - 19.6 ps, 5.1 ps
     - worst corner
   * - static IR drop, VDD / VSS
     - 0.98% / 1.01%
     - same
     - 1.58% / 1.63%
     - workload, TT
   * - power, workload
     - 83.4 mW
     - 83.4 mW
     - 139.0 mW
     - TT
   * - SLVT share, hold buffers (own check)
     - 7.4%, 2.53%
     - 7.4%, 2.53%
     - 7.1%, 1.81%
     -
   * - cells after synthesis, placed
     - 61,532, 77,470
     - same
     - 61,895, 76,522
     -

In this development build the ECO's own target check ran on its own
extraction (38.1 ps), because the ECO database was written again after the
ECO sign-off, with the same edits and a GDS that KLayout's layout
comparison found identical. In the release run it read the ECO sign-off's
SS extraction and gave 46.1 ps, as on the base. The worst
setup path moved from the twiddle carry chain of 1.0 to the W8 multiplier
of lane 0 (``u_w8_64.difference[4]`` to ``u_w8_64.out_re[9]``). The worst
hold endpoint is the first flop of scan chain 4, as in 1.0.

What was not checked
--------------------

* The DRC check of each run drew its 80 of 396 windows. Further draws are
  in drc-coverage-1.1.
* The sign-off's clock transition check reads the register clock pins
  only. The macro gates' clock inputs are read by our target check.
* Macro timing, power and drop are estimates on the macros' typical views.
