=====================================================================
spares-1: spare cells, the ECO in metal, the clock tree and the ports
=====================================================================

Release 1.4 keeps the RTL of 1.3 (``4db6646``) and changes the layout in
four ways: spare cell clusters in the base (*Balclutha-TDOA block
specification*, *Spare cells*), an ECO revision made by connecting those
spares, a clock-tree step that no longer loads the tree with the macro
taps, and a layout timer that reads the ``in_cfg`` and ``in_last`` to
``in_ready`` paths as the sign-off does. This record gives the trials in
the order they ran. Every trial reached GDS with the project's flow at its
fixed thread counts (``NUM_CORES`` 4, ``ROUTE_CORES`` 8) in a build folder
of its own. Cells, SLVT and hold buffers are the flow's count at final,
and the reach is ``scripts/spare_report.py`` on the trial's routed DEF.

Port path
=========

The flow read ``in_cfg`` and ``in_last`` to ``in_ready`` 42.8 ps worse in
setup at SS and 26.6 ps worse in hold at FF than the sign-off. Both ends of
these paths count from the same reference register (``at_mean_arrival``),
so its clock arrival drops out in the sign-off. The layout timer takes that
register's late arrival at launch and its early arrival at capture (and
the reverse for hold) and gives no common-path credit between two ports,
so the whole early-late spread of the reference pin's clock path stood
against the path: 28.4 ps of it from the 5% derates at SS, the rest from
the early and late pin loads. Input transition, driving cell, output load,
data path, extraction and uncertainty agreed within 0.2 ps. Constraints
read only by the flow (``constraints/flow_ports.sdc``) now time these two
paths against the ideal edges of a virtual clock with the same budgets and
uncertainties, and cut the ``core_clk`` versions.

.. list-table:: Slack on the 1.3 base with the sign-off's extraction (ps)
   :header-rows: 1

   * - Path and check
     - Flow before
     - Sign-off
     - Flow after
   * - ``in_cfg``, setup SS, 0.8138 ns
     - -37.43
     - +5.38
     - +5.37
   * - ``in_cfg``, setup SS, 0.9042 ns
     - +52.97
     - +95.78
     - +95.77
   * - ``in_cfg``, hold FF
     - -1.92
     - +24.70
     - +24.70
   * - ``in_last``, setup SS, 0.8138 ns
     - -29.41
     - +13.39
     - +13.39
   * - ``in_last``, hold FF, 10 ps uncertainty
     - -10.56
     - +16.06
     - +16.06

With the false miss gone, the setup repair at global route no longer works
on the whole design: on the release base it resized 7 cells (3 up, 1 down,
3 threshold swaps), against 7,672 cells (1,940 up, 534 down, 5,198
threshold swaps) in 1.3. The repair after the tree still resizes about
20,000 cells, because it closes real paths (the crossbar operand reads
start at -192 ps after the tree on the placement estimate). The release
base ends with 9.1% SLVT cells against 12.4% in 1.3, and 12,709 um2 of cells
without spares against 12,657 um2. Its workload power at TT and 1,105.92
MHz is 76.74 mW against 76.55 mW, of which 0.17 mW are the spares' (their
clock pins), so the design's own cells draw 0.02 mW more. Standard-cell
leakage at TT is 0.12 mW.

Clock tree
==========

The register spread of ``core_clk`` went from 25.7 ps in 1.2 to 49.6 ps at
SS in 1.3. Right after the tree builder, the 1.3 tree had a spread of
16.8 ps on the tree step's estimate, as tight as 1.2's. The macro taps
took it to 44.1 ps. To match the branches behind the two way gates in
series, the builder had padded the ungated branches with chains of
``BUFx4`` (23 in the tree, 17 with a single load, against 13 and 8 in 1.2),
and the gated bank and lane taps land one or two levels up, on exactly
those nets. Each tap buffer stood at its macro, 53 to 66 um away, so the
padding buffers drove 8 to 10 fF of wire, and 160 bank registers moved
30.5 ps late and 1,116 lane-0 registers 16.9 ps. The way gates themselves
(16 to 20 ps at SS) and the SLVT swap were not the cause.

Each tap buffer now stands on the tapped net at the pin nearest its macro
and drives the long wire itself, and a gated pin takes the smallest of
``BUFx4``, ``BUFx8`` and ``BUFx12`` that keeps both its edges under 55 ps on
the step's estimate. Trials of the tree step alone on the 1.3 placement:

.. list-table:: Tree step on the 1.3 placement (stage estimate, ps)
   :header-rows: 1

   * - Trial
     - Change
     - Spread SS / FF
     - Mean SS
     - Worst clock edge
     - Macro offsets
   * - 1.3
     - none
     - 44.9 / 38.0
     - 327.3
     - 66.0
     - -28.0 to +49.5
   * - t1
     - ``BUFx12`` tap at the tapped net's driver
     - 21.0 / 27.1
     - 326.0
     - 105.3
     - -0.9 to +33.3
   * - t2
     - gated taps at the tapped net's pin nearest the macro
     - 24.7 / 27.8
     - 325.9
     - 66.0
     - -5.3 to +12.4
   * - t4
     - t2 with the smallest buffer within the edge limit
     - 21.2 / 27.1
     - 325.6
     - 66.0
     - -1.0 to +15.3
   * - t5, t6
     - t4 with ``-max_skew`` 12 or 40 ps
     - 14.1 to 16.9 / 14.6 to 26.1
     - 334 to 340
     - 55 to 57
     - up to -33.7
   * - t8
     - t4 with the solver-store taps placed alike (taken)
     - 21.8 / 27.0
     - 325.4
     - 55.2
     - -1.0 to +17.9

``-max_skew`` was not taken, because the builder then delays the whole
tree by 9 to 15 ps and adds up to 143 buffers. On the release base the
sign-off's extraction gives a spread of 23.3 ps at SS (277.0 to 300.3 ps
over 18,415 registers, ``make check_targets``), against 49.6 ps in 1.3.

Macro clock pins
----------------

The tap of each macro pin is chosen by the tree step as before: among the
nets of its nearest register leaf and one or two levels up, the one that
clocks it nearest the register mean at SS with its edges under 55 ps.
``make macro_clock_report`` gives each pin's arrival on the release base
with the slack that the macro's paths keep at 1,228.8 MHz (setup at SS,
hold at FF with the base's 5 ps of uncertainty):

.. list-table:: Macro clock pins on the release base (ps)
   :header-rows: 1

   * - Pins
     - Offset SS
     - Offset FF
     - Write setup / hold
     - Read setup / hold
   * - FFT macros, 8 pins
     - -7.8 to +5.9
     - -6.9 to +2.5
     - 461 to 484 / 16.5 to 17.4
     - 46.5 to 60.6 / 186 to 210
   * - banks, 16 pins
     - -3.2 to +10.1
     - -7.9 to +3.7
     - 405 to 509 / 11.2 to 18.0
     - 133 to 254 / 211 to 274
   * - solver stores, 2 pins
     - +7.4, +11.9
     - +3.9, +8.6
     - 203, 245 / 21.1, 23.1
     - 98, 105 / 204, 208

Every pin reaches its arrival within 12 ps of the register mean, and
every macro path keeps positive slack at both grades. The FFT macros' read
setup (46.5 ps at least) is what holds them at or before the mean, and the
banks' write hold (11.2 ps at least) is what a later bank tap would buy.
The banks could take about 10 ps later without touching their read setup.
That was not tried, because the ECO revision meets its hold margin at the
bank pins without it.

Spare cells
===========

.. list-table:: Placement trials
   :header-rows: 1

   * - Trial
     - Change
     - Clusters
     - Largest distance (cells beyond 20 um)
     - SLVT
     - Hold buffers
   * - t14a
     - clusters after the scan stitch, cover at 16 um
     - 120
     - 48.1 um (50: port buffers, clock roots)
     - 8.8%
     - 1,978
   * - t14c
     - clusters after the port and repair buffers, new tree step, flow's
       port constraints
     - 120
     - 25.1 um (40, farthest spare of a cluster)
     - 9.4%
     - 2,444
   * - t14d
     - five extra clusters near the cover's edge
     - 125
     - 24.5 um (2, to the cluster's place)
     - 11.5%
     - 2,333
   * - t14e
     - cover of the cells at 17 um and of the rows at 18 um
     - 126
     - 19.4 um (0)
     - 16.9%
     - 2,834
   * - t14f
     - last repair at global route at a 40% slew margin
     - 126
     - 19.4 um (0)
     - 17.0%
     - 2,834
   * - t14g
     - setup repair after the tree at the constraints' own margin (release
       base)
     - 126
     - 19.3 um (0)
     - 9.0%
     - 2,855

The first trial placed the clusters before the port buffers, which then
stood on the west edge out of reach. It also named each tie net after its
tie cell, which the sign-off's netlist reader refused. Repair buffers that
the later steps put beside the tall FFT macros were out of reach of a
cover of the placed cells alone, so the last pass covers every point of
the rows. Between t14d and t14e, which differ only in the spare places,
the repair after the tree resized 12,174 and 23,154 cells and the hold
buffers went from 2,333 to 2,834: small changes of the placement move these
figures by that much. t14g repairs setup after the tree to the
constraints' own margin in place of 10 ps more, which the global-route
repair covers, and took the SLVT share from 17.0% back to 9.0%.

On the release base (``make spare_report``, ``make check_targets``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release base
   * - clusters, spare cells, tie cells
     - 126, 1,386, 126
   * - area
     - 187.4 um2, 1.47% of 12,709 um2 of the other cells (limit 1.5%)
   * - distance to a full cluster, median / 99% / largest
     - 8.8 / 17.0 / 19.3 um (goal 20 um)
   * - distance to the farthest spare of that cluster, largest
     - 22.3 um (15 cells over 20 um), clusters spread up to 12.6 um in the
       pin channels between banks
   * - clusters by unit
     - FFT 17 and 21, peak 3 and 6, solver 18, ingress 15, crossbar read 3,
       result FIFO 5, banks 23, other lane logic 9, other 6
   * - fill with and without spares
     - 54.6% and 54.1%; 50.8% after the scan swap, before the spares
   * - power at TT, 1,105.92 MHz
     - 0.17 mW, of which 0.23 uW leakage (power split of the sign-off)
   * - power at SS, 1,228.8 MHz
     - 151 uW, of which 3.0 uW leakage and 148 uW internal, the spare
       flops' clock pins (``make spare_power``)

ECO in metal
============

The stage reads the base's sign-off extraction, lists the nets whose
transition exceeds 88 ps and the endpoints with less than 6 ps of hold
beyond the 10 ps of uncertainty, and connects free spares by name and
distance. The first draft ran on t14c, whose base still repaired
transitions to 120 ps (20% of the 150 ps limit): 232 nets lay over 88 ps.
It connected a ``BUFx4f`` to 128 of them and a ``BUFx2`` to one hold end,
and 103 nets had no free ``BUFx4f`` within 20 um, because the nets over
88 ps crowd the same places. It also took spares farther from the driver
than the net's own loads, and the old driver then drove the longer wire:
the worst transition after it was 153.8 ps at a spare's input. The base
now repairs to 90 ps at global route, and the stage connects a spare only
where it lies within half the net's reach of its driver.

.. list-table:: ECO trials
   :header-rows: 1

   * - Trial
     - Base
     - Nets over 88 ps
     - Spares connected
     - Not served
     - Worst transition after
     - Hold at FF, 10 ps
   * - e14a
     - t14c
     - 232
     - 128 ``BUFx4f``, 1 ``BUFx2``
     - 103 (no free spare within 20 um)
     - 153.8 ps (a spare's input)
     - +5.90 -> +6.26 ps
   * - e14b, release
     - t14g
     - 31
     - 8 ``BUFx4f``, 1 ``BUFx2``
     - 23 (spare beyond half the net's reach)
     - 91.5 ps (a net not served)
     - +5.60 -> +6.23 ps

The 23 nets left over 88 ps lie between 88.0 and 91.5 ps (limit 110 ps).
Each is a weak driver on a short net (0.4 to 25.8 um from driver to its
farthest load, most under 5 um) whose nearest free ``BUFx4f`` lies 1.5 to
15.4 um away, farther than half the net's reach, so a spare would lengthen
the driver's own wire. Only a larger driver would serve them, which a
metal-only change cannot give. ``build/eco/short_of_margin.tsv`` lists each
pin with its figure and the distance to the nearest free spare, and
``eco.rpt`` each net with the reason. The hold end short of 6 ps was a scan
link (``u_sched.descriptor[1]`` ``SI``), served by a ``BUFx2`` 8.9 um away.

The router rerouted 121 nets: the 26 changed nets (the nine spares' input
and output nets, their signal and tie nets) and 95 neighbours, none of them
a clock net, with no marker left. No cell was added, removed, moved or
resized, which the stage, ``make eco_touched`` and the sign-off's
``frozen`` check (``base_layers``) each confirm. ``make eco_layers``
compares the two GDS files: the cell instances are the same, and the shapes
changed on every routing layer, M1 to M7 and V1 to V6, so the change needs
13 masks. Most of it is the neighbours' wires (M6 8.0 um2, M2 0.9 um2 of
changed area), not the nine connections. The first layer comparison ran on
a revision that still held the base's density strips as DEF blockages,
which the GDS merge wrote on two layers of their own (31/0, 32/0), and it
failed there as it should.

What failed or was not checked
==============================

- The goal of 20 um is judged to a cluster's place, and 15 cells lie more
  than 20 um from one spare of their nearest cluster, because legalization
  spreads the clusters in the pin channels between banks.
- The 23 nets above are left between 88.0 and 91.5 ps.
- The hold buffers rose from 2,214 (1.44%) in 1.3 to 2,855 (1.82%), within
  the 10% limit. Trials that differ only in their spare places range from
  2,333 to 2,855, so the change was not split by cause.
- The base's hold at FF is +10.6 ps with 5 ps of uncertainty, against
  +12.4 ps in 1.3, on a scan link.
- The ECO touches all 13 routing masks, because the router moved 95
  neighbouring nets. Holding the other nets' wires fixed while the changed
  nets are routed was not tried.
- Antennas are not judged for this kit. The longest new wire of the ECO was
  not reported.
