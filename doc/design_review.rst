=============
Design review
=============

The plan was reviewed before any design work by reviewers who had no part
in it and were given only the requirements and the plan. They worked
concrete cases through it and reported only faults they could show. A
second round of cases came later from reading the plan and the
requirements. Every finding is listed here with the fix now in the
specification and the test or run that covers it. Test names are runs of
the top-level testbench (``+test=NAME``, see *Verification*) unless
they name a unit bench or a layout run.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A freed buffer is refilled by occasion N+2 while N is still in the
       peak search and solver, so N's header and thresholds come from N+2.
     - serious
     - A descriptor is copied into a solver slot at start and travels with
       each frame; it is released when the packet enters the FIFO.
     - ``config_changes``
   * - DR-2
     - The SDF output is bit-reversed, so a streaming search cannot find
       or interpolate the first path.
     - serious
     - The window's magnitudes are stored by time index and searched after
       the frame.
     - ``config_changes``; lane unit bench
   * - DR-3
     - The last frame of an occasion never leaves the IFFT when no
       occasion follows.
     - serious
     - The lanes are fed zero frames while busy, with their clock gates
       open.
     - ``nominal_rate``
   * - DR-4
     - Back-to-back occasions wait behind busy lanes and exceed 9,000
       cycles of latency.
     - serious
     - A closing beat is taken only when the lanes finish within 40 cycles.
     - ``workload`` (``latency_cycles``); placed timing of ``in_last`` to
       ``in_ready``
   * - DR-5
     - Reset rules for the result port contradicted each other; a packet
       could be cut on the port.
     - serious
     - The FIFO holds whole packets, its storage has no reset, and each
       reset alone has a defined handshake.
     - ``reset_core``, ``reset_l2``; FIFO unit bench
   * - DR-6
     - An occasion with no runnable pair never frees its buffer and stops
       the input.
     - serious
     - The pass over the pair list ends processing; an empty occasion gives
       a header and seven invalid beats.
     - ``sparse_occasions``
   * - DR-7
     - A synchronous reset behind a closed clock gate never acts, and beats
       were taken after the reset pin fell.
     - serious
     - Clock-gate enables are forced on in reset; ``in_ready`` is gated by
       the asynchronously asserted reset.
     - ``reset_core``, ``reset_start``
   * - DR-8
     - A zero-pivot rule misses TRPs cut off from the reference.
     - serious
     - Validity comes from reachability over valid pairs, with a pivot
       threshold.
     - ``solver_cases``; solver unit bench
   * - DR-9
     - Hold into macro inputs fails at FF with 10 ps of uncertainty.
     - serious
     - Low-density strips along every macro pin edge; hold repaired at
       5 ps in the base with margin.
     - hold at FF on every macro input pin, first full pass
   * - DR-10
     - The operand-read budget left out derates, setup and distance.
     - minor
     - The budget now has these lines and leaves 539 ps.
     - placed timing of the operand path per lane
   * - DR-11
     - The core was sized before the scan swap.
     - minor
     - The outline is fixed from the area after the scan swap, with taps.
     - area report after the scan swap
   * - DR-12
     - The platform's register-file models have single-port pins and OR
       writes.
     - minor
     - Own behavioural models of all four macros.
     - lane unit bench (delay lines over two frames)
   * - DR-13
     - The dropped-packet count did not survive the reset that dropped the
       packets.
     - minor
     - The dropping side counts; the count goes into the next header.
     - ``reset_core``, ``reset_l2``
   * - DR-14
     - A lost ``in_last`` dropped the whole next occasion.
     - minor
     - A tag change also closes the occasion, with a status bit.
     - ``framing``

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - The earliest peak over a threshold measures the second TRP's
       conjugated echo in a multipath pair.
     - serious
     - The largest magnitude in the window is taken (lowest lag on ties);
       the threshold only decides detection.
     - ``config_changes``; model test
   * - R2-2
     - After a staggered release the write side waits forever for a flush
       answer that the l2 side never owes.
     - serious
     - The flush request is a level that only the l2 answer clears; the l2
       side answers a pending request after its own reset.
     - ``reset_staggered``; FIFO unit bench
   * - R2-3
     - The next frame overwrites the window store and settings during the
       post-pass.
     - serious
     - Two window stores alternate, each keeping its frame's slot until
       interpolation ends.
     - ``config_changes``; lane unit bench
   * - R2-4
     - An l2 reset during a packet write mixes two occasions in one packet.
     - serious
     - The FIFO clears its slot and beat counters and the solver rewrites
       the packet from its header.
     - ``reset_l2``; FIFO and solver unit benches
   * - R2-5
     - Empty occasions are lost while the result port stalls.
     - serious
     - An empty occasion's buffer is freed only after its descriptor is in
       a solver slot.
     - ``stall_empty``
   * - R2-6
     - A new tag without ``in_last`` is taken while no buffer is free.
     - serious
     - A two-beat skid buffer holds a new-tag beat at its head until a
       buffer is free.
     - ``framing``

Closure review
==============

A reading of the signed-off base revision, before the ECO, gave the
findings below. R3-7 came up while R3-1 was fixed.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R3-1
     - A beat with a new tag and ``in_last``, offered while the lanes run
       and both buffers are in use, waits at the skid buffer's head for
       ``close_allowed`` and a free buffer together. It misses the close
       window, the closed occasion starts a drain frame late, and the
       one-beat occasion takes 9,048 cycles.
     - serious
     - The tag close is made on ``close_allowed`` alone and the beat then
       waits as a plain opening beat. Both occasions count their latency
       from that beat (8,537 cycles at most).
     - ``double_close``; model test
   * - R3-2
     - Three surviving mutants were called unobservable from reasoning
       alone.
     - minor
     - Mutant 18 is proved equivalent in its module by the equivalence
       tool and mutant 101 by induction in the open tools, where the
       equivalence tool ended undecided. Mutant 25 differs at the
       crossbar's ports and no sequence at the block's ports was found
       that shows it, so it stays a listed miss.
     - ``make mutant_proofs``; *Verification*, Mutants
   * - R3-3
     - The status table said "met" for several targets instead of the
       worst figure.
     - minor
     - The README and the run records give the worst figure with its mode
       and corner for every target, from the sign-off reports.
     - ``scripts/signoff_figures.py``; signoff-3
   * - R3-4
     - The specification derived its sizes from the planned 54,000 cells,
       while synthesis gives 61,901.
     - minor
     - The specification states the measured size and the solver's share
       as the corrected planned size. The design was neither padded nor
       cut.
     - synthesis report
   * - R3-5
     - Sign-off's rtl check leaves 224 compare points to random runs, and
       the coverage of our own proofs was not stated.
     - minor
     - The verification notes give the compare points of our proofs, all
       decided, and name the 224 points.
     - ``make equivalence``
   * - R3-6
     - The size of the hold and transition ECO was not known before it
       started.
     - minor
     - The data nets and hold endpoints that the ECO limits would fail
       are counted by class from the base's sign-off reports.
     - ``make eco_sizing``; eco-sizing run record
   * - R3-7
     - The floorplan recomputed the outline from the current area, so the
       R3-1 change grew the die to 38,953 um2, past the outline goal.
     - minor
     - The core is fixed at the size it had at RTL freeze
       (``CORE_SIZE``), and the size the area would give is only reported.
     - sign-off goal ``die_area_um2``

Clock gating review
===================

The power plan of release 1.1 (*Balclutha-TDOA block specification*, Clock
gating of the macros) changes the clock architecture, so it was reviewed
before the RTL by a reviewer who had no part in it and was given only the
requirements and the plan. The reviewer recomputed the power estimate
(about 83 mW), the enable timing at SS and FF, the read-data hold of the
FFT macros, scan shift, reset in mid-traffic and the operand-path skew,
and found them to hold. The findings are below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CG-1
     - The wrappers name ``ICGx1``, and no step was said to size the gate.
       An ``ICGx1`` into a 25 fF macro pin gives an edge of over 100 ps,
       past the 60 ps clock limit, and the ECO cannot change the tree.
     - moderate
     - The clock tree step swaps each macro gate to ``ICGx8DC`` SLVT when
       it places it in front of the pin, behind the macro's own
       ``BUFx12`` leaf buffer. The check of the targets requires 24 macro
       gates, one per pin, of that cell once the tree is built.
     - ``make check_targets`` (``macro_clock_gates``),
       ``check_targets_gate_case``; sign-off ``clocks``
   * - CG-2
     - A gate enable stuck at 1 changes no output, so no test of the
       bench fails on it and the saving has no pass or fail test.
     - moderate
     - The saving is judged by the power goal of 90 mW on the workload
       in both sign-off configurations. Mutants of a power-saving enable
       are replaced by the sign-off's own proof that they change no
       output. The locked testbench is not changed.
     - sign-off goal ``power_mw``; sign-off ``mutants``
   * - CG-3
     - The specification still named the 1.0 RTL freeze and listed no
       change for the gates, while the ECO must be proved equal to the
       frozen RTL.
     - moderate
     - The change is listed under changes after freeze with its reason,
       the README names the commit at which the 1.1 RTL is frozen, and
       the ECO netlist is proved equal to that RTL.
     - ``make eco_equivalence``; sign-off ``equiv`` of ``tdoa_eco``
   * - CG-4
     - Older sections contradicted the new one: every clock gate forced
       on in reset, every flop with a reset, three gates in the clock
       tree, 1.0 macro clocks said to run in every cycle, and power
       figures from a typical-only macro view not marked as estimates.
     - minor
     - The reset rules name the unit gates and control flops only, the
       clock tree lists the 24 macro gates, the FFT macros' 1.0 clock is
       stated as the lane's gated clock, and the macro power is marked as
       an estimate.
     - *Balclutha-TDOA block specification*

Speed-grade review
==================

The plan for the 1,228.8 MHz grade (*Balclutha-TDOA block specification*,
*Speed grades*, as first written) was reviewed by a reviewer who had no
part in it and was given the requirements and the plan. The review ran
while the first RTL changes of the plan were being written, so its cases
were worked on the plan and on that RTL. It found the whitening and divider
changes exact and the macro gate enables at +460 ps or more.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SG-1
     - A double close whose first occasion re-solves: the one-beat
       occasion's packet waits for that re-solve and then runs a full
       solve of its own (all seven pivots 4096). With the radix-2 divider
       it closed in 9,032 cycles at 0.9042 ns and 9,035 at 0.8138 ns.
     - high
     - The solver ends a solve after its first reach cycle when no valid
       pair has the reference, with the packet the specification fixes
       for that case: 8,620 and 8,624 cycles. The case is written by
       ``tests/gen_cases.py``.
     - ``make latency_runs`` (``double_close_resolve`` at both grades),
       ``latency_runs_case``; solver unit bench (short solves within 24
       cycles)
   * - SG-2
     - The plan said ``in_last`` and ``in_cfg`` pass a single gate, which no
       cell can do, because ``in_ready`` falls with one and rises with the
       other. ``in_cfg`` already took 70.4 ps of the 68.8 ps in the 1.1
       layout at 0.8138 ns.
     - high
     - The plan names the port gate as built: ``in_last`` through one
       ``AOI21``, ``in_cfg`` through ``NOR2`` and ``AOI21``, both between
       buffers that the flow keeps as the ports' only loads, with the
       figures at SS.
     - sign-off ``slack`` (``output_setup``) and ``electrical``
       (``port_buffers``) of ``tdoa_fast`` and ``tdoa_fast_eco``
   * - SG-3
     - The twiddle change adds a carry-save level to the rounding stage,
       which had only +13 to +21 ps at 0.8138 ns in the 1.1 layout, so the
       miss could move there.
     - medium
     - The plan gives the rounding stage's slack after synthesis at
       0.8138 ns (-30.0 ps before repair), and the layout's worst paths
       are read at global routing and at sign-off.
     - run record speed-1; sign-off ``slack`` of ``tdoa_fast``
   * - SG-4
     - The faster grade's workload power scales to about 89.8 mW before the
       new flops and sizing, and the plan gave no figure.
     - medium
     - The plan gives the estimate and the lever. The sign-off's power
       figure of each grade is recorded and split by group.
     - sign-off ``power`` of ``tdoa_fast``; run record speed-1
   * - SG-5
     - "Every cycle count holds at both grades" is not exact: the FIFO's
       part runs on the fixed ``l2_clk``, so the same case took 9,032 and
       9,035 cycles.
     - low
     - The plan says so, and the latency figures are given for each grade.
     - ``make latency_runs``
   * - SG-6
     - Figures of the plan did not match the run (37,460 endpoints, 100
       twiddle endpoints, the macro on the stage-2 path is the 64x64), and
       the tap rule was described as one level up with no check.
     - low
     - The figures and the macro name are corrected, and the tap rule and
       its report are described as built.
     - ``cts_macro_clock.rpt``; *Speed grades*

Delay-way review
================

The plan of release 1.3 (*Balclutha-TDOA block specification*, *Delay lines
of FFT stages 3 to 5*, as first written) was reviewed by a reviewer who had
no part in it and was given the requirements and the plan. The review ran
while the first RTL and the first layout trials of the plan existed, so its
cases were worked on the plan, that RTL and the trial layouts t13a and
t13b. It found the stage a pure delay in every case it worked (lane clock
stopped, lane reset, jumps of the stream address, reset release, scan
capture), the gate enables a full cycle ahead of their edges, and the
power of the trial within the goal.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DW-1
     - The way registers sit behind two gates in series, and the tree
       builder delayed every other branch to match them: path depth 9 to
       10-11, mean register arrival at SS 321.0 to 359.6 ps. The port
       budgets count from that arrival, and the flow read ``in_cfg`` to
       ``in_ready`` 4.3 ps worse at 0.8138 ns.
     - medium
     - The clock tree step swaps the unit and way gates to ``ICGx2`` SLVT
       before it builds the tree (mean arrival 321.5 ps in trial t13d).
     - ``cts_macro_clock.rpt``; sign-off ``slack`` of ``tdoa_fast``;
       run record power-2
   * - DW-2
     - Stitched by location, the chains hop between the ways' branches,
       which differ by about 25 ps at FF. Hold repair put 809 buffers on
       scan inputs of way flops (3,553 in all against 2,756 in 1.2), none
       where the plan expected them.
     - medium
     - The stitch runs the flops of each nested gate as one stretch of its
       chain (2,596 hold buffers in trial t13b). The plan says where the
       hold buffers go.
     - own check of the targets (hold buffers); ``scan_sim``; sign-off
       ``slack`` in shift mode
   * - DW-3
     - The select adds more than the planned 25 ps: the phase bit drives 24
       select pins and its gate, and the stage paths kept +56.6 to +95.0 ps
       at SS at 0.8138 ns, where the plan said more than 150 ps in 1.2.
     - low
     - The plan gives the measured slack. The paths keep their margin, so
       the phase is not duplicated.
     - sign-off ``slack`` of ``tdoa_fast``
   * - DW-4
     - A phase left at ``0000`` by scan capture or an upset never
       recovers without a reset, and every first-half output of the stage
       is then zero. ``0011`` writes two ways a cycle for ever.
     - low
     - The rotation sets way 0 only when ways 0 to 2 are clear, so any
       phase is one-hot within three edges.
     - ``make delay_ways_proof`` (``recover16``),
       ``delay_ways_recovery_case``
   * - DW-5
     - The sign-off's mutants run only the top-level testbench, which sees
       the stage through result packets, and the select cells cannot be
       mutated there.
     - low
     - Mutants of the four-way stage are written and run against a
       stage bench and the lane bench; the two that survive both are
       proved equal.
     - ``make delay_ways_mutants``, ``delay_ways_mutant_proofs``; sign-off
       ``mutants``
   * - DW-6
     - The proof is narrower than the plan said: a reset restarts the
       phase, so the pair of states is matched only while the reset is
       low, and the proof compares outputs from samples written after it.
     - low
     - The plan states the proof's scope and why samples held across a
       reset are never used (the lane's reset ends its live frames).
     - ``make delay_ways_proof``; ``reset_core``, ``reset_start``
   * - DW-7
     - The plan's cost left out what the layout adds: clock buffers of the
       new trees and hold buffers of the scan links, with the fill after
       the scan swap at 50.8% against 51.0%.
     - low
     - The plan gives the layout's figures of the release layout.
     - own check of the targets; *Release 1.3 layout* in the plan

Spare-cell review
=================

The plan of release 1.4 (*Balclutha-TDOA block specification*, *Spare
cells*, as first written) was reviewed by a reviewer who had no part in it
and was given the requirements and the plan. The first placement trial with
spares and the first draft of the metal-only ECO stage existed, so some
cases were worked on them.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SP-1
     - A hold fix at a crowded endpoint finds no spare. A cluster has one
       ``bufx2``, and the write-data pins of a bank lie along one 21.6 um
       edge within reach of two or three clusters.
     - high
     - The base keeps its own hold margin of 12 ps, so the ECO's hold fixes
       stay few and scattered. The stage takes a ``bufx4`` once the
       ``bufx2`` spares in reach are used.
     - ECO stage report (``eco.rpt``, ``short_of_margin.tsv``); run record
       spares-1
   * - SP-2
     - A transition on a long crossbar or bank write net is not cured by a
       spare near the driver, and the ECO of release 1.3 put 201 buffers on
       nets over 88 ps, against two ``bufx4`` spares a cluster.
     - high
     - The base's last repair at global route keeps 40% of its 150 ps limit
       in hand (90 ps), near the ECO's own target of 88 ps, so the ECO
       finds few such nets. A spare is connected only where it lies within
       half the net's reach of the driver.
     - first ECO trial (232 nets over 88 ps, 103 without a spare in reach)
       against the release ECO in run record spares-1
   * - SP-3
     - If the base already meets the ECO's margins, the stage connects no
       spare and the sign-off's ``frozen`` check cannot run on a layout
       equal to its start.
     - medium
     - The stage stops with an error when it connects nothing. The base
       keeps the bank write-data hold ends near the ECO's margin, and the
       ECO's transition target lies below the base's.
     - ECO stage; sign-off ``frozen`` of ``tdoa_eco``
   * - SP-4
     - Distances from cell centres misjudge a macro pin, which can lie
       19 um from the bank's centre.
     - medium
     - The stage measures from the driver pin or the endpoint pin. The reach
       report judges cells, which are small.
     - ``flow/eco.tcl`` (``pin_center``)
   * - SP-5
     - The 4 um between the cover radius and the 20 um goal is spent by
       legalization and by cells that later steps add where no cell stood.
     - high
     - The cover runs after the port and repair buffers of placement, and
       a last pass covers every point of the rows within 18 um. The reach is
       judged on the routed base.
     - ``make spare_report`` on the routed base, ``spare_report_case``
   * - SP-6
     - The area limit has no fixed base.
     - medium
     - The limit is taken of the final standard cells without spares, taps
       and fill, as the target check counts them.
     - ``check_targets`` (``spare_area``), ``make spare_report``
   * - SP-7
     - The chain simulation counts every ``SDFH`` as a scan flop, and a used
       spare flop stays outside the scan test.
     - medium
     - Spare flops are left out of the scan counts by name. A spare flop
       that a change uses is listed as unscanned until a change stitches
       it.
     - ``make scan_sim``, ``check_floorplan``, ``eco_scan_sim``
   * - SP-8
     - The final netlist holds 126 registers and about 1,400 gates that
       neither the synthesized netlist nor the RTL has.
     - medium
     - None needed: the sign-off's ``equiv`` and ``structure`` pass with
       the spares in place.
     - sign-off ``equiv``, ``rtl``, ``structure`` of ``tdoa`` and
       ``tdoa_eco``
   * - SP-9
     - The spare flops sit on the ungated clock root and switch in every
       cycle, and they enter the tree's sinks.
     - low
     - The plan no longer calls them leakage alone. Their clock power is on
       the spares' line of the power split.
     - power split in run record spares-1; sign-off ``clocks``
   * - SP-10
     - No step gave the spares' line of the power split or their leakage at
       SS.
     - medium
     - The power split has a spares line with its leakage at TT, and
       ``make spare_power`` gives their power at SS.
     - ``scripts/power_groups.py``, ``make spare_power``
   * - SP-11
     - When a spare leaves its tie net, the tie net's old wire still reaches
       the pin, which would short the tie to the repaired net.
     - high
     - Every tie net that loses a pin is routed again with the changed nets.
       From release 1.5 the tie net keeps its wire and loses the ``VIA12``
       on the spare's input and the stub that led to it (HW review).
     - ECO stage; sign-off ``routing`` and ``lvs`` of ``tdoa_eco``
   * - SP-12
     - The router may move neighbouring wires, clock wires included, to
       reach a spare, and the stage timed such neighbours on their old
       extraction.
     - medium
     - The stage lists every net whose wires changed and how many are clock
       nets, and its last figures use its own extraction of the whole
       layout. The sign-off extracts the revision again. From release 1.5
       no neighbouring wire moves (HW review).
     - ``eco.rpt``; sign-off ``parasitics`` and ``slack`` of ``tdoa_eco``;
       ``make eco_wires``
   * - SP-13
     - A transition fix checked no setup, and a far spare leaves the old
       driver on a long stub.
     - medium
     - An edit is taken only where the loads keep 35 ps of setup, and the
       spare lies within half the net's reach of its driver.
     - ``flow/eco.tcl``; sign-off ``slack`` of ``tdoa_fast_eco``
   * - SP-14
     - The kit's LEF files have no antenna values, so antennas on new wires
       are not judged, and layers compared shape by shape would differ in
       fracturing.
     - low
     - Changed layers are found by a geometric XOR of the routing shapes of
       each layer, and the cells are compared by name and place.
     - ``make eco_layers``, ``eco_layers_case``

Held-wire review
================

The held-wire routing step of release 1.5 (*Balclutha-TDOA block
specification*, *Changes in metal*) was reviewed by a reviewer who had no
part in it and was given the requirements, the spare plan and the step with
its first result. The reviewer probed that result with scripts of its own:
every changed net joins all its pins, no shape above M4 differs, every link
lands inside its window, and no new shape lies closer to another net than
its spacing. The fixes below were made before the release's ECO run.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - HW-1
     - The layer comparison took the top cell's shapes without the cells,
       so a ``VIA12`` pad inside a cell's pin counted M1 as a changed mask
       although the merged M1 did not change.
     - medium
     - The comparison measures the merged layer, cells included, around
       each difference: the revision changes 6 routing masks (M2 to M4, V1
       to V3), not 7.
     - ``make eco_layers``, ``eco_layers_mask_case`` (an M1 pad beside the
       cells must count M1)
   * - HW-2
     - No check failed when a layer above M4 changed; the goal was only
       printed.
     - high
     - The sign-off's frozen check of both ECO levels holds M5 to M9 and V4
       to V8, and the wire comparison fails when the changed nets differ
       outside M1 to M4 and V1 to V3.
     - sign-off ``frozen`` of ``tdoa_eco`` and ``tdoa_fast_eco``;
       ``eco_wires_case`` (an M5 segment of a changed net moved)
   * - HW-3
     - No case showed the finishing checks failing on an open, and the
       router's wire check counts no opens.
     - medium
     - The finishing stage also runs the router's wiring check (opens, dead
       ends, rings).
     - ``eco_wiring_case`` (one via of a new connection removed: 9 markers,
       9 faults)
   * - HW-4
     - The plan, SP-11, SP-12 and the ECO levels' comments still described
       the rerouting of 1.4.
     - low
     - Rewritten for the held-wire step.
     - this table; *Changes in metal* in the plan
   * - HW-5
     - The cut at a leaving pin took elements of any layer, so a via above
       M4 on a macro pin could go.
     - medium
     - The cut takes M1 to M4 and V1 to V3 only and stops where a leaving
       pin joins above M4.
     - ``scripts/eco_wires.py``; ``eco_wires_case``
   * - HW-6
     - A via stack above M4 can be left hanging after a cut, as a stub below
       the layer's least area.
     - low
     - The plan stops when a kept element above M4 ends free.
     - ``scripts/eco_wires.py``; router's wiring check
   * - HW-7
     - Held clock wires lose their non-default spacing in the scratch
       session, so a new wire could run at the default spacing beside a
       clock trunk.
     - medium
     - The nets to route take the design's clock rule, whose spacing they
       keep from every held wire; its widths equal the defaults on M1 to
       M4, which the step checks. This cost 19 um of new wire (86.1 against
       66.8 um).
     - ``flow/eco_route.tcl``; eco-held-1
   * - HW-8
     - The router excuses held nets that are open in the scratch session,
       which windows make on purpose, and would excuse a wrong cut the same
       way.
     - low
     - Not changed: the finishing stage judges every net of the final DEF
       for opens.
     - router's wiring check in the finishing stage; sign-off ``lvs``
   * - HW-9
     - A stub kept as room for a window can cover the old access of a pin
       that must be reached again, so the new route detours.
     - low
     - The splice reports each net routed whole that runs more than twice
       its pins' half-perimeter (one in release 1.5, 5.1 um for 2.3 um).
     - ``build/eco/route/splice.txt``
   * - HW-10
     - The removal of free ends after the splice could take away a new
       connection that joins its window by metal alone.
     - medium
     - The splice stops when a free end is the router's wire.
     - ``scripts/eco_wires.py``; router's wiring check
   * - HW-11
     - Two links that need the same kept segment stop the plan, although
       the segment may have room for both.
     - low
     - Not changed: the step stops with a message, and no release edit
       needs two.
     - listed limit in eco-held-1
   * - HW-12
     - The owner of an old wire is chosen by pin count and cost, which
       could leave a transition net's wire with its old driver.
     - medium
     - The plan reads the edits and stops unless each transition spare's
       output keeps its net's old wire and each hold net keeps its own.
     - ``scripts/eco_wires.py`` (``--edits``)
   * - HW-13
     - A via that the router makes, or an escaped net name, is not handled
       by the splice.
     - low
     - Not changed: both stop the step with a message.
     - ``scripts/eco_wires.py``
   * - HW-14
     - The edit stage could rewrite a wire, and the step would then start
       from another layout than the base.
     - high
     - The plan fails on any net outside the list that differs from the
       base, and on a listed net whose wires differ.
     - ``scripts/eco_wires.py``; ``make eco_wires``
   * - HW-15
     - Equivalence sees no wire, LVS sees no mask count, and ``frozen`` with
       ``base_layers`` sees cells only.
     - note
     - The masks are judged by the layer comparison and by ``frozen`` with
       its layers (HW-1, HW-2).
     - ``make eco_layers``; sign-off ``frozen``
   * - HW-16
     - A router report of 1.4 stayed in the ECO folder.
     - low
     - The edit stage removes it.
     - ``flow/eco.mk``

Admission and pivot review
==========================

The checked admission and the pivot bound of release 1.6 (*Balclutha-TDOA
block specification*, *Ingress admission*, *The port gate* and *Solve*) were
reviewed by a reviewer who had no part in them and was given the
requirements and the documents. The reviewer ran the tag-close bench, the
unit benches and the latency runs, ten changes to the admission logic, a
source that waits for ``in_ready``, and 1,400 solver stress cases against
the reference model, and searched every weight-1 chain for its smallest
pivot (586).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - AP-1
     - A source that raises ``in_valid`` only after it has seen
       ``in_ready`` high never gets a beat checked while an occasion is
       open and a close would wait, so the next occasion loads only once
       the lanes are idle: results every 11,830 cycles against 7,500.
     - medium
     - The interface forbids a source to wait for ``in_ready`` before it
       raises ``in_valid``, as the usual valid-ready rule does, and the
       integration notes repeat it. The latency bound still held (8,211).
     - documents only; no bench source of that kind
   * - AP-2
     - Latency, divider and schedule figures in the documents were those of
       the 26-step divider.
     - medium
     - Figures renewed from the latency runs and the solver bench.
     - ``make latency_runs``; solver unit bench
   * - AP-3
     - The ingress notes' verification section described the old stream.
     - medium
     - Renewed from the bench run (43 occasions, 25,381 beats) and its
       changes to the tag check.
     - ingress unit bench
   * - AP-4
     - ``!in_cfg`` in ``beat_checked`` has no effect, because a
       configuration beat passes without it and clears the flag when
       taken; a change that drops it survives.
     - low
     - The term was removed. The reset value of ``beat_checked`` has no
       effect either while ``pins_open`` resets to 0, and stays for a
       defined start.
     - listed; equivalent changes
   * - AP-5
     - The specification called ``in_ready`` a register except for the
       closing beats' terms, although ``in_cfg`` gates every data beat.
     - low
     - Reworded: a register except for the terms of ``in_last`` and
       ``in_cfg``.
     - documents only
