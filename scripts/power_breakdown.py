"""Standard-cell power of a final netlist by class and by unit, from per-instance power tables."""

import argparse
import collections
import re
import sys
from pathlib import Path

SEQUENTIAL = ("SDF", "DFF", "ASYNC", "DHL", "DLL")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP", "FILLERxp5")
OUTPUT_PINS = {"Y", "GCLK", "QN", "Q", "CON", "SN", "H", "L"}
CLASSES = ("clock buffers", "unit gates", "leaf gates", "flops", "logic")
UNIT_GATE = re.compile(r"^u_clock_control\.(?:\w+\[(\d+)\]\.)?u_(\w+)_gate\.u_cell$")


def read_netlist(path):
    text = Path(path).read_text()
    body = text[text.index(");", text.index("module ")) + 2:]
    instances = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", body, re.S | re.M):
        cell, name, pins = match.groups()
        if cell in ("input", "output", "wire", "assign", "inout"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins):
            connections[pin] = net.replace("\\", "").strip()
        instances[name.replace("\\", "").strip()] = (cell, connections)
    if not instances:
        raise SystemExit(f"no instances read from {path}")
    return instances


def read_table(path, instances):
    power = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise SystemExit(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                power[fields[0]] = tuple(float(value) for value in fields[2:6])
                if len(fields) != 6:
                    raise ValueError
            except (ValueError, IndexError):
                raise SystemExit(f"{path}:{number}: can't read '{line.strip()}'")
    missing = [name for name, (cell, _) in instances.items()
               if not cell.startswith(PHYSICAL) and name not in power]
    if missing:
        raise SystemExit(f"{path}: {len(missing)} cells of the netlist have no power, such as {missing[:3]}")
    return power


def unit_of_name(name):
    if name.startswith("g_lane"):
        return "lanes"
    if "." not in name:
        return "top-level registers"
    return name.split(".")[0].removeprefix("u_")


def word_of_name(name):
    name = re.sub(r"\$_.*$", "", name)
    name = re.sub(r"(\[\d+\])+$", "", name)
    return re.sub(r"^g_lane\[\d+\]", "g_lane[*]", name)


def classify(instances):
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or pin.startswith("rd_out"):
                drivers[net] = name
            else:
                loads[net].append((name, pin))

    # Clock cells, each with the unit gate above it
    kinds = {}
    tree_of = {}

    def output_net(name):
        pins = instances[name][1]
        return pins.get("GCLK", pins.get("Y"))

    stack = [(port, "root") for port in ("clk", "cfg_clk")]
    while stack:
        net, tree = stack.pop()
        for name, pin in loads.get(net, []):
            cell = instances[name][0]
            if cell.startswith("ICG") and pin == "CLK":
                match = UNIT_GATE.match(name)
                if match:
                    kinds[name] = "unit gates"
                    tree_of[name] = "root"
                    below = match.group(2) + (f" {match.group(1)}" if match.group(1) else "")
                    stack.append((output_net(name), below))
                else:
                    kinds[name] = "leaf gates"
                    tree_of[name] = tree
                    stack.append((output_net(name), tree))
            elif cell.startswith(("BUF", "INV", "HB")) and pin == "A" and name not in kinds:
                kinds[name] = "clock buffers"
                tree_of[name] = tree
                stack.append((output_net(name), tree))

    # Logic, each cell with the register or macro in whose fan-in cone it lies
    owner = {}
    queue = collections.deque()
    for name, (cell, pins) in instances.items():
        sink = cell.startswith(SEQUENTIAL) or "fakeram" in cell
        if not sink:
            continue
        unit = ("macros", "macros") if "fakeram" in cell else (unit_of_name(name), word_of_name(name))
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or pin.startswith("rd_out") or pin in ("CLK", "clk", "SE", "SI"):
                continue
            driver = drivers.get(net)
            if driver and driver not in owner:
                owner[driver] = unit
                queue.append(driver)
    while queue:
        name = queue.popleft()
        cell, pins = instances[name]
        if cell.startswith(SEQUENTIAL) or cell.startswith("ICG") or "fakeram" in cell:
            continue
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                continue
            driver = drivers.get(net)
            if driver and driver not in owner:
                owner[driver] = owner[name]
                queue.append(driver)

    # Spare cells keep their class under a unit of their own, since they feed no register of the
    # design until a metal change uses them.
    placed = {}
    words = {}
    for name, (cell, _) in instances.items():
        if cell.startswith(PHYSICAL) or "fakeram" in cell:
            continue
        if name.startswith("spare_"):
            placed[name] = ("flops" if cell.startswith(SEQUENTIAL) else "logic", "spare")
        elif name in kinds:
            placed[name] = (kinds[name], "clock: " + tree_of[name])
        elif cell.startswith(SEQUENTIAL):
            placed[name] = ("flops", unit_of_name(name))
        else:
            unit, word = owner.get(name, ("no register in its fan-out", "-"))
            placed[name] = ("logic", unit)
            words[name] = word
    return placed, words


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--table", action="append", required=True, help="WINDOW=instances.tsv")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    instances = read_netlist(args.netlist)
    placed, words = classify(instances)
    windows = []
    for entry in args.table:
        window, _, path = entry.partition("=")
        if not path:
            raise SystemExit(f"--table wants WINDOW=PATH, not '{entry}'")
        windows.append((window, read_table(path, instances)))

    by_class = collections.defaultdict(lambda: [0] + [0.0] * len(windows))
    by_unit = collections.defaultdict(lambda: [0] + [0.0] * len(windows))
    for name, (kind, unit) in placed.items():
        by_class[kind][0] += 1
        by_unit[(unit, kind)][0] += 1
        for index, (_, power) in enumerate(windows, 1):
            by_class[kind][index] += 1e3 * power[name][3]
            by_unit[(unit, kind)][index] += 1e3 * power[name][3]

    heading = "".join(f"{window:>12}" for window, _ in windows)
    lines = [f"netlist {args.netlist}"]
    lines += [f"table {entry}" for entry in args.table]
    lines += ["", "BY CLASS (mW)", f"{'class':<44}{'cells':>8}{heading}"]
    for kind in CLASSES:
        counts = by_class[kind]
        lines.append(f"{kind:<44}{counts[0]:>8}" + "".join(f"{value:12.3f}" for value in counts[1:]))
    totals = [sum(by_class[kind][index] for kind in CLASSES) for index in range(len(windows) + 1)]
    lines.append(f"{'standard cells':<44}{totals[0]:>8}" + "".join(f"{value:12.3f}" for value in totals[1:]))
    lines += ["", "BY UNIT (mW); clock cells by the unit gate above them", f"{'unit':<32}{'class':<12}{'cells':>8}{heading}"]
    for (unit, kind), counts in sorted(by_unit.items(), key=lambda item: -item[1][1]):
        lines.append(f"{unit:<32}{kind:<12}{counts[0]:>8}" + "".join(f"{value:12.3f}" for value in counts[1:]))
    by_word = collections.defaultdict(lambda: [0] + [0.0] * len(windows))
    for name, word in words.items():
        by_word[word][0] += 1
        for index, (_, power) in enumerate(windows, 1):
            by_word[word][index] += 1e3 * power[name][3]
    lines += ["", "LOGIC BY THE REGISTER IT FEEDS, FIRST 25 (mW; lanes summed)", f"{'register':<44}{'cells':>8}{heading}"]
    for word, counts in sorted(by_word.items(), key=lambda item: -item[1][1])[:25]:
        lines.append(f"{word:<44}{counts[0]:>8}" + "".join(f"{value:12.3f}" for value in counts[1:]))
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[: 12 + len(args.table)]))


if __name__ == "__main__":
    sys.exit(main())
