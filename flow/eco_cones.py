#!/usr/bin/env python3
"""Write the fan-in cones of the changed registers of a new netlist as a Tcl patch for the routed database."""
import argparse
import collections
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s*|[^()\\])*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[^=\s]+)\s*=\s*(\\\S+|[^;\s]+)\s*$")
DECLARATION = re.compile(r"^\s*(module|endmodule|wire|supply0|supply1)\b")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(.+)$", re.S)
LEF_MACRO = re.compile(r"^MACRO\s+(\S+)(.*?)^END\s+\1", re.S | re.M)
LEF_PIN = re.compile(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", re.S | re.M)
CONSTANT = re.compile(r"^1'b([01])$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC_DFF|DLL|DHL|ICG)")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")


class PatchError(Exception):
    pass


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def register_key(name):
    """A register's name without the suffix that synthesis appends to its flop."""
    return name.split("$", 1)[0]


def tcl_word(text):
    return "{" + text + "}"


def read_directions(lef_paths):
    directions = {}
    for path in lef_paths:
        text = Path(path).read_text()
        for macro, body in LEF_MACRO.findall(text):
            pins = {}
            for pin, pin_body in LEF_PIN.findall(body):
                found = re.search(r"DIRECTION\s+(\w+)", pin_body)
                if found:
                    pins[pin] = found.group(1).upper()
            directions[macro] = pins
    return directions


def read_netlist(path):
    """Instances (name: master, pins), port directions and the assign aliases."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    instances = {}
    aliases = {}
    ports = {}
    for statement in text.split(";"):
        if not statement.strip() or DECLARATION.match(statement):
            continue
        port = PORT.match(statement)
        if port:
            direction, high, low, names = port.groups()
            for name in names.split(","):
                name = net_name(name)
                if high is None:
                    ports[name] = direction
                else:
                    step = -1 if int(high) > int(low) else 1
                    for bit in range(int(high), int(low) + step, step):
                        ports[f"{name}[{bit}]"] = direction
            continue
        assign = ASSIGN.match(statement)
        if assign:
            aliases[net_name(assign.group(1))] = net_name(assign.group(2))
            continue
        instance = INSTANCE.match(statement)
        if not instance:
            raise PatchError(f"can't read the statement: {statement.strip()[:120]}")
        master, name, body = instance.groups()
        pins = {}
        for pin, net in CONNECTION.findall(body):
            net = net.strip()
            if net.startswith("{"):
                bits = [net_name(bit) for bit in re.findall(r"\\\S+|[^,{}\s]+", net)]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            else:
                pins[pin] = net_name(net)
        instances[net_name(name)] = (master, pins)
    if not instances:
        raise PatchError(f"{path} holds no instances")
    return instances, ports, aliases


class Netlist:
    def __init__(self, path, directions):
        self.instances, self.ports, self.aliases = read_netlist(path)
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in self.instances.items():
            if master not in directions:
                raise PatchError(f"no LEF view of {master} ({name})")
            for pin, net in pins.items():
                net = self.root(net)
                direction = directions[master].get(pin)
                if direction is None:
                    raise PatchError(f"{master} has no pin {pin} ({name})")
                if direction == "OUTPUT":
                    self.drivers[net] = (name, pin)
                elif direction == "INPUT":
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers[self.root(port)] = ("port", port)
        self.registers = {}
        for name, (master, pins) in self.instances.items():
            if FLOP.match(master):
                if register_key(name) in self.registers:
                    raise PatchError(f"two flops of register {register_key(name)}")
                self.registers[register_key(name)] = name

    def root(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def is_cone_gate(self, name):
        master = self.instances[name][0]
        return not SEQUENTIAL.match(master) and not master.startswith("fakeram")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--start", required=True, help="netlist of the start database")
    parser.add_argument("--registers", required=True, help="file of changed register names, * allowed")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", required=True, help="name prefix of the copied cells and nets")
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    directions = read_directions(args.lef)
    new = Netlist(args.netlist, directions)
    start = Netlist(args.start, directions)

    patterns = [line.split("#", 1)[0].strip() for line in Path(args.registers).read_text().splitlines()]
    patterns = [pattern for pattern in patterns if pattern]
    changed = []
    for pattern in patterns:
        expression = re.compile(re.escape(pattern).replace(r"\*", ".*") + "$")
        matched = sorted(key for key in new.registers if expression.match(key))
        if not matched:
            raise PatchError(f"no register of the new netlist matches {pattern}")
        changed += [key for key in matched if key not in changed]
    added = [key for key in changed if key not in start.registers]
    for key in start.registers:
        if key not in new.registers:
            raise PatchError(f"register {key} of the start database is not in the new netlist")

    # CONES
    # Walk back from each changed register's D pin to flop outputs, ports and constants.
    gates = {}
    leaves = {}
    constants = {}
    def walk(net):
        net = new.root(net)
        constant = CONSTANT.match(net)
        if constant:
            constants[net] = constant.group(1)
            return
        driver = new.drivers.get(net)
        if driver is None:
            raise PatchError(f"net {net} of the new netlist has no driver")
        name, pin = driver
        if name == "port":
            leaves[net] = ("port", pin, None)
            return
        if not new.is_cone_gate(name):
            key = register_key(name)
            if new.instances[name][0].startswith("fakeram"):
                leaves[net] = ("macro", name, pin)
            elif key in added:
                leaves[net] = ("added", new.registers[key], pin)
            elif key in start.registers:
                leaves[net] = ("register", start.registers[key], pin)
            else:
                raise PatchError(f"cone leaf {name} is neither in the start database nor a changed register")
            return
        if name in gates:
            return
        gates[name] = new.instances[name]
        master = new.instances[name][0]
        for input_pin, input_net in new.instances[name][1].items():
            if directions[master][input_pin] == "INPUT":
                walk(input_net)

    data_pins = {}
    for key in changed:
        name = new.registers[key]
        master, pins = new.instances[name]
        for pin in ("D",):
            if pin not in pins:
                raise PatchError(f"register {name} ({master}) has no pin {pin}")
            walk(pins[pin])
            data_pins[key] = new.root(pins[pin])

    # Every load of an added register's output must lie in a copied cone, or the list of
    # changed registers is short.
    for key in added:
        name = new.registers[key]
        master, pins = new.instances[name]
        for pin, net in pins.items():
            if directions[master][pin] != "OUTPUT":
                continue
            for load, load_pin in new.loads[new.root(net)]:
                if load not in gates and not (register_key(load) in changed and load_pin == "D"):
                    raise PatchError(f"{name}/{pin} drives {load}/{load_pin}, outside the changed registers' cones")

    # CLOCKS OF ADDED REGISTERS
    # An added flop takes the leaf clock net of an unchanged flop that shares its clock net in
    # the new netlist.
    clock_peers = {}
    for key in added:
        name = new.registers[key]
        clock_net = new.root(new.instances[name][1]["CLK"])
        peers = sorted(start.registers[register_key(load)] for load, pin in new.loads[clock_net]
                       if pin == "CLK" and register_key(load) in start.registers and load not in gates)
        if not peers:
            raise PatchError(f"added register {name} shares its clock net {clock_net} with no unchanged flop")
        clock_peers[key] = peers

    # TCL PATCH
    nets = {}
    def patch_net(net):
        net = new.root(net)
        if net in leaves:
            kind, name, pin = leaves[net]
            return f"[leaf_net {kind} {tcl_word(name)} {tcl_word(pin or '')}]"
        if net in constants:
            return f"[constant_net {constants[net]}]"
        if net not in nets:
            nets[net] = f"{args.prefix}_net_{len(nets)}"
        return f"[cone_net {nets[net]}]"

    lines = [f"# Written by flow/eco_cones.py from {args.netlist}: {len(gates)} cone cells, "
             f"{len(changed)} changed registers, {len(added)} of them added"]
    lines.append("set eco_added_registers {}")
    for key in added:
        name = new.registers[key]
        master = new.instances[name][0]
        lines.append(f"add_register {tcl_word(name)} {master} {tcl_word(' '.join(clock_peers[key]))}")
    for index, name in enumerate(sorted(gates)):
        master, pins = gates[name]
        connections = []
        for pin, net in sorted(pins.items()):
            connections.append(f"{pin} {patch_net(net)}")
        lines.append(f"add_cone_cell {args.prefix}_{index} {master} {tcl_word(name)} [list {' '.join(connections)}]")
    for key in changed:
        name = new.registers[key]
        target = start.registers.get(key, name)
        lines.append(f"connect_data {tcl_word(target)} {patch_net(data_pins[key])}")
    Path(args.tcl).write_text("\n".join(lines) + "\n")
    print(f"CONES {len(changed)} changed registers ({len(added)} added), {len(gates)} cone cells, "
          f"{len(leaves)} leaf nets, {len(constants)} constants")
    for key in changed:
        print(f"CONES   {key}{' (added)' if key in added else ''}")


if __name__ == "__main__":
    sys.setrecursionlimit(20000)
    try:
        main()
    except PatchError as error:
        print(f"ERROR {error}", file=sys.stderr)
        sys.exit(1)
