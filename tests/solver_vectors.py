"""Pair results and expected packets for the solver unit testbench."""
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'model'))
import tdoa_model as model  # noqa: E402

LINES_PER_CASE = 37


def descriptor(tag, reference, present, status=0, threshold=128):
    runnable = sum(1 for a, b in model.PAIRS if present >> a & 1 and present >> b & 1)
    return {'tag': tag, 'ref_trp': reference, 'present': present, 'status': status,
            'outlier_threshold': threshold, 'runnable_pairs': runnable}


def consistent_words(rng, present, delays, noise=0, quality=(128, 255), detect=1.0):
    words = {}
    for index, (a, b) in enumerate(model.PAIRS):
        if not (present >> a & 1 and present >> b & 1):
            continue
        delay = delays[a] - delays[b] + (rng.randint(-noise, noise) if noise else 0)
        delay = max(-32768, min(32767, delay))
        words[index] = (rng.random() < detect, delay, rng.randint(*quality))
    return words


def random_delays(rng, reference, spread=2000):
    delays = [rng.randint(-spread, spread) for _ in range(model.TRPS)]
    delays[reference] = 0
    return delays


def named_cases(rng):
    cases = []

    # consistent, all present
    delays = random_delays(rng, 0)
    cases.append((descriptor(1, 0, 0xFF), consistent_words(rng, 0xFF, delays)))

    # noisy
    delays = random_delays(rng, 3)
    cases.append((descriptor(2, 3, 0xFF), consistent_words(rng, 0xFF, delays, noise=40, quality=(0, 255))))

    # one outlier
    delays = random_delays(rng, 5)
    words = consistent_words(rng, 0xFF, delays, noise=10)
    detected, delay, quality = words[model.pair_index(1, 6)]
    words[model.pair_index(1, 6)] = (True, delay + 3000, quality)
    cases.append((descriptor(3, 5, 0xFF, threshold=100), words))

    # reference cut off: none of its pairs detected
    delays = random_delays(rng, 2)
    words = consistent_words(rng, 0xFF, delays)
    for other in range(model.TRPS):
        if other != 2:
            detected, delay, quality = words[model.pair_index(2, other)]
            words[model.pair_index(2, other)] = (False, delay, quality)
    cases.append((descriptor(4, 2, 0xFF), words))

    # island {5, 6} apart from the reference's group
    delays = random_delays(rng, 0)
    words = consistent_words(rng, 0xFF, delays)
    for index, (a, b) in enumerate(model.PAIRS):
        if (a in (5, 6)) != (b in (5, 6)):
            words[index] = (False, words[index][1], words[index][2])
    cases.append((descriptor(5, 0, 0xFF), words))

    # 0, 1 and 2 present TRPs
    cases.append((descriptor(6, 0, 0x00, status=0x11), {}))
    cases.append((descriptor(7, 4, 0x10, status=0x01), {}))
    delays = random_delays(rng, 1)
    cases.append((descriptor(8, 1, 0x82), consistent_words(rng, 0x82, delays)))

    # chain of weight-1 pairs, so the last pivot is the smallest a TRP of R can have (a seventh of a unit weight)
    delays = random_delays(rng, 0)
    words = consistent_words(rng, 0xFF, delays, quality=(0, 15))
    for index, (a, b) in enumerate(model.PAIRS):
        if b != a + 1:
            words[index] = (False, words[index][1], words[index][2])
    cases.append((descriptor(9, 0, 0xFF), words))

    # extreme delays and weights
    words = {}
    for index, (a, b) in enumerate(model.PAIRS):
        words[index] = (True, rng.choice([-32768, 32767]), rng.choice([0, 255]))
    cases.append((descriptor(10, 7, 0xFF, threshold=0xFFFF), words))
    words = {index: (True, 32767 if a == 0 else -32768, 255) for index, (a, b) in enumerate(model.PAIRS)}
    cases.append((descriptor(11, 0, 0xFF, threshold=0), words))

    # an outlier drop that leaves a TRP unreachable
    cases.append(cut_off_case(rng))
    return cases


def cut_off_case(rng):
    for attempt in range(100000):
        reference = rng.randrange(model.TRPS)
        delays = random_delays(rng, reference, spread=500)
        words = consistent_words(rng, 0xFF, delays, noise=5)
        lonely = rng.choice([trp for trp in range(model.TRPS) if trp != reference])
        partners = rng.sample([trp for trp in range(model.TRPS) if trp != lonely], 2)
        for other in range(model.TRPS):
            if other != lonely and other not in partners:
                index = model.pair_index(lonely, other)
                words[index] = (False, words[index][1], words[index][2])
        index = model.pair_index(lonely, partners[0])
        words[index] = (True, words[index][1] + rng.choice([-1, 1]) * rng.randint(600, 3000), words[index][2])
        case = (descriptor(12, reference, 0xFF, threshold=rng.randint(50, 200)), words)
        first = model.solve_detail(case[0], words_for_model(words))
        if first['dropped'] and not first['valid'] >> lonely & 1:
            return case
    raise RuntimeError('no cut-off case found')


def random_case(rng, tag):
    reference = rng.randrange(model.TRPS)
    present = rng.choice([0xFF, 0xFF, 0xFF, rng.randrange(256)])
    delays = random_delays(rng, reference, spread=rng.choice([100, 3000, 16000]))
    words = consistent_words(rng, present, delays, noise=rng.choice([0, 20, 300]),
                             quality=(0, 255), detect=rng.choice([1.0, 0.9, 0.6, 0.3]))
    for index in list(words):
        if rng.random() < 0.08:
            words[index] = (words[index][0], rng.randint(-32768, 32767), words[index][2])
    status = rng.randrange(32)
    threshold = rng.choice([0, 30, 128, 1000, 0xFFFF, rng.randrange(65536)])
    return descriptor(tag & 15, reference, present, status, threshold), words


def words_for_model(words):
    return {index: (detected, delay & 0xFFFF, quality) for index, (detected, delay, quality) in words.items()}


def encode(case, rng):
    desc, words = case
    lines = [desc['tag'] | desc['ref_trp'] << 4 | desc['present'] << 8 | desc['status'] << 16
             | desc['outlier_threshold'] << 24 | desc['runnable_pairs'] << 40]
    order = list(words)
    rng.shuffle(order)
    if len(order) != desc['runnable_pairs']:
        raise ValueError('every runnable pair needs a result')
    for index in order:
        detected, delay, quality = words[index]
        lines.append((delay & 0xFFFF) | quality << 16 | int(detected) << 24 | index << 25)
    lines += [0] * (28 - len(order))
    lines += model.solve(desc, words_for_model(words))
    assert len(lines) == LINES_PER_CASE
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('output')
    parser.add_argument('--random', type=int, default=200)
    parser.add_argument('--seed', type=int, default=1)
    options = parser.parse_args()
    rng = random.Random(options.seed)
    cases = named_cases(rng)
    cases += [random_case(rng, 16 + number) for number in range(options.random)]
    with open(options.output, 'w') as handle:
        handle.write(f'{len(cases):016X}\n')
        for case in cases:
            for value in encode(case, rng):
                handle.write(f'{value & (1 << 64) - 1:016X}\n')
    dropped = sum(1 for desc, words in cases if model.solve_detail(desc, words_for_model(words))['dropped'])
    print(f'{len(cases)} cases, {dropped} with a re-solve, written to {options.output}')


if __name__ == '__main__':
    main()
