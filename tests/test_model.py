import math
import random
import subprocess
import sys
from functools import lru_cache
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / 'model'))

import tdoa_model as tm  # noqa: E402


# HELPERS
OCCUPIED = 408  # comb 8 over 272 PRBs


@lru_cache(maxsize=None)
def channel(delay, echo_gain=0.0, echo_lag=0, amplitude=16000):
    """Input bins of one TRP with a path at delay samples and an optional echo."""
    bins = []
    for k in range(tm.FRAME):
        frequency = k if k < tm.FRAME // 2 else k - tm.FRAME
        if not -OCCUPIED // 2 <= frequency < OCCUPIED // 2:
            bins.append((0, 0))
            continue
        response = np.exp(-2j * np.pi * frequency * delay / tm.FRAME)
        if echo_gain:
            response += echo_gain * np.exp(-2j * np.pi * frequency * (delay + echo_lag) / tm.FRAME)
        response *= amplitude
        bins.append((int(round(response.real)), int(round(response.imag))))
    return tuple(bins)


def stored(bins):
    return [tm.whiten(i, q) for i, q in bins]


def data_word(first, second):
    return ((first[0] & 0xFFFF) | (first[1] & 0xFFFF) << 16
            | (second[0] & 0xFFFF) << 32 | (second[1] & 0xFFFF) << 48)


def trp_beats(trp, bins, tag, count=tm.BEATS_PER_TRP):
    return [tm.Beat(data=data_word(bins[2 * (k % 256)], bins[2 * (k % 256) + 1]), trp=trp, occ=tag)
            for k in range(count)]


def occasion_beats(channels, tag, last=True, counts=None):
    """Beats of every TRP in channels, interleaved round robin."""
    counts = counts or {}
    streams = [trp_beats(trp, bins, tag, counts.get(trp, tm.BEATS_PER_TRP))
               for trp, bins in channels.items()]
    beats = []
    for index in range(max((len(stream) for stream in streams), default=0)):
        for stream in streams:
            if index < len(stream):
                beats.append(stream[index])
    if last and beats:
        beats[-1].last = 1
    return beats


def config(index, value):
    return tm.Beat(data=index << 56 | value, cfg=1)


def numpy_stream(samples):
    exact = np.fft.ifft(np.array([complex(re, im) for re, im in samples]))
    return [exact[tm.bitrev9(position)] for position in range(tm.FRAME)]


def ifft_error(stream, samples):
    """Largest part error of an IFFT output stream against numpy, in LSB."""
    expected = numpy_stream(samples)
    return max(max(abs(got[0] - want.real), abs(got[1] - want.imag))
               for got, want in zip(stream, expected, strict=True))


def descriptor(ref_trp=0, present=0xFF, status=0, outlier_threshold=128, tag=3):
    return {'tag': tag, 'ref_trp': ref_trp, 'present': present, 'status': status,
            'window_start': 496, 'window_length': 64, 'detect_threshold': 64,
            'outlier_threshold': outlier_threshold, 'runnable_pairs': 28}


def consistent_words(delays, quality=200, skip=()):
    words = {}
    for index, (a, b) in enumerate(tm.PAIRS):
        if (a, b) in skip:
            continue
        words[index] = (True, delays[a] - delays[b], quality)
    return words


def numpy_solution(ref_trp, words):
    others = [trp for trp in range(8) if trp != ref_trp]
    rows, targets, weights = [], [], []
    for index, (detected, delay, quality) in words.items():
        if not detected:
            continue
        a, b = tm.PAIRS[index]
        row = np.zeros(7)
        if a != ref_trp:
            row[others.index(a)] = 1
        if b != ref_trp:
            row[others.index(b)] = -1
        rows.append(row)
        targets.append(delay)
        weights.append(max(1, quality >> 4))
    scale = np.sqrt(np.array(weights, dtype=float))
    fit = np.linalg.lstsq(np.array(rows) * scale[:, None], np.array(targets) * scale, rcond=None)[0]
    return {trp: fit[index] for index, trp in enumerate(others)}


# WHITENING
def test_whiten_phase_against_atan2():
    rng = random.Random(7)
    checked = 0
    for _ in range(5000):
        i = rng.randint(-32768, 32767)
        q = rng.randint(-32768, 32767)
        if max(abs(i), abs(q)) < 4096:
            continue
        phase = tm.whiten(i, q) & 0xFFF
        exact = math.atan2(q, i) / (2 * math.pi) * 4096
        error = (phase - exact + 2048) % 4096 - 2048
        assert abs(error) <= 1.0, (i, q, phase, exact)
        checked += 1
    assert checked > 4000


def test_whiten_weight_and_axes():
    assert tm.whiten(0, 0) == 0
    assert tm.whiten(1, 0) >> 12 == 1
    assert tm.whiten(-3, 2) >> 12 == 2
    assert tm.whiten(0, -4096) >> 12 == 13
    assert tm.whiten(-32768, 0) >> 12 == 15
    assert tm.whiten(20000, 0) & 0xFFF in (0, 4095)
    assert abs((tm.whiten(0, 20000) & 0xFFF) - 1024) <= 1
    assert abs((tm.whiten(-20000, 0) & 0xFFF) - 2048) <= 1
    assert abs((tm.whiten(0, -20000) & 0xFFF) - 3072) <= 1
    with pytest.raises(ValueError):
        tm.whiten(32768, 0)


# CROSS-POWER
def test_cross_power_range_and_angle():
    for weight in range(16):
        for difference in range(0, 4096, 3):
            re, im = tm.cross_power(weight << 12 | difference, weight << 12)
            assert max(abs(re), abs(im)) <= 1902
            ideal = 77 * weight * 1.64676 * np.exp(2j * np.pi * difference / 4096)
            assert abs(complex(re, im) - ideal) <= 7
    assert tm.cross_power(0xF123, 0xF456, live=False) == (0, 0)
    assert tm.cross_power(0x0123, 0xF456) == (0, 0)


# INVERSE FFT
def random_frame(rng, radius=1902):
    frame = []
    for _ in range(tm.FRAME):
        size = rng.uniform(0, radius)
        angle = rng.uniform(0, 2 * math.pi)
        frame.append((int(size * math.cos(angle)), int(size * math.sin(angle))))
    return frame


def tone_frame(lag, amplitude=1800):
    return [(round(amplitude * math.cos(2 * math.pi * lag * k / tm.FRAME)),
             -round(amplitude * math.sin(2 * math.pi * lag * k / tm.FRAME)))
            for k in range(tm.FRAME)]


def test_ifft_random_against_numpy():
    rng = random.Random(11)
    for _ in range(4):
        frame = random_frame(rng)
        assert ifft_error(tm.ifft_sdf(frame), frame) <= 4


def test_ifft_tone_in_bit_reversed_order():
    for lag in (0, 1, 37, 255, 256, 300, 511):
        frame = tone_frame(lag)
        stream = tm.ifft_sdf(frame)
        assert ifft_error(stream, frame) <= 4
        position = tm.bitrev9(lag)
        assert abs(stream[position][0] - 1800) <= 4 and abs(stream[position][1]) <= 4
        others = [tm.magnitude(sample) for index, sample in enumerate(stream) if index != position]
        assert max(others) <= 4
        if lag not in (0, 511):
            natural = np.fft.ifft(np.array([complex(re, im) for re, im in frame]))
            assert abs(stream[lag][0] - natural[lag].real) > 4


def test_ifft_trace_has_nine_stages():
    trace = []
    frame = random_frame(random.Random(3))
    stream = tm.ifft_sdf(frame, trace=trace)
    assert len(trace) == 9
    assert trace[-1] == stream
    assert trace[0][0] == ((frame[0][0] + frame[256][0]) >> 1, (frame[0][1] + frame[256][1]) >> 1)


def test_twiddles_have_no_rounding_ties():
    for size in (512, 64):
        for m in range(size):
            for value in (2047 * math.cos(2 * math.pi * m / size), 2047 * math.sin(2 * math.pi * m / size)):
                assert abs(abs(value) % 1 - 0.5) > 1e-6


def test_ifft_check_detects_corruption(monkeypatch):
    frame = random_frame(random.Random(5))
    stream = tm.ifft_sdf(frame)
    assert ifft_error(stream, frame) <= 4

    corrupted = list(stream)
    corrupted[77] = (corrupted[77][0] + 20, corrupted[77][1])
    assert ifft_error(corrupted, frame) > 4

    assert ifft_error(list(reversed(stream)), frame) > 4

    # forward twiddles instead of inverse ones
    monkeypatch.setattr(tm, 'twiddle', lambda m, size: (round(2047 * math.cos(2 * math.pi * m / size)),
                                                         -round(2047 * math.sin(2 * math.pi * m / size))))
    assert ifft_error(tm.ifft_sdf(frame), frame) > 4


# PEAK SEARCH
@pytest.mark.parametrize('delay', [0, 3, -5, 20, -16, 47])
def test_single_path_integer_delay(delay):
    detected, result, quality = tm.lane_pair(stored(channel(delay)), stored(channel(0)), 496, 64, 64)
    assert detected
    assert abs(result - 64 * delay) <= 2
    assert quality > 0


@pytest.mark.parametrize('delay', [0.125, 0.5, -1.375, 2.75, 9.6, -11.3])
def test_single_path_fractional_delay(delay):
    detected, result, _ = tm.lane_pair(stored(channel(delay)), stored(channel(0)), 496, 64, 64)
    assert detected
    assert abs(result - 64 * delay) <= 8


def test_pair_delay_sign_follows_operands():
    first = tm.lane_pair(stored(channel(4.5)), stored(channel(1.0)), 496, 64, 64)[1]
    second = tm.lane_pair(stored(channel(1.0)), stored(channel(4.5)), 496, 64, 64)[1]
    assert abs(first - 224) <= 8 and abs(second + 224) <= 8


def test_two_path_pair_takes_largest_peak():
    direct = stored(channel(0))
    multipath = stored(channel(0, echo_gain=0.8, echo_lag=10))
    detected, delay, _ = tm.lane_pair(direct, multipath, 496, 64, 64)
    assert detected
    assert abs(delay) <= 8

    # the conjugated echo leaves an early peak above the threshold
    frame = [tm.cross_power(a, b) for a, b in zip(direct, multipath)]
    store = tm.window_store(tm.ifft_sdf(frame), 496, 64)
    early = store[1 + 16 - 10]
    assert early >= 64
    assert early < store[1 + 16]


def test_window_outside_peak_is_not_detected():
    bins_a = stored(channel(30))
    detected, _, quality = tm.lane_pair(bins_a, stored(channel(0)), 496, 16, 1000)
    assert not detected
    assert quality < 1000 >> 4


def test_peak_decision_rules():
    # ties go to the lowest j
    assert tm.peak_decision([0, 100, 50, 100, 0], 10, 1)[1] == 64 * 10 + 11
    # threshold and zero magnitude
    assert tm.peak_decision([0, 63, 0], 0, 64)[0] is False
    assert tm.peak_decision([0, 64, 0], 0, 64)[0] is True
    assert tm.peak_decision([0, 0, 0], 0, 0)[0] is False
    # symmetric neighbours, one-sided, lag wrap and quality
    assert tm.peak_decision([50, 100, 50], 3, 1) == (True, 192, 6)
    assert tm.peak_decision([0, 100, 100, 0], 0, 1)[1] == 32
    assert tm.peak_decision([10, 4095, 10], 511, 1) == (True, -64, 255)
    # larger neighbours outside the window
    assert tm.peak_decision([300, 100, 0], 0, 1)[1] == 0
    assert tm.peak_decision([150, 100, 0], 0, 1)[1] == -32
    assert tm.peak_decision([0, 100, 180], 0, 1)[1] == 32


def test_window_length_clamp():
    stream = tm.ifft_sdf(tone_frame(5))
    assert len(tm.window_store(stream, 0, 0)) == 3
    assert len(tm.window_store(stream, 0, 100)) == 66
    assert tm.peak_search(stream, 0, 100, 64)[1] == 64 * 5


# SOLVER
def test_solver_consistent_delays():
    truth = [0, 130, -250, 400, 17, -640, 1000, -3]
    packet = tm.solve(descriptor(), consistent_words(truth))
    fields = tm.decode_packet(packet)
    assert fields['valid'] == 0xFE
    assert fields['dropped'] == 0
    for beat in fields['trps']:
        assert abs(beat['delay'] - truth[beat['trp']]) <= 3


def test_solver_matches_weighted_least_squares():
    rng = random.Random(13)
    for ref_trp in (0, 3, 7):
        truth = [rng.randint(-1000, 1000) for _ in range(8)]
        truth = [delay - truth[ref_trp] for delay in truth]
        words = {}
        for index, (a, b) in enumerate(tm.PAIRS):
            words[index] = (True, truth[a] - truth[b] + rng.randint(-40, 40), rng.randint(64, 255))
        packet = tm.solve(descriptor(ref_trp=ref_trp, outlier_threshold=0xFFFF), words)
        expected = numpy_solution(ref_trp, words)
        fields = tm.decode_packet(packet)
        assert [beat['trp'] for beat in fields['trps']] == [trp for trp in range(8) if trp != ref_trp]
        for beat in fields['trps']:
            assert beat['valid']
            assert abs(beat['delay'] - expected[beat['trp']]) <= GENERAL_TOLERANCE


# Chains and trees can be met exactly, so the fit meets every pair, and the block specification (Solver,
# Solve) holds the solver to 4/64 of a sample of it there. Elsewhere it holds the solver to
# GENERAL_TOLERANCE of a floating-point fit.
FIT_TOLERANCE = 4
GENERAL_TOLERANCE = 4


def check_against_fit(ref_trp, present, words, members):
    """The model's packet against a fit of the valid pairs, where members are the TRPs tied together."""
    detail = tm.solve_detail(descriptor(ref_trp=ref_trp, present=present, outlier_threshold=0xFFFF),
                             {index: (detected, delay & 0xFFFF, quality)
                              for index, (detected, delay, quality) in words.items()})
    tied = set(members) if ref_trp in members else set()
    expected_valid = sum(1 << trp for trp in tied if trp != ref_trp)
    case = f'reference {ref_trp}, present {present:02x}, pairs {sorted(words)}'
    assert detail['valid'] == expected_valid, f'{case}: valid {detail["valid"]:02x}, expected {expected_valid:02x}'
    assert detail['dropped'] == 0, case
    if not expected_valid:
        return
    fit = numpy_solution(ref_trp, words)
    for trp in tied - {ref_trp}:
        error = abs(detail['delays'][trp] - fit[trp])
        assert error <= FIT_TOLERANCE, f'{case}: TRP {trp} at {detail["delays"][trp]}, fit {fit[trp]:.2f}'


def path_words(order, rng, hop=4096, qualities=(0, 31)):
    """Neighbour pairs along order, with pair delays d = t_a - t_b of random arrival times."""
    times = {order[0]: 0}
    for previous, trp in zip(order, order[1:]):
        times[trp] = times[previous] + rng.randint(-hop, hop)
    words = {}
    for previous, trp in zip(order, order[1:]):
        a, b = min(previous, trp), max(previous, trp)
        words[tm.pair_index(a, b)] = (True, times[a] - times[b], rng.randint(*qualities))
    return words


def chain_orders(rng):
    """Numberings of chains of 2 to 8 TRPs: a sample of each length, the identity and its reverse."""
    orders = []
    for length in range(2, 9):
        orders.append(list(range(length)))
        orders.append(list(reversed(range(length))))
        samples = 300 if length == 8 else 60
        for _ in range(samples):
            orders.append(rng.sample(range(8), length))
    return orders


def test_solver_four_chain_every_reference():
    # TRPs 1, 2 and 3 lie 64, 128 and 192 after TRP 0, tied only through weight-1 neighbours
    words = {tm.pair_index(trp, trp + 1): (True, -64, 20) for trp in range(3)}
    for ref_trp in range(8):
        check_against_fit(ref_trp, 0x0F, words, range(4))


def test_solver_chain_every_numbering():
    rng = random.Random(29)
    for number, order in enumerate(chain_orders(rng)):
        qualities = (0, 31) if number % 2 else (0, 255)
        words = path_words(order, rng, qualities=qualities)
        present = sum(1 << trp for trp in order) if number % 3 else 0xFF
        for ref_trp in range(8):
            check_against_fit(ref_trp, present, words, order)


def test_solver_tree_every_numbering():
    rng = random.Random(31)
    for _ in range(300):
        members = rng.sample(range(8), rng.randint(2, 8))
        words = {}
        times = {members[0]: 0}
        for position in range(1, len(members)):
            trp = members[position]
            parent = members[rng.randrange(position)]
            times[trp] = times[parent] + rng.randint(-4096, 4096)
            a, b = min(parent, trp), max(parent, trp)
            words[tm.pair_index(a, b)] = (True, times[a] - times[b], rng.randint(0, 255))
        for ref_trp in range(8):
            check_against_fit(ref_trp, 0xFF, words, members)


# Weight-1 pairs between the reference and heavy pairs, with delays of hundreds of samples. The pairs
# of each input can all be met, and the fits are typed in. Release 1.7 put these 5/64 to 19/64 of a
# sample from the fit.
WEAK_TIES = [
    (3, [(0, 1, 12944, 106), (0, 2, 13304, 65), (0, 5, 12342, 70), (0, 6, 12658, 77), (0, 7, 14710, 64),
         (3, 4, 14802, 19), (4, 6, 15859, 26)],
     [-18003, -30947, -31307, 0, -14802, -30345, -30661, -32713]),
    (0, [(0, 1, 8403, 19), (1, 2, 8615, 27), (2, 3, 8708, 245), (2, 4, 7005, 247), (2, 6, 7475, 244),
         (2, 7, 7877, 246), (3, 5, 6622, 184), (4, 5, 8325, 239)],
     [0, -8403, -17018, -25726, -24023, -32348, -24493, -24895]),
    (7, [(0, 1, -829, 209), (0, 2, 2901, 16), (0, 3, -681, 222), (0, 4, 47, 210), (0, 5, -168, 221),
         (0, 6, -503, 221), (1, 6, 326, 195), (2, 7, 3038, 8), (3, 4, 728, 230), (3, 5, 513, 155),
         (3, 6, 178, 207), (4, 5, -215, 156), (4, 6, -550, 68)],
     [5939, 6768, 3038, 6620, 5892, 6107, 6442, 0]),
    (1, [(0, 2, 2165, 0), (0, 3, 31, 72), (0, 5, -721, 11), (1, 4, 2878, 31), (2, 6, 2954, 218),
         (2, 7, 2202, 53), (4, 5, 2422, 17)],
     [-6021, 0, -8186, -6052, -2878, -5300, -11140, -10388]),
]


def pair_words(pairs):
    return {tm.pair_index(a, b): (True, delay, quality) for a, b, delay, quality in pairs}


@pytest.mark.parametrize('ref_trp, pairs, fit', WEAK_TIES)
def test_solver_weak_ties_met_exactly(ref_trp, pairs, fit):
    words = pair_words(pairs)
    solution = numpy_solution(ref_trp, words)
    assert all(abs(solution[trp] - fit[trp]) < 1e-6 for trp in solution)
    check_against_fit(ref_trp, 0xFF, words, range(8))


# Trees whose fits come near the 16-bit limit. The matrix scale of 2^18 put these 6/64 to 8/64 of a sample
# from the fit.
NEAR_LIMIT_TREES = [
    (0, [(0, 1, 13531, 6), (1, 4, 12864, 1), (2, 3, 11831, 160), (2, 4, 9529, 4), (2, 5, 12233, 20),
         (2, 6, 12483, 8), (2, 7, 13075, 25)],
     [0, -13531, -16866, -28697, -26395, -29099, -29349, -29941]),
    (2, [(0, 1, -14294, 230), (0, 4, -12896, 21), (0, 5, -14861, 21), (0, 6, -15173, 8), (0, 7, -15220, 5),
         (2, 3, -16180, 3), (3, 4, -14246, 19)],
     [17530, 31824, 0, 16180, 30426, 32391, 32703, 32750]),
    (0, [(0, 1, -14743, 7), (1, 5, -14549, 24), (2, 3, -13336, 21), (2, 4, -14219, 53), (2, 5, -10888, 23),
         (2, 6, -14353, 10), (2, 7, -11308, 22)],
     [0, 14743, 18404, 31740, 32623, 29292, 32757, 29712]),
]


@pytest.mark.parametrize('ref_trp, pairs, fit', NEAR_LIMIT_TREES)
def test_solver_trees_near_limit(ref_trp, pairs, fit):
    test_solver_weak_ties_met_exactly(ref_trp, pairs, fit)


# Not every pair can be met here. TRPs 6 and 3 hang on the bridges (6, 7) and (3, 6), so every fit
# meets those two pairs and their fits are exact. Release 1.7 was 24/64 from both fits.
def test_solver_weak_bridges_behind_heavy_pairs():
    pairs = [(0, 1, 11274, 244), (0, 2, 9387, 241), (0, 3, 8310, 217), (0, 4, 9104, 172), (0, 5, 8946, 220),
             (1, 2, 8389, 37), (1, 3, 10289, 233), (1, 4, 8172, 250), (1, 5, 10939, 195), (2, 3, 9555, 203),
             (2, 4, 11302, 196), (2, 5, 10510, 230), (3, 5, 9677, 137), (3, 6, 9923, 11), (4, 5, 9519, 241),
             (6, 7, 11136, 12)]
    words = pair_words(pairs)
    detail = tm.solve_detail(descriptor(ref_trp=7, outlier_threshold=0xFFFF),
                             {index: (detected, delay & 0xFFFF, quality)
                              for index, (detected, delay, quality) in words.items()})
    assert detail['valid'] == 0x7F
    assert detail['dropped'] == 0
    fit = numpy_solution(7, words)
    assert abs(fit[6] - 11136) < 1e-6 and abs(fit[3] - 21059) < 1e-6
    for trp in range(7):
        tolerance = FIT_TOLERANCE if trp in (3, 6) else GENERAL_TOLERANCE
        error = abs(detail['delays'][trp] - fit[trp])
        assert error <= tolerance, f'TRP {trp} at {detail["delays"][trp]}, fit {fit[trp]:.2f}'


def test_reach_reference_cut_off():
    truth = [0, 100, 200, 300, 400, 500, 600, 700]
    words = consistent_words(truth)
    for other in range(1, 8):
        words[tm.pair_index(0, other)] = (False, 0, 0)
    fields = tm.decode_packet(tm.solve(descriptor(), words))
    assert fields['valid'] == 0
    assert all(beat == {'trp': beat['trp'], 'valid': 0, 'quality': 0, 'delay': 0} for beat in fields['trps'])


def test_reach_island_of_two():
    truth = [0, 100, 200, 300, 400, 500, 600, 700]
    words = consistent_words(truth)
    for trp in (5, 6):
        for other in range(8):
            if other not in (5, 6):
                words[tm.pair_index(trp, other)] = (False, 0, 0)
    fields = tm.decode_packet(tm.solve(descriptor(ref_trp=2), words))
    assert fields['valid'] == 0b10011011
    for beat in fields['trps']:
        if beat['valid']:
            assert abs(beat['delay'] - (truth[beat['trp']] - truth[2])) <= 3


def test_outlier_drop_cuts_trp_off():
    truth = [0, 100, 200, 300, 400, 500, 600, 700]
    words = consistent_words(truth)
    for other in range(7):
        if other not in (3, 5):
            words[tm.pair_index(other, 7)] = (False, 0, 0)
    words[tm.pair_index(5, 7)] = (True, truth[5] - truth[7] + 1000, 200)
    fields = tm.decode_packet(tm.solve(descriptor(), words))
    assert fields['dropped'] == 2
    assert fields['valid'] == 0b01111110
    for beat in fields['trps']:
        if beat['trp'] != 7:
            assert abs(beat['delay'] - truth[beat['trp']]) <= 3


def test_outlier_on_reference_pair_is_dropped():
    truth = [0, 100, -200, 300, 400, 500, 600, 700]
    words = consistent_words(truth, quality=36)
    words[tm.pair_index(0, 4)] = (True, truth[0] - truth[4] - 640, 36)
    fields = tm.decode_packet(tm.solve(descriptor(), words))
    assert fields['dropped'] == 1
    assert fields['valid'] == 0xFE
    for beat in fields['trps']:
        assert abs(beat['delay'] - truth[beat['trp']]) <= 6
        assert beat['quality'] == (6 * 36 if beat['trp'] == 4 else 7 * 36)


def test_trp_quality_sums_final_pairs():
    words = {}
    for other in range(1, 8):
        words[tm.pair_index(0, other)] = (True, 0, 10 * other)
    fields = tm.decode_packet(tm.solve(descriptor(), words))
    assert [beat['quality'] for beat in fields['trps']] == [10, 20, 30, 40, 50, 60, 70]


# PACKET
def test_packet_layout():
    words = {tm.pair_index(1, 4): (True, -300, 77)}
    present = 1 << 1 | 1 << 4
    packet = tm.solve(descriptor(ref_trp=4, present=present, status=0b10101, tag=9), words)
    assert len(packet) == 8
    assert packet[0] == 9 | 4 << 4 | present << 8 | 0b10101 << 24 | (1 << 1) << 40
    assert [beat & 7 for beat in packet[1:]] == [0, 1, 2, 3, 5, 6, 7]
    assert packet[2] == 1 | 1 << 3 | 77 << 8 | (-300 & 0xFFFF) << 16
    for beat in packet[1:]:
        if beat & 7 != 1:
            assert beat == beat & 7


def test_pair_schedule_and_index():
    schedule = tm.pair_schedule()
    assert len(schedule) == 28 and sorted(schedule) == list(tm.PAIRS)
    for round_number in range(7):
        members = schedule[4 * round_number:4 * round_number + 4]
        assert len({trp for pair in members for trp in pair}) == 8
    assert schedule[:4] == [(0, 7), (1, 6), (2, 5), (3, 4)]
    assert tm.pair_index(0, 1) == 0 and tm.pair_index(7, 6) == 27 and tm.pair_index(2, 5) == 15


# OCCASION STREAM
def test_full_occasion():
    truth = [0, 3.25, -2.5, 7.0, 1.5, -6.75, 4.0, 10.0]
    beats = [config(0, 2)] + occasion_beats({trp: channel(truth[trp]) for trp in range(8)}, tag=6)
    packets = tm.run(beats)
    assert len(packets) == 1
    fields = tm.decode_packet(packets[0])
    assert (fields['tag'], fields['ref_trp'], fields['present'], fields['status']) == (6, 2, 0xFF, 0)
    assert fields['valid'] == 0xFB
    for beat in fields['trps']:
        assert abs(beat['delay'] - 64 * (truth[beat['trp']] - truth[2])) <= 8
        assert beat['quality'] == 255


def test_config_applies_at_next_open():
    beats = occasion_beats({0: channel(0), 1: channel(2)}, tag=1)
    beats.insert(100, config(0, 1))
    beats.insert(150, config(2, 510))
    beats.insert(200, config(3, 0))
    beats += occasion_beats({0: channel(0), 1: channel(2)}, tag=2)
    beats.append(config(3, 100))
    beats += occasion_beats({0: channel(0)}, tag=3, last=True)
    occasions = [occasion[0] for occasion in tm.split_occasions(beats)]
    assert [entry['ref_trp'] for entry in occasions] == [0, 1, 1]
    assert [entry['window_start'] for entry in occasions] == [496, 510, 510]
    assert [entry['window_length'] for entry in occasions] == [64, 1, 64]
    packets = [tm.decode_packet(packet) for packet in tm.run(beats)]
    assert packets[0]['ref_trp'] == 0 and packets[0]['trps'][0]['delay'] in range(120, 137)
    assert packets[1]['ref_trp'] == 1 and packets[1]['trps'][0]['delay'] in range(-136, -119)


def test_tag_change_closes_occasion():
    first = occasion_beats({0: channel(0), 1: channel(1)}, tag=4, last=False)
    second = occasion_beats({0: channel(0), 1: channel(1)}, tag=5)
    occasions = [occasion[0] for occasion in tm.split_occasions(first + second)]
    assert [entry['tag'] for entry in occasions] == [4, 5]
    assert occasions[0]['status'] & tm.STATUS_TAG_CLOSE
    assert not occasions[1]['status'] & tm.STATUS_TAG_CLOSE
    assert occasions[0]['present'] == occasions[1]['present'] == 0b11


def test_tag_change_on_last_beat_gives_single_beat_occasion():
    first = occasion_beats({0: channel(0)}, tag=4, last=False)
    lone = tm.Beat(data=data_word((5, 5), (5, 5)), trp=0, occ=9, last=1)
    occasions = [occasion[0] for occasion in tm.split_occasions(first + [lone])]
    assert [entry['tag'] for entry in occasions] == [4, 9]
    assert occasions[1]['present'] == 0


def test_new_tag_with_last_closes_two_occasions():
    truth = [0, 1.5, -2.0, 3.0, 0.5, -1.0, 2.5, 4.0]
    first = occasion_beats({trp: channel(truth[trp]) for trp in range(8)}, tag=4, last=False)
    lone = tm.Beat(data=data_word((300, -200), (-50, 75)), trp=5, occ=11, last=1)
    after = occasion_beats({trp: channel(truth[trp]) for trp in range(8)}, tag=12)
    packets = [tm.decode_packet(packet) for packet in tm.run(first + [lone] + after)]
    assert [packet['tag'] for packet in packets] == [4, 11, 12]

    # the filling occasion closes before the beat and keeps all eight TRPs
    assert packets[0]['status'] == tm.STATUS_TAG_CLOSE
    assert packets[0]['present'] == 0xFF and packets[0]['valid'] == 0xFE

    # the beat alone forms the second occasion, which closes on its in_last
    single = tm.run([lone])[0]
    assert tm.run(first + [lone])[1] == single
    assert packets[1]['status'] == tm.STATUS_SHORT | tm.STATUS_REF_ABSENT
    assert (packets[1]['present'], packets[1]['valid'], packets[1]['dropped']) == (0, 0, 0)
    assert single[1:] == [trp for trp in range(1, 8)]

    # the next tag opens a fresh occasion, not closed by a tag
    assert packets[2]['status'] == 0 and packets[2]['present'] == 0xFF


def test_last_on_first_beat():
    beats = [tm.Beat(data=data_word((100, 0), (0, 100)), trp=3, occ=7, last=1)]
    packets = tm.run(beats)
    assert len(packets) == 1
    fields = tm.decode_packet(packets[0])
    assert fields['tag'] == 7 and fields['present'] == 0 and fields['valid'] == 0
    assert fields['status'] == tm.STATUS_SHORT | tm.STATUS_REF_ABSENT
    assert packets[0][1:] == [trp for trp in range(1, 8)]


@pytest.mark.parametrize('present_trps', [(), (0,), (5,), (0, 3)])
def test_few_present_trps(present_trps):
    enable = sum(1 << trp for trp in present_trps) or 0x01
    beats = [config(1, enable)]
    beats += occasion_beats({trp: channel(trp * 0.5) for trp in present_trps}, tag=2)
    if not present_trps:
        beats.append(tm.Beat(data=0, trp=6, occ=2, last=1))
    packets = tm.run(beats)
    assert len(packets) == 1
    fields = tm.decode_packet(packets[0])
    present = sum(1 << trp for trp in present_trps)
    assert fields['present'] == present
    expected_status = 0
    if not present_trps:
        expected_status = tm.STATUS_SHORT | tm.STATUS_DISABLED | tm.STATUS_REF_ABSENT
    elif 0 not in present_trps:
        expected_status = tm.STATUS_REF_ABSENT
    assert fields['status'] == expected_status
    if present_trps == (0, 3):
        assert fields['valid'] == 0b1000
        assert abs(fields['trps'][2]['delay'] - 96) <= 8
        assert fields['trps'][2]['quality'] > 0
    else:
        assert fields['valid'] == 0
        assert all(beat['valid'] == 0 and beat['delay'] == 0 for beat in fields['trps'])


def test_short_overflow_disabled():
    beats = [config(1, 0b0111)]
    beats += occasion_beats({0: channel(0), 1: channel(1), 2: channel(2), 3: channel(3)}, tag=1,
                            counts={1: 300, 2: 200})
    descriptor_only = tm.split_occasions(beats)[0][0]
    assert descriptor_only['present'] == 0b0011
    assert descriptor_only['status'] == tm.STATUS_SHORT | tm.STATUS_OVERFLOW | tm.STATUS_DISABLED
    assert descriptor_only['runnable_pairs'] == 1


def test_bank_word_packing():
    beats = occasion_beats({2: channel(1.5)}, tag=0)
    banks = tm.split_occasions(beats)[0][1]
    words = tm.bank_words(banks[2])
    assert len(words) == 128
    assert words[5] >> 48 == banks[2][23] == tm.whiten(*channel(1.5)[23])
    assert words[5] & 0xFFFF == banks[2][20]


def test_unclosed_occasion_gives_no_packet():
    assert tm.run(occasion_beats({0: channel(0)}, tag=1, last=False)) == []


def test_unknown_config_index_ignored():
    beats = [config(9, 5), config(0, 0xFFFFFFFF)]
    beats += occasion_beats({7: channel(0)}, tag=0)
    entry = tm.split_occasions(beats)[0][0]
    assert entry['ref_trp'] == 7 and entry['window_start'] == 496


# FILES
def test_file_round_trip_and_cli(tmp_path):
    beats = [config(2, 500)] + occasion_beats({0: channel(0), 4: channel(-3)}, tag=12)
    beats[5].gap = 17
    beats_path = tmp_path / 'beats.hex'
    tm.write_beats(beats_path, beats)
    lines = beats_path.read_text().split()
    assert lines[-1] == 'F' * 24 and all(len(line) == 24 for line in lines)
    assert int(lines[5], 16) >> 88 == 17
    assert tm.read_beats(beats_path) == beats

    packets_path = tmp_path / 'packets.hex'
    subprocess.run([sys.executable, str(ROOT / 'model' / 'tdoa_model.py'), str(beats_path), str(packets_path)],
                   check=True, capture_output=True)
    lines = packets_path.read_text().split()
    assert len(lines) == 9 and lines[-1] == 'F' * 16
    assert tm.read_packets(packets_path) == tm.run(beats)


def test_file_without_sentinel_fails(tmp_path):
    path = tmp_path / 'cut.hex'
    path.write_text('000000000000000000000000\n')
    with pytest.raises(ValueError):
        tm.read_beats(path)
