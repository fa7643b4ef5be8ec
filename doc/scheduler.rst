=====================================
Scheduler, crossbar and bank buffers
=====================================

The scheduler (``tdoa_sched``) takes full bank buffers in the order they
closed, copies each occasion's descriptor into a solver slot, and walks the
28 pairs in schedule order. It drives one bank read every fourth cycle, the
crossbar selects and the lane controls. The crossbar (``tdoa_xbar``) holds
the two 64-bit operand registers of each lane. Each of the eight banks
(``tdoa_bank``) holds the two occasion buffers of one TRP with their local
input registers. The behaviour at the block's ports is in *Balclutha-TDOA interface*
and the schedule itself in *Balclutha-TDOA block specification* (Scheduling and crossbar).
This note covers how the three modules do it.

Pair walk
=========

When an occasion starts, a 28-bit mask of its runnable pairs in schedule
order is formed from the present TRPs. Each pair slot of 512 cycles takes
the lowest set bit for lane 0 and the next one for lane 1, and clears both.
The occasion's walk is done when the mask is empty. So an occasion with
eight TRPs takes 14 back-to-back pair slots (7,168 cycles) with two lanes,
and 28 with one.

* The pick runs two cycles ahead of its use: lane 0's pair in one register
  stage and lane 1's in the next. The pair index and both TRPs come from a
  constant table built from ``schedule_pair``.
* While no walk is in progress, the mask register follows the runnable mask
  of the next buffer to start, so the first slot's pairs are ready three
  cycles after that buffer shows ``buffer_full``.
* A lane without a pair in a slot gets a non-live frame. It reads the same
  TRPs as lane 0, so its operands are always defined data.

An occasion starts when the previous walk is done, the next buffer
(alternating from 0) is full, and the next solver slot (alternating from 0)
is free. While the lanes run, the start can only happen at the end of a
pair slot, because the lanes' SDF pipelines must see frames of exactly 512
samples back to back. When the lanes have stopped, it happens at once. At
the start the descriptor is copied into the slot and ``descriptor_valid``
rises in the next cycle. It falls on ``slot_release``.

Read pipeline
=============

All lanes run in lockstep on one word address, and all operand banks of the
processing buffer are read together. The table follows word ``w`` of a
frame, counted from the cycle in which the sample counter of the scheduler
is ``4w``.

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - Cycle
     - Scheduler outputs
     - Bank and crossbar
     - Lane inputs
   * - 0
     - (counter at ``4w``)
     -
     -
   * - 1
     - ``bank_read``, ``bank_read_addr`` = ``w``, TRP mask, buffer
     - bank input registers load
     -
   * - 2
     -
     - macro ``ce`` and ``addr`` from the bank registers
     -
   * - 3
     - ``operand_load``, ``operand_buffer``, ``operand_trp_a/b``
     - macro ``rdata`` holds word ``w``, occasion and TRP select
     -
   * - 4
     - ``operand_bin`` = 0, ``lane_first`` for ``w`` = 0, ``lane_live``,
       ``lane_slot``, ``lane_pair``
     - operand registers hold word ``w``
     - bin ``4w``
   * - 5 to 7
     - ``operand_bin`` = 1 to 3
     -
     - bins ``4w+1`` to ``4w+3``

The next read is issued in cycle 5, so its word reaches the operand
registers in cycle 8, right after bin ``4w+3``. Every scheduler output is a
register, and the frame's pair, TRPs, slot and live bits travel through the
same four stages, so they change exactly at the lane's frame boundary.

The only logic between the macro output and the operand register is the
occasion select, the eight-way TRP select and the load enable (four cells
after synthesis). The selects and the load are registered in the
scheduler one cycle ahead. The bin select after the operand register is
combinational and feeds the lane's first stage, which sits next to it.

Each bank registers its write bus once and its read request once, next to
the macro pair. The address register of each buffer takes the write address
when that buffer is written and the read address otherwise, so every macro
pin is driven straight from a flop. A buffer is never read and written in
one cycle, and an assertion in ``tdoa_bank`` checks it.

Buffer release and drain
========================

The last word of an occasion is read in cycle 509 of its last pair slot and
reaches the macro at the end of cycle 510. ``buffer_release`` is pulsed in
the cycle after the slot's last counter value, three cycles before the last
sample reaches the lane. For an occasion without runnable pairs the release
comes in the cycle that ``descriptor_valid`` rises, and no frame is fed.

After the last pair slot the frame counter keeps running with non-live
frames (``lane_first`` every 512 cycles) while any lane reports
``lane_busy``. The lane clock enable follows the counter, four cycles
later. A drain frame is cut short as soon as no lane is busy and the
current frame is not live. A new occasion can then start without waiting
for a frame end, and its first ``lane_first`` comes after a partial
non-live frame. ``lane_first`` and ``lane_live`` are low whenever the lane
clock is off.

close_allowed
=============

``close_allowed`` is a register. It is low while a full buffer waits to
start or the next solver slot is in use. Otherwise it is high when the
lanes are stopped, and, while they run, only in a window before a pair-slot
end at which a new occasion can start: the end of the last slot of the
current occasion, or the end of a drain frame.

* The window opens 40 cycles before the last sample of the slot reaches
  the lane (counter value 475).
* It closes at counter value 484. A closing beat taken later could not fill
  its buffer in time for the slot end, and the start would slip by a whole
  drain frame of 512 cycles, which breaks the latency bound.
* The ingress must raise ``buffer_full`` at most 24 cycles after the cycle
  in which it used ``close_allowed`` to take the closing beat.

With these figures, a closing beat taken on ``close_allowed`` gives its
first lane sample at most 41 cycles later, both at a slot end and from
stopped lanes. The solver slot term keeps the bound when short occasions
follow each other and the solver still holds the slot.

Expectations of the neighbours
==============================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Signal
     - Rule
   * - ``buffer_descriptor[b]``
     - stable while ``buffer_full[b]`` is high
   * - ``buffer_full[b]``
     - falls at most two cycles after ``buffer_release[b]``
   * - ``lane_busy``
     - high from the cycle after the first live sample until the lane has
       finished its last live frame, and updated only on enabled clocks
   * - ``slot_release[s]``
     - a one-cycle pulse, only while ``descriptor_valid[s]`` is high

Verification
============

The unit testbench ``tb/unit/tdoa_sched_tb.sv`` connects the scheduler,
the crossbar and eight banks as the top does, with the behavioural macro
model. Its ingress model writes every word of every present TRP (from word
127 down, so that an early release corrupts the last read), and every
stored bin carries its occasion, TRP and bin number. Its lane model raises
``busy`` on a live sample and drops it after a drain time of 560 to 1,300
cycles. It checks every lane sample against the schedule, the read three
cycles before each word, frame lengths and gaps, release cycles,
descriptors, slot order and ``close_allowed``. In the four-state simulator
it also checks that no control output is unknown after reset.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Test
     - Case
   * - ``single``
     - one occasion of eight TRPs, drain until idle
   * - ``sustained``
     - five full occasions back to back, 7,168 cycles apart with two lanes
       and 14,336 with one
   * - ``window``
     - closes taken at the start of the window, at its last cycle, one
       cycle after it and later
   * - ``stall``
     - solver slots held for 9,000 to 16,000 cycles, occasions wait
   * - ``rogue``
     - an ingress that ignores ``close_allowed``, so that both buffers wait
       and the scheduler alone keeps the slot order
   * - ``reset``
     - reset for 32 cycles in mid-occasion, then further occasions
   * - ``random``
     - random present masks (none, one, two, seven or eight TRPs), gaps,
       close delays and close latencies

Every test passes in Verilator and in the four-state simulator, with ``LANES`` at 2 and 1, and
``random`` passes for seeds 1 to 7.

Synthesis
=========

The three modules were synthesized together at the slow corner (SS, 0.63 V,
100 C) for 904 ps with 25 ps setup uncertainty, with 300 ps of input delay
from the neighbouring units.

.. list-table::
   :header-rows: 1

   * - Module
     - Cells
     - Flops
   * - ``tdoa_xbar``
     - 2,486
     - 256
   * - ``tdoa_sched``
     - 1,578
     - 444
   * - ``tdoa_bank`` (8, each with 2 macros)
     - 8 x 185
     - 8 x 82
   * - total
     - 5,556
     - 1,356

The estimate of the layout meets the clock with 11 ps to spare. Without
buffering, the worst internal path misses by 17 ps (the start decision
fanning out to 34 loads). The operand path arrives 452 ps after the clock
(218 ps of macro access and four cells), which leaves 416 ps for the wire to
the lane. The macro has a typical view only, so that figure is an estimate,
and the real margin of this path is known only after placement.
