====
Runs
====

One row per layout run that decided something. Slack is at SS with 5% OCV and
25 ps setup uncertainty; hold at FF with 5 ps. From the routed runs on, slack
is the sign-off figure of the slack, electrical and clocks checks, with the
flow's own figure at final in brackets. DRC counts the router's markers, and
cell area counts cells and taps without fill. Records of single runs sit
beside this file. From ``fast-11`` on, slack is timed at the 1,228.8 MHz
period (0.8138 ns) unless a row says otherwise.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - ``place-1`` first placement
     - ``9b1d3c8``
     - global placement
     - -10 (ideal clocks)
     - -29
     - not measured
     - not routed
     - not routed
     - 11,325
   * - ``route-1`` first pass to GDS
     - before ``ef9b363``
     - GDS, partial sign-off
     - +20.7 (global route -6)
     - 0
     - +8.3 (global route +12)
     - 0
     - 409
     - 12,609
   * - ``route-2`` macro clock buffers, pin edges on tracks
     - before ``ef9b363``
     - GDS, partial sign-off
     - +32.5 (flow +26.1)
     - 0
     - +10.4 (flow +3.9)
     - 0
     - 0
     - 12,506
   * - ``route-3`` clock pins placed by script
     - before ``ef9b363``
     - GDS, partial sign-off
     - +40.7 (flow +29.7)
     - 0
     - +2.4 (flow -4.9)
     - 0
     - 0
     - 12,509
   * - ``route-4`` SLVT clock tree
     - before ``ef9b363``
     - GDS, partial sign-off
     - +37.6 (flow +3.5)
     - 0
     - +11.9 (flow +11.5)
     - 0
     - 0
     - 12,497
   * - ``route-5`` denser M7 and M8 grid
     - ``ef9b363``
     - GDS, partial sign-off
     - +40.6 (flow +32.3)
     - 0
     - +9.9 (flow +0.7)
     - 0
     - 0
     - 12,400
   * - ``signoff-1`` whole sign-off of route-4
     - ``adbe7e1``
     - sign-off: FAIL (ir 3.68%)
     - +37.6
     - 0
     - +11.9
     - 0
     - 0
     - 12,330
   * - ``signoff-2`` whole sign-off of route-5
     - ``ef9b363``
     - sign-off: PASS
     - +40.6
     - 0
     - +9.9
     - 0
     - 0
     - 12,234
   * - ``route-6`` base rebuilt after R3-1, outline fixed
     - ``70bf706``
     - GDS
     - +32.4 (flow +25.6)
     - 0
     - +2.5 (flow +1.6)
     - 0
     - 0
     - 12,325
   * - ``signoff-3`` whole sign-off of route-6
     - ``ba4c420``
     - sign-off: PASS
     - +32.4
     - 0
     - +2.5
     - 0
     - 0
     - 12,325
   * - ``eco-0`` ECO stage on route-5 with tighter targets, a test of the edit path
     - before ``ef390f2``
     - GDS, partial sign-off
     - +40.6
     - 0
     - +6.6 (10 ps uncertainty)
     - 0
     - 0
     - 12,400
   * - ``eco-1`` hold and transition ECO of route-6, the ECO revision
     - ``ef390f2``
     - GDS
     - +32.4
     - 0
     - +4.9 (10 ps uncertainty)
     - 0
     - 0
     - 12,325
   * - ``signoff-eco-1`` whole sign-off of eco-1
     - ``ef390f2``
     - sign-off: PASS
     - +32.4
     - 0
     - +4.9 (10 ps uncertainty)
     - 0
     - 0
     - 12,325
   * - ``release-1.0`` make signoff and make handoff from a fresh clone
     - ``8fbd4f3``
     - both revisions, sign-off --release: PASS
     - +32.4
     - 0
     - +2.5 (base), +4.9 (ECO, 10 ps)
     - 0
     - 0
     - 12,325
   * - ``route-7`` macro clock gates on the parent of the leaf (base11a)
     - ``70a49bb``
     - GDS, whole sign-off: PASS
     - +32.1 (flow +16.0)
     - 0
     - +11.7 (flow +10.8)
     - 0
     - 0
     - 12,317
   * - ``route-8`` macro clock gates behind the leaf buffer (base11b, eco11b)
     - ``13050f6``
     - GDS, both whole sign-offs: PASS; set aside, pins moved from 1.0
     - +25.0 (flow +21.6)
     - 0
     - +11.5 (flow +9.6)
     - 0
     - 0
     - 12,469
   * - ``route-9`` route-8 with every pin at its 1.0 place, release 1.1 base
     - ``9fcd893``
     - GDS
     - +33.4 (flow +24.7)
     - 0
     - +11.0 (flow +0.5)
     - 0
     - 0
     - 12,425
   * - ``signoff-4`` whole sign-off of route-9 (base11c)
     - ``9fcd893``
     - sign-off: PASS
     - +33.4
     - 0
     - +11.0
     - 0
     - 0
     - 12,425
   * - ``eco-2`` hold and transition ECO of route-9, one Vt swap
     - ``9fcd893``
     - GDS
     - +33.4
     - 0
     - +6.0 (10 ps uncertainty)
     - 0
     - 0
     - 12,425
   * - ``signoff-eco-2`` whole sign-off of eco-2 (eco11c)
     - ``9fcd893``
     - sign-off: PASS
     - +33.4
     - 0
     - +6.0 (10 ps uncertainty)
     - 0
     - 0
     - 12,425
   * - ``release-1.1`` make signoff and make handoff from a fresh clone
     - ``07cad85``
     - both revisions, sign-off --release: PASS
     - +33.4
     - 0
     - +11.0 (base), +6.0 (ECO, 10 ps)
     - 0
     - 0
     - 12,425
   * - ``rebuild-1.1`` make signoff on a new machine, sign-off command 1.6d
       (`drc-coverage-1.1 <drc-coverage-1.1.rst>`_)
     - ``2d7c160``
     - both revisions, sign-off: PASS
     - +33.4
     - 0
     - +11.0 (base), +6.0 (ECO, 10 ps)
     - 0
     - 0
     - 12,425
   * - ``fast-11`` route-9 timed at 0.8138 ns
       (`speed-1 <speed-1.rst>`_)
     - ``2d7c160``
     - sign-off slack only: FAIL
     - -57.0
     - -4,257
     - not read
     - 0
     - 0
     - 12,425
   * - ``f0`` 1.1 RTL and flow at 0.8138 ns
     - ``2d1d434``
     - global route
     - flow -53.8 (``in_ready`` only)
     - -53.8
     - flow -4.9
     - 0
     - not routed
     - 12,601
   * - ``trial-3`` f0 with macro taps chosen by arrival
     - ``9a05daa`` and the tap script
     - global route
     - flow -53.6 (``in_ready`` only)
     - -53.6
     - flow -4.4
     - 0
     - not routed
     - 12,428
   * - ``trial-4`` radix-2 divider, ``in_ready`` port gate
     - ``67b20d0``
     - GDS, sign-off slack and electrical: ports unbuffered
     - +17.3 (flow -31.1)
     - 0
     - not read
     - 0
     - 0
     - 12,290
   * - ``trial-5`` data port nets held to their buffers
     - ``67b20d0`` and the placement change
     - GDS, sign-off slack and electrical: PASS
     - +6.1 (flow -42.3)
     - 0
     - +9.9
     - 0
     - 0
     - 12,306
   * - ``trial-6`` twiddle products registered, third magnitude stage
     - ``6204024``
     - GDS, sign-off slack and electrical: PASS
     - +5.3 (flow -39.7)
     - 0
     - +11.3
     - 0
     - 0
     - 12,537
   * - ``trial-8`` 1.2 RTL, macro taps with the slew guard
     - ``1aef37c``
     - GDS, sign-off slack and electrical: PASS
     - +5.9 (flow -44.6 at global route)
     - 0
     - +9.1
     - 0
     - 0
     - 12,657
   * - ``signoff-5`` release 1.2 RTL, all four levels (`signoff-5 <signoff-5.rst>`_)
     - ``51150dd``
     - both revisions at both grades, sign-off: PASS
     - +5.9 at 0.8138 ns, +96.3 at 0.9042 ns (flow -41.7)
     - 0
     - +9.1 (base), +4.1 (ECO, 10 ps)
     - 0
     - 0
     - 12,657
   * - ``release-1.2`` make signoff and make handoff from a fresh clone
       (`release-1.2 <release-1.2.rst>`_)
     - ``598c1a0``
     - all four levels, sign-off --release: PASS
     - +5.9 at 0.8138 ns, +96.3 at 0.9042 ns
     - 0
     - +9.1 (base), +4.1 (ECO, 10 ps)
     - 0
     - 0 in the sign-off's windows
     - 12,657
   * - ``drc-left-1.2`` make drc_left on the 316 windows that the sign-off
       did not draw, on the GDS files of signoff-5
       (`drc-coverage-1.2 <drc-coverage-1.2.rst>`_)
     - ``f5bb354`` (script)
     - own DRC run on both revisions: PASS
     - not timed
     - not timed
     - not timed
     - 0
     - 0 in the 316 windows left
     - 12,657
   * - ``trial-power`` the layout trials f0 to trial-6 rebuilt from their
       commits, with the sign-off's power check at 1,105.92 MHz
       (`speed-1 <speed-1.rst>`_, *Power of the trials*)
     - ``9a05daa`` to ``6204024``, with ``scripts/trial_rebuild.sh``
       (``fa63bba``)
     - GDS, sign-off power: 83.5 to 84.8 mW
     - not timed
     - not timed
     - not timed
     - 0
     - not run
     - 12,308 to 12,620
   * - ``drc-retry-1.2`` the sign-off's drc check once more on both GDS
       files of signoff-5 (`drc-coverage-1.2 <drc-coverage-1.2.rst>`_)
     - ``bdb3c6f``
     - sign-off drc: PASS, 80 of 396 windows
     - not timed
     - not timed
     - not timed
     - 0
     - 0 in the sign-off's windows
     - 12,657
   * - ``rebuild-1.1`` tag 1.1 rebuilt with the limits files of 1.2
       (`rebuild-1.0-1.1 <rebuild-1.0-1.1.rst>`_)
     - ``2d7c160``
     - both revisions, sign-off --release: PASS
     - +33.4
     - 0
     - +11.0 (base), +6.0 (ECO, 10 ps)
     - 0
     - 0 in the sign-off's windows
     - 12,425
   * - ``rebuild-1.0`` tag 1.0 rebuilt with the limits files of 1.2
       (`rebuild-1.0-1.1 <rebuild-1.0-1.1.rst>`_)
     - ``53ff9cf``
     - both revisions, sign-off --release: PASS
     - +32.4
     - 0
     - +2.5 (base), +4.9 (ECO, 10 ps)
     - 0
     - 0 in the sign-off's windows
     - 12,325
   * - ``release-rows-1.2`` whole sign-off --release of ``tdoa`` and
       ``tdoa_eco`` with the four project rows
       (`release-1.2 <release-1.2.rst>`_)
     - ``c6b92db``
     - both revisions, sign-off --release: PASS
     - +96.3 at 0.9042 ns
     - 0
     - +9.1 (base), +4.1 (ECO, 10 ps)
     - 0
     - 0 in the sign-off's windows
     - 12,657
   * - ``drc-retry-1.2b`` the sign-off's drc and clocks checks once more on
       the GDS files of signoff-5 (`drc-coverage-1.2 <drc-coverage-1.2.rst>`_,
       `release-1.2 <release-1.2.rst>`_)
     - ``98808d9``
     - sign-off drc: PASS, 80 of 396 windows; clocks: PASS, slew read on
       18,313 register clock pins
     - not timed
     - not timed
     - not timed
     - 0
     - 0 in the sign-off's windows
     - 12,657
   * - ``transition-1.2`` tag 1.2 rebuilt with the last repair at a 20%
       slew margin (`transition-1.2 <transition-1.2.rst>`_)
     - ``1.2`` with ``35a773e``'s change
     - GDS, sign-off timing and electrical: PASS
     - +96.5 at 0.9042 ns
     - 0
     - +9.5
     - 0
     - not run
     - 12,639
   * - ``t13a`` four gated delay ways (`power-2 <power-2.rst>`_)
     - ``c254162``
     - GDS, sign-off at 0.9042 ns: PASS but record; power 76.52 / 81.77 mW
     - +96.0 at 0.9042 ns (flow -43.1)
     - 0
     - +10.6 (flow -10.9)
     - 0
     - 0 in the sign-off's windows
     - 12,738
   * - ``t13b`` nested gates stitched as one stretch (`power-2 <power-2.rst>`_)
     - ``8b13fa0``
     - GDS, sign-off at 0.8138 ns: timing PASS; power 81.91 mW
     - +4.3 (flow -46.1)
     - 0
     - +10.8 (flow -8.8)
     - 0
     - not run
     - 12,654
   * - ``t13c`` way gates SLVT ``ICGx2`` (`power-2 <power-2.rst>`_)
     - ``8b13fa0`` and a trial edit
     - GDS
     - flow -40.5
     - not timed
     - flow -7.9
     - 0
     - not run
     - 12,682
   * - ``t13d`` unit and way gates SLVT ``ICGx2`` (`power-2 <power-2.rst>`_)
     - ``99878ce``
     - GDS, sign-off power 81.48 mW
     - flow -39.9
     - not timed
     - flow -8.0
     - 0
     - not run
     - 12,644
   * - ``signoff-6`` release 1.3, both revisions at both grades
       (`signoff-6 <signoff-6.rst>`_)
     - ``35a773e``, ECO ``4d7cd52``
     - four levels: SIGNOFF PASS, recorded
     - +95.8 at 0.9042 ns, +5.4 (flow -37.3)
     - 0
     - +12.4 (base), +6.3 (ECO, 10 ps)
     - 0
     - 0 in the sign-off's windows
     - 12,676
   * - ``model-vs-flat-1.2`` hand-off models of 1.2 against flat timing
       (`model-vs-flat-1.2 <model-vs-flat-1.2.rst>`_)
     - ``c996005``
     - 1.2 models: FAIL (8.8 ps); models on the sign-off extraction: PASS (0.3 ps)
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - not measured
   * - ``release-1.3`` make signoff --release and make handoff from a clone
       of the tag (`release-1.3 <release-1.3.rst>`_)
     - ``9b34997``
     - four levels, sign-off --release: PASS; models within 0.5 ps
     - +95.8 at 0.9042 ns, +5.4
     - 0
     - +12.4 (base), +6.3 (ECO, 10 ps)
     - 0
     - 0 in the sign-off's windows
     - 12,676
   * - ``drc-left-1.3`` own DRC of the 316 windows that the sign-off's
       draws leave, both 1.3 GDS files (`drc-coverage-1.3 <drc-coverage-1.3.rst>`_)
     - ``9b34997``
     - PASS, 0 violations on both revisions
     - not timed
     - not timed
     - not timed
     - 0
     - 0 in the 316 windows
     - 12,676
   * - ``t14a`` to ``t14g`` spare-cell placement trials, new tree step
       and flow port constraints (`spares-1 <spares-1.rst>`_)
     - working tree before ``7401aec``
     - GDS; t14c: sign-off timing and logic at 0.8138 ns PASS
     - flow +5.8 to +6.9
     - 0
     - flow +9.7 to +12.9
     - 0
     - 0
     - 12,557 to 12,958
   * - ``e14a`` first metal-only ECO on t14c (`spares-1 <spares-1.rst>`_)
     - working tree before ``d046570``
     - ECO GDS, not signed off: 153.8 ps at a spare's input
     - flow +6.1
     - 0
     - +6.26 (10 ps)
     - 0
     - 0
     - 12,764
   * - ``signoff-7`` release 1.4 base and metal-only ECO, both grades,
       recorded (`spares-1 <spares-1.rst>`_)
     - ``bf96daf`` (layout flow of ``d046570``, ECO ``9d6223c``)
     - three levels SIGNOFF PASS with --record; tdoa all checks but the
       record (wire length +3%), renewed with --only routing --record
     - +96.6 at 0.9042 ns, +6.2 (flow +5.8)
     - 0
     - +10.6 (base), +6.2 (ECO, 10 ps)
     - 0
     - 0 in the sign-off's windows
     - 12,709 (and 187 of spares)
   * - ``release-1.4`` make signoff --release and make handoff from a clone
       of the tag (`release-1.4 <release-1.4.rst>`_)
     - ``410d42f``
     - four levels, sign-off --release: PASS; models PASS
     - +96.6 at 0.9042 ns, +6.2
     - 0
     - +10.6 (base), +6.2 (ECO, 10 ps)
     - 0
     - 0 in the sign-off's windows
     - 12,709 (and 187 of spares)
   * - ``drc-left-1.4`` own DRC of the 316 windows that the sign-off's
       draws leave, both 1.4 GDS files (`drc-coverage-1.4 <drc-coverage-1.4.rst>`_)
     - ``410d42f``
     - PASS, 0 violations on both revisions
     - not timed
     - not timed
     - not timed
     - 0
     - 0 in the 316 windows
     - 12,709
   * - ``eco-held-1`` held-wire routing of the ECO revision, trials A to G
       on the 1.4 base (`eco-held-1 <eco-held-1.rst>`_)
     - ``d81cd9e`` (trial E), ``0d3c176`` (trial G)
     - ECO GDS; trial G: 0 router markers, 0 wiring faults, 6 masks
     - flow +5.8 (ECO stage)
     - 0
     - +6.23 (10 ps)
     - 0
     - 0 (scratch session and final DEF)
     - 12,709
   * - ``signoff-8`` release 1.5: the 1.4 base recorded whole again, and
       the held-wire ECO revision at both grades, recorded
       (`eco-held-1 <eco-held-1.rst>`_)
     - ``afc1e7b`` (base, no layout input changed) and ``0d3c176`` (ECO)
     - three levels SIGNOFF PASS with --record (``tdoa`` 28 passed,
       ``tdoa_eco`` and ``tdoa_fast_eco`` 29 each); ``tdoa_fast`` stays
       signoff-7's on the same GDS
     - +96.6 at 0.9042 ns, +6.2
     - 0
     - +10.6 (base), +6.2 (ECO, 10 ps)
     - 0
     - 0 in the sign-off's windows; ECO in M2 to M4 and V1 to V3 only
     - 12,709 (and 187 of spares)
   * - ``drc-left-1.5`` own DRC of the 316 windows that the sign-off's
       draws leave on the 1.5 ECO GDS (`drc-coverage-1.5 <drc-coverage-1.5.rst>`_)
     - ``0d3c176``
     - PASS, 0 violations; the base GDS is 1.4's file, judged in drc-left-1.4
     - not timed
     - not timed
     - not timed
     - 0
     - 0 in the 316 windows
     - 12,709
   * - ``release-1.5`` make signoff --release and make handoff from a clone
       of ``cca5735`` (`release-1.5 <release-1.5.rst>`_)
     - ``cca5735``
     - four levels, sign-off --release: PASS; models PASS; own checks 8 of
       8 and 12 of 12
     - +96.6 at 0.9042 ns, +6.2
     - 0
     - +10.6 (base), +6.2 (ECO, 10 ps)
     - 0
     - 0 in the sign-off's windows; ECO in M2 to M4 and V1 to V3 only
     - 12,709 (and 187 of spares)
   * - ``port-gate-1`` the ``in_ready`` port gate with the tag check, four
       gates and two placements (`port-gate-1 <port-gate-1.rst>`_)
     - ``8d5145f`` to ``4cf941a``
     - placement and flow to GDS; the sign-off's slack and electrical checks
       at 0.8138 ns
     - in_cfg to in_ready: -60.4 (tag compare, placement), -0.9 (two-level
       gate, sign-off), +5.6 (one cell, sign-off)
     - 0
     - +10.4
     - 0
     - 0
     - 12,688
   * - ``eco-held-2`` the ECO revision on the 1.6 base, trials A to D
       (`eco-held-2 <eco-held-2.rst>`_)
     - ``182b7b6`` (trial D)
     - ECO GDS; trial D: 7 spares, 0 router markers, 0 wiring faults
     - flow +5.5 (ECO stage)
     - 0
     - +4.5 (10 ps, flow)
     - 0
     - 0 (scratch session and final DEF)
     - 12,688
   * - ``signoff-9`` release 1.6: new base from the repaired RTL and its ECO
       revision, all four levels recorded (`signoff-9 <signoff-9.rst>`_)
     - ``45f5d23`` (base, layout of ``690f0e1``) and ``182b7b6`` (ECO)
     - four levels SIGNOFF PASS with --record (``tdoa`` and ``tdoa_fast`` 28
       passed, ``tdoa_eco`` and ``tdoa_fast_eco`` 29 each)
     - +96.0 at 0.9042 ns, +5.6
     - 0
     - +10.4 (base), +1.9 (ECO, 10 ps)
     - 0
     - 0 in the sign-off's windows
     - 12,688 (and 170 of spares)
   * - ``drc-left-1.6`` own DRC of the 316 windows that the sign-off's
       draws leave on each 1.6 GDS (`drc-coverage-1.6 <drc-coverage-1.6.rst>`_)
     - ``690f0e1`` (base), ``182b7b6`` (ECO)
     - PASS on both, 0 violations
     - not timed
     - not timed
     - not timed
     - 0
     - 0 in the 316 windows of each
     - 12,688
   * - ``layout-1.7`` the base from the RTL of the rounded solver, synthesis
       to GDS with the scripts of 1.6, and the sign-off's slack, clocks and
       electrical checks of both grades on it
     - ``8b41668``
     - GDS; slack, clocks and electrical pass at both grades
     - +95.9 at 0.9042 ns, +5.5 (flow +5.35)
     - 0
     - +9.2 (flow +10.96)
     - 0
     - 0
     - 13,030 (and 179 of spares)
   * - ``eco-held-3`` the ECO revision on the 1.7 base, trials A to F
       (`eco-held-3 <eco-held-3.rst>`_)
     - ``c2817c1`` (trial F)
     - ECO GDS; trial F: 6 spares, 0 router markers, 0 wiring faults
     - +5.47 (ECO stage, sign-off extraction)
     - 0
     - +4.25 (10 ps, ECO stage)
     - 0
     - 0 (scratch session and final DEF)
     - 13,030
   * - ``signoff-10`` release 1.7: one ``make signoff`` with --record in a
       fresh clone, base and ECO rebuilt (`signoff-10 <signoff-10.rst>`_)
     - ``3da9f69``
     - four levels SIGNOFF PASS with --record (``tdoa`` and ``tdoa_fast`` 28
       passed, ``tdoa_eco`` and ``tdoa_fast_eco`` 29 each), every own check
       passed
     - +95.9 at 0.9042 ns, +5.5
     - 0
     - +9.2 (base), +4.3 (ECO, 10 ps)
     - 0
     - 0 in the sign-off's windows
     - 13,030 (and 179 of spares)
   * - ``drc-left-1.7`` own DRC of the 316 windows that the sign-off's
       draws leave on each 1.7 GDS (`drc-coverage-1.7 <drc-coverage-1.7.rst>`_)
     - ``3da9f69`` (both revisions)
     - PASS on both, 0 violations
     - not timed
     - not timed
     - not timed
     - 0
     - 0 in the 316 windows of each
     - 13,030
   * - ``release-1.7`` the release bars of 1.7 from a fresh clone
       (`release-1.7 <release-1.7.rst>`_)
     - ``cec17cb``
     - four levels SIGNOFF PASS with --release (29, 29, 30 and 30 passed),
       every own check passed, the same routed DEF files as signoff-10
     - +95.9 at 0.9042 ns, +5.5
     - 0
     - +9.2 (base), +4.3 (ECO, 10 ps)
     - 0
     - 0 in the sign-off's windows
     - 13,030 (and 179 of spares)
   * - ``layout-1.8a`` the base from the solver at 2^18, synthesis to GDS
       with the scripts of 1.7, and the sign-off's timing of ``tdoa``
       (`eco-held-4 <eco-held-4.rst>`_)
     - ``41c64ea``
     - GDS; timing passes, hold +1.5 ps on SRAM data inputs; ECO stage
       stopped (71 edits, cuts the held-wire step cannot make)
     - +95.4 at 0.9042 ns
     - 0
     - +1.5 (flow +6.06)
     - 0
     - 0
     - 13,484 (flow)
   * - ``hold-margin-1`` to ``-3`` global-route hold repair at 18 ps, at
       12 ps repeated after the slew repair, and at 24 ps, on the same
       placement (`eco-held-4 <eco-held-4.rst>`_)
     - ``41c64ea`` in scratch clones
     - GDS, the sign-off's timing of ``tdoa``, the ECO stage
     - +95.3 at 0.9042 ns (18 ps); not read for the others
     - 0
     - +10.2, +8.8, +6.8 (a scan input port; +12.2 between registers)
     - 0
     - 0
     - 13,527, 13,501 and 13,660 (flow)
   * - ``layout-1.8`` the base from the solver at 2^20 with the hold margin
       of 24 ps, and the ECO keep list filled on it
       (`eco-held-4 <eco-held-4.rst>`_)
     - ``217a7b8`` with the flow of ``44168f9``
     - GDS; timing passes; ECO stage passes with 3 nets kept
     - +96.1 at 0.9042 ns, +5.66 (ECO stage)
     - 0
     - +10.9 (base), +5.92 (10 ps, ECO stage)
     - 0
     - 0
     - 13,716 (flow)
   * - ``floorplan-margin-1`` core margin of 1 um on the same die, to bring
       the fill after the scan swap under 52% (`signoff-11 <signoff-11.rst>`_)
     - ``96bd91e`` with a core margin of 1 um, in a scratch clone
     - GDS; the floorplan check failed: the 16 banks left the core's south
       edge (macro placement on a 0.048 um grid)
     - flow +5.95
     - 0
     - flow +13.10
     - 0
     - not run
     - 13,761 (flow), fill 51.0% after the scan swap
   * - ``signoff-11`` release 1.8: one ``make signoff`` with --record in a
       fresh clone, base and ECO rebuilt (`signoff-11 <signoff-11.rst>`_)
     - ``96bd91e``
     - four levels SIGNOFF PASS with --record, every own check passed
     - +96.1 at 0.9042 ns, +5.7
     - 0
     - +10.9 (base), +5.9 (ECO, 10 ps)
     - 0
     - 0 in the sign-off's windows
     - 13,563 (and 183 of spares)
   * - ``drc-left-1.8`` own DRC of the 316 windows that the sign-off's
       draws leave on each 1.8 GDS (`drc-coverage-1.8 <drc-coverage-1.8.rst>`_)
     - ``96bd91e`` (both revisions)
     - PASS on both, 0 violations
     - not timed
     - not timed
     - not timed
     - 0
     - 0 in the 316 windows of each
     - 13,563
