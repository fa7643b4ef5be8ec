=================================================
synth-cells: synthesis cell counts of 1.0 and 1.1
=================================================

Synthesis of release 1.0 gave 61,895 cells and that of the 1.1 RTL 61,532,
although 1.1 only adds the 24 macro clock gates. We rebuilt both netlists
with the same synthesis version (0.19.0, four threads, ``make synth`` in
clean clones of ``53ff9cf`` and ``4498717``) and compared them cell by cell.
Each build was made twice and gave byte-identical netlists, so the count is
repeatable.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (``53ff9cf``)
     - 1.1 RTL (``4498717``)
   * - instances in the synthesis log (macros included)
     - 61,917
     - 61,554
   * - instances without the 22 macros (the sign-off's ``synth_cells``)
     - 61,895
     - 61,532
   * - registers
     - 17,972
     - 17,972
   * - standard-cell area
     - 9,886.9 um2
     - 9,853.8 um2
   * - clock gates
     - 4
     - 28

The synthesis script, both constraint files and the flow settings are the
same at both commits. The RTL differs only by the 24 gate instances and
their test-enable ports. Each gate takes an existing enable (``ce``,
``read_enable`` or ``write_enable``), so no register was added, and the
register names of both netlists are identical.

By cell type, the difference is spread over the arithmetic cells: ``AO32x1``
RVT +315, ``AO22x1`` RVT -142, ``MAJx2`` LVT -135, ``OA332x1`` RVT -118,
``FAx1`` +204, ``XOR2x2`` RVT -102, ``INVx1`` SLVT -100. By unit, the two
lanes account for -446 (of which the FFTs -481, spread over twiddle units,
stages and W8 units that the commit did not touch), the solver for +48 and
the banks for +16, which are exactly their 16 gates.

Cause
=====

The count moves by the synthesizer's own scatter, which the 24 gates set
off:

* The 1.1 RTL with the 24 gate instances taken out gives a netlist
  byte-identical to 1.0's.
* The effect does not add up: the bank gates alone give -552 cells, the
  register-file gates alone -319, all 24 together -363.
* The 1.0 RTL synthesized at 905 ps instead of 904.2 ps gives -553 cells,
  with the same pattern (lanes -554, full adders +241, majority cells -184).
* Over 17 clock periods from 900 to 915 ps, 1.0 gave 61,227 to 62,076 cells
  (standard deviation 302) and 1.1 gave 61,471 to 62,413. At equal periods
  the difference ranged from -605 to +508, and 1.1 was the smaller at only
  10 of the 17.

With the gates, the synthesizer's estimate of the register clock arrival
moves from 23.1 ps to 32.2 ps and its critical path from lane 0's 512-point
twiddle to lane 1's 64-point twiddle, so the FFT arithmetic that carries
the critical paths is mapped differently. Which decision inside the
synthesizer diverges was not settled, and whether the gates have an effect
smaller than the scatter was not either (above 902 ps the means differ by
93 cells, under one standard deviation).
