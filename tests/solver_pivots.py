import argparse
import itertools
import multiprocessing
import os
import random
import sys
import time
from fractions import Fraction

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'model'))
import tdoa_model as model  # noqa: E402

PRESENT = (1 << model.TRPS) - 1
DELAY_ENDS = (-32768, 32767)

# Engine register widths
WIDTHS = {
    'A': (28, True),
    'r_k': (34, False),
    'l': (28, True),
    'B': (30, True),
    'acc': (48, True),
}


# MODEL ARITHMETIC
# The model's solve keeps its matrix to itself, so the normal equations and the elimination are
# repeated here with every pivot and register value recorded. Each solve is compared with the
# model's own result, and any difference fails the run.
def normal_equations(reference, pairs):
    reach = model._reach(reference, PRESENT, pairs)
    others = [trp for trp in range(model.TRPS) if trp != reference]
    row = {trp: index for index, trp in enumerate(others)}
    size = len(others)
    matrix = [[0] * size for _ in range(size)]
    vector = [0] * size
    for a, b, delay, quality in pairs:
        if not (reach >> a & 1 and reach >> b & 1):
            continue
        weight = max(1, quality >> 4)
        if a != reference:
            matrix[row[a]][row[a]] += model.SOLVER_SCALE * weight
            vector[row[a]] += weight * delay << model.VECTOR_FRACTION_BITS
        if b != reference:
            matrix[row[b]][row[b]] += model.SOLVER_SCALE * weight
            vector[row[b]] -= weight * delay << model.VECTOR_FRACTION_BITS
        if a != reference and b != reference:
            matrix[row[a]][row[b]] -= model.SOLVER_SCALE * weight
            matrix[row[b]][row[a]] -= model.SOLVER_SCALE * weight
    tied = [bool(reach >> trp & 1) for trp in others]
    for index in range(size):
        if not tied[index]:
            matrix[index][index] = model.SOLVER_SCALE
            vector[index] = 0
    return matrix, vector, tied, others


def record(ranges, name, value):
    low, high = ranges[name]
    if value < low:
        ranges[name] = (value, high)
    elif value > high:
        ranges[name] = (low, value)


def eliminate(matrix, vector):
    matrix = [line[:] for line in matrix]
    vector = vector[:]
    size = len(matrix)
    ranges = {name: (0, 0) for name in WIDTHS}
    for line in matrix:
        for value in line:
            record(ranges, 'A', value)
    for value in vector:
        record(ranges, 'B', value)

    # elimination
    pivots = [0] * size
    accepted = [False] * size
    reciprocal = [0] * size
    shift = model.RECIPROCAL_BITS - model.FACTOR_BITS
    for k in range(size):
        pivots[k] = matrix[k][k]
        if pivots[k] < model.PIVOT_MIN:
            continue
        accepted[k] = True
        reciprocal[k] = (1 << model.RECIPROCAL_BITS) // pivots[k]
        record(ranges, 'r_k', reciprocal[k])
        for i in range(k + 1, size):
            factor = model._round_shift(matrix[i][k] * reciprocal[k], shift)
            record(ranges, 'l', factor)
            for j in range(k + 1, size):
                matrix[i][j] -= model._round_shift(factor * matrix[k][j], model.FACTOR_BITS)
                record(ranges, 'A', matrix[i][j])
            vector[i] -= model._round_shift(factor * vector[k], model.FACTOR_BITS)
            record(ranges, 'B', vector[i])

    # back substitution
    solution = [0] * size
    for k in reversed(range(size)):
        accumulator = model.SOLVER_SCALE * vector[k] >> model.VECTOR_FRACTION_BITS
        record(ranges, 'acc', accumulator)
        for j in range(k + 1, size):
            accumulator -= matrix[k][j] * solution[j]
            record(ranges, 'acc', accumulator)
        solution[k] = model.saturate(model._round_shift(accumulator * reciprocal[k], model.RECIPROCAL_BITS), 16)
    return pivots, accepted, solution, ranges


# Pivots in rational arithmetic from the same starting matrix
def exact_pivots(matrix):
    rows = [[Fraction(value) for value in line] for line in matrix]
    size = len(rows)
    pivots = []
    for k in range(size):
        pivot = rows[k][k]
        pivots.append(pivot)
        for i in range(k + 1, size):
            if rows[i][k]:
                factor = rows[i][k] / pivot
                for j in range(k + 1, size):
                    rows[i][j] -= factor * rows[k][j]
    return pivots


class Figures:
    def __init__(self):
        self.solves = 0
        self.smallest = None
        self.smallest_exact = None
        self.shortfall = Fraction(0)
        self.excess = Fraction(0)
        self.failed = 0
        self.mismatches = 0
        self.ranges = {name: (0, 0) for name in WIDTHS}
        self.failures = []

    def merge(self, other):
        self.solves += other.solves
        if other.smallest is not None and (self.smallest is None or other.smallest < self.smallest):
            self.smallest = other.smallest
            self.smallest_exact = other.smallest_exact
        self.shortfall = max(self.shortfall, other.shortfall)
        self.excess = max(self.excess, other.excess)
        self.failed += other.failed
        self.mismatches += other.mismatches
        for name in WIDTHS:
            low, high = self.ranges[name]
            other_low, other_high = other.ranges[name]
            self.ranges[name] = (min(low, other_low), max(high, other_high))
        self.failures = (self.failures + other.failures)[:3]


def measure(figures, reference, pairs):
    """Add one solve to the figures, and return its smallest pivot and largest shortfall over the TRPs of R."""
    matrix, vector, tied, others = normal_equations(reference, pairs)
    pivots, accepted, solution, ranges = eliminate(matrix, vector)
    exact = exact_pivots(matrix)

    delays = [0] * model.TRPS
    valid = 0
    for index, trp in enumerate(others):
        if tied[index] and accepted[index]:
            valid |= 1 << trp
            delays[trp] = solution[index]
    if (delays, valid) != model._solve_once(reference, PRESENT, pairs):
        figures.mismatches += 1
        if len(figures.failures) < 3:
            figures.failures.append(('differs from the model', reference, pairs))

    figures.solves += 1
    for name in WIDTHS:
        low, high = figures.ranges[name]
        figures.ranges[name] = (min(low, ranges[name][0]), max(high, ranges[name][1]))
    smallest = None
    shortfall = None
    for index in range(len(pivots)):
        if not tied[index]:
            continue
        if not accepted[index]:
            figures.failed += 1
            if len(figures.failures) < 3:
                figures.failures.append((f'pivot {pivots[index]} of TRP {others[index]} failed', reference, pairs))
        if figures.smallest is None or pivots[index] < figures.smallest:
            figures.smallest = pivots[index]
            figures.smallest_exact = exact[index]
        difference = exact[index] - pivots[index]
        figures.shortfall = max(figures.shortfall, difference)
        figures.excess = max(figures.excess, -difference)
        smallest = pivots[index] if smallest is None else min(smallest, pivots[index])
        shortfall = difference if shortfall is None else max(shortfall, difference)
    return smallest, shortfall


# INPUTS
def chain_inputs(rng, orders):
    for order in orders:
        pairs = [(min(a, b), max(a, b), rng.choice(DELAY_ENDS), rng.randint(0, 31)) for a, b in zip(order, order[1:])]
        for reference in range(model.TRPS):
            yield reference, pairs


def random_pairs(rng, index):
    share = 0.8 if index % 2 == 0 else rng.uniform(0.1, 0.8)
    quality_max = 255 if index // 2 % 2 == 0 else 31
    return [(a, b, rng.randint(-32768, 32767), rng.randint(0, quality_max)) for a, b in model.PAIRS
            if rng.random() < share]


def random_inputs(rng, first, count):
    for index in range(first, first + count):
        yield rng.randrange(model.TRPS), random_pairs(rng, index)


# A chain of two to six weight-1 pairs runs from the reference to a group whose pairs mostly
# have weight 15.
def heavy_pairs(rng):
    order = list(range(model.TRPS))
    rng.shuffle(order)
    hops = rng.randint(2, 6)
    pairs = {}
    for a, b in zip(order[:hops], order[1:hops + 1]):
        pairs[min(a, b), max(a, b)] = (rng.choice(DELAY_ENDS), rng.randint(0, 31))
    for a, b in itertools.combinations(order[hops:], 2):
        if rng.random() < 0.9:
            pairs[min(a, b), max(a, b)] = (rng.choice(DELAY_ENDS), 255)
    return order[0], pairs


# A chain of four to seven weight-1 pairs from the reference, with up to three further pairs
def long_chain_pairs(rng):
    order = list(range(model.TRPS))
    rng.shuffle(order)
    hops = rng.randint(4, 7)
    pairs = {}
    for a, b in zip(order[:hops], order[1:hops + 1]):
        pairs[min(a, b), max(a, b)] = (rng.choice(DELAY_ENDS), rng.randint(0, 31))
    for _ in range(rng.randint(0, 3)):
        pairs[rng.choice(model.PAIRS)] = (rng.randint(-32768, 32767), rng.randint(0, 255))
    return order[0], pairs


def heavy_inputs(rng, count):
    for _ in range(count):
        reference, pairs = heavy_pairs(rng)
        yield reference, as_list(pairs)


def as_list(pairs):
    return [(a, b, delay, quality) for (a, b), (delay, quality) in sorted(pairs.items())]


# SEARCH
# A hill climb from heavy groups behind a chain, a long chain or a random input changes up to
# three pairs a step (or, rarely, the reference) and keeps every change that does not worsen the
# goal.
def search(rng, goal, steps, figures):
    start = rng.randrange(3)
    if start == 0:
        reference, pairs = heavy_pairs(rng)
    elif start == 1:
        reference, pairs = long_chain_pairs(rng)
    else:
        reference = rng.randrange(model.TRPS)
        pairs = {(a, b): (delay, quality) for a, b, delay, quality in random_pairs(rng, rng.randrange(4))}

    def score(reference, pairs):
        smallest, shortfall = measure(figures, reference, as_list(pairs))
        if smallest is None:
            return None
        return shortfall if goal == 'shortfall' else -smallest

    best = score(reference, pairs)
    for _ in range(steps):
        trial_reference = reference
        trial = dict(pairs)
        if rng.random() < 0.05:
            trial_reference = rng.randrange(model.TRPS)
        for _ in range(rng.randint(1, 3)):
            pair = rng.choice(model.PAIRS)
            if pair in trial and rng.random() < 0.3:
                del trial[pair]
            else:
                delay = rng.choice((DELAY_ENDS[0], DELAY_ENDS[1], rng.randint(-32768, 32767)))
                trial[pair] = (delay, rng.choice((0, 31, 255, rng.randint(0, 255))))
        trial_score = score(trial_reference, trial)
        if trial_score is not None and (best is None or trial_score >= best):
            reference, pairs, best = trial_reference, trial, trial_score
    return best, reference, as_list(pairs)


# WORKERS
def start_worker(pivot_min):
    model.PIVOT_MIN = pivot_min


def run_task(task):
    category, seed, index, argument = task
    rng = random.Random(f'{seed}/{category}/{index}')
    figures = Figures()
    found = None
    if category == 'chains':
        inputs = chain_inputs(rng, argument)
    elif category == 'random':
        inputs = random_inputs(rng, *argument)
    elif category == 'heavy':
        inputs = heavy_inputs(rng, argument)
    else:
        inputs = ()
        found = search(rng, category, argument, figures)
    for reference, pairs in inputs:
        measure(figures, reference, pairs)
    return category, figures, found


def tasks(options):
    orders = [order for order in itertools.permutations(range(model.TRPS)) if order[0] < order[-1]]
    block = 672
    for index in range(0, len(orders), block):
        yield 'chains', options.seed, index, orders[index:index + block]
    block = 1000
    for index in range(0, options.random, block):
        yield 'random', options.seed, index, (index, min(block, options.random - index))
    for index in range(0, options.heavy, block):
        yield 'heavy', options.seed, index, min(block, options.heavy - index)
    for goal in ('shortfall', 'pivot'):
        for index in range(options.starts):
            yield goal, options.seed, index, options.steps


# REPORT
def magnitude(name, figures):
    low, high = figures.ranges[name]
    return max(-low, high)


def within(name, low, high):
    bits, signed = WIDTHS[name]
    if signed:
        return -(1 << bits - 1) <= low and high < 1 << bits - 1
    return 0 <= low and high < 1 << bits


def main():
    parser = argparse.ArgumentParser(description='Pivots of the solver arithmetic against exact pivots.')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--random', type=int, default=100000, help='random solves')
    parser.add_argument('--heavy', type=int, default=20000, help='solves of heavy groups behind a chain')
    parser.add_argument('--starts', type=int, default=150, help='starts of each search')
    parser.add_argument('--steps', type=int, default=3000, help='steps of the search from each start')
    parser.add_argument('--workers', type=int, choices=(1, 2, 3), default=3)
    parser.add_argument('--pivot-min', type=int, default=model.PIVOT_MIN,
                        help='smallest accepted pivot, for the model and this check alike')
    options = parser.parse_args()
    workers = options.workers
    start = time.monotonic()

    names = {
        'chains': 'chains of weight-1 pairs, every numbering and reference',
        'random': 'random, 80% or 10% to 80% of pairs valid, qualities 0 to 255 or 0 to 31',
        'heavy': 'weight-15 groups behind a chain of weight-1 pairs',
        'shortfall': f'search for the largest shortfall, {options.starts} starts of {options.steps} steps',
        'pivot': f'search for the smallest pivot, {options.starts} starts of {options.steps} steps',
    }
    totals = {category: Figures() for category in names}
    found = {category: None for category in ('shortfall', 'pivot')}
    with multiprocessing.Pool(workers, initializer=start_worker, initargs=(options.pivot_min,)) as pool:
        for category, figures, result in pool.imap_unordered(run_task, tasks(options)):
            totals[category].merge(figures)
            if result is not None and result[0] is not None:
                if found[category] is None or result[0] > found[category][0]:
                    found[category] = result

    print(f'seed {options.seed}: SOLVER_SCALE {model.SOLVER_SCALE}, PIVOT_MIN {options.pivot_min}, '
          f'r_k = floor(2^{model.RECIPROCAL_BITS} / P), l with {model.FACTOR_BITS} fractional bits, '
          f'B with {model.VECTOR_FRACTION_BITS}')
    print('pair delays at -32768 or 32767, uniform over the 16-bit range for random inputs')
    print()
    header = (f'{"inputs":<78} {"solves":>8} {"smallest pivot":>15} {"exact":>10} {"shortfall":>9} '
              f'{"excess":>7} {"failed":>6} ' + ' '.join(f'{"|" + name + "|":>14}' for name in WIDTHS))
    print(header)
    failed = False
    for category, name in names.items():
        figures = totals[category]
        smallest = '-' if figures.smallest is None else str(figures.smallest)
        exact = '-' if figures.smallest_exact is None else f'{float(figures.smallest_exact):.2f}'
        print(f'{name:<78} {figures.solves:>8} {smallest:>15} {exact:>10} {float(figures.shortfall):>9.3f} '
              f'{float(figures.excess):>7.3f} {figures.failed:>6} '
              + ' '.join(f'{magnitude(key, figures):>14}' for key in WIDTHS))
        if figures.solves == 0 or figures.smallest is None:
            print(f'FAIL: no pivot of a TRP of R measured for {name}')
            failed = True
        if figures.failed:
            print(f'FAIL: {figures.failed} pivots of TRPs of R failed in {name}')
            failed = True
        if figures.mismatches:
            print(f'FAIL: {figures.mismatches} solves differ from the model in {name}')
            failed = True
        for reason, reference, pairs in figures.failures:
            print(f'  {reason}: reference {reference}, pairs {pairs}')

    # widths
    print()
    for name, (bits, signed) in WIDTHS.items():
        low = min(totals[category].ranges[name][0] for category in names)
        high = max(totals[category].ranges[name][1] for category in names)
        kind = 'signed' if signed else 'unsigned'
        verdict = 'within' if within(name, low, high) else 'FAIL: outside'
        print(f'{name}: {low} to {high}, {verdict} {bits} bits {kind}')
        failed |= not within(name, low, high)

    # inputs found by the searches
    print()
    for category in ('shortfall', 'pivot'):
        if found[category] is None:
            print(f'FAIL: the {category} search found no input with a TRP of R')
            failed = True
            continue
        score, reference, pairs = found[category]
        figure = f'shortfall {float(score):.3f}' if category == 'shortfall' else f'smallest pivot {-score}'
        print(f'{category} search, {figure}: reference {reference}, pairs {pairs}')

    print()
    print(f'{"FAIL" if failed else "PASS"} after {time.monotonic() - start:.0f} s with {workers} workers')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
