======================================
eco-0: ECO stage on a tighter target
======================================

route-5 needs no edit under the ECO limits (eco-sizing), so the stage
leaves every cell and wire of it as it is. To see the edit path work, we ran
the same stage on route-5 into a scratch folder with a target that a few
dozen endpoints and nets miss. This run is a test of the stage, not the ECO
revision.

.. code-block:: text

   make eco ECO=<scratch folder> SIGNOFF_BASE=build/signoff/full2 ECO_HOLD_MARGIN=8 ECO_SLEW_MARGIN=10

A hold margin of 8 ps over the 10 ps uncertainty, and a slew margin of 10%
of the 110 ps limit (99 ps), with the setup margin (10 ps) and the edit cap
(2% of the base's cells) of the real stage. make was given a build folder
of links to route-5's final database, netlist, DEF and SPEF, with ``-o`` on
the database, so that it rebuilt nothing: the flow's own build folder holds
route-6 now, and its stage sums had stopped matching route-5 once the
outline was fixed.

What the stage did
==================

The stage times route-5 on the sign-off's SPEF of each corner, marks the
macros, flops, clock tree and the nets of scan inputs as untouchable,
removes the fill and repairs:

.. code-block:: text

   [INFO RSZ-0034] Found 15 slew violations.
   [WARNING RSZ-9430] The slew limit, less the margin, is still not met at 1 driver(s) or their loads, such as u_ingress.u_packer.bank_write_data\[24\]$_DFFE_PP_/QN.
   [INFO RSZ-0046] Found 40 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
     FF hold endpoints under 8 ps after repair: 3 (in_ready -4.74, g_lane[1].u_lane.u_peak_search.set_length[0][2]$_DFFE_PP_/SI +6.97, g_lane[0].u_lane.u_ifft.stage3_half$_DFF_P_/SI +7.24)
   edits: 46 cells added, 2 resized, 9 swapped in threshold voltage; 57 of 75166 base cells (0.08%), cap 1503
   start cells moved: 0
   nets touched 110, rerouted 106 (0 outside the touched nets), router markers 0

* The slew repair added 6 buffers and resized 10 cells, 9 of them as a swap
  to a faster threshold voltage in place. The net it left drives a scan
  input as well, so it was not touched.
* The hold repair added 40 ``BUFx2`` cells and resized one inverter. Of the
  40 endpoints it left three: two scan inputs, whose nets are frozen, and
  ``in_ready``, which only the place-and-route tool reads short of hold
  (eco-sizing). Padding it would cost ``in_last`` its setup margin, so the
  repair refused it.
* Legalization ran with every unchanged cell locked. The stage compares the
  place and orientation of all 80,914 base instances without fill before and
  after, and none moved. A comparison of the two DEF files agrees: 46 cells
  added, none removed, 11 with a new master, none moved.
* The wires of the 110 nets of new, resized and swapped cells were removed,
  then routed again by an incremental global route and the detailed router,
  with no marker left. 106 nets have different wires, 46 of them new, and
  all are among the 110. A comparison of the routing in the two DEF files
  finds the same 106.
* The GDS was streamed from the new DEF (263 cells, as for the base).

The stage took 21 s at eight threads, and the GDS 10 s more.

Results
=======

Sign-off figures are from ``--only slack,electrical,frozen,routing`` with the
ECO revision's configuration, on the eco-0 layout. The class counts are from
the sizing sessions run on that sign-off's reports and SPEF.

=============================================  ==========  ==========
Figure                                         route-5     eco-0
=============================================  ==========  ==========
Setup slack, SS (ps)                           +40.63      +40.64
Hold slack, FF, 10 ps uncertainty (ps)         +4.87       +6.55
Hold slack, SS, 10 ps uncertainty (ps)         +23.80      +23.80
Worst data slew, SS (ps)                       105.7       102.9
Macro-input hold endpoints within 10 ps, FF    63          26
Scan hold endpoints within 10 ps, FF           28          28
Data nets over 100 ps, SS                      14          1
Cells (no taps or fill)                        75,166      75,212
Router markers                                 0           0
=============================================  ==========  ==========

The sign-off's ``frozen`` check, with ports, pins, pin order, outline, clock
tree, logic and placement kept, passed and counted 46 cells added, 11
resized, none removed or moved, and 106 nets rerouted. ``slack``,
``electrical`` and ``routing`` passed. Setup did not move, because every hold
buffer went on a short path. The worst hold at FF is now a scan input fed
from ``scan_in[11]`` on the west edge, +6.55 ps at sign-off, which the
place-and-route tool reads at +9.39 ps, above the test's margin (eco-sizing
gives how the two read port paths).

The stage's own figures after the ECO, with the untouched nets on the
sign-off's SPEF and the touched nets extracted again, were +40.42 ps of
setup at the registers and +6.97 ps of hold at FF, within 0.5 ps of the
sign-off.

The stage also stops as it should. With no SPEF in the sign-off folder, with
a SPEF older than the base database, with the SPEF of route-5's sign-off
against route-6's database (77,092 drivers with parasitics on part of their
net), and with the edit cap set to 0.05% (37 cells) for this target, it
ended with an error and wrote no database.

Not run on eco-0: the equivalence proof, DRC and LVS of its GDS, power and
drop.
