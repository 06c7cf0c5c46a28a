from collections import deque

from model import arithmetic
from model.entry import (ADDRESS_CTRL, ADDRESS_FRAME_STEPS, ADDRESS_IRQ_ENABLE, ADDRESS_LAYER_COUNT, ADDRESS_STATUS,
                         ADDRESS_TABLE, CAND_U, CAND_W, CONV, GATE_R, GATE_Z, LANES, Entry)

BANKS = 4
ROWS = 256
TERNARY_VALUES = {0: 0, 1: 1, 2: 0, 3: -1}


class DeadlockError(Exception):
    pass


def signed4(value):
    return value - 16 if value & 8 else value


def row_bytes(word):
    return [((word >> (8 * index)) & 255) for index in range(8)]


def signed8(value):
    return value - 256 if value & 128 else value


def pack_row(values):
    word = 0
    for index, value in enumerate(values):
        word |= (value & 255) << (8 * index)
    return word


class Engine:
    def __init__(self):
        self.reset()

    def reset(self):
        self.ring = [[0] * ROWS for _ in range(BANKS)]
        self.mask_buffer = [[0] * ROWS for _ in range(2)]
        self.value_buffer = [[0] * ROWS for _ in range(2)]
        self.half_full = [False, False]
        self.table = [[0, 0, 0] for _ in range(8)]
        self.frame_steps = 1
        self.layer_count = 1
        self.slot = [0] * 8
        self.hidden16 = [0] * 64
        self.hidden8 = [0] * 64
        self.reset_gate = [0] * 64
        self.update_gate = [0] * 64
        self.candidate_hidden = [0] * 64
        self.done = False
        self.table_error = False
        self.stream_error = False
        self.irq_enable = 1
        self.step_count = 0
        self.weight_beats = deque()
        self.feature_beats = deque()
        self.results = []
        self.multiplied = 0
        self.issues = 0

    def clear(self):
        self.ring = [[0] * ROWS for _ in range(BANKS)]
        self.slot = [0] * 8
        self.hidden16 = [0] * 64
        self.hidden8 = [0] * 64

    # REGISTER PORT

    def write_register(self, address, data):
        if address == ADDRESS_CTRL:
            if data & 2:
                self.clear()
            if data & 1:
                self.run_frame()
        elif address == ADDRESS_STATUS:
            if data & 2:
                self.done = False
            if data & 4:
                self.table_error = False
            if data & 8:
                self.stream_error = False
        elif address == ADDRESS_IRQ_ENABLE:
            self.irq_enable = data & 3
        elif address == ADDRESS_FRAME_STEPS:
            self.frame_steps = data & 0xFFFF
        elif address == ADDRESS_LAYER_COUNT:
            if 1 <= data & 15 <= 8:
                self.layer_count = data & 15
            else:
                self.table_error = True
        elif ADDRESS_TABLE <= address < ADDRESS_TABLE + 32:
            index = (address - ADDRESS_TABLE) // 4
            word = (address - ADDRESS_TABLE) % 4
            if word == 0:
                if data & 7 > CAND_W:
                    self.table_error = True
                    return
                self.table[index][0] = data & 0x077FFFFF
            elif word == 1:
                self.table[index][1] = data & 0xFFFFFF
                self.slot[index] = 0
            elif word == 2:
                self.table[index][2] = data & 0x1FFFFF

    def read_register(self, address):
        if address == ADDRESS_STATUS:
            return self.done << 1 | self.table_error << 2 | self.stream_error << 3
        if address == ADDRESS_IRQ_ENABLE:
            return self.irq_enable
        raise ValueError(f"the model does not read address {address:#05x}")

    def interrupt(self):
        """The level that cfg_irq follows."""
        error = self.table_error or self.stream_error
        return (self.done and self.irq_enable & 1 != 0) or (error and self.irq_enable & 2 != 0)

    def entry(self, index):
        return Entry.from_words(*self.table[index])

    # WEIGHT DECODER

    def decode_packet(self):
        beats = []
        while True:
            if not self.weight_beats:
                raise DeadlockError("weight stream ended inside a packet")
            last, data = self.weight_beats.popleft()
            beats.append(data)
            if last:
                break
        header = beats[0]
        half = header & 1
        ternary = header >> 1 & 1
        mask_rows = (header >> 8 & 255) + 1
        if self.half_full[half]:
            raise DeadlockError(f"packet for half {half} while it is full")
        words = [(data >> (16 * index)) & 0xFFFF for data in beats[1:] for index in range(8)]

        position = 0
        value_row = 0
        for mask_row in range(mask_rows):
            masks = []
            lane_values = []
            for lane in range(LANES):
                if position >= len(words):
                    self.stream_error = True
                    return
                mask = words[position]
                position += 1
                count = bin(mask).count("1")
                per_word = 8 if ternary else 4
                word_count = (count + per_word - 1) // per_word
                if position + word_count > len(words):
                    self.stream_error = True
                    return
                values = []
                for word in words[position:position + word_count]:
                    for slot in range(per_word):
                        if ternary:
                            values.append(TERNARY_VALUES[(word >> (2 * slot)) & 3])
                        else:
                            values.append(signed4((word >> (4 * slot)) & 15))
                position += word_count
                masks.append(mask)
                lane_values.append(values[:count])
            self.mask_buffer[half][mask_row] = sum(mask << (16 * lane) for lane, mask in enumerate(masks))
            busiest = max(len(values) for values in lane_values)
            for cycle in range(max(1, (busiest + 3) // 4)):
                if value_row >= ROWS:
                    self.stream_error = True
                    return
                row = 0
                for lane, values in enumerate(lane_values):
                    for slot, value in enumerate(values[4 * cycle:4 * cycle + 4]):
                        row |= (value & 15) << (16 * lane + 4 * slot)
                self.value_buffer[half][value_row] = row
                value_row += 1

        # Only padding may follow the last word, in the same beat.
        if len(words) - position >= 8:
            self.stream_error = True
            return
        self.half_full[half] = True

    def wait_for_half(self, half):
        while not self.half_full[half]:
            if not self.weight_beats:
                raise DeadlockError(f"half {half} needed but the weight stream is empty")
            self.decode_packet()

    # RING

    def read_window(self, row):
        window = []
        for bank in range(BANKS):
            window += row_bytes(self.ring[bank][row])
        return window

    def write_ring(self, entry_index, window, bank, word):
        entry = self.entry(entry_index)
        row = entry.base + self.slot[entry_index] * entry.rows_per_slot + window
        self.ring[bank][row & 255] = word

    def write_features(self):
        first = self.entry(0)
        spare = (self.slot[0] + 1) % first.depth
        for beat in range(2 * first.ring_groups):
            if not self.feature_beats:
                raise DeadlockError("feature stream ended")
            row = first.base + spare * first.rows_per_slot + beat // 4
            self.ring[beat % 4][row & 255] = self.feature_beats.popleft()

    def operand_window(self, entry_index, entry, position):
        source, tap, group = position
        if source == "hidden":
            start = 32 * (group // 2) + 16 * (group % 2)
            return [value & 255 for value in self.hidden8[start:start + 16]]
        slot = (self.slot[entry_index] - tap * entry.dilation) % entry.depth
        row = entry.base + slot * entry.rows_per_slot + group // 2
        return self.read_window(row & 255)[16 * (group % 2):16 * (group % 2) + 16]

    # SEQUENCER

    def run_frame(self):
        self.step_count = 0
        for _ in range(max(1, self.frame_steps)):
            self.run_step()
            self.step_count += 1
        self.done = True

    def run_step(self):
        self.write_features()
        for index in range(8):
            depth = self.entry(index).depth
            self.slot[index] = (self.slot[index] + 1) % depth if depth else 0
        for index in range(self.layer_count):
            self.run_entry(index)

    def run_entry(self, index):
        entry = self.entry(index)
        half = entry.weight_half
        self.wait_for_half(half)
        positions = entry.positions()
        mask_row = 0
        value_row = 0
        for pass_index in range(entry.passes):
            accumulators = [0] * LANES
            for position in positions:
                masks = [(self.mask_buffer[half][mask_row] >> (16 * lane)) & 0xFFFF for lane in range(LANES)]
                mask_row += 1
                window = [signed8(value) for value in self.operand_window(index, entry, position)]
                picks = [[channel for channel in range(16) if mask >> channel & 1] for mask in masks]
                busiest = max(len(lane_picks) for lane_picks in picks)
                for cycle in range(max(1, (busiest + 3) // 4)):
                    row = self.value_buffer[half][value_row]
                    value_row += 1
                    self.issues += 1
                    for lane in range(LANES):
                        total = 0
                        for slot, channel in enumerate(picks[lane][4 * cycle:4 * cycle + 4]):
                            weight = signed4((row >> (16 * lane + 4 * slot)) & 15)
                            total += window[channel] * weight
                            self.multiplied += 1
                        accumulators[lane] = arithmetic.wrap24(accumulators[lane] + total)
            busy_lanes = min(LANES, entry.out_channels - LANES * pass_index)
            relu = entry.relu and entry.kind == CONV
            outputs = [arithmetic.requantize(accumulators[lane], entry.scale, entry.shift, relu)
                       if lane < busy_lanes else 0 for lane in range(LANES)]
            self.pass_result(index, entry, pass_index, outputs)

        if entry.kind == CAND_W:
            self.hidden8 = [arithmetic.saturate8((value + 64) >> 7) for value in self.hidden16]
            for row_index in range(8):
                word = pack_row(self.hidden8[8 * row_index:8 * row_index + 8])
                if entry.to_results:
                    self.results.append(word)
                if entry.to_ring:
                    self.write_ring(entry.dest, row_index // 4, row_index % 4, word)
        if not entry.keep_weights:
            self.half_full[half] = False

    def pass_result(self, index, entry, pass_index, outputs):
        channels = range(LANES * pass_index, LANES * pass_index + LANES)
        if entry.kind == CONV:
            word = pack_row(outputs)
            if entry.to_results:
                self.results.append(word)
            if entry.to_ring:
                self.write_ring(entry.dest, pass_index // 4, pass_index % 4, word)
        elif entry.kind == GATE_R:
            for channel, value in zip(channels, outputs):
                self.reset_gate[channel] = value
        elif entry.kind == GATE_Z:
            for channel, value in zip(channels, outputs):
                self.update_gate[channel] = value
        elif entry.kind == CAND_U:
            for channel, value in zip(channels, outputs):
                self.candidate_hidden[channel] = value
        elif entry.kind == CAND_W:
            for channel, value in zip(channels, outputs):
                self.hidden16[channel], _ = arithmetic.gru_combine(
                    self.reset_gate[channel], self.update_gate[channel],
                    self.candidate_hidden[channel], value, self.hidden16[channel])

    # CASE RUN

    def run_case(self, writes, weight_beats, feature_beats, frames):
        self.weight_beats.extend(weight_beats)
        self.feature_beats.extend(feature_beats)
        for address, data in writes:
            self.write_register(address, data)
        for _ in range(frames):
            self.write_register(ADDRESS_CTRL, 1)
        return self.results
