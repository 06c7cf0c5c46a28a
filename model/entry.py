from dataclasses import dataclass

CONV = 0
GATE_R = 1
GATE_Z = 2
CAND_U = 3
CAND_W = 4

ADDRESS_ID = 0x000
ADDRESS_CTRL = 0x001
ADDRESS_STATUS = 0x002
ADDRESS_FRAME_STEPS = 0x003
ADDRESS_LAYER_COUNT = 0x004
ADDRESS_STEP_COUNT = 0x005
ADDRESS_IRQ_ENABLE = 0x006
ADDRESS_TABLE = 0x100

HIDDEN_GROUPS = 4
LANES = 8


@dataclass
class Entry:
    kind: int = CONV
    relu: bool = False
    to_results: bool = False
    to_ring: bool = False
    weight_half: int = 0
    keep_weights: bool = False
    hidden_input: bool = False
    taps: int = 1
    ring_groups: int = 1
    out_channels: int = 8
    dest: int = 0
    base: int = 0
    depth: int = 2
    dilation: int = 1
    scale: int = 1
    shift: int = 0

    @property
    def in_channels(self):
        return 16 * self.ring_groups

    @property
    def passes(self):
        return (self.out_channels + LANES - 1) // LANES

    @property
    def rows_per_slot(self):
        return (self.ring_groups + 1) // 2

    def positions(self):
        positions = [("ring", tap, group) for tap in range(self.taps) for group in range(self.ring_groups)]
        if self.hidden_input:
            positions += [("hidden", 0, group) for group in range(HIDDEN_GROUPS)]
        return positions

    def words(self):
        config = (self.kind
                  | int(self.relu) << 3
                  | int(self.to_results) << 4
                  | int(self.to_ring) << 5
                  | self.weight_half << 6
                  | int(self.keep_weights) << 7
                  | int(self.hidden_input) << 8
                  | (self.taps - 1) << 9
                  | self.ring_groups << 12
                  | (self.out_channels - 1) << 16
                  | self.dest << 24)
        ring = self.base | self.depth << 8 | self.dilation << 16
        quant = self.scale | self.shift << 16
        return [config, ring, quant]

    @classmethod
    def from_words(cls, config, ring, quant):
        return cls(kind=config & 7,
                   relu=bool(config >> 3 & 1),
                   to_results=bool(config >> 4 & 1),
                   to_ring=bool(config >> 5 & 1),
                   weight_half=config >> 6 & 1,
                   keep_weights=bool(config >> 7 & 1),
                   hidden_input=bool(config >> 8 & 1),
                   taps=(config >> 9 & 7) + 1,
                   ring_groups=config >> 12 & 15,
                   out_channels=(config >> 16 & 127) + 1,
                   dest=config >> 24 & 7,
                   base=ring & 255,
                   depth=ring >> 8 & 255,
                   dilation=ring >> 16 & 255,
                   scale=quant & 0xFFFF,
                   shift=quant >> 16 & 31)


def setup_writes(entries, frame_steps):
    writes = []
    for index, entry in enumerate(entries):
        for word, data in enumerate(entry.words()):
            writes.append((ADDRESS_TABLE + 4 * index + word, data))
    writes.append((ADDRESS_FRAME_STEPS, frame_steps))
    writes.append((ADDRESS_LAYER_COUNT, len(entries)))
    return writes
