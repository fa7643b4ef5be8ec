============================================
eco-held-3: the ECO revision on the 1.7 base
============================================

The 1.7 base is a new layout (the solver's arithmetic changed), so the ECO
stage ran again on it with the margins of 1.6 (hold 6 ps beyond the 10 ps
uncertainty, data transition target 88 ps, spares within 20 um). On the
base's sign-off extraction (``signoff run signoff/tdoa.toml --only
slack,clocks,electrical`` on commit ``8b41668``) it found 31 nets over
88 ps, the worst at 94.1 ps, and hold ends at the data inputs of the bank 5
SRAMs from +4.25 ps (``g_trp[5].u_bank.g_buffer[1].u_sram.u_macro
/wd_in[36]``). The list of nets that the edit stage leaves, written for the
1.6 base, named nets of that layout, so it was emptied and filled again:

.. list-table::
   :header-rows: 1

   * - Trial
     - Edits
     - Step that stopped
     - Cause
   * - A
     - 11
     - plan
     - ``net102``: the cut at the SRAM pin would leave a ``VIA45`` hanging
       above M4 at (298.956, 14.556). The keep list covered transition nets
       only, so a hold pin on it was still edited
   * - B, C
     - 11
     - plan
     - the same for ``net11325`` and ``net11332`` (bank 5 data inputs,
       hold), once hold pins on kept nets were left as well
   * - D
     - 9
     - held-wire routing, 7 router markers
     - the link of ``net11328`` at its ``BUFx2`` spare (cut spacing on V3,
       a short on M4) and the link of ``_022684_`` at its ``BUFx4f`` (end of
       line on M3)
   * - E
     - 7
     - none (0 markers), but the finishing stage read 110.7 ps at
       ``rebuffer1914/A``
     - the ``BUFx4f`` on ``net10567`` drives the old wire through a 14.1 um
       link, against the 110 ps limit of the revision
   * - F
     - 6
     - none
     - 0 router markers, 0 wiring faults, 0 nets changed outside the list

The six nets stand in ``ECO_KEEP_NETS`` of ``flow/eco.mk`` (commit
``c2817c1``), and a hold end on a kept net is now left and listed like a
transition net. Trial F connects 3 ``BUFx4f`` for transition and 3 spares
for hold, and the splice joins 17 changed nets with 119.12 um of new wire
in 12 routes, 26.51 um at most (``spare_26_bufx2_0_y``). Its timing on the base's
sign-off extraction with the changed nets extracted again:

.. code-block:: text

   setup SS +5.47 ps (in_ready; registers and macros +18.88 ps)
   hold FF  +4.25 ps (g_trp[5].u_bank.g_buffer[1].u_sram.u_macro/wd_in[36])

The hold figure is that of the SRAM inputs left unedited, so the revision
keeps 4.25 ps beyond its uncertainty, not the 6 ps margin. The transition
nets left stay at 94.1 ps and below.

The two check cases of the wire comparison and of the wiring named nets of
the 1.6 revision. They now pick the first spare output of the change with an
M5 segment or a ``VIA34`` (``tests/cases/spares/pick_net.py``), and both
failed as intended on this revision (``make eco_wires_case
eco_wiring_case``).

Not done: the held-wire step still cannot cut under a high-layer stub or
link a spare pin between dense held wires, so the SRAM inputs of bank 5
keep their base wiring and hold margin.
