#!/usr/bin/env python3
"""Fan-in cones of the registers that an ECO changes or adds, from the resynthesized netlist, as a Tcl list."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

REGISTER = re.compile(r"^(DFF|SDF|ASYNC|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(\s*$")
CONNECTION = re.compile(r"^\s*\.([A-Za-z0-9_]+)\((.*)\),?\s*$")
INPUT = re.compile(r"^\s*input\s+(\[(\d+):(\d+)\]\s+)?(\S+);")


def matches(name, pattern):
    """A register name against a pattern whose only wildcard is *."""
    expression = ".*".join(re.escape(part) for part in pattern.split("*"))
    return re.fullmatch(expression, name.split("$")[0]) is not None


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_outputs(lef_paths):
    """Output pins of every master in the LEF files."""
    outputs = defaultdict(set)
    for path in lef_paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
    return outputs


def read_netlist(path):
    """Instances as {name: (master, {pin: net})} and the input ports of the top module."""
    instances = {}
    inputs = set()
    current = None
    for line in Path(path).read_text().splitlines():
        port = INPUT.match(line)
        if port:
            name = port.group(4)
            if port.group(1):
                high, low = int(port.group(2)), int(port.group(3))
                inputs.update(f"{name}[{bit}]" for bit in range(min(low, high), max(low, high) + 1))
            else:
                inputs.add(name)
            continue
        start = INSTANCE.match(line)
        if start and start.group(1) not in ("module", "wire", "input", "output"):
            current = unescape(start.group(2))
            instances[current] = (start.group(1), {})
            continue
        if current:
            connection = CONNECTION.match(line)
            if connection:
                instances[current][1][connection.group(1)] = unescape(connection.group(2))
            elif line.strip() == ");":
                current = None
    return instances, inputs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the resynthesized netlist")
    parser.add_argument("--base-registers", required=True, help="register record of the frozen synthesis")
    parser.add_argument("--changed", required=True, help="patterns of the registers whose cones change")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    outputs = read_outputs(arguments.lef)
    instances, inputs = read_netlist(arguments.netlist)
    patterns = [line.split()[0] for line in Path(arguments.changed).read_text().splitlines()
                if line.strip() and not line.startswith("#")]
    base = set()
    for line in Path(arguments.base_registers).read_text().splitlines():
        fields = line.split("\t")
        if len(fields) > 2 and not line.startswith("#"):
            base.add(fields[2])

    # DRIVERS
    driver = {}
    for name, (master, pins) in instances.items():
        if master not in outputs:
            sys.exit(f"cones: no LEF master {master} for {name}")
        for pin, net in pins.items():
            if pin in outputs[master]:
                driver[net] = (name, pin)

    registers = {name for name, (master, _) in instances.items() if REGISTER.match(master)}
    added = sorted(name for name in registers if name not in base)
    changed = sorted(name for name in registers if name in base
                     and any(matches(name, pattern) for pattern in patterns))
    unmatched = [pattern for pattern in patterns
                 if not any(matches(name, pattern) for name in registers)]
    if unmatched:
        sys.exit(f"cones: no register matches {', '.join(unmatched)}")

    # CONES
    # Each cone runs back from a register's data pin to register outputs and input ports, which the database
    # has under the same names. A macro or clock gate output inside a data cone is not expected here and stops.
    cells = {}
    boundary = {}
    pending = [instances[name][1]["D"] for name in changed + added]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in inputs:
            boundary[net] = (net, None)
            continue
        if net not in driver:
            sys.exit(f"cones: net {net} has no driver")
        name, pin = driver[net]
        master, pins = instances[name]
        if REGISTER.match(master):
            boundary[net] = (name, pin)
            continue
        if CLOCK_GATE.match(master) or master.startswith("fakeram"):
            sys.exit(f"cones: {master} {name} drives the data cone net {net}")
        cells[name] = master
        pending += [other for input_pin, other in pins.items() if input_pin not in outputs[master]]

    # TCL
    lines = []
    for name in added:
        master, pins = instances[name]
        siblings = [other for other in registers if other in base and instances[other][1]["CLK"] == pins["CLK"]]
        if not siblings:
            sys.exit(f"cones: the added register {name} shares its clock net with no frozen register")
        sibling = max(sorted(siblings), key=lambda other: len(common_prefix(other, name)))
        lines.append(f"eco_flop {{{name}}} {master} {{{sibling}}}")
    for name in sorted(cells):
        lines.append(f"eco_cell {{{name}}} {cells[name]}")
    for name in sorted(cells):
        master, pins = instances[name]
        for pin, net in sorted(pins.items()):
            lines.append(f"eco_pin {{{name}}} {pin} {net_reference(net, boundary)}")
    for name in changed + added:
        lines.append(f"eco_data {{{name}}} {net_reference(instances[name][1]['D'], boundary)}")
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"cones: {len(changed)} changed and {len(added)} added registers, {len(cells)} cells, "
          f"{len(boundary)} register outputs read")


def common_prefix(first, second):
    length = 0
    while length < min(len(first), len(second)) and first[length] == second[length]:
        length += 1
    return first[:length]


def net_reference(net, boundary):
    """A net of the database, {register NAME QN} or {port NAME}, or a net that the ECO creates, {new NAME}."""
    if net in boundary:
        name, pin = boundary[net]
        if pin is None:
            return f"{{port {{{name}}}}}"
        return f"{{register {{{name}}} {pin}}}"
    return f"{{new {{{net}}}}}"


if __name__ == "__main__":
    main()
