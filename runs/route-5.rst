=================================
route-5: denser M7 and M8 grid
=================================

A whole sign-off of route-4 passed every check but the static drop, which
read 3.52% on VDD and 3.68% on VSS against 2%, worst at lane 0's 64x64 FFT
macro. The grid then took M7 straps at 5.4 um and M8 at 10.8 um instead of
21.6 um for both, and the layout was rebuilt from the floorplan with no other
change.

The straps take a fifth of M7, which carried under 4% of the routing:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M6              906472        158277           17.46%             0 /  0 /  0
   M7              797639         29110            3.65%             0 /  0 /  0
   Total          6596942        747090           11.32%             0 /  0 /  0

Global routing ended without overflow and detailed routing without markers.
The flow's only hold end under its 12 ps margin is ``in_cfg`` to
``in_ready`` (+0.7 ps), which the flow reads far worse than sign-off does
(see route-3). The worst hold at sign-off is again a bank write-data pin.

.. code-block:: text

   hold/func/FF   0.00987 ns, g_trp[1].u_bank.data_q[4]$_DFF_P_/QN to g_trp[1].u_bank.g_buffer[1].u_sram.u_macro/wd_in[4]
   flow, FF       g_trp[1].u_bank.g_buffer[1].u_sram.u_macro/wd_in[4]   11.18 (MET)

=====================================  ==========  ==========
Figure                                 route-4     route-5
=====================================  ==========  ==========
Setup slack, SS (ps)                   +37.6       +40.6
Hold slack, FF (ps)                    +11.9       +9.9
in_last to in_ready setup, SS (ps)     +49.4       +80.1
in_cfg to in_ready hold, FF (ps)       +42.7       +29.5
Clock latency, SS mean (ps)            275         281
Clock skew (ps)                        20.2        22.7
Clock slew at TT (ps)                  31.7        35.6
Wire length (um)                       438,485     426,968
Cells (no taps or fill)                76,156      75,166
SLVT share                             6.2%        6.3%
Hold buffers, share of cell area       2.0%        1.5%
=====================================  ==========  ==========

Sign-off figures are from the slack, electrical and clocks checks. The
placement, grid, macros, routing, DRC and LVS checks pass as well. The DRC
deck ran on 80 of 396 windows, and its markers in rules that stock blocks
also break rose from 40,297 in 13 rules to 83,218 in 14, which it does not
judge. The drop of the new grid was not measured in this run.

Hold at the macro inputs
------------------------

The review's finding on hold at the macro inputs (DR-9) asked for hold at FF
on every macro input pin, listed by slack. The flow writes that list after
repair (``build/flow/reports/macro_pin_hold.rpt``, 1,484 pins, with the hold
uncertainty of 5 ps). Every pin meets; the closest are the write-data pins
of the banks, whose data flops sit next to them:

.. code-block:: text

   Endpoint                                                                 Required  Actual   Slack
   g_trp[1].u_bank.g_buffer[1].u_sram.u_macro/wd_in[38] (fakeram7_128x64)  230.94  241.82   10.88 (MET)
   g_trp[1].u_bank.g_buffer[1].u_sram.u_macro/wd_in[4] (fakeram7_128x64)   230.94  242.11   11.18 (MET)
   g_trp[1].u_bank.g_buffer[1].u_sram.u_macro/wd_in[1] (fakeram7_128x64)   230.94  242.27   11.33 (MET)
   g_trp[6].u_bank.g_buffer[1].u_sram.u_macro/wd_in[56] (fakeram7_128x64)  231.05  242.51   11.47 (MET)
   g_trp[6].u_bank.g_buffer[1].u_sram.u_macro/wd_in[59] (fakeram7_128x64)  231.05  242.70   11.65 (MET)

Sign-off read the same worst pin at +9.87 ps (``wd_in[4]``). With the ECO's
10 ps of hold uncertainty these pins keep about +5 ps.
