#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict

# NAMES OF ADDED CELLS
# Synthesis names its cells _N_ and keeps the register names. The flow names what it adds: clkbuf_* for
# the tree builder and the fakeram clock buffers, holdN for hold repair, rebufferN, load_slewN and remapN
# for timing and design repair, inputN and outputN for port buffering, scan_en_chain_* for scan
# stitching, and the load's name with _N for tie repair. The repairer's other prefixes (split, wire,
# max_cap, max_length, clone) and clkinv_ or clkload are accepted, although no database has shown them.
CLOCK_TREE = re.compile(r"^(clkbuf_|clkinv_|clkload\d|clkbuf_macro_)")
HOLD = re.compile(r"^hold\d+$")
SCAN_NAMED = re.compile(r"^scan_en_chain_\d+(_\d+)?$")
PORT_BUFFER = re.compile(r"^(input|output)\d+$")
REPAIR = re.compile(r"^(rebuffer|load_slew|split|wire|max_cap|max_length|fanout|clone|gate_clone|remap)(\d+)$")
SYNTHESIS = re.compile(r"^(eco[12]_)?_\d+_$")          # eco1_, eco2_: copied from the resynthesis by an ECO

FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
FAMILY = re.compile(r"^([A-Z][A-Z0-9]*?)(x\w+)?_ASAP7_75t_(R|L|SL)$")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
UNIT_INDEX = re.compile(r"\[\d+\]")

KINDS = [
    "registers", "clock gates", "inverters", "buffers", "other logic", "clock tree buffers and inverters",
    "hold buffers", "scan_en tree", "port buffers", "repair buffers and inverters", "repair logic", "ties",
    "taps", "macros",
]


class CannotRun(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise CannotRun(f"cannot read {path}: {error}")


def read_lef(paths):
    classes, outputs = {}, defaultdict(set)
    for path in paths:
        macro = None
        pin = None
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                classes[macro] = "CORE"
            elif macro and words[0] == "CLASS" and pin is None:
                classes[macro] = " ".join(words[1:]).rstrip(" ;")
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif macro and pin and words[:2] == ["END", pin]:
                pin = None
            elif macro and words[:2] == ["END", macro]:
                macro = None
    if not classes:
        raise CannotRun("the LEF files define no cell")
    return classes, outputs


def unescape(name):
    return name.replace("\\", "").strip()


def read_def(path):
    text = read_text(path)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise CannotRun(f"{path} has no COMPONENTS section")
    cells = {unescape(name): master for name, master in re.findall(r"^\s*- (\S+) (\S+)", section.group(2), re.M)}
    if len(cells) != int(section.group(1)):
        raise CannotRun(f"{path} declares {section.group(1)} components, {len(cells)} read")
    nets = re.search(r"^NETS (\d+) ;(.*?)^END NETS", text, re.S | re.M)
    if not nets:
        raise CannotRun(f"{path} has no NETS section")
    connections = []
    count = 0
    pins = None
    for line in nets.group(2).splitlines():
        stripped = line.strip()
        if stripped.startswith("- "):
            count += 1
            pins = []
            connections.append(pins)
            stripped = stripped.split(None, 2)[2] if len(stripped.split(None, 2)) > 2 else ""
        if pins is None:
            continue
        head = re.split(r"\+|;", stripped, 1)
        pins.extend((unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0]))
        if len(head) > 1:
            pins = None
    if count != int(nets.group(1)):
        raise CannotRun(f"{path} declares {nets.group(1)} nets, {count} read")
    return cells, connections


def read_netlist(path, top):
    text = read_text(path)
    body = re.search(r"^\s*module\s+" + re.escape(top) + r"\b(.*?)^\s*endmodule", text, re.S | re.M)
    if not body:
        raise CannotRun(f"{path} has no module {top}")
    cells = {}
    nets = defaultdict(list)
    aliases = {}
    ports = []
    instance = re.compile(r"^(\w+)\s+(\\\S+\s|\w+)\s*\((.*)\)$", re.S)
    for statement in body.group(1).split(";")[1:]:
        statement = re.sub(r"//[^\n]*|/\*.*?\*/", "", statement, flags=re.S).strip()
        if not statement:
            continue
        word = statement.split(None, 1)[0]
        if word in ("input", "output", "inout"):
            ports.extend(re.sub(r"\[[^\]]*\]", " ", statement[len(word):]).replace(",", " ").split())
        elif word in ("wire", "reg"):
            continue
        elif word == "assign":
            left, right = (unescape(side) for side in statement[len("assign"):].split("=", 1))
            aliases[left] = right
        else:
            match = instance.match(statement)
            if not match:
                raise CannotRun(f"{path}: cannot read the statement '{statement[:80]}'")
            master, name, pins = match.groups()
            name = unescape(name)
            if name in cells:
                raise CannotRun(f"{path}: cell {name} appears twice")
            cells[name] = master
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", pins):
                if net.strip():
                    nets[unescape(net)].append((name, pin))
    if not cells:
        raise CannotRun(f"{path} instantiates no cell")
    for net in list(nets) + list(aliases):
        if net.split("[")[0] in ports:
            nets[aliases.get(net, net)].append(("PIN", net))
    for left, right in aliases.items():
        if left in nets and right in nets and left != right:
            nets[right].extend(nets.pop(left))
    return cells, list(nets.values())


def unit_of(name):
    if SYNTHESIS.match(name) or not re.match(r"^u_", name):
        return None
    parts = [UNIT_INDEX.sub("", part) for part in name.split("$")[0].split(".")]
    if parts[0] in ("u_lane0", "u_lane1") and len(parts) > 2:
        return f"{parts[0]}.{parts[1]}"
    return parts[0] if len(parts) > 1 else None


class Level:
    def __init__(self, cells, connections, classes, outputs):
        self.cells = cells
        self.classes = classes
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.ports = defaultdict(list)
        for pins in connections:
            driver = [(inst, pin) for inst, pin in pins if inst in cells and pin in outputs.get(cells[inst], ())]
            port = [pin for inst, pin in pins if inst == "PIN"]
            for inst, pin in pins:
                if inst == "PIN" or inst not in cells:
                    continue
                if (inst, pin) in driver:
                    for other, other_pin in pins:
                        if other != "PIN" and other in cells and (other, other_pin) not in driver:
                            self.loads[inst].append((other, other_pin))
                    self.ports[inst].extend(f"port {name}" for name in port)
                else:
                    self.drivers[inst].extend(driver)
                    self.ports[inst].extend(f"port {name}" for name in port if not driver)

    def family(self, name):
        match = FAMILY.match(self.cells[name])
        return match.group(1) if match else None

    def is_buffer_or_inverter(self, name):
        family = self.family(name)
        return bool(family and (BUFFER.match(family) or INVERTER.match(family)))

    def scan_en_tree(self):
        tree = set()
        queue = [inst for inst, ports in self.ports.items() if "port scan_en" in ports]
        queue += [name for name in self.cells if SCAN_NAMED.match(name)]
        while queue:
            name = queue.pop()
            if name in tree or not (self.is_buffer_or_inverter(name) or SCAN_NAMED.match(name)):
                continue
            tree.add(name)
            queue.extend(load for load, _ in self.loads[name])
        return tree


def classify(level):
    scan_tree = level.scan_en_tree()
    kinds = {}
    unknown = []
    for name, master in level.cells.items():
        lef_class = level.classes.get(master)
        family = level.family(name)
        kind = None
        if lef_class is None:
            kind = None
        elif master.startswith("FILLER"):
            kind = "fill"
        elif master.startswith("DECAP"):
            kind = "decaps"
        elif lef_class.startswith("BLOCK"):
            kind = "macros"
        elif master.startswith("TAPCELL"):
            kind = "taps"
        elif family is None:
            kind = None
        elif family.startswith("TIE"):
            kind = "ties"
        elif family.startswith("ICG"):
            kind = "clock gates"
        elif REGISTER.match(family):
            kind = "registers"
        elif CLOCK_TREE.match(name):
            kind = "clock tree buffers and inverters" if level.is_buffer_or_inverter(name) else None
        elif HOLD.match(name):
            kind = "hold buffers" if level.is_buffer_or_inverter(name) else None
        elif name in scan_tree:
            kind = "scan_en tree"
        elif PORT_BUFFER.match(name):
            kind = "port buffers" if level.is_buffer_or_inverter(name) else None
        elif REPAIR.match(name):
            kind = "repair buffers and inverters" if level.is_buffer_or_inverter(name) else "repair logic"
        elif INVERTER.match(family):
            kind = "inverters"
        elif BUFFER.match(family):
            kind = "buffers"
        elif SYNTHESIS.match(name) or unit_of(name):
            kind = "other logic"
        if kind is None:
            unknown.append(f"{name} {master}")
        kinds[name] = kind
    return kinds, unknown


def fan_out_units(level, kinds):
    # Cells without a unit in their name take the units of the named cells that they reach forward.
    named = {name: unit_of(name) for name in level.cells}
    reached = {}
    for start in level.cells:
        if named[start] or start in reached:
            continue
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if name in reached and not expanded:
                continue
            if expanded:
                units = set()
                for load, _ in level.loads[name]:
                    units |= {named[load]} if named[load] else reached.get(load, set())
                if any(port.startswith("port") for port in level.ports[name]):
                    units.add("ports")
                reached[name] = units
                continue
            reached[name] = set()
            stack.append((name, True))
            for load, _ in level.loads[name]:
                if not named[load] and load not in reached and kinds.get(load) not in ("registers", "macros"):
                    stack.append((load, False))
    return named, reached


def report(label, level, kinds, unknown, registers):
    counts = Counter(kinds.values())
    total = sum(counts[kind] for kind in KINDS)
    print(f"{label}: cells {total} (fill and decaps apart: fill {counts['fill']}, decaps {counts['decaps']})")
    print(f"{label}: standard cells without taps and macros {total - counts['taps'] - counts['macros']}")
    print()
    print(f"{'kind':36} {'cells':>8} {'share':>7}")
    for kind in KINDS:
        print(f"{kind:36} {counts[kind]:8d} {100.0 * counts[kind] / max(total, 1):6.1f}%")
    print(f"{'total':36} {total:8d}")
    print()

    # REGISTERS BY FLOP TYPE
    flops = Counter(re.sub(FLAVOUR, "", level.cells[name]) for name, kind in kinds.items() if kind == "registers")
    for flop, count in sorted(flops.items(), key=lambda item: -item[1]):
        print(f"register {flop:29} {count:8d}")
    if registers is not None:
        kept = registers & set(level.cells)
        print(f"register record: {len(registers)} kept registers, {len(kept)} found by name, "
              f"{len(registers) - len(kept)} not found")
    print()

    # ADDED CELLS BY NAME
    added = Counter()
    for name, kind in kinds.items():
        for pattern in (CLOCK_TREE, HOLD, SCAN_NAMED, PORT_BUFFER, REPAIR):
            match = pattern.match(name)
            if match:
                added[re.sub(r"\d+", "N", name) if pattern is not REPAIR else match.group(1) + "N"] += 1
                break
    for prefix, count in sorted(added.items(), key=lambda item: -item[1])[:20]:
        print(f"added by name {prefix:36} {count:8d}")
    print()

    # INVERTERS AND BUFFERS BY MASTER FAMILY
    for kind in KINDS:
        families = Counter(level.family(name) for name, value in kinds.items() if value == kind
                           and level.is_buffer_or_inverter(name))
        if families:
            print(f"{kind}: " + ", ".join(f"{family} {count}" for family, count in families.most_common()))
    print()

    # UNITS
    named, reached = fan_out_units(level, kinds)
    by_name = defaultdict(Counter)
    by_reach = defaultdict(Counter)
    for name, kind in kinds.items():
        if kind not in KINDS or kind == "taps":
            continue
        if named[name]:
            row = by_name[named[name]]
        else:
            units = reached.get(name, set())
            lanes = {unit.split(".")[0] for unit in units}
            if len(units) == 1:
                row = by_reach[next(iter(units))]
            elif len(lanes) == 1 and next(iter(lanes)) in ("u_lane0", "u_lane1"):
                row = by_reach[f"{next(iter(lanes))} (several units)"]
            elif units:
                row = by_reach["several units"]
            else:
                row = by_reach["no named load"]
        row[kind] += 1
        row["cells"] += 1
        if INVERTER.match(level.family(name) or ""):
            row["INV"] += 1
    columns = ["registers", "inverters", "buffers", "other logic", "repair buffers and inverters", "hold buffers", "INV"]
    print("columns: registers, inverters and buffers of synthesis, other logic, repair buffers and inverters, "
          "hold buffers, and inverter cells of every kind; taps are left out")
    print(f"{'unit, by instance name':38} {'cells':>7} " + " ".join(f"{column.split()[0]:>9}" for column in columns))
    for unit in sorted(by_name):
        row = by_name[unit]
        print(f"{unit:38} {row['cells']:7d} " + " ".join(f"{row[column]:9d}" for column in columns))
    unassigned = sum(row["cells"] for row in by_reach.values())
    print(f"{'not assignable by name':38} {unassigned:7d}")
    print()
    print(f"{'unit, by the named cells reached':38} {'cells':>7} " + " ".join(f"{column.split()[0]:>9}" for column in columns))
    for unit in sorted(by_reach, key=lambda unit: -by_reach[unit]["cells"]):
        row = by_reach[unit]
        print(f"{unit:38} {row['cells']:7d} " + " ".join(f"{row[column]:9d}" for column in columns))
    print()

    if unknown:
        print(f"{label}: {len(unknown)} cells fit no kind")
        for line in unknown[:50]:
            print(f"unclassified {line}")
    return not unknown


def driver_group(level, kinds, name):
    driver = level.drivers[name]
    if not driver:
        return "port" if level.ports[name] else "nothing"
    source = driver[0][0]
    family = level.family(source) or ""
    if kinds[source] == "registers":
        return "register"
    if family == "FA":
        return "full adder"
    if INVERTER.match(family):
        return "inverter"
    if BUFFER.match(family):
        return "buffer"
    return "other logic"


def load_group(level, kinds, name):
    targets = {"register" if kinds[load] == "registers" else
               "inverter" if INVERTER.match(level.family(load) or "") else "other" for load, _ in level.loads[name]}
    if not targets:
        return "port" if level.ports[name] else "nothing"
    return "only " + next(iter(targets)) if len(targets) == 1 else "mixed"


def inverter_table(level, kinds):
    # Inverters by what drives them and what they drive.
    inverters = [name for name, kind in kinds.items() if kind and INVERTER.match(level.family(name) or "")]
    drivers = defaultdict(Counter)
    loads = defaultdict(Counter)
    gates = Counter()
    for name in inverters:
        group = driver_group(level, kinds, name)
        drivers[kinds[name]][group] += 1
        loads[kinds[name]][load_group(level, kinds, name)] += 1
        if group == "other logic":
            gates[level.family(level.drivers[name][0][0])] += 1
    print(f"inverters {len(inverters)}")
    for title, table, groups in (
            ("driven by", drivers, ["register", "full adder", "inverter", "buffer", "other logic", "port", "nothing"]),
            ("loading", loads, ["only register", "only inverter", "only other", "mixed", "port", "nothing"])):
        print(f"{'inverters ' + title:34} {'cells':>7} " + " ".join(f"{group:>13}" for group in groups))
        for kind in KINDS:
            row = table.get(kind)
            if row:
                print(f"{kind:34} {sum(row.values()):7d} " + " ".join(f"{row[group]:13d}" for group in groups))
        print()
    print("inverters behind other logic: " + ", ".join(f"{family} {count}" for family, count in gates.most_common(12)))
    print()


def main():
    parser = argparse.ArgumentParser(description="Cells of the level by kind and unit, from a netlist or DEF.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_file")
    source.add_argument("--netlist")
    parser.add_argument("--top", default="scilly_icic")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--registers", help="the register record of synthesis (registers.tsv)")
    parser.add_argument("--label", default="level")
    parser.add_argument("--inverters", action="store_true", help="also list the inverters' drivers and loads")
    args = parser.parse_args()
    try:
        classes, outputs = read_lef(args.lef)
        if args.def_file:
            cells, connections = read_def(args.def_file)
        else:
            cells, connections = read_netlist(args.netlist, args.top)
        registers = None
        if args.registers:
            rows = [line.split("\t") for line in read_text(args.registers).splitlines() if not line.startswith("#")]
            if not rows or any(len(row) < 3 for row in rows):
                raise CannotRun(f"{args.registers} has a line without its instance")
            registers = {row[2] for row in rows if row[1] == "kept"}
        print(f"# Generated by scripts/cell_census.py from {args.def_file or args.netlist}" +
              (f" and {args.registers}" if args.registers else ""))
        level = Level(cells, connections, classes, outputs)
        kinds, unknown = classify(level)
        passed = report(args.label, level, kinds, unknown, registers)
        if args.inverters:
            inverter_table(level, kinds)
    except CannotRun as error:
        print(f"cell_census: could not run, {error}")
        sys.exit(2)
    if registers is not None and not registers <= set(cells):
        print("cell_census: FAIL, registers of the record are missing from the netlist")
        passed = False
    print(f"cell_census: {'PASS' if passed else 'FAIL'}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
