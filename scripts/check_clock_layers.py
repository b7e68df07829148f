#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

TRUNK_LAYERS = ("M6", "M7")
PASS_THROUGH = re.compile(r"^(BUF|INV|CKINV|HB)")
CLOCK_GATE = re.compile(r"^ICG")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
MACRO = re.compile(r"^fakeram")
ROUTING_KEYWORDS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
ORIENTS = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
           "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0)}


class CannotRun(Exception):
    pass


def read_text(path):
    try:
        return open(path).read()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")


def level(layer):
    match = re.fullmatch(r"[MV](\d+)", layer)
    return int(match.group(1)) if match else None


# LEF
def read_lef(paths):
    masters, vias = {}, {}
    for path in paths:
        macro = pin = via = None
        for line in read_text(path).splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = masters.setdefault(words[1], {"size": (0.0, 0.0), "pins": {}})
            elif words[0] == "VIA" and macro is None:
                via = vias.setdefault(words[1], set())
            elif words[0] == "SIZE" and macro is not None and pin is None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro is not None:
                pin = macro["pins"].setdefault(words[1], {"direction": None, "rects": []})
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "LAYER" and via is not None:
                via.add(words[1])
            elif words[0] == "RECT" and pin is not None:
                values = words[3:7] if words[1] == "MASK" else words[1:5]
                pin["rects"].append([float(value) for value in values])
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and macro is not None and words[1] in macro["pins"]:
                    pin = None
                elif via is not None:
                    via = None
                elif macro is not None and pin is None:
                    macro = None
    return masters, vias


# DEF
def section(text, name):
    body = re.search(rf"^{name} (\d+) ;(.*?)^END {name}", text, re.S | re.M)
    if not body:
        return None, []
    statements = [part.strip() for part in body.group(2).split(";") if part.strip().startswith("-")]
    return int(body.group(1)), statements


def read_def(path, lef_vias):
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise CannotRun(f"{path} has no UNITS DISTANCE MICRONS")
    units = int(units.group(1))

    vias = {name: set(layers) for name, layers in lef_vias.items()}
    for statement in section(text, "VIAS")[1]:
        words = statement.split()
        layers = set(re.findall(r"\+ (?:RECT|POLYGON) (\S+)", statement))
        layers_clause = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", statement)
        if layers_clause:
            layers.update(layers_clause.groups())
        vias[words[1]] = layers

    components = {}
    count, statements = section(text, "COMPONENTS")
    for statement in statements:
        words = statement.split()
        place = re.search(r"\+ (?:PLACED|FIXED|COVER|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        components[words[1]] = (words[2], (int(place.group(1)), int(place.group(2)), place.group(3))
                                if place else None)
    if count is None or count != len(components):
        raise CannotRun(f"{path}: COMPONENTS missing or not read whole")

    pins = {}
    for statement in section(text, "PINS")[1]:
        words = statement.split()
        net = re.search(r"\+ NET (\S+)", statement)
        direction = re.search(r"\+ DIRECTION (\S+)", statement)
        shape = re.search(r"\+ LAYER (\S+) .*?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        pins[words[1]] = {"net": net.group(1) if net else None,
                          "direction": direction.group(1) if direction else None,
                          "shape": [int(value) for value in shape.groups()[1:]] if shape else None,
                          "place": (int(place.group(1)), int(place.group(2)), place.group(3)) if place else None}

    nets = {}
    count, statements = section(text, "NETS")
    for statement in statements:
        name = statement.split(None, 2)[1]
        head = " ".join(statement.split(" + ", 1)[0].split())
        terminals = re.findall(r"\( (\S+) (\S+)(?: \+ SYNTHESIZED)? \)", head)
        nets[name] = (terminals, statement)
    if count is None or count != len(nets):
        raise CannotRun(f"{path}: NETS missing or not read whole")
    return units, vias, components, pins, nets


# GEOMETRY
def transform(point, orient):
    a, b, c, d = ORIENTS[orient]
    return a * point[0] + b * point[1], c * point[0] + d * point[1]


def component_pin_boxes(master, place, pin, units):
    # Turn the cell about its origin, then move it so that its box starts at the placed point.
    width, height = (round(value * units) for value in master["size"])
    x, y, orient = place
    corners = [transform(corner, orient) for corner in ((0, 0), (width, height))]
    shift_x, shift_y = x - min(p[0] for p in corners), y - min(p[1] for p in corners)
    boxes = []
    for rect in master["pins"][pin]["rects"]:
        ends = [transform((round(rect[0] * units), round(rect[1] * units)), orient),
                transform((round(rect[2] * units), round(rect[3] * units)), orient)]
        boxes.append((min(p[0] for p in ends) + shift_x, min(p[1] for p in ends) + shift_y,
                      max(p[0] for p in ends) + shift_x, max(p[1] for p in ends) + shift_y))
    return boxes


def port_pin_boxes(pin):
    if pin["shape"] is None or pin["place"] is None:
        return []
    x, y, orient = pin["place"]
    ends = [transform(pin["shape"][0:2], orient), transform(pin["shape"][2:4], orient)]
    return [(x + min(p[0] for p in ends), y + min(p[1] for p in ends),
             x + max(p[0] for p in ends), y + max(p[1] for p in ends))]


def covered_length(start, end, boxes):
    # Length of an axis-parallel segment that lies inside the union of boxes.
    horizontal = start[1] == end[1]
    fixed = start[1] if horizontal else start[0]
    low, high = sorted((start[0], end[0]) if horizontal else (start[1], end[1]))
    spans = []
    for box in boxes:
        across = (box[1], box[3]) if horizontal else (box[0], box[2])
        along = (box[0], box[2]) if horizontal else (box[1], box[3])
        if across[0] <= fixed <= across[1] and along[0] < high and along[1] > low:
            spans.append((max(low, along[0]), min(high, along[1])))
    total, reach = 0, low
    for span_low, span_high in sorted(spans):
        if span_high > reach:
            total += span_high - max(span_low, reach)
            reach = span_high
    return total


def inside(point, boxes):
    return any(box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3] for box in boxes)


# ROUTING
def measure_wiring(statement, vias, access_boxes):
    """Wire by layer, in and out of pin access, from the net's regular wiring."""
    wire, access_wire = defaultdict(int), defaultdict(int)
    cuts, access_cuts = defaultdict(int), defaultdict(int)
    tokens = statement.split()
    index, routed = 0, False
    layer = last = None
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            routed = tokens[index + 1] in ROUTING_KEYWORDS if index + 1 < len(tokens) else False
            if routed:
                index += 2
                layer, last = tokens[index], None
            index += 1
            continue
        if not routed:
            index += 1
            continue
        if token == "NEW":
            layer, last = tokens[index + 1], None
            index += 2
        elif token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if len(values) < 2:
                raise CannotRun(f"point {' '.join(values)} has no x and y")
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if last is not None and (x, y) != last:
                if x != last[0] and y != last[1]:
                    raise CannotRun(f"diagonal wire from {last} to {(x, y)} on {layer}")
                length = abs(x - last[0]) + abs(y - last[1])
                near = covered_length(last, (x, y), access_boxes)
                access_wire[layer] += near
                wire[layer] += length - near
            last = (x, y)
            index = close + 1
        elif token == "RECT":
            # A patch counts as wire of its longer side, so that no metal below M6 goes unseen.
            close = tokens.index(")", index)
            if last is None:
                raise CannotRun(f"patch on {layer} before any point")
            x0, y0, x1, y1 = (int(value) for value in tokens[index + 2:close])
            (access_wire if inside(last, access_boxes) else wire)[layer] += max(abs(x1 - x0), abs(y1 - y0))
            index = close + 1
        elif token == "VIRTUAL":
            close = tokens.index(")", index)
            last = (int(tokens[index + 2]), int(tokens[index + 3]))
            index = close + 1
        elif token in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
        elif token == "TAPER":
            index += 1
        else:
            if token not in vias:
                raise CannotRun(f"via {token} is defined in neither the DEF nor a LEF")
            if last is None:
                raise CannotRun(f"via {token} before any point")
            metals = sorted((name for name in vias[token] if name.startswith("M") and level(name)),
                            key=level)
            cut = next((name for name in vias[token] if name.startswith("V") and level(name)), None)
            if len(metals) != 2 or layer not in metals or cut is None:
                raise CannotRun(f"via {token} does not join {layer} to one other metal")
            (access_cuts if inside(last, access_boxes) else cuts)[cut] += 1
            layer = metals[1] if layer == metals[0] else metals[0]
            index += 1
            if index < len(tokens) and tokens[index] in ORIENTS:
                index += 1
    return wire, access_wire, cuts, access_cuts


# CLOCK NETWORK
def trace_clock(root, nets, components, masters):
    """Clock nets reached from the root through buffers, inverters and clock gates."""
    net_of = {}
    for name, (terminals, _) in nets.items():
        for terminal in terminals:
            net_of[terminal] = name
    network, others, todo = {}, [], [root]
    while todo:
        net = todo.pop()
        if net in network:
            continue
        sinks, next_nets = 0, []
        for instance, pin in nets[net][0]:
            if instance == "PIN":
                continue
            if instance not in components:
                raise CannotRun(f"clock net {net} names {instance}, which is no component")
            master_name = components[instance][0]
            master = masters[master_name]
            direction = master["pins"].get(pin, {}).get("direction")
            if direction == "OUTPUT":
                continue
            if CLOCK_GATE.match(master_name) and pin == "CLK":
                next_nets.append(net_of.get((instance, "GCLK")))
            elif PASS_THROUGH.match(master_name):
                output = [name for name, info in master["pins"].items() if info["direction"] == "OUTPUT"]
                next_nets += [net_of.get((instance, name)) for name in output]
            elif (REGISTER.match(master_name) and pin == "CLK") or (MACRO.match(master_name) and pin == "clk"):
                sinks += 1
            else:
                others.append(f"{instance}/{pin}")
        network[net] = "leaf" if sinks else "trunk"
        todo += [name for name in next_nets if name is not None]
    return network, others


def check(args):
    masters, lef_vias = read_lef(args.lef)
    units, vias, components, pins, nets = read_def(args.def_file, lef_vias)
    missing = sorted({master for master, _ in components.values() if master not in masters})
    if missing:
        raise CannotRun(f"masters not in the LEFs given: {', '.join(missing[:5])}")
    reach = round(args.access * units)
    passed = True

    for clock in args.clocks:
        root = pins.get(clock, {}).get("net")
        if root not in nets:
            raise CannotRun(f"no port {clock} with a net")
        network, others = trace_clock(root, nets, components, masters)

        # MEASURE EACH NET
        totals = {kind: [defaultdict(int) for _ in range(4)] for kind in ("trunk", "leaf")}
        counts = defaultdict(int)
        unrouted, worst = [], []
        for net, kind in network.items():
            counts[kind] += 1
            terminals, statement = nets[net]
            if not re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD) ", statement):
                unrouted.append(net)
                continue
            boxes = []
            for instance, pin in terminals:
                if instance == "PIN":
                    boxes += port_pin_boxes(pins[pin])
                else:
                    master, place = components[instance]
                    if place is None:
                        raise CannotRun(f"{instance} on clock net {net} is not placed")
                    if pin not in masters[master]["pins"]:
                        raise CannotRun(f"{master} has no pin {pin} in the LEFs given")
                    boxes += component_pin_boxes(masters[master], place, pin, units)
            boxes = [(box[0] - reach, box[1] - reach, box[2] + reach, box[3] + reach) for box in boxes]
            wire, access_wire, cuts, access_cuts = measure_wiring(statement, vias, boxes)
            for total, part in zip(totals[kind], (wire, access_wire, cuts, access_cuts)):
                for layer, value in part.items():
                    total[layer] += value
            if kind == "trunk":
                low = sum(value for layer, value in wire.items() if layer not in TRUNK_LAYERS)
                low_cuts = sum(value for cut, value in cuts.items() if level(cut) < level(TRUNK_LAYERS[0]))
                if low or low_cuts:
                    worst.append((low, low_cuts, net, wire))

        # REPORT
        for kind in ("trunk", "leaf"):
            wire, access_wire, cuts, access_cuts = totals[kind]
            print(f"{clock} {kind} nets {counts[kind]}")
            metals = sorted(set(wire) | set(access_wire), key=lambda name: level(name) or 99)
            if not metals:
                print("  no wiring")
                continue
            print("  layer   wire_um  access_um")
            for layer in metals:
                print(f"  {layer:6s} {wire[layer] / units:8.1f} {access_wire[layer] / units:10.1f}")
            print("  cut     vias  access_vias")
            for cut in sorted(set(cuts) | set(access_cuts), key=lambda name: level(name) or 99):
                print(f"  {cut:6s} {cuts[cut]:5d} {access_cuts[cut]:12d}")
        if others:
            print(f"{clock}: {len(others)} clock loads that are neither gates, buffers nor registers, "
                  f"such as {others[0]}")

        # VERDICT
        trunk_wire = totals["trunk"][0]
        total = sum(trunk_wire.values())
        on_trunk_layers = sum(trunk_wire[layer] for layer in TRUNK_LAYERS)
        share = 100.0 * on_trunk_layers / total if total else None
        low_cuts = sum(entry[1] for entry in worst)
        failures = []
        if unrouted:
            failures.append(f"{len(unrouted)} of {len(network)} clock nets carry no wiring, such as {unrouted[0]}")
        if counts["trunk"] == 0:
            failures.append("no trunk net, so the clock reaches its registers through no buffer level")
        if share is not None and share < 100.0:
            failures.append(f"{(total - on_trunk_layers) / units:.1f} um of trunk wire lies off M6 and M7 "
                            f"outside pin access")
        if low_cuts:
            failures.append(f"{low_cuts} trunk vias below M6 outside pin access")
        shown = f"{share:.1f}" if share is not None else "none"
        verdict = "FAIL" if failures else "PASS"
        print(f"{clock}_trunk_m6_m7_pct {shown}  target 100.0  {verdict}")
        for failure in failures:
            print(f"FAIL {clock}: {failure}")
        for low, cut_count, net, wire in sorted(worst, reverse=True)[:args.worst]:
            layers = "  ".join(f"{layer} {value / units:.1f}" for layer, value in
                               sorted(wire.items(), key=lambda item: level(item[0]) or 99) if value)
            print(f"  {net}: {low / units:.1f} um and {cut_count} vias off M6 and M7 outside pin access "
                  f"({layers} um)")
        passed &= not failures
    return passed


def main():
    parser = argparse.ArgumentParser(description="Clock wire by layer, trunks against M6 and M7.")
    parser.add_argument("--def", dest="def_file", required=True, help="a routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--clocks", nargs="+", default=["clk_core", "hclk"], help="clock ports")
    parser.add_argument("--access", type=float, default=1.0, help="pin access reach, um")
    parser.add_argument("--worst", type=int, default=10, help="nets listed on a failure")
    args = parser.parse_args()
    try:
        passed = check(args)
    except CannotRun as error:
        print(f"check_clock_layers: could not run, {error}")
        sys.exit(2)
    print(f"check_clock_layers: {'PASS' if passed else 'FAIL'}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
