=======================================================
signoff-4: both revisions of release 1.1 on route-9
=======================================================

route-9 is the base layout of release 1.1. It has the macro clock gates of
``4498717``, each behind its macro's leaf buffer (``13050f6``, record
power-1), and every pin at its release 1.0 place (``9fcd893``). The flow
took about 2 minutes from synthesis to GDS. The whole sign-off of the base
(output ``base11c``) ended in SIGNOFF PASS with 28 checks passed, and
frozen, antenna, rebuilt, levels, faults and record not applicable. It ran
with ``--record``. This layout is the frozen start of the ECO revision.

Route-8, the same design with pins where the pin placer put them, had also
passed its whole sign-off (``base11b``) and its ECO's (``eco11b``), with
setup +25.0 ps and hold +11.5 ps. It was set aside because 154 of its 177
signal pins had moved from their 1.0 places.

The ECO stage (``make eco`` on the base's sign-off extraction, eco-2) made
one threshold-voltage swap for data transition, 1 of 77,173 base cells:

.. code-block:: text

   edits: 0 cells added, 0 resized, 1 swapped in threshold voltage; 1 of 77173 base cells (0.00%), cap 1543
   nets touched 2, rerouted 2 (0 outside the touched nets), router markers 0
   after, on the sign-off extraction and the touched nets extracted again:
     setup SS +32.58 ps (in_ready; registers and macros +33.22 ps, ...u_twiddle_512.low_im[15]$_DFF_P_/D)
     hold FF  -4.91 ps (in_ready; registers and macros +6.04 ps, u_solver.u_engine.stage_column[9]$_DFF_P_/SI)
     data slew 106.6 ps at rebuffer92/Y, limit 110 ps

The stage reads the ``in_ready`` output hold at FF as -4.9 ps with 10 ps of
uncertainty. The sign-off reads that path at +23.2 ps (``in_cfg`` to
``in_ready``). In release 1.0 the stage read it about 29 ps worse than the
sign-off as well. The stage keeps that cone out of its repairs, so it left
it alone.

The ECO revision's whole sign-off (output ``eco11c``, signoff-eco-2) also
ran with ``--record`` and ended in SIGNOFF PASS with 29 checks passed, the
frozen check included.

.. code-block:: text

   tdoa:     figures: power_mw=83.474 setup_slack_ns=0.033407 hold_slack_ns=0.01102 synth_cells=61532 die_area_um2=38899
   tdoa:     SIGNOFF PASS tdoa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   tdoa_eco: figures: power_mw=83.474 setup_slack_ns=0.033407 hold_slack_ns=0.00602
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
     - +33.4 ps
     - +33.4 ps
     - +32.4 / +32.4 ps
     - func, SS
   * - hold, ``core_clk`` registers
     - +11.0 ps (5 ps)
     - +6.0 ps (10 ps)
     - +2.5 / +4.9 ps
     - func and shift, FF
   * - setup / hold, ``l2_clk`` registers
     - +375.4 / +19.1 ps
     - +375.4 / +14.1 ps
     - +415.0 / +21.6 ps (base)
     - func, SS / FF
   * - port budget ``in_*``, setup / hold
     - +79.3 / +25.5 ps
     - +79.3 / +20.5 ps
     - +76.2 / +29.0 ps (base)
     - func, SS / FF
   * - port budget ``res_*``, setup / hold
     - +375.4 / +26.6 ps
     - +375.4 / +21.6 ps
     - +415.0 / +32.5 ps (base)
     - func, SS / FF
   * - data transition
     - 108.9 ps (150)
     - 106.6 ps (110)
     - 110.5 / 106.5 ps
     - SS
   * - clock transition at the registers
     - 34.0 ps
     - 34.0 ps
     - 33.0 ps
     - TT
   * - clock transition, every clock pin (own check)
     - 49.4 ps
     - see release-1.1
     - 38.0 ps
     - SS
   * - mean insertion, ``core_clk`` / ``l2_clk``
     - 278.6 / 165.4 ps
     - same
     - 275.2 / 159.2 ps
     - SS
   * - clock skew, port-register skew
     - 25.4 ps, 13.2 ps
     - same
     - 19.6 ps, 5.1 ps
     - worst corner
   * - static IR drop, VDD / VSS
     - 0.98% / 1.01%
     - same
     - 1.58% / 1.63%
     - workload, TT
   * - power, workload
     - 83.5 mW
     - 83.5 mW
     - 139.0 mW
     - TT
   * - SLVT share, hold buffers (own check)
     - 7.4%, 2.79%
     - 7.4%, 2.79%
     - 7.1%, 1.81%
     -
   * - cells after synthesis, placed
     - 61,532, 77,600
     - same
     - 61,895, 76,522
     -

The worst setup path is in the twiddle unit of lane 0
(``u_twiddle_512.cosine[3]``), as in 1.0. The worst hold endpoint of both
revisions is a scan input of the solver engine's ``stage_column[9]``.

What was not checked
--------------------

* The DRC check of each run drew its 80 of 396 windows. Further draws are
  in drc-coverage-1.1.
* The sign-off's clock transition check reads the register clock pins
  only. The macro gates' clock inputs are read by our target check.
* Macro timing, power and drop are estimates on the macros' typical views.
