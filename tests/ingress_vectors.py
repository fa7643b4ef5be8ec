import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'model'))
import tdoa_model  # noqa: E402

TRPS = 8
BEATS = 256


class Stream:
    def __init__(self, seed):
        self.random = random.Random(seed)
        self.lines = []
        self.segments = [[]]
        self.gap_limit = 2

    # BEATS
    def beat(self, data, trp=0, occ=0, cfg=0, last=0, gap=None):
        if gap is None:
            gap = self.random.randint(0, self.gap_limit) if self.gap_limit else 0
        beat = tdoa_model.Beat(data=data, trp=trp, occ=occ, cfg=cfg, last=last, gap=gap)
        self.lines.append(f'B {tdoa_model.encode_beat(beat):024X}')
        self.segments[-1].append(beat)

    def config(self, index, value, trp=0, occ=0, last=0):
        self.beat(index << 56 | (self.random.getrandbits(24) << 32) | value, trp=trp, occ=occ, cfg=1, last=last)

    def sample(self, kind):
        if kind == 'full':
            return self.random.randint(-32768, 32767)
        if kind == 'small':
            return self.random.randint(-20, 20)
        if kind == 'edge':
            return self.random.choice((-32768, 32767, -1, 0, 1, -32767, 16384, -16384))
        magnitude = 1 << self.random.randint(0, 15)
        return max(-32768, min(32767, self.random.randint(-magnitude, magnitude)))

    def data(self):
        kind = self.random.choice(('full', 'full', 'small', 'edge', 'scaled', 'scaled'))
        value = 0
        for part in range(4):
            value |= (self.sample(kind) & 0xFFFF) << (16 * part)
        if self.random.random() < 0.03:
            value = 0
        return value

    def occasion(self, tag, counts, last=True, interleave=True):
        """Beats of one occasion, counts maps TRP to its number of beats."""
        order = []
        for trp, count in counts.items():
            order.extend([trp] * count)
        if interleave:
            self.random.shuffle(order)
        for position, trp in enumerate(order):
            final = last and position == len(order) - 1
            self.beat(self.data(), trp=trp, occ=tag, last=int(final))

    # COMMANDS
    def command(self, text):
        self.lines.append(text)

    def reset(self, delay, length, beats_before, tag):
        """A reset that asserts after delay cycles while beats_before of occasion tag are offered."""
        self.command(f'R {delay} {length}')
        for _ in range(beats_before):
            self.beat(self.data(), trp=self.random.randrange(TRPS), occ=tag, gap=0)
        self.command('Q')
        self.segments.append([])


# REPLAY OF THE WORDS WRITTEN
def written_words(beats):
    """Words written per TRP for every occasion in closing order, from enabled beats up to 256."""
    enable = 0xFF
    closed = []
    filling = None
    for beat in beats:
        if beat.cfg:
            if beat.data >> 56 & 0xFF == 1:
                enable = beat.data & 0xFF
            continue
        if filling is not None and beat.occ != filling['tag']:
            closed.append(filling)
            filling = None
        if filling is None:
            filling = {'tag': beat.occ, 'enable': enable, 'counts': [0] * TRPS}
        if filling['enable'] >> beat.trp & 1:
            filling['counts'][beat.trp] = min(BEATS, filling['counts'][beat.trp] + 1)
        if beat.last:
            closed.append(filling)
            filling = None
    return [[count // 2 for count in occasion['counts']] for occasion in closed]


def expected_lines(segments):
    lines = []
    for number, beats in enumerate(segments):
        if number:
            lines.append('R')
        occasions = tdoa_model.split_occasions(beats)
        words = written_words(beats)
        assert len(occasions) == len(words)
        for (descriptor, banks), counts in zip(occasions, words):
            lines.append('O {tag} {ref_trp} {present} {status} {window_start} {window_length} '
                         '{detect_threshold} {outlier_threshold} {runnable_pairs}'.format(**descriptor))
            for trp in range(TRPS):
                lines.append(f'T {trp} {counts[trp]}')
                for word in range(counts[trp]):
                    value = 0
                    for part in range(4):
                        value |= banks[trp][4 * word + part] << (16 * part)
                    lines.append(f'{value:016X}')
    lines.append('E')
    return lines


def build(seed=7):
    stream = Stream(seed)
    full = {trp: BEATS for trp in range(TRPS)}

    # NORMAL OCCASIONS
    stream.command('P 200 600')
    stream.occasion(1, full)
    stream.config(0, 5)
    stream.config(2, 20)
    stream.config(3, 0)
    stream.config(4, 300)
    stream.config(5, 77)
    stream.occasion(2, full)
    stream.config(3, 100)
    stream.occasion(3, {0: BEATS, 3: BEATS, 5: BEATS}, interleave=False)
    stream.command('D')

    # CONFIGURATION INSIDE AN OCCASION APPLIES TO THE NEXT ONE
    stream.config(1, 0x3C)
    stream.config(0, 2)
    stream.config(3, 40)
    half = {trp: BEATS // 2 for trp in range(2, 6)}
    stream.occasion(4, half, last=False)
    stream.config(1, 0xFF)
    stream.config(3, 128)
    stream.config(7, 0x1234)
    stream.config(0, 6, last=1)
    stream.occasion(4, half)
    stream.occasion(5, {trp: BEATS for trp in range(8)})
    stream.command('D')

    # STATUS BITS
    stream.config(1, 0x7E)
    stream.config(0, 1)
    stream.occasion(6, {1: BEATS, 2: 200, 3: BEATS + 5, 0: 7, 4: BEATS, 5: 33, 6: BEATS, 7: 3})
    stream.config(0, 7)
    stream.occasion(7, {1: BEATS, 2: BEATS, 7: BEATS})
    stream.command('D')

    # TAG CLOSE, ONE-BEAT OCCASIONS AND THE DOUBLE CLOSE
    stream.config(1, 0xFF)
    stream.config(0, 0)
    stream.occasion(8, {trp: BEATS for trp in range(3)}, last=False)
    stream.occasion(9, {trp: BEATS for trp in range(2, 5)}, last=False)
    stream.beat(stream.data(), trp=4, occ=10, last=1)
    stream.command('D')
    stream.beat(stream.data(), trp=1, occ=11, last=1)
    stream.beat(stream.data(), trp=2, occ=11, last=1)
    stream.occasion(12, {0: 4, 1: 4}, last=False)
    stream.beat(stream.data(), trp=3, occ=13, last=1)
    stream.occasion(14, {0: BEATS, 6: BEATS})
    stream.command('D')

    # NEW TAG FOLLOWED AT ONCE BY IN_LAST
    stream.gap_limit = 0
    stream.occasion(1, {0: 4, 1: 4}, last=False)
    stream.occasion(2, {3: 2})
    stream.occasion(3, {0: 6}, last=False)
    stream.occasion(4, {2: 1, 5: 1})
    stream.gap_limit = 2
    stream.command('D')

    # CLOSING-BEAT HOLD
    # close_allowed is held low, so the in_last beat waits at the pins. A configuration
    # beat with in_last set passes at once.
    stream.command('C 1 400')
    stream.command('W 5')
    stream.command('A 3')
    stream.config(4, 300, last=1)
    stream.occasion(15, {0: 20, 1: 20})
    stream.command('D')

    # NEW-TAG HOLD
    # The first beat of occasion 17 waits at the pins until close_allowed returns.
    stream.command('C 1 900')
    stream.occasion(16, {2: 20, 3: 20}, last=False)
    stream.occasion(17, {2: BEATS, 3: BEATS})
    stream.command('D')

    # BACK TO BACK WITH LONG PROCESSING
    stream.command('P 2500 3000')
    stream.gap_limit = 0
    for tag in range(3):
        stream.occasion(tag, {trp: BEATS for trp in range(4)})
    stream.gap_limit = 2
    stream.command('D')

    # NEW TAG WHILE THE LANES RUN
    # Occasion 6 closes on in_last and occasion 7 fills while 6 is processed. The first beat of
    # occasion 8 closes 7 and must wait at the pins until the processing of 6 is about to end.
    stream.gap_limit = 0
    stream.occasion(6, {trp: BEATS for trp in range(4)})
    stream.occasion(7, {trp: BEATS for trp in range(4)}, last=False)
    stream.occasion(8, {trp: BEATS for trp in range(4)})
    stream.gap_limit = 2
    stream.command('D')

    # TAG CHECK WHILE CLOSES ARE HELD
    # With close_allowed held low and occasion 9 open, its beats are taken at half rate and
    # configuration beats of other tags at once. The first beat of occasion 10 waits for the token.
    stream.command('C 1 300')
    stream.gap_limit = 0
    stream.occasion(9, {0: 12, 1: 12}, last=False)
    for index, value, tag in ((4, 80, 3), (5, 200, 12), (4, 64, 0)):
        stream.command('A 1')
        stream.config(index, value, occ=tag)
    stream.occasion(9, {0: 20, 1: 20}, last=False)
    stream.occasion(10, {0: BEATS, 1: BEATS})
    stream.gap_limit = 2
    stream.command('D')

    # STALE CLOSE_ALLOWED
    # close_allowed stays high, so only the ingress's own state keeps one close at a time.
    stream.command('P 100 300')
    stream.command('C 2 4000')
    stream.gap_limit = 0
    for tag in range(4):
        stream.beat(stream.data(), trp=tag, occ=tag, last=1)
    stream.occasion(4, {0: 10, 5: 6}, last=False)
    stream.occasion(5, {0: BEATS, 5: BEATS})
    stream.gap_limit = 2
    stream.command('D')

    # RESET IN MID-TRAFFIC
    stream.config(0, 3)
    stream.occasion(1, {0: 6, 1: 6}, last=False)
    stream.reset(20, 32, 60, 1)
    stream.gap_limit = 0
    stream.occasion(2, {4: BEATS, 5: BEATS})
    stream.gap_limit = 2
    stream.command('D')

    # RESET WHILE A BUFFER IS FULL
    stream.command('P 3000 3000')
    stream.occasion(3, {0: BEATS, 1: BEATS})
    stream.reset(100, 32, 200, 4)
    stream.command('P 50 200')
    stream.occasion(5, {trp: BEATS for trp in range(TRPS)})
    stream.command('D')

    # SKID BUFFER FULL BEHIND A WAITING OPENING BEAT
    # The in_last beat of occasion 7 waits for the end of occasion 6's processing, so the first beat
    # of occasion 8 waits at the skid head with both buffers busy. Its second beat fills the skid
    # buffer, and the configuration beat in the next cycle must wait until the head pops. Occasion 9
    # shows whether that beat was kept.
    stream.command('P 2500 3000')
    stream.gap_limit = 0
    stream.occasion(6, {0: BEATS, 1: BEATS})
    stream.occasion(7, {0: BEATS, 1: BEATS})
    stream.beat(stream.data(), trp=0, occ=8)
    stream.beat(stream.data(), trp=1, occ=8)
    stream.config(4, 500)
    stream.occasion(8, {0: BEATS - 1, 1: BEATS - 1, 2: BEATS})
    stream.gap_limit = 2
    stream.command('P 50 200')
    stream.occasion(9, {0: BEATS, 1: BEATS})
    stream.command('D')
    return stream


def main(arguments):
    if len(arguments) != 1:
        print('usage: ingress_vectors.py OUT_DIR')
        return 2
    out_dir = arguments[0]
    os.makedirs(out_dir, exist_ok=True)
    stream = build()
    with open(os.path.join(out_dir, 'stimulus.txt'), 'w') as handle:
        handle.write('\n'.join(stream.lines + ['E']) + '\n')
    expected = expected_lines(stream.segments)
    with open(os.path.join(out_dir, 'expected.txt'), 'w') as handle:
        handle.write('\n'.join(expected) + '\n')
    occasions = sum(1 for line in expected if line.startswith('O '))
    print(f'{len(stream.lines)} stimulus lines, {occasions} occasions written to {out_dir}')
    return 0


if __name__ == '__main__':
    sys.exit(main(sys.argv[1:]))
