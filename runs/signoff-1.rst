===========================================
signoff-1: first whole sign-off, on route-4
===========================================

The first whole run of the sign-off command took the route-4 layout (SLVT
clock tree, clean route) with the RTL and bench of commit ``adbe7e1``. It
ran for about 17 minutes. Of 29 checks that apply, 27 passed. The record
check had no row yet, and the static drop failed:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 983 s
           fail drop/VDD: 3.5247 % (at most 2), 24.7 mV at g_lane[0].u_lane.u_delay128.u_macro (107.504, 73.632)
           fail drop/VSS: 3.675 % (at most 2), 25.7 mV at g_lane[0].u_lane.u_delay128.u_macro (107.504, 73.632)
           note: static, with ideal supplies: VDD over its 4 pin shapes on M8; VSS over its 4 pin shapes on M8

The drop map had its peaks at the FFT delay-line macros in the north band
(22 to 25 mV) and along the bank row (11 to 14 mV); the logic elsewhere
stayed under 10 mV. The macros draw more than the specification's figures
in this run (macro power 99.6 mW of 139.3 mW), because the sign-off command
adds the specification's per-macro figure to the macros' own Liberty power.
The grid took their current through M5 and M6 to M7 straps 21.6 um apart,
so up to 20 um of M6 lay in series.

Fix: M7 straps every 5.4 um and M8 straps every 10.8 um. On the same routed
database, with the grid rebuilt and the same activity in both cases, the
worst drop fell from 40.6 to 13.8 mV; scaled to the sign-off run, about
1.2%.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-1
   * - setup slack, worst mode and corner
     - +37.6 ps (func, SS)
   * - hold slack, worst mode and corner
     - +11.9 ps (func, FF)
   * - clock slew at TT
     - 31.7 ps
   * - clock latency and skew, core_clk at SS
     - 275 ps, 20 ps
   * - port skew
     - 4.8 ps
   * - power, workload
     - 139.3 mW
   * - static drop, VDD and VSS
     - 3.52%, 3.68%
   * - utilization
     - 53.1%
   * - DRC, router markers
     - 0, 0
   * - mutants
     - 28 of 30, 19 of 20 in control logic
   * - line and branch coverage
     - 98.7%, 98.4%
