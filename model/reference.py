import math
from fractions import Fraction

from model.entry import CAND_U, CAND_W, CONV, GATE_R, GATE_Z, LANES


def saturate(value):
    return max(-128, min(127, value))


def requantize(accumulator, scale, shift, relu):
    value = saturate(math.floor(Fraction(accumulator * scale, 2 ** shift) + Fraction(1, 2)))
    return max(value, 0) if relu else value


def table_point(function, point):
    return math.floor(16384 * function(point - 8) + 0.5)


def interpolate(function, activation):
    segment, offset = divmod(activation + 128, 16)
    start = table_point(function, segment)
    end = table_point(function, segment + 1)
    return start + math.floor(Fraction((end - start) * offset, 16) + Fraction(1, 2))


def sigmoid(activation):
    return interpolate(lambda x: 1 / (1 + math.exp(-x)), activation)


def tanh(activation):
    return interpolate(math.tanh, activation)


def round_q14(value):
    return math.floor(Fraction(value, 16384) + Fraction(1, 2))


# Dot products over time, without the engine's memories
class Network:

    def __init__(self, entries, weights, hidden_weights, sources):
        self.entries = entries
        self.weights = weights
        self.hidden_weights = hidden_weights
        self.sources = sources
        self.history = [[] for _ in entries]
        self.hidden16 = [0] * 64
        self.hidden8 = [0] * 64
        self.accumulators = [[] for _ in entries]

    def input_at(self, index, time):
        if time < 0:
            return [0] * self.entries[index].in_channels
        return self.history[index][time]

    def accumulate(self, index, time):
        entry = self.entries[index]
        weights = self.weights[index]
        hidden_weights = self.hidden_weights[index]
        totals = []
        for channel in range(entry.out_channels):
            total = 0
            for tap in range(entry.taps):
                inputs = self.input_at(index, time - tap * entry.dilation)
                total += sum(weight * value for weight, value in zip(weights[channel][tap], inputs))
            if entry.hidden_input:
                total += sum(weight * value for weight, value in zip(hidden_weights[channel], self.hidden8))
            totals.append(total)
        self.accumulators[index].append(totals)
        return totals

    def step(self, features):
        time = len(self.history[0])
        rows = []
        outputs = {}
        for index, entry in enumerate(self.entries):
            source = self.sources[index]
            inputs = features if source == "features" else outputs[source]
            self.history[index].append(list(inputs[:entry.in_channels]))
            totals = self.accumulate(index, time)
            relu = entry.relu and entry.kind == CONV
            values = [requantize(total, entry.scale, entry.shift, relu) for total in totals]
            outputs[index] = values
            if entry.kind == CONV and entry.to_results:
                padded = values + [0] * (LANES * entry.passes - len(values))
                rows += [padded[start:start + LANES] for start in range(0, len(padded), LANES)]
            if entry.kind == CAND_W:
                kinds = {self.entries[other].kind: outputs[other] for other in outputs}
                self.update_hidden(kinds[GATE_R], kinds[GATE_Z], kinds[CAND_U], values)
                outputs[index] = list(self.hidden8)
                if entry.to_results:
                    rows += [self.hidden8[start:start + LANES] for start in range(0, 64, LANES)]
        return rows

    def update_hidden(self, reset_pre, update_pre, candidate_hidden, candidate_input):
        for unit in range(64):
            reset_gate = sigmoid(reset_pre[unit])
            update_gate = sigmoid(update_pre[unit])
            candidate = saturate(candidate_input[unit] + round_q14(reset_gate * candidate_hidden[unit]))
            new_state = tanh(candidate)
            self.hidden16[unit] = round_q14((16384 - update_gate) * new_state + update_gate * self.hidden16[unit])
        self.hidden8 = [saturate(math.floor(Fraction(value, 128) + Fraction(1, 2))) for value in self.hidden16]
