import random
from dataclasses import dataclass, field

from model.encoder import INT4, TERNARY, encode_packet, nonzero_count
from model.entry import CAND_U, CAND_W, CONV, GATE_R, GATE_Z, Entry, setup_writes
from model.reference import Network


@dataclass
class Case:
    name: str
    entries: list
    weights: list
    hidden_weights: list
    formats: list
    sources: list
    features: list
    frame_steps: int
    frames: int = 1
    calibration_channels: dict = field(default_factory=dict)

    @property
    def steps(self):
        return self.frame_steps * self.frames

    def setup(self):
        return setup_writes(self.entries, self.frame_steps)

    def packets(self):
        packets = []
        for step in range(self.steps):
            for index, entry in enumerate(self.entries):
                if step == 0 or not entry.keep_weights:
                    packets.append(encode_packet(entry, self.weights[index], self.hidden_weights[index],
                                                 self.formats[index]))
        return packets

    def feature_beats(self):
        beats = []
        for values in self.features:
            for start in range(0, len(values), 8):
                word = 0
                for index, value in enumerate(values[start:start + 8]):
                    word |= (value & 255) << (8 * index)
                beats.append(word)
        return beats

    def nonzeros_per_step(self):
        return sum(nonzero_count(entry, self.weights[index], self.hidden_weights[index])
                   for index, entry in enumerate(self.entries))

    def network(self):
        return Network(self.entries, self.weights, self.hidden_weights, self.sources)

    def reference_rows(self):
        network = self.network()
        rows = []
        for values in self.features:
            rows += network.step(values)
        return rows, network


# WEIGHT TENSORS

def nonzero_value(rng, weight_format):
    if weight_format == TERNARY:
        return rng.choice((-1, 1))
    return rng.choice([value for value in range(-8, 8) if value != 0])


def sparse_group(rng, count, weight_format):
    group = [0] * 16
    for channel in rng.sample(range(16), count):
        group[channel] = nonzero_value(rng, weight_format)
    return group


# count(channel, tap, group) gives the nonzeros of one 16-channel group
def sparse_tensor(rng, out_channels, taps, in_channels, weight_format, count):
    tensor = []
    for channel in range(out_channels):
        rows = []
        for tap in range(taps):
            row = []
            for group in range(in_channels // 16):
                row += sparse_group(rng, count(channel, tap, group), weight_format)
            rows.append(row)
        tensor.append(rows)
    return tensor


def random_features(rng, steps, channels, low=-100, high=100):
    return [[rng.randint(low, high) for _ in range(channels)] for _ in range(steps)]


# SCALE CALIBRATION

# Map the 75th percentile of |acc| to the target, odd entries with a scale below 32768
def choose_quantizer(accumulators, channels, target, wide):
    magnitudes = sorted(abs(totals[channel]) for totals in accumulators for channel in channels)
    reference = max(1, magnitudes[(3 * (len(magnitudes) - 1)) // 4])
    ratio = target / reference
    shift = 31
    while shift > 1 and round(ratio * 2 ** shift) > 65535:
        shift -= 1
    if not wide and shift > 1:
        shift -= 1
    return max(1, min(65535, round(ratio * 2 ** shift))), shift


def calibrate(case, target=64):
    for _ in range(2):
        for index, entry in enumerate(case.entries):
            _, network = case.reference_rows()
            channels = case.calibration_channels.get(index, range(entry.out_channels))
            entry.scale, entry.shift = choose_quantizer(network.accumulators[index], channels, target,
                                                        wide=index % 2 == 0)


# CASES

def sustained():
    rng = random.Random(101)
    entry = Entry(kind=CONV, to_results=True, keep_weights=True, taps=3, ring_groups=4, out_channels=64,
                  base=0, depth=4, dilation=1)
    weights = sparse_tensor(rng, 64, 3, 64, INT4, lambda channel, tap, group: 8)
    return Case("sustained", [entry], [weights], [None], [INT4], ["features"],
                random_features(rng, 48, 64), frame_steps=48)


def narrow():
    rng = random.Random(102)
    entry = Entry(kind=CONV, to_results=True, keep_weights=True, taps=3, ring_groups=4, out_channels=2,
                  base=0, depth=4, dilation=1)
    weights = sparse_tensor(rng, 2, 3, 64, INT4, lambda channel, tap, group: 8)
    return Case("narrow", [entry], [weights], [None], [INT4], ["features"],
                random_features(rng, 48, 64), frame_steps=48)


def dilated():
    rng = random.Random(103)
    entry = Entry(kind=CONV, relu=True, to_results=True, keep_weights=True, taps=3, ring_groups=2,
                  out_channels=16, base=0, depth=10, dilation=4)
    weights = sparse_tensor(rng, 16, 3, 32, TERNARY,
                            lambda channel, tap, group: rng.choice((0, 2, 4, 6, 9, 13, 16)))
    return Case("dilated", [entry], [weights], [None], [TERNARY], ["features"],
                random_features(rng, 12, 32), frame_steps=12)


def chain():
    rng = random.Random(104)
    first = Entry(kind=CONV, relu=True, to_ring=True, dest=1, weight_half=0, keep_weights=True, taps=2,
                  ring_groups=2, out_channels=64, base=0, depth=3, dilation=1)
    second = Entry(kind=CONV, to_results=True, weight_half=1, keep_weights=True, taps=1, ring_groups=4,
                   out_channels=16, base=16, depth=2, dilation=1)
    first_weights = sparse_tensor(rng, 64, 2, 32, INT4, lambda channel, tap, group: rng.randint(2, 12))
    second_weights = sparse_tensor(rng, 16, 1, 64, INT4, lambda channel, tap, group: rng.randint(1, 10))
    return Case("chain", [first, second], [first_weights, second_weights], [None, None], [INT4, INT4],
                ["features", 0], random_features(rng, 10, 32), frame_steps=5, frames=2)


def cin16():
    rng = random.Random(105)
    first = Entry(kind=CONV, to_results=True, to_ring=True, dest=1, weight_half=0, keep_weights=True,
                  taps=2, ring_groups=1, out_channels=32, base=0, depth=4, dilation=2)
    second = Entry(kind=CONV, to_results=True, weight_half=1, keep_weights=True, taps=1, ring_groups=2,
                   out_channels=8, base=8, depth=2, dilation=1)

    def first_count(channel, tap, group):
        if channel % 8 == 5:
            return 16
        return rng.choice((0, 0, 1, 3, 4, 5, 8))

    first_weights = sparse_tensor(rng, 32, 2, 16, INT4, first_count)
    second_weights = sparse_tensor(rng, 8, 1, 32, INT4, lambda channel, tap, group: rng.choice((0, 2, 7, 16)))
    return Case("cin16", [first, second], [first_weights, second_weights], [None, None], [INT4, INT4],
                ["features", 0], random_features(rng, 8, 16), frame_steps=8)


def recurrent():
    rng = random.Random(106)
    bias_channels = 4
    shared = dict(base=0, depth=2, dilation=1, taps=1, out_channels=64)
    entries = [
        Entry(kind=GATE_R, hidden_input=True, ring_groups=2, weight_half=0, **shared),
        Entry(kind=GATE_Z, hidden_input=True, ring_groups=2, weight_half=1, **shared),
        Entry(kind=CAND_U, hidden_input=True, ring_groups=0, weight_half=0, **shared),
        Entry(kind=CAND_W, to_results=True, ring_groups=2, weight_half=1, **shared),
    ]
    formats = [INT4, INT4, TERNARY, INT4]

    def count(channel, tap, group):
        return rng.randint(2, 6)

    weights = [sparse_tensor(rng, 64, 1, 16 * entry.ring_groups, formats[index], count)
               for index, entry in enumerate(entries)]
    hidden_weights = [[rows[0] for rows in sparse_tensor(rng, 64, 1, 64, formats[index], count)]
                      for index in range(3)] + [None]

    # Features 0..3 are held at 127 and act as a bias. The reset gate is
    # pushed to 0 on units 4n and to 1 on units 4n+1; the update gate on
    # units 4n+2 and 4n+3.
    for unit in range(64):
        for gate, low, high in ((0, 0, 1), (1, 2, 3)):
            row = weights[gate][unit][0]
            if unit % 4 in (low, high):
                for channel in range(bias_channels):
                    row[channel] = -8 if unit % 4 == low else 7
            else:
                for channel in range(bias_channels):
                    row[channel] = 0
    features = random_features(rng, 6, 32)
    for values in features:
        values[0:bias_channels] = [127] * bias_channels
    case = Case("recurrent", entries, weights, hidden_weights, formats, ["features"] * 4, features,
                frame_steps=6)
    case.calibration_channels = {0: [unit for unit in range(64) if unit % 4 in (2, 3)],
                                 1: [unit for unit in range(64) if unit % 4 in (0, 1)]}
    return case


def reload():
    rng = random.Random(107)
    entries = [
        Entry(kind=CONV, relu=True, to_ring=True, dest=1, weight_half=0, taps=2, ring_groups=2,
              out_channels=32, base=0, depth=3, dilation=1),
        Entry(kind=CONV, relu=True, to_ring=True, dest=2, weight_half=1, taps=2, ring_groups=2,
              out_channels=32, base=8, depth=4, dilation=2),
        Entry(kind=CONV, to_results=True, weight_half=0, taps=1, ring_groups=2, out_channels=16, base=16,
              depth=2, dilation=1),
    ]
    formats = [INT4, TERNARY, INT4]
    counts = [lambda channel, tap, group: rng.randint(3, 10),
              lambda channel, tap, group: rng.randint(4, 12),
              lambda channel, tap, group: rng.randint(0, 8)]
    weights = [sparse_tensor(rng, entry.out_channels, entry.taps, entry.in_channels, formats[index], counts[index])
               for index, entry in enumerate(entries)]
    return Case("reload", entries, weights, [None] * 3, formats, ["features", 0, 1],
                random_features(rng, 4, 32), frame_steps=4)


# Sixteen one-cycle passes, so the rows of the first passes reach the ring in
# every cycle while the later passes still want a window read in every cycle.
def queue():
    rng = random.Random(108)
    first = Entry(kind=CONV, to_ring=True, dest=1, weight_half=0, keep_weights=True, taps=1, ring_groups=1,
                  out_channels=128, base=0, depth=2, dilation=1)
    second = Entry(kind=CONV, to_results=True, weight_half=1, keep_weights=True, taps=1, ring_groups=8,
                   out_channels=8, base=8, depth=2, dilation=1)
    first_weights = sparse_tensor(rng, 128, 1, 16, INT4, lambda channel, tap, group: rng.randint(1, 4))
    second_weights = sparse_tensor(rng, 8, 1, 128, INT4, lambda channel, tap, group: rng.randint(0, 8))
    return Case("queue", [first, second], [first_weights, second_weights], [None, None], [INT4, INT4],
                ["features", 0], random_features(rng, 6, 16), frame_steps=6)


# One frame of more steps than 13 bits count, with one short pass per step.
def long():
    rng = random.Random(109)
    entry = Entry(kind=CONV, to_results=True, keep_weights=True, taps=1, ring_groups=1, out_channels=8,
                  base=0, depth=2, dilation=1)
    weights = sparse_tensor(rng, 8, 1, 16, INT4, lambda channel, tap, group: rng.randint(1, 4))
    return Case("long", [entry], [weights], [None], [INT4], ["features"],
                random_features(rng, 8195, 16), frame_steps=8195)


# Positions whose masks are zero in every lane still take one value row that
# carries the pass's first and last marks. In the heavy passes the even lanes
# take positive features with equal weights, which leaves accumulators far
# beyond the light passes, so a lost clear saturates the pass after them.
EMPTY_POSITIONS = {0: (0,), 2: (0, 2, 5), 4: (0, 1, 2, 3, 4, 5), 6: (5,)}
HEAVY_PASSES = (1, 3, 5, 7)


def heavy_tensor(rng, out_channels, taps, in_channels):
    tensor = []
    for channel in range(out_channels):
        weight = rng.choice((7, -8))
        tensor.append([[weight] * in_channels for _ in range(taps)])
    return tensor


def empty():
    rng = random.Random(110)
    entry = Entry(kind=CONV, to_results=True, keep_weights=True, taps=3, ring_groups=2, out_channels=64,
                  base=0, depth=4, dilation=1)

    def count(channel, tap, group):
        pass_index = channel // 8
        if 2 * tap + group in EMPTY_POSITIONS.get(pass_index, ()):
            return 0
        return rng.randint(2, 9)

    weights = sparse_tensor(rng, 64, 3, 32, INT4, count)
    heavy = heavy_tensor(rng, 64, 3, 32)
    for channel in range(64):
        if channel // 8 in HEAVY_PASSES and channel % 2 == 0:
            weights[channel] = heavy[channel]
    case = Case("empty", [entry], [weights], [None], [INT4], ["features"],
                random_features(rng, 4, 32, low=20, high=100), frame_steps=4)
    case.calibration_channels = {0: [channel for channel in range(64)
                                     if channel // 8 not in HEAVY_PASSES + (4,) or channel % 2 == 1]}
    return case


# Two lanes: the heavy entry leaves its accumulators to the light one, whose
# first, middle and last positions are empty.
def empty_narrow():
    rng = random.Random(111)
    shared = dict(kind=CONV, to_results=True, keep_weights=True, taps=3, ring_groups=2, out_channels=2, base=0,
                  depth=4, dilation=1)
    entries = [Entry(weight_half=0, **shared), Entry(weight_half=1, **shared)]

    def count(channel, tap, group):
        if 2 * tap + group in (0, 2, 5):
            return 0
        return rng.randint(2, 9)

    weights = [heavy_tensor(rng, 2, 3, 32), sparse_tensor(rng, 2, 3, 32, INT4, count)]
    return Case("empty_narrow", entries, weights, [None, None], [INT4, INT4], ["features", "features"],
                random_features(rng, 6, 32, low=20, high=100), frame_steps=6)


# The pointwise entry's window is the row that the last pass of the entry
# before it writes, so its first read must wait for that row to reach the banks.
def pointwise():
    rng = random.Random(112)
    first = Entry(kind=CONV, to_ring=True, dest=1, weight_half=0, keep_weights=True, taps=3, ring_groups=1,
                  out_channels=16, base=0, depth=4, dilation=1)
    second = Entry(kind=CONV, to_results=True, weight_half=1, keep_weights=True, taps=1, ring_groups=1,
                   out_channels=8, base=8, depth=2, dilation=1)
    first_weights = sparse_tensor(rng, 16, 3, 16, INT4, lambda channel, tap, group: rng.randint(1, 6))
    second_weights = sparse_tensor(rng, 8, 1, 16, INT4, lambda channel, tap, group: rng.randint(4, 12))
    for channel in range(8):
        second_weights[channel][0][8:16] = [rng.choice((-8, -5, 5, 7)) for _ in range(8)]
    return Case("pointwise", [first, second], [first_weights, second_weights], [None, None], [INT4, INT4],
                ["features", 0], random_features(rng, 6, 16), frame_steps=6)


# Full density with 64 inputs: each gate entry takes 8 passes of 8 positions
# of 4 value rows, which is exactly one buffer half.
def gated():
    rng = random.Random(113)
    shared = dict(base=0, depth=2, dilation=1, taps=1, out_channels=64)
    entries = [
        Entry(kind=GATE_R, hidden_input=True, ring_groups=4, weight_half=0, **shared),
        Entry(kind=GATE_Z, hidden_input=True, ring_groups=4, weight_half=1, **shared),
        Entry(kind=CAND_U, hidden_input=True, ring_groups=0, weight_half=0, **shared),
        Entry(kind=CAND_W, to_results=True, ring_groups=4, weight_half=1, **shared),
    ]
    formats = [INT4] * 4
    weights = [sparse_tensor(rng, 64, 1, 16 * entry.ring_groups, INT4, lambda channel, tap, group: 16)
               for entry in entries]
    hidden_weights = [[rows[0] for rows in sparse_tensor(rng, 64, 1, 64, INT4, lambda channel, tap, group: 16)]
                      for _ in range(3)] + [None]
    return Case("gated", entries, weights, hidden_weights, formats, ["features"] * 4,
                random_features(rng, 3, 64), frame_steps=3)


# A chain of seven single-pass entries with 1 to 7 outputs. Each entry with an
# odd count uses lane 2p of a pair p that the entry before it left idle, so
# the masks of its first position load while nothing else of the pair does.
def odd():
    rng = random.Random(114)
    entries = []
    for index in range(7):
        last = index == 6
        entries.append(Entry(kind=CONV, to_ring=not last, to_results=last, dest=0 if last else index + 1,
                             weight_half=index % 2, taps=2 if index == 0 else 1, ring_groups=1,
                             out_channels=index + 1, base=8 * index, depth=3 if index == 0 else 2, dilation=1))
    formats = [INT4, TERNARY] * 3 + [INT4]
    weights = [sparse_tensor(rng, entry.out_channels, entry.taps, entry.in_channels, formats[index],
                             lambda channel, tap, group: rng.randint(3, 12))
               for index, entry in enumerate(entries)]
    return Case("odd", entries, weights, [None] * 7, formats, ["features", 0, 1, 2, 3, 4, 5],
                random_features(rng, 4, 16), frame_steps=4)


# The reset gate's weights stay in half 0 while the other three entries take
# turns in half 1, and each step's features are in before the step before it
# ends. The first hidden read of every step after the first is then ready
# before the new h8 and waits for it at the head of the queue.
def resident():
    rng = random.Random(115)
    bias_channels = 4
    shared = dict(base=0, depth=2, dilation=1, taps=1, out_channels=64)
    entries = [
        Entry(kind=GATE_R, hidden_input=True, keep_weights=True, ring_groups=1, weight_half=0, **shared),
        Entry(kind=GATE_Z, hidden_input=True, ring_groups=1, weight_half=1, **shared),
        Entry(kind=CAND_U, hidden_input=True, ring_groups=0, weight_half=1, **shared),
        Entry(kind=CAND_W, to_results=True, ring_groups=1, weight_half=1, **shared),
    ]
    formats = [INT4, INT4, TERNARY, INT4]

    def count(channel, tap, group):
        return rng.randint(2, 6)

    weights = [sparse_tensor(rng, 64, 1, 16 * entry.ring_groups, formats[index], count)
               for index, entry in enumerate(entries)]
    hidden_weights = [[rows[0] for rows in sparse_tensor(rng, 64, 1, 64, formats[index], count)]
                      for index in range(3)] + [None]

    # Bias features as in the recurrent case, so that both gates reach both ends
    for unit in range(64):
        for gate, low, high in ((0, 0, 1), (1, 2, 3)):
            row = weights[gate][unit][0]
            for channel in range(bias_channels):
                if unit % 4 == low:
                    row[channel] = -8
                elif unit % 4 == high:
                    row[channel] = 7
                else:
                    row[channel] = 0
    features = random_features(rng, 6, 16)
    for values in features:
        values[0:bias_channels] = [127] * bias_channels
    case = Case("resident", entries, weights, hidden_weights, formats, ["features"] * 4, features,
                frame_steps=6)
    case.calibration_channels = {0: [unit for unit in range(64) if unit % 4 in (2, 3)],
                                 1: [unit for unit in range(64) if unit % 4 in (0, 1)]}
    return case


# Four taps at 16 inputs and at most four nonzeros per group, so every
# position takes one value row and a window read of another row falls in
# every issue cycle.
def window16():
    rng = random.Random(116)
    entry = Entry(kind=CONV, to_results=True, keep_weights=True, taps=4, ring_groups=1, out_channels=16,
                  base=0, depth=8, dilation=2)
    weights = sparse_tensor(rng, 16, 4, 16, INT4, lambda channel, tap, group: rng.randint(1, 4))
    return Case("window16", [entry], [weights], [None], [INT4], ["features"],
                random_features(rng, 10, 16), frame_steps=10)


# A gated recurrent step followed by a CONV entry whose weights stay resident
# in half 0 and that reads the new h8. In hidden_wait the entry has only the
# four hidden groups, so its first read waits for the h8 load. In hidden_late
# twenty ring issues (five taps of one full group) come first, so that read
# is issued after the hold. Every hidden group is full, which keeps the
# entry's row behind the h8 rows by more than their own eight cycles, and the
# CAND_W positions take two value rows each, so the CONV entry's first issue
# follows the last CAND_W issue without a gap.
def hidden_step(name, taps, ring_groups):
    rng = random.Random(117)
    shared = dict(base=0, depth=6, dilation=1, taps=1, out_channels=64)
    entries = [
        Entry(kind=GATE_R, hidden_input=True, ring_groups=1, weight_half=1, **shared),
        Entry(kind=GATE_Z, hidden_input=True, ring_groups=1, weight_half=1, **shared),
        Entry(kind=CAND_U, hidden_input=True, ring_groups=0, weight_half=1, **shared),
        Entry(kind=CAND_W, to_results=True, ring_groups=1, weight_half=1, **shared),
        Entry(kind=CONV, to_results=True, hidden_input=True, keep_weights=True, taps=taps, ring_groups=ring_groups,
              out_channels=8, weight_half=0, base=0, depth=6, dilation=1),
    ]
    formats = [INT4, INT4, TERNARY, INT4, INT4]

    def count(channel, tap, group):
        return rng.randint(1, 4)

    weights = [sparse_tensor(rng, entry.out_channels, entry.taps, entry.in_channels, formats[index], count)
               for index, entry in enumerate(entries[:3])]
    weights.append(sparse_tensor(rng, 64, 1, 16, INT4, lambda channel, tap, group: rng.randint(5, 8)))
    weights.append(sparse_tensor(rng, 8, taps, 16 * ring_groups, INT4, lambda channel, tap, group: 16))
    hidden_weights = [[rows[0] for rows in sparse_tensor(rng, 64, 1, 64, formats[index], count)]
                      for index in range(3)] + [None]
    hidden_weights.append([rows[0] for rows in sparse_tensor(rng, 8, 1, 64, INT4, lambda channel, tap, group: 16)])
    return Case(name, entries, weights, hidden_weights, formats, ["features"] * 5, random_features(rng, 3, 16),
                frame_steps=3)


def hidden_wait():
    return hidden_step("hidden_wait", taps=1, ring_groups=0)


def hidden_late():
    return hidden_step("hidden_late", taps=5, ring_groups=1)


# Exactly four nonzeros in every group of every lane, so each position takes
# one value row and the sequencer has to start a new position in every cycle.
def one_row():
    rng = random.Random(118)
    entry = Entry(kind=CONV, to_results=True, keep_weights=True, taps=3, ring_groups=4, out_channels=64,
                  base=0, depth=4, dilation=1)
    weights = sparse_tensor(rng, 64, 3, 64, INT4, lambda channel, tap, group: 4)
    return Case("one_row", [entry], [weights], [None], [INT4], ["features"],
                random_features(rng, 48, 64), frame_steps=48)


# Held layers of 64 positions with the same multiple of four nonzeros in
# every lane of a position, so no lane is padded. Four value rows per
# position fill a half with exactly 256 rows.
def held_rows(name, seed, count):
    rng = random.Random(seed)
    entry = Entry(kind=CONV, to_results=True, keep_weights=True, taps=2, ring_groups=4, out_channels=64,
                  base=0, depth=3, dilation=1)
    weights = sparse_tensor(rng, 64, 2, 64, INT4, lambda channel, tap, group: count(rng, channel // 8, tap, group))
    return Case(name, [entry], [weights], [None], [INT4], ["features"], random_features(rng, 8, 64), frame_steps=8)


def three_rows():
    return held_rows("three_rows", 119, lambda rng, pass_index, tap, group: 12)


def four_rows():
    return held_rows("four_rows", 120, lambda rng, pass_index, tap, group: 16)


# One to four value rows, drawn once for each position of each pass
def row_mix():
    counts = {}

    def count(rng, pass_index, tap, group):
        if (pass_index, tap, group) not in counts:
            counts[pass_index, tap, group] = rng.choice((4, 8, 12, 16))
        return counts[pass_index, tap, group]

    return held_rows("row_mix", 121, count)


# One ring group at one value row per position, so a window read falls with
# every issue and each pass has only eight positions. The region has the
# minimum depth of (K-1)d + 2 slots.
def one_group():
    rng = random.Random(122)
    entry = Entry(kind=CONV, to_results=True, keep_weights=True, taps=8, ring_groups=1, out_channels=64,
                  base=0, depth=9, dilation=1)
    weights = sparse_tensor(rng, 64, 8, 16, INT4, lambda channel, tap, group: 4)
    return Case("one_group", [entry], [weights], [None], [INT4], ["features"],
                random_features(rng, 48, 16), frame_steps=48)


# Four entries of one pass with 1, 3, 5 and 7 outputs, each reading the
# features. Lane 0, 2, 4 or 6 is then alone in its pair, and that pair is idle
# in the entry before it (lane 0's at the frame start), so the masks of the
# entry's first positions load while nothing else of the pair does. Every
# position of every lane draws its own mask.
def lone_lanes():
    rng = random.Random(123)
    entries = [Entry(kind=CONV, to_results=True, weight_half=index % 2, taps=2, ring_groups=2,
                     out_channels=2 * index + 1, base=0, depth=3, dilation=1) for index in range(4)]
    weights = [sparse_tensor(rng, entry.out_channels, entry.taps, entry.in_channels, INT4,
                             lambda channel, tap, group: rng.randint(3, 12))
               for entry in entries]
    return Case("lone_lanes", entries, weights, [None] * 4, [INT4] * 4, ["features"] * 4,
                random_features(rng, 2, 32), frame_steps=2)


# Fifteen ring groups take eight rows per slot. The feature entry has three
# taps at the minimum depth, so the spare slot is the one its oldest tap read
# in the step before. The entry after it reads those 16 outputs from a region
# of the same width, whose other groups nothing writes, so they stay zero.
def ring_groups_15():
    rng = random.Random(124)
    first = Entry(kind=CONV, relu=True, to_results=True, to_ring=True, dest=1, weight_half=0, keep_weights=True,
                  taps=3, ring_groups=15, out_channels=16, base=8, depth=6, dilation=2)
    second = Entry(kind=CONV, to_results=True, weight_half=1, keep_weights=True, taps=2, ring_groups=15,
                   out_channels=8, base=64, depth=3, dilation=1)
    first_weights = sparse_tensor(rng, 16, 3, 240, INT4, lambda channel, tap, group: rng.randint(1, 6))
    second_weights = sparse_tensor(rng, 8, 2, 240, INT4, lambda channel, tap, group: rng.randint(2, 8))
    return Case("ring_groups_15", [first, second], [first_weights, second_weights], [None, None], [INT4, INT4],
                ["features", 0], random_features(rng, 10, 240), frame_steps=5, frames=2)


# One tap over fifteen ring groups in a region of four slots, so the next
# step's beats land while the step reads its own slot. Each of the four
# passes reads every window again.
def ring_groups_15_pointwise():
    rng = random.Random(125)
    entry = Entry(kind=CONV, to_results=True, keep_weights=True, taps=1, ring_groups=15, out_channels=32,
                  base=200, depth=4, dilation=1)
    weights = sparse_tensor(rng, 32, 1, 240, INT4, lambda channel, tap, group: rng.randint(2, 10))
    return Case("ring_groups_15_pointwise", [entry], [weights], [None], [INT4], ["features"],
                random_features(rng, 8, 240), frame_steps=8)


BUILDERS = [sustained, narrow, dilated, chain, cin16, recurrent, reload, queue, long, empty, empty_narrow, pointwise,
            gated, odd, resident, window16, hidden_wait, hidden_late, one_row, three_rows, four_rows, row_mix,
            one_group, lone_lanes, ring_groups_15, ring_groups_15_pointwise]


def build_cases():
    cases = []
    for builder in BUILDERS:
        case = builder()
        calibrate(case)
        cases.append(case)
    return cases
