import argparse
import math
import sys
from dataclasses import dataclass
from functools import lru_cache


# CONSTANTS
FRAME = 512
TRPS = 8
BEATS_PER_TRP = 256
ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5)
W8_FACTOR = 1448
CROSS_SCALE = 77
WINDOW_MAX = 64

REGISTERS = (
    ('ref_trp', 0x7, 0),
    ('trp_enable', 0xFF, 0xFF),
    ('window_start', 0x1FF, 496),
    ('window_length', 0x7F, 64),
    ('detect_threshold', 0x1FFF, 64),
    ('outlier_threshold', 0xFFFF, 128),
)

STATUS_SHORT = 1 << 0
STATUS_OVERFLOW = 1 << 1
STATUS_TAG_CLOSE = 1 << 2
STATUS_DISABLED = 1 << 3
STATUS_REF_ABSENT = 1 << 4

PAIRS = tuple((a, b) for a in range(TRPS) for b in range(a + 1, TRPS))

BEAT_SENTINEL = 'F' * 24
PACKET_SENTINEL = 'F' * 16


# HELPERS
def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def bitrev9(value):
    result = 0
    for _ in range(9):
        result = result << 1 | (value & 1)
        value >>= 1
    return result


def clamp_window_length(length):
    return min(WINDOW_MAX, max(1, length))


def pair_index(a, b):
    return PAIRS.index((min(a, b), max(a, b)))


def pair_schedule():
    schedule = []
    for round_number in range(7):
        for member in range(4):
            if member == 0:
                first, second = round_number, 7
            else:
                first = (round_number + member) % 7
                second = (round_number + 7 - member) % 7
            schedule.append((min(first, second), max(first, second)))
    return schedule


# WHITENING
def whiten(i, q):
    if not (-32768 <= i <= 32767 and -32768 <= q <= 32767):
        raise ValueError(f'bin ({i}, {q}) is not 16-bit')
    weight = min(15, max(abs(i), abs(q)).bit_length())
    if weight == 0:
        return 0

    x, y, z = i, q, 0
    if x < 0:
        x, y, z = -x, -y, 32768
    for step, angle in enumerate(ANGLES):
        if y >= 0:
            x, y, z = x + (y >> step), y - (x >> step), z + angle
        else:
            x, y, z = x - (y >> step), y + (x >> step), z - angle

    phase = (((z % 65536) + 8) >> 4) % 4096
    return weight << 12 | phase


# CROSS-POWER
@lru_cache(maxsize=None)
def _rotate_weight(weight, difference):
    x, y, z = CROSS_SCALE * weight, 0, (difference & 1023) << 4
    for step, angle in enumerate(ANGLES):
        if z >= 0:
            x, y, z = x - (y >> step), y + (x >> step), z - angle
        else:
            x, y, z = x + (y >> step), y - (x >> step), z + angle
    return ((x, y), (-y, x), (-x, -y), (y, -x))[difference >> 10]


def cross_power(bin_a, bin_b, live=True):
    weight = min(bin_a >> 12 & 15, bin_b >> 12 & 15) if live else 0
    difference = ((bin_a & 0xFFF) - (bin_b & 0xFFF)) % 4096
    return _rotate_weight(weight, difference)


# INVERSE FFT
def _wrap12(sample):
    return (signed(sample[0], 12), signed(sample[1], 12))


def _butterfly(u, v):
    total = ((u[0] + v[0]) >> 1, (u[1] + v[1]) >> 1)
    difference = ((u[0] - v[0]) >> 1, (u[1] - v[1]) >> 1)
    return total, difference


def _times_j(sample):
    return (-sample[1], sample[0])


def _times_w8(sample):
    re, im = sample
    return (((re - im) * W8_FACTOR + 1024) >> 11, ((re + im) * W8_FACTOR + 1024) >> 11)


@lru_cache(maxsize=None)
def twiddle(m, size):
    angle = 2 * math.pi * m / size
    return (round(2047 * math.cos(angle)), round(2047 * math.sin(angle)))


def _times_twiddle(sample, m, size):
    cosine, sine = twiddle(m, size)
    re, im = sample
    return ((re * cosine - im * sine + 1024) >> 11, (re * sine + im * cosine + 1024) >> 11)


def ifft_sdf(samples, trace=None):
    """Return the frame in output stream order (position p holds time sample bitrev9(p)).

    When trace is a list, the array after each of the nine radix-2 butterfly
    stages is appended to it. A snapshot holds the butterfly outputs before
    any rotation that the following stage applies at its input.
    """
    data = [(int(re), int(im)) for re, im in samples]
    if len(data) != FRAME:
        raise ValueError(f'frame has {len(data)} samples, not {FRAME}')
    for re, im in data:
        if not (-2048 <= re <= 2047 and -2048 <= im <= 2047):
            raise ValueError(f'sample ({re}, {im}) is not 12-bit')

    for size in (512, 64, 8):
        half = size // 2
        quarter = size // 4
        eighth = size // 8
        blocks = range(0, FRAME, size)

        # stage 1
        for base in blocks:
            for offset in range(half):
                top = base + offset
                data[top], data[top + half] = _butterfly(data[top], data[top + half])
        if trace is not None:
            trace.append(list(data))

        # stage 2
        for base in blocks:
            for offset in range(quarter):
                address = base + half + quarter + offset
                data[address] = _times_j(data[address])
            for k1 in (0, 1):
                for offset in range(quarter):
                    top = base + k1 * half + offset
                    data[top], data[top + quarter] = _butterfly(data[top], data[top + quarter])
        if trace is not None:
            trace.append(list(data))

        # stage 3
        for base in blocks:
            for k1 in (0, 1):
                for k2 in (0, 1):
                    exponent = k1 + 2 * k2
                    for n in range(eighth):
                        address = base + k1 * half + k2 * quarter + eighth + n
                        sample = data[address]
                        if exponent & 1:
                            sample = _wrap12(_times_w8(sample))
                        if exponent & 2:
                            sample = _times_j(sample)
                        data[address] = sample
                    for n in range(eighth):
                        top = base + k1 * half + k2 * quarter + n
                        data[top], data[top + eighth] = _butterfly(data[top], data[top + eighth])
        if trace is not None:
            trace.append(list(data))

        # group twiddle
        if size == 8:
            continue
        for base in blocks:
            for k1 in (0, 1):
                for k2 in (0, 1):
                    for k3 in (0, 1):
                        for n in range(eighth):
                            m = n * (k1 + 2 * k2 + 4 * k3) % size
                            if m == 0:
                                continue
                            address = base + k1 * half + k2 * quarter + k3 * eighth + n
                            data[address] = _wrap12(_times_twiddle(data[address], m, size))

    return [_wrap12(sample) for sample in data]


# PEAK SEARCH
def magnitude(sample):
    re, im = abs(sample[0]), abs(sample[1])
    return max(re, im) + (min(re, im) >> 1)


def window_store(stream, start, length):
    """Magnitudes of lags start-1 to start+length, so index j+1 holds window sample j."""
    length = clamp_window_length(length)
    by_lag = [0] * FRAME
    for position, sample in enumerate(stream):
        by_lag[bitrev9(position)] = magnitude(sample)
    return [by_lag[(start + j) % FRAME] for j in range(-1, length + 1)]


def peak_decision(store, start, threshold):
    length = len(store) - 2
    best = 0
    for j in range(1, length):
        if store[j + 1] > store[best + 1]:
            best = j
    peak = store[best + 1]
    left = store[best]
    right = store[best + 2]

    detected = peak >= threshold and peak > 0

    # A neighbour outside the window can exceed the peak. Then D <= 0 gives
    # frac = 0 and a large quotient is held to 32, so frac stays in -32..32.
    denominator = 2 * peak - left - right
    numerator = right - left
    if denominator <= 0:
        frac = 0
    else:
        frac = min(32, (64 * abs(numerator) + denominator) // (2 * denominator))
        if numerator < 0:
            frac = -frac

    lag = (start + best) % FRAME
    if lag >= FRAME // 2:
        lag -= FRAME
    delay = 64 * lag + frac
    quality = min(255, peak >> 4)
    return detected, delay, quality


def peak_search(stream, start, length, threshold):
    start &= FRAME - 1
    return peak_decision(window_store(stream, start, length), start, threshold)


def lane_pair(bins_a, bins_b, start, length, threshold):
    frame = [cross_power(a, b) for a, b in zip(bins_a, bins_b, strict=True)]
    return peak_search(ifft_sdf(frame), start, length, threshold)


# SOLVER
def pack_pair_word(detected, delay, quality):
    return (1 if detected else 0) << 24 | (quality & 0xFF) << 16 | (delay & 0xFFFF)


# SOLVER ARITHMETIC
SOLVER_SCALE = 1 << 20
PIVOT_MIN = 1 << 17
VECTOR_FRACTION_BITS = 4
RECIPROCAL_BITS = 50
FACTOR_BITS = 26


def _round_shift(value, bits):
    return (value + (1 << (bits - 1))) >> bits


def _reach(reference, present, pairs):
    reach = 1 << reference if present >> reference & 1 else 0
    for _ in range(TRPS - 1):
        for a, b, _, _ in pairs:
            if reach >> a & 1 or reach >> b & 1:
                reach |= 1 << a | 1 << b
    return reach


def _solve_once(reference, present, pairs):
    reach = _reach(reference, present, pairs)
    others = [trp for trp in range(TRPS) if trp != reference]
    row = {trp: index for index, trp in enumerate(others)}
    size = len(others)

    # normal equations
    matrix = [[0] * size for _ in range(size)]
    vector = [0] * size
    for a, b, delay, quality in pairs:
        if not (reach >> a & 1 and reach >> b & 1):
            continue
        weight = max(1, quality >> 4)
        if a != reference:
            matrix[row[a]][row[a]] += SOLVER_SCALE * weight
            vector[row[a]] += weight * delay << VECTOR_FRACTION_BITS
        if b != reference:
            matrix[row[b]][row[b]] += SOLVER_SCALE * weight
            vector[row[b]] -= weight * delay << VECTOR_FRACTION_BITS
        if a != reference and b != reference:
            matrix[row[a]][row[b]] -= SOLVER_SCALE * weight
            matrix[row[b]][row[a]] -= SOLVER_SCALE * weight
    for trp in others:
        if not reach >> trp & 1:
            matrix[row[trp]][row[trp]] = SOLVER_SCALE
            vector[row[trp]] = 0

    # elimination
    reciprocal = [0] * size
    pivot_ok = [False] * size
    for k in range(size):
        pivot = matrix[k][k]
        if pivot < PIVOT_MIN:
            continue
        pivot_ok[k] = True
        reciprocal[k] = (1 << RECIPROCAL_BITS) // pivot
        for i in range(k + 1, size):
            factor = _round_shift(matrix[i][k] * reciprocal[k], RECIPROCAL_BITS - FACTOR_BITS)
            for j in range(k + 1, size):
                matrix[i][j] -= _round_shift(factor * matrix[k][j], FACTOR_BITS)
            vector[i] -= _round_shift(factor * vector[k], FACTOR_BITS)

    # back substitution
    solution = [0] * size
    for k in reversed(range(size)):
        accumulator = SOLVER_SCALE * vector[k] >> VECTOR_FRACTION_BITS
        for j in range(k + 1, size):
            accumulator -= matrix[k][j] * solution[j]
        solution[k] = saturate(_round_shift(accumulator * reciprocal[k], RECIPROCAL_BITS), 16)

    delays = [0] * TRPS
    valid = 0
    for trp in others:
        index = row[trp]
        if reach >> trp & 1 and present >> trp & 1 and pivot_ok[index]:
            valid |= 1 << trp
            delays[trp] = solution[index]
    return delays, valid


def solve_detail(descriptor, pair_words):
    reference = descriptor['ref_trp'] & 7
    present = descriptor['present'] & 0xFF
    threshold = descriptor['outlier_threshold'] & 0xFFFF

    # valid pairs
    pairs = []
    for index, (a, b) in enumerate(PAIRS):
        if not (present >> a & 1 and present >> b & 1):
            continue
        detected, delay, quality = pair_words.get(index, (False, 0, 0))
        if detected:
            pairs.append((a, b, signed(delay, 16), quality & 0xFF))

    delays, valid = _solve_once(reference, present, pairs)

    # closure residuals
    usable = valid | 1 << reference
    kept = []
    dropped = 0
    for pair in pairs:
        a, b, delay, _ = pair
        if usable >> a & 1 and usable >> b & 1 and abs(delay - (delays[a] - delays[b])) > threshold:
            dropped += 1
        else:
            kept.append(pair)
    if dropped:
        delays, valid = _solve_once(reference, present, kept)

    qualities = [0] * TRPS
    for trp in range(TRPS):
        if valid >> trp & 1:
            total = sum(quality for a, b, _, quality in kept if trp in (a, b))
            qualities[trp] = min(255, total)
        else:
            delays[trp] = 0
    return {'delays': delays, 'qualities': qualities, 'valid': valid, 'dropped': dropped,
            'first_pairs': pairs, 'final_pairs': kept}


def solve(descriptor, pair_words):
    detail = solve_detail(descriptor, pair_words)
    reference = descriptor['ref_trp'] & 7
    header = (descriptor['tag'] & 0xF
              | reference << 4
              | (descriptor['present'] & 0xFF) << 8
              | detail['dropped'] << 16
              | (descriptor['status'] & 0xFF) << 24
              | detail['valid'] << 40)
    packet = [header]
    for trp in range(TRPS):
        if trp == reference:
            continue
        packet.append(trp
                      | (detail['valid'] >> trp & 1) << 3
                      | detail['qualities'][trp] << 8
                      | (detail['delays'][trp] & 0xFFFF) << 16)
    return packet


def decode_packet(packet):
    header = packet[0]
    fields = {
        'tag': header & 0xF,
        'ref_trp': header >> 4 & 7,
        'present': header >> 8 & 0xFF,
        'dropped': header >> 16 & 0x1F,
        'status': header >> 24 & 0xFF,
        'reset_drops': header >> 32 & 0xFF,
        'valid': header >> 40 & 0xFF,
        'trps': [],
    }
    for beat in packet[1:]:
        fields['trps'].append({
            'trp': beat & 7,
            'valid': beat >> 3 & 1,
            'quality': beat >> 8 & 0xFF,
            'delay': signed(beat >> 16, 16),
        })
    return fields


# OCCASION STREAM
@dataclass
class Beat:
    data: int = 0
    trp: int = 0
    occ: int = 0
    cfg: int = 0
    last: int = 0
    gap: int = 0


class _Occasion:
    def __init__(self, tag, registers):
        self.tag = tag
        self.registers = dict(registers)
        self.status = 0
        self.counts = [0] * TRPS
        self.banks = [[0] * FRAME for _ in range(TRPS)]

    def take(self, beat):
        trp = beat.trp & 7
        if not self.registers['trp_enable'] >> trp & 1:
            self.status |= STATUS_DISABLED
            return
        if self.counts[trp] >= BEATS_PER_TRP:
            self.status |= STATUS_OVERFLOW
            return
        first = 2 * self.counts[trp]
        for half in (0, 1):
            word = beat.data >> (32 * half)
            self.banks[trp][first + half] = whiten(signed(word, 16), signed(word >> 16, 16))
        self.counts[trp] += 1

    def descriptor(self):
        enable = self.registers['trp_enable']
        reference = self.registers['ref_trp']
        present = 0
        status = self.status
        for trp in range(TRPS):
            if not enable >> trp & 1:
                continue
            if self.counts[trp] == BEATS_PER_TRP:
                present |= 1 << trp
            else:
                status |= STATUS_SHORT
        if not present >> reference & 1:
            status |= STATUS_REF_ABSENT
        runnable = sum(1 for a, b in PAIRS if present >> a & 1 and present >> b & 1)
        return {
            'tag': self.tag,
            'ref_trp': reference,
            'present': present,
            'status': status,
            'window_start': self.registers['window_start'],
            'window_length': clamp_window_length(self.registers['window_length']),
            'detect_threshold': self.registers['detect_threshold'],
            'outlier_threshold': self.registers['outlier_threshold'],
            'runnable_pairs': runnable,
        }


def bank_words(bins):
    return [sum(bins[4 * word + j] << (16 * j) for j in range(4)) for word in range(FRAME // 4)]


def split_occasions(beats):
    """Closed occasions in closing order, each as (descriptor, banks of stored bins)."""
    registers = {name: reset for name, _, reset in REGISTERS}
    occasions = []
    filling = None
    for beat in beats:
        if beat.cfg:
            index = beat.data >> 56 & 0xFF
            if index < len(REGISTERS):
                name, mask, _ = REGISTERS[index]
                registers[name] = beat.data & mask
            continue

        tag = beat.occ & 0xF
        if filling is not None and tag != filling.tag:
            filling.status |= STATUS_TAG_CLOSE
            occasions.append((filling.descriptor(), filling.banks))
            filling = None
        if filling is None:
            filling = _Occasion(tag, registers)
        filling.take(beat)
        if beat.last:
            occasions.append((filling.descriptor(), filling.banks))
            filling = None
    return occasions


def occasion_pairs(descriptor, banks):
    present = descriptor['present']
    results = {}
    for a, b in pair_schedule():
        if present >> a & 1 and present >> b & 1:
            results[pair_index(a, b)] = lane_pair(banks[a], banks[b],
                                                  descriptor['window_start'],
                                                  descriptor['window_length'],
                                                  descriptor['detect_threshold'])
    return results


def run(beats, lanes=2):
    if lanes not in (1, 2):
        raise ValueError(f'lanes must be 1 or 2, not {lanes}')
    packets = []
    for descriptor, banks in split_occasions(beats):
        packets.append(solve(descriptor, occasion_pairs(descriptor, banks)))
    return packets


# FILES
def encode_beat(beat):
    return ((beat.gap & 0xFF) << 88
            | (beat.cfg & 1) << 84
            | (beat.last & 1) << 80
            | (beat.trp & 7) << 76
            | (beat.occ & 0xF) << 72
            | (beat.data & (1 << 64) - 1))


def decode_beat(value):
    return Beat(data=value & (1 << 64) - 1,
                trp=value >> 76 & 7,
                occ=value >> 72 & 0xF,
                cfg=value >> 84 & 1,
                last=value >> 80 & 1,
                gap=value >> 88 & 0xFF)


def _read_hex_lines(path, digits, sentinel):
    values = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            if text.upper() == sentinel:
                return values
            if len(text) != digits:
                raise ValueError(f'{path}:{number}: expected {digits} hex digits')
            values.append(int(text, 16))
    raise ValueError(f'{path}: no sentinel line')


def read_beats(path):
    return [decode_beat(value) for value in _read_hex_lines(path, 24, BEAT_SENTINEL)]


def write_beats(path, beats):
    with open(path, 'w') as handle:
        for beat in beats:
            handle.write(f'{encode_beat(beat):024X}\n')
        handle.write(BEAT_SENTINEL + '\n')


def read_packets(path):
    values = _read_hex_lines(path, 16, PACKET_SENTINEL)
    if len(values) % 8:
        raise ValueError(f'{path}: {len(values)} beats is not a whole number of packets')
    return [values[index:index + 8] for index in range(0, len(values), 8)]


def write_packets(path, packets):
    with open(path, 'w') as handle:
        for packet in packets:
            if len(packet) != 8:
                raise ValueError('a packet has exactly 8 beats')
            for beat in packet:
                handle.write(f'{beat & (1 << 64) - 1:016X}\n')
        handle.write(PACKET_SENTINEL + '\n')


def main(arguments=None):
    parser = argparse.ArgumentParser(description='Expected result packets for an input beat file.')
    parser.add_argument('beats')
    parser.add_argument('packets')
    parser.add_argument('--lanes', type=int, default=2)
    options = parser.parse_args(arguments)
    packets = run(read_beats(options.beats), lanes=options.lanes)
    write_packets(options.packets, packets)
    print(f'{len(packets)} packets written to {options.packets}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
