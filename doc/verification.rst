============
Verification
============

The top-level testbench (``tb/tdoa_tb.sv``, module ``tdoa_tb``) drives one
``tdoa`` instance through its ports only and checks every result packet bit
for bit against the reference model. It was written from
*Balclutha-TDOA block specification* and *Balclutha-TDOA interface*, not from the RTL. Its input beats
and expected packets are case files in ``tests/cases``, written by
``tests/gen_cases.py``, which synthesizes the channel estimates and runs the
model on them. The testbench runs from the repository root, reads the case
files with ``$readmemh`` and writes no files.

Testbench
=========

The testbench has a source on the ingress port, a sink on the result port,
a checker behind the sink and a sequence for each run (``+test=NAME``).

* ``core_clk`` runs at ``+period_ns`` (default 0.9042 ns), ``l2_clk`` at
  1.6667 ns with a start offset of 0.3173 ns, so the clocks drift against
  each other. Both switch to 10 ns while ``scan_en`` is high.
* Outputs are sampled 20 ps before each rising edge and inputs change 100 ps
  after it, so no input moves in the time step of a clock edge.
* The source offers the beats of the loaded case file in order. Bits 95:88
  of a beat line give idle cycles before the beat is offered. A run can
  limit the source to a number of ``in_last`` beats, to pace occasions or to
  stop between resets.
* The sink takes beats while a budget allows it, so a run can stop the port
  at a given beat, or take beats at random (three cycles in four).
* When the source sees an occasion close (``in_last``, or a data beat with a
  new tag, as the interface defines it), the next packet of the case file is
  queued as expected. Packets must arrive in that order.

Each case file is one segment of input that the model runs from reset. A run
that resets the core loads the next segment while the reset is asserted, so
the segment's first beat is offered in the first cycle that ``in_ready`` can
rise. Empty occasions under the reset configuration give the same packet
whatever came before, so a run of resets may take them from one file.

Checks
------

Every run checks the following all the time. Any failure prints
``BENCH FAIL`` with the reason, the time and the core cycle, and ends the run
with ``$error``. A passing run ends with ``BENCH PASS``.

* ``in_ready`` is low at every edge while ``core_rst_n`` is low, and 10 ps
  after the pin falls. No beat is taken from that cycle on.
* ``in_ready`` stays low in the first cycle after ``core_rst_n`` is released
  and rises within 16 cycles.
* A beat marked in its case file is taken in the first cycle it is offered.
  The generator marks only beats that the interface lets pass at once: a
  configuration beat, whatever its ``in_last``, while the skid buffer has
  room, and a closing beat while no closed occasion waits and the lanes are
  idle.
* ``res_valid`` is low at every edge while ``l2_rst_n`` is low, and 10 ps
  after the pin falls.
* Once ``res_valid`` is high, it stays high with ``res_data`` and
  ``res_last`` unchanged until the beat is taken, unless ``l2_rst_n`` falls.
* ``in_ready``, ``res_valid``, and ``res_data`` with ``res_last`` while
  ``res_valid`` is high, are never unknown after the first reset.
* ``res_last`` is set on the eighth beat only, spare bits are 0, TRP beats
  name the non-reference TRPs in ascending order, and an invalid TRP carries
  no result.
* Every beat equals the model's, except header bits 39:32 (packets lost to
  resets), which are checked against the losses that the run caused.
* At the end no expected packet is missing and ``res_valid`` is low.
* A watchdog ends every run at a fixed number of core cycles.

Packets across resets
---------------------

The testbench cannot see which packets are committed in the FIFO, so before
each reset a run waits long enough for the FIFO and solver to settle, and
marks the queued packets as follows. Packets whose fate depends on the
cycle of the reset are resolved by their tag, which is why neighbouring
occasions of a reset run never share one.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Packet at the reset
     - Core reset alone
     - l2 reset alone
   * - on the port (header shown)
     - completed from the FIFO, beat by beat
     - abandoned, counted as lost
   * - committed, not started
     - dropped and counted, or delivered if started before the l2 side saw
       the reset
     - discarded and counted
   * - being written by the solver
     - lost or counted, either is accepted
     - rewritten after the release, or counted if it was committed
   * - still in the core
     - lost, not counted
     - delivered after the release

The count in the next delivered header must equal the packets counted since
the last delivered header. After both resets the count is 0.

The interface does not say whether a header that showed a count and was then
abandoned by an l2 reset passes that count on. The checker accepts either.

Runs
====

.. list-table::
   :header-rows: 1
   :widths: 16 54 14 16

   * - Run
     - What it does and checks
     - Covers
     - Prints
   * - ``workload``
     - Six full occasions back to back, TRPs interleaved, source always
       ready, ``res_ready`` high. Every packet matches the model. The
       largest interval between packet completions after the first is at
       most 7,500 cycles, and every latency at most 9,000. It is also the
       power workload.
     - DR-4, DR-12
     - ``occasion_cycles``, ``latency_cycles``
   * - ``nominal_rate``
     - An isolated occasion, then two with their ``in_last`` beats 7,899
       cycles apart, the last followed by 3,000 idle cycles. Each packet
       arrives within 9,000 cycles of its ``in_last``.
     - DR-3
     - ``latency_cycles``
   * - ``config_changes``
     - Three occasions back to back and a fourth at the slot rate, each with
       its own reference TRP, window and thresholds. Writes inside an
       occasion apply to the next one, a window length of 100 reads as 64
       and an unknown index is ignored. The second occasion has window -8
       to 15 with pairs at both edges and a TRP whose first path is weaker
       than a later one. The third has a direct path plus a 0.8 echo 10
       samples later on TRP 1 against a single-path TRP 0, and is also
       checked against the true delay (-896 in 1/64 sample, within 8), as
       is the window-edge TRP 7 (-960). The first two occasions each have
       a configuration beat with ``in_last`` set and a foreign tag just
       before their closing beat. Both are marked, the first while a close
       is allowed and the second while the lanes still hold the first
       occasion, and so is the first occasion's closing beat. Two more
       occasions follow. In the fifth, four flat channels peak at lag 0 and
       the window starts at lag 1, so every pair peaks at its first window
       sample with a larger neighbour outside and ``D`` < 0. In the sixth,
       two flat channels at a low level (weight 6) are searched on lags 248
       to 263 with a threshold of 8. Only rounding residue lies there, and a
       mismatch between the two whitening pipelines would show as an image
       of the lag-0 peak at lag 256. ``res_ready`` is random.
     - DR-1, DR-2, R2-1, R2-3
     -
   * - ``sparse_occasions``
     - Occasions with ``in_last`` on the first beat (no TRP present), one
       present TRP, two present TRPs with the reference, two without it
       and a beat of a disabled TRP, then a full occasion.
     - DR-6
     -
   * - ``solver_cases``
     - The reference's pairs below the detection threshold, an island
       {5, 6} that only detects its own pair, and TRP 7 with a stronger echo
       that puts its four pairs out of closure, so that all four are dropped
       and TRP 7 is cut off. Then an island {0, 4} against reference 3, so
       that TRP 0 too is cut off while its own pair is detected.
     - DR-8
     -
   * - ``framing``
     - A full occasion, one without ``in_last`` and with two beats past 256
       for TRP 4, and one with TRP 4 disabled. The third occasion's first
       beat closes the second while one buffer is processing and the other
       full.
     - DR-14, R2-6
     -
   * - ``double_close``
     - A beat with a new tag and ``in_last`` sent at the worst moments:
       lanes busy with both buffers in use, after a stalled result port
       with ``res_ready`` raised at several offsets before the beat, and
       right behind a full occasion with idle lanes. Every packet matches
       the model, and both occasions of each such beat must arrive within
       9,000 cycles of it.
     - R3-1
     - ``latency_cycles``
   * - ``stall_empty``
     - Thirteen empty occasions (the first closed by a tag change, the
       second with ``in_last`` on its only beat) against a stopped result
       port, until ``in_valid`` has waited 300 cycles. Then the port opens
       and every packet must arrive.
     - R2-5
     -
   * - ``reset_core``
     - A core reset with the first of two committed packets in each beat
       position 0 to 7, ``res_ready`` high and then low. A sweep of 14 core
       resets in steps of two cycles across the solver's write of an empty
       occasion's packet. A core reset with ``in_valid`` high in mid-occasion
       while the lanes are busy, then a full occasion.
     - DR-5, DR-7, DR-13
     -
   * - ``reset_l2``
     - An l2 reset with the first of two committed packets in each beat
       position, ``res_ready`` high and low, and a third packet waiting in
       the solver. A sweep of 26 l2 resets one cycle apart across the
       solver's write. An l2 reset in mid-packet while the next occasion is
       in the lanes.
     - DR-5, DR-13, R2-4
     -
   * - ``reset_staggered``
     - Both resets asserted together with two packets in the FIFO and an
       occasion half sent: released together, then core first with l2 100
       cycles later, then l2 first with core 100 cycles later. The packets
       sent during each reset must arrive with a count of 0.
     - DR-5, R2-2
     -
   * - ``reset_start``
     - Started from a random state, a full occasion after the power-on
       reset. Then 1,000 cycles of scan shift with random ``scan_in``, both
       resets, and another full occasion.
     - DR-7
     -

Every reset in these runs has its minimum length (32 ``core_clk`` or 16
``l2_clk`` cycles) unless it is held on purpose. The power-on reset of every
run asserts both pins at time 0 and releases each at its minimum length.

The ``workload`` figures are taken as follows. ``occasion_cycles`` is the
largest number of core cycles between the ``res_last`` handshakes of
consecutive packets, leaving out the first interval. ``latency_cycles`` is
the largest number of core cycles from the accepted beat that closed an
occasion (its ``in_last`` beat, or the beat with a new tag) to the accepted
``res_last`` of its packet, over the packets with ``res_ready`` high from
that beat on. A latency over 9,000 fails the run after the figure is
printed.

The random start of ``reset_start`` comes from the simulator's own option
for random initial values, given in the run's arguments. The gate-level
runs of sign-off start every run from random values as well.

Case files
==========

``python3 tests/gen_cases.py`` writes every case file and checks that each
one does what it is for: the expected present masks, the valid masks of the
solver cases, the status bits of the framing cases, the multipath and
window-edge results within a quarter sample of the true delays, the first
window sample as the peak of every pair of the late window, and no detection
in the image window. The generator is seeded and gives the same files on
every run. It must be rerun when the model changes.

A channel estimate is the sum of its paths, ``A exp(-j 2 pi k tau / 512)``
with a random phase per path, plus complex noise, on bins 0 to 407. Bins 408
to 511 are zero. The peak of each TRP is scaled to a chosen amplitude and
rounded to 16 bits. Delays are in samples and may be fractional.

.. list-table::
   :header-rows: 1

   * - File bits
     - Beat file (24 hex digits a line)
   * - 95:88
     - idle cycles before the beat is offered
   * - 86
     - the beat must be taken in the first cycle it is offered
   * - 84
     - ``in_cfg``
   * - 80
     - ``in_last``
   * - 78:76
     - ``in_trp``
   * - 75:72
     - ``in_occ``
   * - 63:0
     - ``in_data``

A packet file holds the expected packets, eight 16-digit lines each. Both
files end with a line of ``F`` digits.

Results
=======

We run the benches in Verilator (``--binary --timing``, as sign-off builds
them) and in the team's four-state simulator, with the RTL, the macro models
in ``sim/models`` and the kit's clock-gate cell model. All twelve runs pass
in both on the RTL of ``08dbe48``, with the same figures. In
Verilator ``reset_start`` also passes from random start seeds 1 to 6.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Figures
   * - ``workload``
     - passes
     - ``occasion_cycles`` 7,169, ``latency_cycles`` 8,163
   * - ``nominal_rate``
     - passes
     - ``latency_cycles`` 8,145
   * - ``double_close``
     - passes (failed at 9,048 on the RTL before R3-1)
     - ``latency_cycles`` 8,537
   * - other nine runs
     - pass
     -

Sign-off's bench and coverage checks pass on the RTL, and its gate-level
check passes every run on the synthesized and the final netlist from three
random starts and from all ones (signoff-2 in the run records).

Latency at both grades
----------------------

The sign-off runs the bench at 0.9042 ns only, so ``make latency_runs``
builds the same bench in Verilator and runs every run of ``design.json`` at
0.8138 ns, and the double close whose first occasion re-solves at both
periods. The locked bench reads its double-close case from
``tests/cases/double_close``, so that run gets a folder of its own in which
that name points to ``double_close_resolve``. On the RTL of ``217a7b8``
all runs pass:

.. list-table::
   :header-rows: 1

   * - Run
     - 0.9042 ns
     - 0.8138 ns
   * - ``workload``
     - ``occasion_cycles`` 7,169
     - ``latency_cycles`` 8,260
   * - ``nominal_rate``
     - pass
     - 8,243
   * - ``double_close``
     - pass
     - 8,279
   * - ``double_close_resolve``
     - 8,700 (9,152 without the short solve)
     - 8,704 (9,155)
   * - the runs of ``design.json``
     - 8,242 to 8,275 (the sign-off's bench check, signoff-11)
     - 8,279 at most
   * - other nine runs
     - pass
     - pass

The figures at 0.9042 ns are the sign-off's bench check and one run of
``scripts/latency_runs.sh``; those at 0.8138 ns are ``make latency_runs``.
``make latency_runs_case`` runs the same with the short solve taken out
of a copy of the engine and must see ``double_close_resolve`` fail above
9,000 cycles.

Tag close latency
-----------------

``tb/tdoa_tag_close_tb.sv`` (module ``tdoa_tag_close_tb``) drives one
``tdoa`` instance with ``LANES`` set to 2 or 1 through its ports. It sends
three full occasions (tags 1, 2 and 3) of eight TRPs whose bins are all
equal, so every pair is detected at lag 0 and every solve is a full one. The
first occasion closes on ``in_last``. The second has no ``in_last`` and is
closed by the first beat of the third, which is offered after an idle
offset, so the tag close lands at a different point of the lanes' work on
the first occasion. ``res_ready`` is held high. The testbench checks each
packet's tag and order, ``res_last`` on the eighth beat, present TRPs
``0xFF``, valid TRPs ``0xFE``, a status of ``TAG_CLOSE`` on the second
packet and 0 on the others, and the latency from the closing beat taken to
``res_last`` taken: at most 9,000 cycles with two lanes and 17,000 with one.

``make tag_close_runs`` (``tests/tag_close_runs.sh``) builds the testbench in
Verilator for each lane count and runs it at 0.9042 and 0.8138 ns with six
offsets, 0, 500, 1,500, 3,000, 4,500 and 6,000 cycles with two lanes and
twice those with one. CI runs it on every landing. All 24 runs pass on the
RTL of ``217a7b8``:

.. list-table::
   :header-rows: 1

   * - Lanes
     - 0.9042 ns
     - 0.8138 ns
     - Bound
   * - 2
     - 8,258 to 8,259
     - 8,260 to 8,261
     - 9,000
   * - 1
     - 15,425 to 15,426
     - 15,426 to 15,427
     - 17,000

Each figure is the range, over the six offsets, of the largest latency of
a run in core cycles.

Unit benches
============

Each unit also has a bench of its own in ``tb/unit``, written with the unit
and compared with the reference model where the unit computes a result.
``make unit_tests`` (``tests/unit_benches.sh``) builds each in Verilator and
runs it; CI runs them on every landing.

.. list-table::
   :header-rows: 1

   * - Bench
     - Runs
     - What it checks
   * - ``tdoa_ingress_tb``
     - 1
     - bank words and descriptors of 43 occasions against the model's
       whitening, ``in_ready`` against the admission rule in every cycle,
       the closing-beat and new-tag holds, reset behaviour
       and a configuration beat at a full skid buffer, which catches a stuck ``space``
   * - ``tdoa_sched_tb``
     - 7
     - the schedule and operand bins at each lane, buffer release, drain
       frames, slot alternation, stalls and reset
   * - ``tdoa_lane_tb``
     - 1
     - the IFFT output stream and results of 47 frames bit for bit, with
       window edges, ties, non-live and back-to-back frames
   * - ``tdoa_solver_tb``
     - 1
     - 212 solver cases bit for bit, with both lanes in one cycle, FIFO
       stalls and restarts
   * - ``tdoa_solver_multiplier_tb``
     - 1
     - 200,108 products of the solver's multiplier, corner and random
       operands with the rounding addends, against ``x * y + addend``
   * - ``tdoa_solver_chain_tb``
     - 1
     - valid TRPs and delays of 44 inputs against exact and floating-point
       least-squares fits
   * - ``tdoa_result_fifo_tb``
     - 2
     - packet order, loss counts and each reset alone in every beat position

The scheduler and lane benches instantiate the bank and FFT macro
wrappers, whose clock gates use a behavioural model of the kit's
``ICGx1_ASAP7_75t_R`` (``sim/models``), a latch open while the clock is low
and an AND gate.

These benches reach inside their units where that helps, so they do not
count towards sign-off's coverage and mutants, which use the top-level bench
alone.

All 16 runs of ``tests/unit_benches.sh`` pass on the RTL of ``4cf941a``
(52 s).

Ingress admission
-----------------

The ingress bench holds ``in_ready`` to the admission rule of *Ingress*
(Admission) in every cycle, using only what it drives and sees at the
ports. ``pins_open``, ``pins_tag`` and ``beat_checked`` follow directly
from the beats offered and taken. The skid buffer, the occasion buffers and
the close token are internal, so the testbench keeps its own model of them,
updated from the beats taken, ``buffer_release``, ``buffer_full`` and
``close_allowed``:

* The skid buffer holds two beats. Its head leaves when it is a
  configuration beat, continues the filling occasion or finds the next
  buffer free. Buffers are opened alternately from buffer 0 after reset and
  are busy until released.
* A new-tag beat at the head whose next buffer is busy closes the filling
  occasion alone and stays at the head.
* The token is set one edge after ``close_allowed`` is high while no closing
  beat is in the skid buffer or being taken, and while every buffer but the
  filling one is free or has shown ``buffer_full`` for two edges.

A beat that waits through a reset counts as offered. The ingress examines
it in the cycle between the end of ``rst`` and ``released`` and takes it in
the first cycle of ``in_ready``, so that cycle is not its first.

Besides the rule, the testbench checks the following. The run ends with the
number of failures of each check under the names below.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Check
     - Requirement
   * - ``rule``
     - ``in_ready`` equals the rule at every edge.
   * - ``closing beat``
     - A data beat with ``in_last`` or a new tag is taken only when
       ``close_allowed`` was high at the edge before.
   * - ``token``
     - With the token held, a beat of either kind is taken in every cycle
       in which the skid buffer has room.
   * - ``configuration``
     - A configuration beat is taken in every cycle in which the skid
       buffer has room.
   * - ``first cycle``
     - Without the token, a data beat is never taken in the first cycle it
       is offered, whether or not an occasion is open.
   * - ``second cycle``
     - A data beat that closes nothing and was refused once is taken in the
       next cycle in which the skid buffer has room.
   * - ``source``
     - The source raises each beat when its idle cycles are over, without
       looking at ``in_ready``, and keeps it unchanged until it is taken,
       except under reset.
   * - ``skid``
     - No beat is taken into a full skid buffer.

The closing-beat and source checks need no model. The others use the
model's skid buffer and token, which the rule check holds to the RTL in
every cycle. Every reset, the power-on reset included, must also be followed
by a beat that is offered while ``rst`` is high and taken in the first cycle
of ``in_ready``.

The stream has a section in which ``close_allowed`` is held low for 300
cycles while occasion 9 is open. Its beats come back to back and are taken
in every second cycle. Three configuration beats of tags 3, 12 and 0 must
each pass in their first cycle, and the first beat of occasion 10 waits
until the token returns. After every close the token stays low until the
closed buffer has shown ``buffer_full`` for two edges, so the beats that
open the next occasion are checked while the closed buffer is still in
use. The testbench prints how often each
case was reached and fails when one was not:

.. list-table::
   :header-rows: 1

   * - Case
     - Reached
   * - data beat taken at once with the token
     - 19,216, of them 25 closing beats
   * - opening beat taken in its second cycle, no token
     - 17, of them 15 while a buffer was in use
   * - beat of the open occasion taken in its second cycle, no token
     - 6,101, up to 5,501 back to back
   * - configuration beat of another tag taken at once while an occasion
       was open without the token
     - 3
   * - ``in_last`` beat held until the token
     - 12, the longest for 1,932 cycles
   * - new-tag beat held until the token
     - 4, the longest for 777 cycles
   * - double close (new tag with ``in_last``)
     - 2

The figures are from a Verilator run of the bench on the RTL of
``4cf941a`` with the stream of ``tests/ingress_vectors.py`` as committed
with this section, which takes 25,381 beats and checks 43 occasions in
69,889 cycles. The stand-in scheduler draws random processing times, so the
counts of beats taken at once and after the check move by up to about 250
between seeds and simulators, and so does the longest ``in_last`` hold.
The other counts are the same in every run. The runs below, made on the
stream before its last section, also pass in
Verilator with seeds 1 to 3 from random register values
(``+verilator+rand+reset+2``), and in the four-state simulator three times:
from its usual start, with the ingress started from random values, and with
every register started from random values.

We checked the testbench on mutated copies of the RTL, made in the build
folder and built without assertions, so that the RTL's own assertion (a
closing beat is taken only on the token) does not end the run first. Built
with assertions in Verilator, mutants 1, 2, 3, 5 and 8 stop on that
assertion and mutant 11 fails the testbench. Mutants
12 to 14 change the testbench's source instead of the RTL. Every mutant
fails the run, with these counts:

.. list-table::
   :header-rows: 1
   :widths: 8 44 48

   * - Mutant
     - Change
     - Failures by check
   * - 1
     - ``beat_checked`` held at 1
     - rule 21,426, first cycle 5,754, closing beat 7
   * - 2
     - ``!in_last`` taken out of ``beat_checked``
     - rule 10, closing beat 4
   * - 3
     - tag term (``!pins_open | in_occ == pins_tag``) taken out of
       ``beat_checked``
     - rule 4, closing beat 3
   * - 4
     - ``!pins_open`` taken out of the tag term
     - rule 10,723, second cycle 10,723
   * - 5
     - ``!push`` taken out of ``beat_checked``
     - rule 5,153, first cycle 4,714, closing beat 5
   * - 6
     - ``close_token`` taken out of ``pass``
     - rule 24,089, token 22,044, then no progress, because a closing beat
       never passes
   * - 7
     - ``beat_checked`` taken out of ``pass``
     - rule 14,194, second cycle 14,194
   * - 8
     - ``pass`` held at 1
     - the same as mutant 1
   * - 9
     - ``in_cfg`` taken out of the port gate
     - rule 1,550, configuration 1,550
   * - 10
     - ``space`` taken out of ``free``
     - rule 84, skid 5
   * - 11
     - token set with a closing beat in the skid buffer
     - rule 23, first cycle 4
   * - 12
     - the source flips bit 0 of ``in_data`` after two refused cycles
     - source 18
   * - 13
     - the source waits for ``in_ready`` before it raises ``in_valid``
     - source 27, then no progress for 20,000 cycles
   * - 14
     - the source drops ``in_valid`` for one cycle after the first refusal
     - source 3,228, rule 13, second cycle 11, first cycle 1

In the four-state simulator, mutant 9 fails with rule 1,176 and
configuration 1,172, and mutant 2 with the RTL's assertion and rule 10 and
closing beat 4. The four extra rule failures of mutant 9 come from cycles in
which ``in_cfg`` stays high after its beat was taken and ``in_valid`` is low.

Solver on chains
----------------

``tdoa_solver_chain_tb`` drives the solver alone with the pair results of
one lane. Its cases come from ``tests/solver_chain_vectors.py`` (fixed
seed): the seven chains of four and eight TRPs it started with, a
noise-free input in which TRP 6 is tied to the reference by one pair, the
inputs of a window at 315 samples in which TRPs 1 and 2 are tied by single
links, chains of eight TRPs with hops of 20 to 28 and of 64 samples in
random numberings and references, noise-free geometries with 20 to 27
pairs and qualities 0 to 255, and chains and two groups whose delays all
lie about 300 samples from zero. Eight more inputs tie TRPs to the
reference through weight-1 pairs next to heavy pairs:

* four whose pairs can all be met, with pair delays of up to 250 samples
  (``weak_tree_far``, ``weak_chain_heavy_loop``,
  ``weak_bridge_heavy_loops``, ``weak_reference_tree``);
* one whose pairs cannot all be met, in which TRPs 3 and 6 hang on bridges
  and so have exact fits (``weak_bridges_general``);
* three trees with fits near the 16-bit limit, found by the precision
  search against the matrix scale of 2^18 (``found_tree_8``,
  ``found_tree_7``, ``found_tree_6``).

Where the valid pairs can all be met, the fit is exact (the sum of the pair
delays on the path to the reference) and every delay must be within
``EXACT_TOLERANCE`` of it. The other TRPs are held to ``GENERAL_TOLERANCE``
of a floating-point fit. Both parameters are 4/64 of a sample. The bench
also checks the valid TRPs and that no pair is dropped.

All 44 cases pass on the RTL of ``217a7b8``. The table gives the largest
difference of each of the eight inputs above on that RTL and with the three
solver files of two earlier commits, in 1/64 of a sample. The bench was
built as ``tests/unit_benches.sh`` builds it, with one build job (about
40 s each).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Case
     - ``8b41668`` (release 1.7)
     - ``41c64ea``
     - ``217a7b8``
   * - ``weak_tree_far``
     - 19, fails
     - 1
     - 0
   * - ``weak_chain_heavy_loop``
     - 18, fails
     - 1
     - 0
   * - ``weak_bridge_heavy_loops``
     - 8, fails
     - 1
     - 0
   * - ``weak_reference_tree``
     - 5, fails
     - 1
     - 0
   * - ``weak_bridges_general``
     - 24, fails
     - 1
     - 1
   * - ``found_tree_8``
     - 0
     - 8, fails
     - 1
   * - ``found_tree_7``
     - 1
     - 7, fails
     - 0
   * - ``found_tree_6``
     - 7, fails
     - 6, fails
     - 0

For ``weak_bridges_general`` the figure is the same against the exact fits
of TRPs 3 and 6 and against the floating-point fit of the others. The
other 36 cases pass on all three, within 1/64 on ``217a7b8`` and 2/64 on
``8b41668``. Raising the expected delay of TRP 3 of ``found_tree_8`` by 5
makes the bench fail on ``217a7b8`` (off by 6).

Solver precision
================

The tests of the solver in ``tests/test_model.py`` compare the model with a
floating-point weighted least-squares fit (NumPy) of the same pairs and
weights. They check that exactly the TRPs tied to the reference are valid,
that no pair is dropped, and that every delay is within ``FIT_TOLERANCE``
of the fit where it meets every pair:

* the four-chain of the unit bench, with each of the eight references;
* chains of 2 to 8 TRPs in 674 numberings (the identity, its reverse and
  random samples of each length), with pair delays of up to 64 samples,
  qualities 0 to 31 or 0 to 255 and each of the eight references;
* 300 random trees of 2 to 8 TRPs, with each of the eight references;
* the four weak-tie inputs and the three trees of the chain bench, with
  their fits typed in.

Two more tests hold delays to ``GENERAL_TOLERANCE`` of the fit:
``weak_bridges_general`` (TRPs 3 and 6 to ``FIT_TOLERANCE``) and three
random inputs of 28 noisy pairs. Both tolerances are 4/64 of a sample.
CI runs them with the other model tests (``make model_tests``). All 61
model tests pass on the model of ``217a7b8`` (3 s). With the arithmetic of
release 1.7 set on the model, the four weak ties, ``found_tree_6`` and the
bridges fail. With that of ``41c64ea``, the three trees fail.

``tests/solver_precision.py`` measures the largest difference between the
model's delays and the fit, apart for inputs whose fit meets every pair
and for the others. It is run by hand. Its sets are:

* random and noise-free inputs, 50,000 solves each by default;
* chains of weight-1 pairs in every numbering and with every reference;
* inputs in one 64-sample window away from zero, and a weight-1 chain ahead
  of heavy pairs, met exactly and with noise;
* hill climbs, 150 starts of 10,000 steps by default. Those on exact fits
  move TRP times and keep every pair met. Those on the other inputs move
  pair delays within one window and keep every fit within the 16-bit
  range, from heavy pairs behind a chain or from an exact fit of a weight-1
  chain ahead of heavy pairs.

It exits 1 when a difference exceeds ``--exact-bound`` or
``--general-bound``, when a TRP tied to the reference is reported invalid,
or when a pair that the fit meets is dropped. ``--only TEXT`` runs the
figures whose name contains ``TEXT``, and a bound fails when no figure of
its kind was run. We ran it on the model of ``217a7b8``:

.. code-block:: sh

   python3 tests/solver_precision.py --seed 1 --workers 3 --worst
   python3 tests/solver_precision.py --seed 2 --workers 3 --worst --exact-bound 4 --general-bound 4
   python3 tests/solver_precision.py --seed 3 --workers 1 --restarts 150 --steps 20000 --worst \
       --only "search on exact fits in a window anywhere, fits in the 16-bit range"
   python3 tests/solver_precision.py --seed 3 --workers 1 --restarts 150 --steps 20000 --worst \
       --only "search in a window anywhere"

The figures are the largest differences in 1/64 of a sample. No TRP of
``R`` was reported invalid and no pair that the fit meets was dropped.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Inputs
     - Seed 1
     - Seed 2
     - Seed 3, 20,000 steps
   * - noise-free, qualities 0 to 255
     - 0.00
     - 0.00
     -
   * - noise-free, qualities 0 to 31
     - 0.00
     - 0.00
     -
   * - chains of weight-1 pairs, every numbering and reference
     - 1.00
     - 1.00
     -
   * - window away from zero, noise-free pairs between two groups
     - 1.00
     - 1.00
     -
   * - weight-1 chain ahead of heavy pairs, met exactly
     - 1.00
     - 1.00
     -
   * - search on exact fits, reset window
     - 2.00
     - 2.00
     -
   * - search on exact fits, fits within 256 samples
     - 2.00
     - 2.00
     -
   * - search on exact fits, fits in the 16-bit range
     - 3.00
     - 3.00
     - 3.00
   * - random, qualities 0 to 255
     - 1.35
     - 1.31
     -
   * - random, qualities 0 to 31
     - 1.32
     - 1.33
     -
   * - window away from zero, random pairs
     - 1.53
     - 1.61
     -
   * - weight-1 chain ahead of heavy pairs, noisy
     - 1.77
     - 1.60
     -
   * - search from heavy pairs behind a chain
     - 2.28
     - 2.00
     -
   * - search in a window away from zero
     - 2.41
     - 2.15
     -
   * - search in a window anywhere, fits in the 16-bit range
     - 2.22
     - 2.52
     - 2.79
   * - the same search from exact fits
     - 2.21
     - 2.30
     - 2.84

Seeds 1 and 2 took 16 min 37 s and 17 min 3 s with three workers, and the two
deep searches 7 min 41 s and 36 min 25 s with one.

The largest figures are 3.00/64 where the fit meets every pair and 2.84/64
on the other inputs, where the longer climbs found more than either seed.
The searches are hill climbs and prove no worst case, so the bounds add
about a quarter to these figures (3.75 and 3.55) and round up, to 4/64 for
both. The run of seed 2 above passes at these bounds. The exact-fit search of seed 1
alone fails at a lower bound, as it must:

.. code-block:: sh

   python3 tests/solver_precision.py --seed 1 --workers 1 --exact-bound 2.5 \
       --only "search on exact fits in a window anywhere, fits in the 16-bit range"

It printed ``FAIL: 3.00/64 on fits that meet every pair exceeds the bound
of 2.5/64`` and exited 1 after 3 min 15 s.

Equivalence
===========

Our own proofs (``make equivalence``, run in CI) compare the synthesized
netlist with the RTL, and the placed netlist, with its scan cells and
chains, with the RTL without ``scan_out``. Both hold ``scan_en`` at 0, start
from reset, leave the registers free rather than pairing them, and compare
at the outputs, the macro input pins and the inputs of sequential cells.
The table gives the counts from the proofs' own reports of the release 1.3
base (RTL ``4db6646``, the layout of signoff-6). The 24 gates of the FFT
delay ways add 72 sequential inputs to the counts of releases 1.2 and 1.1
(2,005 and 1,989), as the 24 macro clock gates of release 1.1 did to those
of release 1.0 (1,933 and 1,917). The proof of the ECO revision's routed
netlist decides the same 2,061 points as the placed one.

.. list-table::
   :header-rows: 1

   * - Proof
     - Compare points
     - Decided
     - Undecided
     - Result
   * - synthesized netlist against the RTL
     - 2,077 (83 outputs, 1,838 macro pins, 156 sequential inputs)
     - 2,077
     - 0
     - equivalent, certificate accepted, 25 s
   * - placed netlist against the RTL
     - 2,061 (67 outputs, 1,838 macro pins, 156 sequential inputs)
     - 2,061
     - 0
     - equivalent, certificate accepted, 25 s

So every compare point of our proofs is decided. They do not count the same
points as sign-off's rtl check, which pairs registers and proves 55,600 of
its 55,824 points. The 224 that it leaves to 64 random runs of 20,000 cycles
are the next states of 14 bits in each of the ``high_re``, ``high_im``,
``low_re`` and ``low_im`` registers of both twiddle units
(``u_twiddle_512``, ``u_twiddle_64``) in both lanes, the products of the
twiddle multiplication. In release 1.2 those registers hold the eight single
products, and the rtl check leaves 227 of its 56,871 points to random runs,
again in the products (``im_cosine_high`` and the like), and in release 1.3 221 of its
56,943 points. Every twiddle input
was run through the 1.2 unit against the 1.1 unit and the specification's
formula with no mismatch (*Correlation lane*, *At the faster clock*). Our
proofs say nothing of those registers one by one. A difference in them
would have to reach an output or a macro pin to be found, and none did.

Delay ways of release 1.3
-------------------------

Release 1.3 splits the delay lines of FFT stages 3 to 5 into four ways, each
on a clock gate of its own (*Balclutha-TDOA block specification*, section
*Delay lines of FFT stages 3 to 5*). We check the stage alone against the
stage of release 1.2, which is kept renamed as ``tdoa_sdf_stage_1_2`` in
``tests/proofs``, so that no check reads the tag.

``make delay_ways_proof``, which ``make signoff`` runs with the base's own
checks, proves the two stages equal in SymbiYosys (Yosys
with read_slang, k-induction in Yices) at delays 64, 32 and 16. Both stages
take the same inputs, with ``test_enable`` low and ``rst`` free. The select
cells and the clock gate are read from their behavioural models in
``sim/models``. The solver runs on a global clock, and the stage clock
changes level on every step of it (``multiclock on``, which applies
``clk2fflogic``), so the latch and AND gate of each way gate are modelled as
they are, and a way moves only on the edges that its gate passes. A clock
stopped upstream moves neither stage and is not modelled.

The proof asserts in every step:

* Flop ``m`` of way ``w`` holds the sample of the single line's flop
  ``4m + a``, inverted where the two flops differ in parity, where ``a`` is
  the number of edges since way ``w`` was last written, taken from the phase
  of the last three cycles.
* The phase is one-hot from the first reset on, and differs from each phase
  of the last three cycles since the reset.
* The outputs are equal whenever they are computed from a clean sample.

A reset restarts the phase at way 0 wherever it stood, so the pair stays
matched through a reset only in a phase 3 cycle. Otherwise the ways hold the
earlier samples in another order than the single line, and the two stages
can differ until those samples have left. The proof therefore marks a sample
clean when it was written after the last reset and computed from no sample
held across it, and applies the first rule to clean samples only.
Without a reset every sample of a matched pair stays clean, which is the
statement of the specification. After a reset the outputs agree again once
the held samples are clean, within ``2D`` cycles of the stream's halves.
The release 1.2 lines have no reset, so the samples held across one are
stale in both releases.

The base case starts from any state with the proof's own registers clear,
so it covers the power-up reset. The step starts from any 12 solver steps
(six clock cycles) that meet the assertions. At delay 16 a bounded run of 40
steps from reset and a cover of a butterfly on a clean held sample show that
the output check is reached.

.. list-table::
   :header-rows: 1

   * - Task
     - Result
     - Time
   * - delay 64, depth 12
     - base case and induction pass
     - 247 s
   * - delay 32, depth 12
     - base case and induction pass
     - 75 s
   * - delay 16, depth 12
     - base case and induction pass
     - 19 s
   * - delay 16, bounded, 40 steps
     - passes
     - 43 s
   * - delay 16, cover
     - reached in step 35
     - 6 s

CI runs ``make delay_ways_proof_short``, the same proof without the delay
of 64 (95 s), with the failing cases and the mutants below. The figures come from one run of ``make delay_ways_proof`` on the release
1.3 stage, with up to four solver processes (248 s in all). ``make
delay_ways_proof_case`` runs the same proof on a copy of the stage with the
phase inputs of the low select pair swapped. Its induction fails, which is
no counterexample, and its bounded run fails at step 35 on the output
assertion. The target passes only on that bounded failure (19 s).

The unit bench ``tdoa_sdf_stage_tb`` drives the release 1.2 stage and the
release 1.3 stage with four ways and with the single line side by side at
delays 64, 32 and 16, with random samples (full scale at both ends in one
sample of four). It alternates stretches of the stream's halves, taken from
a position counter as the FFT does, with stretches of random halves and
rotations. Clock stops of 1 to 20 cycles stand for the lane's unit gate,
resets last 1 to 40 cycles, and test stretches of 1 to 60 cycles raise
``test_enable``. It checks in every cycle:

* The outputs of both release 1.3 stages against release 1.2 whenever they
  come from a clean sample, as in the proof, where a test stretch also
  spoils every sample of the ways.
* The phase is one-hot from the first reset on.
* Each way's gated clock pulses in the cycles of its phase bit, and in every
  cycle of a test stretch.

A run fails when it compares fewer than half of its cycles at any delay, or
misses a clock stop, a test stretch, a random stretch or a reset in any of
the four phases. ``tests/unit_benches.sh`` runs seeds 1, 2 and 3 of 60,000
cycles each, 0.2 s a run after an 8 s build. Seeds 2 and 3 start from
random register values (Verilator's ``+verilator+rand+reset+2``). All
three pass:

.. list-table::
   :header-rows: 1

   * - Seed
     - Cycles compared at 64, 32, 16
     - Stopped cycles
     - Resets by phase
   * - 1
     - 46,871, 51,724, 54,385
     - 2,027
     - 26, 27, 26, 32
   * - 2
     - 46,207, 51,217, 53,966
     - 1,794
     - 30, 29, 24, 28
   * - 3
     - 48,684, 53,173, 55,425
     - 2,158
     - 19, 21, 31, 21

With the select swap of the proof's case in the stage, seed 1 fails, first
in cycle 21 at delay 16 and in cycle 37 at delay 32, with 76,529
mismatches in the run.

We wrote 12 mutants of the four-way part of the stage
(``tests/mutants/ways_*.patch``). ``make delay_ways_mutants`` runs each
against the stage bench and, where that bench misses, the lane bench, and
fails unless exactly the two mutants below that are proved equal survive
(95 s). The lane column comes from a run with ``--both``.

.. list-table::
   :header-rows: 1
   :widths: 28 26 26 20

   * - Mutant
     - Stage bench
     - Lane bench
     - Proof
   * - ``01`` phase reset to way 1
     - passes
     - passes
     - equal, 259 s
   * - ``02`` phase reset to zero
     - caught, phase not one-hot
     - passes
     -
   * - ``03`` phase rotated downwards
     - passes
     - passes
     - equal, 309 s
   * - ``04`` phase rotated by two ways
     - caught, outputs
     - caught
     -
   * - ``05`` phase without reset
     - caught from a random start, phase not one-hot
     - passes
     -
   * - ``06`` gate enabled by the next phase bit
     - caught, way clocks
     - caught
     -
   * - ``07`` gate test enable tied low
     - caught, way clocks in a test stretch
     - passes
     -
   * - ``08`` gate test enable tied high
     - caught, way clocks
     - caught
     -
   * - ``09`` way one flop longer
     - caught, outputs
     - caught
     -
   * - ``10`` way tail not inverted
     - caught, outputs
     - caught
     -
   * - ``11`` high select pair swapped
     - caught, outputs
     - caught
     -
   * - ``12`` select output inverted
     - caught, outputs
     - caught
     -

Mutants 01 and 03 are equivalent. The stage is a pure delay for any start
way and for any order that writes each way once in four cycles, because the
read always takes the tail of the way written in the same cycle. ``make
delay_ways_mutant_proofs`` proves both with the same proof, whose relation
takes the ways' ages from the phase history rather than from a fixed order.
The lane bench misses mutants 02 and 05 because the rotation makes a
cleared phase one-hot on the next edge, and the lane holds no live sample
in the cycles after a reset. Mutant 07 shows only while ``test_enable`` is
high, where the lane bench never goes. Scan shift would then clock each way
once in four cycles, so the stage bench checks the way clocks in its test
stretches.

Mutant 05 leaves the phase to the rotation, which refills way 0 whenever
the lower three bits are clear. From a zero start the phase is one-hot after
the first edge, and a reset then leaves it in its own order, which is a
pure delay as well. From a random start it is not one-hot in the first
cycles after the reset, which seeds 2 and 3 catch.

The task ``recover16`` of the same proof starts the four-way stage from any
register state, with ``rst`` held low, and proves by induction that the
phase is one-hot from the third edge on. ``make delay_ways_recovery_case``
runs it on a copy of the stage with the plain rotation of the first 1.3
RTL, which never leaves an empty phase, and passes only on the
counterexample that the proof then gives at the third edge (2 s).

The stage bench compares data only with ``test_enable`` low. Scan shift
through the ways is left to the scan shift simulation of the netlist, and
the synthesized and placed netlists to the equivalence proofs above.

Mutants
=======

Sign-off draws 30 mutants over all modules and 20 more in control logic and
needs 26 and 14 of them caught. The first draw on these benches caught 24
and 19. We reproduced each survivor in a copy of the model or of the RTL
outside the repository, looked for stimulus that changes a packet, and
checked the new cases against the mutated RTL.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Mutant
     - Change
     - Outcome
   * - 0
     - Solver reach: bit 0 of the set inverted after pair (0, 1) in the
       second step of each cycle
     - Caught by ``solver_cases`` (island {0, 4} against reference 3, where
       TRP 0 turns valid). The change puts TRP 0 into the set while it is
       outside, and takes it out when pair (0, 1) is its only valid pair.
       Every earlier case had TRP 0 as the reference with several valid
       pairs, where neither happens.
   * - 4
     - Peak search of lane 1: ``curvature > 0`` stuck at 1
     - Caught by the late window of ``config_changes``. The division then
       runs on a negative ``D`` and gives a small fraction instead of 0,
       which moves the TRP delays by one or two units.
   * - 8
     - Odd-bin whitening: bit 1 of the x addend of iteration 5 inverted
       when y >= 0
     - Caught by the image window of ``config_changes`` (magnitude 19 at
       lag 256 against at most 2). On ordinary channels it moves about 1%
       of the low-level bins, and fewer at high levels, by at most 20/4096
       of a turn, which no packet of the earlier cases showed.
   * - 18
     - W8 multiplier: bit 3 of the partial sum 128d + 32d + 16d stuck at 0
     - Proved equivalent (``mutant_proof_18``). The partial sum is 176d, a
       multiple of 16, so bit 3 is always 0.
   * - 21
     - Ingress: a configuration beat marked as a new tag
     - Caught by the marked closing beat of the first ``config_changes``
       occasion. The mark clears the close token, so the closing beat
       behind the configuration beat is held.
   * - 25
     - Crossbar: bit 22 of lane 0's operand B inverted
     - Listed miss. Not equivalent at the crossbar's ports
       (``mutant_proof_25``), and no input sequence at the block's ports
       was found that shows it.
   * - 101
     - Solver engine: the row counter of the normal equations advances
       while ``normal_count`` is low and ``normal_slot`` is 6
     - Proved equivalent by induction (``mutant_induction``). The
       equivalence tool's own proof of the engine ends undecided.

With the new cases the same draw gives 28 of 30 (93%) and 19 of 20 caught.
Of the three survivors, 18 and 101 are proved equivalent to the original
module and 25 stays a listed miss. The sign-off run of the rebuilt base
(signoff-3) draws the same three.

The macro clock gates of release 1.1 moved lines in the wrapper, bank and
lane files, so the sign-off of the 1.1 base (signoff-4) numbers the same
mutants one or two higher. Its draw holds the same three survivors as
numbers 19, 26 and 101, and the same 28 of 30 and 19 of 20 caught. Of the
mutants on the new gates, the clock of a bank macro and of an FFT write
port stuck at 0 are caught, and an inverted test enable of a bank gate is
set aside by the sign-off, since it shows only while ``scan_en`` is high.
The proofs below were run again on the 1.1 RTL and gave the same verdicts.

The RTL of release 1.2 moves lines again. The sign-off draw on it holds the
same three survivors as numbers 20 (W8 bit 3), 26 (crossbar operand B
bit 22) and 100 (the normal-equation row counter), and passes the mutant
check. The induction proof of the row-counter mutant was run on the 1.2
engine and still proves it, and the case that changes the pass still
fails. The short solve is exercised by the solver unit bench, which checks
every case whose reference has no valid pair against a bound of 24
cycles, and by ``double_close_resolve``.

The sign-off draw on the RTL of release 1.8 (signoff-11) catches 26 of 30
and 19 of 20. Besides 19, 23, 27 and 101, it holds mutant 5, which inverts
one carry bit in the second stage of the solver's multiplier
(``merge_level2[68]``, bit 5 of the second row) and so moves every product
by 32. Every use of a product in the solver shifts it by 23 bits or more
with rounding, so the locked bench shows no difference.
``tdoa_solver_multiplier_tb`` compares each product with ``x * y + addend``
exactly, and ``make mutant_multiplier_case`` (in CI) applies the same
inversion to a copy of the RTL (``tests/mutants/05_multiplier_carry_bit.patch``)
and sees the bench fail. The draw on release 1.7 held the same inversion as
its mutant 1.

Survivors
---------

The survivors are settled in their own modules, on copies that a script
makes in the build folder from the patches in ``tests/mutants``, never in
``rtl/``. ``make mutant_proofs`` reruns every proof below but the undecided
one. Each mutated module is synthesized alone with the flow's register and
polarity rules, and its netlist is proved against the reference of the
original module and against that of the mutated text, so the netlist is
known to carry the change. The W8 and crossbar modules have no reset, so
their proofs compare the two designs from any power-up with no cycles left
unseen. Two cases must fail: bit 4 of the partial sum stuck at 0, which
changes the product of odd differences, and, for the engine, a slot counter
that wraps at 5.

Mutant 25 is not equivalent at the crossbar's ports. The inverted output
also feeds the register's hold path, so the stored bit toggles in every
cycle without a load, and lane 0 sees it right only an even number of
cycles after the load. The counterexample raises ``operand_load`` in one
cycle and selects bin 1 in the next, and lane 0 then reads bit 22
(``lane_bin_b[6]``) inverted. In the block the scheduler never gives that
spacing:

* ``operand_load`` and ``operand_bin`` come from the frame's sample counter
  three and four stages on, so the lane reads bin ``4w+1`` two cycles after
  each load, when the two inversions cancel.
* The counter advances in every cycle of a frame and restarts only at a
  frame end or from idle. A core reset clears the read pipeline and the
  lanes in the same cycle.
* Lane 0 has a pair in every live frame. A frame without one is not live,
  loads nothing and gives the cross-power a weight of 0.
* ``scan_en`` only forces the clock gates on, and a lane already reads its
  operands in every cycle of a frame.

We found no sequence at the ports, with resets at any point of a frame,
configuration changes, back-to-back, empty and non-live occasions, that
reads the bin at another spacing, so no test can kill this mutant and none
is added.

Mutant 101 moves the row counter only while ``normal_count`` is low and
``normal_slot`` is 6. Because ``normal_slot`` has no reset, that happens
after a core reset lands on the last slot of a row. The row is cleared in
the next reach phase before ``normal_count`` rises, and until then it feeds
only pipeline stages whose valid bits are low. The equivalence tool's
sequential proof (mode reset, one reset cycle, the reads past the end of
the seven-entry arrays taken as don't-care) ended undecided after 481 s, when
the search had used up its share of the 600 s budget without finding a
relation between the registers. The two rows are equal only while their
stage is valid, and no relation of registers alone says that. The open
tools stand in for this step (``tests/mutants/101_engine_induction.ys``,
run by Yosys's ``sat``):

* Both copies get the same unread proof terms
  (``tests/mutants/101_engine_proof_terms.patch``): each stage's row, TRP,
  pair and word fields masked by the stage's valid bit.
* Every signal of one name in the two copies is asserted equal, outputs
  included, except the row counter and the fields that carry it
  (``tests/mutants/101_engine_blacklist.txt``).
* The base case starts from all registers at zero with every input free,
  the reset included. The step starts from any state in which the 198
  assertions hold.

The copies differ only in the row counter's next state, so any start state
that they share meets the assertions in the first cycle, and the step
covers those starts too. Reads past the end of the arrays are taken alike in
both copies.

A trial run in the simulator, outside the benches, reached the difference.
It used a copy of the testbench with seven core resets stepped across the
normal-equations pass of an empty occasion, and then a full occasion. The
mutant's row left the original's on 29 engine cycles, never while a stage
was valid, and every packet matched the model.

.. list-table::
   :header-rows: 1

   * - Target
     - Proof
     - Result
     - Time
   * - ``mutant_proof_18``
     - mutated ``tdoa_w8`` netlist against the original, and against the
       mutated text
     - equivalent, exit 0, certificate accepted (both)
     - 3.3 s, 3.1 s
   * - ``mutant_proof_case``
     - bit 4 stuck instead, against the original
     - not equivalent, exit 1, first at ``out_re[0]``
     - 5.0 s
   * - ``mutant_proof_25``
     - mutated ``tdoa_xbar`` netlist against the original
     - not equivalent, exit 1, at ``lane_bin_b[6]``
     - 2.2 s
   * - ``mutant_proof_101``
     - mutated engine netlist against the original
     - undecided, exit 2, no relation between the registers found
     - 481 s
   * - ``mutant_induction``
     - engine copies by induction, 198 assertions
     - base case and step proven at length 1
     - 217 s
   * - ``mutant_induction``
     - the same with the slot wrapping at 5
     - step fails, exit 1
     - 95 s

The figures come from one run of ``make mutant_proofs`` and one of
``make mutant_proof_101`` on the RTL of commit ``ba4c420``, with two threads
for the equivalence tool and one for the induction. The tool's verdict lines
are kept in *Tools*, section Notes. Yosys printed::

    101_engine_normal_row: 198   $assert
    101_engine_normal_row: Base case for induction length 1 proven.
    101_engine_normal_row: Induction step proven: SUCCESS!
    case_engine_slot5: Base case for induction length 1 proven.
    case_engine_slot5: Induction step failed. Incrementing induction length.
    case_engine_slot5: Reached maximum number of time steps -> proof failed.
