==========================================================
release-1.2: make signoff and make handoff from a checkout
==========================================================

The release run started from a fresh clone of commit ``598c1a0`` with an
empty build folder. ``make signoff SIGNOFF_FLAGS=--release`` rebuilt the
base from synthesis at 0.8138 ns to GDS, signed it off at both grades with
the release bars, ran its own checks, built the ECO revision on the base's
extraction, and signed that off at both grades with its own checks.
``make handoff`` then wrote both revisions' views. The run took about 80
minutes beside the own DRC run below. The commits after ``598c1a0`` change
documents and ``signoff/pending``, whose rows are the project's own.

.. code-block:: text

   SIGNOFF PASS tdoa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS check_targets, scan_sim, xprop_sim, xprop_sim_netlist, eco
   SIGNOFF PASS tdoa_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tdoa_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS tdoa_fast_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   6 passed, 0 failed (eco_touched, eco_touched_case, eco_targets, eco_scan_sim, eco_xprop_sim, eco_equivalence)

The record check compared each level's figures with ``runs/signoff.csv``
(written by signoff-5) and every figure of ``report.json`` equals
signoff-5's: setup +96.3 / +5.9 ps, hold +9.1 ps (base) and +4.1 ps (ECO),
power 85.28 / 91.49 mW. The routed DEF equals signoff-5's line for line,
and the GDS files have the same size and differ only in their structure
dates (2,208 bytes).

After the release: the sign-off with the four project rows
==========================================================

``signoff/pending`` gained a ``tool:`` row for the macro clock pins of each
revision after the release run, beside the two DRC rows. With the four
rows, ``signoff run signoff/LEVEL.toml --release -j 12`` ran once more on
the build of signoff-5 for ``tdoa`` (809 s) and then ``tdoa_eco`` (985 s),
one at a time, from commit ``c6b92db``::

   SIGNOFF PASS tdoa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tdoa_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The figures equal signoff-5's (setup +96.3 ps, hold +9.1 ps on the base,
85.279 mW). The faster levels were not run again: they read the same GDS
files, and the rows are the same for both grades.

The tool rows and the timing views tried again
==============================================

From commit ``98808d9`` on 2026-12-24, with the same sign-off command
(1.6d), on the build of signoff-5:

* ``signoff run signoff/LEVEL.toml --only drc -j 4`` on both revisions:
  PASS on 80 of the 396 windows again (`drc-coverage-1.2
  <drc-coverage-1.2.rst>`_).
* ``signoff run signoff/LEVEL.toml --only clocks -j 2`` on ``tdoa``
  (1,020 s) and then ``tdoa_eco`` (1,100 s): PASS, 16 of 16 items, with the
  same reading as before. The tree holds 18,335 clock pins, and the slew
  is judged on 18,313 of them, the register clock pins::

     slew/func/TT 31.33 ps (at most 60), g_lane[1].u_lane.u_peak_search.set_offset[0][6]$_DFFE_PP_/CLK; 0 of 18313 pins over

  The 22 macro clock pins and the 24 macro clock gates and buffers in
  front of them stay outside that item, so the two ``clock-slew-macro-pins``
  rows stay, held by our target check (51.7 ps at SS, unchanged inputs).

``make handoff`` then rewrote both revisions' views from the same
databases. Each timing model is written in a session with its own corner
alone, and the fast model carries the fast clock-to-output. First table
entries (smallest slew and load) read from the written models, the same
in both revisions:

.. list-table::
   :header-rows: 1

   * - Arc
     - SS
     - TT
     - FF
   * - ``core_clk`` to ``in_ready``, rising
     - 408.7 ps
     - 311.1 ps
     - 257.6 ps
   * - ``l2_clk`` to ``res_valid``, rising
     - 360.1 ps
     - 256.3 ps
     - 199.1 ps
   * - ``in_valid`` hold against ``core_clk``
     - 172.4 ps
     - 145.2 ps
     - 131.9 ps

The models' slow and fast arcs were not timed at a top level, since the
block has no top of its own here.
