#!/usr/bin/env python3
"""Write a speed grade's design description from design.json.

A speed grade has the same RTL, bench, specification and model as the base design; only the
clock's period and target change. The grade's file is generated, and committed with this
generator; `python3 scripts/design_variant.py --check` fails when the committed file differs
from what design.json now gives.

    python3 scripts/design_variant.py design.json clk 0.833 design_1200.json [--check]
"""
import json
import re
import sys


def derive(base_path, clock, period_ns):
    """design.json's text with the clock's period and target replaced on its own line, so that
    the two files differ in that line alone; the result is parsed and compared as data too."""
    with open(base_path) as handle:
        text = handle.read()
    design = json.loads(text)
    clocks = [entry for entry in design["clocks"] if entry["port"] == clock]
    if len(clocks) != 1:
        raise SystemExit(f"design_variant: {base_path} has {len(clocks)} clocks named {clock}")
    clocks[0]["period_ns"] = period_ns
    clocks[0]["target_ns"] = period_ns
    lines = text.splitlines(keepends=True)
    hits = [i for i, line in enumerate(lines) if re.search(r'"port":\s*"%s"' % re.escape(clock), line)]
    if len(hits) != 1:
        raise SystemExit(f"design_variant: the clock {clock} is not on one line of its own in {base_path}")
    for key in ("period_ns", "target_ns"):
        lines[hits[0]], count = re.subn(r'("%s":\s*)[0-9.eE+-]+' % key, r"\g<1>%g" % period_ns, lines[hits[0]])
        if count != 1:
            raise SystemExit(f"design_variant: no {key} on the line of clock {clock} in {base_path}")
    out = "".join(lines)
    if json.loads(out) != design:
        raise SystemExit("design_variant: the edited text does not parse to the edited design")
    return out


def main(argv):
    args = [arg for arg in argv if arg != "--check"]
    if len(args) != 4:
        raise SystemExit(__doc__)
    base_path, clock, period, out_path = args
    text = derive(base_path, clock, float(period))
    if "--check" in argv:
        try:
            with open(out_path) as handle:
                committed = handle.read()
        except OSError as error:
            print(f"FAIL design_variant: {out_path} can't be read ({error})")
            return 1
        if committed != text:
            print(f"FAIL design_variant: {out_path} differs from what {base_path} gives; rerun the generator")
            return 1
        print(f"PASS design_variant: {out_path} equals what {base_path} gives with {clock} at {period} ns")
        return 0
    with open(out_path, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
