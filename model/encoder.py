from model.entry import LANES

INT4 = 0
TERNARY = 1

TERNARY_CODES = {0: 0, 1: 1, -1: 3}


def lane_groups(entry, weights, hidden_weights, pass_index, position):
    source, tap, group = position
    groups = []
    for lane in range(LANES):
        channel = LANES * pass_index + lane
        if channel >= entry.out_channels:
            groups.append([0] * 16)
        elif source == "ring":
            groups.append(list(weights[channel][tap][16 * group:16 * group + 16]))
        else:
            groups.append(list(hidden_weights[channel][16 * group:16 * group + 16]))
    return groups


def mask_rows(entry, weights, hidden_weights):
    for pass_index in range(entry.passes):
        for position in entry.positions():
            yield lane_groups(entry, weights, hidden_weights, pass_index, position)


def check_value(value, weight_format):
    if weight_format == TERNARY and value not in (-1, 0, 1):
        raise ValueError(f"ternary weight {value}")
    if not -8 <= value <= 7:
        raise ValueError(f"INT4 weight {value}")


def pack_values(values, weight_format):
    words = []
    per_word = 8 if weight_format == TERNARY else 4
    for start in range(0, len(values), per_word):
        word = 0
        for slot, value in enumerate(values[start:start + per_word]):
            if weight_format == TERNARY:
                word |= TERNARY_CODES[value] << (2 * slot)
            else:
                word |= (value & 15) << (4 * slot)
        words.append(word)
    return words


def encode_packet(entry, weights, hidden_weights, weight_format):
    words = []
    mask_row_count = 0
    value_row_count = 0
    for groups in mask_rows(entry, weights, hidden_weights):
        mask_row_count += 1
        busiest = 0
        for group in groups:
            mask = 0
            values = []
            for channel, value in enumerate(group):
                check_value(value, weight_format)
                if value != 0:
                    mask |= 1 << channel
                    values.append(value)
            words.append(mask)
            words += pack_values(values, weight_format)
            busiest = max(busiest, len(values))
        value_row_count += max(1, (busiest + 3) // 4)
    if mask_row_count > 256 or value_row_count > 256:
        raise ValueError(f"packet too large: {mask_row_count} mask rows, {value_row_count} value rows")

    header = entry.weight_half | weight_format << 1 | (mask_row_count - 1) << 8
    beats = [header]
    for start in range(0, len(words), 8):
        data = 0
        for index, word in enumerate(words[start:start + 8]):
            data |= word << (16 * index)
        beats.append(data)
    last = len(beats) - 1
    return [(index == last, data) for index, data in enumerate(beats)]


def nonzero_count(entry, weights, hidden_weights):
    count = 0
    for groups in mask_rows(entry, weights, hidden_weights):
        for group in groups:
            count += sum(1 for value in group if value != 0)
    return count
