#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|FILLCELL|DECAP)")
CHAIN_CELL = re.compile(r"^(SDFH|INV|CKINV|BUF|HB|ICG)")
REPORT_LINE = re.compile(r"chain\s+(\d+)\s+(\S+)\s+(\d+) flops, from (\S+) to (\S+)")


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def r_twin(cell):
    return VT_SUFFIX.sub("_ASAP7_75t_R", cell)


def family(cell):
    match = CHAIN_CELL.match(VT_SUFFIX.sub("", cell))
    return match.group(1) if match else None


# MODELS
def read_models(paths):
    models = {}
    for path in paths:
        text = re.sub(r"//[^\n]*", "", Path(path).read_text(errors="replace"))
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\)\s*;(.*?)\bendmodule", text, re.S):
            name, header, body = match.groups()
            order = [port.strip() for port in header.split(",") if port.strip()]
            directions = {}
            widths = {}
            for statement in body.split(";"):
                declaration = re.match(r"\s*(input|output|inout)\b(.*)", statement, re.S)
                if not declaration:
                    continue
                direction, rest = declaration.groups()
                rest = re.sub(r"\b(reg|wire|logic)\b", "", rest)
                width = 1
                bus = re.search(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]", rest)
                if bus:
                    width = abs(int(bus.group(1)) - int(bus.group(2))) + 1
                    rest = rest[:bus.start()] + rest[bus.end():]
                for port in rest.split(","):
                    port = port.strip()
                    if port:
                        directions[port] = direction
                        widths[port] = width
            models[name] = {"order": order, "directions": directions, "widths": widths}
    return models


def model_of(models, cell):
    if cell in models:
        return models[cell]
    return models.get(r_twin(cell))


# NETLIST
def read_verilog(path):
    text = Path(path).read_text()
    header = re.search(r"\bmodule\s+(\S+)\s*\(", text)
    if not header:
        raise SystemExit(f"{path}: no module")
    top = header.group(1)
    ports = {}
    instances = []
    for statement in text[header.end():].split(";")[1:]:
        statement = statement.strip()
        if not statement or statement.startswith("wire") or statement == "endmodule":
            continue
        declaration = re.match(r"(input|output|inout)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.+)", statement, re.S)
        if declaration:
            direction, bus, high, low, name = declaration.groups()
            name = unescape(name)
            if bus:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
            continue
        if statement.startswith("assign"):
            raise SystemExit(f"{path}: assign statements are not handled: {statement[:80]}")
        instance = re.match(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, re.S)
        if not instance:
            if statement.startswith("endmodule"):
                continue
            raise SystemExit(f"{path}: statement not understood: {statement[:80]}")
        cell, name, body = instance.groups()
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()]*?)\s*\)", body):
            value = value.strip()
            if value.startswith("{"):
                pins[pin] = [unescape(bit) for bit in value[1:-1].split(",")]
            elif value:
                pins[pin] = unescape(value)
        instances.append({"cell": cell, "name": unescape(name), "pins": pins})
    return top, ports, instances


def read_def(path):
    text = Path(path).read_text()

    def section(keyword):
        match = re.search(rf"^{keyword} \d+ ;(.*?)^END {keyword}", text, re.S | re.M)
        if not match:
            raise SystemExit(f"{path}: no {keyword} section")
        return [item.strip() for item in match.group(1).split(" ;") if item.strip().startswith("-")]

    def def_name(name):
        return re.sub(r"\\(.)", r"\1", name)

    top = re.search(r"^DESIGN (\S+) ;", text, re.M).group(1)
    ports = {}
    port_nets = {}
    for item in section("PINS"):
        if re.search(r"\+ (USE (POWER|GROUND)|SPECIAL)\b", item):
            continue
        fields = item.split()
        name = def_name(fields[1])
        direction = re.search(r"\+ DIRECTION (\w+)", item).group(1).lower()
        ports[name] = direction
        net = re.search(r"\+ NET (\S+)", item)
        if net:
            port_nets.setdefault(def_name(net.group(1)), []).append(name)
    instances = {}
    for item in section("COMPONENTS"):
        fields = item.split()
        instances[def_name(fields[1])] = {"cell": fields[2], "name": def_name(fields[1]), "pins": {}}
    assigns = []
    for item in section("NETS"):
        connections = item.split(" + ")[0]
        name = def_name(connections.split()[1])
        if name in port_nets:
            net = port_nets[name][0]
            assigns += [(other, net) for other in port_nets[name][1:]]
        else:
            net = name
        for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections):
            if owner == "PIN":
                continue
            pin = def_name(pin)
            instance = instances[def_name(owner)]
            bit = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
            if bit:
                instance["pins"].setdefault(bit.group(1), {})[int(bit.group(2))] = net
            else:
                instance["pins"][pin] = net
    return top, ports, list(instances.values()), assigns


def write_verilog(path, top, ports, instances, assigns, models):
    buses = {}
    for port, direction in ports.items():
        bit = re.fullmatch(r"(\w+)\[(\d+)\]", port)
        name, index = (bit.group(1), int(bit.group(2))) if bit else (port, None)
        buses.setdefault(name, [direction, set()])[1].add(index)
    lines = [f"module {top} ({', '.join(buses)});"]
    for name, (direction, indices) in buses.items():
        if indices == {None}:
            lines.append(f"  {direction} {name};")
        else:
            lines.append(f"  {direction} [{max(indices)}:{min(indices)}] {name};")
    def net_name(net):
        return net if net in ports else verilog_name(net)

    nets = set()
    body = []
    for instance in instances:
        connections = []
        for pin, value in instance["pins"].items():
            if isinstance(value, dict):
                model = model_of(models, instance["cell"])
                if model is None or pin not in model["widths"]:
                    raise SystemExit(f"no width for {instance['cell']} pin {pin}")
                bits = []
                for index in reversed(range(model["widths"][pin])):
                    net = value.get(index, f"{instance['name']}_{pin}_{index}_open")
                    bits.append(net)
                nets.update(bits)
                connections.append(f".{pin}({{{', '.join(net_name(bit) for bit in bits)}}})")
            else:
                nets.add(value)
                connections.append(f".{pin}({net_name(value)})")
        body.append(f"  {instance['cell']} {verilog_name(instance['name'])} ({', '.join(connections)});")
    lines += [f"  wire {verilog_name(net)};" for net in sorted(nets - set(ports))]
    lines += body
    lines += [f"  assign {net_name(left)} = {net_name(right)};" for left, right in assigns]
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


# CHAIN TRACE
def trace(ports, instances, models):
    by_name = {instance["name"]: instance for instance in instances}
    drivers = {}
    for instance in instances:
        model = model_of(models, instance["cell"])
        if model is None:
            if PHYSICAL_ONLY.match(instance["cell"]):
                continue
            raise SystemExit(f"no model for {instance['cell']} ({instance['name']})")
        for pin, value in instance["pins"].items():
            if model["directions"].get(pin) != "output":
                continue
            for net in value if isinstance(value, list) else [value]:
                drivers[net] = (instance, pin)

    def clock_port(net):
        for _ in range(64):
            if ports.get(net) == "input":
                return net
            if net not in drivers:
                return f"undriven net {net}"
            instance, _pin = drivers[net]
            kind = family(instance["cell"])
            if kind == "ICG":
                net = instance["pins"]["CLK"]
            elif kind in ("BUF", "HB", "INV", "CKINV"):
                net = instance["pins"]["A"]
            else:
                return f"{instance['cell']} {instance['name']}"
        return "no port within 64 cells"

    chains = []
    problems = []
    index = 0
    while f"scan_out[{index}]" in ports:
        net = f"scan_out[{index}]"
        flops = []
        inversions = 0
        error = None
        seen = set()
        while error is None:
            if net == f"scan_in[{index}]":
                break
            if ports.get(net) == "input" or re.fullmatch(r"\d+'[bh][0-9a-fA-FxXzZ]+", net):
                error = f"reaches {net} instead of scan_in[{index}]"
                break
            if net in seen:
                error = f"loops at net {net}"
                break
            seen.add(net)
            if net not in drivers:
                error = f"net {net} has no driver"
                break
            instance, pin = drivers[net]
            kind = family(instance["cell"])
            if kind == "SDFH" and pin == "QN":
                flops.append(instance["name"])
                inversions += 1
                net = instance["pins"].get("SI", "unconnected SI")
            elif kind in ("INV", "CKINV"):
                inversions += 1
                net = instance["pins"]["A"]
            elif kind in ("BUF", "HB"):
                net = instance["pins"]["A"]
            else:
                error = f"passes through {instance['cell']} {instance['name']} pin {pin}"
        flops.reverse()
        clocks = sorted({clock_port(by_name[name]["pins"]["CLK"]) for name in flops}) if flops else []
        chain = {
            "index": index,
            "clock": clocks[0] if len(clocks) == 1 else "/".join(clocks) or "none",
            "length": len(flops),
            "parity": inversions % 2,
            "inverters": inversions - len(flops),
            "flops": flops,
        }
        if error:
            problems.append(f"chain {index}: {error}")
        if len(clocks) > 1:
            problems.append(f"chain {index}: flops on more than one clock ({', '.join(clocks)})")
        chains.append(chain)
        index += 1
    return chains, problems


def compare_report(chains, path):
    problems = []
    if not Path(path).is_file():
        return [f"chain report {path} is missing"]
    listed = {}
    for line in Path(path).read_text().splitlines():
        match = REPORT_LINE.search(line)
        if not match:
            problems.append(f"line of the chain report not understood: {line}")
            continue
        number, clock, length, first, last = match.groups()
        listed[int(number)] = (clock, int(length), first.replace("\\", ""), last.replace("\\", ""))
    for chain in chains:
        if chain["index"] not in listed:
            problems.append(f"chain {chain['index']}: not in the chain report")
            continue
        clock, length, first, last = listed.pop(chain["index"])
        found = (chain["clock"], chain["length"],
                 chain["flops"][0] if chain["flops"] else "-", chain["flops"][-1] if chain["flops"] else "-")
        for what, want, got in zip(("clock", "length", "first flop", "last flop"), (clock, length, first, last), found):
            if want != got:
                problems.append(f"chain {chain['index']}: {what} {got} in the netlist, {want} in the chain report")
    for number in sorted(listed):
        problems.append(f"chain {number}: in the chain report but not in the netlist")
    return problems


# COMMANDS
def command_netlist(arguments):
    models = read_models(arguments.models)
    top, ports, instances, assigns = read_def(arguments.def_file)
    write_verilog(arguments.out, top, ports, instances, assigns, models)
    print(f"{arguments.out}: {len(instances)} instances from {arguments.def_file}")


def command_cells(arguments):
    models = read_models(arguments.models)
    _top, _ports, instances = read_verilog(arguments.netlist)
    lines = []
    missing = []
    for cell in sorted({instance["cell"] for instance in instances}):
        if cell in models:
            continue
        if PHYSICAL_ONLY.match(cell):
            lines += [f"module {cell};", "endmodule", ""]
            continue
        twin = models.get(r_twin(cell))
        if twin is None:
            missing.append(cell)
            continue
        lines.append(f"module {cell} ({', '.join(twin['order'])});")
        for port in twin["order"]:
            width = twin["widths"][port]
            bus = f"[{width - 1}:0] " if width > 1 else ""
            lines.append(f"  {twin['directions'][port]} {bus}{port};")
        connections = ", ".join(f".{port}({port})" for port in twin["order"])
        lines += [f"  {r_twin(cell)} twin ({connections});", "endmodule", ""]
    if missing:
        raise SystemExit(f"no model for {', '.join(missing)}")
    Path(arguments.out).write_text("\n".join(lines))


def command_trace(arguments):
    models = read_models(arguments.models)
    _top, ports, instances = read_verilog(arguments.netlist)
    chains, problems = trace(ports, instances, models)
    if len(chains) != arguments.expect:
        problems.append(f"{len(chains)} scan outputs, {arguments.expect} expected")
    problems += compare_report(chains, arguments.report)

    print("chain  clock     length  parity  inverters  first flop")
    for chain in chains:
        first = chain["flops"][0] if chain["flops"] else "-"
        print(f"{chain['index']:5d}  {chain['clock']:8s}  {chain['length']:6d}  {chain['parity']:6d}  "
              f"{chain['inverters']:9d}  {first}")
    Path(arguments.out).write_text(json.dumps(chains, indent=1) + "\n")
    plusargs = []
    for chain in chains:
        plusargs += [f"+chain_length_{chain['index']}={chain['length']}",
                     f"+chain_parity_{chain['index']}={chain['parity']}",
                     f"+chain_clock_{chain['index']}={chain['clock']}"]
    Path(arguments.plusargs).write_text("\n".join(plusargs) + "\n")
    for problem in problems:
        print(f"FAIL  {problem}")
    if problems:
        sys.exit(1)
    print(f"TRACE PASS  {len(chains)} chains, {sum(chain['length'] for chain in chains)} flops")


def command_cut(arguments):
    chains = json.loads(Path(arguments.chains).read_text())
    flops = chains[arguments.chain]["flops"]
    victim = flops[len(flops) // 2]
    text = Path(arguments.netlist).read_text()
    start = [match.start() for match in re.finditer(re.escape(" " + verilog_name(victim).rstrip()) + r"\s*\(", text)]
    if len(start) != 1:
        raise SystemExit(f"{victim}: found {len(start)} times in {arguments.netlist}")
    end = text.index(";", start[0])
    statement, count = re.subn(r"\.SI\(\s*(\\\S+\s|[^()]*?)\s*\)", ".SI(1'b0)", text[start[0]:end])
    if count != 1:
        raise SystemExit(f"{victim}: {count} SI pins")
    Path(arguments.out).write_text(text[:start[0]] + statement + text[end:])
    print(f"chain {arguments.chain} cut at flop {len(flops) // 2 + 1} of {len(flops)}: SI of {victim} tied to 0")


def main():
    parser = argparse.ArgumentParser(description="Scan chain tracing and netlist copies for the scan shift test.")
    commands = parser.add_subparsers(dest="command", required=True)

    netlist = commands.add_parser("netlist", help="write a Verilog netlist from a DEF")
    netlist.add_argument("--def", dest="def_file", required=True)
    netlist.add_argument("--models", nargs="+", required=True)
    netlist.add_argument("--out", required=True)
    netlist.set_defaults(run=command_netlist)

    cells = commands.add_parser("cells", help="write the LVT and SLVT aliases and the physical-only stubs")
    cells.add_argument("--netlist", required=True)
    cells.add_argument("--models", nargs="+", required=True)
    cells.add_argument("--out", required=True)
    cells.set_defaults(run=command_cells)

    chains = commands.add_parser("trace", help="trace every chain from scan_out back to scan_in")
    chains.add_argument("--netlist", required=True)
    chains.add_argument("--models", nargs="+", required=True)
    chains.add_argument("--report", required=True)
    chains.add_argument("--expect", type=int, default=16)
    chains.add_argument("--out", required=True)
    chains.add_argument("--plusargs", required=True)
    chains.set_defaults(run=command_trace)

    cut = commands.add_parser("cut", help="copy the netlist with one chain's middle flop cut off")
    cut.add_argument("--netlist", required=True)
    cut.add_argument("--chains", required=True)
    cut.add_argument("--chain", type=int, required=True)
    cut.add_argument("--out", required=True)
    cut.set_defaults(run=command_cut)

    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
