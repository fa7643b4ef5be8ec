=============================================================
solver-arith-2: the solver's scale behind heavy pairs and far
=============================================================

Release 1.7 brought chains of weight-1 pairs within 3/64 of a sample of
the fit, but inputs with heavy pairs ahead of a weakly tied TRP and delays
of hundreds of samples still came out far from it. On the model of ``8b41668``
(bit-exact with its RTL):

.. code-block:: text

   tree, reference 3, fits from -14802 to -32713:       19/64 (TRP 4 tied by one weight-1 pair)
   one agreeing loop behind (0,1) and (1,2), ref. 0:     18/64
   heavy group tied by two weight-1 pairs, ref. 7:        8/64
   tree in the reset window, reference 1:                 5/64
   group whose pairs cannot all be met, ref. 7:       24.44/64, against a stated bound of 24/64

Two roundings grow with the heavy pairs and the delays, and both are
divided by the small pivot of the weakly tied TRP:

* every rounded update of ``A`` is off by up to half a unit of 65,536 per
  unit weight, and back substitution multiplies it by a delay of up to
  32,767;
* the factor ``l``, with 20 fractional bits from ``floor(2^42 / P)``,
  leaves ``A[i][k] - l P`` of up to about ``2^-21`` of a heavy pivot
  uneliminated, whose product with ``t_k`` is lost from row ``i``.

Change
======

We first took the arithmetic that the issue proposed (commit ``41c64ea``):
``A`` at 2^18 per unit weight, ``l`` with 24 fractional bits and
``r_k = floor(2^48 / P)``. It brought the five inputs within 1.44/64, but
the hill-climb searches of ``tests/solver_precision.py``, extended to fits
across the 16-bit range, then found trees solved up to 8/64 from their
exact fits:

.. code-block:: text

   found_tree_8, reference 0, fits -13531 to -29941:  8/64 (TRPs 5 to 7)
   found_tree_7, reference 2, fits up to 32750:       7/64
   found_tree_6, reference 0, fits up to 32757:       6/64

The half units of the rounded updates of ``A`` move the pivot of a weakly
tied TRP by up to about 30 units (``tests/solver_pivots.py``), and the
delay that pivot solves is off by about ``|t| x 30 / P``, which reaches
several 1/64 for delays near the ends of the range. The first tree was
exact at 2^16 and at 2^19 by chance of its roundings, so the error has no
fixed sign, and only a larger scale lowers the bound.

Commit ``217a7b8`` scales ``A`` by 2^20 per unit weight (28 bits), gives
``l`` 26 fractional bits (28 bits) and takes ``r_k = floor(2^50 / P)``,
still 34 bits from 34 divider steps. Pivots below 2^17, one eighth of a
unit weight as before, fail. ``B`` keeps its 4 fractional bits, and ``acc``
grows to 48 bits. The multiplier is a signed 35 x 28 with a 63-bit product,
still three stages. RTL, model and specification changed together. Both
solves and both lane counts use the one engine.

.. list-table:: The inputs on the model, difference from the fit in 1/64 sample
   :header-rows: 1

   * - Input
     - ``8b41668`` (1.7)
     - ``41c64ea``
     - ``217a7b8``
   * - tree, reference 3
     - 19.00
     - 1.00
     - 0.00
   * - agreeing loop, reference 0
     - 18.00
     - 1.00
     - 0.00
   * - heavy group behind weight-1 pairs, reference 7
     - 8.00
     - 1.00
     - 0.00
   * - tree in the reset window, reference 1
     - 5.00
     - 1.00
     - 0.00
   * - pairs that cannot all be met, reference 7
     - 24.44
     - 1.44
     - 1.44
   * - ``found_tree_8``
     - 0.00
     - 8.00
     - 1.00
   * - ``found_tree_7``
     - 1.00
     - 7.00
     - 0.00
   * - ``found_tree_6``
     - 7.00
     - 6.00
     - 0.00

Model and RTL stay bit-exact: the solver bench passes its 212 cases and
five sets of 1,012 from seeds 2 to 6. The longest solve takes 895 cycles
against 900 (855 in 1.7), because each of the ten waits for a reciprocal is
four divider steps longer. The eleven locked cases whose packets the issue
named, and ``double_close_resolve``, were renewed from the repaired model
over their locked beats at both commits, and no beat differs from 1.7: none
of them holds an input where the arithmetics part.
