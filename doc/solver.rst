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
     - Signed 29 x 20 multiplier with an addend, three register stages
   * - ``tdoa_solver_divider``
     - Reciprocal ``floor(2^36 / P)``, one quotient bit per cycle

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
   vector entry and quality sum are written when the row ends. Every entry
   of the matrix is written, so nothing is carried over from the previous
   solve.
#. Elimination and back substitution. A sequencer issues one operation per
   cycle into the multiplier pipeline (table below). An operation waits
   while a source it reads is still being written by one in flight, which a
   compare against the destinations of the four pipeline stages detects.
#. Residuals. The 28 pairs are read again in index order and a pair whose
   residual exceeds the threshold loses its valid flag and is counted.

.. list-table:: Operations
   :header-rows: 1
   :widths: 22 38 40

   * - Operation
     - Product
     - Result (written at stage 3)
   * - factor
     - ``r_k * A[i][k]``
     - ``l_i = product >> 20``
   * - update
     - ``l_i * A[k][j]``
     - ``A[i][j] - (product >> 16)``
   * - vector
     - ``B[k] * l_i``
     - ``B[i] - (product >> 16)``
   * - load
     - none
     - ``acc = 4096 B[k]``
   * - product
     - ``t_j * A[k][j]``
     - ``acc - product``
   * - solve, two passes
     - ``r_k`` times the low 19 and the high 16 bits of the clamped ``acc``
     - ``t_k``, saturated

Elimination step ``k`` issues the factors of rows ``k+1`` to 6, then each of
those rows' updates and its vector operation. The update of ``A[k+1][k+1]``
is issued first in its row, and the divider starts on it as soon as it is
written, so the division overlaps the rest of the step. A
failed pivot (``P < 512``) gives ``r_k = 0`` from the divider at once and
its step issues nothing, but no TRP can fail (Widths). Back substitution
runs from row 6 to row 0: load, the products with ``j`` from 6 down to
``k+1``, and the two solve passes.

The high solve pass is issued two cycles after the low one. The low product
is then in the multiplier's output register when the high pass is in the
second stage, and it enters there as the addend, shifted right by 19. The
pipeline's product is then ``r_k * acc`` shifted right by 19, and a further
shift by 17 gives the specification's shift by 36.

Schedule
========

The figures below are from the unit testbench for an occasion with all
eight TRPs present, every pivot accepted and one re-solve, which is the
longest case. Failed pivots and a missing re-solve only shorten it. The
count runs from the cycle of the slot's last ``pair_valid`` to the edge at
which the FIFO takes the eighth beat, with ``fifo_write_ready`` held high.

.. list-table:: Worst-case schedule
   :header-rows: 1
   :widths: 60 20

   * - Step
     - Cycles
   * - result register, store write, slot complete, start
     - 5
   * - reach
     - 4
   * - normal equations (49 reads, five-stage pass)
     - 54
   * - elimination (steps 0 to 5: 49, 36, 31, 33, 35, 37, plus one cycle)
     - 222
   * - back substitution (35 waiting for ``r_6``, 12 per row, drain)
     - 115
   * - residuals (28 reads)
     - 32
   * - second solve (reach to back substitution)
     - 395
   * - packet, eight beats
     - 8
   * - total (limit 900)
     - 835

Steps 0 and 1 are bound by the multiplier, which issues one operation per
cycle (48 and 35 operations). From step 2 on, the chain from a factor to
the next pivot's update and through the divider (five cycles, five cycles
and 30 cycles) is longer than the step's work, so each step starts by
waiting for its reciprocal. The division of ``r_2`` starts during step 1,
so step 2 waits only five cycles for it. Back substitution is bound by the
chain from one row's solution through the next row's last product to its
solve, 12 cycles a row.

The divider takes 28 cycles for an accepted pivot, 15 more than the radix-4
form of release 1.1, which gave 705 cycles (steps 2 to 5: 26, 18, 20, 22,
and 20 cycles waiting for ``r_6``). Each solve gains 65 cycles, not the
75 of five full waits, because step 1 hides ten cycles of the division of
``r_2``.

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
* The unit testbench measures at most 14 cycles for it, where the full
  solve takes 437 to 440 (all seven pivots 4096 and accepted).

The one-beat occasion of a double close has no present TRP. When the
occasion closed with it re-solves, its latency in the top-level bench falls
from 9,063 to 8,640 cycles at 0.9042 ns, and from 9,065 to 8,644 at
0.8138 ns.

Widths
======

The matrix scale of 4096 per unit weight fixes the ranges. We use the
following widths and bounds. Assertions in the engine check every write
against them in simulation.

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Value
     - Width
     - Bound
   * - ``A[i][j]``
     - 20, signed
     - The diagonal starts at most at 7 x 15 x 4096 = 430,080. The matrix
       is a weighted Laplacian with the reference grounded, so it is
       diagonally dominant with non-positive off-diagonal entries, and
       elimination keeps it so. Every entry stays within the largest
       diagonal, plus a few units of rounding per step.
   * - ``r_k``
     - 28, unsigned
     - ``512 <= P < 2^19`` gives ``2^17 <= r_k <= 2^27``.
   * - ``l_i``
     - 18, signed
     - Column dominance gives ``|A[i][k]| <= P``, so ``|l_i| <= 2^16``
       plus rounding (65,895 seen at most).
   * - ``B[i]``
     - 26, signed
     - Each entry starts within 7 x 15 x 32,768 = 3,440,640. With
       ``sum |l_i| <= 2^16`` the sum of ``|B[i]|`` over the remaining rows
       does not grow, and it starts below 49 x 491,520 < 2^25.
   * - ``acc``
     - 40, signed
     - ``|4096 B[k]| < 2^37`` and each of at most six products
       ``|A[k][j] t_j| < 2^34``.
   * - clamped ``acc``
     - 35, signed
     - Any ``|acc| >= 2^34`` saturates ``t_k`` for every accepted pivot,
       because ``r_k >= 2^17``, so the clamp does not change the result.
   * - products
     - 47, signed
     - The largest is the low solve pass, ``r_k`` times 19 bits, below
       ``2^46``. The high pass gives at most ``2^42``, and
       ``r_k * A[i][k]`` is about ``2^36`` because ``|A[i][k]| <= P``.
   * - normal-equation sums
     - 7, 23 and 11
     - Weight sum up to 105, ``sum w d`` up to 3,440,640 in magnitude,
       quality sum up to 1,785.
   * - residual
     - 18, signed
     - ``|d - (t_a - t_b)| <= 32,768 + 65,535``.

The reciprocal is exact. The restoring division starts from the remainder
``2^36 >> 28 = 256``, which is below every accepted pivot, and 28 radix-2
steps give the 28 quotient bits. Each step has one 20-bit subtraction of
the pivot and a 2:1 select of the remainder, and the remainder stays below
the pivot, so 19 bits hold it.

Pivot bound
-----------

The matrix is the Laplacian of the valid pairs, each pair a conductance of
``4096 w``, with the reference grounded. The exact pivot of row ``k`` is the
diagonal of its Schur complement, which is the conductance from TRP ``k``
to the reference when the TRPs of the later rows are grounded too.
Grounding more TRPs never lowers a conductance (Rayleigh monotonicity), so
the pivot of a TRP of ``R`` is at least that TRP's own conductance to the
reference. Removing pairs never raises it either, and a single path of at
most seven pairs of weight 1 or more in series gives at least
4096/7 = 585.1. A TRP outside ``R`` has ``A[i][i] = 4096`` and no
other entry in its row or column, so its pivot is 4096.

The truncations move a pivot away from its exact value:

* the floors of the updates only raise a diagonal entry;
* the floor of ``l`` lowers each later diagonal entry by less than
  ``|A[k][i]| / 2^16`` per step, below 7 units, and errors already in the
  row add to this.

We measured the pivots with the reference model on 561,280 solves: chains of
weight-1 pairs in every numbering and with every reference, random inputs
with 80% or fewer of the pairs valid, and groups of weight-15 pairs behind
a chain of weight-1 pairs. The smallest pivot of a TRP of ``R`` was 586,
and no computed pivot lay more than 32 units below its exact value. A
search for the largest deficit found 44 units.

We therefore accept ``P >= 512``. This leaves 73 units below 585.1, and
``2^36 / 512 = 2^27`` keeps ``r_k`` within 28 bits. No TRP can fail its
pivot then, and the test remains as a guard for the widths.

Verification
============

``tb/unit/tdoa_solver_tb.sv`` drives the solver as the scheduler, both lanes
and the FIFO would, through a model of the clock gate, and compares every
packet bit for bit with ``model/tdoa_model.py``. The cases come from
``tests/solver_vectors.py`` into ``tests/cases/solver_vectors.hex``: the
named cases (consistent, noisy, one outlier, the reference cut off, an
island of two TRPs, 0, 1 and 2 present TRPs, a chain of weight-1 pairs
whose last pivot is 4096/7, extreme delays and weights, a drop that cuts a
TRP off) and 200 random ones, 100 of them with a re-solve. The bench runs them three times:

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
simulator, and on a further 1,012 random cases in Verilator.

Synthesis of the solver alone at the slow corner, with the flow's
libraries and register rules and 25 ps of setup uncertainty, gives 13,162
cells, 2,931 of them registers, and meets the 904 ps clock by the layout
estimate. It also meets 804 ps, so the paths have about 100 ps in hand.
The matrix alone is 980 registers, and the registers with their write
selects and read multiplexers make up most of the area. The multiplier is
about 2,000 cells.
