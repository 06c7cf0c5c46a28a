#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

KEY = "cover_points"
LABEL = re.compile(r"^\s*(\w+)\s*:\s*cover\s+property\b", re.M)
COVER_LINE = re.compile(r"^COVER (\w+)(?: pair (\d+))?$")


def read_points(files):
    points = []
    for name in files:
        points += LABEL.findall(Path(name).read_text())
    return points


def main():
    parser = argparse.ArgumentParser(description="Count the RTL's cover points in four-state bench runs.")
    parser.add_argument("--rtl", nargs="+", required=True, help="RTL files, whose labelled cover properties are counted")
    parser.add_argument("--report", required=True)
    parser.add_argument("--periods", nargs="+", required=True, help="clk periods in ns, each needing every point")
    parser.add_argument("--runs", nargs="+", required=True, help="PERIOD:LOG:STATUS of each four-state run")
    args = parser.parse_args()

    points = read_points(args.rtl)
    problems = []
    if not points:
        problems.append("no labelled cover property in the RTL")
    for point in sorted(set(points)):
        if points.count(point) > 1:
            problems.append(f"{point}: label used by {points.count(point)} cover properties")

    # COUNT EACH RUN
    periods = list(args.periods)
    read_periods = set()
    counts = {}
    lines = []
    for run in args.runs:
        fields = run.split(":")
        if len(fields) != 3 or not fields[2].isdigit():
            problems.append(f"{run}: not PERIOD:LOG:STATUS")
            continue
        period, log_name, status = fields
        if period not in periods:
            problems.append(f"{run}: period {period} ns is not one of {', '.join(periods)}")
            continue
        log = Path(log_name)
        try:
            text = log.read_text(errors="replace")
        except OSError as error:
            problems.append(f"{log.name}: cannot be read ({error.strerror})")
            continue
        bench_lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
        if not bench_lines:
            problems.append(f"{log.name}: empty")
            continue
        if int(status) != 0 or bench_lines[-1] != "BENCH PASS" or "BENCH FAIL" in text:
            problems.append(f"{log.name}: the run failed (exit {status}, last line {bench_lines[-1]})")
        read_periods.add(period)

        run_counts = {}
        for line in bench_lines:
            if not line.startswith("COVER"):
                continue
            match = COVER_LINE.match(line)
            if not match:
                problems.append(f"{log.name}: cannot parse '{line}'")
                continue
            point = match.group(1)
            if point not in points:
                problems.append(f"{log.name}: {point} is no cover property of the RTL")
                continue
            run_counts[point] = run_counts.get(point, 0) + 1
            counts[(point, period)] = counts.get((point, period), 0) + 1
        found = ", ".join(f"{point} {run_counts[point]}" for point in sorted(run_counts)) or "none"
        lines.append(f"{log.name}: exit {status}, cover points {found}")

    # TOTALS BY PERIOD
    width = max(len(point) for point in points + ["cover point"])
    lines.append("")
    lines.append("cover point".ljust(width) + "".join(f"  {period + ' ns':>10}" for period in periods))
    for point in points:
        lines.append(point.ljust(width) + "".join(f"  {counts.get((point, period), 0):>10}" for period in periods))
    for period in periods:
        if period not in read_periods:
            problems.append(f"no run read at {period} ns")
        for point in points:
            if counts.get((point, period), 0) == 0:
                problems.append(f"{point}: not reached at {period} ns")

    reached = sum(1 for point in points if all(counts.get((point, period), 0) for period in periods))
    verdict = "FAIL" if problems else "PASS"
    summary = (f"{verdict} {KEY}: {reached} of {len(points)} cover points reached at every period "
               f"({', '.join(periods)} ns) in {len(args.runs)} four-state runs, {len(problems)} problems")
    lines += [""] + problems + [summary]
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
