=====================================================
model-vs-flat-1.2: timing models against flat timing
=====================================================

The hand-off timing models of release 1.2 (``REV_ss.lib``, ``REV_tt.lib``,
``REV_ff.lib`` of ``tdoa`` and ``tdoa_eco``) were compared with flat timing
of the same layout on the sign-off's extraction. Both revisions failed by up
to 8.8 ps on the input checks. The cause was the extraction that the models
were written on, and the models are now written on the sign-off's.

Method
======

``make model_compare`` runs ``scripts/model_vs_flat.py``, which times each
revision, grade and corner twice with the same constraints:

* Flat: the sign-off's layout, Liberty (with its own copies of the
  sequential libraries) and SPEF of the corner, read from the sign-off run
  of that grade, in the place-and-route tool.
* Model: the timing model alone in OpenSTA, instantiated once in a wrapper
  with the block's ports.

Both clocks are ideal at the ports and propagated, with no uncertainty. The
inputs have a 20 ps transition (clocks and data), the outputs a 4 fF load,
and every port an input or output delay of 0 on its clock. Both sides get
the functional constraints' 5% early and late derate on cell and net
delays, as a top applies it, and the flat side also gets the 10% macro
derate. Each figure is the worst path of its port, read from the slack: the
period less the slack for setup and the max arcs, the negative slack for
hold, and the slack for the min arcs. The ``in_cfg`` and ``in_last`` paths
to ``in_ready`` are timed on their own and then cut, so that the
clock-to-output figure of ``in_ready`` is that of its registers.

A figure passes when model and flat differ by at most 2 ps or 1% of the
flat figure, whichever is larger. The script fails on a larger difference,
on an arc that one side has and the other lacks, on a report line that it
cannot read and on a timing session that fails. A report cut short was
tried and stopped with ``cannot read the slack of through_min in_cfg``.

Causes
======

Extraction. The models of 1.2 were written on the hand-off's own SPEF,
which the place-and-route tool extracts (83,354 nets), while the sign-off
extracts with OpenROAD and the platform's via resistances (83,602 nets).
The clock tree of the model came out a few picoseconds faster, so setup at
the inputs read pessimistic and hold optimistic:

.. code-block:: text

     hold   in_data[32]   126.3  133.8   -7.6   2.0 FAIL    (tdoa, SS)
     setup  in_data[48]    11.1    2.2   +8.8   2.0 FAIL    (tdoa, SS)
   MODEL COMPARE FAIL (904 failing)

A model at FF written from the same SDC on the sign-off's FF extraction
agreed with flat timing to 0.3 ps on every arc. Setting the via
resistances before the hand-off's own extraction changed nothing in the
model.

Driving cell. The functional SDC drives every input with a
``BUFx4_ASAP7_75t_R``. The hand-off already writes the models from
``REV_model.sdc``, which is the functional SDC without ``set_driving_cell``
and is checked for it. Models written at SS and FF from the functional SDC
with the driving cell were identical to those without it, apart from the
header line, so the place-and-route tool used here counts no driving cell
into the arcs, and the effect is 0.0 ps. The line stays removed.

Derates. The model writer puts the SDC's derates into the setup and hold
arcs and leaves the delay arcs (clock to output, port to port) without
them. On the sign-off's FF extraction, a model written without derates
matched flat timing without derates to 0.3 ps, but against flat timing
with them its ``in_cfg`` checks were 16.5 ps optimistic on setup and
13.2 ps on hold. The models are right for a top that derates cell delays
by 5% and leaves cell checks alone, which is how the comparison times
them.

Fix
===

``flow/handoff_model.tcl`` reads the SDC and the SPEF that make names. The
model rule in ``flow/handoff.mk`` gives it the sign-off's SPEF of the
corner (``HANDOFF_SIGNOFF_REV``, by default ``build/signoff/REV``) and
stops when that file is missing. After this run the hand-off SPEF views
became copies of the same sign-off extraction, and ``make handoff`` ends
with ``make model_compare``. The router's own extraction is kept only as
the bad input of ``model_compare_case``.

Run
===

``build/signoff/tdoa`` was replaced by a newer sign-off run while this work
went on, before the base's 1,105.92 MHz grade had been compared. The other
three 1.2 sign-off runs were copied to ``build/model_compare/signoff_1.2``
first. The base at 1,105.92 MHz was timed on the layout and extraction of
``tdoa_fast``, whose SPEF had been found equal to that of ``tdoa`` at FF
apart from its date line, with core_clk at 904.2 ps. Each revision's SS, TT
and FF sign-off SPEFs are one file.

.. code-block:: text

   S=build/model_compare/signoff_1.2
   make -k model_compare HANDOFF=build/model_compare/before SIGNOFF_RUNS=$S \
       "MODEL_COMPARE_LEVELS_tdoa=$S/tdoa=904.2 $S/tdoa_fast"
   make HANDOFF=build/model_compare/after SIGNOFF_RUNS=$S HANDOFF_SIGNOFF_tdoa=$S/tdoa -o ... \
       build/model_compare/after/tdoa/tdoa_ss.lib ...          (six models, 46 s)
   make -k model_compare HANDOFF=build/model_compare/after ...  (as above)
   make model_compare_case HANDOFF=build/model_compare/after ...

``before`` holds links to the released models. ``after`` holds models
written from the released database and ``REV_model.sdc`` with the fixed
rule, with ``-o`` on both, so nothing else was rebuilt. A comparison of one
revision takes about 8 s (six flat and six model sessions).

Results
=======

Each revision has 256 timed arcs a grade and corner, and 32 with no path on
either side (the constant ``res_data[63:48]``). The two grades gave the same
figures to 0.1 ps, because the arcs do not depend on the period, and the
two revisions gave the same figures to 0.1 ps, because the ECO's 18 cells
lie off these paths. Each table therefore serves all four sign-off levels
at its corner. The port is the worst of its group before the fix. Positive
differences are pessimistic for setup, hold and the max arcs.

.. list-table:: SS, worst difference of each group (ps)
   :header-rows: 1

   * - Arc
     - Port
     - Model 1.2
     - Flat
     - 1.2 ``tdoa``
     - 1.2 ``tdoa_eco``
     - Fixed ``tdoa``
     - Fixed ``tdoa_eco``
   * - ``in_*`` setup
     - ``in_data[48]``
     - 11.1
     - 2.2
     - +8.8
     - +8.8
     - -0.1
     - -0.1
   * - ``in_*`` hold
     - ``in_data[32]``
     - 126.3
     - 133.8
     - -7.6
     - -7.6
     - 0.0
     - 0.0
   * - ``core_clk`` to ``in_ready``, max
     - ``in_ready``
     - 578.2
     - 581.0
     - -2.8
     - -2.8
     - +0.1
     - +0.1
   * - ``core_clk`` to ``in_ready``, min
     - ``in_ready``
     - 379.7
     - 382.6
     - -2.9
     - -2.9
     - -0.3
     - -0.3
   * - ``in_cfg``, ``in_last`` to ``in_ready``, max
     - ``in_cfg``
     - 60.9
     - 60.7
     - +0.2
     - +0.2
     - 0.0
     - 0.0
   * - ``in_cfg``, ``in_last`` to ``in_ready``, min
     - ``in_cfg``
     - 49.8
     - 49.7
     - +0.2
     - +0.2
     - 0.0
     - 0.0
   * - ``l2_clk`` to ``res_*``, max
     - ``res_data[30]``
     - 348.6
     - 345.1
     - +3.5
     - +3.5
     - +0.3
     - +0.3
   * - ``l2_clk`` to ``res_*``, min
     - ``res_valid``
     - 356.9
     - 352.4
     - +4.4
     - +4.4
     - -0.1
     - -0.1
   * - ``res_ready`` setup
     - ``res_ready``
     - 360.2
     - 352.7
     - +7.5
     - +7.5
     - 0.0
     - 0.0
   * - ``res_ready`` hold
     - ``res_ready``
     - 35.6
     - 40.4
     - -4.8
     - -4.8
     - 0.0
     - 0.0

.. list-table:: TT, worst difference of each group (ps)
   :header-rows: 1

   * - Arc
     - Port
     - Model 1.2
     - Flat
     - 1.2 ``tdoa``
     - 1.2 ``tdoa_eco``
     - Fixed ``tdoa``
     - Fixed ``tdoa_eco``
   * - ``in_*`` setup
     - ``in_data[48]``
     - -24.9
     - -31.6
     - +6.6
     - +6.6
     - -0.1
     - -0.1
   * - ``in_*`` hold
     - ``in_data[32]``
     - 119.1
     - 125.0
     - -5.9
     - -5.9
     - 0.0
     - 0.0
   * - ``core_clk`` to ``in_ready``, max
     - ``in_ready``
     - 440.9
     - 443.6
     - -2.7
     - -2.7
     - +0.2
     - +0.2
   * - ``core_clk`` to ``in_ready``, min
     - ``in_ready``
     - 290.9
     - 293.7
     - -2.7
     - -2.7
     - -0.2
     - -0.2
   * - ``in_cfg``, ``in_last`` to ``in_ready``, max
     - ``in_cfg``
     - 45.5
     - 45.4
     - +0.2
     - +0.2
     - 0.0
     - 0.0
   * - ``in_cfg``, ``in_last`` to ``in_ready``, min
     - ``in_cfg``
     - 37.7
     - 37.6
     - +0.1
     - +0.1
     - 0.0
     - 0.0
   * - ``l2_clk`` to ``res_*``, max
     - ``res_data[21]``
     - 245.3
     - 243.6
     - +1.8
     - +1.8
     - +0.3
     - +0.3
   * - ``l2_clk`` to ``res_*``, min
     - ``res_valid``
     - 255.5
     - 253.4
     - +2.1
     - +2.1
     - -0.1
     - -0.1
   * - ``res_ready`` setup
     - ``res_ready``
     - 226.4
     - 221.5
     - +5.0
     - +5.0
     - 0.0
     - 0.0
   * - ``res_ready`` hold
     - ``res_ready``
     - 42.2
     - 45.7
     - -3.5
     - -3.5
     - 0.0
     - 0.0

.. list-table:: FF, worst difference of each group (ps)
   :header-rows: 1

   * - Arc
     - Port
     - Model 1.2
     - Flat
     - 1.2 ``tdoa``
     - 1.2 ``tdoa_eco``
     - Fixed ``tdoa``
     - Fixed ``tdoa_eco``
   * - ``in_*`` setup
     - ``in_data[48]``
     - -41.0
     - -46.4
     - +5.3
     - +5.3
     - -0.1
     - -0.1
   * - ``in_*`` hold
     - ``in_data[32]``
     - 117.5
     - 122.5
     - -4.9
     - -4.9
     - 0.0
     - 0.0
   * - ``core_clk`` to ``in_ready``, max
     - ``in_ready``
     - 366.0
     - 368.6
     - -2.6
     - -2.6
     - +0.2
     - +0.2
   * - ``core_clk`` to ``in_ready``, min
     - ``in_ready``
     - 241.4
     - 244.1
     - -2.7
     - -2.7
     - -0.2
     - -0.2
   * - ``in_cfg``, ``in_last`` to ``in_ready``, max
     - ``in_cfg``
     - 36.9
     - 36.7
     - +0.1
     - +0.1
     - 0.0
     - 0.0
   * - ``in_cfg``, ``in_last`` to ``in_ready``, min
     - ``in_cfg``
     - 30.7
     - 30.7
     - +0.1
     - +0.1
     - 0.0
     - 0.0
   * - ``l2_clk`` to ``res_*``, max
     - ``res_data[20]``
     - 189.1
     - 190.4
     - -1.2
     - -1.2
     - +0.3
     - +0.3
   * - ``l2_clk`` to ``res_*``, min
     - ``res_data[20]``
     - 164.2
     - 165.4
     - -1.2
     - -1.2
     - -0.1
     - -0.1
   * - ``res_ready`` setup
     - ``res_ready``
     - 152.5
     - 148.8
     - +3.7
     - +3.7
     - 0.0
     - 0.0
   * - ``res_ready`` hold
     - ``res_ready``
     - 45.7
     - 48.3
     - -2.6
     - -2.6
     - 0.0
     - 0.0

Before the fix both revisions failed (904 of 1,536 arcs each). After it
both passed, and the largest difference was 0.3 ps (``res_valid`` clock to
output at SS, 530.9 against 530.6 ps).

Case
====

``make model_compare_case`` writes the base's FF model on the hand-off's
own extraction and expects the comparison to fail. It ran in 13 s:

.. code-block:: text

     hold   in_valid   129.5   132.9   -3.4   2.0 FAIL
   MODEL COMPARE FAIL (150 failing)

Not checked
===========

* One transition and load point (20 ps, 4 fF). Interpolation in the
  models' tables at other slews was not compared.
* The scan and reset ports, the shift mode, and the macros' arcs, whose
  typical view makes every figure at SS and FF an estimate.
* The hand-off SPEF views still come from the place-and-route tool's
  extractor. Flat timing at a top with them will differ from the sign-off
  by a few picoseconds, as the models did.
* ``model_compare_case`` is not yet part of ``checks_cases``.
* The released 1.2 models were not rewritten. ``make handoff`` writes the
  fixed models once the sign-off of the same layout has run.
