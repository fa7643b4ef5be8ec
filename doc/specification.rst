==========================================
Balclutha-TDOA block specification
==========================================

Balclutha-TDOA estimates, for each SRS occasion, the arrival time of up to
eight phase-synchronized TRPs relative to a reference TRP. Each TRP delivers
512 channel-estimate bins. The block whitens every bin to a phase and a
weight, stores the occasion in on-chip banks, correlates the 28 TRP pairs by
an inverse FFT of their cross-power spectrum, finds the first-path peak of
each pair, and fits the 28 pair delays to seven TRP delays by weighted least
squares. The SoC carries four copies, one per 100 MHz carrier.

The block is one flat ASAP7 level called ``tdoa``. It runs at 1,105.92 MHz
(``core_clk``, nine times the 122.88 MHz sample rate), or at 1,228.8 MHz
(ten times) in the faster grade of *Speed grades*, and returns results on
a 600 MHz ``l2_clk`` through an asynchronous FIFO. What is seen at the ports
and registers is specified in *Balclutha-TDOA interface*. The reference model
(``model/tdoa_model.py``) implements every formula in this document bit for
bit and is the source of the testbench's expected results.

RTL freeze
==========

The RTL is frozen at commit ``f480913``. From then on an RTL change needs a
reason from a report, a review or a failing test, named in its commit. The
outline is fixed from the area of this RTL after the scan swap. The RTL of
release 1.1 is frozen at ``4498717``, that of release 1.2 at
``b6dd1f2``, that of releases 1.3 to 1.5 at ``4db6646``, that of release
1.6 at ``4cf941a`` and that of release 1.7 at ``8b41668``, the last change
below. Every change of 1.2 serves the faster grade of *Speed grades*, every
change of 1.3 the power of that grade (*Delay lines of FFT stages 3 to 5*),
the changes of 1.6 the latency of an occasion closed by a new tag and the
solution of every TRP tied to the reference, and the change of 1.7 the
precision of the solve.

.. list-table:: Changes after freeze
   :header-rows: 1

   * - Commit
     - Reason
     - Change
   * - ``08dbe48``
     - Closure review R3-1, failing run ``double_close`` (9,048 cycles)
     - A new-tag beat closes the filling occasion on ``close_allowed``
       without waiting for a free buffer (``tdoa_occasion_tracker``)
   * - ``4498717``
     - Power goal of release 1.1 (90 mW on the workload at TT)
     - Each bank and FFT macro clock pin gets a clock gate on its own
       enable register (``tdoa_sram_128x64``, ``tdoa_regfile_*``)
   * - ``3f892ed``
     - 1,228.8 MHz grade, divider 26 ps short in the 1.1 layout (run
       fast-11)
     - Reciprocal one quotient bit per cycle (``tdoa_solver_divider``)
   * - ``5ffa898``
     - 1,228.8 MHz grade, ``in_last`` to ``in_ready`` 11 ps short (run
       fast-11)
     - Port gate of two kit cells for ``in_ready`` (``tdoa_ready_gate``,
       ``tdoa_ingress``)
   * - ``6204024``
     - 1,228.8 MHz grade, twiddle products 57 ps and magnitude 24 ps short
       (run fast-11)
     - Twiddle products registered one by one (``tdoa_twiddle``), a third
       magnitude stage (``tdoa_magnitude``)
   * - ``b6dd1f2``
     - Speed-grade review SG-1, double close with a re-solve at 9,032
       cycles
     - Short solve when no valid pair has the reference
       (``tdoa_solver_engine``)
   * - ``ce3f626``
     - Power of the 1,228.8 MHz grade, 91.5 mW against 90 mW (signoff-5)
     - Delay lines of FFT stages 3 to 5 split into four gated ways with a
       one-hot phase and a kit-cell read select (``tdoa_sdf_stage``,
       ``tdoa_ifft``, ``tdoa_lane``)
   * - ``4db6646``
     - Delay-way review DW-4, a phase left empty never recovers
     - The phase refills way 0 only when ways 0 to 2 are clear
       (``tdoa_sdf_stage``)
   * - ``d950bf9``
     - A chain of weight-1 pairs failed its last pivots (4096/3 below 2048):
       valid 0x06 with delays 0 for a four-TRP chain
     - Pivots of 512 and more accepted, 28-bit reciprocal, 28 divider steps,
       29 x 20 multiplier (``tdoa_solver_divider``, ``tdoa_solver_engine``,
       ``tdoa_solver_multiplier``)
   * - ``8d5145f``, ``4cf941a``
     - An occasion closed by a new tag while the lanes ran took 13,323 cycles
       from that beat to its last result beat (run ``tag_close_runs``).
       A compare of ``in_occ`` on the port path missed by 0.9 ps or more
       (run port-gate-1)
     - Without the close token a data beat is examined one cycle before it
       is taken, so a closing beat waits for the token, and the tag close at
       the head no longer waits for ``close_allowed``. ``in_ready`` is one
       ``OA21`` from ``in_cfg`` (``tdoa_ingress``, ``tdoa_ready_gate``,
       ``tdoa_occasion_tracker``)
   * - ``8b41668``
     - Pairs that can all be met came out up to 140/64 of a sample from the
       fit on chains of weight-1 pairs, and a TRP tied by one pair 265/64
       from it in a window at 315 samples
     - Matrix scale 65,536 per unit weight, four fractional bits on ``B``,
       30-bit reciprocal, rounding at every shift, 31 x 24 multiplier
       (``tdoa_solver_engine``, ``tdoa_solver_divider``,
       ``tdoa_solver_multiplier``)

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Unit
     - Module
     - Function
   * - ingress
     - ``tdoa_ingress``
     - Input skid buffer, stream parser, configuration registers, two
       whitening pipelines, word packer, bank write bus, occasion
       bookkeeping for the two bank buffers
   * - banks
     - ``tdoa_bank``
     - One per TRP, holding its two occasion buffers
       (2 x ``fakeram7_128x64``) and the local address and data registers
   * - scheduler
     - ``tdoa_sched``
     - Occasion start, descriptor store, pair schedule, bank read
       addresses, crossbar selects, lane control and drain
   * - crossbar
     - ``tdoa_xbar``
     - Occasion select, eight-way TRP select, operand registers and bin
       select at each lane
   * - lane (x ``LANES``)
     - ``tdoa_lane``
     - Cross-power, 512-point radix-2^3 SDF inverse FFT with two 1R1W
       delay-line macros, first-path window store, peak decision and
       interpolation
   * - solver
     - ``tdoa_solver``
     - Pair store (2 x ``fakeram7_64x28``, one per slot), connectivity,
       weighted least-squares solve, closure residuals, outlier drop,
       re-solve, result packet
   * - result FIFO
     - ``tdoa_result_fifo``
     - Two packet slots, Gray pointers, reset handshakes, result port
   * - wrappers
     - ``tdoa_sync``, ``tdoa_reset_sync``, ``tdoa_reset_dist``,
       ``tdoa_clock_gate``, ``tdoa_sram_*``, ``tdoa_regfile_*``
     - Synchronizers, reset release and distribution, clock gates
       (``ICGx1_ASAP7_75t_R``), macro wrappers

``LANES`` is the sizing parameter (1 or 2). Two lanes are built. With two
lanes the block has 22 macros: 16 banks, two delay-line macros per lane and
two solver stores.

Number formats
==============

All values are two's complement unless called unsigned. ``>>`` is an
arithmetic shift right (floor division by a power of two). ``bitlen(m)`` is
the number of bits needed for the unsigned value ``m`` (0 for 0).

.. list-table::
   :header-rows: 1

   * - Item
     - Format
   * - input bin
     - 16-bit I and 16-bit Q
   * - stored bin
     - bits 15:12 weight (unsigned, 0 marks an empty bin), bits 11:0 phase
       (unsigned, 4096 is a full circle)
   * - bank word
     - four stored bins, bin ``4w+j`` in bits ``16j+15:16j``
   * - cross-power and IFFT sample
     - 12-bit real and imaginary parts
   * - magnitude
     - 13 bits unsigned
   * - pair delay and TRP delay
     - 16 bits, in 1/64 of an IFFT sample
   * - pair and TRP quality
     - 8 bits unsigned

CORDIC angle table
------------------

Both CORDICs use the angle table ``A[i] = round(atan(2^-i) / 2pi * 65536)``
for ``i`` = 0 to 11, in units of 1/16 of a phase step:

``8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5``

Whitening
=========

Each bin ``(I, Q)`` gives a weight and a phase.

* ``m = max(|I|, |Q|)`` (17 bits unsigned), ``weight = min(15, bitlen(m))``.
* If ``weight`` is 0 the stored bin is 0.
* Otherwise the phase comes from a 12-iteration vectoring CORDIC on 20-bit
  values ``x = I``, ``y = Q`` and a 16-bit accumulator ``z = 0``:

  - if ``x < 0``: ``x = -x``, ``y = -y``, ``z = 32768``;
  - for ``i`` = 0 to 11, using the values from before the step: if
    ``y >= 0`` then ``x += y >> i``, ``y -= x >> i``, ``z += A[i]``,
    else ``x -= y >> i``, ``y += x >> i``, ``z -= A[i]``;
  - ``phase = ((z + 8) >> 4) mod 4096``, with ``z`` taken modulo 65536.

Two whitening pipelines take the two bins of a beat in the same cycle. The
pipeline is one CORDIC iteration per stage.

Occasions and bank buffers
==========================

Every TRP has two bank buffers, one per occasion buffer (0 and 1). A buffer
is free, filling, full or processing. Beat ``k`` of TRP ``t`` in an
occasion (counted per TRP, in arrival order) carries bins ``2k`` and
``2k+1``. The word packer holds the first half of each word for every TRP
and writes word ``k/2`` when the second beat arrives, so a TRP's 256 beats
fill words 0 to 127 of its bank in the filling buffer.

* The first data beat while no buffer is filling opens the next free buffer
  (buffers are used alternately) and takes the configuration snapshot and
  the tag ``in_occ``.
* ``in_last`` on a data beat closes the occasion after that beat. A data
  beat whose tag differs from the filling occasion's tag closes it before
  the beat (status ``TAG_CLOSE``), and the beat opens the next occasion.
* A beat with a new tag and ``in_last`` closes two occasions on one close
  permission: the filling one (``TAG_CLOSE``) and a one-beat occasion of
  its own, which has no present TRP and gives a header and seven invalid
  beats after the first occasion's packet. The latency of each runs from
  the accepted beat that closed it, so both count from this beat, and both
  must meet the 9,000-cycle bound.
* A TRP is present when it is enabled and sent at least 256 beats. Fewer
  beats set ``SHORT`` (for an enabled TRP), beats past 256 are dropped and
  set ``OVERFLOW``, and beats of a disabled TRP are dropped and set
  ``DISABLED``. ``REF_ABSENT`` is set when the reference TRP is not present.
* A closed buffer is full. The scheduler takes full buffers in the order
  they closed.

Ingress admission
-----------------

Beats pass a two-entry skid buffer behind the pins, so ``in_ready`` is a
register except for the term of ``in_cfg``. A closing beat (a data beat
with ``in_last`` or with a new tag) is taken only when the scheduler's
``close_allowed`` is set: no occasion is full and waiting, the next solver
slot is free, and the lanes are idle or in the window of counter values 475
to 484 of the last frame of their occasion, so that the closed buffer is
full before that frame ends and the next occasion starts without a gap. The
ingress turns ``close_allowed`` into a close token, a register near the
pins that is cleared in the cycle a closing beat is taken and stays clear
while a close is inside the ingress or not yet seen by the scheduler. The
ingress also keeps the tag of the last data beat taken and whether that
beat left its occasion open (``pins_open``, ``pins_tag``). Without the
token, every data beat is examined in the first cycle it is offered, with
``in_ready`` low, and taken in the next cycle if it closes nothing (no
``in_last``, and the open occasion's tag if one is open), so a closing beat
waits for the token. So ``in_ready`` is ``free & (in_cfg | pass)``, with
``free`` the reset release and ``space``, and ``pass`` the register-only
term ``close token | beat checked``, and the latency of every accepted
occasion starts with the lanes at most 40 cycles from idle. A beat with a
new tag closes the filling occasion as soon as it reaches the head of the
skid buffer. When the next buffer is still in use, the close goes ahead
alone and the beat waits at the head as a plain opening beat until a buffer
is free. The asynchronously asserted core reset forces ``in_ready`` low in
the cycle the pin asserts.

Scheduling and crossbar
=======================

The scheduler starts the oldest full buffer when the lanes are idle and the
next solver slot (slots are used alternately) holds no descriptor. It
copies the descriptor (tag, configuration snapshot, present mask, status,
runnable pair count) into that slot, then walks the 28 pairs in schedule
order. Schedule position ``r*4+m`` (round ``r`` = 0 to 6, member ``m`` = 0
to 3) is the pair ``{r, 7}`` for ``m`` = 0 and
``{(r+m) mod 7, (r+7-m) mod 7}`` otherwise. A pair is runnable when both
its TRPs are present. The lowest TRP of a pair is operand A, the other
operand B. Pairs are numbered ``0`` for (0,1) to ``27`` for (6,7) in
lexicographic order; this number addresses the solver's pair store.

Runnable pairs go to lanes 0 and 1 in schedule order, two per pair slot of
512 cycles; a lane without a pair in a slot gets a non-live frame of zeros.
The lanes run in lockstep on one bank word address, so a bank is never
asked for two addresses in one cycle. Every fourth cycle all operand banks
read word ``c/4`` of the processing buffer. The read is one cycle from the
bank's clock edge to the operand register at the lane (macro access,
occasion select, TRP select and wire). The bin select then feeds bin
``4w+j`` to the lane in cycle ``j`` after the load.

The buffer is freed after the last word of its last runnable pair is read,
or, for an occasion with no runnable pair, as soon as its descriptor is in
the slot. After the last pair the scheduler keeps every busy lane running
on non-live zero frames until the lane drops ``busy``, so the last frame
leaves the IFFT and the peak search even when no occasion follows.

Lane
====

Cross-power
-----------

For the stored bins ``a`` (operand A) and ``b`` (operand B) of bin ``k``:

* ``c = min(weight_a, weight_b)``; a non-live frame has ``c = 0``;
* ``d = (phase_a - phase_b) mod 4096``;
* the quadrant ``q = d >> 10`` and residual ``r = d mod 1024`` feed a
  12-iteration rotation CORDIC with ``x = 77*c``, ``y = 0``, ``z = r << 4``:
  if ``z >= 0`` then ``x -= y >> i``, ``y += x >> i``, ``z -= A[i]``, else
  ``x += y >> i``, ``y -= x >> i``, ``z += A[i]`` (values from before the
  step);
* the quadrant rotates the result exactly: ``q = 0`` gives ``(x, y)``,
  1 gives ``(-y, x)``, 2 gives ``(-x, -y)``, 3 gives ``(y, -x)``.

The sample is 12 bits per part (at most 1,902 in magnitude, from the CORDIC
gain of 1.6468).

Inverse FFT
-----------

The 512-point inverse transform ``X[n] = 1/512 * sum_k S[k] exp(+j 2pi nk/512)``
is a radix-2^3 single-path delay-feedback pipeline of nine radix-2 stages
with delays 256, 128, 64, 32, 16, 8, 4, 2 and 1. Input is in natural order
``k``, output in bit-reversed order of ``n``. The delays 256 and 128 sit in
the 1R1W macros (two samples to a word, 128x64 and 64x64); the rest are
flops. Each sample keeps 12 bits per part between stages.

The arithmetic is defined on the in-place decimation-in-frequency form of
the pipeline, which the SDF stream follows exactly: a stage's output stream
is the in-place array in address order, delayed. A frame is an array
``x[0..511]`` of complex samples, ``x[t]`` being stream position ``t``. The
transform runs three groups of three radix-2 stages, on blocks of
``L`` = 512, 64 and 8 samples. In a block, address ``t`` is split as
``t = b1 (L/2) + b2 (L/4) + b3 (L/8) + n`` with ``n`` from 0 to ``L/8 - 1``.
``bf(u, v)`` returns ``((u + v) >> 1, (u - v) >> 1)`` part by part.

For every block of every group:

1. Stage 1: for each ``(b2, b3, n)``, ``x[0,b2,b3,n], x[1,b2,b3,n] =
   bf(x[0,b2,b3,n], x[1,b2,b3,n])``. Bit ``b1`` now holds ``k1``.
2. Stage 2: each sample with ``k1 = 1`` and ``b2 = 1`` is multiplied by
   ``+j``, that is ``(re, im)`` becomes ``(-im, re)``. Then for each
   ``(k1, b3, n)``, ``x[k1,0,b3,n], x[k1,1,b3,n] = bf(...)``. Bit ``b2``
   now holds ``k2``.
3. Stage 3: each sample with ``b3 = 1`` is multiplied by ``W8^e`` with
   ``e = k1 + 2 k2``: ``e = 0`` leaves it, ``e = 1`` applies ``W8``,
   ``e = 2`` applies ``+j``, ``e = 3`` applies ``W8`` and then ``+j``.
   ``W8(re, im) = (((re - im) * 1448 + 1024) >> 11,
   ((re + im) * 1448 + 1024) >> 11)``. Then for each ``(k1, k2, n)``,
   ``x[k1,k2,0,n], x[k1,k2,1,n] = bf(...)``. Bit ``b3`` now holds ``k3``.
4. Group twiddle, for ``L`` = 512 and 64 only: every sample is multiplied
   by ``W_L^m`` with ``m = n (k1 + 2 k2 + 4 k3) mod L``. ``m = 0`` leaves
   the sample unchanged. Otherwise, with ``c = round(2047 cos(2 pi m / L))``
   and ``s = round(2047 sin(2 pi m / L))``, the product is
   ``((re c - im s + 1024) >> 11, (re s + im c + 1024) >> 11)``.

The groups run in order 512, 64, 8, each on all its blocks. The output
stream position ``p`` then holds time sample ``bitrev9(p)``. Every part
stays within 12 bits, because the butterflies and twiddles do not increase
the magnitude (at most 1,902 at the input) beyond a few units of rounding.

Magnitude
---------

``mag = max(|re|, |im|) + (min(|re|, |im|) >> 1)``, 13 bits unsigned.

First-path window and peak
--------------------------

Output position ``p`` of a frame carries time sample ``n = bitrev9(p)``,
which is the lag ``n`` (``n`` >= 256 stands for ``n - 512``). The window
covers lags ``(start + j) mod 512`` for ``j`` = 0 to ``length - 1``, and
every window sample is judged with both its neighbours (``j`` = -1 and
``j = length`` included). Even lags leave the IFFT in the first half of a
frame and odd lags in the second, so the lane stores only the even lags of
the window and its neighbours (33 magnitudes). The odd lags are compared as
they pass in the second half: the odd neighbours of the best even lag are
caught on the way, and the even neighbours of a better odd lag are read
from the store at once. The window settings are kept in two alternating
sets, one per frame, each with its frame's slot until interpolation ends,
because the next frame's first samples arrive before the division is done.

The search gives the same result as a post-pass over the whole window:

* ``j*`` = the ``j`` in 0 to ``length - 1`` with the largest magnitude;
  ties go to the lowest ``j``;
* ``m0 = mag[j*]``, ``ml = mag[j* - 1]``, ``mr = mag[j* + 1]``;
* ``detected = m0 >= detect_threshold`` and ``m0 > 0``;
* ``D = 2 m0 - ml - mr``, ``N = mr - ml``; ``frac = 0`` if ``D <= 0``, else
  ``frac = sign(N) * min(32, floor((64 |N| + D) / (2 D)))``. ``D`` can be
  negative only at the window's first sample, where the neighbour outside
  the window may be larger than the peak;
* ``lag = (start + j*) mod 512``, minus 512 when at least 256;
* ``delay = 64 * lag + frac`` (16 bits) and
  ``quality = min(255, m0 >> 4)``.

The largest magnitude in the window is taken, not the earliest peak over a
threshold, because the correlation of a multipath pair has a spurious early
peak when the second TRP's echo is conjugated. The threshold decides only
whether a peak was detected.

Solver
======

Pair store
----------

Each slot has its own ``fakeram7_64x28``. The lanes write pair ``p`` of the
slot's occasion at address ``p``: bit 24 detected, bits 23:16 quality, bits
15:0 delay. Two results in one cycle are written one after the other. A
pair is valid when both TRPs are present and it was detected; stale words
of skipped pairs are never read as valid.

Solve
-----

When all runnable pairs of the slot have arrived (at once for an occasion
with none), the solver runs, for the pair ``p = (a, b)`` with delay
``d_p ~ t_a - t_b``, weight ``w_p = max(1, quality_p >> 4)``:

1. Reach: ``R = {ref}`` if the reference is present, else empty. Seven
   times: every valid pair with a TRP in ``R`` adds both its TRPs to ``R``.
2. Normal equations over the seven non-reference TRPs (index ``i'`` is
   ``i`` below the reference and ``i - 1`` above it), for every valid pair
   with both TRPs in ``R``: ``A[a][a] += 1048576 w``, ``B[a] += 16 w d`` when
   ``a`` is not the reference, ``A[b][b] += 1048576 w``, ``B[b] -= 16 w d``
   when ``b`` is not, and ``A[a][b] -= 1048576 w``, ``A[b][a] -= 1048576 w``
   when neither is. A TRP outside ``R`` gets ``A[i][i] = 1048576`` and
   ``B[i] = 0``.
3. Elimination, ``k`` = 0 to 6: ``P = A[k][k]``. If ``P < 131072`` the
   pivot fails, the TRP is invalid and ``r_k = 0``, ``l = 0`` for this
   column. Otherwise ``r_k = floor(2^50 / P)`` and for every ``i > k``:
   ``l = (A[i][k] * r_k + 2^23) >> 24``,
   ``A[i][j] -= (l * A[k][j] + 2^25) >> 26`` for ``j > k``,
   ``B[i] -= (l * B[k] + 2^25) >> 26``.
4. Back substitution, ``k`` = 6 down to 0:
   ``acc = 65536 B[k] - sum over j > k of A[k][j] t_j``,
   ``t_k = (acc * r_k + 2^49) >> 50``, saturated to 16 bits.

5. A TRP is valid when it is in ``R``, present, not the reference, and its
   pivot did not fail; an invalid TRP reports delay 0 and quality 0.

Every ``>>`` is an arithmetic shift, so with half its step added it rounds
to the nearest integer, and a half rounds up. ``B`` holds four fractional
bits, so ``65536 B`` in step 4 is ``B`` on the matrix scale of 1,048,576.

When no valid pair has the reference, ``R`` holds at most the reference,
and step 5 makes every TRP invalid whatever steps 2 to 4 give. The solver
then skips steps 2 to 4 and the closure residuals, which can drop no pair,
and writes the packet at once. This holds for the re-solve as well.

Every TRP of ``R`` has an exact pivot of at least 1048576/7 = 149,796.6,
the conductance of seven weight-1 pairs in series (solver notes, *Pivot
bound*). ``tests/solver_pivots.py`` measured the pivots of these steps
against exact pivots, with seeds 1 and 2, on chains of weight-1 pairs in
every numbering and with every reference, 100,000 random inputs, 20,000
groups of weight-15 pairs behind a chain of weight-1 pairs and two
hill-climb searches of 450,150 solves each. The smallest pivot of a TRP of
``R`` was 149,796, and no pivot lay more than 31.0 units below its exact
value. The bound of 131,072 leaves 18,724 units, so no TRP of ``R`` fails.

The delays differ from a floating-point weighted least-squares fit of the
same valid pairs and weights by rounding alone. Each rounded update is off
by up to half a unit of ``A`` or ``B``. The error it leaves in a delay grows
with the delays solved before it and as its pivot falls, so it is largest
for TRPs tied to the reference through weight-1 pairs behind heavy pairs,
with delays near the ends of the 16-bit range.

The solver is held to 4/64 of a sample of the fit for every input whose fit
does not saturate, whether or not the valid pairs can all be met. Where
they can (noise-free delays, chains, trees and loops that agree), the fit
meets every pair, so each delay is within 4/64 of the path sums to the
reference. The bound rests on the measurements below and is no proof. It
adds about a quarter to the largest difference found, 3/64.

``tests/solver_precision.py`` measured the following, with seeds 1 and 2,
in 1/64 of a sample. Random inputs have 80% of the pairs valid, TRP delays
within 32 samples either way and pair noise within one sample. Inputs in a
window have every delay in one 64-sample window that starts anywhere from
-256 to +192 samples. The searches are hill climbs of 150 starts of 10,000
steps each, and keep only inputs whose fits stay within the 16-bit range.
No TRP of ``R`` was reported invalid.

.. list-table:: Largest difference from the fit
   :header-rows: 1
   :widths: 58 18 12 12

   * - Inputs
     - Solves per seed
     - Seed 1
     - Seed 2
   * - noise-free random, qualities 0 to 255 and 0 to 31
     - 100,000
     - 0.00
     - 0.00
   * - chains of weight-1 pairs, every numbering and reference
     - 161,280
     - 1.00
     - 1.00
   * - noise-free pairs between two groups in a window
     - 46,811 and 46,739
     - 1.00
     - 1.00
   * - weight-1 chain ahead of heavy pairs in a window, noise-free
     - 50,000
     - 1.00
     - 1.00
   * - search on inputs that can be met, reset window
     - 150
     - 2.00
     - 2.00
   * - the same, window anywhere, fits within 256 samples
     - 150
     - 2.00
     - 2.00
   * - the same, fits anywhere in the 16-bit range
     - 150
     - 3.00
     - 3.00
   * - random, qualities 0 to 255
     - 50,000
     - 1.35
     - 1.31
   * - random, qualities 0 to 31
     - 50,000
     - 1.32
     - 1.33
   * - random pairs in a window away from zero
     - 50,000
     - 1.53
     - 1.61
   * - weight-1 chain ahead of heavy pairs in a window, noisy
     - 50,000
     - 1.77
     - 1.60
   * - search from heavy pairs behind a chain
     - 150
     - 2.28
     - 2.00
   * - the same, window away from zero
     - 150
     - 2.41
     - 2.15
   * - search in a window anywhere, fits anywhere in the 16-bit range
     - 150
     - 2.22
     - 2.52
   * - the same, starting from inputs that can be met
     - 150
     - 2.21
     - 2.30

Deeper searches with seed 3 (150 starts of 20,000 steps, fits anywhere in
the 16-bit range) found 3.00 on inputs that can be met and 2.84 on the
others. The matrix
scale of 1,048,576 per unit weight, the four fractional bits of ``B``, the
26 fractional bits of ``l``, the 50-bit reciprocal and the pivot bound of
131,072 set the widths: ``A`` within 28 bits, ``r_k`` within 34 bits
unsigned, ``l`` within 28 bits, ``B`` within 30 bits and ``acc`` within 48
bits.

Closure residuals and re-solve
------------------------------

After the first solve, every valid pair whose TRPs are each valid or the
reference (at ``t = 0``) gets ``res = d_p - (t_a - t_b)``. Pairs with ``|res| > outlier_threshold`` are
dropped (no longer valid) and counted. If any pair was dropped the solve
runs once more from step 1, and its result is final. The TRP quality is
``min(255, sum of quality_p over its final valid pairs)``.

The solver's run, from the last pair result of a slot to the packet's
eighth beat in the FIFO, takes at most 900 cycles, and at most 24 cycles
when no valid pair has the reference.

Result packet
=============

Eight beats on ``res_data``, ``res_last`` on the eighth. Field positions are
in *Balclutha-TDOA interface*. The header carries the occasion tag, reference TRP,
present mask, pairs dropped, status, packets dropped by resets and the
valid mask; beats 1 to 7 carry the non-reference TRPs in ascending order.

Pipeline, throughput and latency
================================

A lane takes one cross-power sample per cycle, so a pair costs 512 lane
cycles. Two lanes take 14 pair slots for 28 pairs, 7,168 cycles, which
leaves 332 cycles of the 7,500-cycle occasion target for overhead. At the
nominal rate of 70 occasions in a 0.5 ms slot an occasion arrives every
7,899 cycles.

.. list-table:: Latency from the beat that closes an occasion to its last result beat
   :header-rows: 1

   * - Step
     - core_clk cycles
   * - skid buffer, whitening, last bank write, occasion closed
     - 40
   * - 14 pair slots
     - 7,168
   * - IFFT drain, window post-pass and interpolation of the last pair
     - 700
   * - solver: connectivity, both solves, residuals and packet
     - 900
   * - FIFO crossing and eight result beats on l2_clk (about 64 at the
       faster grade)
     - 60
   * - total (target 9,000)
     - 8,868

In a double close the one-beat occasion has no present TRP. Its packet
follows the packet of the occasion closed with it, and its short solve
and eight beats add about 20 cycles to that occasion's latency.

The bound holds for a source that sends occasions back to back, because a
closing beat is taken only when the lanes are about to go idle.

Speed grades
============

Release 1.2 adds a faster grade, ``core_clk`` at 1,228.8 MHz (0.8138 ns,
ten times the sample rate), on the same outline, pins and macro places. One
layout per revision serves both grades, as a binned part: the layout is
built and repaired at 0.8138 ns, and the same GDS is signed off at both
periods (levels ``tdoa`` and ``tdoa_fast``, and ``tdoa_eco`` and
``tdoa_fast_eco`` for the ECO revision). Every other limit is the same at
both grades. The cycle counts of the core are the same at both grades. The
result FIFO's crossing and the eight result beats run on the 600 MHz
``l2_clk`` and take a fixed time, so they count three or four core cycles
more at the faster grade. An occasion of 7,169 cycles takes 5.8 us
instead of 6.5 us.

Paths at the faster clock
-------------------------

The routed base layout of release 1.1, timed at 0.8138 ns at SS (run
fast-11), misses on 176 of 37,460 setup endpoints, by 57 ps at worst:

.. list-table::
   :header-rows: 1
   :widths: 46 14 14 26

   * - Path
     - Endpoints
     - Worst ps
     - Change
   * - FFT group twiddles, 512 and 64, ``cosine``/``sine`` through the
       products into ``high_*``/``low_*``
     - 100
     - -57.0
     - products registered
   * - FFT W8 units, ``sum``/``difference`` into ``out_*``
     - 38
     - -44.8
     - synthesis at the new clock
   * - whitening iterations, ``y_register`` into ``x_register`` and back
     - 20
     - -36.9
     - synthesis at the new clock
   * - solver divider, ``divisor`` into ``remainder``
     - 6
     - -25.7
     - radix 2
   * - magnitude, ``absolute_*`` into ``magnitude``
     - 4
     - -24.0
     - one more stage
   * - solver closure check and multiplier
     - 3
     - -23.4
     - synthesis at the new clock
   * - peak search, ``curvature``
     - 2
     - -10.6
     - synthesis at the new clock
   * - ``in_last`` to ``in_ready``, port to port
     - 1
     - -11.1
     - port gate
   * - ``in_occ[3]`` to ``u_ingress.close_token``
     - 1
     - -5.0
     - synthesis at the new clock
   * - FFT 64x64 macro (``u_delay128``) read into stage 2
     - 1
     - -0.0
     - macro clock taps

The 1.1 netlist was mapped for 0.9042 ns, and its adders are ripple
chains of ``FAx1`` cells (17 in a whitening update, about 630 ps at SS).
The synthesizer sizes each adder to just meet its own estimate of the
layout, so a path that is short in logic but long in one carry chain is
mended by mapping at the faster clock. In a trial of the 1.1 RTL
synthesized and placed at 0.8138 ns, global routing left only ``in_last``
to ``in_ready`` failing. The paths with depth to spare in the logic are cut
in the RTL:

* Group twiddle (``tdoa_twiddle``, four instances). The multiply stage
  registers the eight partial products (a sample part times the
  coefficient's bits 10:6 or 5:0, 17 or 18 bits each) instead of the four
  sums of two products, and the rounding stage adds the two products of
  each half with the rounding constant. No cycle is added, so the FFT
  schedule is unchanged, and the unit keeps its three register stages
  between stages 3 and 4 (512) and 6 and 7 (64) of each lane. Each unit
  gains 78 flops. Synthesized alone at 0.8138 ns, the lane's worst twiddle
  path moved from -59.8 to -51.4 ps before repair, because the single
  product still ends in a ripple adder, and the rounding stage came to
  -30.0 ps.
* Magnitude (``tdoa_magnitude``). The compare of ``|re|`` and ``|im|`` and
  both sums are registered, and a third stage selects. The stream address
  is delayed with the sample. Synthesized alone, the path went from -17.0
  to +42.8 ps. The lane's results come one cycle later.
* Divider (``tdoa_solver_divider``). The reciprocal is formed one
  quotient bit per cycle instead of two, which removes the three-way
  compare of radix 4. Its steps and the longest solver schedule are given
  in the solver notes (*Schedule*).
* Short solve (``tdoa_solver_engine``). When no valid pair has the
  reference, R holds at most the reference, and step 5 of *Solve* makes
  every other TRP invalid with delay 0 and quality 0 whatever the equations
  give. The solver then skips the equations, the elimination, the back
  substitution and the closure residuals, which can drop no pair, and
  writes the packet after 14 cycles. This keeps the one-beat occasion of a
  double close within the latency bound (below).

The whitening updates were also written as carry-select adders, with the
upper half summed for both carries. That form is exact, but the
synthesizer merged the select back into the carry logic, so the module
gained 219 cells and no slack at 0.8138 ns, and the change was dropped.

The port gate
-------------

``in_ready`` is combinational from ``in_cfg`` alone. The two pins lie
together on the south edge (``in_ready`` at 201.232 um and ``in_cfg`` at
201.420 um). The budgets leave 0.8138 - 2 x 0.360 - 0.025 = 68.8 ps from pin
to pin, against 79.9 ps in release 1.1 (a ``NAND2`` and an ``OA21`` between
port buffers).

``in_ready`` comes from one SLVT kit cell (``tdoa_ready_gate``),
``OA21x2(pass, in_cfg, free)``, between the port buffers, which the flow
sizes to ``BUFx4f`` on ``in_cfg`` and ``BUFx6f`` on ``in_ready``. ``pass``
and ``free`` are formed from registers and the reset pin ahead of the
gate. The rest of the ingress reads ``in_cfg`` through a ``BUFx2`` of the
gate, and the beats are taken by a copy of the same function. The flow
holds the gate's cells as the RTL gives them and keeps every data port's
net to its buffer alone.

Neither ``in_last`` nor ``in_occ`` fits on this path (run port-gate-1). A
tag compare, four ``XNOR2(in_occ[i], pins_tag[i])`` into a ``NAND4`` and an
``AOI21``, took 66.7 ps from pin to pin at SS with the 5% derate, timed
alone with the port driver and 4 fF but without port buffers or wire. A
gate that kept ``in_last`` on the path and held beats for the compare
(``AOI21`` with an ``OAI21`` for ``in_cfg``) signed off at -0.9 ps. Both are
therefore examined one cycle ahead on the beat that the source must hold
(*Ingress admission*).

The bank reads into the crossbar keep about +27 ps at 0.8138 ns in the 1.1
layout, so the one-cycle operand read stays as the architecture fixes it.

Macro clock arrival
-------------------

In release 1.1 each macro clock pin is fed by a ``BUFx12`` leaf from the
parent net of the nearest register leaf, and then by its ``ICGx8DC`` gate,
which put the gated macros about 30 ps behind the registers at SS. That
cost hold buffers on the macro inputs and took setup from the macro
reads. From release 1.2 the clock tree step taps each gated macro's
``BUFx12`` on the net of the nearest register leaf buffer, or one or two
levels above it, whichever clocks the pin nearest the mean register
arrival at SS. The taps are timed one pin at a time with the taps chosen
so far, in up to three passes, because a tap high in the tree loads the
nets above the others. The solver stores have no gate and keep the tap
beside their register leaf. The step writes the offset of every macro pin
from the register mean (``cts_macro_clock.rpt``). On the 1.1 RTL at
0.8138 ns the offsets fell from about +30 ps to between -17 and +22 ps,
and the hold buffers at global routing from 3,955 to 2,277.

Latency at both grades
----------------------

The magnitude stage adds one cycle to each lane, and the divider 34
cycles to each division. The largest latency over all the project's runs
is 8,704 cycles, from the double close whose first occasion re-solves
(``double_close_resolve``) at 0.8138 ns in ``make latency_runs``. The same
case gives 8,700 cycles at 0.9042 ns. Over the locked bench's runs the
largest is 8,279 cycles at 0.8138 ns (run ``double_close``) and 8,275 at
0.9042 ns (the sign-off's bench check, signoff-11), and the tag-close runs
give at most 8,261 with two lanes and 15,427 with one lane against
17,000. Without the short solve the
re-solve case misses the bound (``make latency_runs_case``), because the
one-beat occasion's packet then waits for a full solve of its own behind
the re-solve of the first.

Power at the faster grade
-------------------------

The workload power of release 1.1 is 83.5 mW at TT, of which 26.2 mW are
the specification's fixed macro figures. The rest scales with the clock,
about 89.8 mW at 1,228.8 MHz, and the added flops and the faster layout's
sizing come on top. The sign-off of release 1.2 gave 85.3 mW at
1,105.92 MHz and 91.5 mW at 1,228.8 MHz (run signoff-5). The goal of 90 mW
applies to the 1,105.92 MHz grade. The faster grade's figure is recorded,
and the flip-flop delay lines of FFT stages 3 to 5 (11.2 mW at 1,228.8 MHz)
are the lever if it must come down.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Period
     - Drives
   * - ``core_clk``
     - 1,105.92 MHz, or 1,228.8 MHz in the faster grade
     - 0.9042 ns, 0.8138 ns
     - everything but the FIFO read side
   * - ``l2_clk``
     - 600 MHz
     - 1.6667 ns
     - FIFO read side, ``res_*`` registers

The clocks are asynchronous. The only crossings are the result FIFO's Gray
pointers and handshake levels (two-flop synchronizers, bounded by one
``core_clk`` period) and the resets. Scan shift (mode ``shift``) runs both
clocks at 100 MHz with ``scan_en`` high.

Each reset pin asserts asynchronously and is released through a
two-flop reset synchronizer on its own clock. Every other flop that holds
control state has a synchronous reset, because no ASAP7 scan flop has an
asynchronous one. Datapath registers and the macros' input registers have
none. The core reset reaches the units through a two-stage distribution
pipeline (``tdoa_reset_dist``), so every core unit leaves reset in the same
cycle. The enable of each unit clock gate (lane, solver, ingress datapath)
is forced on while its unit is in reset. The macro clock gates are not (see
*Clock gating of the macros*).

* ``in_ready`` is low from the cycle ``core_rst_n`` falls until every core
  unit has left reset. ``res_valid`` is low from the cycle ``l2_rst_n``
  falls.
* Minimum reset length: 32 ``core_clk`` cycles for ``core_rst_n`` and
  16 ``l2_clk`` cycles for ``l2_rst_n``. The core figure covers the
  synchronizer (2), the distribution pipeline (2), the clock-gate latch (1),
  and the clearing of the lane and solver pipelines by synchronous reset
  with room to spare; the l2 figure covers its synchronizer and the read
  side's pointer clear. The FIFO's flush handshake runs after release and
  needs no longer reset.

Reset of one domain alone is specified at the result port in
*Balclutha-TDOA interface*.

Planned size
============

The plan put the block at about 54,000 instances, from an estimate of
53,500 cells before placement for two lanes. Synthesis of the frozen RTL
with ``LANES`` = 2 gives 61,901 cells, which is the corrected planned size
that the floorplan, the clock tree and the power grid below are derived
from.

.. list-table::
   :header-rows: 1

   * - Part
     - Planned cells
     - Measured cells
   * - solver
     - 5,000
     - about 11,500 (synthesized alone)
   * - ingress, banks, scheduler, crossbar, two lanes, FIFO and the rest
     - 48,500
     - about 50,400 (the difference)
   * - block
     - 53,500
     - 61,901

The solver's 7x7 matrix, vector and reciprocals sit in flops, and with
their write selects and read multiplexers they make up most of its 11,500
cells, so the solver alone accounts for 6,500 of the 8,400 cells over the
estimate. Synthesis is flat, so the other units are not counted one by one.
Neither padding nor a cut was made to meet the estimate. The routed block
of signoff-2 has 75,594 cells with the clock tree, repair buffers and taps,
inside the sign-off limit of 108,000 instances.

Floorplan
=========

The outline is 5:1 between the channel-estimation cluster (south) and the L2
cluster (north), at 50% utilization. It is sized from the measured area after
the scan swap, with taps, at RTL freeze:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - standard cells after the scan swap
     - 11,171 um2
   * - taps
     - 154 um2
   * - macros (16 banks, 4 delay-line macros, 2 solver stores)
     - 6,984 um2
   * - core at 50%
     - 428.544 x 85.590 um, 36,679 um2
   * - die, with a 2 um margin
     - 432.648 x 89.910 um, 38,899 um2

The core keeps this size after the change of R3-1, which adds a little
area, so the scan netlist of route-6 fills 50.07% of it. The clock tree,
hold buffers and timing repair add about 3 points of utilization (53.1% in
the final layout). Release 1.2 keeps the outline for the faster grade. Its
RTL, mapped at 0.8138 ns, fills 50.6% of the core after the scan swap, the
port buffers and the repair at placement take it to 52.5%, and the final
layout to 54.0% (run signoff-5). The gated delay ways of release 1.3
take the fill after the scan swap to 50.8%, within the 51.0% allowed for
that change, and the final layout stays at 54.0% (run signoff-6). The
wider solver arithmetic of release 1.7 takes it to 51.6%, inside the
target's 2 points, and the final layout to 55.0% without the spare cells
(run signoff-10). That of release 1.8 takes it to 52.6%, 0.6 points over
the target's 2 points, and the final layout to 56.4% (run signoff-11). The
die is at its limit of 38,900 um2, and a smaller core margin would move
the banks off the 0.048 um grid of the macro placement, so the outline
stays and the target is missed. The check of the targets judges the 50%
target on the scan swap's own area report, as the outline was sized, and
prints the placed figure beside it. A miss that a release accepts is
listed with its figure in ``tests/listed_misses.txt``, prints as MISS, and
fails the check again when the figure grows. The 16 banks lie in the south band in
eight pairs by TRP, the two buffers of a TRP mirrored about a shared pin
channel that holds the occasion select and the first repeaters; TRPs 0 to 3
lie west of the centre and 4 to 7 east. The ingress sits in the south
centre under the ``in_*`` pins, with one register stage on the write bus
for each half. The lanes lie side by side in the centre of the north band,
each with its two FFT macros at its first SDF stages, with the solver, its
two macros and the result FIFO under the ``res_*`` pins. Clock, reset and
scan pins are on the west edge (M6), the others on M5 and M7. Signals route
on M1 to M7. Release 1.0 placed the pins inside those regions by the pin
placer. From release 1.1 on every pin keeps the place that 1.0 gave it
(``flow/pin_placement.tcl``, written from the 1.0 floorplan), because the
placer follows the netlist and moved 154 of 177 pins by a few um in the
first 1.1 builds.

Timing budget of the operand read
---------------------------------

.. list-table:: Slow corner
   :header-rows: 1

   * - Item
     - ps
   * - period
     - 904
   * - setup uncertainty
     - 25
   * - macro access, with 10% derate on a typical-only view (estimate)
     - 240
   * - capture flop setup (SDFH)
     - 45
   * - clock derate on the uncommon insertion
     - 35
   * - data derate on select and wire
     - 20
   * - left for occasion select, TRP select, repeaters and wire
     - 539

The farthest bank is about 255 um from lane 1, so the operand wire is the
critical path of the block. In the first placement the operand reads from
the banks of TRP 0 and TRP 7 had +161 to +223 ps of slack at SS.

Clock tree
==========

``core_clk`` enters at mid-height on the west edge, and its trunk runs east
along the middle of the core with branches north and south. The bank and
FFT macros' clock pins hang on the register tree, not on a separate macro
tree, so that the operand path is not charged with macro skew. Each macro
clock pin (25 fF) gets its own leaf buffer, fed from the parent of the nearest
register leaf, because four pins on one leaf gave 166 ps of slew. For a bank
or FFT macro the pin's clock gate (below) sits between that buffer and the
pin, and from release 1.2 the buffer of a gated pin is tapped on that
parent net or one or two levels above it, whichever clocks the pin nearest
the mean register arrival (*Speed grades*, *Macro clock arrival*). The tree uses SLVT buffers, which shortened the insertion delay
to about 280 ps at SS. Clock transition is at most 60 ps. ``l2_clk`` enters
near the north end of the west edge, the shortest way to the FIFO read side.
There is one unit clock gate per lane, one for the solver and one for the
ingress whitening datapath, and 24 macro clock gates below them, each with
its test enable on ``scan_en``. From release 1.3 each lane also has 12
gates of the FFT delay ways below its unit gate, and the clock tree step
swaps the unit and way gates to ``ICGx2`` SLVT before it builds the tree
(*Delay lines of FFT stages 3 to 5*).

Clock gating of the macros
==========================

The macros' Liberty charges the energy of a clock pin on every edge,
whether the macro is enabled or not. In release 1.0 the banks were clocked
in every cycle and the FFT macros in every cycle of their lane's gated
clock (94% of cycles on the workload). The workload run at TT gave
139.0 mW, of which 49.7 mW were the 16 banks and 23.1 mW the four FFT
delay-line macros, against a bank enable that is high in 6.6% of cycles and
FFT read and write enables that are each high in about every second cycle
of a busy lane. The macros' power is an estimate, because their Liberty
views are typical only. Release 1.1
therefore clocks each bank macro and each FFT macro port only in the cycles
that access it. The gates are:

.. list-table::
   :header-rows: 1
   :widths: 22 10 34 34

   * - Macro pin
     - Gates
     - Enable
     - Upstream clock
   * - bank buffer ``clk``
     - 16
     - the buffer's ``ce`` register (``enable_q``), a write or a read of
       that buffer
     - ``core_clk``
   * - FFT macro ``rclk``
     - 4
     - the stage's ``read_enable`` register
     - the lane's gated clock
   * - FFT macro ``wclk``
     - 4
     - the stage's ``write_enable`` register
     - the lane's gated clock

Every gate sits in the macro's wrapper (``tdoa_sram_128x64``,
``tdoa_regfile_128x64``, ``tdoa_regfile_64x64``) and takes as enable the
register that drives the macro's own enable pin. The macro therefore sees
a clock edge in exactly the cycles in which that pin is high. The macro
does nothing on an edge with its enable low (its memory and read data
hold), so the gated macro behaves as the ungated one at every output, and
no timing exception is needed. The two solver stores stay on the solver's
gate, because their clock costs 0.6 mW in all.

The enable register is launched one cycle ahead of the access, so the
gate's latch has a full cycle less the gate's setup, timed at SS like any
other path. In the layout each macro keeps the leaf buffer of release 1.0
(``BUFx12``, fed from the parent of the nearest register leaf), and the
gate sits between that buffer and the macro's clock pin. The RTL wrapper
instantiates the kit's smallest gate (``ICGx1``, RVT), and the clock tree
step swaps each macro gate to ``ICGx8DC`` SLVT when it places it, since an
``ICGx1`` into a 25 fF pin would break the clock transition limit. The
``ICGx8DC`` gives a 35 ps edge into the pin at SS. Its clock input (5.9 fF,
five times a ``BUFx12``'s) could not hang on the parent net directly: in
the first build four of them on one parent net gave 80 ps there at SS.

The gate delays the macro clock by about 30 ps at SS against release 1.0.
The read paths from the macros afford it (their least setup slack at SS
was +60 ps in that first build), and the macro inputs gain the same
amount of setup and lose it in hold, which the hold repair restores. The
layout check of the targets requires every macro gate to be an
``ICGx8DC`` whose output drives only its macro pin.
In release 1.2 the taps of the gated pins take that delay back (*Speed
grades*, *Macro clock arrival*).

Every gate's test enable is ``scan_en``, so scan shift clocks every macro
in every cycle, as in release 1.0. The macro gates are not forced on during
reset, since the macros hold no state that a reset clears. The enable
registers have no reset, as in release 1.0, and follow their unit's
requests in every cycle.

From the per-instance power of the 1.0 workload run, the gates should take
the banks to about 5 mW and the FFT macros to about 12 mW, which puts the
block near 83 mW against the goal of 90 mW at TT. The flip-flop delay lines
of FFT stages 3 to 5 (10.1 mW in both lanes) are the next lever, to be
taken only if the goal is missed.

Delay lines of FFT stages 3 to 5
================================

Release 1.3 cuts the power of the flip-flop delay lines of FFT stages 3 to
5 so that the faster grade stays inside the 90 mW that the slower grade's
goal sets. In release 1.2 these lines are shift registers of 64, 32 and 16
samples (24 bits each, 2,688 flops a lane) that move on every edge of the
lane's clock. On the workload both lanes are busy in nearly every cycle,
so a gate on an idle lane saves little. The lines gave 10.11 mW at
1,105.92 MHz and 11.23 mW at 1,228.8 MHz (run signoff-5, group *flops,
FFT stages 3 to 5*), 91.49 mW in all at the faster grade.

Structure
---------

Each of the three lines is split into four ways of ``D/4`` samples (16, 8
and 4), each way a shift register on a clock gate of its own. A one-hot
phase register of four flops in the stage, set to way 0 by the lane's reset
and rotated on every edge of the lane's clock, selects the way of the
cycle. The rotation sets way 0 only when ways 0 to 2 are clear, so a phase
that holds no bit or several bits after scan capture or an upset is
one-hot again within three edges. In each cycle:

* the way whose phase bit is set takes the stage's feedback sample at the
  end of the cycle and shifts by one;
* the same way's last flop gives the held sample of the cycle, which is the
  sample that this way took ``D`` cycles before.

Way ``j`` is therefore written in cycles ``j``, ``j + 4``, ``j + 8`` and so
on, and each of its flops changes once in four cycles. The stage is the
same pure delay of ``D`` cycles as the single line, whatever the stream
address does, so the arithmetic and every output of the lane are those of
release 1.2. Stages 1 and 2 (macros) and stages 6 to 9 (24 to 192 flops
each) are unchanged. The ways keep the complement on every other flop, as
the single line does, and the last flop of a way (``D/4`` is even) holds the
complement, so its inverted output is the sample.

.. list-table::
   :header-rows: 1

   * - Stage
     - Delay
     - Way length
     - Flops behind each gate
     - Gates a lane
   * - 3
     - 64
     - 16
     - 384
     - 4
   * - 4
     - 32
     - 8
     - 192
     - 4
   * - 5
     - 16
     - 4
     - 96
     - 4

The read select is a one-hot AND-OR of the four way tails, per bit two
``AOI22x1`` and one ``NAND2x1`` instantiated from the kit
(``g_bit[*].u_select*``), so that they keep their names for the power split
by group. It adds two gates between the tail flop and the butterfly. The
latest input of the select is the phase bit, which drives 24 select pins
and its gate. In trial t13a the paths of stages 3 to 5 into their output
registers kept +56.6 to +95.0 ps at SS at 0.8138 ns and those into the
ways +62.8 to +77.3 ps, against +97 to +206 ps for the same paths in
release 1.2.

Clock gates and timing
----------------------

Each way's gate sits in the same wrapper as the unit gates
(``tdoa_clock_gate``), enabled by its phase bit, which is a register on the
lane's clock. The gate sees the enable a full cycle ahead of the edge that it
passes. There are 12 gates a lane and 24 in all, each below its lane's
unit gate. The clock tree step builds a tree below each of them like the
trees below the unit gates.

A way's registers sit behind two gates in series, and the tree builder
delays every other branch to match them. With the kit's ``ICGx1`` RVT as
instantiated (about 40 ps at SS), the mean register arrival at SS went
from 321.0 ps in release 1.2 to 359.6 ps (trial t13b), and the port
budgets, which count from that arrival, lost its derate. The clock tree
step therefore swaps the unit gates and the way gates to ``ICGx2`` SLVT
before it builds the tree, which brought the mean arrival back to
321.5 ps (trial t13d).

Every path stays single-cycle, and no multicycle path is declared. A way's
flops hold their value for four cycles, but that relation is not used: the
tail is read in the cycle after its last write at the earliest, as in a
plain shift register. The paths that cross from the lane's clock into a way
are the feedback into each way's first flop (from the stage's input
register through the butterfly and the feedback select), and the paths out
of a way go from its last flop through the read select into the butterfly
and the stage's output register. Within a lane the balance is close: the
way registers of stage 3 arrived at 340 to 350 ps at SS against 338 ps for
the stage's own registers in trial t13a, and no hold buffer landed on a
functional input of a way.

Scan and reset
--------------

Every way gate has ``scan_en`` as its test enable, so scan shift clocks
every flop behind it in every cycle. Stitched by location as before, the
chains hopped between the ways' branches, which differ by about 25 ps at
FF, and hold repair put 809 buffers on the scan inputs of way flops (trial
t13a, 3,553 hold buffers in all against 2,756 in release 1.2). The stitch
now runs the flops of each nested gate as one stretch of its chain, placed
at their mean position along the band, which left 369 changes of branch in
the 16 chains and 2,596 hold buffers (trial t13b). The phase registers are scan flops with a synchronous reset from
the lane's reset, which the lane's unit gate passes while it is asserted.
The way flops have no reset, as in release 1.2. In capture the phase
register may hold any pattern, which only changes which ways capture.

Cost and expected figures
-------------------------

Synthesis of this RTL at 0.8138 ns gives 63,688 cells and 16,818 um2
against 63,108 cells and 16,758 um2 for the 1.2 RTL in the same run of the
synthesis, so the change costs 580 cells and 60 um2: 432 select cells,
24 gates, 24 phase flops and their inverters. That is 0.16% of the core,
and takes the fill after the scan swap from 50.6% to 50.8%, inside
the 51.0% that the outline allows, with about 77 um2 left. The gates and
selects are placed by the placer beside their ways in each lane's FFT
region of the north band. The layout adds clock buffers for the 24 new
trees and the hold buffers of the scan links above. The figures of the
built layout are in *Release 1.3 layout* below.

A way's flops see a clock edge and a new sample once in four cycles, so the
lines' clock and data power fall to about a quarter. From the 1.2 figures
we expect the group, gates and selects included, near 2.9 mW at
1,105.92 MHz and 3.2 mW at 1,228.8 MHz, against the target of half the 1.2
figure (5.06 and 5.62 mW). The clock tree buffers below the way gates also
switch once in four cycles, about 30% of the lanes' leaf buffers. The block
should then come to about 77 mW at 1,105.92 MHz and 82 mW at
1,228.8 MHz on the workload at TT. The power split by group counts the way
gates and the read selects with the lines, and names the clock tree buffers
below the way gates on a line of their own.

Equivalence to release 1.2
--------------------------

The new stage is proved equal to the 1.2 stage by a sequential proof:
from any pair of states in which the ways hold the samples of the single
line, each in the place that the phase gives it, the two stages give equal
outputs in every cycle for any input, and the pair of states stays so
matched while the lane's reset is low. A reset restarts the phase at way
0, so the samples held across it sit in another order than in the single
line. Those samples are stale in both releases, because the lane's reset
also ends its live frames, and the proof compares the outputs computed
from samples written after the reset. The proof also shows that the
phase is one-hot again within three edges from any state. The unit bench
of the stage runs it beside the 1.2 stage, and the unit bench of the lane
and the locked testbench run at both grades. The synthesized and placed netlists are
proved equal to the 1.3 RTL as before.

Release 1.3 layout
------------------

The recording run signoff-6 (commit ``35a773e``) gives, against signoff-5
of release 1.2:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2
     - 1.3
   * - cells after synthesis
     - 63,086
     - 63,602
   * - fill after the scan swap
     - 50.6%
     - 50.8%
   * - cells placed and routed, final utilization
     - 77,762, 54.0%
     - 77,974, 54.0%
   * - clock buffers
     - 671
     - 680
   * - hold buffers, share of cell area
     - 2,756, 1.8%
     - 2,214, 1.4%
   * - mean ``core_clk`` register arrival at SS (tree step)
     - 321.0 ps
     - 325.6 ps
   * - stages 3 to 5 with gates and selects, 1,105.92 / 1,228.8 MHz
     - 10.11 / 11.23 mW
     - 3.25 / 3.61 mW
   * - workload power at TT, 1,105.92 / 1,228.8 MHz
     - 85.28 / 91.49 mW
     - 76.55 / 81.80 mW

The stages come to 30% of their 1.2 figure, not a quarter, because their
144 output registers and 24 phase flops still switch in every cycle. With
the 184 clock buffers below the way gates the stages are 4.38 mW at
1,228.8 MHz. The trials that led to this layout are in run record power-2.

Power
=====

M1 and M2 rails, M5 and M6 straps every 5.4 um over the core (M5 crosses the
macros and meets their M4 supply pins), M7 straps every 5.4 um and M8 straps
every 10.8 um; the M8 straps are the block's supply pins. The static drop
limit is 2% per rail. Macros count 1.2 mW per bank, 1.6 mW per FFT macro and
0.3 mW per solver store, 26.2 mW in all. With M7 and M8 straps every 21.6 um
the drop reached 3.7% at the FFT macros, whose current crossed up to 20 um of
M6 to the nearest M7 strap.

Scan
====

Flops are swapped to ``SDFH`` cells after the floorplan and stitched by
location after global placement into 16 chains: 0 to 14 on ``core_clk``,
15 on ``l2_clk``. From release 1.3 the flops behind each gate of the FFT
delay ways run as one stretch of their chain. ``SDFH`` has only QN, so chains invert. Synchronizer and
reset-synchronizer flops are not scanned.

Spare cells
===========

From release 1.4 the base holds clusters of spare cells, so that a late
change after the base masks are made is done in metal and via layers only.
The ECO revision of 1.4 is the first such change.

Cluster contents
----------------

Every cluster holds the same twelve cells. The mix covers a buffer or an
inverter pair inserted into a net, a load split, a two-input gate, a select
made from an AND-OR or OR-AND gate with an inverter, a parity term, and one
register.

.. list-table::
   :header-rows: 1

   * - Type
     - Cell
     - Count
     - Use
   * - ``bufx2``
     - ``BUFx2_ASAP7_75t_R``
     - 1
     - hold delay, short load split
   * - ``bufx4``
     - ``BUFx4f_ASAP7_75t_R``
     - 2
     - transition repair, load split
   * - ``invx2``, ``invx4``
     - ``INVx2_ASAP7_75t_R``, ``INVx4_ASAP7_75t_R``
     - 1 each
     - inversion, inverter pair as a buffer
   * - ``nand2``, ``nor2``
     - ``NAND2x1_ASAP7_75t_R``, ``NOR2x1_ASAP7_75t_R``
     - 1 each
     - gating, enables
   * - ``ao22``, ``oa22``
     - ``AO22x1_ASAP7_75t_R``, ``OA22x2_ASAP7_75t_R``
     - 1 each
     - two-way select with an inverter
   * - ``xor2``
     - ``XOR2x1_ASAP7_75t_R``
     - 1
     - parity, conditional inversion
   * - ``flop``
     - ``SDFHx1_ASAP7_75t_R``
     - 1
     - one register bit
   * - ``tie``
     - ``TIELOx1_ASAP7_75t_R``
     - 1
     - holds every input of the cluster low

All are regular-VT cells for the lowest leakage. Every input of a spare,
the flop's ``D``, ``SI`` and ``SE`` included, is on the cluster's tie net,
and every output is left open, so a spare draws leakage only. A spare is
free while all its inputs are on the tie net.

The spare flop's ``CLK`` is connected to the clock port before the clock
tree is built (``core_clk``, or ``l2_clk`` where most registers in reach are
on that clock), so the tree balances it like any other register. A change
that uses it moves only the ``D`` and ``QN`` wires and leaves the tree alone.
The spare flops are not stitched into the scan chains, because a chain
through a flop with a tied ``D`` only lengthens the chain. A change that
uses one can stitch it into the nearest chain in metal (``SI`` from one
chain flop's ``QN``, its ``QN`` to the next ``SI``). Until then the spare
flops are not covered by the scan test.

Names and queries
-----------------

Each cell is named ``spare_<cluster>_<type>_<k>`` (``spare_07_bufx4_1``, the
tie cell ``spare_07_tie_0``) and the tie net ``spare_<cluster>_low``. A script finds the spares by the
pattern ``spare_*`` and a free spare by its inputs on a ``spare_*_low``
net. The spares are counted beside the cells after synthesis, never among
them, and have a line of their own in the power split.

Places
------

The clusters are placed after global placement, scan stitching and the
port and repair buffers of placement, so the fill after the scan swap (at
most 51.0%) does not include them. A cluster is first put where each of
these units has most registers in reach: the FFT of each lane, the peak
search of each lane, the solver, the ingress, the crossbar read path
(``u_xbar``) and the result FIFO. The rest are placed in turn at the point
of the core rows that reaches most cells not yet within 17 um (Manhattan)
of a cluster, until every cell is covered. The clusters therefore follow
the cell density. A last pass adds clusters where a stretch of the rows
still lies more than 18 um from every cluster, because the clock tree and
the repair steps place cells there later (the first trial left repair
buffers beside a tall macro 24.5 um from the nearest cluster). The gate
spares and the tie cells are marked dont_touch so that repair neither sizes
nor removes them. The spare flops are left free, because the tree builder
stops on a dont_touch register.

A cluster stands at the mean place of its cells, and a cell is served by
the nearest complete cluster. The goal of 20 um is judged from the cell's
centre to that place. The distance to the farthest spare of that cluster is
reported as well, because legalization spreads a cluster over a few rows,
and in the narrow pin channels between banks over up to 14 um.

The area limit of 1.5% is taken of the base's final standard cells,
without spares, taps and fill, as the project's target check counts them.
At 126 clusters a cluster's 1.49 um2 leaves no room for more.

The leakage from the Liberty state averages is about 1.0 nW a cluster at TT
and 13.5 nW at SS. The spare flops are on the ungated clock root, so their
clock pins switch in every cycle and they are not leakage alone. The final
figures are reported by ``make spare_report`` and ``make spare_power`` on
the routed base and in the power split of the sign-off run.

Changes in metal
----------------

The ECO revision is made on the routed base by the stage ``flow/eco.tcl``.
It reads the base's sign-off extraction, finds each net whose transition
exceeds 80% of the revision's 110 ps limit (88 ps) and each endpoint with
less than 6 ps of hold beyond the revision's 10 ps uncertainty, and for each
takes the nearest free spare of the right type, measured from the driver
pin or the endpoint pin. A transition is repaired by a ``bufx4`` spare that
takes over the net's loads, the old driver keeping only the wire to the
spare. The spare must lie within half the distance from the driver to its
farthest load, because a spare farther out lengthens the driver's own wire,
and the loads must keep 35 ps of setup. A hold endpoint gets a ``bufx2``
spare in front of its pin, or a ``bufx4`` once the ``bufx2`` spares in
reach are used, where the endpoint keeps 50 ps of setup. The spare's inputs
leave the tie net and its output drives a new net. No cell is added,
removed, moved, resized or swapped, and the fill stays, so the base layers
of the GDS are unchanged. Every net and endpoint left short of a margin is
listed with its figure and the distance to the nearest free spare.

From release 1.5 the edit moves no wire, and a held-wire routing step
makes the new wiring:

* Every net whose pins did not change keeps its wires exactly, clock nets
  included.
* Each old wire of a changed net stays with the new net that has most pins
  on it. A pin that leaves the wire is cut off at its own pin, and the
  branch that then leads nowhere is taken back on M1 to M4 only. A spare's
  input leaves its tie so, at the ``VIA12`` on the input.
* The new connections join a spare pin to a kept wire at a window on one of
  its M2 to M4 segments, or to the other pins of a net that keeps no wire,
  and are routed on M2 to M4 while every other wire is held. They take the
  clock rule's spacing, which held clock wires would otherwise not get.
* A comparison of the revision's routed DEF with the base's, net by net,
  fails on any net outside the change whose pins or wiring differ.

A change made so needs the masks of M2 to M4 and V1 to V3 only, as long
as its new connections fit on M2 to M4. M1 stays as it is while every new
or removed ``VIA12`` pad lies inside its cell's pin.

The base's last repair at global route keeps its transitions under 90 ps
(40% of its 150 ps limit), close to the ECO's target, because a spare
cannot take the load off a weak driver on a short net.

A spare cluster cannot serve every change:

* A hold fix at an endpoint where many others also need one uses up the
  local buffers, and the next cluster adds 20 um or more of wire.
* A transition on a long net (a crossbar net of 200 um) is not cured by one
  spare near the driver, because the spare's output then drives the whole
  wire, and a spare in the middle of the wire is not on the route.
* A new register inside a lane is possible with the spare flop, but its
  logic needs gates from one or two clusters, and the path may not meet
  0.8138 ns.
* A kept wire whose M2 to M4 segments are all too short for a window
  (about 320 nm) cannot take a connection. If it lies on M1 to M4 only, its
  net is routed again whole; otherwise the step stops, and a connection on
  a higher layer would add that layer's masks.

Which metal and via layers change is found by comparing the two GDS files
layer by layer, on the merged layer with the cells' own shapes. Each
changed layer is a mask of the change.
