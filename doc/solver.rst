======
Solver
======

The solver (``tdoa_solver``) stores the pair results of two occasions, one
per descriptor slot, solves each occasion once it is complete and writes its
eight-beat packet into the result FIFO. The formulas are in
*Balclutha-TDOA block specification* (Solver) and the packet fields in *Balclutha-TDOA interface*
(Result packet).

Structure
=========

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Module
     - Contents
   * - ``tdoa_solver``
     - Result registers per lane, pair store (``g_store[S].u_sram``, one
       ``tdoa_sram_64x28`` per slot), detected flags and result counts per
       slot, slot order, packet beats, release and clock enable
   * - ``tdoa_solver_engine``
     - Reach, normal equations pass, operation sequencer, matrix and vector
       registers, residual pass, results
   * - ``tdoa_solver_multiplier``
     - Signed 35 x 28 multiplier with an addend, three register stages
   * - ``tdoa_solver_divider``
     - Reciprocal ``floor(2^50 / P)``, one quotient bit per cycle

Each lane result is taken into a register for its lane in the cycle it is
valid and written into its slot's store in the next cycle. When both lanes
deliver for the same slot in one cycle, lane 0 is written first and lane 1
one cycle later. A lane delivers at most one result per pair slot of 512
cycles, so its register is always free again in time. The write also sets
the pair's detected flag in a 28-bit register of the slot, so the engine
knows the valid pairs without reading the store first.

The slots are served alternately from slot 0. A slot is complete when its
result count equals ``runnable_pairs``, which for an occasion with no
runnable pair is true as soon as ``descriptor_valid`` rises. The engine then
runs, the packet is written, and ``slot_release`` pulses in the cycle after
the FIFO accepts the eighth beat. The solver turns to the other slot and
looks at this one again only after the other slot's packet, by which time
the scheduler has freed the descriptor.

Packet writing
--------------

The beat on ``fifo_write_data`` comes from a register. The header is built
from the descriptor and the engine's results, and beat ``n`` (1 to 7)
carries engine row ``n - 1``, which is TRP ``n - 1`` below the reference
and TRP ``n`` above it. Everything the packet needs is held until the
release, so a ``fifo_restart`` can come in any beat. A restart voids a
transfer in the same cycle, and the packet is written again from its
header.

Clock enable
------------

The solver runs on its own gated clock. ``clock_enable`` is high while any
``pair_valid`` is high (combinationally, so that a result is never missed),
while a lane result waits for the store, while the solver is solving,
writing a packet or releasing, and while the current slot is complete but
not yet started. Between occasions the gate is closed.

Engine
======

The engine solves in four passes and repeats the first three once when the
residual pass drops a pair.

#. Reach. Two reach steps per cycle for four cycles. Eight steps cover the
   seven that a chain of eight TRPs needs, and further steps change
   nothing. When no valid pair has the reference, the solve ends after the
   first reach cycle (short solve, below).
#. Normal equations. For each of the seven rows the seven pairs of the
   row's TRP are read from the store in partner order (49 reads, one per
   cycle). Each read gives one off-diagonal entry, and the row's diagonal,
   vector entry (its sum shifted left by four) and quality sum are written
   when the row ends. Every entry of the matrix is written, so nothing is
   carried over from the previous solve.
#. Elimination and back substitution. A sequencer issues one operation per
   cycle into the multiplier pipeline (table below). An operation waits
   while a source it reads is still being written by one in flight, which a
   compare against the destinations of the four pipeline stages detects.
#. Residuals. The 28 pairs are read again in index order and a pair whose
   residual exceeds the threshold loses its valid flag and is counted.

.. list-table:: Operations
   :header-rows: 1
   :widths: 22 40 38

   * - Operation
     - Product and addend
     - Result (written at stage 3)
   * - factor
     - ``r_k * A[i][k] + 2^23``
     - ``l_i = product >> 24``
   * - update
     - ``l_i * A[k][j] + 2^25``
     - ``A[i][j] - (product >> 26)``
   * - vector
     - ``B[k] * l_i + 2^25``
     - ``B[i] - (product >> 26)``
   * - load
     - none
     - ``acc = 65536 B[k]``
   * - product
     - ``t_j * A[k][j]``
     - ``acc - product``
   * - solve, low pass
     - ``r_k`` times the low 27 bits of the clamped ``acc``, ``+ 2^49``
     - addend of the high pass
   * - solve, high pass
     - ``r_k`` times the high 16 bits of the clamped ``acc``, plus the low
       product ``>> 27``
     - ``t_k = product >> 23``, saturated

Elimination step ``k`` issues the factors of rows ``k+1`` to 6, then each of
those rows' updates and its vector operation. The update of ``A[k+1][k+1]``
is issued first in its row, and the divider starts on it as soon as it is
written, so the division overlaps the rest of the step. A
failed pivot (``P < 131072``) gives ``r_k = 0`` from the divider at once and
its step issues nothing, but no TRP can fail (Widths). Back substitution
runs from row 6 to row 0: load, the products with ``j`` from 6 down to
``k+1``, and the two solve passes.

The addend rounds every shift. It joins the carry-save rows in the
multiplier's second stage, so rounding costs no adder of its own. The high
solve pass is issued two cycles after the low one. The low product is then
in the multiplier's output register when the high pass is in the second
stage, and it enters there as the addend, shifted right by 27. The
pipeline's product is then ``(r_k * acc + 2^49) >> 27``, and a further
shift by 23 gives the specification's shift by 50.

The multiplier uses radix-4 Booth digits of ``y``, fourteen rows in all.
In the first stage rows 0 to 5 and rows 6 to 11 are each reduced to
carry-save form, and rows 12 and 13 are registered without reduction.
Row 13 starts at bit 26, so the negation bits of rows 0 to 12 go into its
low bits. The sign constant takes row 13's own negation bit and is
registered as a seventh row. The second stage merges the seven rows and
the addend in four compressor levels. The first level takes the two pairs
and rows 12 and 13, and the addend joins at the second, in one compressor
with the sign row. The third stage adds the carry-save pair.

Schedule
========

The figures below are from the unit testbench, on its own cases and on the
five further sets of Verification, for an occasion with all eight TRPs
present, every pivot accepted and one re-solve, which is the longest case.
Failed pivots and a missing re-solve only shorten it. The count runs from
the cycle of the slot's last ``pair_valid`` to the edge at which the FIFO
takes the eighth beat, with ``fifo_write_ready`` held high.

.. list-table:: Worst-case schedule
   :header-rows: 1
   :widths: 60 20

   * - Step
     - Cycles
   * - result register, store write, slot complete, start
     - 3
   * - reach
     - 4
   * - normal equations (49 reads, five-stage pass)
     - 54
   * - elimination (steps 0 to 5: 49, 47, 47, 47, 47 and 8, then the
       step into back substitution)
     - 246
   * - back substitution (38 waiting for ``r_6``, 3 for row 6, 12 a row for
       rows 5 to 2, 13 and 14 for rows 1 and 0, 5 to drain)
     - 121
   * - residuals (28 reads)
     - 32
   * - second solve (reach to back substitution)
     - 425
   * - finish and done, eight beats
     - 10
   * - total (limit 900)
     - 895

A step is counted here from the cycle in which it is issued to the issue of
the next one. Step 0 is bound by the multiplier, which takes one operation
per cycle, and the step's 48 operations follow its own cycle. From step 1
on, each step is bound by the chain to the next reciprocal. The first
factor is issued one cycle after the step, the update of the next pivot
five cycles after that factor, and the divider starts five cycles after
that update. The reciprocal is used 36 cycles after the start, because the
divider takes one cycle to load the pivot, 34 cycles for the quotient bits
and one to write ``r_k``. Each of steps 1 to 4 therefore takes 47 cycles,
and its work (35 operations in step 1 and fewer later) fits inside that.
Step 5 has one lower row and is done after 8 cycles, so back substitution
starts by waiting 38 cycles for ``r_6``.

Back substitution is bound by the chain from one row's solution through the
next row's last product to its solve, 12 cycles a row. Rows 1 and 0 take 13
and 14 cycles, because their load and five or six products take longer to
issue than that chain.

Short solve
-----------

When no valid pair has the reference (the reference is absent, or none of
its pairs is valid), ``R`` holds at most the reference. Every other TRP is
then invalid with delay 0 and quality 0, whatever the equations give, and
no pair can be checked by the residual pass, so nothing is dropped. The
engine therefore goes from the first reach cycle straight to the packet.
The outputs are masked by the valid TRPs as in a full solve, so the packet
is the same bit for bit.

* The test is an OR of the reference's seven valid-pair flags, which the
  start already clears for TRPs that are not present.
* It applies to the second solve too, when the drops leave the reference
  without a valid pair.
* The unit testbench measures at most 14 cycles for it, where a full
  solve without a re-solve takes 469 to 470.

The one-beat occasion of a double close has no present TRP. When the
occasion closed with it re-solves, its latency in the top-level bench falls
from 9,152 to 8,700 cycles at 0.9042 ns, and from 9,155 to 8,704 at
0.8138 ns (``make latency_runs`` and ``make latency_runs_case`` on the RTL
of ``217a7b8``).

Widths
======

The matrix scale of 1,048,576 (2^20) per unit weight fixes the ranges. We
use the following widths and bounds. Assertions in the engine check every
write against them in simulation.

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Value
     - Width
     - Bound
   * - ``A[i][j]``
     - 28, signed
     - The diagonal starts at most at 7 x 15 x 1,048,576 = 110,100,480 < 2^27.
       The matrix is a weighted Laplacian with the reference grounded, so
       it is diagonally dominant with non-positive off-diagonal entries,
       and elimination keeps it so. Every entry stays within the largest
       diagonal, plus a few units of rounding per step.
   * - ``r_k``
     - 34, unsigned
     - ``131072 <= P <= 110,100,480`` gives ``2^23 < r_k <= 2^33``.
   * - ``l_i``
     - 28, signed
     - Column dominance gives ``|A[i][k]| <= P``, so ``|l_i| <= 2^26``
       plus rounding (67,108,948 at most in the model, over the bench's
       cases and the five further sets of Verification).
   * - ``B[i]``
     - 30, signed
     - Each entry starts within 16 x 7 x 15 x 32,768 = 55,050,240 < 2^26,
       the 23-bit normal sum shifted by four. With ``sum |l_i| <= 2^26``
       the sum of ``|B[i]|`` over the remaining rows does not grow, and it
       starts below 16 x 49 x 491,520 < 2^29.
   * - ``acc``
     - 48, signed
     - ``|65536 B[k]| < 2^45`` and each of at most six products
       ``|A[k][j] t_j| < 2^42``, so ``|acc| < 2^46``.
   * - clamped ``acc``
     - 43, signed
     - Any ``|acc| >= 2^42`` saturates ``t_k`` for every accepted pivot,
       because ``r_k > 2^23``, so the clamp does not change the result.
   * - products
     - 63, signed
     - The largest is the low solve pass, ``r_k`` times 27 bits plus
       ``2^49``, below ``2^61``. The vector operation gives below ``2^56``,
       an update below ``2^54``, the high pass at most about ``2^48``, and
       ``r_k * A[i][k]`` is about ``2^50`` because ``|A[i][k]| <= P``.
   * - normal-equation sums
     - 7, 23 and 11
     - Weight sum up to 105, ``sum w d`` up to 3,440,640 in magnitude,
       quality sum up to 1,785.
   * - residual
     - 18, signed
     - ``|d - (t_a - t_b)| <= 32,768 + 65,535``.

The reciprocal is exact. The restoring division starts from the remainder
``2^50 >> 34 = 65,536``, which is below every accepted pivot, and 34
radix-2 steps give the 34 quotient bits. Each step subtracts the 27-bit
pivot from the 28-bit shifted remainder and selects the new remainder 2:1.
The remainder stays below the pivot, so 27 bits hold it.

Pivot bound
-----------

The matrix is the Laplacian of the valid pairs, each pair a conductance of
``1048576 w``, with the reference grounded. The exact pivot of row ``k`` is
the diagonal of its Schur complement, which is the conductance from TRP
``k`` to the reference when the TRPs of the later rows are grounded too.
Grounding more TRPs never lowers a conductance (Rayleigh monotonicity), so
the pivot of a TRP of ``R`` is at least that TRP's own conductance to the
reference. Removing pairs never raises it either, and a single path of at
most seven pairs of weight 1 or more in series gives at least
1048576/7 = 149,796.6. A TRP outside ``R`` has ``A[i][i] = 1048576`` and
no other entry in its row or column, so its pivot is 1048576.

The rounding moves a pivot away from its exact value:

* each rounded update moves an entry by up to half a unit, either way;
* ``r_k`` is a floor, so ``|l|`` comes out up to 6.6 units of ``2^-26``
  small, which leaves each later diagonal entry high by up to
  ``6.6 |A[k][i]| / 2^26``, below 11 units per step;
* the rounding of ``l`` moves each later diagonal entry by less than
  ``|A[k][i]| / 2^27``, below one unit per step, either way.

Errors already in the row add to this. The half units of the updates
carry through factors near 1 into a weakly tied TRP behind heavy pairs,
whose exact pivot is a small difference of large entries, so the bullets
alone do not bound the shortfall. ``tests/solver_pivots.py`` compares the
pivots of the reference model's arithmetic with exact pivots, computed in
rational arithmetic from the same starting matrix, and fails if a TRP of
``R`` fails its pivot or a value leaves its width (table below). The random
inputs have 80% of the pairs valid or a share drawn from 10% to 80%, with
qualities 0 to 255 or 0 to 31. The two searches are hill climbs of 150
starts of 3,000 steps, one for the largest shortfall and one for the
smallest pivot.

.. list-table:: Computed pivots against exact pivots, in units of ``A``, seeds 1 and 2
   :header-rows: 1
   :widths: 40 14 16 15 15

   * - Inputs
     - Solves
     - Smallest pivot of a TRP of ``R``
     - Largest shortfall
     - Largest excess
   * - chains of weight-1 pairs, every numbering and reference
     - 161,280
     - 149,796
     - 2.0
     - 0.4
   * - random
     - 100,000
     - 174,763
     - 18.4
     - 13.4 and 13.5
   * - groups of weight-15 pairs behind a chain of weight-1 pairs
     - 20,000
     - 172,841
     - 17.6 and 18.0
     - 29.7
   * - search for the largest shortfall
     - 450,150
     - 172,842 and 174,762
     - 31.0 and 29.0
     - 24.0 and 29.7
   * - search for the smallest pivot
     - 450,150
     - 149,796
     - 15.3 and 19.0
     - 19.5 and 19.2

No pivot of a TRP of ``R`` failed. We therefore accept ``P >= 131072``, one
eighth of a unit weight. This leaves 18,724.6 units below 1048576/7, about
600 times the largest shortfall found, and ``2^50 / 131072 = 2^33`` keeps
``r_k`` within 34 bits. No TRP can fail its pivot then, and the test
remains as a guard for the widths.

Verification
============

``tb/unit/tdoa_solver_tb.sv`` drives the solver as the scheduler, both lanes
and the FIFO would, through a model of the clock gate, and compares every
packet bit for bit with ``model/tdoa_model.py``. The cases come from
``tests/solver_vectors.py`` into ``tests/cases/solver_vectors.hex``: the
named cases (consistent, noisy, one outlier, the reference cut off, an
island of two TRPs, 0, 1 and 2 present TRPs, a chain of weight-1 pairs
whose last pivot is 1048576/7, extreme delays and weights, a drop that cuts
a TRP off) and 200 random ones, 93 of them with a re-solve. The bench runs
them three times:

* spaced, with the FIFO always ready, measuring the schedule above and
  checking that every case whose reference has no valid pair finishes
  within 24 cycles with no TRP valid, nothing dropped and zero results
  (the vectors hold 7 such cases with the reference present and 31 with
  it absent);
* back to back, with results of both lanes in one cycle, random FIFO stalls
  and restarts in any beat;
* after a reset in the middle of a solve.

It also checks ``slot_release`` against the accepted beats, that
``clock_enable`` is high with every result, and that no control output is
unknown after reset. The bench passes in Verilator and in the four-state
simulator, on its own cases and on five further sets of 1,012 cases whose
random ones come from seeds 2 to 6.

Synthesis of the solver alone at the slow corner, with the flow's
libraries and register rules and 25 ps of setup uncertainty, gives 16,828
cells, 3,825 of them registers, and meets the 904 ps clock by the layout
estimate. It also meets 804 ps, so the paths have about 100 ps in hand.
At 804 ps the latest path is the multiplier's final add, from its sum
register into the product register. The matrix alone is 1,372 registers,
and the registers take 1,116 of the 2,594 um^2 of cell area. The
multiplier synthesized alone is 3,123 cells, 630 of them registers.
