=====================================================
transition-1.2: data transition behind full adders
=====================================================

Release 1.2's base keeps a data transition of 146.5 ps at SS against its
150 ps limit, where release 1.1 kept 108.9 ps. The pin is the input of an
``INVx5`` (``_069740_``) that hangs alone on the ``SN`` output of the full
adder ``_069739_`` (``FAx1``). Its registers place it in the twiddle
multiplier of lane 0's 64-point stage: it takes ``sample_re`` and
``cosine`` of ``g_lane[0].u_lane.u_ifft.u_twiddle_64`` and feeds
``re_cosine_high[10]`` to ``re_cosine_high[16]``.

.. code-block:: text

   slew/func/SS   0 pins over; worst _069740_/A 0.1465 ns (at most 0.15)   (signoff-5)

Cause
=====

Synthesis maps these loads as ``INVx1``, and they are still ``INVx1`` in
the clock tree database. The setup repair at global routing turns them into
``INVx3`` to ``INVx5``. The base is built for the 0.8138 ns grade, and the
flow reads the port path ``in_cfg`` to ``in_ready`` 44.6 ps short there
(sign-off reads +5.9 ps at that grade). With one end failing, that step
resizes cells all over the design for slack and area, mostly on paths that
met: 6,722 cells, 1,899 of them upward. In release 1.1, built at 0.9042 ns, the same step found no
failing end and resized nothing.

A full adder's output can't follow its load, because ASAP7 has ``FAx1``
only. The flow's last ``repair_design`` runs before that setup repair, and
every ``repair_design`` of the flow keeps no slew margin, so a net that
stays under 150 ps on the flow's estimate is left as it is.

We timed every net at SS on the sign-off extraction and sorted the nets by
the slowest edge at their loads (ps):

.. list-table::
   :header-rows: 1

   * - Nets driven by ``FAx1``
     - 140 to 150
     - 130 to 140
     - 120 to 130
     - 110 to 120
     - 100 to 110
     - 90 to 100
   * - release 1.1 (rebuilt from its tag)
     - 0
     - 0
     - 0
     - 0
     - 0
     - 6
   * - release 1.2 (signoff-5 layout)
     - 3
     - 1
     - 8
     - 3
     - 10
     - 20
   * - release 1.2 with the fix
     - 0
     - 0
     - 0
     - 1
     - 9
     - 18

Every net of 1.2 over 110 ps is an ``FAx1`` output into an inverter that
was ``INVx1`` until the setup repair at global routing (one of the 15 nets
has a second load). No half adder or majority cell shows up. The other
drivers over 90 ps are scan flops (``SDFHx1``, which the scan swap fixes)
and plain logic, all under 101 ps.

Fix
===

``flow/global_route.tcl`` now ends its repairs with
``repair_design -slew_margin 20``, after the hold repair, so that 30 ps of
the limit are kept in hand against the difference between the flow's
estimate and the sign-off extraction. The pass inserted 15 ``BUFx2``, each
on one ``FAx1`` output, and changed no other cell. It works by cell
function and limit, not by instance names. The paths through the new
buffers keep at least +220 ps of setup at 0.9042 ns.

We rebuilt the base from tag ``1.2`` twice with ``NUM_CORES=4
ROUTE_CORES=4``, first with the flow of 1.2 and then with the fix. The first
rebuild gave a DEF identical to signoff-5's (same SHA-256), so its figures
are signoff-5's. The fixed layout was signed off as ``tdoa`` with
``--only timing,electrical``, and all eight checks of that group passed.
The rebuilt 1.2 layout got the parasitics and slack checks, which gave
signoff-5's setup and hold exactly (+96.281 and +9.115 ps).

.. list-table::
   :header-rows: 1

   * - Figure at 1,105.92 MHz
     - 1.2 base
     - 1.2 base with the fix
   * - data transition at SS
     - 146.5 ps (``_069740_/A``)
     - 112.1 ps (``_087468_/A``, ``FAx1`` ``CON``)
   * - ``FAx1`` nets over 120 ps / 110 ps
     - 12 / 15
     - 0 / 1
   * - setup at SS
     - +96.3 ps (``in_cfg`` to ``in_ready``)
     - +96.5 ps (``in_cfg`` to ``in_ready``)
   * - setup at SS between registers
     - +152.0 ps
     - +150.4 ps
   * - hold at FF
     - +9.1 ps
     - +9.5 ps (same pin)
   * - hold buffers, share of cell area
     - 2,756, 1.8%
     - 2,756, 1.8%
   * - cells, cell area (flow's count at final)
     - 77,762, 12,637.9 um2
     - 77,777, 12,639.0 um2
   * - SLVT share
     - 13.3%
     - 13.3%

The worst register path is still the twiddle product
``u_twiddle_64.sample_im[0]`` to ``im_sine_low[16]``, which passes no new
buffer. It lost 1.6 ps through the small placement and routing shifts, so
the 0.8138 ns grade keeps about +60.0 ps between registers (signoff-5:
+61.6 ps). This is the 0.9042 ns figure less 90.4 ps, because the
``tdoa_fast`` level was not run.

Hold from 1.1 to 1.2
====================

Release 1.1 was rebuilt from its tag in the same way, and its timing
checks gave signoff-4's figures again (setup +33.4 ps, hold +11.0 ps). The
worst hold at FF moved to another endpoint. Neither path got worse by
1.9 ps. We timed both endpoints on both layouts, on their sign-off
extractions (ps):

.. list-table::
   :header-rows: 1

   * - Endpoint at FF
     - 1.1
     - 1.2
   * - ``u_solver.u_engine.stage_column[9]`` scan input, from ``divide_index[0]``
     - +11.0 (worst)
     - +53.0
   * - ``g_trp[6].u_bank.g_buffer[1]`` macro ``wd_in[7]``, from ``data_q[7]``
     - +28.9
     - +9.1 (worst)

In 1.1 the solver's scan hop was the worst end, with no cell between the
flops. In 1.2 two repair inverters sit on that hop, and it is far from the
top. The bank write-data pin changed by -19.8 ps:

.. list-table::
   :header-rows: 1

   * - Term of the bank pin's hold slack
     - 1.1
     - 1.2
     - Change of slack
   * - clock at ``data_q[7]``
     - 169.7
     - 170.7
     - +1.0
   * - clock at the macro
     - 214.8
     - 195.8
     - +19.0
   * - common-path credit
     - 21.7
     - 19.5
     - -2.2
   * - data, clock to pin
     - 107.3
     - 69.7
     - -37.6

The macro clock now arrives 19.0 ps earlier, because release 1.2 taps the
gated macro buffers higher up the tree. The tap branches higher, so the
common path is shorter and the credit drops by 2.2 ps. With 19 ps less to
cover, the hold repair put no hold buffer on the pin, where 1.1 had three
(53 ps), and only a setup repair buffer remains. The repair pads to its
12 ps margin on the flow's parasitics: the flow read this pin at +12.05 ps
after routing, and sign-off reads it 2.9 ps lower (2.3 ps lower in 1.1).
The bank write-data pins therefore sit at the flow's margin less that gap,
instead of well above it. The 1,248 fewer hold buffers of 1.2 fit this
picture, but they were not traced pin by pin.

The ECO revision's figures are the base's less its extra 5 ps of
uncertainty in both releases (+6.0 and +4.1 ps), and the 1.1 ECO report
names the same solver scan input, so the same split holds for it.

Not checked
===========

* The ``tdoa_fast`` level and the ECO revision were not run on the fixed
  base. The ECO's own slew repair to 110 ps will still find the 112.1 ps
  net.
* Of the sign-off, only the timing checks ran on the fixed layout. Routing,
  DRC, LVS, power, equivalence and the bench on its netlist did not.
* On the RTL of ``ce3f626`` (the gated delay ways of FFT stages 3 to 5)
  the flow with the fix reached GDS, and the electrical check alone read
  110.4 ps at SS (``rebuffer10370/Y``). There the last ``repair_design``
  found no net over 120 ps and changed nothing, so no run without it was
  made. That RTL has changed again since (``4db6646``).
