=====================================
route-1: first pass to GDS
=====================================

The placed block went through the clock tree, timing repair at SS and FF,
global and detailed routing, fill and GDS in about two minutes at eight
threads. It was meant as a complete pass to find what breaks.

Clock tree
==========

The bank, FFT and solver macros were taken off ``core_clk`` and the lane and
solver gates while the tree was built, and then joined to the nearest leaf
net of their own clock. The tree itself came out balanced:

.. code-block:: text

   Clock net "core_clk" has 17902 sinks.  Created 442 clock buffers.
   Latency 368.4 - 379.5 ps, skew 11.1 ps, largest slew at a register 46.2 ps
   Clock net "l2_clk" has 70 sinks.  Created 17 clock buffers.
   Latency 235.5 - 237.1 ps, skew 1.6 ps

Global routing started with 13,291 tracks of overflow and ended with none.
Setup after the repair at global route was -6 ps on ``in_last`` to
``in_ready``, and hold was +12 ps at FF.

What failed
===========

* The router left 409 markers, almost all on M4 at x = 95.2 um, the pin edge
  of lane 0's ``fakeregfile_128x64``, which is mirrored so that its pins face
  east. Two more sat where two bank pairs stood back to back only 0.02 um
  apart, and the router counted 448 more of that kind among the macros.

  .. code-block:: text

     violation type: Metal Spacing
         srcs: net:_018221_ inst:g_lane\[0\].u_lane.u_delay256.u_macro
         bbox = (95.2000, 54.0480) - (95.2690, 54.0720) on Layer M4

* Partial sign-off (slack, electrical, clocks) passed slack but failed the
  slew limits:

  .. code-block:: text

     FAIL electrical: slew/func/SS: 85 pins over; worst
          g_lane[1].u_lane.u_ifft.u_stage1.write_addr[5]$_DFF_P_/CLK 0.1667 ns (at most 0.15)
     FAIL clocks: slew/func/TT: 121.01 ps (at most 60); 331 of 17972 pins over

  A macro clock pin is 25 fF, as much as half a leaf of registers. Lane 1's
  leaf net had taken all four clock pins of its two FFT macros, 100 fF.

Fixes
=====

* Bank pairs now stand 0.54 um apart.
* A mirrored macro's pin column is placed with its inner edge on an M5 track.
  We moved lane 0's macro by whole sites on the routed database and routed it
  again to find which offsets route clean:

  ============================  ==  ===  ===  ===  ==  ==  ==  ==
  Shift (sites of 0.054 um)     -3  -2   -1   0    +1  +2  +3  +4
  Router markers at the macro   0   371  424  201  0   66  0   0
  ============================  ==  ===  ===  ===  ==  ==  ==  ==

  The offset at +1, with the inner pin edge on a track, is the one the
  floorplan now takes for every mirrored macro.
* Each macro clock pin gets a leaf buffer of its own, fed from the net that
  feeds the nearest leaf buffer and placed in front of the pin. A copy of that
  leaf buffer gave 89 ps at the bank pins, and one BUFx12 for both pins of a
  register file 66 ps, so every pin now has its own BUFx12.

Results
=======

===============================  ===============  ==================
Figure                           route-1          after the fixes
===============================  ===============  ==================
Router markers                   409              0
Setup WNS, flow at final (ps)    not extracted    +26.1
Hold WNS, flow at final (ps)     not extracted    +3.9
Sign-off setup slack (ps)        +20.7            +32.5
Sign-off hold slack (ps)         +8.3             +10.4
Clock pins over 60 ps at TT      331              0
Data pins over 150 ps at SS      85               0
Cells (no taps or fill)          75,823           76,464
SLVT share                       7.4%             6.2%
Hold buffers, share of area      2.8%             2.0%
===============================  ===============  ==================

Cell counts of route-1 are those at global route. Sign-off ran only the
slack, electrical and clocks checks. The final extraction of route-1 stopped
on two layout faults from the short among the markers, so its flow figures at
final are missing.
