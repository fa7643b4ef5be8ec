=====================================================
power-1: clock gates on the bank and FFT macro clocks
=====================================================

Release 1.0 spent 139.0 mW on the workload at TT (signoff-3). The
per-instance table of that run, split by ``scripts/power_groups.py``, put
72.8 mW in the bank and FFT macros' Liberty power, nearly all of it clock
pin energy, which the macros' Liberty charges on every edge whatever the
enable says. The banks are enabled in 6.6% of cycles and each FFT macro
port in about every second cycle of a busy lane. Release 1.1 gates each
bank macro clock and each FFT macro port clock by the register that drives
that macro's own enable pin (commit ``4498717``, plan in the specification
under *Clock gating of the macros*).

We made three layouts, all from the same RTL and all signed off whole:

* ``route-7`` (sign-off run ``base11a``, commit ``70a49bb``) swapped each
  macro gate to ``ICGx8DC`` SLVT and hung it on the parent net of the
  nearest register leaf in place of the macro's leaf buffer.
* ``route-8`` (sign-off run ``base11b``, commit ``13050f6``) keeps the
  macro's ``BUFx12`` leaf buffer of release 1.0 and puts the gate between
  it and the macro pin.
* ``route-9`` (sign-off run ``base11c``, signoff-4, commit ``9fcd893``) is
  route-8 with every pin at its release 1.0 place. The pin placer had moved
  154 of 177 pins by a few um in route-7 and route-8.

Power by group
==============

All figures are from the sign-off's power check on the workload run at TT,
split by ``scripts/power_groups.py``. The macro figures are estimates, since
the macros have typical-only Liberty views.

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - 1.0, signoff-3
     - route-7, base11a
     - route-8, base11b
     - route-9, base11c
   * - bank macros
     - 49.71
     - 5.28
     - 5.28
     - 5.28
   * - FFT delay-line macros
     - 23.07
     - 11.85
     - 11.85
     - 11.85
   * - solver stores
     - 0.58
     - 0.58
     - 0.58
     - 0.58
   * - per-macro figures of the specification
     - 26.20
     - 26.20
     - 26.20
     - 26.20
   * - flops, FFT stages 3 to 5
     - 10.11
     - 10.11
     - 10.11
     - 10.11
   * - flops, solver
     - 0.22
     - 0.22
     - 0.22
     - 0.22
   * - flops, other
     - 13.14
     - 13.15
     - 13.17
     - 13.16
   * - clock gates
     - 0.01
     - 0.16
     - 0.14
     - 0.14
   * - clock tree buffers
     - 7.64
     - 7.21
     - 7.45
     - 7.52
   * - combinational and repair cells
     - 8.35
     - 8.27
     - 8.43
     - 8.42
   * - total (sign-off ``power_mw``)
     - 139.03
     - 83.04
     - 83.44
     - 83.47

The gates took 55.6 mW off, as the plan estimated (about 83 mW).
Route-9 differs from route-8 in its pins and repairs only. The
flip-flop delay lines of FFT stages 3 to 5 (10.1 mW) were not touched,
because the goal of 90 mW was met without them. With no traffic after reset
(``make idle_power``, 2,000 cycles) the 1.0 layout draws 81.6 mW and
route-9 34.0 mW (sign-off run ``base11c``; route-8 gave the same), of
which 26.2 mW are the specification's fixed per-macro figures.

What the gates cost
===================

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - 1.0, signoff-3
     - route-7
     - route-8
     - route-9
   * - setup slack, SS
     - +32.4 ps
     - +32.1 ps
     - +25.0 ps
     - +33.4 ps
   * - hold slack, FF
     - +2.5 ps
     - +11.7 ps
     - +11.5 ps
     - +11.0 ps
   * - clock skew, worst corner
     - 19.6 ps
     - 36.4 ps
     - 21.2 ps
     - 25.4 ps
   * - port-register skew
     - 5.1 ps
     - 15.4 ps
     - 4.2 ps
     - 13.2 ps
   * - clock transition at the registers, TT
     - 33.0 ps
     - 34.1 ps
     - 34.9 ps
     - 34.0 ps
   * - placed cells
     - 76,522
     - 76,122
     - 77,470
     - 77,600
   * - hold buffers, share of cell area (own check)
     - 1.81%
     - 1.76%
     - 2.53%
     - 2.79%
   * - static IR drop
     - 1.63%
     - 1.01%
     - 1.01%
     - 1.01%

The worst setup path of route-8 is inside the W8 multiplier of lane 0
(``u_w8_64.difference[4]`` to ``u_w8_64.out_re[9]``), and that of route-9
in the twiddle unit of lane 0 (``u_twiddle_512.cosine[3]``), as in 1.0, not
on a macro path. The macro read paths keep ample setup slack at SS. In route-7 the least was
+60 ps (FFT 64x64 macro into stage 2) and +150 ps from the banks into the
crossbar.

What failed
===========

Route-7 passed the sign-off, but the ECO stage's report on its sign-off
extraction showed 80.4 ps of transition at the clock input of the TRP 2
bank gate, and eleven macro gate inputs over 60 ps (TRP 2 to 5 banks, lane
0 FFT macros):

.. code-block:: text

   data slew 80.4 ps at g_trp[2].u_bank.g_buffer[0].u_sram.u_gate.u_icg/CLK, limit 60 ps

The ``ICGx8DC`` clock input is 5.9 fF against 1.2 fF for the ``BUFx12``
that it replaced, and four of them hung on one parent net. The sign-off's
clock transition check reads the register clock pins only (34.1 ps at TT),
and our own target check, on its own extraction, read 54.1 ps at the worst
clock pin. Route-8 restores the leaf buffer in front of each gate. The
target check now reads the sign-off's SS extraction when it is newer than
the database, and gives 46.1 ps at the worst clock pin of route-8, none of
19,196 over 60 ps. The macros are now clocked about 30 ps later than in
1.0, which cost 1,007 more hold buffers on the macro inputs (2,658 to
3,665) and setup at the FFT macro outputs, within the figures above.
