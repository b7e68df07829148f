#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import defaultdict

# TARGETS
UTILIZATION = 0.54            # starting utilization that sizes the core
ASPECT = 1.4                  # die width over height
HALO = 2.0                    # clear of cells around every macro
PAIR_CHANNEL = 20.0           # between macros whose pins face each other
PIN_CHANNEL = 12.0            # clear of macros in front of any pin edge
ORIENTATIONS = {"N": "R0", "FN": "MY"}
TOP_SIGNAL_LAYER = 7
CHAINS = {index: "clk_core" for index in range(15)} | {15: "hclk"}
SIDE_OF_PORT = [(r"tone_", "west", "M4"), (r"chest_", "north", "M5"), (r"llr_", "east", "M4"),
                (r"h|irq$|clk_core$|rst_core_n$|test_mode$|scan_", "south", "M5")]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PASS_THROUGH = re.compile(r"^(BUF|INV|CKINV|HB)")


def read_lef(paths):
    sizes, directions = {}, defaultdict(dict)
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return sizes, directions


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^\s*(?:override\s+)?(?:export\s+)?([A-Z_]+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def def_statements(text, section):
    body = re.search(rf"^{section}\b.*?;(.*?)^END {section}", text, re.S | re.M)
    if not body:
        return []
    return [" ".join(part.split()) for part in body.group(1).split(";") if part.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    components = {}
    for statement in def_statements(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", statement)
        components[words[1]] = {"master": words[2], "status": place.group(1) if place else None,
                                "x": float(place.group(2)) / units if place else None,
                                "y": float(place.group(3)) / units if place else None,
                                "orient": place.group(4) if place else None}
    pins = {}
    for statement in def_statements(text, "PINS"):
        words = statement.split()
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", statement)
        net = re.search(r"\+ NET (\S+)", statement)
        use = re.search(r"\+ USE (\S+)", statement)
        direction = re.search(r"\+ DIRECTION (\S+)", statement)
        pins[words[1]] = {"direction": direction.group(1) if direction else None,"net": net.group(1) if net else None, "layer": layer.group(1) if layer else None,
                          "x": float(place.group(1)) / units if place else None,
                          "y": float(place.group(2)) / units if place else None,
                          "use": use.group(1) if use else "SIGNAL"}
    nets = {}
    wire_layers = defaultdict(set)
    for statement in def_statements(text, "NETS"):
        words = statement.split()
        nets[words[1]] = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
        for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", statement):
            wire_layers[layer].add(words[1])
    return units, die, components, pins, nets, wire_layers


def check(args):
    failures = []
    sizes, directions = read_lef(args.lef)
    settings = read_config(args.config)
    units, die, components, pins, nets, wire_layers = read_def(args.def_file)

    # OUTLINE AND UTILIZATION
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    if abs(die_width / die_height - ASPECT) > 0.005 * ASPECT:
        failures.append(f"outline: die {die_width:.3f} x {die_height:.3f} um is not {ASPECT} times as wide as high")
    core_box = settings.get("CORE_AREA")
    outline_file = args.outline
    if outline_file:
        core_box = next((line.split("=", 1)[1] for line in open(outline_file) if "CORE_AREA" in line), None)
    if not core_box:
        failures.append("outline: no CORE_AREA in the flow settings")
        core = die
    else:
        core = [float(v) for v in core_box.split()]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macros = {name: c for name, c in components.items() if c["master"].startswith("fakeram")}
    macro_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in macros.values())
    cell_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in components.values()
                    if not c["master"].startswith("fakeram") and not PHYSICAL.match(c["master"]))
    if args.netlist:
        synthesized = 0.0
        for master in re.findall(r"^\s*([A-Za-z]\w*)\s+\\?\S+\s*\(", open(args.netlist).read(), re.M):
            if master in sizes:
                synthesized += sizes[master][0] * sizes[master][1]
        start = synthesized / core_area
        if not (UTILIZATION - 0.01 <= start <= UTILIZATION):
            failures.append(f"utilization: the synthesized {synthesized:.0f} um2 fills {100 * start:.1f}% of the "
                            f"core, not {100 * UTILIZATION:.0f}%")
        print(f"check: synthesized area {synthesized:.1f} um2 is {100 * start:.1f}% of the core")
    else:
        failures.append("utilization: no synthesized netlist given")
    print(f"check: die {die_width:.3f} x {die_height:.3f} um, core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um, "
          f"placed utilization {100 * (cell_area + macro_area) / core_area:.1f}%")

    # MACROS
    boxes = {}
    if len(macros) != 12:
        failures.append(f"macros: {len(macros)} placed, not 12")
    for name, macro in macros.items():
        width, height = sizes[macro["master"]]
        if macro["orient"] not in ORIENTATIONS:
            failures.append(f"orientation: {name} is {macro['orient']}, not R0 or MY")
        if macro["status"] not in ("FIXED", "FIRM", "COVER"):
            failures.append(f"macros: {name} is {macro['status']}, not fixed")
        box = (macro["x"], macro["y"], macro["x"] + width, macro["y"] + height)
        if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            failures.append(f"macros: {name} lies outside the core")
        boxes[name] = box

    # KEEP-OUTS
    # No cell lies in a macro's halo, and the space in front of every pin edge is clear of macros.
    for name, component in components.items():
        if name in macros or component["x"] is None:
            continue
        width, height = sizes[component["master"]]
        for macro, box in boxes.items():
            if (component["x"] < box[2] + HALO - 1e-6 and component["x"] + width > box[0] - HALO + 1e-6 and
                    component["y"] < box[3] + HALO - 1e-6 and component["y"] + height > box[1] - HALO + 1e-6):
                failures.append(f"halo: {name} lies within {HALO} um of {macro}")
                break
    for name, box in boxes.items():
        facing_east = macros[name]["orient"] == "FN"
        edge = box[2] if facing_east else box[0]
        room = (core[2] - edge) if facing_east else (edge - core[0])
        partner = None
        for other, other_box in boxes.items():
            if other == name or other_box[1] >= box[3] or other_box[3] <= box[1]:
                continue
            gap = (other_box[0] - edge) if facing_east else (edge - other_box[2])
            if 0 <= gap < room:
                room, partner = gap, other
        faces_back = partner and (macros[partner]["orient"] == "FN") != facing_east
        least = PAIR_CHANNEL if faces_back else PIN_CHANNEL
        if room < least - 1e-6:
            failures.append(f"channel: {name} has {room:.2f} um in front of its pins, less than {least} um")
        if partner is None and room < PIN_CHANNEL:
            failures.append(f"channel: the pins of {name} face the core edge")

    # PINS
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        port = name.split("[")[0]
        side_layer = next(((side, layer) for pattern, side, layer in SIDE_OF_PORT if re.match(pattern, port)), None)
        if side_layer is None:
            failures.append(f"pins: {name} has no side")
            continue
        side, layer = side_layer
        spot = {"west": abs(pin["x"] - die[0]), "east": abs(pin["x"] - die[2]),
                "south": abs(pin["y"] - die[1]), "north": abs(pin["y"] - die[3])}
        if pin["x"] is None or spot[side] > 1.0:
            failures.append(f"pins: {name} is not on the {side} edge")
        if pin["layer"] != layer:
            failures.append(f"pins: {name} is on {pin['layer']}, not {layer}")

    # ROUTING LAYERS
    def level(layer):
        return int(layer[1:]) if re.fullmatch(r"M\d+", layer or "") else 99
    for key in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "MIN_CLK_ROUTING_LAYER"):
        if level(settings.get(key)) > TOP_SIGNAL_LAYER:
            failures.append(f"layers: {key} is {settings.get(key)}, above M{TOP_SIGNAL_LAYER}")
    for layer, routed in wire_layers.items():
        if level(layer) > TOP_SIGNAL_LAYER:
            failures.append(f"layers: {len(routed)} signal nets route on {layer}")
    for name, pin in pins.items():
        if pin["use"] not in ("POWER", "GROUND") and level(pin["layer"]) > TOP_SIGNAL_LAYER:
            failures.append(f"layers: signal pin {name} is on {pin['layer']}")

    # SCAN CHAINS
    # Each chain runs from scan_in[k] through SI and QN to scan_out[k], every scan flop lies on one, and
    # each flop's clock is the port behind its CLK through clock gates, buffers and inverters. No chain
    # ends on a flop whose D comes from a flop of the other clock.
    driver_of, loads_of, net_of = {}, defaultdict(list), {}
    for net, terminals in nets.items():
        for instance, pin in terminals:
            net_of[(instance, pin)] = net
            if instance == "PIN":
                if pins.get(pin, {}).get("direction") == "INPUT":
                    driver_of[net] = (instance, pin)
                else:
                    loads_of[net].append((instance, pin))
            elif directions[components[instance]["master"]].get(pin) == "OUTPUT":
                driver_of[net] = (instance, pin)
            else:
                loads_of[net].append((instance, pin))

    def clock_of(instance):
        net = net_of.get((instance, "CLK"))
        for _ in range(64):
            driver = driver_of.get(net)
            if driver is None:
                return None
            source, pin = driver
            if source == "PIN":
                return pin
            master = components[source]["master"]
            if master.startswith("ICG"):
                net = net_of.get((source, "CLK"))
            elif PASS_THROUGH.match(master):
                net = net_of.get((source, "A"))
            else:
                return None
        return None

    scan_flops = {name for name, c in components.items() if c["master"].startswith("SDFH")}
    chained = set()
    if not scan_flops:
        failures.append("chains: no scan flops in the layout")
    def next_links(net, index):
        # Scan data may pass buffers and inverters that repair put in; other readers of the net are logic.
        flops, ports, seen, todo = [], [], set(), [net]
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in loads_of.get(current, []):
                if instance == "PIN":
                    ports.append(pin)
                elif pin == "SI":
                    flops.append(instance)
                elif pin == "A" and PASS_THROUGH.match(components[instance]["master"]):
                    output = next((p for p, d in directions[components[instance]["master"]].items() if d == "OUTPUT"), None)
                    if (instance, output) in net_of:
                        todo.append(net_of[(instance, output)])
        return flops, [port for port in ports if port == f"scan_out[{index}]"]

    for index, clock in CHAINS.items():
        net = pins.get(f"scan_in[{index}]", {}).get("net")
        chain = []
        while net is not None:
            flops, port = next_links(net, index)
            if port and not flops:
                break
            if len(flops) != 1 or port:
                chain = None
                break
            flop = flops[0]
            if flop in chained or flop in chain:
                chain = None
                break
            chain.append(flop)
            net = net_of.get((flop, "QN"))
        if not chain:
            failures.append(f"chains: scan_in[{index}] does not reach scan_out[{index}] through scan flops")
            continue
        chained.update(chain)
        last = chain[-1]
        source = driver_of.get(net_of.get((last, "D")))
        while source and source[0] != "PIN" and PASS_THROUGH.match(components[source[0]]["master"]):
            source = driver_of.get(net_of.get((source[0], "A")))
        if source and source[0] != "PIN" and re.match(r"^(DFF|SDF)", components[source[0]]["master"]):
            if clock_of(source[0]) != clock:
                failures.append(f"chains: chain {index} ends on {last}, the first stage of a synchronizer")
        clocks = {clock_of(flop) for flop in chain}
        if clocks != {clock}:
            failures.append(f"chains: chain {index} runs on {', '.join(sorted(map(str, clocks)))}, not {clock}")
        print(f"check: chain {index:2d} on {clock}, {len(chain)} flops")
    missed = scan_flops - chained
    if missed:
        failures.append(f"chains: {len(missed)} scan flops lie on no chain, such as {sorted(missed)[0]}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Hold the placed design to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--outline", help="the outline settings that the floorplan generator wrote")
    parser.add_argument("--netlist", help="the synthesized netlist, whose area sets the outline")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()
    failures = check(args)
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"check_floorplan: {'FAIL' if failures else 'PASS'}, {len(failures)} violations")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
