"""Largest difference between the solver's delays and a floating-point weighted least-squares fit."""
import argparse
import itertools
import os
import random
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'model'))
import tdoa_model as model  # noqa: E402

DELAY_RANGE = 4096                     # pair delays within 64 samples, the longest window
NOISE = 64                             # one sample on each random pair
DETAIL_LIMIT = 5                       # 1/64 sample, the share of solves above it is printed


def tied(reference, pairs):
    reach = {reference}
    grown = True
    while grown:
        grown = False
        for a, b, _, _ in pairs:
            if (a in reach) != (b in reach):
                reach |= {a, b}
                grown = True
    return reach


def fit(reference, pairs):
    reach = tied(reference, pairs)
    unknowns = sorted(reach - {reference})
    column = {trp: index for index, trp in enumerate(unknowns)}
    rows = []
    values = []
    for a, b, delay, quality in pairs:
        if a not in reach:
            continue
        scale = np.sqrt(max(1, quality >> 4))
        row = np.zeros(len(unknowns))
        if a != reference:
            row[column[a]] = scale
        if b != reference:
            row[column[b]] = -scale
        rows.append(row)
        values.append(scale * delay)
    delays = {reference: 0.0}
    if unknowns:
        solution = np.linalg.lstsq(np.array(rows), np.array(values), rcond=None)[0]
        for trp, value in zip(unknowns, solution):
            delays[trp] = min(32767.0, max(-32768.0, value))
    return delays


def difference(reference, pairs):
    """Largest difference over the TRPs tied to the reference, and the number of them reported invalid."""
    descriptor = {'tag': 0, 'ref_trp': reference, 'present': 0xFF, 'status': 0,
                  'outlier_threshold': 0xFFFF, 'runnable_pairs': 28}
    words = {model.pair_index(a, b): (True, delay & 0xFFFF, quality) for a, b, delay, quality in pairs}
    detail = model.solve_detail(descriptor, words)
    expected = fit(reference, detail['final_pairs'])
    largest = 0.0
    invalid = 0
    for trp, value in expected.items():
        if trp == reference:
            continue
        if not detail['valid'] >> trp & 1:
            invalid += 1
            continue
        largest = max(largest, abs(detail['delays'][trp] - value))
    return largest, invalid


def random_pairs(rng, quality_max):
    truth = [rng.randint(-DELAY_RANGE // 2, DELAY_RANGE // 2) for _ in range(model.TRPS)]
    pairs = []
    for a, b in model.PAIRS:
        if rng.random() < 0.8:
            delay = truth[a] - truth[b] + rng.randint(-NOISE, NOISE)
            delay = max(-DELAY_RANGE, min(DELAY_RANGE, delay))
            pairs.append((a, b, delay, rng.randint(0, quality_max)))
    return pairs


# Noise-free inputs can be met exactly, so the fit meets every pair.
def exact_pairs(rng, quality_max):
    truth = [rng.randint(-DELAY_RANGE // 2, DELAY_RANGE // 2) for _ in range(model.TRPS)]
    return [(a, b, truth[a] - truth[b], rng.randint(0, quality_max)) for a, b in model.PAIRS if rng.random() < 0.8]


# WINDOW AWAY FROM ZERO
# Every pair delay lies in one 64-sample window whose start is anywhere in the lag range. Inputs
# whose fit leaves the 16-bit range are left out, since the solver saturates them.
def window_inputs(rng, count):
    skipped = 0
    made = 0
    while made < count:
        start = rng.randint(-256 * 64, 192 * 64)
        pairs = [(a, b, rng.randint(start, start + DELAY_RANGE - 1), rng.randint(0, rng.choice((31, 255))))
                 for a, b in model.PAIRS if rng.random() < 0.5]
        reference = rng.randrange(model.TRPS)
        if any(abs(value) > 32000 for value in fit(reference, pairs).values()):
            skipped += 1
            continue
        made += 1
        yield reference, pairs


# Two groups of TRPs, with only the pairs between them valid, give noise-free pair delays in one
# window away from zero.
def far_exact_inputs(rng, count):
    for _ in range(count):
        trps = list(range(model.TRPS))
        rng.shuffle(trps)
        split = rng.randint(1, model.TRPS - 1)
        offset = rng.randint(-250 * 64, 250 * 64)
        truth = {trp: rng.randint(0, 2048) + (offset if index < split else 0) for index, trp in enumerate(trps)}
        pairs = []
        for a, b in model.PAIRS:
            if (truth[a] > offset // 2) != (truth[b] > offset // 2) and rng.random() < 0.8:
                pairs.append((a, b, truth[a] - truth[b], rng.randint(0, rng.choice((31, 255)))))
        if pairs:
            yield rng.randrange(model.TRPS), pairs


# Every hop takes the largest delay, with a random sign, since the difference grows with the delays.
def chain_inputs(rng):
    for order in itertools.permutations(range(model.TRPS)):
        if order[0] > order[-1]:
            continue
        pairs = []
        for a, b in zip(order, order[1:]):
            pairs.append((min(a, b), max(a, b), rng.choice((-DELAY_RANGE, DELAY_RANGE)), rng.randint(0, 31)))
        for reference in range(model.TRPS):
            yield reference, pairs


# SEARCH
# Groups of heavy pairs behind a chain of weight-1 pairs give the largest differences. A hill
# climb from such inputs changes up to three pairs a step and keeps every change that does not
# lower the difference.
# With a window start, every delay lies in that 64-sample window instead, and inputs whose fit
# leaves the 16-bit range count as no difference.
def search_delay(rng, start):
    if start is None:
        return rng.choice((-DELAY_RANGE, DELAY_RANGE, rng.randint(-DELAY_RANGE, DELAY_RANGE)))
    return rng.randint(start, start + DELAY_RANGE - 1)


def heavy_behind_chain(rng, start):
    order = list(range(model.TRPS))
    rng.shuffle(order)
    hops = rng.randint(2, 6)
    pairs = {}
    for a, b in zip(order[:hops], order[1:hops + 1]):
        delay = rng.choice((-DELAY_RANGE, DELAY_RANGE)) if start is None else search_delay(rng, start)
        pairs[min(a, b), max(a, b)] = (delay, rng.randint(0, 31))
    for a, b in itertools.combinations(order[hops:], 2):
        if rng.random() < 0.9:
            delay = rng.choice((-DELAY_RANGE, DELAY_RANGE)) if start is None else search_delay(rng, start)
            pairs[min(a, b), max(a, b)] = (delay, 255)
    return order[0], pairs


def as_list(pairs):
    return [(a, b, delay, quality) for (a, b), (delay, quality) in sorted(pairs.items())]


def search_error(reference, pairs, start):
    if start is not None and any(abs(value) > 32000 for value in fit(reference, pairs).values()):
        return -1.0
    return difference(reference, pairs)[0]


def search_inputs(rng, restarts, steps, far=False):
    for _ in range(restarts):
        start = rng.randint(-256 * 64, 192 * 64) if far else None
        reference, pairs = heavy_behind_chain(rng, start)
        error = search_error(reference, as_list(pairs), start)
        for _ in range(steps):
            trial = dict(pairs)
            for _ in range(rng.randint(1, 3)):
                pair = rng.choice(model.PAIRS)
                if pair in trial and rng.random() < 0.2:
                    del trial[pair]
                else:
                    trial[pair] = (search_delay(rng, start), rng.choice((0, 31, 255, rng.randint(0, 255))))
            trial_error = search_error(reference, as_list(trial), start)
            if trial_error >= error:
                pairs, error = trial, trial_error
        if error >= 0:
            yield reference, as_list(pairs)


def measure(name, inputs, share=True):
    count = 0
    largest = 0.0
    above = 0
    invalid = 0
    for reference, pairs in inputs:
        error, missing = difference(reference, pairs)
        count += 1
        largest = max(largest, error)
        above += error > DETAIL_LIMIT
        invalid += missing
    line = f'{name}: largest difference {largest:.2f}/64 sample'
    if share:
        line += f', {100 * above / count:.2f}% of {count} solves above {DETAIL_LIMIT}/64'
    print(f'{line}, {invalid} TRPs of R invalid')
    return largest, invalid


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--bound', type=float, default=None,
                        help='largest difference allowed, in 1/64 sample; exit 1 above it')
    parser.add_argument('--count', type=int, default=50000, help='random solves per quality range')
    parser.add_argument('--restarts', type=int, default=100, help='starts of the search')
    parser.add_argument('--steps', type=int, default=2000, help='steps of the search from each start')
    parser.add_argument('--seed', type=int, default=1)
    options = parser.parse_args()

    rng = random.Random(options.seed)
    print(f'seed {options.seed}: random inputs with 80% of pairs valid, TRP delays within '
          f'+-{DELAY_RANGE // 2} and pair noise within +-{NOISE}; chain pairs at +-{DELAY_RANGE}')
    figures = []
    for quality_max in (255, 31):
        inputs = ((rng.randrange(model.TRPS), random_pairs(rng, quality_max)) for _ in range(options.count))
        figures.append(measure(f'random, qualities 0 to {quality_max}', inputs))
    for quality_max in (255, 31):
        inputs = ((rng.randrange(model.TRPS), exact_pairs(rng, quality_max)) for _ in range(options.count))
        figures.append(measure(f'noise-free, qualities 0 to {quality_max}', inputs))
    figures.append(measure('chains of weight-1 pairs, every numbering and reference', chain_inputs(rng)))
    figures.append(measure('window away from zero, random pairs', window_inputs(rng, options.count)))
    figures.append(measure('window away from zero, noise-free pairs between two groups',
                           far_exact_inputs(rng, options.count)))
    figures.append(measure(f'search from heavy pairs behind a chain, {options.restarts} starts of '
                           f'{options.steps} steps', search_inputs(rng, options.restarts, options.steps),
                           share=False))
    figures.append(measure(f'search in a window away from zero, {options.restarts} starts of {options.steps} steps',
                           search_inputs(rng, options.restarts, options.steps, far=True), share=False))

    failed = False
    if any(invalid for _, invalid in figures):
        print('FAIL: a TRP tied to the reference was reported invalid')
        failed = True
    if options.bound is not None:
        worst = max(largest for largest, _ in figures)
        if worst > options.bound:
            print(f'FAIL: {worst:.2f}/64 exceeds the bound of {options.bound}/64')
            failed = True
        else:
            print(f'PASS: every difference within {options.bound}/64')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
