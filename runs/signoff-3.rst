================================================
signoff-3: whole sign-off of the base on route-6
================================================

route-6 is the base layout rebuilt after closure review finding R3-1. It
has the RTL of ``08dbe48`` (the tag close without waiting for a free
buffer) and the flow of ``70bf706``, which keeps the core at the size fixed
at RTL freeze. The flow took 86 s from synthesis to GDS. The whole sign-off
took about 16 minutes and ended in SIGNOFF PASS with 28 checks passed, and
frozen, antenna, rebuilt, levels, faults and record not applicable. It ran
with ``--record``, which wrote ``runs/signoff.csv``. This layout is the
frozen start of the ECO revision.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 483 s
   PASS  ir           2 of 2 items passed, 942 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: bench_latency_cycles=8163 bench_occasion_cycles=7169 synth_cells=61895 die_area_um2=38899
   core_area_um2=36679 cell_area_um2=12325 power_mw=139.03 setup_slack_ns=0.032431 hold_slack_ns=0.002529
   SIGNOFF PASS tdoa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst figure of every target
----------------------------

The table was written by ``scripts/signoff_figures.py`` from the run's
report and timing tables, then shortened by hand to the worst corner of
each row. Slack is with 5% OCV, 25 ps setup and 5 ps hold uncertainty.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Worst
     - Mode, corner
   * - setup, ``core_clk`` registers
     - 0
     - +32.4 ps
     - func, SS
   * - hold, ``core_clk`` registers
     - 0
     - +2.5 ps
     - func and shift, FF
   * - setup, ``l2_clk`` registers
     - 0
     - +415.0 ps
     - func, SS
   * - hold, ``l2_clk`` registers
     - 0
     - +21.6 ps
     - func and shift, FF
   * - setup, shift mode (100 MHz)
     - 0
     - +7,623.2 ps
     - shift, SS
   * - port budget ``in_*``, setup / hold
     - 0
     - +76.2 ps / +29.0 ps
     - func, SS / FF
   * - port budget ``res_*``, setup / hold
     - 0
     - +415.0 ps / +32.5 ps
     - func, SS / FF
   * - data transition
     - 150 ps
     - 110.5 ps (``rebuffer2608/A``)
     - func and shift, SS
   * - clock transition
     - 60 ps
     - 33.0 ps
     - func, TT
   * - static drop, VDD / VSS
     - 2%
     - 1.58% / 1.63%
     - workload, TT
   * - mean insertion delay, ``core_clk``
     - figure
     - 275.2 ps (180.2 ps at FF)
     - SS
   * - mean insertion delay, ``l2_clk``
     - figure
     - 159.2 ps (107.8 ps at FF)
     - SS
   * - clock skew, port-register skew
     - figure; 5% or 30 ps
     - 19.6 ps, 5.1 ps
     - worst corner

Other figures: 61,895 cells after synthesis, 76,522 placed, die 38,899 um2
(outline goal 38,900), cell area 12,325 um2 (53.1%), power 139.0 mW on the
workload (99.6 mW in macros), coverage 98.7% of lines and 98.4% of
branches, mutants 28 of 30 and 19 of 20, latency 8,163 cycles on the
workload and 8,537 at most over all runs (``double_close``), DRC 0 on 80
sampled windows, router markers 0.

Worst setup path
----------------

The worst setup path is the carry chain of the 64-point twiddle product in
lane 0, from the sine register through 19 cells, five of them full adders,
to bit 18 of the low real product. The data takes 794 ps against a
904 ps period. The launch and capture clocks share the lane's clock gate
and differ by 15 ps at their leaves.

.. code-block:: text

   Startpoint: g_lane[0].u_lane.u_ifft.u_twiddle_64.sine[2]$_DFF_P_
   Endpoint: g_lane[0].u_lane.u_ifft.u_twiddle_64.low_re[18]$_DFF_P_
                       0.3053 ^ .../u_twiddle_64.sine[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                       0.6178 ^ _068706_/CON (FAx1_ASAP7_75t_SL)
                       0.9362 ^ _095546_/CON (FAx1_ASAP7_75t_L)
                       1.0990 ^ .../u_twiddle_64.low_re[18]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                      -0.0250    clock uncertainty
                      -0.0281    library setup time
                       0.0324    slack (MET)

Worst hold path
---------------

The worst hold path is a scan input. ``scan_in[4]`` has 0 ps of minimum
input delay from the mean clock arrival (166 ps at FF), while the first
flop of chain 4 is clocked at 193 ps, so the two buffers between them have
to cover 27 ps of clock lateness plus the hold time.

.. code-block:: text

   Startpoint: scan_in[4] (input port clocked by core_clk)
   Endpoint: g_lane[0].u_lane.u_ifft.u_stage4.delay[14][13]$_DFF_P_ (SI)
                       0.1683 v scan_in[4] (in)
                       0.1861 v input11951/Y (BUFx24_ASAP7_75t_R)
                       0.2103 v hold18984/Y (BUFx4_ASAP7_75t_R)
                       0.1932 ^ .../u_stage4.delay[14][13]$_DFF_P_/CLK
                       0.0050    clock uncertainty
                       0.0096    library hold time
                       0.0025    slack (MET)

What was not checked, or only estimated
---------------------------------------

* The SRAM macros have typical timing views only, so paths through them
  carry a 10% derate and are estimates, as are power and drop.
* The DRC deck sampled 80 of 396 windows. 83,888 markers in 14 rules that
  stock blocks also break were not judged.
* The rtl check left 224 of 55,824 compare points to 64 random runs of
  20,000 cycles (the twiddle products, see *Verification*).
* The run read the layout from ``build/flow_new``, a build of the same
  commit beside the previous base, before it was moved to ``build/flow``.
