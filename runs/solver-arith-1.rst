=========================================================
solver-arith-1: the solver's scale, fraction and rounding
=========================================================

The solver of release 1.6 truncated at every step of *Solve*: ``A`` at
4096 per unit weight, ``B`` without fractional bits, floor shifts in the
factor, the updates and the back substitution. Pairs that can all be met,
where the fit meets every pair, came out far from it:

.. code-block:: text

   single tie (TRP 6 tied by one pair), reference 0:  TRP 6 -2869, fit -2936
   window at 315 samples, reference 5:                 TRP 2 -12343, fit -12608
   chains of weight-1 pairs, every numbering:          up to 140/64 of a sample

A truncation in an update of ``A`` or ``B`` costs a relative error of up to
``1/P`` in the delays solved through that pivot, and the pivot bound of 512
lets ``P`` fall to an eighth of a unit weight.

We compared arithmetic choices on a copy of the model's solve with the scale,
the fractional bits of ``B`` and of the factor, the reciprocal's width and
rounding as parameters (a scratch script, not kept), against a
floating-point fit: 1,500 random inputs with half of the pairs valid in a
64-sample window at each of four starts, inputs whose fit saturates left
out, and 1,500 chains of 64-sample weight-1 hops. Largest differences in
1/64 of a sample:

.. list-table::
   :header-rows: 1

   * - Arithmetic
     - Window at -16
     - at 100
     - at 315
     - at 440
     - Chains
   * - 1.6: scale 4096, ``B`` integer, 16-bit factor, 36-bit reciprocal, floor
     - 54.1
     - 201.1
     - 154.5
     - 192.0
     - 140
   * - scale 65,536, 4 bits on ``B``, 20-bit factor, 42-bit reciprocal, rounding
     - 1.3
     - 2.6
     - 2.0
     - 4.4
     - 2
   * - the same with 2 fractional bits on each solved delay
     - 1.1
     - 2.3
     - 1.7
     - 4.4
     - 2

On the two inputs listed above and 400 chains, eight fractional bits on
``B`` did no better than four, nor a reciprocal of 43 or 44 bits than one
of 42, while a scale of 32,768 or 16,384 left the input of the window at 315
samples 4.2/64 and 21.8/64 from its fit. Fractional bits on the solved delays would widen the back
substitution's products for a fraction of 1/64, so they were left out.

The RTL took the second row (commit ``8b41668``): ``A`` in 24 bits, ``B``
in 30, the factor in 22, ``r_k = floor(2^42 / P)`` in 30 bits from 30
divider steps, ``acc`` in 44 bits, a signed 31 x 24 multiplier whose addend
rounds every shift. Model and RTL stay bit-exact (the solver bench's 212
cases and 5 x 1,012 random ones), the longest solve takes 855 cycles
against 900, and ``tests/solver_precision.py`` then measured, with seeds 1
and 2:

.. list-table::
   :header-rows: 1

   * - Inputs
     - 1.6, seed 1
     - 1.7, seed 1
     - 1.7, seed 2
   * - chains of weight-1 pairs, every numbering and reference
     - 140.00
     - 3.00
     - 3.00
   * - random, qualities 0 to 255
     - 10.74
     - 1.38
     - 1.51
   * - random, qualities 0 to 31
     - 30.15
     - 1.37
     - 1.52
   * - search from heavy pairs behind a chain
     - 640.20
     - 12.05
     - 14.91
   * - the same search in a window away from zero
     - not run
     - 18.61
     - 18.16

The specification now holds the solver to 4/64 of the fit where the pairs
can all be met and to 24/64 otherwise. The solver chain bench fails 16 of
its 36 cases on ``4cf941a`` and passes all on ``8b41668``.

Not checked: the searches are hill climbs, so the bound of 24/64 rests on
the largest difference found, not on a proof.
