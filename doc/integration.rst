=================
Integration notes
=================

``tdoa`` is a flat hard block for the DU baseband. The SoC places four
copies, one per 100 MHz carrier, each between the channel-estimation
cluster (south) and the L2 cluster (north). These notes give what chip
integration needs beyond *Balclutha-TDOA interface*.

Views
=====

``make handoff`` writes every view into ``build/handoff/`` from the final
database and the flow's GDS. Every view is taken from the same run.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - layout
     - ``tdoa.gds``
     - the SRAM macros are empty cells, merged at the SoC
   * - abstract
     - ``tdoa.lef``
     - pins on the edges (M5, M6, M7), supply pins on M8, M1 to M8 obstructed
   * - timing models
     - ``tdoa_ss.lib``, ``tdoa_tt.lib``, ``tdoa_ff.lib``
     - functional mode
   * - netlist
     - ``tdoa.v``, ``tdoa_pg.v`` (with supply pins)
     - with scan chains, fillers left out
   * - parasitics
     - ``tdoa.spef``
     - one RC model serves every corner
   * - constraints
     - ``tdoa_func.sdc``, ``tdoa_shift.sdc``
     - port reference pins resolved

We write each timing model in a session with one corner loaded, from
``tdoa_model.sdc``, which is the functional SDC without ``set_driving_cell``.
With several corners loaded the fast model takes the slow clock-to-output,
and a driving cell on the clock port is counted into every arc. The macros
have a typical view only, derated by 10%, so the slow and fast models are
estimates where a path ends at a macro.

The port budgets count from the clock's mean arrival at the block's
registers. In the SDCs of ``build/handoff/`` that arrival is given as the
register nearest to it on this layout (``-reference_pin``), with propagated
clocks, so they read without the sign-off helper. That register changes
with every layout.

The netlist and the SPEF use the same net names. Extraction stops on any
short or open, and ``make handoff`` then fails before the SPEF, SDCs and
timing models are written.

Clocks and resets
=================

* ``core_clk`` (1,105.92 MHz) and ``l2_clk`` (600 MHz) are asynchronous.
  Both enter on the west edge on M6.
* Both reset pins are asynchronous, active low, and are released inside
  the block through synchronizers. Hold each low for at least 32
  ``core_clk`` and 16 ``l2_clk`` cycles with both clocks running.
* The reset pins are bounded at one period of their own clock from the pin
  to the synchronizer and the port gates.

Port timing
===========

``in_*`` ports have 360 ps of input and output delay on ``core_clk`` and
``res_*`` ports 830 ps on ``l2_clk``, counted from the mean clock arrival
at the block's registers. The ``in_last`` to ``in_ready`` path is
combinational inside the block and uses the rest of the ``core_clk``
period, about 150 ps, so the driving register and the receiving register
must meet those budgets exactly. Every port expects a ``BUFx4_ASAP7_75t_R``
driver and a 4 fF load.

Scan
====

Sixteen chains, ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 14 are
clocked by ``core_clk`` and chain 15 by ``l2_clk``. The chains invert,
because the scan flop has only an inverted output. Shift at 100 MHz with
``scan_en`` high, which also opens every clock gate. Synchronizer and
reset-synchronizer flops are not on a chain.

Power
=====

One supply pair, VDD and VSS, on M8 straps over the core. Static IR drop
inside the block is held to 2% per rail, with the macros counted at
1.2 mW per bank, 1.6 mW per FFT delay-line macro and 0.3 mW per solver
store. The SoC grid adds its own drop on top, so its budget must leave
room for the block's.
