#!/usr/bin/env python3
import argparse
import gzip
import json
import math
import re
import sys
from pathlib import Path

# SETTINGS
UTILIZATION = 0.54            # starting utilization of cells and macros over the core
ASPECT = 1.4                  # die width over die height
ROW = 0.27                    # standard cell row height
SITE = 0.054                  # placement site width
MARGIN = 8 * ROW              # die to core on every side, 2.16 um, which is also 40 sites
MACRO_Y_GRID = 0.048          # M4 track pitch, so the fakeram pins sit on tracks
HALO = 2.0                    # keep-out around every macro
PAIR_CHANNEL = 20.0           # between the macros of a column pair and of a tone bank pair
SOFT_CHANNEL = 20.0           # between a lane's second tone bank and its soft store
FACTOR_CHANNEL = 14.0         # between the factor store and the column pair
PIN_PITCH = 4                 # tracks from one pin to the next
PIN_LAYERS = {"west": "M4", "east": "M4", "north": "M5", "south": "M5"}
TRACK = {"M4": (0.012, 0.048), "M5": (0.012, 0.048)}   # offset and pitch

# MACRO ROLES
# Each lane holds two tone banks, a column pair, a factor store and a soft store.
LANES = ("u_lane0", "u_lane1")
ROLE_OF_MASTER = {
    "fakeram_256x64": "tone",
    "fakeram7_256x32": "soft",
}
FACTOR_WORD = "factor"        # a 256x128 whose name holds this word is the factor store, the others columns

# PIN SIDES
# Pins follow the data flow: tones arrive from the FFT in the west, channel estimates from the north,
# LLRs leave to the east, and the register port, clocks, resets and scan sit in the south.
SIDE_OF_PORT = [
    (r"tone_", "west"),
    (r"chest_", "north"),
    (r"llr_", "east"),
    (r"h|irq$|clk_core$|rst_core_n$|test_mode$|scan_", "south"),
]
SOUTH_ORDER = ["scan_in", "test_mode", "scan_en", "rst_core_n", "clk_core", "hclk", "hresetn", "hsel", "htrans",
               "hwrite", "hsize", "haddr", "hready", "hwdata", "hreadyout", "hresp", "hrdata", "irq", "scan_out"]


def snap_up(value, grid):
    return math.ceil(round(value / grid, 6)) * grid


def snap_down(value, grid):
    return math.floor(round(value / grid, 6)) * grid


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_netlist(path, top):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    module = re.search(r"^module\s+" + re.escape(top) + r"\b(.*?)^endmodule", text, re.S | re.M)
    if not module:
        sys.exit(f"floorplan: module {top} not found in {path}")
    body = module.group(1)
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        for name in names.replace(" ", "").split(","):
            width = abs(int(msb) - int(lsb)) + 1 if msb else 1
            ports[name] = {"direction": direction, "msb": int(msb) if msb else None, "lsb": int(lsb) if lsb else None,
                           "width": width}
    instances = re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", body, re.M)
    return ports, [(master, name.lstrip("\\")) for master, name in instances]


def classify_macros(instances, sizes):
    lanes = {lane: {"tone": [], "column": [], "factor": [], "soft": []} for lane in LANES}
    for master, name in instances:
        if not master.startswith("fakeram"):
            continue
        lane = next((lane for lane in LANES if name.startswith(lane + ".") or name.startswith(lane + "/")), None)
        if lane is None:
            sys.exit(f"floorplan: macro {name} lies in no lane")
        role = ROLE_OF_MASTER.get(master)
        if master == "fakeram_256x128":
            role = "factor" if FACTOR_WORD in name else "column"
        if role is None:
            sys.exit(f"floorplan: macro {name} of {master} has no role")
        width, height = sizes[master]
        lanes[lane][role].append({"name": name, "master": master, "width": width, "height": height})
    expected = {"tone": 2, "column": 2, "factor": 1, "soft": 1}
    for lane, roles in lanes.items():
        for role, count in expected.items():
            found = sorted(roles[role], key=lambda macro: macro["name"])
            if len(found) != count:
                sys.exit(f"floorplan: {lane} has {len(found)} {role} macros, not {count}")
            roles[role] = found
    return lanes


def outline(area):
    # Die width is ASPECT times its height, and the core inside the margin holds area at UTILIZATION.
    core_area = area / UTILIZATION
    a, b, c = ASPECT, -2 * MARGIN * (ASPECT + 1), 4 * MARGIN * MARGIN - core_area
    die_height = (-b + math.sqrt(b * b - 4 * a * c)) / (2 * a)
    core_height = snap_up(die_height - 2 * MARGIN, ROW)
    die_height = core_height + 2 * MARGIN
    core_width = snap_up(ASPECT * die_height - 2 * MARGIN, SITE)
    die_width = core_width + 2 * MARGIN
    return (0.0, 0.0, die_width, die_height), (MARGIN, MARGIN, MARGIN + core_width, MARGIN + core_height)


def read_frozen(path):
    boxes = {}
    for line in Path(path).read_text().splitlines():
        if "=" in line and not line.lstrip().startswith("#"):
            key, value = (part.strip() for part in line.split("=", 1))
            boxes[key] = tuple(float(v) for v in value.split())
    if sorted(boxes) != ["core", "die"] or any(len(box) != 4 for box in boxes.values()):
        sys.exit(f"floorplan: {path} must give die and core as four numbers each")
    return boxes["die"], boxes["core"]


def place_lane0(lane, core):
    # Lane 0 takes the west half. The factor store stands at the core edge with its pins towards the
    # column pair, whose macros face each other across PAIR_CHANNEL. In the south row the tone banks face
    # each other, and the soft store faces the second bank's back across SOFT_CHANNEL.
    x0, y0, x1, y1 = core
    places = []
    factor = lane["factor"][0]
    north_y = snap_down(y1 - factor["height"], MACRO_Y_GRID)
    x = x0
    places.append((factor, x, north_y, "MY"))
    x = snap_up(x + factor["width"] + FACTOR_CHANNEL, SITE)
    column_a, column_b = lane["column"]
    places.append((column_a, x, north_y, "MY"))
    x = snap_up(x + column_a["width"] + PAIR_CHANNEL, SITE)
    places.append((column_b, x, north_y, "R0"))
    north_end = x + column_b["width"]

    tone_a, tone_b = lane["tone"]
    soft = lane["soft"][0]
    x = x0
    places.append((tone_a, x, y0, "MY"))
    x = snap_up(x + tone_a["width"] + PAIR_CHANNEL, SITE)
    places.append((tone_b, x, y0, "R0"))
    x = snap_up(x + tone_b["width"] + SOFT_CHANNEL, SITE)
    places.append((soft, x, y0, "R0"))
    south_end = x + soft["width"]
    return places, north_end, south_end


def mirror(places, core):
    x0, _, x1, _ = core
    flipped = {"R0": "MY", "MY": "R0"}
    return [(macro, round(x0 + x1 - x - macro["width"], 3), y, flipped[orient]) for macro, x, y, orient in places]


def port_bits(ports):
    bits = []
    for name, port in ports.items():
        if port["msb"] is None:
            bits.append((name, name))
        else:
            step = -1 if port["msb"] >= port["lsb"] else 1
            for index in range(port["lsb"], port["msb"] - step, -step):
                bits.append((name, f"{name}[{index}]"))
    return bits


def side_of(name):
    for pattern, side in SIDE_OF_PORT:
        if re.match(pattern, name):
            return side
    sys.exit(f"floorplan: port {name} has no side")


def spread(count, low, high, layer, what):
    # Pins on every PIN_PITCH-th track, centred between low and high.
    offset, pitch = TRACK[layer]
    step = PIN_PITCH * pitch
    span = (count - 1) * step
    if span > high - low:
        sys.exit(f"floorplan: {count} {what} pins need {span:.1f} um, the edge offers {high - low:.1f} um")
    start = snap_down((low + high - span) / 2 - offset, pitch) + offset
    return [round(start + index * step, 3) for index in range(count)]


def place_pins(ports, die, core, places):
    dx0, dy0, dx1, dy1 = die
    cx0, cy0, cx1, cy1 = core
    by_side = {"west": [], "east": [], "north": [], "south": []}
    for port, bit in port_bits(ports):
        by_side[side_of(port)].append((port, bit))
    by_side["south"].sort(key=lambda entry: SOUTH_ORDER.index(entry[0]) if entry[0] in SOUTH_ORDER else -1)
    north = [(m, x, y) for m, x, y, _ in places if m["master"] == "fakeram_256x128"]
    south = [(m, x, y) for m, x, y, _ in places if m["master"] != "fakeram_256x128"]
    south_top = max(y + m["height"] for m, x, y in south) + HALO
    north_bottom = min(y for m, x, y in north) - HALO
    middle = (cx0 + cx1) / 2
    north_gap = (max(x + m["width"] for m, x, y in north if x < middle) + HALO,
                 min(x for m, x, y in north if x > middle) - HALO)
    south_gap = (max(x + m["width"] for m, x, y in south if x < middle) + HALO,
                 min(x for m, x, y in south if x > middle) - HALO)
    pins = []
    for side, bits in by_side.items():
        layer = PIN_LAYERS[side]
        if side in ("west", "east"):
            spots = spread(len(bits), south_top, north_bottom, layer, side)
            x = dx0 if side == "west" else dx1
            pins += [(bit, port, side, layer, x, y) for (port, bit), y in zip(bits, spots)]
        else:
            low, high = north_gap if side == "north" else south_gap
            spots = spread(len(bits), low, high, layer, side)
            y = dy1 if side == "north" else dy0
            pins += [(bit, port, side, layer, x, y) for (port, bit), x in zip(bits, spots)]
    return pins, {"south_top": south_top, "north_bottom": north_bottom, "north_gap": north_gap,
                  "south_gap": south_gap}


def main():
    parser = argparse.ArgumentParser(description="Outline, macro and pin places from the synthesized netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="scilly_icic")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--frozen", help="outline fixed at RTL freeze, which replaces the one from the netlist")
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    ports, instances = read_netlist(args.netlist, args.top)
    missing = sorted({master for master, _ in instances if master not in sizes})
    if missing:
        sys.exit(f"floorplan: no LEF size for {', '.join(missing)}")
    cell_area = sum(sizes[m][0] * sizes[m][1] for m, _ in instances if not m.startswith("fakeram"))
    macro_area = sum(sizes[m][0] * sizes[m][1] for m, _ in instances if m.startswith("fakeram"))
    die, core = outline(cell_area + macro_area)
    if args.frozen:
        netlist_die = die
        die, core = read_frozen(args.frozen)
        print(f"floorplan: frozen outline {args.frozen}; the netlist alone would give a die of "
              f"{netlist_die[2]:.3f} x {netlist_die[3]:.3f} um")

    lanes = classify_macros(instances, sizes)
    west, north_end, south_end = place_lane0(lanes["u_lane0"], core)
    middle = (core[0] + core[2]) / 2
    if north_end + HALO > middle or south_end + HALO > middle:
        sys.exit(f"floorplan: lane 0 rows end at {north_end:.2f} and {south_end:.2f} um, past the centre {middle:.2f} um")
    east_side = place_lane0(lanes["u_lane1"], core)[0]
    places = west + mirror(east_side, core)
    pins, bands = place_pins(ports, die, core, places)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    (out / "outline.mk").write_text(
        "# Written by flow/floorplan.py from the synthesized netlist.\n"
        f"export DIE_AREA = {' '.join(f'{v:.3f}' for v in die)}\n"
        f"export CORE_AREA = {' '.join(f'{v:.3f}' for v in core)}\n")

    lines = ["# Written by flow/floorplan.py from the synthesized netlist.",
             "set block [ord::get_db_block]"]
    for macro, x, y, orient in places:
        lines.append(f"place_macro -macro_name {{{macro['name']}}} -location {{{x:.3f} {y:.3f}}} "
                     f"-orientation {orient} -exact")
        lines.append(f"[$block findInst {{{macro['name']}}}] setPlacementStatus FIRM")
    (out / "macros.tcl").write_text("\n".join(lines) + "\n")

    lines = ["# Written by flow/floorplan.py from the synthesized netlist."]
    for bit, _, _, layer, x, y in pins:
        lines.append(f"place_pin -pin_name {{{bit}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} -force_to_die_boundary")
    (out / "pins.tcl").write_text("\n".join(lines) + "\n")

    record = {
        "die": die, "core": core, "cell_area_um2": round(cell_area, 3), "macro_area_um2": round(macro_area, 3),
        "utilization": round((cell_area + macro_area) / core_area, 4), "target_utilization": UTILIZATION,
        "aspect": ASPECT, "halo_um": HALO, "pair_channel_um": PAIR_CHANNEL, "soft_channel_um": SOFT_CHANNEL,
        "factor_channel_um": FACTOR_CHANNEL, "bands": bands,
        "macros": [{"name": m["name"], "master": m["master"], "x": x, "y": y, "width": m["width"],
                    "height": m["height"], "orient": orient} for m, x, y, orient in places],
        "pins": [{"name": bit, "port": port, "side": side, "layer": layer, "x": x, "y": y}
                 for bit, port, side, layer, x, y in pins],
    }
    (out / "floorplan.json").write_text(json.dumps(record, indent=1) + "\n")

    print(f"floorplan: cells {cell_area:.1f} um2, macros {macro_area:.1f} um2, "
          f"utilization {100 * record['utilization']:.1f}%")
    print(f"floorplan: die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, "
          f"core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um at ({core[0]:.2f}, {core[1]:.2f})")
    print(f"floorplan: middle band {bands['south_top']:.2f} to {bands['north_bottom']:.2f} um, "
          f"north gap {bands['north_gap'][0]:.2f} to {bands['north_gap'][1]:.2f} um, "
          f"south gap {bands['south_gap'][0]:.2f} to {bands['south_gap'][1]:.2f} um")


if __name__ == "__main__":
    main()
