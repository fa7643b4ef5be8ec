===============
Reference model
===============

The reference model (``model/tdoa_model.py``) computes, for a stream of input
beats, the result packets that ``tdoa`` delivers. It follows every formula of
*Balclutha-TDOA block specification* bit for bit, from the whitening CORDIC to the packet
fields, and it applies the occasion rules of *Balclutha-TDOA interface*. The testbench
takes its expected packets from the model, and the unit tests of the RTL
compare against its functions for one step at a time.

The model is plain Python 3.11. All fixed-point arithmetic uses Python
integers, so ``>>`` floors negative values as the specification requires.
NumPy is used only by the tests.

Running the model
=================

From the repository root, the model turns a beats file into a packets file:

.. code-block:: sh

   python3 model/tdoa_model.py BEATS.hex PACKETS.hex

Python code imports it either as a package module (``import
model.tdoa_model``, from the repository root) or after putting ``model/`` on
``sys.path`` (``import tdoa_model``). The tests are run with
``python3 -m pytest tests/test_model.py`` and take about four seconds.
``tests/solver_precision.py`` measures the largest difference between the
model's solver delays and a floating-point weighted least-squares fit of
the same pairs, apart for inputs whose fit meets every pair and for the
others (random inputs, weight-1 chains in every numbering and with every
reference, and hill-climb searches for the worst input). It fails when a
difference exceeds ``--exact-bound N`` or ``--general-bound N``, in 1/64
of a sample. With its defaults it takes about 17 minutes on three workers.
*Verification*, section *Solver precision*, gives its figures.

API
===

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Function
     - Result
   * - ``whiten(i, q)``
     - stored bin, ``weight << 12 | phase``
   * - ``cross_power(bin_a, bin_b, live=True)``
     - cross-power sample ``(re, im)``, zero for a non-live frame
   * - ``ifft_sdf(samples, trace=None)``
     - 512 samples in output stream order (position ``p`` holds time
       sample ``bitrev9(p)``); ``trace`` collects the array after each of
       the nine butterfly stages, before the rotation at the next stage's
       input
   * - ``window_store(stream, start, length)``
     - the ``length + 2`` window magnitudes, ``j`` = -1 to ``length``
   * - ``peak_decision(store, start, threshold)``
     - ``(detected, delay, quality)`` from a window store
   * - ``peak_search(stream, start, length, threshold)``
     - ``(detected, delay, quality)`` from an IFFT output stream
   * - ``lane_pair(bins_a, bins_b, start, length, threshold)``
     - ``(detected, delay, quality)`` for two banks of 512 stored bins
   * - ``solve(descriptor, pair_words)``
     - the packet, eight 64-bit beats
   * - ``solve_detail(descriptor, pair_words)``
     - TRP delays, qualities, valid mask, dropped count and the pair lists
       of both solves
   * - ``bank_words(bins)``
     - the 128 bank words of one TRP's 512 stored bins
   * - ``split_occasions(beats)``
     - closed occasions in closing order, as ``(descriptor, banks)``
   * - ``occasion_pairs(descriptor, banks)``
     - pair results of the runnable pairs, by pair number
   * - ``run(beats, lanes=2)``
     - packets of every closed occasion, in occasion order
   * - ``pair_schedule()``, ``pair_index(a, b)``
     - the 28 pairs in schedule order, and the pair number of ``{a, b}``
   * - ``decode_packet(packet)``
     - the packet's fields as a dictionary
   * - ``read_beats``, ``write_beats``, ``read_packets``, ``write_packets``
     - file input and output

A descriptor is a dictionary with the keys ``tag``, ``ref_trp``,
``present``, ``status``, ``window_start``, ``window_length``,
``detect_threshold``, ``outlier_threshold`` and ``runnable_pairs``. Pair
words map a pair number to ``(detected, delay, quality)``. A missing pair
number counts as not detected, and words of pairs with an absent TRP are
ignored. A ``Beat`` has the fields ``data``, ``trp``, ``occ``, ``cfg``,
``last`` and ``gap``.

File formats
============

Both files hold one beat per line in hexadecimal and end with a sentinel
line of ``F`` digits. A reader fails on a file without the sentinel.

.. list-table:: Beats file, 24 digits (96 bits) per line
   :header-rows: 1

   * - Bits
     - Field
   * - 95:88
     - idle cycles before the beat is offered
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
   * - other
     - 0

The packets file has 16 digits per line and eight lines per packet, in the
order the beats leave ``res_data``.

Cases the model decides
=======================

The model takes these readings where the specification gives no explicit
rule:

* When the peak's neighbour outside the window is larger than the peak,
  ``D <= 0`` gives ``frac = 0``, and a quotient above 32 is held at 32.
* The closure residual is taken for the reference's own pairs too, with the
  reference at delay 0.
* An enabled TRP that sent no beat at all sets ``SHORT``.
* Samples inside the inverse FFT are held to 12 bits by wrapping.
  Cross-power frames, at most 1,902 in magnitude, stay well inside that
  range, so the wrap matters only for other test frames.

What is not modelled
====================

* Timing. The ``gap`` field, ``in_ready``, back-pressure, throughput and
  latency are left to the testbench. The lane count does not change any
  result, because the lanes only share out the pairs.
* Resets. The model starts from the register reset values and never loses
  a packet, so header bits 39:32 are always 0.
* An occasion that is still filling at the end of the beats gives no packet.
