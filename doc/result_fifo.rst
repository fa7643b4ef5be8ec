===========
Result FIFO
===========

The result FIFO (``tdoa_result_fifo``) carries finished result packets from
the solver on ``core_clk`` to the result port on ``l2_clk``. It holds two
whole packets of eight beats. The solver writes a packet beat by beat, the
eighth beat commits it, and the read side only ever sees committed packets.
The port behaviour, including both resets, is specified in *Balclutha-TDOA interface*
(Result packet, Resets). This note covers how the FIFO meets it.

Storage and pointers
====================

Each slot keeps only the bits that the packet format uses: header bits 47:0
and bits 31:0 of the seven TRP beats, 272 flops a slot. The other bits of
``res_data`` are tied to 0. The storage has no reset and is written only by
the write side, only into a slot that the read side has released. The
header's loss field (bits 39:32) is filled by the FIFO as the header is
written, so the solver's value there is ignored.

Both sides keep a packet pointer of two bits in Gray code (slot and wrap).
The write pointer advances when the eighth beat is taken, the read pointer
when the consumer takes ``res_last``. The slot of the packet on the port is
therefore held until its last beat has left, and ``write_ready`` is high
when fewer than two packets are committed and not yet delivered.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Port
     - Clock
     - Meaning
   * - ``write``, ``write_ready``
     - core
     - beat taken when both are high
   * - ``write_data``, ``write_last``
     - core
     - beat, and the eighth beat of a packet (checked by an assertion)
   * - ``restart``
     - core
     - one-cycle pulse, the solver writes its packet again from the header
   * - ``res_valid``, ``res_ready``, ``res_data``, ``res_last``
     - l2
     - result port
   * - ``core_rst_n``, ``l2_rst_n``
     - own clock
     - outputs of the reset synchronizers, asserted asynchronously

Normal operation
================

The read side loads the header of the oldest committed packet into the
``res_*`` registers when the port is idle, and then loads one beat for each
beat taken. A new header is loaded one cycle after the previous ``res_last``
was taken, so a packet costs nine ``l2_clk`` cycles at full rate. At one
packet per occasion this is far below any limit.

Crossings
=========

Every crossing goes through a ``tdoa_sync`` chain of two flops. The first
stage is called ``stage1``, which the constraints look up.

.. list-table::
   :header-rows: 1
   :widths: 26 14 20 40

   * - Signal
     - From
     - Scheme
     - Use
   * - ``write_pointer``
     - core
     - synchroniser
     - packets committed
   * - ``flush_request``
     - core
     - synchroniser
     - a level, set by a reset and cleared by the answer
   * - ``read_pointer``
     - l2
     - synchroniser
     - slots released
   * - ``flush_answer``
     - l2
     - synchroniser
     - a level, the read side has answered
   * - ``read_active``
     - l2
     - synchroniser
     - low while the read side is in reset
   * - storage to ``res_data_word``
     - core
     - qualified
     - loaded only for a packet that the synchronized write pointer shows
       as committed

The paths into each first stage and into ``res_data_word`` are bounded by
``set_max_delay`` of one ``core_clk`` period (904 ps), with hold not timed.
The arguments below rely on that bound.

Both sides also register their reset input once before it reaches their
logic. The pins assert asynchronously, so without this register a commit in
the cycle of the assertion could write part of the eighth beat and still
advance the pointer. Only the gate on ``res_valid`` sees the unregistered
l2 reset.

Flush handshake
===============

The write side raises ``flush_request`` whenever it stops writing because
of a reset, and lowers it only after it has seen ``flush_answer``. It
writes again once the answer has fallen. The read side answers a request
once no packet is in progress on the port, holds the answer while the
request stays high and lowers it when the request falls. This is a
four-phase handshake, so a request that is raised again before the previous
round has ended is still answered, and neither side can miss the other's
level.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - State
     - Behaviour
   * - write ``RUN``
     - beats taken, packets committed
   * - write ``REQUEST``
     - request high, nothing taken, on the answer the pointers are aligned
   * - write ``RELEASE``
     - request low, waits for the answer to fall
   * - read ``FRESH``
     - after the l2 reset, waits for a request
   * - read ``CLEAR``
     - read pointer cleared, answer one cycle later
   * - read ``RUN``
     - packets offered, answers a request between packets
   * - read ``ANSWERED``
     - answer high, no new packet, waits for the request to fall

The read side's request input goes through one more flop after its
synchronizer, and the write side's ``read_active`` through two more. These
give each pointer that changed together with a level time to arrive before
the level is acted on.

Core reset alone
----------------

The write side enters ``REQUEST`` and forgets the packet it was writing (the
solver is reset too). The read side keeps offering a packet whose header it
has shown, until its last beat is taken. It can still show a new header for
a while after the pin falls, because the request rises two ``core_clk``
edges after the pin (at most 1.81 ns), reaches the first synchronizer stage
by the third ``l2_clk`` edge, and passes the second stage and the extra flop
in two more edges. A header can thus first show up to the fifth ``l2_clk``
edge after the pin falls, or the sixth when the first stage resolves late,
and such a packet is completed like any other. It then answers without changing
its pointer. On the answer the write side sets its pointer to the
synchronized read pointer, which drops every committed packet that had not
started, and adds them to its loss count. Each dropped packet adds one plus
the count in its own header, because that header would have reported
earlier losses.

l2 reset alone
--------------

``res_valid`` falls in the cycle the pin falls. The read pointer is not reset,
so the write side can still count what is lost. When the write side sees
``read_active`` low it counts the committed packets, including one in
progress on the port, into its loss count, pulses ``restart`` if it was in
the middle of a packet, and enters ``REQUEST``. After the l2 reset the read
side is in ``FRESH``. It clears its pointer, and one cycle later answers. The
write side, which remembers that the read side was reset, then clears its
own pointer without counting again. ``write_ready`` stays low from about six
``core_clk`` cycles after the pin falls until this answer.

Both resets
-----------

When the write side sees the l2 reset while its own reset is still asserted,
it clears the loss count. The two pointers are cleared in the ``FRESH``
answer as above, so both sides start empty from any start state, also from
unknown values. Either reset may be released first, and an l2 reset while a
request is pending only delays the answer.

The two resets are taken as both when they overlap at the write side's
registers. From the delays of the synchronizers, that is the case when the
core reset pin falls less than about 12 ``core_clk`` cycles after the l2
reset pin rises, or when the l2 pin falls more than about 8 cycles before
the core pin rises. Separate resets must be further apart than that to keep
their losses counted.

The loss count saturates at 255 in every sum.

Pointer safety
==============

A Gray pointer that advances by one changes one bit, so the synchronizer
returns the old or the new value. Every other change of a pointer is a jump
of up to two bits, and each jump happens only while the other side ignores
the synchronized copy:

* Read pointer cleared in ``FRESH``: the write side has already counted at
  the l2 reset, with the pointer still held, and it waits in ``REQUEST``
  without using the copy until the answer. The answer rises one ``l2_clk``
  cycle (1,667 ps) after the clear, so with the 904 ps bound the cleared
  value has reached the first stage before the answer can.
* Write pointer set to the read pointer, or cleared, on the answer: the read
  side is in ``ANSWERED`` and loads no packet until it has seen the request
  fall. The request falls with the jump, and the extra flop after the read
  side's synchronizer covers the one ``l2_clk`` cycle by which the pointer
  can arrive later than the request.
* A commit in the cycle that the core reset reaches the write side: the
  pointer advances by one or not, and the storage agrees because both see
  the same registered reset. The read side waits for the settled request,
  by which time the pointer has arrived.
* A last beat taken in the cycle that the l2 reset asserts: the read pointer
  advances by one or not. The write side counts two ``core_clk`` cycles
  after it sees ``read_active`` fall, by which time the pointer has arrived
  (at most 904 ps later, plus one cycle of metastability).

The l2 reset must last long enough for the write side to count before the
read side clears its pointer in ``FRESH``. The count happens about eight
``core_clk`` cycles after the pin falls, and the minimum of 16 ``l2_clk``
cycles is about 29 ``core_clk`` cycles.

Verification
============

The unit testbench ``tb/unit/tdoa_result_fifo_tb.sv`` drives the FIFO
through the reset synchronizers and the reset distribution, with a solver
model that honours ``restart`` and a consumer with random ``res_ready``. The
clocks run near 1,105.92 and 600 MHz, each moved by up to 0.5% and started
at a random phase from the seed (``+seed=N``). Every packet carries its
number in every beat. The checker follows the committed packets in order,
so a lost, repeated, reordered, mixed or corrupted packet fails, and it
checks the loss count of every header. It also checks that an offered beat
never changes or falls without a handshake except under the l2 reset, that
``res_valid`` is low in the cycle the l2 pin falls, that ``write_ready`` is
low during either reset, and that no control output is unknown after reset.

The sequence is:

* traffic with random back-pressure on both sides and at full rate, with no
  loss allowed;
* each reset alone, at the minimum length, with beat 0 to 7 offered and
  ``res_ready`` high or low (32 cases);
* each reset alone with 1 to 7 beats of a packet written (14 cases), with
  exactly one ``restart`` for the l2 reset and none for the core reset;
* both resets released together and in either order, and both resets after
  an l2 reset had left a count pending;
* two l2 resets in a row, each losing a started packet whose header carried
  a count;
* an l2 reset while a core flush is pending, and a core reset while the read
  side waits for its answer after an l2 reset;
* 60 random resets of either or both, then a drain in which every committed
  packet must leave.

.. list-table:: Runs
   :header-rows: 1

   * - Simulation
     - Seeds
     - Result
   * - Verilator, registers from random values
     - 1 to 200
     - pass
   * - four-state, registers from X
     - 1 to 12
     - pass
   * - two-state, FIFO registers from random values
     - 1 to 12
     - pass

A seed delivers about 920 packets and loses about 110 to resets. Fifteen
hand-made faults in the FIFO (among them a missing loss count, a missing
restart, an ungated ``res_valid``, a header offered during a flush and a
wrong beat index) each failed all three seeds tried.

Synthesis
=========

The FIFO alone, at the slow corner with 25 ps of setup uncertainty and the
pointer bounds above:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells
     - 2,452
   * - registers
     - 641
   * - area
     - 350.8 um2
   * - worst slack, ``core_clk`` (904 ps)
     - +5 ps (ideal clocks), +21 ps by the layout estimate
   * - worst slack, ``l2_clk`` (1,667 ps)
     - +403 ps (from ``res_ready`` at 830 ps)

The ``core_clk`` limit is the loss count: the three sums that a flush can add
are formed ahead of the synchronized read pointer, which only selects one.
The solver's side of the FIFO was given 300 ps of input and output delay,
which the top-level run replaces with real paths.

Not covered
===========

* Saturation of the loss count at 255 is not reached by any test.
* Resets that overlap by less than the window above are not tested, because
  whether they count as both is decided by synchronizer timing.
* The netlist was not simulated at gate level in the unit testbench.
