===============================================
eco-held-1: the ECO revision in six masks
===============================================

Release 1.5 keeps the RTL of 1.3 (``4db6646``) and the routed base of 1.4,
and changes only how the ECO revision's wires are made. The edits are those
of 1.4: eight ``BUFx4f`` spares take the loads of nets over 88 ps and one
``BUFx2`` pads the scan link into ``u_sched.descriptor[1]`` (``edits.tsv``
equal to 1.4's). In 1.4 the changed nets lost their wires and the router
routed them again on the routed base, and it moved 95 neighbouring nets to
make room, so the revision changed every routing layer from M2 to M7 and V1
to V6 (12 masks on the merged layers, 13 by 1.4's count of the top cell's
shapes, spares-1). Every trial below ran on the 1.4 base with the
base's sign-off extraction of signoff-8, with the router at 4 threads.

How the wires are made
======================

The ECO is now three stages (``flow/eco.mk``):

- The edit stage (``flow/eco.tcl``) connects the spares in the base's
  database and changes no wire. It writes the edited DEF, which holds the
  new pin lists beside the base's wires, and the list of changed nets.
- The held-wire routing step plans the changed nets' wiring
  (``scripts/eco_wires.py prepare``), routes what is new in a scratch
  session (``flow/eco_route.tcl``) and splices the result into the final
  DEF (``scripts/eco_wires.py splice``).
- The finishing stage (``flow/eco_finish.tcl``) reads the final DEF, runs
  the router's own check of every wire and its wiring check, writes the
  revision's database and netlist, and times it.

The plan gives each old wire of a changed net to one new net, the one with
most pins on it, or among equals the one for which keeping it costs the
least new wire. A pin that leaves the wire loses the elements on its pin
(the ``VIA12`` in every case here). The branch that then ends in the air is
taken back element by element on M1 to M4 up to a joint, a pin, or a layer
above M4. Where the owner still needs a connection to this wire, it stops
at the first segment with room for a window. The islands of each new net
(kept wires and pins that no kept wire reaches) are joined by links, each a
net of its own between pins and 200 nm windows on M2 to M4 segments of the
kept wire. A net that keeps no wire is routed whole.

In the scratch session every net but the 18 to route becomes special
wiring with the very shapes of its wires, so the router can neither rip nor
move it (84,387 nets, 1,421,529 shapes). Special wiring has no non-default
rule, so the nets to route take the clock rule ``CTS_NDR_0`` and keep its
double spacing from every held wire. A window is a port of its link, carved
out of its segment with 48 nm left free at each end. The links and whole
nets are routed on M2 to M4 without timing and without the antenna cure,
which could add cells. The splice then writes each changed net as its
kept elements plus its routes, splits a kept segment where a route joins it
between its ends, leaves out route wire that lies inside a kept segment,
and takes away every free end left on M1 to M4.

``scripts/eco_wire_compare.py`` (``make eco_wires``) then compares the final
DEF with the base net by net. It fails on any net outside the list whose
pins, attributes or wiring differ, and on any change of cells, ports or
special nets.

Trials
======

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Router markers, scratch
     - Router check of the final DEF
     - Result
   * - 1.4
     - changed nets rerouted on the routed base
     - 0
     - not run
     - 12 masks; the comparison fails on 95 nets outside the change
   * - A
     - owner by cost alone
     - not routed
     - not run
     - the old wire of the tie net of cluster 6 went to ``_008241_``,
       which would have cut the tie cell and every remaining spare input
       off it; the owner is now the net with most pins on the wire
   * - B
     - ports over the whole window
     - 45
     - not run
     - 16 shorts, 16 end-of-line keep-out and 11 end-of-line spacing
       markers between each link's port and the held rest of its own
       segment, and 2 of least area on cut stubs; 102 um of new wire
   * - C
     - ports 48 nm inside the window, window rests of least area, branches
       taken back
     - 0
     - 31
     - 9 overlaps where a link lands on a kept segment without a joint, 22
       dead ends on cut and window stubs
   * - D
     - splice splits at joints and takes free ends away
     - 0 (1 on the first try)
     - 10
     - the route's own wire inside the port lay over the kept segment (9
       overlaps) and left one dead end; the first try left a 9 nm M2 stub
       below least area, which an end test by squares took as joined
   * - E
     - route wire inside kept segments left out, ends judged by joint
       points
     - 0
     - 0
     - 0 wiring faults, 66.75 um of new wire (``d81cd9e``); signed off as
       ``tdoa_eco`` with every check passing, before the review below
   * - F
     - held clock wires widened by their rule's extra spacing
     - 168
     - not run
     - the router counts width-table, spacing and corner faults between
       held wires; an obstruction around each clock shape gave 193
   * - G
     - the nets to route take the clock rule
     - 0
     - 0
     - release: 6 masks, 0 wiring faults, 86.10 um of new wire

The design review of the step (HW-1 to HW-16 in the *design review*) found
that the layer comparison took a ``VIA12`` pad inside a cell's pin for a
change of M1, and that the scratch session gave held clock wires no more
than the default spacing. Trials F and G answer the second. Trial G is the
release's (``make eco`` on ``0d3c176``), and two runs in separate build
folders wrote the same final DEF byte for byte.

Release result
==============

.. code-block:: text

   held nets 84387 with 1421529 shapes, nets to route 18
   nets to route on rule CTS_NDR_0
   every edit's old wire kept by the net that it serves (9 edits)
   detour: net18200 runs 5.12 um for 2.29 um of pin span
   spliced 26 changed nets, 18 new routes, 86.10 um of new wire, longest 13.69 um (eco_link_1 of _000719_)
   router markers on the final wiring: 0, wiring faults (opens, dead ends, rings): 0
   nets not listed as changed: 84370, of which with other pins or wiring: 0
   PASS: every net outside the changed nets keeps its pins and wiring, and the changed nets differ on M1,V1,M2,V2,M3,V3,M4 only

Nine links join a spare to a kept wire: the eight buffer outputs to the old
wires of the nets they now drive, with 0.4 to 6.9 um of new wire each, and
the hold buffer's input to the scan link's old wire (13.7 um). Nine nets
are routed whole: the eight old drivers to their spare's input (0.4 to
7.2 um) and the hold buffer's output to its scan input (10.6 um). Each tie
net loses the ``VIA12`` on the spare input and the stub that led to it, on
M1 to M3, and keeps the rest of its wire. No kept wire above M4 changed.

.. list-table:: New wire by route (``build/eco/route/new_wires.tsv``)
   :header-rows: 1

   * - Route
     - Net
     - um
   * - link 1
     - ``_000719_`` (hold buffer input)
     - 13.69
   * - whole
     - ``spare_15_bufx2_0_y`` (hold buffer output)
     - 10.59
   * - links 2 to 9
     - the eight buffer outputs
     - 6.94, 2.05, 1.79, 5.33, 5.18, 1.87, 0.61, 0.43
   * - whole
     - the eight old drivers
     - 7.06, 4.94, 0.40, 3.37, 2.44, 7.24, 7.06, 5.12

The GDS comparison (``make eco_layers``) against the base finds the same
cells, and measures each layer on the merged shapes, cells included, around
every difference of the top cell's own shapes. The ``VIA12`` pads that the
change adds or removes all lie inside cell pins, so M1 is unchanged in both
revisions, and 1.4's revision needed 12 masks by this count (its own check
of 1.4 compared the top cell's shapes alone and named 13).

.. list-table:: Changed mask area by layer (um2, merged layer)
   :header-rows: 1

   * - Layer
     - 1.4
     - 1.5
   * - M1
     - 0
     - 0
   * - V1
     - 0.025
     - 0.011
   * - M2
     - 0.890
     - 0.261
   * - V2
     - 0.067
     - 0.025
   * - M3
     - 1.462
     - 0.911
   * - V3
     - 0.039
     - 0.028
   * - M4
     - 3.306
     - 0.709
   * - V4
     - 0.073
     - 0
   * - M5
     - 4.431
     - 0
   * - V5
     - 0.350
     - 0
   * - M6
     - 8.047
     - 0
   * - V6
     - 0.242
     - 0
   * - M7
     - 2.856
     - 0
   * - masks
     - 12
     - 6

Timing of the ECO stage on the sign-off extraction of the base with the
changed nets extracted again is that of 1.4 to the hundredth of a
picosecond, except the worst register path on the flow's own extraction
(+9.17 ps against +9.20 ps):

.. list-table:: ECO stage figures (ps)
   :header-rows: 1

   * - Figure
     - Before
     - After, 1.4
     - After, 1.5
   * - setup SS, 0.9042 ns
     - +6.16
     - +6.16
     - +6.16
   * - hold FF, 10 ps uncertainty
     - +5.60
     - +6.23
     - +6.23
   * - hold SS
     - +23.01
     - +23.01
     - +23.01
   * - worst data transition
     - 97.2
     - 91.5
     - 91.5

The 23 nets left between 88.0 and 91.5 ps are those of 1.4, with the same
reason (the nearest free ``BUFx4f`` lies farther than half the net's reach,
where it would lengthen the driver's wire), listed in
``build/eco/short_of_margin.tsv``.

Sign-off
========

signoff-8 signed the revision off whole at both grades with ``--record``:
SIGNOFF PASS on ``tdoa_eco`` and ``tdoa_fast_eco``, 29 checks each, with
the frozen check holding M5 to M9 and V4 to V8 as well as the base layers
(18 items). The same run recorded ``tdoa`` whole on the unchanged base
(SIGNOFF PASS, 28 checks).

.. code-block:: text

   tdoa_eco       setup_slack_ns=0.096561 hold_slack_ns=0.006219 power_mw=76.74 wire_length_um=4.6448e+05
   tdoa_fast_eco  setup_slack_ns=0.006161 hold_slack_ns=0.006219 power_mw=82.008
   frozen         cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 26
   electrical     slew/func/SS worst _079631_/A 0.09151 ns (at most 0.11)
   clocks         clock_skew 21.6 ps, clock_slew 33.4 ps; routing router_violations 0; drc 0; lvs pass

The frozen check counts 26 rerouted nets, the changed nets themselves,
against 121 in 1.4. Trial E, signed off as ``tdoa_eco`` before the review,
had passed every check that it ran as well.

The revision's own checks passed, 12 of 12: ``eco_wires`` and its case,
``eco_wiring_case``, ``eco_touched`` and its case (9 spares connected, 0
base cells changed), ``eco_targets``, ``eco_scan_sim``, ``eco_xprop_sim``,
``eco_equivalence``, ``eco_layers`` with its two cases. ``eco_targets``
first read the flow's own extraction (clock transition 36.3 ps), because
the ECO database had been touched after the sign-off and looked newer than
its extraction; run again on the sign-off's SS extraction it read 50.8 ps
at worst of 20,091 clock pins, as in 1.4. ``make handoff`` then wrote both
revisions' views and ended with MODEL COMPARE PASS on both.

What failed or was not checked
==============================

- The comparison (``make eco_wires``) was seen to fail on the 1.4 ECO
  revision (95 nets outside the change, 13 layers) and fails on the case
  that moves one M3 segment of ``clknet_leaf_75_core_clk`` by a track
  (``make eco_wires_case``).
- The router's check of the final DEF was seen to fail on trials C and D
  (31 and 10 markers), and the routing stage stops on any marker of the
  scratch session.
- Three held nets are open in the scratch session by design (their pin
  moved to a link), which the router reports and leaves alone.
- Antennas are not judged for this kit. The new wires are at most 9 um
  long on M2 to M4.
- The window of a kept wire that has no M2 to M4 segment long enough
  (about 320 nm) cannot be used: such a wire, if it lies on M1 to M4 alone,
  is routed again whole, and otherwise the step stops. Neither case arose.
