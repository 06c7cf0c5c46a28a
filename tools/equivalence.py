import argparse
import os
import re
import shutil

parser = argparse.ArgumentParser()
parser.add_argument("--folder", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--hints", required=True)
parser.add_argument("--libs", nargs="+", required=True)
parser.add_argument("--clocks", nargs="+", required=True)
parser.add_argument("--remove", nargs="*", default=[])
parser.add_argument("--hold", nargs="*", default=[])
parser.add_argument("--wall", type=int, default=1200)
parser.add_argument("--threads", type=int, default=8)
args = parser.parse_args()

inputs = os.path.join(args.folder, "in")
os.makedirs(inputs, exist_ok=True)

# NETLIST WITHOUT THE SCAN OUTPUTS
# The reference has no scan outputs, so the copy keeps their drivers on plain wires.
text = open(args.netlist).read()
header_end = text.index(";")
header = text[:header_end]
for port in args.remove:
    header = re.sub(r"\s*,\s*\\?" + port + r"\b(?=\s*[,)])", "", header, count=1)
text = header + text[header_end:]
for port in args.remove:
    pattern = r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?\\?" + port + r"\s*;)"
    text, count = re.subn(pattern, r"\1wire\2", text, flags=re.M)
    if count != 1:
        raise SystemExit(f"{args.netlist}: no single output declaration of {port}")
open(os.path.join(inputs, "netlist.v"), "w").write(text)

# HINTS FROM SYNTHESIS
hints = os.path.join(inputs, "hints")
shutil.rmtree(hints, ignore_errors=True)
shutil.copytree(args.hints, hints)

# JOB
# The first lines of the hints name the keys that the job needs, such as clock_gates.
needed = []
for line in open(os.path.join(args.hints, "hints.lec")):
    found = re.match(r"# the job needs (\w+): (\S+)", line)
    if found:
        needed.append(f"{found[1]}: {found[2]}")
quoted = lambda names: ", ".join(f"'{name}'" for name in names)
held = ", ".join(f"{name}: {value}" for name, value in (pair.split("=") for pair in args.hold))
lines = [
    "input_paths:",
    "  - ['in/reference.v', 'in/reference.v.boxes']",
    "  - ['in/netlist.v', 'in/reference.v.boxes']",
    f"verilog_design1_top: '{args.top}'",
    f"verilog_design2_top: '{args.top}'",
    f"liberty_files: [{quoted(args.libs)}]",
    "mode: replace",
    "golden_x: free",
    "coarse_cells: true",
    f"clock: [{quoted(args.clocks)}]",
    "control_rule: off",
    f"constants: {{{held}}}",
    "hints: ['in/hints']",
    f"threads: {args.threads}",
    f"budget_wall_s: {args.wall}",
    "report_json: 'report.json'",
    *needed,
    "log_file: 'eqcheck.log'",
]
open(os.path.join(args.folder, "job.yaml"), "w").write("\n".join(lines) + "\n")
