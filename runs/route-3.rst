==============================================
route-3 and route-4: clock pins and SLVT tree
==============================================

route-3 placed the two clock pins by script instead of leaving them to the
pin placer: ``core_clk`` at mid-height on the west edge, ``l2_clk`` 6 um
below the core's top, nearest the read side of the result FIFO. The tree
then runs east along mid-height and branches north and south below it, as
the trunk report shows (``cts_trunk.rpt`` of route-4):

.. code-block:: text

   level 0  clkbuf_0_core_clk            x   20.3 um,  -0.1 um from mid-height
   level 1  clkbuf_1_0_0_core_clk        x  108.4 um,  +2.8 um from mid-height
   level 2  clkbuf_2_0__f_core_clk       x  198.6 um,  +5.3 um from mid-height
   level 3  clkbuf_leaf_1_core_clk       x  279.3 um,  +5.8 um from mid-height

Cause
=====

route-3 routed clean and passed the three sign-off checks, but its hold
slack at FF fell to +2.4 ps, on the scan input of the first flop of chain 7:

.. code-block:: text

   hold/func/FF    0.002397 ns, scan_in[7] to g_lane[0].u_lane.u_ifft.u_stage3.delay[29][10]$_DFF_P_/SI
   output_hold/FF  0.025451 ns, in_cfg to in_ready

The flow itself read -4.9 ps on ``in_cfg`` to ``in_ready`` and could not
repair it: padding at ``in_ready`` takes the setup slack of the ``in_last``
path (the repair reported that it took the padding back). Port budgets count
from a reference register's clock arrival, and its early and late latencies
differ by the 5% derates, about 30 ps at FF in this tree.

Fix
===

route-4 builds the tree from SLVT buffers (under 1% of the cells). The mean
latency at SS fell from 311 to 275 ps, and with it the derated part of every
clock path.

Results
=======

All figures at sign-off are from the slack, electrical and clocks checks.

=====================================  ==========  ==========
Figure                                 route-3     route-4
=====================================  ==========  ==========
Setup slack, SS (ps)                   +40.7       +37.6
Hold slack, FF (ps)                    +2.4        +11.9
in_last to in_ready setup, SS (ps)     +83.1       +49.4
in_cfg to in_ready hold, FF (ps)       +25.5       +42.7
Clock latency, SS mean (ps)            311         275
Clock skew (ps)                        25.9        20.2
Port register skew (ps)                7.2         4.8
Clock slew at TT (ps)                  33.3        31.7
Flow setup WNS at final (ps)           +29.7       +3.5
Flow hold WNS at final (ps)            -4.9        +11.5
SLVT share                             5.9%        6.2%
Hold buffers, share of cell area       2.2%        2.0%
=====================================  ==========  ==========

The flow and sign-off agree within 1 ps on hold of route-4, but not on the
port-to-port path: the flow reads ``in_last`` to ``in_ready`` about 45 ps
worse than sign-off, pads it for hold and leaves it +3.5 ps of setup, the
flow's worst. Register paths agree within 8 ps. Route-4 is the layout that
the GDS comes from. Two rebuilds from the placed database at eight threads
gave the same DEF and netlist.

Not checked here: DRC and LVS of the GDS, power and IR drop, and the
equivalence of the routed netlist.
