===================================================
eco-held-4: hold margin of the 1.8 base and its ECO
===================================================

The solver's new arithmetic (commit ``41c64ea``) takes the base through
synthesis again, so the ECO stage ran on a new layout. With the flow of
1.7, which repairs hold at global route with a margin of 12 ps over the
constraints' 5 ps, the base came out at +1.5 ps of hold at sign-off (FF,
``signoff run signoff/tdoa.toml --only timing``), on the data inputs of the
bank 1 and bank 6 SRAMs. The global-route estimate put the same pins at
+6.8 ps after the repair, and the flow's final report at +6.1 ps. The
repair had reached its margin, and the last slew repair, detailed routing
and extraction took it back.

On that base the ECO revision, timed with 10 ps of hold uncertainty,
started 0.4 ps short and wanted 64 hold edits at SRAM inputs. The
held-wire step could not cut five of those nets (a ``VIA45`` left hanging
above M4, an old wire that the spare would have had to keep, links with
router markers at the SRAM edge). With the five kept, the revision ended at
+2.44 ps, because a hold buffer on one SRAM input detaches it from a data
net that also feeds the same bit of the bank's other SRAM, whose edge then
comes earlier.

Trials
======

Each trial reran global route to GDS from the same synthesis and placement
(the RTL of ``41c64ea``, in scratch clones), signed off the base's timing
and ran the ECO stage with an empty keep list, adding nets to it until the
stage passed.

.. list-table::
   :header-rows: 1

   * - Hold repair at global route
     - Hold buffers
     - Base hold, FF
     - ECO edits
     - ECO revision hold, FF
   * - margin 12 (1.7)
     - 2,312
     - +1.5 ps
     - 71, the step stops
     - -0.4 ps before edits
   * - margin 12, repeated after the last slew repair
     - 2,490
     - +8.8 ps
     - 33, 78 nets over 88 ps (108.5 ps at ``rebuffer203/Y``)
     - not routed
   * - margin 18
     - 2,772
     - +10.2 ps
     - 8 with 6 nets kept
     - +2.44 ps
   * - margin 24
     - 4,577 (2.6% of cell area)
     - +6.8 ps (a scan input port path), +12.2 ps between registers and
       macros
     - 6, all for transition, with 2 nets kept
     - +5.70 ps

The second row mends the cause, but its extra hold buffers come after the
slew repair and leave 78 nets over the ECO's 88 ps target. The flow now
repairs hold at global route with a margin of 24 ps
(``flow/global_route.tcl``, commit ``44168f9``), which leaves the SRAM
inputs enough hold that the ECO revision needs few hold edits there. The
margin of 24 ps costs 2,265 more hold buffers than 12 ps, 1.3% of the cell
area.

Keep list
=========

The RTL changed once more after these trials (commit ``217a7b8``), so the
base was built again from synthesis with the margin of 24 ps, and the keep
list was filled afresh on it. Its sign-off timing
(``signoff run signoff/tdoa.toml --only timing`` in a scratch clone of
``217a7b8`` with the flow of ``44168f9``) read hold +10.9 ps at FF, on
``g_trp[1].u_bank.g_buffer[1].u_sram.u_macro/wd_in[11]``. The ECO stage
with an empty list:

.. list-table::
   :header-rows: 1

   * - Trial
     - Step that stopped
     - Cause
   * - A
     - plan
     - the cut at a load of ``_048609_`` (transition, 91.9 ps) would leave
       a ``VIA45`` hanging above M4
   * - B
     - plan
     - the same for ``net12198``, which feeds ``wd_in[11]`` (hold)
   * - C
     - held-wire routing, 4 router markers
     - the link of the ``BUFx4f`` on ``_045875_`` (transition, 92.9 ps)
   * - D
     - none
     - 0 router markers, 0 wiring faults, 0 nets changed outside the list

The three nets stand in ``ECO_KEEP_NETS`` (commit ``96bd91e``). Trial D
connects 4 ``BUFx4f`` for transition and no spare for hold. On the base's
extraction with the changed nets extracted again it reads:

.. code-block:: text

   setup SS +5.66 ps (in_ready; registers and macros +12.75 ps)
   hold FF  +5.92 ps (g_trp[1].u_bank.g_buffer[1].u_sram.u_macro/wd_in[11])
   data slew 96.4 ps at _083765_/A, limit 110 ps

The hold figure is that of the kept SRAM input, 0.08 ps short of the 6 ps
margin. Two transition nets stay at 91.9 and 92.9 ps, under the
revision's 110 ps.

Not done: the held-wire step still cannot cut under a high-layer stub or
link a spare pin between dense held wires, and the ECO stage does not time
the other SRAM input that a hold edit's data net feeds.
