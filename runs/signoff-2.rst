===========================================
signoff-2: whole sign-off on route-5, PASS
===========================================

The second whole run took route-5, the layout rebuilt on the denser M7 and
M8 grid, with the RTL frozen at ``f480913`` and the bench of ``0fd60a2``. It
ran for about 15 minutes and ended in SIGNOFF PASS: 28 checks passed, and
frozen, antenna, rebuilt, levels, faults and record did not apply. It was
run with ``--record``, which wrote ``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 361 s
   PASS  ir           2 of 2 items passed, 870 s
           drop/VDD 1.5837 % (at most 2), 11.1 mV at g_lane[0].u_lane.u_delay128.u_macro (107.504, 73.632)
           drop/VSS 1.6266 % (at most 2), 11.4 mV at g_lane[0].u_lane.u_delay128.u_macro (107.504, 73.632)
           note: static, with ideal supplies: VDD over its 8 pin shapes on M8; VSS over its 8 pin shapes on M8
   PASS  drc          3 of 3 items passed, 724 s
           note: the deck ran on 80 of the die's 396 windows; --seed draws others
           note: 83218 markers lie in 14 rules that stock blocks break too, and are not judged
   SIGNOFF PASS tdoa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-1 (route-4)
     - signoff-2 (route-5)
   * - setup slack, worst (func, SS)
     - +37.6 ps
     - +40.6 ps
   * - hold slack, worst (func, FF)
     - +11.9 ps
     - +9.9 ps
   * - static drop, worst rail
     - 3.68%
     - 1.63%
   * - power, workload
     - 139.3 mW
     - 138.6 mW
   * - clock slew at TT, latency, skew
     - 31.7, 275, 20.2 ps
     - 35.6, 281, 22.7 ps
   * - port skew
     - 4.8 ps
     - 9.0 ps
   * - cell area, utilization
     - 12,330 um2, 53.1%
     - 12,234 um2, 52.8%
   * - wire length
     - 438,486 um
     - 426,969 um
   * - DRC, router markers
     - 0, 0
     - 0, 0

What was not checked, or only estimated:

* The four SRAM macros have typical timing views only, so paths through
  them carry a 10% derate and are estimates. Their power is what their
  Liberty gives plus the specification's per-macro figure, so power and
  drop are estimates as well, and on the high side (macro power 99.6 mW).
* The DRC deck sampled 80 of 396 windows.
* The rtl check proved all but 224 of 55,824 compare points; those (the
  high bits of the 512-point twiddle product) rest on 20,000 random cycles.
* Equivalence compares functional mode; the scan path is covered by the
  project's own scan shift simulation, which passed on all 16 chains of
  the final netlist (17,954 flops).
* The block is flat, so flat timing across a hierarchy does not apply.

Reproduction from a clean checkout
----------------------------------

``make signoff`` on a fresh clone of commit ``2277f78``, with an empty build
folder, rebuilt synthesis to GDS and ran the whole sign-off and the own
checks in 16 min 43 s at the pinned thread counts. It gave SIGNOFF PASS with
29 checks passed, the record check included (every recorded figure equal to
``runs/signoff.csv``), and ``check_targets``, ``scan_sim``, ``xprop_sim`` and
``xprop_sim_netlist`` passed.
