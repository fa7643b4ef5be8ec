===========================
Balclutha-TDOA interface
===========================

This note gives everything that is seen at the ports and the configuration
registers of ``tdoa``, with the outcome wherever two requests meet on one
resource. The formulas behind the results are in *Balclutha-TDOA block specification*.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 12 8 52

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - west
     - 1,105.92 MHz, or 1,228.8 MHz in the faster grade
   * - ``l2_clk``
     - in
     - 1
     -
     - west
     - 600 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - west
     - core reset, active low
   * - ``l2_rst_n``
     - in
     - 1
     - async
     - west
     - result-port reset, active low
   * - ``in_valid``
     - in
     - 1
     - core_clk
     - south
     - beat offered
   * - ``in_ready``
     - out
     - 1
     - core_clk
     - south
     - beat taken when both are high at a rising edge
   * - ``in_data``
     - in
     - 64
     - core_clk
     - south
     - two bins, or a configuration write
   * - ``in_trp``
     - in
     - 3
     - core_clk
     - south
     - TRP of a data beat
   * - ``in_occ``
     - in
     - 4
     - core_clk
     - south
     - occasion tag of a data beat
   * - ``in_cfg``
     - in
     - 1
     - core_clk
     - south
     - the beat is a configuration write
   * - ``in_last``
     - in
     - 1
     - core_clk
     - south
     - last data beat of the occasion
   * - ``res_valid``
     - out
     - 1
     - l2_clk
     - north
     - result beat offered
   * - ``res_ready``
     - in
     - 1
     - l2_clk
     - north
     - result beat taken when both are high at a rising edge
   * - ``res_data``
     - out
     - 64
     - l2_clk
     - north
     - result packet beat
   * - ``res_last``
     - out
     - 1
     - l2_clk
     - north
     - eighth beat of a packet
   * - ``scan_en``
     - in
     - 1
     -
     - west
     - scan shift enable, low in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     -
     - west
     - scan chains 0 to 14 on ``core_clk``, 15 on ``l2_clk``

Port timing: ``in_*`` have 360 ps of input and output delay on
``core_clk``, ``res_*`` 830 ps on ``l2_clk``, counted from the mean clock
arrival at the registers. The outside driver is ``BUFx4_ASAP7_75t_R`` and
every port carries 4 fF.

Input stream
============

A beat is taken when ``in_valid`` and ``in_ready`` are high at a rising
edge of ``core_clk``. ``in_valid`` and the beat must stay until taken, and
``in_valid`` must not wait for ``in_ready``, which can stay low until a
beat is offered (*Flow control*).

Data beat (``in_cfg`` = 0)
--------------------------

.. list-table::
   :header-rows: 1

   * - Bits of ``in_data``
     - Field
   * - 15:0
     - I of bin ``2k``
   * - 31:16
     - Q of bin ``2k``
   * - 47:32
     - I of bin ``2k+1``
   * - 63:48
     - Q of bin ``2k+1``

``k`` is the number of earlier beats of the same TRP in the occasion. Beats
of different TRPs may be interleaved in any order. A TRP needs exactly 256
beats (bins 0 to 511, zero-padded bins sent as 0).

Configuration beat (``in_cfg`` = 1)
-----------------------------------

``in_data[63:56]`` is the register index and ``in_data[31:0]`` the value.
``in_trp``, ``in_occ`` and ``in_last`` are ignored. Unknown indices are
ignored.

.. list-table::
   :header-rows: 1

   * - Index
     - Register
     - Bits used
     - Reset
     - Meaning
   * - 0
     - ``REF_TRP``
     - 2:0
     - 0
     - reference TRP
   * - 1
     - ``TRP_ENABLE``
     - 7:0
     - 0xFF
     - TRPs that take part
   * - 2
     - ``WINDOW_START``
     - 8:0
     - 496
     - first lag of the first-path window, modulo 512 (496 is -16)
   * - 3
     - ``WINDOW_LENGTH``
     - 6:0
     - 64
     - window length in samples; 0 reads as 1 and values above 64 as 64
   * - 4
     - ``DETECT_THRESHOLD``
     - 12:0
     - 64
     - least peak magnitude that counts as detected
   * - 5
     - ``OUTLIER_THRESHOLD``
     - 15:0
     - 128
     - largest closure residual kept, in 1/64 sample

A write takes effect for the next occasion that opens after it in the
stream. A write between two data beats of one occasion therefore applies to
the following occasion, and the order of configuration writes and data
beats is kept.

Occasions
=========

* The first data beat when no occasion is filling opens one, with the tag
  of that beat.
* A data beat with ``in_last`` closes the occasion after that beat.
* A data beat whose ``in_occ`` differs from the filling occasion's tag
  closes that occasion first (status ``TAG_CLOSE``) and opens a new one.
  When such a beat also has ``in_last``, the new occasion holds just that
  beat and closes at once, so one beat closes two occasions. The one-beat
  occasion has no present TRP, and its packet follows the other's.
* A TRP is present when it is enabled and sent at least 256 beats. An
  enabled TRP with fewer is absent (``SHORT``); beats past 256 are dropped
  (``OVERFLOW``); beats of a disabled TRP are dropped (``DISABLED``).
  Beats of a disabled TRP are not counted, so they set ``DISABLED`` only.
* Pairs with an absent TRP are skipped. An occasion with no runnable pair
  still gives a packet: its header and seven invalid beats.

Flow control
------------

A closing beat, which is a data beat with ``in_last`` or with a new tag,
is taken only while no closed occasion is waiting for the lanes and the
lanes are idle or will have taken the last sample of their current
occasion within 40 cycles. While the lanes run, that holds in a window of
ten cycles, 31 to 40 cycles before the end of the frame after which the
next occasion can start. Outside it the beat waits with ``in_ready`` low.
The occasion that a new-tag beat closes is closed once the beat is taken,
also when no buffer is free for the new occasion. The beat then waits
inside the block until a buffer is free. ``in_last`` on a configuration
beat is ignored and never holds the beat.

While a closing beat would wait, every data beat is checked for one cycle
before it is taken. ``in_ready`` is low in the first cycle that the beat is
offered, and the beat is taken in the next cycle if it closes nothing.
A closing beat stays until a close is allowed. The input then takes at most
one beat every two cycles, so an occasion of 2,048 beats loads in 4,096
cycles while the lanes run the previous one. Configuration beats are not
checked.

A beat that closes nothing is refused only in reset, in the first cycle
that it is offered while it is checked, or while the skid buffer is full,
which happens only while a data beat that opens an occasion waits at its
head for a free buffer.

Back-pressure runs from the result port: a full FIFO holds the solver, two
occupied solver slots hold the scheduler, and two closed or filling
buffers hold the input. Nothing is dropped except under reset.

Performance
-----------

With two lanes and a source that always has data, one occasion of eight
present TRPs completes every 7,500 cycles or less on average in steady
state. Single result spacings vary with the solve by up to about 400
cycles. The latency from the accepted beat that closes an occasion (its
``in_last`` beat, or the first beat with a new tag) to its accepted
``res_last`` beat is at most 9,000 ``core_clk`` cycles, for any source
timing, with ``res_ready`` held high from that beat on. Both occasions that one beat
closes count from that beat. With one lane, 15,000 and 17,000 cycles.

Result packet
=============

Eight beats per occasion, in occasion order, ``res_last`` on the eighth. A
beat is taken when ``res_valid`` and ``res_ready`` are high at a rising edge
of ``l2_clk``. Once ``res_valid`` rises it stays high, with the beat
unchanged, until the beat is taken, except under the l2 reset.

Header (beat 0)
---------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 3:0
     - occasion tag (of the occasion's first beat)
   * - 6:4
     - reference TRP
   * - 15:8
     - present TRPs
   * - 20:16
     - pairs dropped as outliers
   * - 31:24
     - status: bit 0 ``SHORT``, 1 ``OVERFLOW``, 2 ``TAG_CLOSE``,
       3 ``DISABLED``, 4 ``REF_ABSENT``
   * - 39:32
     - packets lost to a reset since the last delivered packet
       (saturates at 255)
   * - 47:40
     - valid results, bit ``i`` for TRP ``i``
   * - other
     - 0

TRP beats (beats 1 to 7)
------------------------

One beat for each non-reference TRP, in ascending TRP order.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 2:0
     - TRP
   * - 3
     - valid
   * - 15:8
     - quality
   * - 31:16
     - arrival difference against the reference, in 1/64 IFFT sample
   * - other
     - 0

An invalid TRP reports quality 0 and difference 0.

Resets
======

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Ports in reset
   * - ``core_rst_n``
     - 32 ``core_clk`` cycles
     - ``in_ready`` low from the cycle the pin falls until every core unit
       has left reset
   * - ``l2_rst_n``
     - 16 ``l2_clk`` cycles
     - ``res_valid`` low from the cycle the pin falls until the read side
       has left reset

Both clocks run during a reset. A beat offered in the cycle that
``core_rst_n`` falls is not taken. The first beat can be taken in the first
cycle ``in_ready`` is high after the release.

Core reset alone
----------------

All occasions in the core are lost. On the result port, a packet whose
header ``res_valid`` has already shown is completed (also one whose header
first shows within six ``l2_clk`` cycles after the pin falls) from the FIFO
storage, beat by beat as ``res_ready`` allows. Packets that were complete
in the FIFO but not started are dropped, and their number appears in field 39:32
of the next header delivered. No packet is written until the read side has
answered the core side's flush request; the request stays set until it is
answered, also when the l2 reset is asserted or released meanwhile.

l2 reset alone
--------------

``res_valid`` falls at once and the packet in progress on the port is
abandoned (its consumer is reset with it). The core side discards the
packets that were complete in the FIFO and counts them into the next
header. A packet that the solver was writing into the FIFO is written again
from its header once the read side is out of reset, so it is neither lost
nor mixed with another. The solver waits while the l2 side is in reset.

Both resets
-----------

Both sides start empty and the count is 0. The resets may be released in
either order.
