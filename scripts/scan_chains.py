#!/usr/bin/env python3
import argparse
import collections
import re
import shlex
import subprocess
import sys
from pathlib import Path

KEY = "scan_chains"
CHAINS = 8
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s*|[^()\\])*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[^=\s]+)\s*=\s*(\\\S+|[^;\s]+)\s*$")
DECLARATION = re.compile(r"^\s*(module|endmodule|input|output|inout|wire|supply0|supply1)\b")


class CheckError(Exception):
    pass


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def read_netlist(path):
    """Instances (name: master, pins) and the loads of each net, aliases by assign joined."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    instances = {}
    aliases = {}
    for statement in text.split(";"):
        if not statement.strip() or DECLARATION.match(statement):
            continue
        assign = ASSIGN.match(statement)
        if assign:
            aliases[net_name(assign.group(1))] = net_name(assign.group(2))
            continue
        instance = INSTANCE.match(statement)
        if not instance:
            raise CheckError(f"can't read the statement: {statement.strip()[:120]}")
        master, name, body = instance.groups()
        pins = {pin: net_name(net) for pin, net in CONNECTION.findall(body)}
        if not pins and body.strip():
            raise CheckError(f"can't read the pins of {name}")
        instances[net_name(name)] = (master, pins)
    if not instances:
        raise CheckError(f"{path} holds no instances")

    def root(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    loads = collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            loads[root(net)].append((name, pin))
    ports = collections.defaultdict(list)
    for port, net in aliases.items():
        ports[root(net)].append(port)
    return instances, loads, ports, root


def trace(instances, loads, ports, root):
    """Each chain from scan_in to scan_out: its flops in order and its inversions."""
    on_chain = {}
    chains = []
    for chain in range(CHAINS):
        net = root(f"scan_in[{chain}]")
        flops = []
        inversions = 0
        while True:
            # Buffers, inverters and the lockup latch between two chain members are followed.
            found = []
            queue = [(net, 0)]
            visited = set()
            while queue:
                current, parity = queue.pop()
                if current in visited:
                    continue
                visited.add(current)
                # A cell can drive the port net itself, without an assign.
                for port in ports.get(current, []) + [current]:
                    if port.startswith("scan_out["):
                        found.append(("port", port, parity))
                for name, pin in loads.get(current, []):
                    master, pins = instances[name]
                    if master.startswith("SDFH") and pin == "SI":
                        found.append(("flop", name, parity))
                    elif re.match(r"(BUF|HB)", master) and pin == "A":
                        queue.append((pins["Y"], parity))
                    elif re.match(r"(INV|CKINV)", master) and pin == "A":
                        queue.append((pins["Y"], parity ^ 1))
                    elif master.startswith("DLL") and pin == "D":
                        queue.append((pins["Q"], parity))
            if len(found) != 1:
                where = f"after {flops[-1]}" if flops else "at scan_in"
                raise CheckError(f"chain {chain} {where} leads to {len(found)} chain inputs or scan outputs: "
                                 f"{[item[1] for item in found][:4]}")
            kind, name, parity = found[0]
            inversions += parity
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    raise CheckError(f"chain {chain} ends on {name}")
                break
            if name in on_chain:
                raise CheckError(f"{name} is on chain {on_chain[name]} and chain {chain}")
            on_chain[name] = chain
            flops.append(name)
            inversions += 1
            net = root(instances[name][1]["QN"])
        chains.append((flops, inversions % 2))
    scan_flops = [name for name, (master, _) in instances.items() if master.startswith("SDFH")]
    missing = [name for name in scan_flops if name not in on_chain]
    if missing:
        raise CheckError(f"{len(missing)} scan flops on no chain, such as {missing[0]}")
    return chains


def simulation_netlist(source, target):
    """A copy with every cell at the threshold voltage that the kit's models are written for, and
    without the cells that hold no logic."""
    text = Path(source).read_text()
    text = re.sub(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\s*\)\s*;", "", text, flags=re.M)
    target.write_text(re.sub(r"_ASAP7_75t_(L|SL|SRAM)\b", "_ASAP7_75t_R", text))


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a stitched netlist and shift patterns through them.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True, help="folder for the netlist copy and the simulation")
    parser.add_argument("--report", required=True)
    parser.add_argument("--verilate", required=True, help="the two-state simulator's compile command")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--threads", default="4")
    args = parser.parse_args()

    work = Path(args.work)
    report = Path(args.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    work.mkdir(parents=True, exist_ok=True)
    lines = [f"netlist {args.netlist}"]

    def finish(passed, figure):
        verdict = f"{'PASS' if passed else 'FAIL'} {KEY}: {figure}, limit 8 chains of equal length within one flop, every bit shifted through"
        lines.append(verdict)
        report.write_text("\n".join(lines) + "\n")
        print(verdict)
        sys.exit(0 if passed else 1)

    try:
        if not args.verilate.strip():
            raise CheckError("no simulator command")
        for path in [args.netlist, args.bench] + args.models:
            if not Path(path).is_file() or Path(path).stat().st_size == 0:
                raise CheckError(f"{path} is missing or empty")

        # CHAINS IN THE NETLIST
        netlist = read_netlist(args.netlist)
        chains = trace(*netlist)
        lengths = [len(flops) for flops, _ in chains]
        for chain, (flops, inverted) in enumerate(chains):
            lines.append(f"chain {chain}: {len(flops)} flops, inverted {inverted}, from {flops[0]} to {flops[-1]}")
        balanced = max(lengths) - min(lengths) <= 1

        # SPARE FLOPS
        # The spare flops are plain flops for later metal changes. One on a chain would change the
        # chain lengths that the tester expects as soon as a change takes it into use.
        chained = {name for flops, _ in chains for name in flops}
        spare_flops = [name for name, (master, _) in netlist[0].items()
                       if name.startswith("spare_") and master.startswith(("DFF", "SDF"))]
        spare_chained = [name for name in spare_flops if name in chained]
        spare_line = f"spare flops {len(spare_flops)}, on a chain {len(spare_chained)}"
        lines.append(spare_line)
        print(f"SPARE {KEY}: {spare_line}")
        if spare_chained:
            raise CheckError(f"{len(spare_chained)} spare flops on a chain, such as {spare_chained[0]}")

        # SHIFT SIMULATION
        netlist_copy = work / "netlist.v"
        simulation_netlist(args.netlist, netlist_copy)
        binary = work / "verilated" / "scan_shift_tb"
        compile_command = shlex.split(args.verilate) + [
            "--binary", "--timing", "-j", args.threads, "--top-module", "scan_shift_tb", "--timescale", "1ns/1ps",
            "-Wno-fatal", "-Wno-lint", "-Wno-style", "--Mdir", str(work / "verilated"), "-o", "scan_shift_tb",
            str(netlist_copy), *args.models, args.bench]
        with open(work / "compile.log", "w") as log:
            if subprocess.run(compile_command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
                raise CheckError(f"the simulation did not compile, see {work / 'compile.log'}")
        plusargs = []
        for chain, (flops, inverted) in enumerate(chains):
            plusargs += [f"+length{chain}={len(flops)}", f"+invert{chain}={inverted}"]
        run = subprocess.run([str(binary)] + plusargs, capture_output=True, text=True)
        (work / "shift.log").write_text(run.stdout + run.stderr)
        results = re.findall(r"^CHAIN (\d+) .*?(\d+) bits compared, (\d+) mismatches", run.stdout, re.M)
        if run.returncode != 0 or len(results) != CHAINS or not re.search(r"^SCAN (PASS|FAIL)", run.stdout, re.M):
            raise CheckError(f"the shift simulation ended without a result for each chain, see {work / 'shift.log'}")
        lines += [line for line in run.stdout.splitlines() if line.startswith(("CHAIN", "SCAN"))]
        mismatched = sum(1 for _, _, count in results if int(count) != 0)
        passed = balanced and mismatched == 0 and "SCAN PASS" in run.stdout
        finish(passed, f"{CHAINS} chains of {min(lengths)} to {max(lengths)} flops, {mismatched} with a mismatch "
                       f"in the shift simulation")
    except (CheckError, OSError) as error:
        lines.append(str(error))
        finish(False, str(error))


if __name__ == "__main__":
    main()
