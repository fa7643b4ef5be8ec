=====================================================
power-2: gated delay ways of FFT stages 3 to 5
=====================================================

Release 1.2 put the 1,228.8 MHz grade at 91.49 mW on the workload at TT,
1.5 mW over the 90 mW of the slower grade's goal. The largest lever was the
flip-flop delay lines of FFT stages 3 to 5 (11.23 mW). Release 1.3 splits
each line into four ways on clock gates of their own (*Balclutha-TDOA block
specification*, *Delay lines of FFT stages 3 to 5*). The first attempt met
the power target, and the trials below served the clock tree, the scan
chains and the port timing that the change touched. No second power
attempt was needed.

Each trial reached GDS with the project's flow at its fixed thread counts
(``NUM_CORES`` 4, ``ROUTE_CORES`` 8). Power is the sign-off's power check
(``signoff run ... --only power``) on the trial's routed layout, split by
``scripts/power_groups.py`` with the trial's final netlist. Cells, SLVT and
hold buffers are the flow's count at final, the mean arrival is the clock
tree step's report at SS, and the flow's slack is its own at final at
0.8138 ns (the ``in_cfg`` to ``in_ready`` port path, which the flow reads
about 40 ps worse than the sign-off).

Trials
======

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Trial
     - Commits
     - Change
   * - t13a
     - ``ce3f626``, ``c254162``
     - four gated ways, read select kept by name in synthesis
   * - t13b
     - ``8b13fa0``
     - scan stitch runs each nested gate's flops as one stretch
   * - t13c
     - ``8b13fa0`` and a trial edit of the tree step
     - way gates swapped to ``ICGx2`` SLVT before the tree
   * - t13d
     - ``99878ce``
     - unit and way gates swapped to ``ICGx2`` SLVT before the tree
   * - signoff-6
     - ``35a773e`` (RTL ``4db6646``)
     - phase recovery in the RTL, last ``repair_design`` at a 20% slew
       margin (run record transition-1.2); the recording run of 1.3

.. list-table:: Layout figures
   :header-rows: 1

   * - Trial
     - Cells
     - SLVT
     - Hold buffers
     - Clock buffers
     - Tree depth
     - Mean arrival
     - Flow's worst setup
   * - 1.2 (signoff-5)
     - 77,762
     - 13.3%
     - 2,756 (1.8%)
     - 671
     - 9
     - 321.0 ps
     - -41.7 ps
   * - t13a
     - 78,610
     - 9.0%
     - 3,553 (2.3%)
     - 758
     - 10 to 11
     - 360.0 ps
     - -43.1 ps
   * - t13b
     - 78,015
     - 11.8%
     - 2,596 (1.7%)
     - 758
     - 10 to 11
     - 359.6 ps
     - -46.1 ps
   * - t13c
     - 78,013
     - 12.5%
     - 2,445 (1.6%)
     - 597
     - 9 to 10
     - 334.5 ps
     - -40.5 ps
   * - t13d
     - 78,100
     - 8.8%
     - 2,545 (1.6%)
     - 721
     - 10 to 11
     - 321.5 ps
     - -39.9 ps
   * - signoff-6
     - 77,974
     - 12.5%
     - 2,214 (1.4%)
     - 680
     - 9 to 11
     - 325.6 ps
     - -37.3 ps

.. list-table:: Power at TT on the workload (mW)
   :header-rows: 1

   * - Group
     - 1.2, 1,228.8 MHz
     - t13a, 1,105.92 MHz
     - t13a, 1,228.8 MHz
     - t13b, 1,228.8 MHz
     - t13d, 1,228.8 MHz
     - signoff-6, 1,105.92 MHz
     - signoff-6, 1,228.8 MHz
   * - flops, FFT stages 3 to 5
     - 11.23
     - 3.07
     - 3.41
     - 3.43
     - 3.43
     - 3.08
     - 3.42
   * - way gates
     -
     - 0.03
     - 0.03
     - 0.03
     - 0.05
     - 0.04
     - 0.05
   * - read selects
     -
     - 0.12
     - 0.14
     - 0.13
     - 0.13
     - 0.12
     - 0.14
   * - stages 3 to 5 in all
     - 11.23
     - 3.22
     - 3.58
     - 3.59
     - 3.61
     - 3.25
     - 3.61
   * - clock tree below the way gates
     -
     - 0.73
     - 0.81
     - 0.82
     - 0.78
     - 0.70
     - 0.77
   * - clock tree buffers, other
     - 8.69
     - 5.54
     - 6.15
     - 6.11
     - 6.01
     - 5.47
     - 6.06
   * - flops, other and solver
     - 15.74
     - 14.09
     - 15.65
     - 15.66
     - 15.65
     - 14.09
     - 15.65
   * - combinational and repair cells
     - 10.10
     - 8.87
     - 9.84
     - 10.00
     - 9.70
     - 8.97
     - 9.95
   * - macros (Liberty and fixed figures)
     - 45.60
     - 43.93
     - 45.59
     - 45.59
     - 45.59
     - 43.95
     - 45.61
   * - unit and macro clock gates
     - 0.15
     - 0.14
     - 0.15
     - 0.15
     - 0.15
     - 0.14
     - 0.15
   * - total
     - 91.49
     - 76.52
     - 81.77
     - 81.91
     - 81.48
     - 76.55
     - 81.80

The stages fell to 30% of their 1.2 figure rather than a quarter, because
the 144 output registers of the stages and the 24 phase flops still switch
in every cycle. With the clock tree below the way gates counted in too,
they are 4.38 mW at 1,228.8 MHz, 39% of 1.2. The clock tree as a whole
fell from 8.69 to 6.83 mW, because the buffers that fed the lines in every
cycle now sit below the way gates. The target, half of the 1.2 figure (5.62 mW at
1,228.8 MHz and 5.06 mW at 1,105.92 MHz), is met with either count.

Cost
====

Synthesis gave 63,688 cells for the first RTL and 63,602 for the frozen
one, against 63,108 for the 1.2 RTL in the same version of the synthesis,
and 60 um2 more cell area. The fill after the scan swap went from 50.6% to
50.8% (11,640.1 um2 of 36,679.1 um2 in signoff-6), inside the 51.0% that
the outline allows. The 432 select cells and 24 gates cost 0.16 mW at
1,105.92 MHz and 0.19 mW at 1,228.8 MHz.

What each trial found
=====================

* t13a met the power target at once, but the hold buffers rose by 797.
  809 of the hold buffers drove scan inputs of way flops: the chains,
  stitched by location, hopped between the ways' gated branches, which
  differ by about 25 ps at FF. None sat on a functional input of a way.
* t13b stitched each nested gate's flops as one stretch of the chain (369
  changes of branch left in 16 chains), which took the hold buffers to
  2,596. The sign-off of this layout at 1,228.8 MHz gave +4.3 ps on
  ``in_cfg`` to ``in_ready`` against +5.9 ps in 1.2, with 81.91 mW.
* The tree builder balanced the way registers, which sit behind two gates
  in series, by delaying every other branch, and the mean register arrival
  went from 321.0 to 359.6 ps. The port budgets count from that arrival,
  so its derate came off the port path. t13c swapped the way gates to
  ``ICGx2`` SLVT (334.5 ps) and t13d the unit gates as well (321.5 ps,
  flow's port path 6.2 ps better than t13b).
* signoff-6 adds the phase recovery of review DW-4 and the transition fix,
  and is the layout of release 1.3.

Worst paths of signoff-6
========================

.. code-block:: text

   tdoa       setup SS  +95.8 ps  in_cfg -> in_ready
                        +146.7 ps g_lane[1]...u_w8_8.difference[3] -> out_re[10]
              hold  FF  +12.4 ps  u_ingress.close_token -> u_skid_buffer.valid[1]/SI
   tdoa_fast  setup SS  +5.4 ps   in_cfg -> in_ready
                        +56.3 ps  g_lane[1]...u_w8_8.difference[3] -> out_re[10]

The port path keeps 0.5 ps less than in 1.2 (+5.9 ps), and the worst path
between registers 5.3 ps less (+61.6 ps). Both sit outside the changed
stages. The stage paths themselves kept +56.6 to +95.0 ps at SS at
0.8138 ns in t13a.

Not run
=======

* The power check ran at 1,105.92 MHz only on t13a and signoff-6, and not
  on t13c.
* Trials t13a to t13d had no whole sign-off. t13a had one at
  1,105.92 MHz and t13b one at 1,228.8 MHz, which passed every check but
  the record (and drc and lvs on t13b, whose GDS was not streamed again
  after a rebuild in the middle of that run).
