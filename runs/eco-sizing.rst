=========================================================
eco-sizing: route-5 and route-6 against the ECO's limits
=========================================================

The ECO revision raises the hold uncertainty from 5 to 10 ps at SS and FF on
both clocks and in both modes, and lowers the data transition limit from 150
to 110 ps. Before planning the ECO we counted what the base misses under
these limits, by class of path and net, and how much lies close to them:
first on route-5 (signoff-2), then on route-6 (signoff-3), which replaced it
as the frozen start of the ECO revision.

What was read
=============

* The sign-off reports of the base's whole run: the slack of every hold
  endpoint in both modes at SS and FF, and the worst data slew of both modes
  at SS. The hold uncertainty that each report was timed with (5 ps) is read
  from the same report and the difference taken off.
* Our own timing of the base with the ECO constraints (``constraints/eco.sdc``
  after the mode SDC and ``constraints/tdoa.sdc``), one session for each mode
  at SS and FF: the base's final netlist, the libraries as the flow reads
  them, the sign-off's SPEF of each corner and the sign-off modes, with
  ``scan_en`` held by case analysis.

``make eco_sizing SIGNOFF_BASE=<sign-off folder>`` runs both. The four
sessions took 51 to 74 s each, under 2 minutes with ``-j4``. They run in
OpenROAD, not in the place-and-route tool, which reads port-to-port paths
differently (see the last section). For route-5, make was given a build
folder of links to route-5's final files and ``-o`` on the database, and
rebuilt nothing.

A session stops when a SPEF is missing, and when loaded nets of the netlist
have no parasitics in it. Both were seen: with no sign-off folder, and with
the eco-0 netlist against route-5's SPEF (137 nets without parasitics).

Classes
=======

A hold endpoint takes the first class that fits its worst path, and a net
the first that fits its pins.

.. list-table::
   :header-rows: 1

   * - Class
     - Hold endpoint
     - Net
   * - scan
     - a scan input (``SI``, ``SE``) or a scan port at either end
     - a scan port, or only scan inputs as loads
   * - ports
     - any other port at either end
     - any other port
   * - macro inputs
     - a macro pin
     - a macro input among its loads
   * - crossbar and bank read
     - an operand register, from a register
     - behind a bank output, up to the operand registers
   * - macro outputs to operand and lane registers
     - an operand or lane register, from a macro output
     - behind an FFT delay-line or solver macro output
   * - other
     - the rest
     - the rest

Misses under the ECO limits
===========================

No endpoint misses hold at SS on either base, and no class not listed here
has a miss. The sign-off's slew report lists only pins over its own 150 ps
limit, so for slew the counts are our own. The sign-off's worst pin gives
the same figure.

.. list-table::
   :header-rows: 1

   * - Class
     - route-5, hold < 0 at FF
     - route-5, slew > 110 ps at SS
     - route-6, hold < 0 at FF
     - route-6, slew > 110 ps at SS
   * - crossbar and bank read
     - 0
     - 0
     - 0
     - 1
   * - macro inputs
     - 0
     - 0
     - 0
     - 0
   * - scan
     - 0
     - 0
     - 1
     - 0

.. code-block:: text

   route-5  worst hold FF: +4.87 ps (func) g_trp[1].u_bank.g_buffer[1].u_sram.u_macro/wd_in[4] from g_trp[1].u_bank.data_q[4]$_DFF_P_/QN
   route-5  worst hold SS: +23.80 ps (func) g_lane[0].u_lane.u_ifft.stage3_half$_DFF_P_/SI
   route-5  worst data slew SS func: 105.7 ps at _096350_/A
   route-6  worst hold FF: -2.47 ps (func) g_lane[0].u_lane.u_ifft.u_stage4.delay[14][13]$_DFF_P_/SI from scan_in[4]
   route-6  worst hold SS: +14.98 ps (func) the same endpoint
   route-6  worst data slew SS func: 110.5 ps at rebuffer2608/A

route-5 misses nothing: its worst hold (+9.87 ps with 5 ps) keeps +4.87 ps
and its worst net is 4.3 ps under the limit. route-6 misses twice. The scan
input of lane 0's FFT stage 4 that chain 4 enters first is fed from
``scan_in[4]`` on the west edge through the port buffer and one hold buffer
of the base, and misses by 2.47 ps at FF. A net of the operand crossbar,
driven by an SLVT inverter at x 96.6 um, y 4.6 um, between the banks of
TRPs 1 and 2, reaches 110.5 ps. Setup does not change with these limits:
+40.6 ps on route-5 and +32.4 ps on route-6, at SS.

Near misses
===========

Endpoints within 5 and 10 ps of the hold limit at FF, and nets within 5 and
10 ps of the slew limit at SS, from our own timing. No endpoint of either
base comes within 10 ps of the hold limit at SS. Classes with nothing in any
column are left out.

.. list-table::
   :header-rows: 1

   * - Class
     - Hold 0 to 5 ps
     - Hold 5 to 10 ps
     - Slew 105 to 110 ps
     - Slew 100 to 105 ps
   * - route-5, crossbar and bank read
     - 0
     - 0
     - 0
     - 1
   * - route-5, macro inputs
     - 2
     - 61
     - 3
     - 5
   * - route-5, scan
     - 0
     - 28
     - 0
     - 0
   * - route-5, other
     - 0
     - 0
     - 1
     - 4
   * - route-6, crossbar and bank read
     - 0
     - 0
     - 0
     - 3
   * - route-6, macro inputs
     - 1
     - 16
     - 4
     - 6
   * - route-6, scan
     - 0
     - 26
     - 0
     - 0

The closest on route-6, with the macro's or the driver's origin:

.. code-block:: text

   +4.92 FF  g_trp[7].u_bank.g_buffer[1].u_sram.u_macro/wd_in[10]  (413.9, 2.2)   bank 7 buffer 1  from g_trp[7].u_bank.data_q[10]$_DFF_P_/QN
   +5.53 FF  g_trp[7].u_bank.g_buffer[1].u_sram.u_macro/wd_in[12]  (413.9, 2.2)   bank 7 buffer 1  from g_trp[7].u_bank.data_q[12]$_DFF_P_/QN
   +6.72 FF  g_lane[1].u_lane.u_ifft.u_stage4.delay[25][18]$_DFF_P_/SI  (375.5, 32.7)  lane 1
   109.1  net net14372  at rebuffer14388/Y  driver rebuffer14388/Y  (180.8, 28.9)  macro_inputs  bank 3 buffer 0
   106.3  net net14631  at rebuffer14647/Y  driver rebuffer14647/Y  (180.5, 29.2)  macro_inputs  bank 3 buffer 0
   105.5  net net100    at rebuffer100/Y    driver rebuffer100/Y    (365.7, 28.6)  macro_inputs  bank 6 buffer 0

Where they sit
==============

* Hold at the macro inputs is the write side of the banks: each ``wd_in`` pin
  is fed from its ``data_q`` flop through an inverter and the hold buffers
  that the base flow added. On route-6, 10 of the 17 pins within 10 ps are
  on bank 7 buffer 1 (x 413.9 um) and bank 6 buffer 0 (x 347.1 um), and two
  are ``wdata_in`` pins of lane 0's 64x64 FFT macro (x 103 um, north band).
  On route-5 they were on bank 1 buffer 1 (28 of 63) and bank 6 buffer 1.
* The scan endpoints within 10 ps are chain inputs, most of them in the FFT
  delay stages: on route-6, 12 in lane 1 (x 217 to 378 um), 7 in lane 0
  (x 33 to 79 um), 5 in the solver, one each in the scheduler and the
  ingress.
* The slowest data nets are the repeaters on the write data of the banks,
  just north of the macros (y 28 to 30 um): bank 3 buffer 0 on route-6
  (x 181 um, three nets over 102 ps), bank 4 on route-5 (x 254 to 262 um).
  On route-6 three more crossbar nets lie between 103 and 105 ps (x 198 to
  298 um, y 6 to 10 um). On route-5, three full-adder sum nets in the FFT
  twiddle products and a net of the solver's divider come within 10 ps.
* On route-5 the ingress flop ``u_packer.bank_write_data[24]`` drives a net
  of 102.9 ps to bank 0 that also feeds a scan input. The ECO stage keeps
  such nets untouched, so it could not repair a miss there.

For the ECO plan, route-5 needs no cell from the 4% budget (about 3,000
cells), and route-6 needs a few: one hold repair on the scan-in path of
chain 4 and one repair of the crossbar net (eco-1).

Agreement with the sign-off
===========================

On both bases every one of the 37,377 hold endpoints was found in both.
Between registers and macros our slack equals the sign-off's less 5 ps
within 0.013 ps. On port paths it is up to 2.4 ps (route-5) and 3.7 ps
(route-6) lower, at ``scan_out[0]`` and ``scan_out[1]``, and only in shift
mode: the
sign-off times the clock gates from a copy of the sequential library
without the ``when`` conditions on the gate's clock arcs, and we read the
library as the flow does. Worst setup and worst slew agree to 0.01 ps.

The place-and-route tool, in which the ECO stage runs, reads the port-to-port
path ``in_cfg`` to ``in_ready`` about 29 ps worse at FF and 47 ps worse at
SS on route-5: it derates the reference register's clock path early at the
launch and late at the capture. With 10 ps of uncertainty it reads -4.74 ps
of hold at FF there, where the sign-off reads +24.5 ps. Paths from an input
port to a register read a few ps apart, either way: -4.42 ps on route-6's
scan-in miss against -2.47 ps, and +9.39 ps against +6.55 ps on the worst
scan input of eco-0. Between registers and macros it agrees with ours
(+4.87 ps of hold at FF on route-5, and +40.41 ps of setup at SS against our
+40.63 ps).

Not checked here: the TT corner, and clock slew, whose 60 ps limit the ECO
does not change.
