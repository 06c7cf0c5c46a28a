#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

from scan_chains import simulation_netlist

WINDOWS = ("full_load", "idle", "narrow")
LIMITS = {"idle": 15.0, "narrow": 40.0}
SCOPE = "power_harness/bench/dut"


class CheckError(Exception):
    pass


def window_activity(saif, start_ns, end_ns):
    """The simulator counts durations from time zero, so the header and each T0 are set to the window."""
    text = saif.read_text()
    match = re.search(r"\(TIMESCALE\s+1\s*(ps|ns)\)", text)
    if not match or "(DURATION" not in text:
        raise CheckError(f"{saif} has no TIMESCALE of 1 ps or 1 ns, or no DURATION")
    duration = round((end_ns - start_ns) * (1000 if match.group(1) == "ps" else 1))
    text = re.sub(r"\(DURATION\s+\d+\)", f"(DURATION {duration})", text, count=1)

    def state_times(found):
        high = int(found.group(2))
        if high > duration:
            raise CheckError(f"{saif}: a net is high for {high}, longer than the window of {duration}")
        return f"(T0 {duration - high}) (T1 {high})"

    text, nets = re.subn(r"\(T0 (\d+)\) \(T1 (\d+)\)", state_times, text)
    if nets == 0:
        raise CheckError(f"{saif} has no T0 and T1 times")
    saif.write_text(text)


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power of the workload's idle and narrow windows "
                                                 "against its full-load window.")
    parser.add_argument("--netlist", required=True, help="gate-level netlist that is simulated")
    parser.add_argument("--layout", required=True, help="DEF of the same stage, for power")
    parser.add_argument("--spef", default="")
    parser.add_argument("--work", required=True)
    parser.add_argument("--reports", required=True)
    parser.add_argument("--verilate", required=True, help="the two-state simulator's compile command")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--bench", nargs="+", required=True, help="bench files and the harness, harness last")
    parser.add_argument("--workload", required=True, help="plusargs of the workload run")
    parser.add_argument("--period-ns", required=True)
    parser.add_argument("--threads", type=int, default=3)
    args = parser.parse_args()

    work = Path(args.work)
    reports = Path(args.reports)
    work.mkdir(parents=True, exist_ok=True)
    reports.mkdir(parents=True, exist_ok=True)
    lines = [f"netlist {args.netlist}", f"layout {args.layout}", f"parasitics {args.spef or 'estimated from the placement'}"]

    def finish(ratios, message=""):
        failed = False
        for window, limit in LIMITS.items():
            key = f"{window}_power_ratio"
            if window in ratios:
                passed = ratios[window] <= limit
                verdict = (f"{'PASS' if passed else 'FAIL'} {key}: {ratios[window]:.2f}% of full-load standard-cell "
                           f"power, limit {limit:.0f}%")
            else:
                passed = False
                verdict = f"FAIL {key}: {message}"
            failed |= not passed
            (reports / f"{key}.rpt").write_text("\n".join(lines + [verdict]) + "\n")
            print(verdict)
        sys.exit(1 if failed else 0)

    try:
        if not args.verilate.strip():
            raise CheckError("no simulator command")
        libraries = os.environ.get("POWER_LIBS", "").split()
        if not libraries:
            raise CheckError("POWER_LIBS names no Liberty files")
        lines.append(f"{len(libraries)} Liberty files, such as {Path(libraries[0]).name}")
        for path in libraries + [args.netlist, args.layout] + args.models + args.bench + ([args.spef] if args.spef else []):
            if not Path(path).is_file() or Path(path).stat().st_size == 0:
                raise CheckError(f"{path} is missing or empty")

        # GATE-LEVEL BENCH
        netlist_copy = work / "netlist.v"
        simulation_netlist(args.netlist, netlist_copy)
        harness = Path(args.bench[-1]).stem
        binary = work / "verilated" / harness
        compile_command = shlex.split(args.verilate) + [
            "--binary", "--timing", "--trace-saif", "--trace-underscore", "-j", str(args.threads * 2),
            "--top-module", harness, "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
            "--Mdir", str(work / "verilated"), "-o", harness, str(netlist_copy), *args.models, *args.bench]
        with open(work / "compile.log", "w") as log:
            if subprocess.run(compile_command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
                raise CheckError(f"the gate-level bench did not compile, see {work / 'compile.log'}")

        # WINDOWS
        # A first run gives the windows that the workload prints and must pass on the netlist.
        plusargs = shlex.split(args.workload) + [f"+period_ns={args.period_ns}"]
        run = subprocess.run([str(binary)] + plusargs, capture_output=True, text=True)
        (work / "workload.log").write_text(run.stdout + run.stderr)
        bench_lines = [line for line in run.stdout.splitlines() if line.strip() and not line.startswith("- ")]
        if run.returncode != 0 or not bench_lines or bench_lines[-1] != "BENCH PASS":
            raise CheckError(f"the workload fails on the netlist, see {work / 'workload.log'}")
        figures = dict(re.findall(r"^FIGURE (\w+) (\S+)", run.stdout, re.M))
        windows = {}
        for window in WINDOWS:
            try:
                windows[window] = (float(figures[f"{window}_start_ns"]), float(figures[f"{window}_end_ns"]))
            except (KeyError, ValueError):
                raise CheckError(f"the workload printed no {window}_start_ns and {window}_end_ns")
            if windows[window][1] <= windows[window][0]:
                raise CheckError(f"the {window} window is empty")
            lines.append(f"{window} window {windows[window][0]:.3f} to {windows[window][1]:.3f} ns")

        # ACTIVITY OF EACH WINDOW
        def dump(window):
            start, end = windows[window]
            saif = work / f"{window}.saif"
            saif.unlink(missing_ok=True)
            result = subprocess.run([str(binary)] + plusargs + [f"+dump_file={saif}", f"+dump_start_ns={start}",
                                    f"+dump_end_ns={end}"], capture_output=True, text=True)
            (work / f"{window}_dump.log").write_text(result.stdout + result.stderr)
            if result.returncode != 0 or "window" not in result.stdout or not saif.is_file():
                raise CheckError(f"no activity for the {window} window, see {work / (window + '_dump.log')}")
            window_activity(saif, start, end)
            return saif

        # POWER OF EACH WINDOW
        def power(window, saif):
            environment = dict(os.environ, POWER_WINDOW=window, POWER_ACTIVITY=str(saif), CHECK_DEF=args.layout,
                               CHECK_SPEF=args.spef, POWER_SCOPE=SCOPE, CHECK_DIR=str(reports))
            result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash",
                                     str(Path(__file__).parent / "window_power.tcl")],
                                    capture_output=True, text=True, env=environment)
            (work / f"{window}_power.log").write_text(result.stdout + result.stderr)
            found = re.search(r"^WINDOW \w+ standard_cells_mw (\S+) total_mw (\S+) macro_mw (\S+)", result.stdout, re.M)
            if result.returncode != 0 or not found:
                raise CheckError(f"no power for the {window} window, see {work / (window + '_power.log')}")
            return float(found.group(1)), float(found.group(2)), float(found.group(3))

        def window_power(window):
            return power(window, dump(window))

        with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
            results = dict(zip(WINDOWS, pool.map(window_power, WINDOWS)))

        for window in WINDOWS:
            cells, total, macros = results[window]
            lines.append(f"{window}: standard cells {cells:.4f} mW (total {total:.4f} mW, macros {macros:.4f} mW)")
        if results["full_load"][0] <= 0:
            raise CheckError("no standard-cell power at full load")
        finish({window: 100.0 * results[window][0] / results["full_load"][0] for window in LIMITS})
    except (CheckError, OSError) as error:
        lines.append(str(error))
        finish({}, str(error))


if __name__ == "__main__":
    main()
