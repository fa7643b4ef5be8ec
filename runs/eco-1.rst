=========================================
eco-1: hold and transition ECO of route-6
=========================================

eco-1 is the ECO revision ``tdoa_eco``: the ECO stage run into ``build/eco``
on route-6, the frozen start, with the SPEF of its whole sign-off
(signoff-3), the ECO constraints and the stage's own margins.

.. code-block:: text

   make eco SIGNOFF_BASE=build/signoff/base3

Plan
====

The specification allows edits on 4% of the base's cells, 3,043 of route-6's
76,095. The stage stops above half of that (1,521). By class (eco-sizing):

.. list-table::
   :header-rows: 1

   * - Class
     - Misses under the ECO limits
     - Planned repair
     - Cells from the budget
   * - scan
     - 1: ``scan_in[4]`` to the first flop of chain 4, -2.47 ps at FF
     - a hold buffer on the scan-in path ahead of the flop's own net
     - 1
   * - crossbar and bank read
     - 1 net at 110.5 ps
     - a larger driver
     - 1
   * - macro inputs
     - none (worst hold +4.92 ps, worst net 109.1 ps)
     - the 109.1 ps net by the slew margin
     - 1
   * - macro outputs to operand and lane registers
     - none
     - none
     - 0
   * - ports
     - none at sign-off
     - none; the ``in_ready`` cone is kept from the repairs (see below)
     - 0
   * - other
     - none
     - none
     - 0

The stage repairs against the ECO limits with a margin that covers the small
difference between the flow's estimate of an edited net and the sign-off's
extraction: 2 ps of hold, 2% of the slew limit (107.8 ps), and 10 ps of
setup kept at SS.

What the stage did
==================

.. code-block:: text

   frozen: 18766 cells (macros, flops, clock tree, 14 in the in_ready cone), 19994 nets (clock, scan, in_ready cone)
     FF hold endpoints under 2 ps after repair: 1 (in_ready -0.54)
   edits: 1 cells added, 1 resized, 1 swapped in threshold voltage; 3 of 76095 base cells (0.00%), cap 1521
   start cells moved: 0
   nets touched 6, rerouted 8 (4 outside the touched nets), router markers 0
     rerouted outside the touched nets: _018907_ _019307_ _024702_ net163

.. list-table::
   :header-rows: 1

   * - Cell
     - Change
     - Reason
   * - ``hold20108``
     - new ``BUFx2_ASAP7_75t_R`` between the port buffer of ``scan_in[4]`` and the base's hold buffer
     - scan-in hold of chain 4
   * - ``rebuffer2610``
     - ``INVx1_ASAP7_75t_SL`` to ``INVx2_ASAP7_75t_SL``
     - crossbar net at 110.5 ps
   * - ``rebuffer14388``
     - ``BUFx2_ASAP7_75t_R`` to ``BUFx2_ASAP7_75t_SL``, in place
     - write data of bank 3 buffer 0 at 109.1 ps

The net into the scan input itself is frozen and keeps its driver, so the
chain's connections are those of route-6.

The first run of the stage made a fourth edit. It resized the ``in_ready``
output buffer (``output11957``, ``BUFx3_ASAP7_75t_SL`` to
``BUFx2_ASAP7_75t_R``) for an ``in_cfg`` to ``in_ready`` hold miss that
sign-off does not see. The place-and-route tool times that port-to-port
path about 29 ps worse at FF than sign-off (eco-sizing) and read -0.5 ps,
while sign-off reads +24.5 ps with 10 ps of uncertainty. The resize cost
17.7 ps of the path's setup at SS. We then kept the 14 cells of the
``in_ready`` cone from the repairs, and the run recorded here leaves the
path as route-6 has it. The stage still reports the -0.54 ps that its own
timer reads there.

No start cell moved. The router shifted wires of four neighbouring nets to
make room. The stage took 23 s at eight threads, and the GDS 10 s more. A
second ``make eco`` with no change in its inputs only printed the report.

Results
=======

Sign-off figures of route-6 are from signoff-3 with the hold uncertainty
moved to 10 ps. Those of eco-1 are from the whole sign-off of the ECO
revision (signoff-eco-1), which passed.

=============================================  ==========  ==========
Figure                                         route-6     eco-1
=============================================  ==========  ==========
Setup slack, SS (ps)                           +32.43      +32.43
Hold slack, FF, 10 ps uncertainty (ps)         -2.47       +4.92
Worst data slew, SS (ps)                       110.5       106.5
Hold endpoints under 0, FF                     1           0
Data nets over 110 ps, SS                      1           0
in_cfg to in_ready setup, SS (ps)              +76.2       +76.2
Cells (no taps or fill)                        76,095      76,096
Edits against the 4% budget                    -           3
Router markers                                 0           0
=============================================  ==========  ==========

``frozen``, with ports, pins, pin order, outline, clock tree, logic and
placement kept, passed. The worst hold at FF is now at the write data of
bank 7 buffer 1 (``wd_in[10]``, +4.9 ps), which was +4.92 ps before the ECO
too, and the worst net is ``rebuffer14647`` at 106.5 ps.

Route-5 without edits
=====================

Before route-6 replaced it, the stage ran on route-5 into the same folder.
route-5 misses nothing under the ECO limits, and the stage made no edit: the
repair left only ``in_ready`` under its margin, which it refused to pad
because that would take setup from ``in_last``. The DEF and netlist it
wrote equal route-5's byte for byte, and ``strmcmp`` found the GDS equal. On
that revision the sign-off's ``frozen`` check could not run, and so failed:

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 14 s
           error run: frozen.start is the final layout itself

``slack``, ``electrical`` and ``routing`` passed there. A revision without
edits can pass ``frozen`` only if the check accepts a layout equal to its
start.

The whole sign-off of this revision and the own checks on it are in
signoff-eco-1.
