#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

KEY = "reset_x_check"


def main():
    parser = argparse.ArgumentParser(description="Judge four-state bench runs for unknown outputs after reset.")
    parser.add_argument("--report", required=True)
    parser.add_argument("runs", nargs="+", help="LOG:STATUS of each four-state run")
    args = parser.parse_args()

    lines = []
    unknowns = 0
    failed_runs = []
    for run in args.runs:
        log_name, _, status = run.rpartition(":")
        log = Path(log_name)
        if not log_name or not status.isdigit():
            lines.append(f"{run}: not LOG:STATUS")
            failed_runs.append(run)
            continue
        if not log.is_file():
            lines.append(f"{log}: missing")
            failed_runs.append(log.name)
            continue

        # The bench arms its unknown checks three edges into each reset, for every output.
        text = log.read_text(errors="replace")
        bench_lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
        run_unknowns = len(re.findall(r"^BENCH ERROR .*unknown on", text, re.M))
        cycles = re.search(r"^FIGURE cycles (\d+)", text, re.M)
        passed = (int(status) == 0 and bench_lines and bench_lines[-1] == "BENCH PASS" and cycles is not None
                  and "BENCH FAIL" not in text and "BENCH ERROR" not in text)
        unknowns += run_unknowns
        lines.append(f"{log.name}: exit {status}, {cycles.group(1) if cycles else 'no'} cycles, "
                     f"{run_unknowns} unknown outputs, last line {bench_lines[-1] if bench_lines else 'none'}")
        lines += ["  " + line for line in bench_lines if line.startswith("BENCH ERROR")][:10]
        if not passed:
            failed_runs.append(log.name)

    verdict = "PASS" if unknowns == 0 and not failed_runs else "FAIL"
    summary = (f"{verdict} {KEY}: {unknowns} unknown outputs after reset in {len(args.runs)} four-state runs, "
               f"{len(failed_runs)} runs failed, limit none unknown and every run passing")
    lines.append(summary)
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:-1]))
    print(summary)
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
