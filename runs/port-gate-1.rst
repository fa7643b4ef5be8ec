===========================================
port-gate-1: a tag compare on the in_ready path
===========================================

The first repair of the tag-close latency held a data beat with a new tag at
the pins on the close token, which put ``in_occ`` into the pin-to-pin path to
``in_ready``. At 1,228.8 MHz that path has 0.8138 - 2 x 0.360 - 0.025 =
68.8 ps. The port gate was ``AOI221(in_last, held, held_tag, differs,
blocked)`` with ``differs`` a ``NAND4`` of four ``XNOR2(in_occ[i],
pins_tag[i])``, all SLVT, between the flow's port buffers.

Placement of that RTL (flow of ``2d48495`` with the RTL in the working tree,
estimated parasitics, the layout timer's virtual port clock):

.. code-block:: text

   360.00  360.00 v input external delay
    24.31  386.89 v input12128/Y (BUFx3_ASAP7_75t_SL)
    23.05  409.94 v u_ingress.u_ready_gate.g_same[1].u_same/Y (XNOR2x1_ASAP7_75t_SL)
    14.25  424.19 ^ u_ingress.u_ready_gate.u_differs/Y (NAND4xp75_ASAP7_75t_SL)
    19.72  443.91 v u_ingress.u_ready_gate.u_ready/Y (AOI221x1_ASAP7_75t_SL)
    17.32  461.23 ^ _093909_/Y (INVx2_ASAP7_75t_SL)
     5.45  466.68 v _093910_/Y (INVx4_ASAP7_75t_SL)
    21.92  488.60 v output12154/Y (BUFx3_ASAP7_75t_SL)
           -60.43   slack (VIOLATED)

``in_cfg`` to ``in_ready`` was -34.4 ps through the same ``AOI221``. We then
timed candidate gates alone in the static timer at SS with the 5% late
derate, the port driver ``BUFx4_ASAP7_75t_R``, 4 fF on the output, 25 ps
uncertainty and no port buffer or wire:

.. list-table::
   :header-rows: 1

   * - Gate
     - ``in_last``
     - ``in_cfg``
     - ``in_occ``
   * - ``AOI221`` last, as placed
     - +30.2
     - +17.8
     - -7.2
   * - ``AO21`` and ``AOI21`` last, ``XNOR2x1``, ``NAND4xp75``
     - +19.3
     - +6.2
     - +1.2 (66.7 ps from pin to pin)
   * - the same with ``XNOR2x2``
     - +19.3
     - +6.2
     - -0.9
   * - the same with an inverter pair on the output
     - +9.6
     - -3.5
     - -7.3

Even the best gate left 2.1 ps for the wires and both port buffers, which
took 43 ps together in the placement, so the compare was moved off the
path: while an occasion was open and no token held, a data beat was
compared in the first cycle it was offered and taken in the next. The port
gate became ``AOI21(in_last, NOR2(in_cfg, token), OAI21(in_cfg, pass,
free))``.

Placement showed two changes that the flow made to the gate: the repair
inside timing-driven global placement put an LVT master on the ``OAI21``
and a ``BUFx3`` behind the ``AOI21`` (``in_cfg`` -25.6 ps). Holding the
gate's cells from the start of placement also kept ``buffer_ports`` from
buffering its pins. That layout gave +21.0 ps at the end of the flow, but
the sign-off's electrical check failed it:

.. code-block:: text

   fail port_buffers: 3 ports meet logic with no buffer or pad between: in_cfg, in_last, in_ready

With the hold lifted around ``buffer_ports``, the port buffers sized up
(``BUFx4f`` in, ``BUFx6f`` out, about 1.6 ps at placement) and the pins'
copies for the rest of the ingress moved behind two ``BUFx2`` of the gate,
the sign-off's slack check (``--only slack,electrical`` at 0.8138 ns) read:

.. code-block:: text

   fail output_setup/func/SS: -0.000863 ns (at least 0), in_cfg to in_ready
        0.0028  in_cfg (in)
        0.0201  input12425/Y (BUFx4f_ASAP7_75t_SL)
        0.0130  u_ingress.u_ready_gate.u_stop/Y (OAI21x1_ASAP7_75t_SL)
        0.0127  u_ingress.u_ready_gate.u_ready/Y (AOI21x1_ASAP7_75t_SL)
        0.0204  output12518/Y (BUFx6f_ASAP7_75t_SL)

With ``in_last`` in the gate, ``in_cfg`` needs two cells before the last
one, and the two port buffers take 40 ps of the 68.8 ps. Timed alone in the
same way, every gate of that kind we tried (``AOI211``, ``AOI22`` with a
``NAND2``, an ``OR2`` or ``AO21`` in front of ``in_last``) gave one of the two
pins less than 5 ps before wire, against 3.2 ps for the gate above. So
``in_last`` left the path as well: without the token, every data beat is
examined one cycle ahead and taken in its second cycle if it closes
nothing, and ``in_ready`` is ``OA21x2(pass, in_cfg, free)`` between the port
buffers.

.. list-table::
   :header-rows: 1

   * - Gate
     - alone, no wire
     - placement
     - end of flow
   * - ``AOI21``, ``NOR2`` and ``OAI21``, port buffers
     - +3.2 ps
     - -4.6 ps
     - -1.3 ps (sign-off -0.9 ps)
   * - ``OA21x2``, port buffers
     - +7.2 ps
     - +4.0 ps
     - +5.5 ps

Not done: the compare gate was not placed and routed without port buffers,
since the sign-off requires them.
