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

``in_ready`` is ``free & (in_cfg | pass)``:

* ``free`` is the asynchronously asserted core reset, the released flag of
  the reset distribution and the registered ``space`` of the skid buffer;
* ``pass`` is ``close_token | beat_checked`` and depends on registers alone.

``beat_checked`` is set when the beat on the pins was offered in the
previous cycle, was not taken and closes nothing: it has no ``in_last``,
and while an occasion is open (``pins_open``, the last data beat taken had
no ``in_last``) it carries that occasion's tag (``in_occ == pins_tag``).
With the token held every beat passes at once. Without it, a data beat is
examined in the first cycle it is offered and taken in the next if it
closes nothing. The interface requires the beat to stay until taken, so a
closing beat (``in_last`` or a new tag) waits for the token. An assertion
checks that a closing beat is never taken without the token. The input
takes one beat every two cycles in this state, which still loads 2,048
beats in 4,096 of the 7,168 cycles that the lanes spend on an occasion.
A configuration beat passes whenever the skid buffer has room.

Only ``in_cfg`` reaches ``in_ready``, because the path from pin to pin has
about 69 ps at 1,228.8 MHz and the two port buffers take about 40 ps of it
(run port-gate-1). It passes one SLVT kit cell, ``OA21x2(pass, in_cfg,
free)`` (``tdoa_ready_gate``), which synthesis keeps as instantiated. The
rest of the ingress reads ``in_cfg`` through a ``BUFx2`` of the gate, so
that the port buffer drives the gate and that buffer alone, and the beats
are taken by a copy of the same function.

``close_token`` lets exactly one closing beat pass, a data beat with
``in_last`` or with a new tag. It is set from ``close_allowed`` and our own
state, and is low while:

* a beat with ``in_last`` or a new tag is in the skid buffer or being taken,
* a buffer other than the filling one is in use (full, or closed and still in
  the pipeline).

A closing beat clears it in the cycle it is taken, and it stays low until the
closed buffer's ``buffer_full`` has been high for two edges, by which time
the scheduler has registered it. So ``close_allowed`` never has to know of a
close that is still inside the ingress. A closing beat is taken at
most two edges after ``close_allowed`` was last high, and its ``buffer_full``
rises at most 15 edges later, 17 in all (the scheduler allows 24).

The tag compare at the pins is also stored with the beat taken. A beat
with a new tag was taken on the close token, so it closes the filling
occasion as soon as it reaches the head of the skid buffer. If the next
buffer is free in that cycle, the beat opens the next occasion at once.
Otherwise the close travels down the pipeline alone, as a dropped beat, and
the beat stays at the head as a plain opening beat. While the beat waits
the skid buffer fills and ``in_ready`` falls.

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
   # then simulate rtl/tdoa_pkg.sv, the ingress modules, the models of the
   # port gate's cells in sim/models and the testbench (top tdoa_ingress_tb)
   # with +vectors=build/ingress/vectors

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

The stream covers 43 occasions, of which 25,381 beats are taken:
interleaved TRPs, configuration writes between and inside occasions (window
length 0, 100 and 40), ``SHORT``, ``OVERFLOW``, ``DISABLED`` and
``REF_ABSENT``, tag closes, one-beat occasions and the double close, a new
tag followed at once by ``in_last``, the closing-beat and new-tag holds, a
configuration beat with ``in_last`` while closes are held, back-to-back
occasions with long processing, and a ``close_allowed`` held high. Without
the token it reaches opening beats while the closed buffer is still in use,
back-to-back beats of the open occasion and configuration beats of other
tags while ``close_allowed`` is held low for 300 cycles. It has two
32-cycle resets in mid-traffic, one with a buffer full, each followed by a
beat that is offered during the reset and taken in the first cycle of
``in_ready``. It ends with a configuration beat offered in the cycle after a
data beat fills the skid buffer behind an opening beat that waits for a
buffer. The configuration beat must wait until the head pops.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Run
     - Result
   * - Verilator, from its usual start and with seeds 1 to 3 from random
       register values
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
   * - 11 changes to the admission, built without assertions
       (``beat_checked`` or ``pass`` held at 1, ``!in_last``, ``!push``, the
       tag term or its ``!pins_open`` removed from ``beat_checked``, the
       token or ``beat_checked`` removed from ``pass``, ``in_cfg`` removed
       from the port gate, ``space`` removed from ``free``, the token blind
       to a closing beat inside)
     - each caught
   * - 3 changes to the testbench's source (a beat changed or dropped before
       it is taken, ``in_valid`` waiting for ``in_ready``)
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

Synthesis builds the CORDIC adders as ripple chains as long as its estimate
is met, so the ideal-clock slack says little about the stages. At a 700 ps
clock the worst internal stage misses by 31 ps, which puts the longest stage
near 730 ps and leaves room for the scan flops and placement at 904 ps.
