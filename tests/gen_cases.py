#!/usr/bin/env python3
import argparse
import cmath
import math
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / 'model'))

import tdoa_model as model  # noqa: E402

CASES = ROOT / 'tests' / 'cases'

USED_BINS = 408
FULL_SCALE = 32767
SAMPLE = 64                            # 1/64 sample units of a delay

REF_TRP = 0
TRP_ENABLE = 1
WINDOW_START = 2
WINDOW_LENGTH = 3
DETECT_THRESHOLD = 4
OUTLIER_THRESHOLD = 5


# CHANNELS
def channel(rng, paths, amplitude, snr_db=30.0, common=None):
    """512 bins of sum(gain exp(-j 2 pi k delay / 512) exp(j phase)) plus noise, as 16-bit I and Q."""
    phases = [rng.uniform(0, 2 * math.pi) for _ in paths]
    values = []
    for k in range(model.FRAME):
        if k >= USED_BINS:
            values.append(0j)
            continue
        value = 0j
        for (gain, delay), phase in zip(paths, phases):
            value += gain * cmath.exp(-2j * math.pi * k * delay / model.FRAME + 1j * phase)
        if common is not None:
            value *= common[k]
        values.append(value)

    signal = math.sqrt(sum(abs(v) ** 2 for v in values[:USED_BINS]) / USED_BINS) if paths else 1.0
    sigma = signal * 10 ** (-snr_db / 20) / math.sqrt(2)
    for k in range(USED_BINS):
        values[k] += complex(rng.gauss(0, sigma), rng.gauss(0, sigma))

    peak = max(max(abs(v.real), abs(v.imag)) for v in values[:USED_BINS])
    scale = amplitude / peak
    bins = []
    for value in values:
        i = max(-FULL_SCALE - 1, min(FULL_SCALE, round(value.real * scale)))
        q = max(-FULL_SCALE - 1, min(FULL_SCALE, round(value.imag * scale)))
        bins.append((i, q))
    return bins


def noise_channel(rng, amplitude):
    return channel(rng, [], amplitude, snr_db=0.0)


def flat_channel(i, q):
    """Every used bin at one value: a noiseless path at delay 0."""
    return [(i, q) if k < USED_BINS else (0, 0) for k in range(model.FRAME)]


def random_phases(rng):
    return [cmath.exp(1j * rng.uniform(0, 2 * math.pi)) for _ in range(model.FRAME)]


def random_paths(rng, spread=14.0):
    first = rng.uniform(0, spread)
    paths = [(1.0, first)]
    for _ in range(rng.randrange(3)):
        paths.append((rng.uniform(0.15, 0.6), first + rng.uniform(2, 20)))
    return paths


def random_channels(rng, trps=range(model.TRPS)):
    return {trp: channel(rng, random_paths(rng), rng.randrange(3000, 30000),
                         snr_db=rng.uniform(12, 30))
            for trp in trps}


def single_path_channels(rng, delays, amplitude=20000, snr_db=30.0):
    return {trp: channel(rng, [(1.0, delay)], amplitude, snr_db) for trp, delay in delays.items()}


# BEATS
def pack_bin(i, q):
    return (i & 0xFFFF) | (q & 0xFFFF) << 16


def trp_beats(bins, trp, tag):
    return [model.Beat(data=pack_bin(*bins[2 * k]) | pack_bin(*bins[2 * k + 1]) << 32, trp=trp, occ=tag)
            for k in range(model.BEATS_PER_TRP)]


def occasion(rng, tag, channels, order='interleave', last=True, gaps=0, extra=()):
    """Beats of one occasion; extra is a list of (trp, count) appended per TRP, past its 256 beats."""
    streams = {trp: trp_beats(bins, trp, tag) for trp, bins in channels.items()}
    for trp, count in extra:
        source = streams[trp] if trp in streams else trp_beats(noise_channel(rng, 1000), trp, tag)
        streams.setdefault(trp, [])
        streams[trp] = streams[trp] + [model.Beat(data=beat.data, trp=trp, occ=tag)
                                       for beat in source[:count]]
    beats = []
    if order == 'sequential':
        for trp in sorted(streams):
            beats.extend(streams[trp])
    elif order == 'interleave':
        queues = [list(streams[trp]) for trp in sorted(streams)]
        while any(queues):
            for queue in queues:
                if queue:
                    beats.append(queue.pop(0))
    else:
        queues = [list(streams[trp]) for trp in sorted(streams)]
        while any(queues):
            queue = rng.choice([queue for queue in queues if queue])
            beats.append(queue.pop(0))
    if gaps:
        for beat in beats:
            if rng.random() < 0.1:
                beat.gap = rng.randrange(1, gaps + 1)
    beats[-1].last = 1 if last else 0
    return beats


def empty_occasion(tag, trp=0):
    """One data beat, closed by its own in_last, so that no TRP is present."""
    return [model.Beat(data=0x0123_4567_89AB_CDEF, trp=trp, occ=tag, last=1)]


def config(index, value, last=0, tag=0):
    return model.Beat(data=index << 56 | value, cfg=1, last=last, occ=tag)


def prompt(beat):
    """Mark a beat that the interface lets the source hand over in the first cycle it is offered."""
    beat.prompt = 1
    return beat


# CHECKS OF A CASE'S PURPOSE
def fields(packet):
    return model.decode_packet(packet)


def trp_result(packet, trp):
    for entry in fields(packet)['trps']:
        if entry['trp'] == trp:
            return entry
    raise AssertionError(f'TRP {trp} is the reference')


def expect(condition, text):
    if not condition:
        raise AssertionError(text)


def expect_count(name, packets, count):
    expect(len(packets) == count, f'{name}: {len(packets)} packets, expected {count}')


def empty_run(count, first_tag=0):
    beats = []
    for number in range(count):
        beats += empty_occasion((first_tag + number) % 16, trp=number % 8)
    return beats


# CASES
def case_workload(rng):
    """Six full occasions back to back with interleaved TRPs: throughput, latency and power."""
    beats = []
    for tag in range(6):
        beats += occasion(rng, tag, random_channels(rng))
    return beats


def check_workload(packets, beats):
    expect_count('workload', packets, 6)


def case_nominal_rate(rng):
    """Three full occasions that the testbench paces at the slot rate, the first one isolated."""
    beats = []
    for tag in (1, 2, 3):
        beats += occasion(rng, tag, random_channels(rng), order='random')
    return beats


def check_nominal_rate(packets, beats):
    expect_count('nominal_rate', packets, 3)


EDGE_DELAYS = {0: 20, 1: 12, 2: 14.4, 3: 20, 5: 13, 6: 18, 7: 5}
MULTIPATH_DELAYS = {0: 30, 2: 14, 3: 12, 4: 10.5, 5: 8, 6: 6, 7: 4}
MULTIPATH_DIRECT = 16
MULTIPATH_ECHO = 26
LATE_TRPS = 0x2D
LATE_VALUES = {0: (20000, 5000), 2: (-3000, 18000), 3: (12000, -9000), 5: (-15000, -15000)}

# Both values have weight 6 and leave the whitening CORDIC with y >= 0 at iteration 5, where a
# fault in one of the two pipelines shows as an image of the lag-0 peak at lag 256.
IMAGE_VALUES = {2: (37, 9), 6: (-36, 9)}
IMAGE_THRESHOLD = 8


def case_config_changes(rng):
    """New reference, window and thresholds for each occasion, window edges, multipath.

    Configuration beats with in_last set sit just before the closing beats of the first two
    occasions. They close nothing and are taken at once, the first while a close is allowed
    and the second while the lanes still hold the first occasion. The first occasion's closing
    beat follows at once and must not wait either.
    """
    beats = occasion(rng, 4, random_channels(rng), order='sequential')
    beats[-1:-1] = [prompt(config(REF_TRP, 3, last=1, tag=9))]
    prompt(beats[-1])

    # window -8 to 15, its edges hit by pairs (1,3) and (0,7), TRP 4 with a weaker first path
    beats += [config(WINDOW_START, 504), config(WINDOW_LENGTH, 24),
              config(DETECT_THRESHOLD, 96), config(OUTLIER_THRESHOLD, 80)]
    channels = single_path_channels(rng, EDGE_DELAYS)
    channels[4] = channel(rng, [(0.5, 16), (1.0, 19)], 24000)
    edge = occasion(rng, 5, channels, gaps=3)
    edge[-1:-1] = [prompt(config(REF_TRP, 0, last=1, tag=2))]
    beats += edge

    # multipath TRP 1 against a single-path reference
    beats += [config(WINDOW_START, 0), config(WINDOW_LENGTH, 40),
              config(DETECT_THRESHOLD, 64), config(OUTLIER_THRESHOLD, 128)]
    channels = single_path_channels(rng, MULTIPATH_DELAYS)
    channels[1] = channel(rng, [(1.0, MULTIPATH_DIRECT), (0.8, MULTIPATH_ECHO)], 20000)
    multipath = occasion(rng, 6, channels, order='random')

    # writes inside the multipath occasion apply to the next one, an unknown index is ignored
    middle = len(multipath) // 2
    multipath[middle:middle] = [config(REF_TRP, 5), config(WINDOW_START, 500), config(WINDOW_LENGTH, 100),
                                config(DETECT_THRESHOLD, 200), config(OUTLIER_THRESHOLD, 60),
                                config(9, 0x55)]
    beats += multipath

    # the testbench sends this one at the slot rate
    beats += occasion(rng, 7, random_channels(rng), order='interleave')

    # the window starts one lag after the common peak of four flat channels, so D < 0 for every pair
    beats += [config(REF_TRP, 0), config(TRP_ENABLE, LATE_TRPS), config(WINDOW_START, 1),
              config(WINDOW_LENGTH, 64), config(DETECT_THRESHOLD, 64), config(OUTLIER_THRESHOLD, 128)]
    beats += occasion(rng, 8, {trp: flat_channel(*value) for trp, value in LATE_VALUES.items()})

    # two flat channels at a low level, window on lags 248 to 263 where only rounding residue lies
    beats += [config(REF_TRP, 2), config(TRP_ENABLE, 0x44), config(WINDOW_START, 248),
              config(WINDOW_LENGTH, 16), config(DETECT_THRESHOLD, IMAGE_THRESHOLD)]
    beats += occasion(rng, 9, {trp: flat_channel(*value) for trp, value in IMAGE_VALUES.items()})
    return beats


def late_window_stores(beats):
    """Window stores of the late-window occasion's pairs."""
    descriptor, banks = model.split_occasions(beats)[4]
    stores = {}
    for a, b in model.PAIRS:
        if descriptor['present'] >> a & 1 and descriptor['present'] >> b & 1:
            frame = [model.cross_power(x, y) for x, y in zip(banks[a], banks[b])]
            stores[(a, b)] = model.window_store(model.ifft_sdf(frame), descriptor['window_start'],
                                                descriptor['window_length'])
    return stores


def check_config_changes(packets, beats):
    expect_count('config_changes', packets, 6)
    expect(sum(1 for beat in beats if beat.cfg and beat.last) == 2,
           'config_changes: two configuration beats carry in_last')
    expect(fields(packets[1])['ref_trp'] == 3, 'config_changes: second occasion has reference 3')
    expect(fields(packets[3])['ref_trp'] == 5, 'config_changes: a write inside an occasion applies to the next')

    # the edge pair (0,7) gives the true delay against reference 3
    edge = trp_result(packets[1], 7)
    expect(edge['valid'] and abs(edge['delay'] - SAMPLE * (EDGE_DELAYS[7] - EDGE_DELAYS[3])) <= 8,
           f'config_changes: TRP 7 at the window edge gives {edge}')

    # every TRP of the multipath occasion within a quarter sample of the truth
    for trp in range(1, model.TRPS):
        delay = MULTIPATH_DIRECT if trp == 1 else MULTIPATH_DELAYS[trp]
        truth = round(SAMPLE * (delay - MULTIPATH_DELAYS[0]))
        result = trp_result(packets[2], trp)
        expect(result['valid'] and abs(result['delay'] - truth) <= 16,
               f'config_changes: multipath occasion TRP {trp} gives {result}, true {truth}')

    # every pair of the late window peaks at its first sample with a larger neighbour outside
    for pair, store in late_window_stores(beats).items():
        best = max(range(1, len(store) - 1), key=lambda index: (store[index], -index))
        expect(best == 1 and 2 * store[1] - store[0] - store[2] < 0,
               f'config_changes: late window pair {pair} does not peak at its first sample')
    late = fields(packets[4])
    expect(late['present'] == LATE_TRPS and late['valid'] == LATE_TRPS & ~1,
           f'config_changes: late window valid {late["valid"]:#x}')

    # nothing in the image window reaches the threshold
    image = fields(packets[5])
    expect(image['present'] == 0x44 and image['valid'] == 0,
           f'config_changes: image window valid {image["valid"]:#x}')


def case_sparse_occasions(rng):
    """Occasions with 0, 1 and 2 present TRPs, then a normal occasion."""
    beats = empty_occasion(8)

    beats += [config(TRP_ENABLE, 0x04), config(REF_TRP, 2)]
    beats += occasion(rng, 9, random_channels(rng, [2]))

    beats += [config(TRP_ENABLE, 0x22), config(REF_TRP, 1)]
    beats += occasion(rng, 10, random_channels(rng, [1, 5]), order='random')

    # reference absent, and a beat of a disabled TRP
    beats += [config(TRP_ENABLE, 0x60), config(REF_TRP, 0)]
    beats += occasion(rng, 11, random_channels(rng, [5, 6]), extra=[(0, 1)])

    beats += [config(TRP_ENABLE, 0xFF)]
    beats += occasion(rng, 12, random_channels(rng))
    return beats


def check_sparse_occasions(packets, beats):
    expect_count('sparse_occasions', packets, 5)
    present = [fields(packet)['present'] for packet in packets]
    expect(present == [0x00, 0x04, 0x22, 0x60, 0xFF], f'sparse_occasions: present masks {present}')
    expect(fields(packets[2])['valid'] == 0x20, 'sparse_occasions: the single pair gives TRP 5')
    expect(fields(packets[3])['valid'] == 0, 'sparse_occasions: no result without the reference')


OUTLIER_DELAYS = {0: 2, 1: 6, 2: 10, 3: 4}
OUTLIER_TRP7 = [(0.8, 0), (1.0, 20)]
RESOLVE_DELAYS = {0: 2, 1: 6, 2: 10, 3: 4, 4: 8, 5: 3, 6: 12}


def case_solver_cases(rng):
    """Validity by reach: the reference cut off, an island, and an outlier drop that cuts a TRP off."""
    # the reference's pairs carry noise only
    beats = [config(TRP_ENABLE, 0x0F), config(DETECT_THRESHOLD, 300)]
    channels = single_path_channels(rng, {1: 3, 2: 7, 3: 11})
    channels[0] = noise_channel(rng, 20000)
    beats += occasion(rng, 13, channels)

    # island {5, 6}: a common random phase that only their own pair cancels
    beats += [config(TRP_ENABLE, 0x67)]
    channels = single_path_channels(rng, {0: 4, 1: 8, 2: 2})
    common = random_phases(rng)
    channels[5] = channel(rng, [(1.0, 6)], 20000, common=common)
    channels[6] = channel(rng, [(1.0, 9)], 20000, common=common)
    beats += occasion(rng, 14, channels)

    # TRP 7 has a stronger echo 20 samples late that only some of its pairs see in the window
    beats += [config(TRP_ENABLE, 0x8F), config(DETECT_THRESHOLD, 64)]
    channels = single_path_channels(rng, OUTLIER_DELAYS)
    channels[7] = channel(rng, OUTLIER_TRP7, 20000)
    beats += occasion(rng, 15, channels)

    # island {0, 4} against reference 3, so that TRP 0 is cut off while its own pair is detected
    beats += [config(TRP_ENABLE, 0x1F), config(REF_TRP, 3), config(DETECT_THRESHOLD, 300)]
    channels = single_path_channels(rng, {1: 5, 2: 9, 3: 3})
    common = random_phases(rng)
    channels[0] = channel(rng, [(1.0, 7)], 20000, common=common)
    channels[4] = channel(rng, [(1.0, 4)], 20000, common=common)
    beats += occasion(rng, 3, channels)
    return beats


def check_solver_cases(packets, beats):
    expect_count('solver_cases', packets, 4)
    expect(fields(packets[0])['valid'] == 0, 'solver_cases: reference cut off gives no valid TRP')
    expect(fields(packets[1])['valid'] == 0x06, 'solver_cases: island {5, 6} is invalid')
    outlier = fields(packets[2])
    expect(outlier['dropped'] >= 4 and outlier['valid'] == 0x0E,
           f'solver_cases: outlier drop cuts TRP 7 off, dropped {outlier["dropped"]} valid {outlier["valid"]:#x}')
    island = fields(packets[3])
    expect(island['present'] == 0x1F and island['valid'] == 0x06,
           f'solver_cases: island {{0, 4}} against reference 3 gives valid {island["valid"]:#x}')


def case_framing(rng):
    """A lost in_last with overflow, then a new tag while both buffers are in use."""
    beats = occasion(rng, 1, random_channels(rng))
    beats += occasion(rng, 2, random_channels(rng), last=False, extra=[(4, 2)])
    beats += [config(TRP_ENABLE, 0xEF)]
    beats += occasion(rng, 3, random_channels(rng), order='random')
    return beats


def check_framing(packets, beats):
    expect_count('framing', packets, 3)
    status = [fields(packet)['status'] for packet in packets]
    expect(status[1] & model.STATUS_TAG_CLOSE and status[1] & model.STATUS_OVERFLOW,
           'framing: second occasion closed by its tag, with overflow')
    expect(status[2] & model.STATUS_DISABLED and fields(packets[2])['present'] == 0xEF,
           'framing: third occasion has TRP 4 disabled')


def case_double_close(rng):
    """Three empty occasions, a full one for the lanes, a full one left open and a beat with a new tag
    and in_last, which closes the open occasion and forms a one-beat occasion of its own."""
    beats = empty_run(3, first_tag=1)
    beats += occasion(rng, 4, random_channels(rng))
    beats += occasion(rng, 5, random_channels(rng), order='random', last=False)
    beats += [model.Beat(data=rng.getrandbits(64), trp=6, occ=6, last=1)]
    return beats


def check_double_close(packets, beats):
    expect_count('double_close', packets, 6)
    closed, single = fields(packets[4]), fields(packets[5])
    expect(closed['tag'] == 5 and closed['status'] == model.STATUS_TAG_CLOSE and closed['present'] == 0xFF,
           f'double_close: the open occasion closes by its tag with eight TRPs, status {closed["status"]:#x}')
    expect(single['tag'] == 6 and single['present'] == 0 and single['valid'] == 0
           and single['status'] == model.STATUS_SHORT | model.STATUS_REF_ABSENT,
           f'double_close: the closing beat forms an empty occasion, status {single["status"]:#x}')
    expect(packets[5][1:] == list(range(1, model.TRPS)), 'double_close: the one-beat occasion has seven invalid beats')


def case_double_close_resolve(rng):
    """The double close of double_close, with TRP 7 of the open occasion given a stronger echo 20
    samples late, so that the closed occasion drops pairs and solves twice before the one-beat
    occasion's solve."""
    beats = empty_run(3, first_tag=1)
    beats += occasion(rng, 4, random_channels(rng))
    channels = single_path_channels(rng, RESOLVE_DELAYS)
    channels[7] = channel(rng, OUTLIER_TRP7, 20000)
    beats += occasion(rng, 5, channels, order='random', last=False)
    beats += [model.Beat(data=rng.getrandbits(64), trp=6, occ=6, last=1)]
    return beats


def check_double_close_resolve(packets, beats):
    expect_count('double_close_resolve', packets, 6)
    closed, single = fields(packets[4]), fields(packets[5])
    expect(closed['tag'] == 5 and closed['status'] == model.STATUS_TAG_CLOSE and closed['present'] == 0xFF,
           f'double_close_resolve: the open occasion closes by its tag with eight TRPs, status {closed["status"]:#x}')
    expect(closed['dropped'] > 0,
           'double_close_resolve: the closed occasion drops pairs and solves again')
    expect(single['tag'] == 6 and single['present'] == 0 and single['valid'] == 0 and single['dropped'] == 0
           and single['status'] == model.STATUS_SHORT | model.STATUS_REF_ABSENT,
           f'double_close_resolve: the closing beat forms an empty occasion, status {single["status"]:#x}')
    expect(packets[5][1:] == list(range(1, model.TRPS)),
           'double_close_resolve: the one-beat occasion has seven invalid beats')


def case_stall_empty(rng):
    """Empty occasions sent against a stopped result port until the input stalls."""
    beats = [model.Beat(data=rng.getrandbits(64), trp=0, occ=4) for _ in range(3)]
    for tag in range(5, 17):
        beats += empty_occasion(tag % 16, trp=tag % 8)
    return beats


def check_stall_empty(packets, beats):
    expect_count('stall_empty', packets, 13)
    expect(fields(packets[0])['status'] & model.STATUS_TAG_CLOSE, 'stall_empty: first occasion closed by a tag')


# Empty occasions under the reset configuration give packets that do not depend on what came
# before, so one file serves a sequence of resets in the reset runs.
def case_reset_core_positions(rng):
    """Two empty occasions for each core reset with a packet in a given beat position."""
    return empty_run(32)


def case_reset_l2_positions(rng):
    """Three empty occasions for each l2 reset with a packet in a given beat position."""
    return empty_run(48)


def case_reset_sweep(rng):
    """One empty occasion for each reset of a sweep across the solver's write into the FIFO."""
    return empty_run(32, first_tag=5)


def case_reset_traffic(rng):
    """Two full occasions, in flight when a reset hits."""
    return occasion(rng, 7, random_channels(rng)) + occasion(rng, 8, random_channels(rng), order='sequential')


def case_reset_after(rng):
    """A full occasion sent from the first cycle after a core reset."""
    return occasion(rng, 9, random_channels(rng), order='random', gaps=2)


def staggered(rng, first_tag):
    partial = occasion(rng, first_tag + 4, random_channels(rng), last=False)[:1800]
    return empty_run(4, first_tag=first_tag) + partial


def case_staggered_a(rng):
    """Four empty occasions and one cut off on the input by both resets."""
    return staggered(rng, 1)


def case_staggered_b(rng):
    """The same after both resets together, before a release with core first."""
    return staggered(rng, 6)


def case_staggered_c(rng):
    """The same before a release with l2 first."""
    return staggered(rng, 11)


def case_staggered_d(rng):
    """Two empty occasions after the release with l2 first."""
    return empty_run(2)


def case_start_first(rng):
    """A full and an empty occasion after the power-on reset from a random state."""
    return occasion(rng, 2, random_channels(rng)) + empty_occasion(3)


def case_start_after(rng):
    """A full and an empty occasion after a scan shift and both resets."""
    return occasion(rng, 4, random_channels(rng), order='random') + empty_occasion(5)


COUNTS = {'reset_core_positions': 32, 'reset_l2_positions': 48, 'reset_sweep': 32, 'reset_traffic': 2,
          'reset_after': 1, 'staggered_a': 4, 'staggered_b': 4, 'staggered_c': 4, 'staggered_d': 2,
          'start_first': 2, 'start_after': 2}


# OUTPUT
PROMPT_BIT = 86


def write_case(name, beats, packets):
    with open(CASES / f'{name}.beats', 'w') as handle:
        for beat in beats:
            handle.write(f'{model.encode_beat(beat) | getattr(beat, "prompt", 0) << PROMPT_BIT:024X}\n')
        handle.write(model.BEAT_SENTINEL + '\n')
    model.write_packets(CASES / f'{name}.packets', packets)


def main(arguments=None):
    parser = argparse.ArgumentParser(description='Write the testbench case files and their expected packets.')
    parser.add_argument('--seed', type=int, default=20261)
    parser.add_argument('names', nargs='*', help='cases to write, all of them by default')
    options = parser.parse_args(arguments)

    CASES.mkdir(parents=True, exist_ok=True)
    module = sys.modules[__name__]
    for name, builder in vars(module).copy().items():
        if not name.startswith('case_'):
            continue
        name = name[len('case_'):]
        if options.names and name not in options.names:
            continue
        rng = random.Random(f'{options.seed}:{name}')
        beats = builder(rng)
        packets = model.run(beats)
        check = getattr(module, f'check_{name}', None)
        if check is not None:
            check(packets, beats)
        else:
            expect_count(name, packets, COUNTS[name])
        write_case(name, beats, packets)
        print(f'{name}: {len(beats)} beats, {len(packets)} packets')
    return 0


if __name__ == '__main__':
    sys.exit(main())
