import math
import random
import sys

import numpy

TRPS = 8
INVALID = 0
EXACT = 1
GENERAL = 2
SAMPLE = 64
METRES_PER_SAMPLE = 299792458 / 122.88e6


def saturate(value):
    return max(-32768, min(32767, value))


def ordered(a, b, delay):
    return (a, b, delay) if a < b else (b, a, -delay)


def reach(reference, present, pairs):
    group = {reference} if present >> reference & 1 else set()
    for _ in range(TRPS - 1):
        for a, b, _, _ in pairs:
            if a in group or b in group:
                group |= {a, b}
    return group


# WEIGHTED LEAST SQUARES
def fit(reference, group, pairs):
    rows = sorted(group - {reference})
    position = {trp: row for row, trp in enumerate(rows)}
    matrix = numpy.zeros((len(rows), len(rows)))
    vector = numpy.zeros(len(rows))
    for a, b, delay, quality in pairs:
        if a not in group or b not in group:
            continue
        weight = max(1, quality >> 4)
        for trp, sign in ((a, 1), (b, -1)):
            if trp != reference:
                matrix[position[trp], position[trp]] += weight
                vector[position[trp]] += sign * weight * delay
        if reference not in (a, b):
            matrix[position[a], position[b]] -= weight
            matrix[position[b], position[a]] -= weight
    solution = numpy.linalg.solve(matrix, vector) if rows else []
    return {trp: float(solution[position[trp]]) for trp in rows}


# Bridges are met exactly by any fit, so a TRP joined to the reference by bridges alone has the
# path sum as its fit.
def bridge_sums(reference, group, pairs):
    live = [(a, b, delay) for a, b, delay, _ in pairs if a in group and b in group]
    bridges = []
    for index, (a, b, delay) in enumerate(live):
        rest = [(x, y, 0, 0) for other, (x, y, _) in enumerate(live) if other != index]
        if b not in reach(a, 0xFF, rest):
            bridges.append((a, b, delay))
    sums = {reference: 0}
    for _ in range(TRPS - 1):
        for a, b, delay in bridges:
            if a in sums and b not in sums:
                sums[b] = sums[a] - delay
            elif b in sums and a not in sums:
                sums[a] = sums[b] + delay
    return sums


# CASE LINES
def case_lines(name, reference, pairs, times=None, tied=(), present=0xFF, threshold=0xFFFF):
    for a, b, delay, quality in pairs:
        assert 0 <= a < b < TRPS and -32768 <= delay <= 32767 and 0 <= quality <= 255
    group = reach(reference, present, pairs)
    solution = fit(reference, group, pairs)
    bridged = bridge_sums(reference, group, pairs)
    exact = {trp: bridged[trp] for trp in tied}
    expected = [0] * TRPS
    kind = [INVALID] * TRPS
    for trp, value in solution.items():
        if times is not None:
            exact[trp] = times[trp] - times[reference]
        if trp in exact:
            assert abs(value - exact[trp]) < 1e-6, (name, trp, value, exact[trp])
            assert -32768 <= exact[trp] <= 32767, (name, trp, exact[trp])
            expected[trp] = exact[trp]
            kind[trp] = EXACT
        else:
            expected[trp] = saturate(math.floor(value + 0.5))
            kind[trp] = GENERAL
    lines = [f'{name} {reference} {present:02x} {threshold:04x} {len(pairs)}']
    lines += [f'{a} {b} {delay} {quality}' for a, b, delay, quality in pairs]
    lines.append(' '.join(str(value) for value in expected))
    lines.append(' '.join(str(value) for value in kind))
    return lines


def pairs_of_times(times, links, qualities):
    pairs = []
    for (a, b), quality in zip(links, qualities):
        a, b, delay = ordered(a, b, times[a] - times[b])
        pairs.append((a, b, delay, quality))
    return sorted(pairs)


# GENERATORS
def chain(generator, low, high, quality_limit, same_sign=False):
    order = list(range(TRPS))
    generator.shuffle(order)
    reference = generator.randrange(TRPS)
    sign = generator.choice((-1, 1))
    times = [0] * TRPS
    for previous, trp in zip(order, order[1:]):
        if not same_sign:
            sign = generator.choice((-1, 1))
        times[trp] = times[previous] + sign * generator.randint(low, high)
    links = list(zip(order, order[1:]))
    qualities = [generator.randrange(quality_limit) for _ in links]
    return reference, times, pairs_of_times(times, links, qualities)


def geometry(generator, pair_count):
    sites = [(generator.uniform(0, 600), generator.uniform(0, 600)) for _ in range(TRPS)]
    user = (generator.uniform(0, 600), generator.uniform(0, 600))
    times = [round(SAMPLE * math.dist(site, user) / METRES_PER_SAMPLE) for site in sites]
    links = [(a, b) for a in range(TRPS) for b in range(a + 1, TRPS)]
    links = sorted(generator.sample(links, pair_count))
    qualities = [generator.randrange(256) for _ in links]
    return generator.randrange(TRPS), times, pairs_of_times(times, links, qualities)


# Two groups of TRPs about 300 samples apart, so every pair between the groups is far from zero.
def far_pairs(generator, bipartite):
    order = list(range(TRPS))
    generator.shuffle(order)
    times = [0] * TRPS
    for position, trp in enumerate(order):
        times[trp] = (9600 if position % 2 else -9600) + generator.randint(-640, 640)
    if bipartite:
        links = [(a, b) for a in order[0::2] for b in order[1::2]]
        qualities = [generator.randrange(256) for _ in links]
    else:
        links = list(zip(order, order[1:]))
        qualities = [generator.randrange(32) for _ in links]
    return generator.randrange(TRPS), times, pairs_of_times(times, links, qualities)


def build():
    lines = []
    generator = random.Random(2024)

    single_tie = [(0, 6, 2936, 17), (3, 5, 3002, 31), (4, 7, 791, 54), (1, 5, 2590, 28),
                  (1, 6, 1083, 31), (1, 2, 1291, 31), (1, 3, -412, 0), (2, 7, 1191, 0),
                  (1, 4, 1691, 0), (1, 7, 2482, 31), (4, 5, 899, 0), (6, 7, 1399, 181),
                  (4, 6, -608, 192), (3, 4, 2103, 178)]
    lines += case_lines('single_tie', 0, sorted(single_tie),
                        times=[3909, 2056, 765, 2468, 365, -534, 973, -426])

    far_window = [(0, 1, -12608, 0), (0, 3, -11720, 16), (0, 4, -10516, 0), (0, 6, -12608, 0),
                  (0, 7, -8576, 255), (1, 2, -12608, 0), (1, 3, -8576, 0), (2, 5, -12608, 0),
                  (3, 7, -12094, 95), (4, 6, -12608, 0), (4, 7, -10974, 0), (6, 7, -12608, 255)]
    lines += case_lines('far_window', 5, far_window, tied=(1, 2))

    for number in range(8):
        reference, times, pairs = chain(generator, 1280, 1792, 32)
        lines += case_lines(f'chain_20_28_{number}', reference, pairs, times)

    for number in range(10):
        reference, times, pairs = chain(generator, 4096, 4096, 32, same_sign=number < 5)
        lines += case_lines(f'chain_64_{number}', reference, pairs, times)

    for number in range(5):
        reference, times, pairs = geometry(generator, generator.randint(20, 27))
        lines += case_lines(f'geometry_{number}', reference, pairs, times)

    for number in range(2):
        reference, times, pairs = far_pairs(generator, bipartite=False)
        lines += case_lines(f'far_chain_{number}', reference, pairs, times)
        reference, times, pairs = far_pairs(generator, bipartite=True)
        lines += case_lines(f'far_groups_{number}', reference, pairs, times)

    # WEAK TIES BEHIND HEAVY PAIRS
    # Delays of hundreds of samples, and TRPs tied to the reference through weight-1 pairs. Release
    # 1.7 put these 5/64 to 24/64 of a sample from the fit.
    weak_tree = [(0, 1, 12944, 106), (0, 2, 13304, 65), (0, 5, 12342, 70), (0, 6, 12658, 77),
                 (0, 7, 14710, 64), (3, 4, 14802, 19), (4, 6, 15859, 26)]
    lines += case_lines('weak_tree_far', 3, weak_tree,
                        times=[-18003, -30947, -31307, 0, -14802, -30345, -30661, -32713])

    weak_loop = [(0, 1, 8403, 19), (1, 2, 8615, 27), (2, 3, 8708, 245), (2, 4, 7005, 247),
                 (2, 6, 7475, 244), (2, 7, 7877, 246), (3, 5, 6622, 184), (4, 5, 8325, 239)]
    lines += case_lines('weak_chain_heavy_loop', 0, weak_loop,
                        times=[0, -8403, -17018, -25726, -24023, -32348, -24493, -24895])

    weak_bridge = [(0, 1, -829, 209), (0, 2, 2901, 16), (0, 3, -681, 222), (0, 4, 47, 210),
                   (0, 5, -168, 221), (0, 6, -503, 221), (1, 6, 326, 195), (2, 7, 3038, 8),
                   (3, 4, 728, 230), (3, 5, 513, 155), (3, 6, 178, 207), (4, 5, -215, 156),
                   (4, 6, -550, 68)]
    lines += case_lines('weak_bridge_heavy_loops', 7, weak_bridge,
                        times=[5939, 6768, 3038, 6620, 5892, 6107, 6442, 0])

    weak_reference = [(0, 2, 2165, 0), (0, 3, 31, 72), (0, 5, -721, 11), (1, 4, 2878, 31),
                      (2, 6, 2954, 218), (2, 7, 2202, 53), (4, 5, 2422, 17)]
    lines += case_lines('weak_reference_tree', 1, weak_reference,
                        times=[-6021, 0, -8186, -6052, -2878, -5300, -11140, -10388])

    # TRPs 6 and 3 hang on bridges, so their fits are the path sums
    weak_general = [(0, 1, 11274, 244), (0, 2, 9387, 241), (0, 3, 8310, 217), (0, 4, 9104, 172),
                    (0, 5, 8946, 220), (1, 2, 8389, 37), (1, 3, 10289, 233), (1, 4, 8172, 250),
                    (1, 5, 10939, 195), (2, 3, 9555, 203), (2, 4, 11302, 196), (2, 5, 10510, 230),
                    (3, 5, 9677, 137), (3, 6, 9923, 11), (4, 5, 9519, 241), (6, 7, 11136, 12)]
    lines += case_lines('weak_bridges_general', 7, weak_general, tied=(3, 6))

    # TREES WITH FITS NEAR THE 16-BIT LIMIT
    # Found by the search of solver_precision.py against the matrix scale of 2^18. Every pair of a tree
    # is a bridge, so every fit is a path sum.
    found_tree_8 = [(0, 1, 13531, 6), (1, 4, 12864, 1), (2, 3, 11831, 160), (2, 4, 9529, 4), (2, 5, 12233, 20),
                    (2, 6, 12483, 8), (2, 7, 13075, 25)]
    lines += case_lines('found_tree_8', 0, found_tree_8, tied=range(TRPS))

    found_tree_7 = [(0, 1, -14294, 230), (0, 4, -12896, 21), (0, 5, -14861, 21), (0, 6, -15173, 8),
                    (0, 7, -15220, 5), (2, 3, -16180, 3), (3, 4, -14246, 19)]
    lines += case_lines('found_tree_7', 2, found_tree_7, tied=range(TRPS))

    found_tree_6 = [(0, 1, -14743, 7), (1, 5, -14549, 24), (2, 3, -13336, 21), (2, 4, -14219, 53), (2, 5, -10888, 23),
                    (2, 6, -14353, 10), (2, 7, -11308, 22)]
    lines += case_lines('found_tree_6', 0, found_tree_6, tied=range(TRPS))

    return lines


def main(arguments):
    if len(arguments) != 1:
        print('usage: solver_chain_vectors.py OUT_FILE')
        return 2
    lines = build()
    with open(arguments[0], 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    print(f'{sum(1 for line in lines if line[0].isalpha())} cases written to {arguments[0]}')
    return 0


if __name__ == '__main__':
    sys.exit(main(sys.argv[1:]))
