============================================
eco-held-2: the ECO revision on the 1.6 base
============================================

The 1.6 base is a new layout, so the ECO stage ran again on it with the
margins of 1.5 (hold 6 ps beyond the 10 ps uncertainty, data transition
target 88 ps, spares within 20 um). On the sign-off extraction of the base
(``tdoa`` of signoff-9) it found 44 nets over 88 ps, the worst at 98.3 ps,
and one hold end at +5.4 ps (``g_trp[4].u_bank.g_buffer[1].u_sram.u_macro
/wd_in[46]``), and connected 14 spares (13 for transition, 1 for hold).

The held-wire step did not close on three of those edits sets:

.. list-table::
   :header-rows: 1

   * - Trial
     - Edits
     - Step that stopped
     - Cause
   * - A
     - 14
     - plan
     - ``_042635_``: its branch to the moved load climbs to M5, and the cut at
       the load would leave a ``VIA45`` hanging above M4 at (135.852,
       24.972), which the step may not take away
   * - B
     - 13
     - held-wire routing, 17 router markers
     - the links of ``_042450_``, ``_057429_``, ``net17635`` and ``net20589``
       next to their spares' pins between held wires (end-of-line, corner
       and cut spacing on M2 to M4, two shorts on M3)
   * - C
     - 9
     - finishing, 38 markers and 32 wiring faults on the final DEF
     - the splice left dead ends on the output net of the spare of
       ``_057692_`` (20) and spacing markers at the spare of ``_042583_``
   * - D
     - 7
     - none
     - 0 router markers in the scratch session and on the final DEF

Each net left out stays between 89.8 and 98.3 ps, under the 110 ps limit
of the ECO revision, so the edit stage now leaves them by name
(``ECO_KEEP_NETS`` in ``flow/eco.mk``) and lists them among the nets short
of the target with the reason "wire that the held-wire step cannot cut".
The revision of trial D connects 7 spares (6 ``BUFx4f`` for transition, one
``BUFx2`` for hold), and the flow's own timing of it reads:

.. code-block:: text

   setup SS +5.51 ps (in_ready; registers and macros +10.36 ps)
   hold FF  +4.48 ps (g_trp[4].u_bank.g_buffer[0].u_sram.u_macro/wd_in[46])
   data slew 102.2 ps at _103969_/A2, limit 110 ps

Not done: the plan's handling of a cut under a high-layer stub and
of a spare pin between dense held wires was not extended, so these seven
nets keep their base wiring. A later metal change that needs one of them
meets the same limit.
