"""Largest difference between the solver's delays and a weighted least-squares fit of the same pairs."""
import argparse
import itertools
import multiprocessing
import os
import random
import sys

# One BLAS thread per process, so that the load is the number of workers
os.environ.setdefault('OPENBLAS_NUM_THREADS', '1')
os.environ.setdefault('OMP_NUM_THREADS', '1')

import numpy as np  # noqa: E402

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'model'))
import tdoa_model as model  # noqa: E402

DELAY_RANGE = 4096                     # pair delays within 64 samples, the longest window
NOISE = 64                             # one sample on each random pair
DETAIL_LIMIT = 5                       # 1/64 sample, the share of solves above it is printed
FIT_RANGE = 32767                      # fits beyond the 16-bit delay saturate
NEAR_RANGE = 256 * 64                  # fits within 256 samples
LAG_RANGE = (-256, 192)                # first lag of a 64-lag window that does not wrap
RESET_LAG = -16                        # first lag of the reset window (window_start 496)
HEAVY = 255
CHUNK = 5000                           # random solves per task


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
            delays[trp] = float(value)
    return delays


def in_range(delays, limit=FIT_RANGE):
    return all(-limit - 1 <= value <= limit for value in delays.values())


def difference(reference, pairs, expected=None):
    """Largest and summed difference over the TRPs tied to the reference, the number of them reported
    invalid and the number of pairs dropped. Without expected delays, the fit of the final pairs is used."""
    descriptor = {'tag': 0, 'ref_trp': reference, 'present': 0xFF, 'status': 0,
                  'outlier_threshold': 0xFFFF, 'runnable_pairs': 28}
    words = {model.pair_index(a, b): (True, delay & 0xFFFF, quality) for a, b, delay, quality in pairs}
    detail = model.solve_detail(descriptor, words)
    if expected is None:
        expected = fit(reference, detail['final_pairs'])
    largest = 0.0
    total = 0.0
    invalid = 0
    for trp, value in expected.items():
        if trp == reference:
            continue
        if not detail['valid'] >> trp & 1:
            invalid += 1
            continue
        error = abs(detail['delays'][trp] - min(32767.0, max(-32768.0, value)))
        largest = max(largest, error)
        total += error
    return largest, invalid, total, detail['dropped']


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
    made = 0
    while made < count:
        start = rng.randint(-256 * 64, 192 * 64)
        pairs = [(a, b, rng.randint(start, start + DELAY_RANGE - 1), rng.randint(0, rng.choice((31, 255))))
                 for a, b in model.PAIRS if rng.random() < 0.5]
        reference = rng.randrange(model.TRPS)
        if not in_range(fit(reference, pairs), 32000):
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
# A task takes every parts-th numbering, from numbering part on.
def chain_inputs(rng, part=0, parts=1):
    numberings = (order for order in itertools.permutations(range(model.TRPS)) if order[0] < order[-1])
    for order in itertools.islice(numberings, part, None, parts):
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
    if start is not None and not in_range(fit(reference, pairs), 32000):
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


# HEAVY PAIRS AHEAD OF WEAK TIES
# A chain of weight-1 pairs leads from the reference to a tree of heavy and weight-1 pairs, in a
# share drawn for each input, and pairs that the times happen to meet close loops. Every pair delay
# lies in one window of 64 lags, from 64 f - 32 to 64 (f + 63) + 32 for its first lag f, and the TRP
# times are chosen so that every pair is met.
# Attaching a TRP with a delay from the window sets its time from its partner's, on the side that
# the numbering gives, so any tree fits any window.
def window_of(lag):
    return 64 * lag - 32, 64 * (lag + 63) + 32


def any_window(rng):
    return window_of(rng.randint(*LAG_RANGE))


def pair_quality(rng):
    return rng.choice((HEAVY, rng.randint(0, 31), rng.randint(0, 255)))


def weak_ahead(rng, low, high, limit):
    """Reference, TRP times and pairs with their qualities, or None when a fit exceeds limit."""
    members = rng.sample(range(model.TRPS), rng.randint(3, model.TRPS))
    reference = members[0]
    hops = rng.randint(1, len(members) - 2)
    width = rng.choice((high - low, 1024, 256, 64))
    first = rng.randint(low, high - width)
    times = [rng.randint(-limit, limit) for _ in range(model.TRPS)]
    pairs = {}

    def attach(trp, partner, quality):
        delay = rng.randint(first, first + width)
        times[trp] = times[partner] - delay if trp > partner else times[partner] + delay
        pairs[min(trp, partner), max(trp, partner)] = quality

    # weak chain, heavy tree
    for partner, trp in zip(members, members[1:hops + 1]):
        attach(trp, partner, rng.randint(0, 31))
    group = [members[hops]]
    heavy_share = rng.random()
    for trp in members[hops + 1:]:
        heavy = rng.random() < heavy_share
        attach(trp, rng.choice(group), (HEAVY if rng.random() < 0.7 else rng.randint(64, 255)) if heavy
               else rng.randint(0, 31))
        group.append(trp)

    # agreeing loops
    share = rng.random()
    for a, b in itertools.combinations(sorted(members), 2):
        if (a, b) not in pairs and low <= times[a] - times[b] <= high and rng.random() < share:
            pairs[a, b] = HEAVY if a in group and b in group else rng.randint(0, 31)

    if any(abs(times[trp] - times[reference]) > limit for trp in members):
        return None
    return reference, times, pairs


def exact_input(reference, times, pairs):
    listed = [(a, b, times[a] - times[b], quality) for (a, b), quality in sorted(pairs.items())]
    expected = {trp: float(times[trp] - times[reference]) for trp in tied(reference, listed)}
    return reference, listed, expected


def weak_ahead_exact_inputs(rng, count):
    made = 0
    while made < count:
        made_input = weak_ahead(rng, *any_window(rng), FIT_RANGE)
        if made_input is not None:
            made += 1
            yield exact_input(*made_input)


# The same inputs with noise of up to a sample on most pairs, and a few pairs anywhere in the window.
def weak_ahead_noisy_inputs(rng, count):
    made = 0
    while made < count:
        low, high = any_window(rng)
        made_input = weak_ahead(rng, low, high, FIT_RANGE)
        if made_input is None:
            continue
        reference, times, qualities = made_input
        pairs = {}
        for (a, b), quality in qualities.items():
            noise = rng.randint(-NOISE, NOISE) if rng.random() < 0.9 else rng.randint(-10 * NOISE, 10 * NOISE)
            pairs[a, b] = (max(low, min(high, times[a] - times[b] + noise)), quality)
        for pair in model.PAIRS:
            if pair not in pairs and rng.random() < 0.05:
                pairs[pair] = (rng.randint(low, high), pair_quality(rng))
        if in_range(fit(reference, as_list(pairs))):
            made += 1
            yield reference, as_list(pairs)


# SEARCH ON EXACT FITS
# A hill climb from a weak chain ahead of heavy pairs. A step moves TRP times, ties a TRP to another
# by a pair in the window, adds, removes or reweights pairs, or takes another reference. Pairs that
# a move takes out of the window are removed, so every pair stays met. The climb keeps every change
# that does not lower the largest difference from the exact fit, and among equal ones the largest
# difference of the back substitution before its last rounding.
# Exact fits are whole numbers and most solves come within a unit of them, so the delays alone give
# the climb no direction. The values before the last rounding are recorded by a wrapper of the
# model's rounding, whose shift by RECIPROCAL_BITS occurs only there.
def unrounded_difference(reference, pairs, expected):
    values = []
    rounding = model._round_shift

    def recording(value, bits):
        if bits == model.RECIPROCAL_BITS:
            values.append(value / (1 << bits))
        return rounding(value, bits)

    model._round_shift = recording
    try:
        result = difference(reference, pairs, expected)
    finally:
        model._round_shift = rounding
    rows = [trp for trp in range(model.TRPS) if trp != reference]
    assert len(values) >= len(rows), 'no back substitution seen in the model'
    unrounded = dict(zip(reversed(rows), values[-len(rows):]))
    return result, max((abs(unrounded[trp] - value) for trp, value in expected.items() if trp != reference),
                       default=0.0)


def exact_score(reference, times, pairs, limit):
    _, listed, expected = exact_input(reference, times, pairs)
    if not in_range(expected, limit):
        return None
    (largest, invalid, _, dropped), unrounded = unrounded_difference(reference, listed, expected)
    return (float('inf'), 0.0) if invalid or dropped else (largest, unrounded)


def exact_step(rng, reference, times, pairs, low, high):
    times = list(times)
    pairs = dict(pairs)
    for _ in range(rng.randint(1, 3)):
        move = rng.random()
        trp = rng.randrange(model.TRPS)
        if move < 0.3:
            shift = rng.choice((rng.randint(-64, 64), rng.randint(-1024, 1024), rng.randint(-8192, 8192)))
            times[trp] += shift
        elif move < 0.5:
            partner = rng.choice([other for other in range(model.TRPS) if other != trp])
            delay = rng.randint(low, high)
            times[trp] = times[partner] - delay if trp > partner else times[partner] + delay
            pairs[min(trp, partner), max(trp, partner)] = pair_quality(rng)
        elif move < 0.7 and pairs:
            pairs[rng.choice(sorted(pairs))] = pair_quality(rng)
        elif move < 0.85:
            free = [(a, b) for a, b in model.PAIRS
                    if (a, b) not in pairs and low <= times[a] - times[b] <= high]
            if free:
                pairs[rng.choice(free)] = pair_quality(rng)
        elif move < 0.97 and pairs:
            del pairs[rng.choice(sorted(pairs))]
        else:
            reference = trp
        pairs = {(a, b): quality for (a, b), quality in pairs.items() if low <= times[a] - times[b] <= high}
    return reference, times, pairs


def exact_search(rng, window, limit, steps):
    low, high = window_of(RESET_LAG) if window == 'reset' else any_window(rng)
    start = None
    while start is None:
        start = weak_ahead(rng, low, high, limit)
    reference, times, pairs = start
    score = exact_score(reference, times, pairs, limit)
    for _ in range(steps):
        trial = exact_step(rng, reference, times, pairs, low, high)
        trial_score = exact_score(*trial, limit)
        if trial_score is not None and trial_score >= score:
            (reference, times, pairs), score = trial, trial_score
    yield exact_input(reference, times, pairs)


# SEARCH ON GENERAL INPUTS
# The search in a window away from zero, with every fit in the 16-bit range from the start. A step
# also moves a TRP, which shifts every pair delay of the TRP, held to the window, nudges a pair delay
# or reweights a pair, so that the fits can travel through the whole range.
def general_score(reference, pairs, limit):
    listed = as_list(pairs)
    if not in_range(fit(reference, listed), limit):
        return -1.0
    return difference(reference, listed)[0]


def general_step(rng, pairs, low, high):
    pairs = dict(pairs)
    for _ in range(rng.randint(1, 3)):
        move = rng.random()
        if move < 0.4:
            pair = rng.choice(model.PAIRS)
            if pair in pairs and rng.random() < 0.2:
                del pairs[pair]
            else:
                pairs[pair] = (rng.randint(low, high), rng.choice((0, 31, 255, rng.randint(0, 255))))
        elif move < 0.6:
            trp = rng.randrange(model.TRPS)
            shift = rng.choice((rng.randint(-64, 64), rng.randint(-1024, 1024), rng.randint(-8192, 8192)))
            for (a, b), (delay, quality) in pairs.items():
                if trp in (a, b):
                    delay += shift if trp == a else -shift
                    pairs[a, b] = (max(low, min(high, delay)), quality)
        elif move < 0.8 and pairs:
            pair = rng.choice(sorted(pairs))
            delay, quality = pairs[pair]
            pairs[pair] = (max(low, min(high, delay + rng.randint(-NOISE, NOISE))), quality)
        elif pairs:
            pair = rng.choice(sorted(pairs))
            pairs[pair] = (pairs[pair][0], pair_quality(rng))
    return pairs


# From an exact fit, the climb starts where the exact search finds its largest differences and
# then leaves the exact fits through noise on the pair delays.
def general_start(rng, low, high, from_exact):
    while True:
        if from_exact:
            made_input = weak_ahead(rng, low, high, FIT_RANGE)
            if made_input is None:
                continue
            reference, listed, _ = exact_input(*made_input)
            pairs = {(a, b): (delay, quality) for a, b, delay, quality in listed}
        else:
            reference, pairs = heavy_behind_chain(rng, low)
        if in_range(fit(reference, as_list(pairs))):
            return reference, pairs


def general_search(rng, steps, from_exact):
    low, high = any_window(rng)
    reference, pairs = general_start(rng, low, high, from_exact)
    error = general_score(reference, pairs, FIT_RANGE)
    for _ in range(steps):
        trial = general_step(rng, pairs, low, high)
        trial_error = general_score(reference, trial, FIT_RANGE)
        if trial_error >= error:
            pairs, error = trial, trial_error
    yield reference, as_list(pairs)


# MEASUREMENT
# Each task draws from its own generator, seeded by the seed, the figure and the task number, so
# the figures do not depend on the number of workers.
def inputs_of(kind, rng, options, task):
    if kind == 'random':
        return ((rng.randrange(model.TRPS), random_pairs(rng, options)) for _ in range(CHUNK))
    if kind == 'noise-free':
        return ((rng.randrange(model.TRPS), exact_pairs(rng, options)) for _ in range(CHUNK))
    if kind == 'chains':
        return chain_inputs(rng, task, options)
    if kind == 'window':
        return window_inputs(rng, CHUNK)
    if kind == 'groups':
        return far_exact_inputs(rng, CHUNK)
    if kind == 'weak exact':
        return weak_ahead_exact_inputs(rng, CHUNK)
    if kind == 'weak noisy':
        return weak_ahead_noisy_inputs(rng, CHUNK)
    if kind == 'search':
        return search_inputs(rng, 1, options[0], far=options[1])
    if kind == 'exact search':
        return exact_search(rng, options[0], options[1], options[2])
    return general_search(rng, *options)


def run_task(task):
    figure, kind, options, seed, number = task
    rng = random.Random(f'{seed} {kind} {options} {number}')
    count = 0
    largest = 0.0
    above = 0
    invalid = 0
    dropped = 0
    worst = None
    for made_input in inputs_of(kind, rng, options, number):
        reference, pairs = made_input[:2]
        error, missing, _, lost = difference(*made_input)
        count += 1
        above += error > DETAIL_LIMIT
        invalid += missing
        dropped += lost
        if worst is None or error > largest:
            largest = error
            worst = (reference, pairs)
    return figure, count, largest, above, invalid, dropped, worst


def figures(options):
    """Name, whether the fit meets every pair, task kind, task options and task count of each figure."""
    chunks = max(1, options.count // CHUNK)
    searches = f'{options.restarts} starts of {options.steps} steps'
    return [
        ('noise-free, qualities 0 to 255', True, 'noise-free', 255, chunks),
        ('noise-free, qualities 0 to 31', True, 'noise-free', 31, chunks),
        ('chains of weight-1 pairs, every numbering and reference', True, 'chains', 8, 8),
        ('window away from zero, noise-free pairs between two groups', True, 'groups', None, chunks),
        ('window anywhere, weight-1 chain ahead of heavy pairs, met exactly', True, 'weak exact', None, chunks),
        (f'search on exact fits in the reset window, {searches}', True, 'exact search',
         ('reset', FIT_RANGE, options.steps), options.restarts),
        (f'search on exact fits in a window anywhere, fits within 256 samples, {searches}', True,
         'exact search', ('anywhere', NEAR_RANGE, options.steps), options.restarts),
        (f'search on exact fits in a window anywhere, fits in the 16-bit range, {searches}', True,
         'exact search', ('anywhere', FIT_RANGE, options.steps), options.restarts),
        ('random, qualities 0 to 255', False, 'random', 255, chunks),
        ('random, qualities 0 to 31', False, 'random', 31, chunks),
        ('window away from zero, random pairs', False, 'window', None, chunks),
        ('window anywhere, weight-1 chain ahead of heavy pairs, noisy', False, 'weak noisy', None, chunks),
        (f'search from heavy pairs behind a chain, {searches}', False, 'search', (options.steps, False),
         options.restarts),
        (f'search in a window away from zero, {searches}', False, 'search', (options.steps, True),
         options.restarts),
        (f'search in a window anywhere, fits in the 16-bit range, {searches}', False, 'general search',
         (options.steps, False), options.restarts),
        (f'search in a window anywhere from exact fits, fits in the 16-bit range, {searches}', False,
         'general search', (options.steps, True), options.restarts),
    ]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--bound', type=float, default=None,
                        help='largest difference allowed on any input, in 1/64 sample; exit 1 above it')
    parser.add_argument('--exact-bound', type=float, default=None,
                        help='largest difference allowed where the fit meets every pair, in 1/64 sample')
    parser.add_argument('--general-bound', type=float, default=None,
                        help='largest difference allowed on the other inputs, in 1/64 sample')
    parser.add_argument('--count', type=int, default=50000, help='random solves per set')
    parser.add_argument('--restarts', type=int, default=150, help='starts of each search')
    parser.add_argument('--steps', type=int, default=10000, help='steps of a search from each start')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--workers', type=int, default=4)
    parser.add_argument('--worst', action='store_true', help='print the input of each largest difference')
    parser.add_argument('--only', default=None, help='run only the figures whose name contains this text')
    options = parser.parse_args()

    listed = [figure for figure in figures(options) if options.only is None or options.only in figure[0]]
    if not listed:
        print(f'FAIL: no figure matches {options.only!r}')
        return 1
    tasks = [(index, kind, task_options, options.seed, number)
             for index, (_, _, kind, task_options, count) in enumerate(listed) for number in range(count)]
    tasks.sort(key=lambda task: 'search' not in task[1])
    totals = [[0, 0.0, 0, 0, 0, None] for _ in listed]
    with multiprocessing.Pool(options.workers) as pool:
        for figure, count, largest, above, invalid, dropped, worst in pool.imap_unordered(run_task, tasks):
            total = totals[figure]
            if total[5] is None or largest > total[1]:
                total[1] = largest
                total[5] = worst
            total[0] += count
            total[2] += above
            total[3] += invalid
            total[4] += dropped

    print(f'seed {options.seed}: random inputs with 80% of pairs valid, TRP delays within '
          f'+-{DELAY_RANGE // 2} and pair noise within +-{NOISE}; chain pairs at +-{DELAY_RANGE}')
    worst_of = {True: 0.0, False: 0.0}
    measured = {True: False, False: False}
    failed = False
    for exact in (True, False):
        print('fit meets every pair:' if exact else 'other inputs, against a floating-point fit:')
        for (name, meets, kind, _, _), (count, largest, above, invalid, dropped, worst) in zip(listed, totals):
            if meets != exact:
                continue
            line = f'  {name}: largest difference {largest:.2f}/64 sample'
            if 'search' not in kind:
                line += f', {100 * above / count:.2f}% of {count} solves above {DETAIL_LIMIT}/64'
            print(f'{line}, {invalid} TRPs of R invalid' + (f', {dropped} pairs dropped' if exact else ''))
            if options.worst and worst is not None:
                print(f'    reference {worst[0]}, pairs {worst[1]}')
            worst_of[exact] = max(worst_of[exact], largest)
            measured[exact] = True
            failed |= invalid > 0 or (exact and dropped > 0)
    print(f'largest difference where the fit meets every pair {worst_of[True]:.2f}/64, '
          f'on the other inputs {worst_of[False]:.2f}/64')
    if failed:
        print('FAIL: a TRP tied to the reference was reported invalid, '
              'or a pair that the fit meets was dropped')

    checks = [(options.bound, max(worst_of.values()), 'any input', any(measured.values())),
              (options.exact_bound, worst_of[True], 'fits that meet every pair', measured[True]),
              (options.general_bound, worst_of[False], 'the other inputs', measured[False])]
    for bound, worst, inputs, ran in checks:
        if bound is None:
            continue
        if not ran:
            print(f'FAIL: no figure on {inputs} was run, so the bound of {bound}/64 is not checked')
            failed = True
        elif worst > bound:
            print(f'FAIL: {worst:.2f}/64 on {inputs} exceeds the bound of {bound}/64')
            failed = True
        else:
            print(f'PASS: {worst:.2f}/64 on {inputs}, within {bound}/64')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
