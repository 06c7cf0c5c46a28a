import os
import random
import re
import sys
import tempfile

from model import arithmetic, reference
from model.cases import build_cases
from model.engine import Engine
from model.entry import ADDRESS_IRQ_ENABLE, ADDRESS_LAYER_COUNT, ADDRESS_STATUS, GATE_R, GATE_Z
from model.gen_cases import CASES_FOLDER, COMMAND, case_files, pack_row

failures = []


def check(name, condition, detail=""):
    if not condition:
        failures.append(name)
        print(f"FAIL {name} {detail}")


# ARITHMETIC

def check_requantizer():
    vectors = [
        # accumulator, scale, shift, relu, expected
        (3, 1, 1, False, 2),
        (-3, 1, 1, False, -1),
        (-5, 1, 1, False, -2),
        (7, 3, 0, False, 21),
        (200, 1, 0, False, 127),
        (-200, 1, 0, False, -128),
        (-50, 1, 0, True, 0),
        (-1, 0x8000, 15, False, -1),
        (100, 0xFFFF, 16, False, 100),
        (0x7FFFFF, 0xFFFF, 31, False, 127),
        (-0x800000, 0xFFFF, 31, False, -128),
        (1000, 0x1234, 17, False, 36),
    ]
    for accumulator, scale, shift, relu, expected in vectors:
        value = arithmetic.requantize(accumulator, scale, shift, relu)
        check("requantize", value == expected, f"{accumulator} {scale} {shift} {relu}: {value} != {expected}")
    check("wrap24", arithmetic.wrap24(0x800000) == -0x800000 and arithmetic.wrap24(-0x800001) == 0x7FFFFF)

    rng = random.Random(1)
    for _ in range(20000):
        accumulator = rng.randrange(-2 ** 23, 2 ** 23)
        scale = rng.randrange(65536)
        shift = rng.randrange(32)
        if rng.random() < 0.5:
            scale = 1
            shift = rng.randrange(1, 5)
            accumulator = rng.randrange(-200, 200)
        relu = rng.random() < 0.3
        value = arithmetic.requantize(accumulator, scale, shift, relu)
        expected = reference.requantize(accumulator, scale, shift, relu)
        if value != expected:
            check("requantize random", False, f"{accumulator} {scale} {shift}: {value} != {expected}")
            break


def check_piecewise_linear():
    sigmoid_table = arithmetic.SIGMOID_TABLE
    tanh_table = arithmetic.TANH_TABLE
    check("sigmoid table middle", sigmoid_table[8] == 8192)
    check("tanh table ends", tanh_table[0] == -16384 and tanh_table[8] == 0 and tanh_table[16] == 16384)
    check("sigmoid symmetry", all(sigmoid_table[point] + sigmoid_table[16 - point] == 16384 for point in range(17)))
    check("tanh symmetry", all(tanh_table[point] == -tanh_table[16 - point] for point in range(17)))
    check("sigmoid at 0.5", arithmetic.sigmoid(8) == 10085, str(arithmetic.sigmoid(8)))
    check("sigmoid at -8", arithmetic.sigmoid(-128) == 5)
    for activation in range(-128, 128):
        check("sigmoid", arithmetic.sigmoid(activation) == reference.sigmoid(activation), str(activation))
        check("tanh", arithmetic.tanh(activation) == reference.tanh(activation), str(activation))


def rtl_table(text, name):
    match = re.search(name + r"\s*\[17\]\s*=\s*'\{(.*?)\};", text, re.S)
    if not match:
        return None
    return [int(number.replace("16'sd", "")) for number in re.findall(r"-?16'sd\d+", match.group(1))]


def check_rtl_tables():
    path = os.path.join(os.path.dirname(CASES_FOLDER), "..", "rtl", "pwl_function.sv")
    if not os.path.exists(path):
        check("RTL tables present", False, path)
        return
    with open(path) as handle:
        text = handle.read()
    check("RTL sigmoid table", rtl_table(text, "SIGMOID_POINT") == arithmetic.SIGMOID_TABLE)
    check("RTL tanh table", rtl_table(text, "TANH_POINT") == arithmetic.TANH_TABLE)


def check_combine():
    rng = random.Random(2)
    for _ in range(5000):
        reset_pre, update_pre, candidate_hidden, candidate_input = (rng.randint(-128, 127) for _ in range(4))
        hidden16 = rng.randint(-16384, 16384)
        network = reference.Network([], [], [], [])
        network.hidden16 = [hidden16] * 64
        network.update_hidden([reset_pre] * 64, [update_pre] * 64, [candidate_hidden] * 64, [candidate_input] * 64)
        value = arithmetic.gru_combine(reset_pre, update_pre, candidate_hidden, candidate_input, hidden16)
        expected = (network.hidden16[0], network.hidden8[0])
        if value != expected:
            check("gru combine", False, f"{value} != {expected}")
            break


# CASES

def check_case(case, folder):
    files, engine = case_files(case)
    rows, network = case.reference_rows()
    expected = [f"{pack_row(row):016X}" for row in rows]
    check(f"{case.name} results", files["results.memh"] == expected,
          f"{sum(a != b for a, b in zip(files['results.memh'], expected))} rows differ, "
          f"{len(files['results.memh'])} against {len(expected)}")
    check(f"{case.name} multiplied", engine.multiplied == case.nonzeros_per_step() * case.steps)
    check(f"{case.name} no stream error", not engine.stream_error and not engine.table_error)
    check(f"{case.name} weights consumed", not engine.weight_beats and not engine.feature_beats)

    regions = {}
    for index, entry in enumerate(case.entries):
        check(f"{case.name} entry {index} depth", entry.depth >= (entry.taps - 1) * entry.dilation + 2)
        if entry.to_ring:
            regions.setdefault(entry.dest, set()).add(index)
    regions.setdefault(0, set()).add("features")
    rows_of = {}
    for reader, writers in regions.items():
        entry = case.entries[reader]
        rows_of[reader] = set(range(entry.base, entry.base + entry.depth * entry.rows_per_slot))
        check(f"{case.name} region {reader} fits", max(rows_of[reader]) < 256)
    for first in rows_of:
        for second in rows_of:
            if first < second:
                check(f"{case.name} regions {first} and {second} apart", not rows_of[first] & rows_of[second])

    values = [value for row in rows for value in row]
    saturated = sum(1 for value in values if value in (-128, 127)) / len(values)
    check(f"{case.name} spread", saturated < 0.3 and len(set(values)) > 10,
          f"saturated {saturated:.2f}, distinct {len(set(values))}")

    for index, entry in enumerate(case.entries):
        if entry.kind in (GATE_R, GATE_Z):
            pre = [reference.requantize(total, entry.scale, entry.shift, False)
                   for totals in network.accumulators[index] for total in totals]
            check(f"{case.name} gate {index} reaches both ends", min(pre) <= -100 and max(pre) >= 100,
                  f"{min(pre)} {max(pre)}")

    for name, lines in files.items():
        path = os.path.join(folder, case.name, name)
        if not os.path.exists(path):
            check(f"{case.name} {name} present", False, path)
            continue
        with open(path) as handle:
            written = handle.read().splitlines()
        check(f"{case.name} {name} up to date", written == [f"// Generated by {COMMAND}"] + lines)


# INTERRUPT

def check_interrupt():
    engine = Engine()
    check("IRQ_ENABLE reset value", engine.read_register(ADDRESS_IRQ_ENABLE) == 1)
    engine.write_register(ADDRESS_IRQ_ENABLE, 0xFFFFFFFF)
    check("IRQ_ENABLE bits 31:2", engine.read_register(ADDRESS_IRQ_ENABLE) == 3)
    for enable in range(4):
        for done, table_error, stream_error in [(d, t, s) for d in (0, 1) for t in (0, 1) for s in (0, 1)]:
            engine.write_register(ADDRESS_IRQ_ENABLE, enable)
            engine.done, engine.table_error, engine.stream_error = bool(done), bool(table_error), bool(stream_error)
            expected = bool(done and enable & 1 or (table_error or stream_error) and enable & 2)
            check(f"interrupt enable {enable} done {done} errors {table_error}{stream_error}",
                  engine.interrupt() == expected)
    engine.reset()
    engine.write_register(ADDRESS_LAYER_COUNT, 0)
    check("dropped write without error enable", engine.read_register(ADDRESS_STATUS) == 4 and not engine.interrupt())
    engine.write_register(ADDRESS_IRQ_ENABLE, 2)
    check("table error interrupt", engine.interrupt())
    engine.write_register(ADDRESS_STATUS, 4)
    check("table error cleared", engine.read_register(ADDRESS_STATUS) == 0 and not engine.interrupt())
    engine.reset()
    check("IRQ_ENABLE after reset", engine.read_register(ADDRESS_IRQ_ENABLE) == 1)


def main():
    folder = sys.argv[1] if len(sys.argv) > 1 else CASES_FOLDER
    check_requantizer()
    check_interrupt()
    check_piecewise_linear()
    check_rtl_tables()
    check_combine()
    cases = build_cases()
    for case in cases:
        check_case(case, folder)
    if failures:
        print(f"SELFTEST FAIL {len(failures)} checks")
        sys.exit(1)
    print(f"SELFTEST PASS arithmetic, tables, combine, interrupt and {len(cases)} cases")


if __name__ == "__main__":
    main()
