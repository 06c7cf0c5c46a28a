import math

ACCUMULATOR_BITS = 24
ONE = 16384


def wrap(value, bits):
    half = 1 << (bits - 1)
    return ((value + half) % (1 << bits)) - half


def wrap24(value):
    return wrap(value, ACCUMULATOR_BITS)


def saturate8(value):
    return max(-128, min(127, value))


def requantize(accumulator, scale, shift, relu=False):
    product = wrap24(accumulator) * scale
    if shift > 0:
        product += 1 << (shift - 1)
    result = saturate8(product >> shift)
    if relu:
        result = max(result, 0)
    return result


# PIECEWISE-LINEAR FUNCTIONS

def logistic(x):
    return 1.0 / (1.0 + math.exp(-x))


def make_table(function):
    return [math.floor(ONE * function(point - 8) + 0.5) for point in range(17)]


SIGMOID_TABLE = make_table(logistic)
TANH_TABLE = make_table(math.tanh)


def piecewise_linear(table, activation):
    segment = (activation + 128) >> 4
    offset = (activation + 128) & 15
    start = table[segment]
    step = table[segment + 1] - start
    return start + ((step * offset + 8) >> 4)


def sigmoid(activation):
    return piecewise_linear(SIGMOID_TABLE, activation)


def tanh(activation):
    return piecewise_linear(TANH_TABLE, activation)


# GRU COMBINE

def gru_combine(reset_pre, update_pre, candidate_hidden, candidate_input, hidden16):
    reset_gate = sigmoid(reset_pre)
    update_gate = sigmoid(update_pre)
    candidate = saturate8(candidate_input + ((reset_gate * candidate_hidden + 8192) >> 14))
    new_state = tanh(candidate)
    hidden16 = ((ONE - update_gate) * new_state + update_gate * hidden16 + 8192) >> 14
    hidden8 = saturate8((hidden16 + 64) >> 7)
    return hidden16, hidden8
