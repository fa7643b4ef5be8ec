#!/usr/bin/env python3
"""Write the lane unit-test vectors into tests/cases/lane/ from the reference model."""

import argparse
import cmath
import math
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / 'model'))

import tdoa_model as model  # noqa: E402

FRAME = 512
USED_BINS = 408                 # comb 8 over 272 PRBs, the rest zero-padded
RESULT_SAMPLE = 100             # a reset cut must come later than this sample of the frame that
                                # follows the next one, so that the result ahead of it is out

SENTINEL = (1 << 64) - 1
RANDOM_GROUPS = 12


def stored_bins(channel):
    bins = []
    for value in channel:
        i = max(-32768, min(32767, round(value.real)))
        q = max(-32768, min(32767, round(value.imag)))
        bins.append(model.whiten(i, q))
    return bins


def pair_channels(generator, paths, amplitude=9000.0, noise=0.0):
    """Bins of operands A and B whose cross-power peaks at the lags of the paths."""
    channel_a = []
    channel_b = []
    for k in range(FRAME):
        if k >= USED_BINS:
            channel_a.append(0j)
            channel_b.append(0j)
            continue
        common = amplitude * (0.6 + 0.4 * generator.random()) * cmath.exp(2j * math.pi * generator.random())
        response = sum(gain * cmath.exp(2j * math.pi * k * lag / FRAME) for lag, gain in paths)
        disturbance = noise * amplitude * complex(generator.gauss(0, 1), generator.gauss(0, 1))
        channel_a.append(common)
        channel_b.append(common * response + disturbance)
    return stored_bins(channel_a), stored_bins(channel_b)


def noise_bins(generator):
    bins_a = [generator.randrange(1 << 16) for _ in range(FRAME)]
    bins_b = [generator.randrange(1 << 16) for _ in range(FRAME)]
    return bins_a, bins_b


def flat_bins():
    """Only bin 0 is set, so every lag has the same magnitude."""
    bins_a = [0] * FRAME
    bins_b = [0] * FRAME
    bins_a[0] = 15 << 12
    bins_b[0] = 15 << 12
    return bins_a, bins_b


def mirror_bins(lag):
    """A real cross-power cos(2 pi k lag / 512) gives equal peaks at +lag and -lag."""
    bins_a = []
    bins_b = []
    for k in range(FRAME):
        value = math.cos(2 * math.pi * k * lag / FRAME)
        weight = min(15, round(abs(value) * 15))
        phase = 0 if value >= 0 else 2048
        bins_a.append(weight << 12 | phase)
        bins_b.append(15 << 12)
    return bins_a, bins_b


def delta_bins():
    """Full weight and equal phases everywhere: the largest sample the transform can see."""
    return [15 << 12] * FRAME, [15 << 12 | 0] * FRAME


def frame_plan():
    generator = random.Random(20240611)
    plan = []

    def add(bins, live=True, slot=0, pair=0, start=496, length=64, threshold=64, **flags):
        plan.append(dict(bins=bins, live=live, slot=slot, pair=pair, start=start, length=length,
                         threshold=threshold, reset_before=flags.get('reset_before', False),
                         pause_before=flags.get('pause_before', False),
                         samples=flags.get('samples', FRAME), note=flags.get('note', '')))

    # consecutive live frames on different slots and windows
    add(pair_channels(generator, [(5.3, 1.0)]), slot=0, pair=0, note='single path inside the window')
    add(pair_channels(generator, [(3, 0.5), (12.6, 1.0)], noise=0.05), slot=1, pair=1, start=0, length=32,
        note='first path weaker than a later peak')
    add(([0] * FRAME, [0] * FRAME), live=False, slot=0, pair=0, note='non-live frame')
    add(pair_channels(generator, [(20.2, 1.0)]), slot=0, pair=2, start=20, length=16,
        note='peak on the first window sample')
    add(pair_channels(generator, [(508.7, 1.0)]), slot=1, pair=3, start=500, length=10,
        note='peak on the last window sample, negative lag')
    add(pair_channels(generator, [(19.4, 1.0)]), slot=0, pair=4, start=20, length=16,
        note='larger neighbour before the window, quotient held to 32')
    add(noise_bins(generator), slot=1, pair=5, start=500, length=10, note='random bins')
    add(flat_bins(), slot=0, pair=6, start=20, length=16, threshold=64, note='all lags equal')
    add(mirror_bins(9), slot=1, pair=7, start=500, length=10, note='mirror peaks, one in the window')

    # after a drain with the clock stopped
    add(pair_channels(generator, [(99.2, 1.0)]), slot=0, pair=8, start=100, length=1, threshold=4000,
        pause_before=True, note='window of one sample, below threshold')
    add(mirror_bins(9), slot=1, pair=9, start=496, length=64, note='tie between lags -9 and 9')
    add(pair_channels(generator, [(260, 1.0)], noise=0.1), slot=0, pair=10, start=100, length=1,
        threshold=4000, note='same slot and window as two frames before')
    add(delta_bins(), slot=1, pair=11, start=496, length=64, note='full-scale impulse')
    add(pair_channels(generator, [(40.5, 1.0)]), slot=0, pair=12, start=100, length=1, threshold=4000,
        note='in flight at the reset')
    add(pair_channels(generator, [(41, 1.0)]), slot=1, pair=13, start=496, length=64, samples=300,
        note='cut by the reset')

    # after a reset in mid-traffic
    add(pair_channels(generator, [(505.7, 1.0), (2, 0.7)], noise=0.05), slot=0, pair=14, start=496,
        length=64, threshold=64, reset_before=True, note='first frame after the reset')
    add(pair_channels(generator, [(250, 0.8), (262, 1.0)]), slot=1, pair=15, start=250, length=64,
        threshold=0, note='window across lag 256, threshold 0')
    add(flat_bins(), slot=0, pair=16, start=496, length=64, note='all lags equal, threshold 64')
    add(([0] * FRAME, [0] * FRAME), live=False, slot=1, pair=0, note='non-live frame')
    add(noise_bins(generator), slot=1, pair=17, start=250, length=64, threshold=0, note='random bins')
    add(pair_channels(generator, [(30.45, 1.0)], noise=0.3), slot=0, pair=18, start=496, length=64,
        note='noisy single path')

    # random windows and channels, two frames between drains so that both windows may change
    for group in range(RANDOM_GROUPS):
        for slot in (0, 1):
            start = generator.randrange(FRAME)
            length = generator.choice([1, 2, 3, 64, generator.randint(1, 64), generator.randint(1, 64)])
            threshold = generator.choice([0, generator.randint(1, 1500), 8191])
            if generator.random() < 0.15:
                bins = noise_bins(generator)
            else:
                paths = []
                for _ in range(generator.randint(1, 3)):
                    lag = (start + generator.uniform(-3, length + 2)) % FRAME
                    paths.append((lag, generator.uniform(0.3, 1.0)))
                bins = pair_channels(generator, paths, noise=generator.choice([0.0, 0.05, 0.3]))
            add(bins, slot=slot, pair=generator.randrange(28), start=start, length=length, threshold=threshold,
                pause_before=slot == 0, note=f'random group {group}')

    # ties inside the odd lags
    add(flat_bins(), slot=0, pair=19, start=21, length=16, threshold=3, pause_before=True,
        note='all lags equal, window from an odd lag')
    add(flat_bins(), slot=1, pair=20, start=3, length=64, threshold=0, note='all lags equal, full window')
    return plan


def check_settings(plan):
    # A slot's window may change only when no earlier frame of that slot is still in flight.
    last = {}
    current = {}
    for index, frame in enumerate(plan):
        if frame['reset_before'] or frame['pause_before']:
            last.clear()
        if not frame['live']:
            continue
        settings = (frame['start'], frame['length'], frame['threshold'])
        slot = frame['slot']
        if slot in last and current.get(slot) != settings and index - last[slot] < 3:
            raise SystemExit(f'frame {index}: slot {slot} window changes while a frame of it is in flight')
        last[slot] = index
        current[slot] = settings
    for index, frame in enumerate(plan):
        cut = frame['samples'] != FRAME
        following = plan[index + 1] if index + 1 < len(plan) else None
        if cut and not (following and (following['reset_before'] or (following['pause_before'] and not frame['live']))):
            raise SystemExit(f'frame {index}: only a reset, or a pause after a non-live frame, may cut a frame')


def delivered(plan, index):
    frame = plan[index]
    if not frame['live'] or frame['samples'] != FRAME:
        return False
    for later in (index + 1, index + 2):
        if later < len(plan) and plan[later]['reset_before']:
            return False
    if index + 1 < len(plan) and plan[index + 1]['samples'] != FRAME:
        return False
    after = index + 2
    if after < len(plan) and plan[after]['samples'] < RESULT_SAMPLE:
        raise SystemExit(f'frame {after}: cut too early to tell whether frame {index} is out')
    return True


def best_index(store):
    length = len(store) - 2
    best = 0
    for j in range(1, length):
        if store[j + 1] > store[best + 1]:
            best = j
    return best


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--output', default=str(ROOT / 'tests' / 'cases' / 'lane'))
    options = parser.parse_args()
    output = pathlib.Path(options.output)
    output.mkdir(parents=True, exist_ok=True)

    plan = frame_plan()
    check_settings(plan)

    frame_lines = []
    bin_lines = []
    stream_lines = []
    result_lines = []
    for index, frame in enumerate(plan):
        bins_a, bins_b = frame['bins']
        deliver = delivered(plan, index)
        header = (int(frame['live'])
                  | frame['slot'] << 1
                  | frame['pair'] << 2
                  | frame['start'] << 7
                  | frame['length'] << 16
                  | frame['threshold'] << 23
                  | int(frame['reset_before']) << 36
                  | int(frame['pause_before']) << 37
                  | frame['samples'] << 38
                  | int(deliver) << 48)
        frame_lines.append(f'{header:016X}')
        for k in range(FRAME):
            bin_lines.append(f'{bins_a[k] << 16 | bins_b[k]:08X}')

        samples = [model.cross_power(a, b, frame['live']) for a, b in zip(bins_a, bins_b)]
        stream = model.ifft_sdf(samples)
        store = model.window_store(stream, frame['start'], frame['length'])
        detected, delay, quality = model.peak_search(stream, frame['start'], frame['length'], frame['threshold'])
        if frame['live'] and (detected, delay, quality) != model.lane_pair(
                bins_a, bins_b, frame['start'], frame['length'], frame['threshold']):
            raise SystemExit(f'frame {index}: model paths disagree')
        best = best_index(store)
        if deliver:
            for re, im in stream:
                stream_lines.append(f'{(re & 0xFFF) << 12 | (im & 0xFFF):06X}')
            result = ((best + 1) << 31
                      | frame['slot'] << 30
                      | frame['pair'] << 25
                      | int(detected) << 24
                      | (delay & 0xFFFF) << 8
                      | quality)
            result_lines.append(f'{result:010X}')
        left, peak, right = store[best:best + 3]
        print(f'frame {index:2d} {"live" if frame["live"] else "idle"} {"out " if deliver else "lost"} '
              f'j*={best:2d} mags={left:4d} {peak:4d} {right:4d} detected={int(detected)} delay={delay:6d} '
              f'quality={quality:3d}  {frame["note"]}')

    frame_lines.append(f'{SENTINEL:016X}')
    (output / 'frames.hex').write_text('\n'.join(frame_lines) + '\n')
    (output / 'bins.hex').write_text('\n'.join(bin_lines) + '\n')
    (output / 'stream.hex').write_text('\n'.join(stream_lines) + '\n')
    (output / 'results.hex').write_text('\n'.join(result_lines) + '\n')
    print(f'{len(plan)} frames, {len(result_lines)} results written to {output}')


if __name__ == '__main__':
    main()
