=====================================================
signoff-5: release 1.2, both revisions at both grades
=====================================================

``make signoff SIGNOFF_FLAGS=--record`` on commit ``51150dd`` (with the own-check
changes of ``a468e52`` and ``a843280`` in place for its own checks) rebuilt the base
from synthesis at 0.8138 ns to GDS (about 3 minutes), signed it off as
``tdoa`` (1,105.92 MHz) and ``tdoa_fast`` (1,228.8 MHz), ran the own checks,
built the ECO on the base's sign-off extraction and signed the ECO's GDS
off as ``tdoa_eco`` and ``tdoa_fast_eco``. The RTL is that of ``b6dd1f2``.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup at SS
     - Hold at FF
     - Power at TT
   * - ``tdoa``
     - SIGNOFF PASS, 28 checks
     - +96.3 ps (``in_cfg`` to ``in_ready``)
     - +9.1 ps
     - 85.3 mW
   * - ``tdoa_fast``
     - SIGNOFF PASS, 28 checks
     - +5.9 ps (``in_cfg`` to ``in_ready``), +61.6 ps between registers
     - +9.1 ps
     - 91.5 mW
   * - ``tdoa_eco``
     - SIGNOFF PASS, 29 checks
     - +96.3 ps
     - +4.1 ps (10 ps uncertainty)
     - 85.3 mW
   * - ``tdoa_fast_eco``
     - SIGNOFF PASS, 29 checks
     - +5.9 ps, +61.6 ps between registers
     - +4.1 ps (10 ps uncertainty)
     - 91.5 mW

The worst register path at 0.8138 ns is a single twiddle product::

    setup slack, core_clk registers | func | +61.6 ps | SS
    g_lane[0].u_lane.u_ifft.u_twiddle_64.sample_im[0]$_DFF_P_/QN to
    g_lane[0].u_lane.u_ifft.u_twiddle_64.im_sine_low[16]$_DFF_P_/D

The port path ``in_cfg`` to ``in_ready`` binds the faster grade. It passes
the input buffer, the ``NOR2`` and ``AOI21`` of the port gate and the output
buffer in 62.9 ps of the 68.8 ps that the budgets leave.

Clock tree and hold
===================

The tree step tapped each gated macro's buffer where its clock came nearest
the mean register arrival at SS, while the edge at the buffer stayed under
55 ps in the flow's estimate::

    mean core_clk register arrival at SS 321.0 ps
    g_trp\[0\].u_bank.g_buffer\[0\].u_sram.u_macro/clk            +39.0 ps
    g_trp\[4\].u_bank.g_buffer\[1\].u_sram.u_macro/clk             -2.1 ps
    macro pins 26, offset from -2.1 to +39.0 ps, mean +9.4 ps

Four bank pins at the west end keep the tap of release 1.1 (+34 to +39 ps),
because a tap higher up gave 64 to 110 ps at their buffers. In the first
build of this commit's layout, without that guard, the own check of the
targets read 90.6 ps there at SS and failed, while the sign-off's clock
check, which reads register pins only, passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (signoff-4, signoff-eco-2)
     - Release 1.2
   * - hold buffers, cells and share of cell area
     - 4,004, 2.79%
     - 2,756, 1.79%
   * - SLVT share of cells
     - 7.4%
     - 13.2%
   * - cells placed, cell area
     - 77,600, 12,425 um2
     - 78,190, 12,657 um2
   * - ``core_clk`` insertion at SS, skew, port skew
     - 278.6, 25.4, 13.2 ps
     - 280.3, 25.7, 14.1 ps
   * - setup at 1,105.92 MHz
     - +33.4 ps
     - +96.3 ps
   * - wire length
     - 426,708 um
     - 441,899 um
   * - hold at FF, base / ECO revision (5 / 10 ps uncertainty)
     - +11.0 / +6.0 ps
     - +9.1 / +4.1 ps
   * - ``l2_clk`` hold at FF, base / ECO revision
     - +19.1 / +14.1 ps
     - +16.5 / +11.5 ps
   * - ``in_*`` hold at FF, base / ECO revision
     - +25.5 / +20.5 ps
     - +20.5 / +15.5 ps
   * - data transition at SS, base / ECO revision (limits 150 / 110 ps)
     - 108.9 / 106.6 ps
     - 146.5 / 107.8 ps
   * - clock transition, register pins at TT / every clock pin at SS
     - 34.0 / 49.4 ps
     - 31.3 / 51.7 ps
   * - static IR drop at TT, VDD / VSS, 1,105.92 MHz
     - 0.98% / 1.01%
     - 0.98% / 1.01%
   * - workload power at TT, 1,105.92 MHz
     - 83.5 mW
     - 85.3 mW

Every figure of the table meets its limit in both releases. Worse than in
1.1, and still within the limits: hold at FF (1.9 ps less on both
revisions, with 1,248 fewer hold buffers), the base's data transition
(146.5 ps at ``_069740_/A`` against the base's 150 ps, which the ECO
revision brings to 107.8 ps against its 110 ps), the clock transition at
every clock pin at SS (2.3 ps more), the SLVT share (13.2% against
35%) and the workload power at 1,105.92 MHz (1.8 mW more, with the 1.2
registers, against the 90 mW goal). The largest latency over the bench runs
is 8,624 cycles, in the re-solve case that the 1.2 review added, against
8,537 in 1.1's double close, which now takes 8,235 (against 9,000;
*Speed grades* in the specification). The 1.1 figures are from its README table at ``2d7c160``; no
further run was made to split the hold change by cause.

Power by group
==============

``scripts/power_groups.py`` on the workload of each grade, TT, mW:

.. list-table::
   :header-rows: 1

   * - Group
     - 1,105.92 MHz
     - 1,228.8 MHz
   * - bank macros
     - 5.27
     - 5.63
   * - FFT delay-line macros
     - 11.84
     - 13.10
   * - solver stores
     - 0.63
     - 0.67
   * - per-macro figures of the specification
     - 26.20
     - 26.20
   * - flops, FFT stages 3 to 5
     - 10.11
     - 11.23
   * - flops, solver
     - 0.24
     - 0.27
   * - flops, other
     - 13.93
     - 15.47
   * - clock gates
     - 0.14
     - 0.15
   * - clock tree buffers
     - 7.83
     - 8.69
   * - combinational and repair cells
     - 9.10
     - 10.10
   * - total
     - 85.28
     - 91.49

The faster grade is 1.5 mW over the 90 mW that the goal sets for the slower
one. The flip-flop delay lines of FFT stages 3 to 5 (11.2 mW) remain the
lever. Idle after reset (``make idle_power``, ``make idle_power_fast``):
34.04 mW and 34.56 mW.

ECO
===

The ECO on the new base added 17 ``BUFx2`` and swapped one cell in
threshold voltage, 18 of 77,762 base cells (0.02%), with setup kept at
0.8138 ns. The data transition went from 146.5 ps to 107.8 ps at SS against
the ECO revision's 110 ps, and hold at FF is +4.1 ps with the 10 ps uncertainty. The ECO report times ``in_ready`` about 40 ps worse than the
sign-off, as in release 1.1, and keeps that cone frozen.

Not run here: the DRC of the windows that the sign-off's draws leave
(drc-coverage-1.2), and the hand-off, which the release run makes.
