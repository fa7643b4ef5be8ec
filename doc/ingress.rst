=======
Ingress
=======

The ingress (``tdoa_ingress``) takes the input stream at the south pins,
keeps the configuration registers, whitens both bins of every data beat and
writes them into the bank buffer that is filling. It also keeps the
bookkeeping of the two occasion buffers and hands each closed occasion to the
scheduler with its descriptor. The rules it implements are in
*Balclutha-TDOA block specification* (Whitening, Occasions and bank buffers, Ingress
admission) and *Balclutha-TDOA interface* (Input stream, Occasions, Resets).

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Module
     - Function
   * - ``tdoa_ingress``
     - pins, ``in_ready``, close token, clock gate enable
   * - ``tdoa_skid_buffer``
     - two-entry buffer behind the pins
   * - ``tdoa_occasion_tracker``
     - stream parser, configuration registers, beat counters, buffer state,
       descriptors
   * - ``tdoa_whiten``
     - one whitening pipeline (two instances, even and odd bin)
   * - ``tdoa_word_packer``
     - beat control along the pipeline, word packer, bank write registers

Beat path
=========

A beat taken at the pins waits in the skid buffer until the tracker pops it.
The pop decides everything about the beat at once: whether it opens or closes
an occasion, which buffer it goes to, its beat number within its TRP and
whether it is written or dropped. From then on the beat moves one stage per
cycle with no stall, so the write and the close of a buffer come out in
stream order.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Edge
     - Clock
     - Register
   * - 0
     - core
     - beat taken into the skid buffer
   * - 1
     - datapath
     - pre-rotation, ``|I| | |Q|`` for the weight, beat control
   * - 2 to 12
     - datapath
     - CORDIC iterations 0 to 10, weight at edge 2
   * - 13
     - datapath
     - iteration 11 and rounding, word packer, bank write bus
   * - 14
     - core
     - ``buffer_full`` of a closed buffer

The edges count from the beat being taken into an empty skid buffer. A beat
behind another one in the skid buffer is one edge later. The bank then adds
its own register stage before the macro.

Admission
=========

``in_ready`` is the AND of the asynchronously asserted core reset, the
released flag of the reset distribution, the registered ``space`` of the skid
buffer and ``close_token | !in_last | in_cfg``. Only ``in_last`` and
``in_cfg`` come from the pins, through two gates, because the path has about
150 ps.

``close_token`` lets exactly one closing beat pass. It is set from
``close_allowed`` and our own state, and is low while:

* a beat with ``in_last`` or a new tag is in the skid buffer or being taken,
* a buffer other than the filling one is in use (full, or closed and still in
  the pipeline).

A closing beat clears it in the cycle it is taken, and it stays low until the
scheduler has released the closed buffer. So ``close_allowed`` never has to
know of a close that is still inside the ingress. A closing beat is taken at
most two edges after ``close_allowed`` was last high, and its ``buffer_full``
rises at most 15 edges later, 17 in all (the scheduler allows 24).

The tag of every data beat is compared at the pins with the tag of the last
data beat taken, and the result is stored with the beat, so ``in_occ`` does
not reach ``in_ready``. A beat with a new tag is taken and held at the head
of the skid buffer until ``close_allowed`` is set. It then closes the
filling occasion. If the next buffer is free in that cycle, the beat opens
the next occasion at once. Otherwise the close travels down the pipeline
alone, as a dropped beat, and the beat stays at the head as a plain opening
beat. Waiting for both at once let the close miss the window at the end of
the lanes' last frame, so the closed occasion started a drain frame late
(closure review R3-1). While the beat waits the skid buffer fills and
``in_ready`` falls.

A data beat that opens an occasion waits at the head until the next buffer
(buffers are used alternately from buffer 0 after reset) has been released.

Occasions and buffers
=====================

The tracker keeps for each buffer a busy flag (from open to
``buffer_release``) and the full flag that is ``buffer_full``. The full flag
is set by the closing beat when it leaves the pipeline, one edge after its
last bank write, and cleared by ``buffer_release``.

Each buffer has its own descriptor register. The open writes the tag and the
configuration snapshot, and the close writes the present mask and the status.
The runnable pair count and ``REF_ABSENT`` are derived from the stored
present mask in the next cycle, long before ``buffer_full`` rises. A tag
close decides present and ``SHORT`` from the counts before the beat, an
``in_last`` close from the counts including it. A data beat with a new tag
and ``in_last`` closes two occasions at once, the second holding only that
beat.

Per TRP there is one 9-bit beat counter, and one shared incrementer serves
the popped beat. Bit 8 marks 256 beats, after which further beats are
dropped with ``OVERFLOW``.

Whitening
=========

Each pipeline runs the vectoring CORDIC of the specification with one
iteration per stage. Each update is one adder with a carry-in, using
``a - b = a + ~b + 1``. The x addend is never negative, so its sign
extension folds away. The sign of y is kept in two registers to halve the
load on the select of the next stage.

We narrowed the registers to what the values need. A C program ran the
iterations with unbounded integers over all 2^32 inputs and gave the largest
values below. With these widths it then reproduced the stored bin of the
20-bit arithmetic for every input, with no mismatch.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Before iteration
     - largest ``|y|``
     - y bits
     - note
   * - 0 to 2
     - 32,768
     - 17
     - x at most 76,312 (17 bits, never negative)
   * - 3
     - 16,384
     - 16
     -
   * - 4, 5
     - 7,912 and 4,365
     - 14
     -
   * - 6
     - 2,310
     - 13
     -
   * - 7 to 11
     - 1,191 to 77
     - 12 down to 8
     -

The last iteration needs only the sign of y, so iteration 10 computes no x.
The last angle step (5) and the rounding offset (8) are added as one constant,
13 or 3, in front of the output register. The weight is
``bitlen(|I| | |Q|)``, which equals ``bitlen(max(|I|, |Q|))``.

Word packer and clock gate
==========================

The packer keeps the first half word (two stored bins) of every TRP and
writes the whole word with the second beat: bins ``4w`` and ``4w+1`` in bits
31:0 and ``4w+2`` and ``4w+3`` in bits 63:32. A TRP that ends on an odd beat
leaves its last half word unwritten.

The whitening pipelines, the beat control and the bank write registers run on
``datapath_clk``. ``datapath_enable`` is high in the cycle a beat is popped
and while any stage, a ``bank_write`` pulse or a close is in flight, so that
every pulse is cleared by one more edge before the gate closes. The
configuration, the tracker and the skid buffer run on ``core_clk``, because
``buffer_release`` can come at any time.

Reset
=====

Control state has a synchronous reset on ``rst``, while the whitening data and
the skid buffer data have none. A reset drops every beat inside, clears both
buffers and the descriptors, and restores the register reset values. The
next occasion opens buffer 0.

Verification
============

``tb/unit/tdoa_ingress_tb.sv`` drives a beat stream from
``tests/ingress_vectors.py``, which takes the expected descriptors and bank
words from the reference model (``split_occasions``, ``whiten``). A stand-in
for the scheduler takes full buffers in order, holds each for a random time
and drives ``close_allowed`` by the scheduler's rule, or forces it low or
high for a number of cycles. The testbench gates ``datapath_clk`` with a
latch, as the clock gate does, so a late enable shows up as lost writes.

.. code-block:: sh

   python3 tests/ingress_vectors.py build/ingress/vectors
   # then simulate rtl/tdoa_pkg.sv, the five ingress modules and the
   # testbench (top tdoa_ingress_tb) with +vectors=build/ingress/vectors

At each rise of ``buffer_full`` the testbench checks the buffer order, the
whole descriptor, every bank word written since the last release and that no
other word was written. It also checks that:

* a closing beat is taken only after ``close_allowed``, with no buffer full
  and no other close pending, an ``in_last`` or a tag close,
* no buffer closes while ``close_allowed`` is held low,
* a configuration beat with ``in_last`` is not held,
* ``in_ready`` is low from the cycle ``rst_n_async`` falls and high in the
  first cycle after release,
* no control output is unknown after reset.

The stream covers 34 occasions and 19,476 beats: interleaved TRPs,
configuration writes between and inside occasions (window length 0, 100 and
40), ``SHORT``, ``OVERFLOW``, ``DISABLED`` and ``REF_ABSENT``, tag closes,
one-beat occasions and the double close, a new tag followed at once by
``in_last``, the closing-beat and new-tag holds, a configuration beat with
``in_last`` while closes are held,
back-to-back occasions with long processing, a ``close_allowed`` held high,
and two 32-cycle resets in mid-traffic, one with a buffer full.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Run
     - Result
   * - Verilator, seeds 1 to 3
     - pass
   * - four-state simulator
     - pass
   * - four-state simulator, random start state of the ingress, and random
       register start
     - pass
   * - exhaustive whitening widths, 2^32 inputs
     - no mismatch
   * - 21 changes to the RTL, one at a time (close token terms, ``in_cfg`` in
       ``in_ready``, clock gate enable, angle, carry-in, y width, weight,
       head admission, status bits, snapshot, clamp, overflow, packer order,
       skid buffer)
     - each caught

Synthesis
=========

Synthesized alone at the slow corner (every Vt offered, no scan cells), with
a 904 ps clock, 25 ps uncertainty and 360 ps on the ``in_*`` pins:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - cells (budget 8,500)
     - 7,581, of them 2,135 registers
   * - area
     - 1,191 um2
   * - slack, estimate of the layout
     - +6 ps
   * - worst slack, ideal clocks before repair
     - -24 ps (CORDIC adders)
   * - ``in_last`` to ``in_ready``
     - three cells, +9 ps by the estimate

Synthesis builds the CORDIC adders as ripple chains as long as its estimate
is met, so the ideal-clock slack says little about the stages. At a 700 ps
clock the worst internal stage misses by 31 ps, which puts the longest stage
near 730 ps and leaves room for the scan flops and placement at 904 ps.
