import argparse
import re
import sys
from pathlib import Path


def lef_view(path, top):
    text = path.read_text()
    macro = re.search(rf"^MACRO {re.escape(top)}\n(.*?)^END {re.escape(top)}", text, re.M | re.S)
    if not macro:
        raise ValueError(f"{path} has no macro {top}")
    body = macro.group(1)
    width, height = map(float, re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body).groups())
    signals = {}
    supplies = {}
    for name, pin in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", body, re.M | re.S):
        use = re.search(r"USE (\w+)", pin)
        if use and use.group(1) in ("POWER", "GROUND"):
            supplies[name] = set(re.findall(r"LAYER (\S+) ;", pin))
        else:
            signals[name] = re.search(r"DIRECTION (\w+)", pin).group(1).lower()
    return width, height, signals, supplies


def netlist_ports(path, top):
    text = path.read_text()
    module = re.search(rf"^module {re.escape(top)}\b(.*?)^endmodule", text, re.M | re.S)
    if not module:
        raise ValueError(f"{path} has no module {top}")
    ports = {}
    declarations = re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;\s]+)\s*;", module.group(1), re.M)
    for direction, msb, lsb, name in declarations:
        if msb:
            low, high = sorted((int(msb), int(lsb)))
            for bit in range(low, high + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    return ports


def liberty_view(path, top):
    text = path.read_text()
    cell = re.search(rf'cell\s*\(\s*"?{re.escape(top)}"?\s*\)', text)
    if not cell:
        raise ValueError(f"{path} has no cell {top}")
    body = text[cell.end():]
    pins = {}
    for match in re.finditer(r'(?<!_)pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', body):
        direction = re.compile(r"direction\s*:\s*(\w+)").search(body, match.end())
        pins[match.group(1)] = direction.group(1)
    delays = []
    for table in re.findall(r"cell_(?:rise|fall)\s*\([^)]*\)\s*\{(.*?)\}", body, re.S):
        for row in re.findall(r'"([^"]*)"', table.split("values", 1)[1]):
            delays.extend(float(value) for value in row.split(","))
    if not delays:
        raise ValueError(f"{path} has no delay tables")
    return pins, sum(delays) / len(delays)


def netlist_instances(path):
    count = 0
    with path.open() as lines:
        for line in lines:
            cell = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", line)
            if cell and cell.group(1) != "module":
                count += 1
    return count


def layout_view(path):
    units = None
    die = None
    cells = 0
    components = False
    with path.open() as lines:
        for line in lines:
            words = line.split()
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(words[3])
            elif line.startswith("DIEAREA"):
                x1, y1, x2, y2 = map(float, re.findall(r"-?\d+", line))
                die = (x2 - x1) / units, (y2 - y1) / units
            elif line.startswith("COMPONENTS"):
                components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif components and words[:1] == ["-"] and not words[2].startswith(("TAPCELL", "FILLER")):
                cells += 1
    if die is None or not cells:
        raise ValueError(f"{path} has no DIEAREA or no cells")
    return die, cells


ORIENTATIONS = {"R0": "N", "R180": "S", "MX": "FS", "MY": "FN", "R90": "W", "R270": "E", "MXR90": "FW", "MYR90": "FE"}


def spare_list(path):
    cells = {}
    with path.open() as lines:
        for line in lines:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 6 or words[5] not in ORIENTATIONS:
                raise ValueError(f"{path}: can't read the line {line.strip()!r}")
            group, cell, master, x, y, orientation = words
            cells[f"spare_{group}_{cell}"] = (master, round(float(x), 3), round(float(y), 3), ORIENTATIONS[orientation])
    return cells


def spare_components(path):
    units = None
    cells = {}
    with path.open() as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            placed = re.match(r"\s*-\s+(spare_\S+)\s+(\S+)\s+\+\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", line)
            if placed:
                name, master, x, y, orientation = placed.groups()
                cells[name] = (master, round(int(x) / units, 3), round(int(y) / units, 3), orientation)
    return cells


def compare(failures, name, reference, other):
    missing = sorted(set(reference) - set(other))
    extra = sorted(set(other) - set(reference))
    turned = sorted(pin for pin in set(reference) & set(other) if reference[pin] != other[pin])
    if missing or extra or turned:
        failures.append(f"{name}: only in the LEF {missing[:5]}, not in the LEF {extra[:5]}, direction differs {turned[:5]}")
    print(f"{'FAIL' if missing or extra or turned else 'PASS'} {name} ({len(other)} pins)")


parser = argparse.ArgumentParser()
parser.add_argument("--folder", type=Path, required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--def", dest="def_file", type=Path, required=True)
parser.add_argument("--spares", type=Path, help="the spare-cell list, where the layout has spare cells")
args = parser.parse_args()
top = args.top
views = {key: args.folder / f"{top}{suffix}" for key, suffix in [
    ("gds", ".gds"), ("lef", ".lef"), ("netlist", ".v"), ("ss", "_ss.lib"), ("ff", "_ff.lib"),
    ("spef_ss", "_ss.spef"), ("spef_ff", "_ff.spef"), ("sdc_func", "_func.sdc"), ("sdc_shift", "_shift.sdc")]}
failures = []

# FILES
for path in views.values():
    size = path.stat().st_size if path.exists() else 0
    print(f"{'PASS' if size else 'FAIL'} file {path.name} ({size} bytes)")
    if not size:
        failures.append(f"{path} is missing or empty")
if failures:
    print("\n".join(failures))
    print("HANDOFF CHECK FAIL")
    sys.exit(1)

# CONSTRAINTS
# The shipped constraints must stand alone, with no file of the project or of a tool.
for key in ("sdc_func", "sdc_shift"):
    sourced = [line.strip() for line in views[key].read_text().splitlines() if re.match(r"\s*source\b", line)]
    print(f"{'FAIL' if sourced else 'PASS'} {views[key].name} sources no file")
    if sourced:
        failures.append(f"{views[key].name} sources {sourced[:3]}")

# PINS
width, height, lef_pins, supplies = lef_view(views["lef"], top)
ports = netlist_ports(views["netlist"], top)
compare(failures, "netlist ports against LEF pins", lef_pins, ports)
ss_pins, ss_delay = liberty_view(views["ss"], top)
ff_pins, ff_delay = liberty_view(views["ff"], top)
compare(failures, "SS Liberty pins against LEF pins", lef_pins, ss_pins)
compare(failures, "FF Liberty pins against LEF pins", lef_pins, ff_pins)

# SUPPLY PINS
for net in ("VDD", "VSS"):
    layers = supplies.get(net, set())
    print(f"{'PASS' if 'M9' in layers else 'FAIL'} supply pin {net} on {sorted(layers)}")
    if "M9" not in layers:
        failures.append(f"LEF supply pin {net} has no M9 shape")

# INSTANCES
# The netlist leaves out only the tap and filler cells of the layout.
(die_width, die_height), layout_cells = layout_view(args.def_file)
netlist_cells = netlist_instances(views["netlist"])
print(f"{'PASS' if netlist_cells == layout_cells else 'FAIL'} {netlist_cells} netlist instances, "
      f"{layout_cells} cells in the layout besides taps and fillers")
if netlist_cells != layout_cells:
    failures.append("the netlist's instances differ from the layout's cells")

# OUTLINE
outline_equal = abs(width - die_width) < 0.001 and abs(height - die_height) < 0.001
print(f"{'PASS' if outline_equal else 'FAIL'} LEF size {width} x {height} um, die {die_width} x {die_height} um")
if not outline_equal:
    failures.append("LEF size differs from the die")

# CORNERS
faster = views["ss"].read_bytes() != views["ff"].read_bytes() and ff_delay < ss_delay
print(f"{'PASS' if faster else 'FAIL'} mean cell delay of the model {ff_delay:.2f} ps at FF, {ss_delay:.2f} ps at SS")
if not faster:
    failures.append("the FF model is not faster than the SS model")

# SPARE CELLS
# Each listed spare cell stands in the final layout with its master, place and orientation, and
# the layout has no spare cell that the list lacks.
if args.spares:
    listed = spare_list(args.spares)
    placed = spare_components(args.def_file)
    wrong = sorted(name for name in listed if placed.get(name) != listed[name])
    unlisted = sorted(set(placed) - set(listed))
    spares_ok = listed and not wrong and not unlisted
    print(f"{'PASS' if spares_ok else 'FAIL'} {len(listed)} spare cells listed, {len(placed)} in the layout, "
          f"{len(wrong)} listed differently from the layout {wrong[:3]}, {len(unlisted)} not listed {unlisted[:3]}")
    if not spares_ok:
        failures.append("the spare-cell list differs from the layout")

if failures:
    print("\n".join(failures))
print(f"HANDOFF CHECK {'FAIL' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
