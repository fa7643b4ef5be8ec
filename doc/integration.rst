=================
Integration notes
=================

``tdoa`` is a flat hard block for the DU baseband. The SoC places four
copies, one per 100 MHz carrier, each between the channel-estimation
cluster (south) and the L2 cluster (north). These notes give what chip
integration needs beyond *Balclutha-TDOA interface*.

Revisions
=========

The block comes in two revisions of one design, with the same RTL, ports,
outline, pins, macros, clock tree and scan chains, and each revision in two
speed grades on one GDS. These notes describe release 1.8. What changed
from releases 1.7, 1.6, 1.5, 1.4, 1.3, 1.2, 1.1 and 1.0 is listed at the end.

.. list-table::
   :header-rows: 1

   * - Revision
     - Layout
     - Limits
   * - ``tdoa`` (base)
     - the 1.8 base layout, built from the 1.8 RTL with its spare cells and
       signed off as ``tdoa`` (1,105.92 MHz) and ``tdoa_fast`` (1,228.8 MHz)
       in signoff-11
     - hold uncertainty 5 ps, data transition 150 ps
   * - ``tdoa_eco`` (ECO)
     - the 1.8 base after the hold and transition ECO, made in metal and
       via layers only and signed off as ``tdoa_eco`` and ``tdoa_fast_eco``
       in signoff-11
     - hold uncertainty 10 ps, data transition 110 ps

Take ``tdoa_eco``. It is the default revision, because it meets the
tighter hold and transition limits with every other figure unchanged. The
base stays as the frozen start of the ECO and as a fallback with the same
footprint.

.. list-table:: What the ECO changes
   :header-rows: 1

   * - Item
     - ``tdoa``
     - ``tdoa_eco``
   * - cells touched
     - none, the frozen start
     - 4 spare cells connected (4 ``BUFx4f``), no cell added, removed, moved or resized
   * - masks
     - all
     - M2 to M4 and V1 to V3 differ from the base (6 masks),
       and every other layer, base layers and M1 included, is the same
   * - hold at FF, worst
     - +10.9 ps with 5 ps uncertainty
     - +5.9 ps with 10 ps uncertainty
   * - data transition at SS, worst
     - 95.9 ps
     - 95.9 ps
   * - setup at SS, worst
     - +96.1 ps at 1,105.92 MHz, +5.7 ps at 1,228.8 MHz
     - +96.1 ps at 1,105.92 MHz, +5.7 ps at 1,228.8 MHz
   * - ports, pins, outline, clock tree, scan chains, power grid
     - as built
     - unchanged

The hold and transition figures of the two revisions are judged against
their own limits, so an SoC that times the base with 10 ps of hold
uncertainty must take the ECO revision.

Views
=====

``make handoff`` writes each revision's views into its own folder,
``build/handoff/tdoa`` and ``build/handoff/tdoa_eco``, from that
revision's final database and GDS. A README in each folder, written by the
same rule, names the database, the commit and the constraint files.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - layout
     - ``REV.gds``
     - the SRAM macros are empty cells, merged at the SoC
   * - abstract
     - ``REV.lef``
     - pins on the edges (M5, M6, M7), supply pins on M8, M1 to M8 obstructed
   * - timing models
     - ``REV_ss.lib``, ``REV_tt.lib``, ``REV_ff.lib``
     - functional mode
   * - netlist
     - ``REV.v``, ``REV_pg.v`` (with supply pins)
     - with scan chains, fillers left out
   * - parasitics
     - ``REV_ss.spef``, ``REV_tt.spef``, ``REV_ff.spef``
     - the sign-off's own extraction of each corner
   * - constraints
     - ``REV_func.sdc``, ``REV_shift.sdc``
     - port reference pins resolved; the ECO's end with its own hold
       uncertainty and transition limit

``REV`` is the revision's name. We write each timing model in a session
with one corner loaded, from the functional SDC without
``set_driving_cell``, on the sign-off's extraction of that corner, because
with several corners loaded the fast model takes the slow clock-to-output.
The setup and hold arcs carry the block's 5% derate, and the delay arcs
(clock to output, ``in_cfg`` to ``in_ready``) carry none,
so the top must derate cell delays by 5% early and late and must not
derate the model's checks. Timed so, every model is within 2 ps or 1% of
the block's flat timing, whichever is larger, on these arcs: setup and
hold of the ``in_*`` inputs and of ``res_ready``, ``core_clk`` to
``in_ready``, ``in_cfg`` to ``in_ready``, and ``l2_clk``
to ``res_*``, each max and min. This was checked at a 20 ps input
transition and a 4 fF load, at SS, TT and FF, for both revisions and both
grades (model-vs-flat-1.2), where the largest difference was 0.3 ps, and
``make handoff`` repeats the comparison on every release
(``model_compare.rpt`` in each hand-off folder). The models of release 1.2
were written on the router's own extraction, and read input hold up to
7.6 ps optimistic and input setup up to 8.8 ps pessimistic at SS. The
macros have a typical view only, derated by 10%, so macro timing in the
slow and fast models, power and drop are estimates.

The port budgets count from the clock's mean arrival at the block's
registers. In the SDCs of the hand-off folders that arrival is given as
the register nearest to it on the layout (``-reference_pin``), with
propagated clocks, so they read without the sign-off helper.

.. list-table:: Clock arrival that the views assume (mean at the registers)
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``core_clk``
     - 284.5 ps
     - 222.5 ps
     - 189.9 ps
   * - ``l2_clk``
     - 157.8 ps
     - 124.2 ps
     - 107.0 ps

The ECO adds no clock cells, so both revisions have these arrivals, and
both grades share them, because they are one layout (signoff-11). Each
hand-off folder has the functional SDC of each grade: ``REV_func.sdc`` at
1,105.92 MHz and ``REV_func_fast.sdc`` at 1,228.8 MHz. The netlist and the
SPEF use the same net names.
The SPEF files are copies of the sign-off's extraction, so ``make handoff``
stops when the sign-off of the revision has not run on this layout.

Clocks and resets
=================

* ``core_clk`` (1,105.92 MHz, or 1,228.8 MHz in the faster grade) and
  ``l2_clk`` (600 MHz) are asynchronous. Both grades are signed off on the
  same GDS of each revision, so a part may be binned at either.
  Both enter on the west edge on M6.
* Both reset pins are asynchronous, active low, and are released inside
  the block through synchronizers. Hold each low for at least 32
  ``core_clk`` and 16 ``l2_clk`` cycles with both clocks running.
* The reset pins are bounded at one period of their own clock from the pin
  to the synchronizer and the port gates.

Port timing
===========

``in_*`` ports have 360 ps of input and output delay on ``core_clk`` and
``res_*`` ports 830 ps on ``l2_clk``, counted from the mean clock arrival
at the block's registers. The ``in_cfg`` to ``in_ready`` path is
combinational inside the block and uses the rest of the ``core_clk``
period, 159 ps at 1,105.92 MHz and 69 ps at 1,228.8 MHz after the 25 ps
uncertainty, so the driving register and the receiving register must meet
those budgets exactly. Inside the block it passes one cell between the
port buffers. ``in_last`` and ``in_occ`` do not reach ``in_ready``,
because without a close token a data beat is examined in the first cycle
it is offered and taken in the next. This relies on the source holding the
beat until it is taken and not waiting for ``in_ready`` before it raises
``in_valid``. While a close would wait, the input takes one beat every two
cycles. Every port expects a ``BUFx4_ASAP7_75t_R`` driver and a 4 fF load.
The scan ports have a fifth of the 10 ns shift period on each side.

.. list-table:: Worst port-budget slack (setup at SS, hold at FF)
   :header-rows: 1

   * - Ports
     - ``tdoa``
     - ``tdoa_fast``
     - ``tdoa_eco``
     - ``tdoa_fast_eco``
   * - ``in_*``
     - +96.1 ps / +20.6 ps
     - +5.7 ps / +20.6 ps
     - +96.1 ps / +15.6 ps
     - +5.7 ps / +15.6 ps
   * - ``res_*``
     - +400.9 ps / +34.6 ps
     - +400.9 ps / +34.6 ps
     - +400.9 ps / +29.6 ps
     - +400.9 ps / +29.6 ps

The tightest ``in_*`` setup is ``in_cfg`` to ``in_ready``, through the
block. Hold of the ECO revision is with its 10 ps of uncertainty.

Hold inside the block was timed with the SDC's driving cell on the clock
ports. A top that drives ``core_clk`` or ``l2_clk`` with another slew
changes the delays of the block's tree. The ECO revision keeps
+5.9 ps of hold at FF beyond its 10 ps of uncertainty, and the base
+10.9 ps beyond its 5 ps. Hold inside a block has read 4 to 6 ps
worse in flat timing at a top than in the block alone, so a margin under
6 ps may not survive at the top. The top can then have hold to repair at
the block's inputs and outputs, or on paths near them. We have not timed
the block inside a top.

* Time the block flat at the top at FF (``REV.v`` with ``REV_ff.spef``)
  rather than by its timing model alone, and with the top's own clock
  drivers.
* Repair a hold failure on a path through the block's pins on the top's
  side, with delay before the input pin or after the output pin.
* A failure between the block's own registers cannot be repaired at the
  top. It needs a change of the block in metal, made on its spares (*Spare
  cells*).

Scan
====

Sixteen chains, ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 14 are
clocked by ``core_clk`` and chain 15 by ``l2_clk``. The chains invert,
because the scan flop has only an inverted output. Shift at 100 MHz with
``scan_en`` high, which also opens every clock gate, the 24 macro gates
and the 24 gates of the FFT delay ways included, so every macro and every
flop is clocked in every shift cycle. Synchronizer and
reset-synchronizer flops are not on a chain.

Spare cells
===========

The base holds 123 clusters of spare cells for changes after its
masks are made. Each cluster has a ``BUFx2``, two ``BUFx4f``, an
``INVx2``, an ``INVx4``, a ``NAND2x1``, a ``NOR2x1``, an ``AO22x1``, an
``OA22x2``, an ``XOR2x1`` and an ``SDFHx1``, all RVT, with every input on
the cluster's ``TIELOx1`` and every output open. The spare flop is clocked
from the clock root (``core_clk``, or ``l2_clk`` near the result FIFO) and
balanced by the tree, and it is on no scan chain.

.. figure:: images/tdoa_spares.png

   Spare clusters (red) on the routed base of release 1.8, over the
   standard cells (grey) and the macros (dark). Made by ``make
   spare_picture``.

Every standard cell lies within 19.7 um (Manhattan) of a complete
cluster's place, against a goal of 20 um. The clusters in the pin channels
between the banks are spread along the channel. A change in metal finds
the spares by name, ``spare_<cluster>_<type>_<k>``, and a free spare by
its inputs on the net ``spare_<cluster>_low``. After the 1.8 ECO,
1,349 spares are free. A spare flop that a change uses is not
scanned until the change also stitches it into a chain.

A later change in metal, a logic fix on the spares included, is made in
the project's three ECO stages. An edit script connects the spares in the
routed database (taking their inputs off the tie net) and lists the nets
whose pins changed, without moving any wire. The held-wire routing step
then keeps every other net's wires exactly, keeps each changed net's old
wire wherever it still serves, cuts it at the pins that leave it, and
routes only the new connections, on M2 to M4 and with the clock rule's
spacing. A comparison with the base, net by net, fails on any other wire
that moved. Such a change costs the masks of M2 to M4 and V1 to V3 (6
masks) as long as every new connection reaches a kept wire or its pins
within M2 to M4, which held for the 4 spares connected in 1.8 (at
most 6.3 um of new wire a route). M1 stays as it is while each new
or removed ``VIA12`` pad lies inside its cell's pin, as all of them do
here. A connection that can only be made higher, such as one across the
die, adds the masks of its layers and the vias below them.

Power
=====

One supply pair, VDD and VSS, on M8 straps over the core, eight pin shapes
each. Static IR drop inside the block is held to 2% per rail, with the
macros counted at 1.2 mW per bank, 1.6 mW per FFT delay-line macro and
0.3 mW per solver store on top of their Liberty power. With the supplies
taken as ideal at the M8 pins, both revisions give:

.. list-table::
   :header-rows: 1

   * - Release, ``core_clk``
     - Power, ``workload`` run
     - Power, idle after reset
     - Static drop, workload, worst rail
   * - 1.8, 1,105.92 MHz
     - 77.8 mW
     - 34.3 mW
     - 1.01%
   * - 1.8, 1,228.8 MHz
     - 83.1 mW
     - 34.8 mW
     - 1.08%
   * - 1.7, 1,105.92 MHz
     - 77.4 mW
     - 34.3 mW
     - 1.01%
   * - 1.7, 1,228.8 MHz
     - 82.7 mW
     - 34.9 mW
     - 1.08%
   * - 1.6, 1,105.92 MHz
     - 77.2 mW
     - 34.2 mW
     - 1.01%
   * - 1.6, 1,228.8 MHz
     - 82.5 mW
     - 34.8 mW
     - 1.08%
   * - 1.5 and 1.4, 1,105.92 MHz
     - 76.7 mW
     - 34.3 mW
     - 1.01%
   * - 1.5 and 1.4, 1,228.8 MHz
     - 82.0 mW
     - 34.9 mW
     - 1.08%
   * - 1.3, 1,105.92 MHz
     - 76.6 mW
     - 34.0 mW
     - 1.01%
   * - 1.3, 1,228.8 MHz
     - 81.8 mW
     - 34.5 mW
     - 1.08%
   * - 1.2, 1,105.92 MHz
     - 85.3 mW
     - 34.0 mW
     - 0.98% / 1.01%
   * - 1.2, 1,228.8 MHz
     - 91.5 mW
     - 34.6 mW
     - 1.05% / 1.08%
   * - 1.1, 1,105.92 MHz
     - 83.5 mW
     - 34.0 mW
     - 0.98% / 1.01%
   * - 1.0, 1,105.92 MHz
     - 139.0 mW
     - 81.6 mW
     - 1.58% / 1.63%

The workload figures are the sign-off's (signoff-11 for 1.8, signoff-10 for 1.7, signoff-9 for
1.6, signoff-8 for 1.5, whose base is that of 1.4 and whose ECO revision
gives the same figures, signoff-7 for 1.4, signoff-6 for 1.3, signoff-5
for 1.2, signoff-4, signoff-eco-2 and signoff-3 before). Both revisions of
a release give the same figures to 0.02 mW. The goal of 90 mW applies to
both grades, since the binned part has one power envelope. The idle figure
comes from ``make idle_power``: the final netlist runs 2,000 ``core_clk``
cycles after a 32-cycle reset with both clocks at their functional
frequencies, no traffic, ``res_ready`` high and ``scan_en`` low, and the
activity is priced with the same Liberty views, macro figures and TT
parasitics as the sign-off's power check (sign-off run ``tdoa`` of
signoff-11 for 1.8, of signoff-10 for 1.7, of signoff-9 for 1.6, of signoff-7 for 1.5 and 1.4, of
signoff-6 for 1.3 and of signoff-5 for 1.2, at both periods, ``base11c``
for 1.1 and ``base3`` for 1.0). The spare cells take 0.15 mW of the
1.8 figures at SS, their flops' clock pins. 26.2 mW of each figure are the
specification's fixed per-macro figures, which the macros' views do not
scale with activity. All are estimates, because the macros' power comes
from their typical views. The SoC grid adds its own drop on top, so its
budget must leave room for the block's.

Changes from release 1.7
========================

* The solver's arithmetic is wider again. The matrix is scaled by
  1,048,576 per unit weight (1.7: 65,536), and pivots of 131,072 and more
  are accepted, one eighth of a unit weight as before. The elimination
  factors carry 26 fractional bits (1.7: 20), and each reciprocal is
  ``floor(2^50 / P)``, still within 34 bits (1.7: ``2^42``, 30 bits). The
  right-hand side keeps 4 fractional bits.
* The solver is held to 4/64 of a sample of a floating-point
  least-squares fit for every input whose fit does not saturate (1.7: 4/64
  where the pairs can all be met and 24/64 otherwise). Our searches found
  3/64 where the fit meets every pair and 2.84/64 elsewhere
  (specification, *Solve*). Release 1.7 was up to 19/64 from the fit of
  pairs that can all be met when heavy pairs lie ahead of a weakly tied
  TRP at delays of hundreds of samples, and 24.44/64 on another input.
* The delays of such occasions differ from 1.7's, and the closure
  residuals follow them, so a pair near ``OUTLIER_THRESHOLD`` can be
  dropped where 1.7 kept it, or kept where 1.7 dropped it. The packets of
  the project's locked cases are those of 1.7.
* The ports and the packet format are those of 1.7. A division takes 34
  cycles (1.7: 30), the longest solve 895 cycles (1.7: 855), and the
  largest latency over all the project's runs is 8,704 cycles (1.7: 8,664),
  against 9,000. With one lane it is 15,427 (1.7: 15,408), against 17,000.
* The fill of the outline after the scan swap is 52.6% (1.7: 51.6%), over
  the target of 50% by more than its 2 points, and 56.4% in the final
  layout without the spare cells. The outline, pins and macro places are
  those of 1.7.
* The layout is new from synthesis to GDS. Hold is repaired at global
  route with 24 ps over the constraints (1.7: 12 ps), which takes the hold
  buffers from 1.45% to 2.65% of the cell area. The ECO revision connects
  4 spares on it. Setup at SS is +96.1 ps at 1,105.92 MHz and +5.7 ps at
  1,228.8 MHz (1.7: +95.9 and +5.5 ps). Hold at FF is +10.9 ps on the base
  and +5.9 ps with 10 ps on the ECO revision (1.7: +9.2 and +4.3 ps).
  Workload power at TT is 77.8 mW and 83.1 mW (1.7: 77.4 and 82.7 mW).

Changes from release 1.6
========================

* The solver's arithmetic is wider and rounds. The matrix is scaled by
  65,536 per unit weight (1.6: 4,096), and pivots of 8,192 and more are
  accepted, one eighth of a unit weight as before. The right-hand side
  carries 4 fractional bits (1.6: none), the elimination factors 20
  fractional bits (1.6: 16), and each reciprocal is ``floor(2^42 / P)``
  within 30 bits (1.6: ``2^36``, 28 bits). Every shifted product is
  rounded to the nearest step (half a step up) instead of truncated.
* Where the pair delays are consistent, so that the fit can meet every pair
  exactly, the solved delays lie within 3/64 of a sample of the exact
  solution in our measurements. The bounds that the solver is held to are
  given in the specification's *Solve*.
* The delays of many occasions differ from 1.6's by a few 1/64 of a
  sample. The closure residuals follow the delays, so a pair whose residual
  lies that close to ``OUTLIER_THRESHOLD`` can be dropped where 1.6 kept it,
  or kept where 1.6 dropped it.
* The ports and the packet format are those of 1.6. A division takes 30
  cycles (1.6: 28), the longest solve 855 cycles (1.6: 835), and the
  largest latency over all the project's runs is 8,664 cycles (1.6: 8,644),
  against 9,000.
* The interface now states that ``in_ready`` can stay low until a beat is
  offered (*Input stream*). While a close is allowed and the skid buffer
  has room, it is high before any beat is offered. Its behaviour is that
  of 1.6.
* The layout is new from synthesis to GDS, and the ECO revision connects
  6 spares on it. Pins, outline, macro places and the power grid come
  from the scripts of 1.6. Setup at SS is +95.9 ps at 1,105.92 MHz and
  +5.5 ps at 1,228.8 MHz (1.6: +96.0 and +5.6 ps). Hold at FF is +9.2 ps
  on the base and +4.3 ps with 10 ps on the ECO revision (1.6: +10.4 and
  +1.9 ps). Workload power at TT is 77.4 mW and 82.7 mW (1.6: 77.2 and
  82.5 mW).

Changes from release 1.5
========================

* Without the close token, the ingress examines every data beat in the
  first cycle it is offered and takes it in the next if it closes nothing,
  so the input takes one beat every two cycles while a close would wait
  (2,048 beats in 4,096 of the 7,168 cycles of an occasion). A beat with a
  new tag now waits at the port like an ``in_last`` beat, which keeps an
  occasion closed by a new tag within the latency bound. The source must
  hold each beat until taken, as before, and must not wait for
  ``in_ready`` before it raises ``in_valid``.
* ``in_ready`` depends on ``in_cfg`` alone through one cell (``in_last``
  left the port-to-port path).
* The solver accepts pivots of 512 and more, so every TRP tied to the
  reference is solved. Its outputs can differ from 1.5's only for inputs
  where 1.5 failed a pivot.
* The largest latency over all the project's runs is 8,644 cycles, from
  the double close whose first occasion re-solves at 1,228.8 MHz
  (``make latency_runs``), 8,640 at 1,105.92 MHz. With one lane the largest
  is 15,398 cycles (``make tag_close_runs``).
* The layout is new: RTL, netlist, placement, clock tree and routing. Pins,
  outline, macro places and the power grid come from the scripts of 1.5.

Changes from release 1.4
========================

* The RTL is that of 1.3 and the base is that of 1.4, routed DEF and GDS
  included.
* The ECO revision connects the same nine spares, but changes only M2 to
  M4 and V1 to V3, 6 masks (1.4: M2 to M7 and V1 to V6, 12 masks on the
  merged layers), because every wire that the change does not need is
  held. No net outside the nine connections, their drivers' nets and the
  tie nets has a different wire (1.4: 95 nets).
* Its timing, transition, clock and power figures are those of 1.4
  (signoff-8): setup +96.6 and +6.2 ps, hold +6.2 ps with 10 ps, data
  transition 91.5 ps, 76.7 and 82.0 mW.

Changes from release 1.3
========================

* The RTL, ports, pin places, outline, macro places, power grid and scan
  chains are those of 1.3.
* The base holds 126 spare clusters (1,512 cells with their ties, 1.47% of
  the cell area), and the ECO revision differs from the base in metal and
  via layers only.
* The macro clock taps drive their own wire: the clock skew is 21.6 ps
  (1.3: 49.6 ps), the ``core_clk`` arrival 288.4 ps at SS (1.3: 285.9 ps),
  and the macro pins lie -7.8 to +11.9 ps from the register mean (1.3:
  -28.0 to +49.5 ps).
* Setup at SS is +96.6 ps at 1,105.92 MHz and +6.2 ps at 1,228.8 MHz (1.3:
  +95.8 and +5.4 ps), with +22.3 ps between registers at 1,228.8 MHz (1.3:
  +56.3 ps). Hold at FF is +10.6 ps on the base and +6.2 ps with 10 ps on
  the ECO revision (1.3: +12.4 and +6.3 ps). Data transition is 97.2 ps on
  the base and 91.5 ps on the ECO revision (1.3: 107.5 and 98.9 ps).
* Workload power at TT is 76.7 and 82.0 mW (1.3: 76.6 and 81.8 mW).

Changes from release 1.2
========================

* The flip-flop delay lines of FFT stages 3 to 5 are split into four ways
  on clock gates of their own, each written once in four cycles. The
  function at the ports and every cycle count are unchanged, and the
  locked testbench passes unchanged. The ports, pin places, outline, macro
  places and power grid are those of 1.2.
* Workload power at TT is 76.6 mW at 1,105.92 MHz and 81.8 mW at
  1,228.8 MHz (1.2: 85.3 and 91.5 mW). Idle power and the static drop are
  as in 1.2.
* The clock tree is rebuilt with 24 more gates. The unit gates are now
  SLVT ``ICGx2``, the ``core_clk`` arrival is 285.9 ps at SS (1.2:
  280.3 ps), the clock skew 49.6 ps (1.2: 25.7 ps) and the macro pins lie
  -28.0 to +49.5 ps from the register mean (1.2: -2.1 to +39.0 ps).
* The scan chains are stitched again, with the flops of each way gate in
  one stretch. The chains, ports and shift mode are as before.
* Setup at SS is +95.8 ps at 1,105.92 MHz and +5.4 ps at 1,228.8 MHz (1.2:
  +96.3 and +5.9 ps). Hold at FF is +12.4 ps on the base and +6.3 ps with
  10 ps on the ECO revision (1.2: +9.1 and +4.1 ps). The base's data
  transition is 107.5 ps (1.2: 146.5 ps).
* The ECO revision adds 201 buffers (1.2: 18 cells touched).
* The timing models and SPEF files are written on the sign-off's own
  extraction and checked against flat timing by ``make handoff``.

Changes from release 1.1
========================

* A second grade, ``core_clk`` at 1,228.8 MHz, signed off on the same GDS
  of each revision. The ports, pin places, outline, macro places, scan
  chains and power grid are those of 1.1.
* The flow control at the ports is unchanged. ``in_ready`` is now built
  from a two-cell port gate, and the locked testbench passes unchanged.
* The lanes' results come one cycle later, and a full solve takes longer
  (1.1: 8,537 cycles of latency at most).
* The clock tree is rebuilt. The gated macros are tapped where their clock
  comes nearest the registers (-2.1 to +39.0 ps at SS, against about
  +30 ps in 1.1), and the ``core_clk`` arrival is 280.3 ps at SS.
* Setup at SS is +96.3 ps at 1,105.92 MHz and +5.9 ps at 1,228.8 MHz. Hold
  at FF is +9.1 ps on the base and +4.1 ps with 10 ps on the ECO revision
  (1.1: +11.0 and +6.0 ps).
* Workload power at 1,105.92 MHz is 85.3 mW (1.1: 83.5 mW).
* The ECO revision touches 18 cells (1.1: one).

Changes from release 1.0
========================

* Each bank macro clock and each FFT macro read and write clock has its own
  clock gate, enabled by the register that drives the macro's enable pin.
  The function at the ports is unchanged, and the locked testbench passes
  unchanged.
* Ports, pin places, outline, macro places, scan chains and the power grid
  are as in 1.0. The pin shapes of 100 pins on M6 and M7 are 1 nm longer
  (70 against 69 nm), because the pins are now placed one by one at their
  1.0 places. The clock tree is rebuilt, and the ``core_clk`` arrival is
  278.6 ps at SS (1.0: 275.2 ps).
* Setup at SS is +33.4 ps (1.0: +32.4 ps). Hold at FF is +11.0 ps on the
  base and +6.0 ps with 10 ps on the ECO revision (1.0: +2.5 and +4.9 ps).
* Workload power falls from 139.0 to 83.5 mW and idle power from 81.6 to
  34.0 mW, and the static drop from 1.63% to 1.01%.
* The ECO revision touches one cell (1.0: three).
