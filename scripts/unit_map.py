#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# UNITS
# Only registers and the cells that synthesis named keep their unit in the flat netlist, so these mark
# where each unit was placed. Every pattern must match a cell, so that a renamed unit stops the picture
# instead of turning grey.
LANES = (0, 1)
UNITS = [
    ("ingress", 0x1F4E9C, ["u_ingress.*"]),
    ("band builder", 0x4FB3E8, ["u_builder.*"]),
    ("Gram unit", 0xD62728, [f"u_lane{lane}.u_gram.*" for lane in LANES]),
    ("factor engine", 0xFF7F0E, [f"u_lane{lane}.u_factor.*" for lane in LANES]),
    ("substitution", 0x2CA02C, [f"u_lane{lane}.u_substitution.*" for lane in LANES]),
    ("soft-symbol unit", 0xE377C2, [f"u_lane{lane}.u_soft_symbol.*" for lane in LANES]),
    ("lane control", 0x8C564B, [f"u_lane{lane}.u_control.*" for lane in LANES]),
    ("memory ports", 0xBCBD22, [f"u_lane{lane}.{memory}.*" for lane in LANES
                                for memory in ("u_column_*", "g_tone_bank*", "u_factor_store", "u_soft_store")]),
    ("egress", 0x9467BD, ["u_egress.*"]),
    ("register port", 0x111111, ["u_regs.*", "u_crossing.*", "u_reset_sync.*"]),
]
OTHER = ("other cells", 0xCFCFCF)
SKIPPED_CLASSES = ("CORE SPACER", "CORE WELLTAP")

# MACROS
MEMORY_MASTERS = ("fakeram_256x128", "fakeram_256x64", "fakeram7_256x32")
MEMORY_ROLES = [
    (re.compile(r"^u_lane(\d)\.u_column_(high|low)\.u_macro$"), "column {1}"),
    (re.compile(r"^u_lane(\d)\.u_factor_store\.u_macro$"), "factor store"),
    (re.compile(r"^u_lane(\d)\.g_tone_bank\[(\d)\]\.u_tone_bank\.u_macro$"), "tone bank {1}"),
    (re.compile(r"^u_lane(\d)\.u_soft_store\.u_macro$"), "soft store"),
]

# PINS
PIN_GROUPS = [
    ("tones in", ["tone_*"]),
    ("channel estimates in", ["chest_*"]),
    ("LLRs out", ["llr_*"]),
    ("AHB and clock", ["h*", "clk_core"]),
]
CLOCK_PIN = "clk_core"
LANE_NAME = re.compile(r"^u_lane(\d)\.")

SWAPPED = ("E", "W", "FE", "FW")
TEXT_PIXELS = 15
LEGEND_COLUMNS = 4


class CannotDraw(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as handle:
            yield from handle
    except (OSError, UnicodeDecodeError) as error:
        raise CannotDraw(f"cannot read {path}: {error}")


def read_lef(paths):
    sizes, classes = {}, {}
    for path in paths:
        macro = None
        for line in read_lines(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                classes[macro] = "CORE"
            elif macro and words[0] == "CLASS" and macro not in sizes:
                classes[macro] = " ".join(words[1:]).rstrip(" ;")
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[:2] == ["END", macro]:
                macro = None
    if not sizes:
        raise CannotDraw("the LEF files define no cell")
    return sizes, classes


def statements(lines, section):
    inside = False
    declared = None
    count = 0
    text = []
    for line in lines:
        words = line.split()
        if not inside:
            if words[:1] == [section]:
                inside = True
                declared = int(words[1])
            continue
        if words[:2] == ["END", section]:
            if count != declared:
                raise CannotDraw(f"{section} declares {declared} entries, {count} read")
            return
        text.append(line)
        if ";" in line:
            if text[0].lstrip().startswith("-"):
                count += 1
                yield " ".join(text).replace("\\", "").split()
            text = []
    raise CannotDraw(f"the DEF has no complete {section} section")


def location(words, name):
    for keyword in ("PLACED", "FIXED", "COVER"):
        if keyword in words:
            at = words.index(keyword)
            return int(words[at + 2]), int(words[at + 3]), words[at + 5]
    raise CannotDraw(f"{name} is not placed")


def read_def(path):
    lines = read_lines(path)
    die = micron = None
    for line in lines:
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            micron = int(words[3])
        elif words[:1] == ["DIEAREA"]:
            points = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            die = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
            break
    if die is None or micron is None:
        raise CannotDraw(f"{path} has no UNITS or DIEAREA line")

    components = []
    for words in statements(lines, "COMPONENTS"):
        components.append((words[1], words[2]) + location(words, words[1]))

    pins = []
    for words in statements(lines, "PINS"):
        if "USE" in words and words[words.index("USE") + 1] in ("POWER", "GROUND"):
            continue
        pins.append((words[1],) + location(words, words[1])[:2])

    # The clock root is whatever the clock pin drives. The routed nets are long, so only the first lines
    # of each net, which hold its connections, are read.
    clock_root = None
    inside = False
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("NETS "):
            inside = True
        elif inside and stripped.startswith("- ") and f"( PIN {CLOCK_PIN} )" in stripped:
            clock_root = [name.replace("\\", "") for name in re.findall(r"\(\s*(\S+)\s+\S+\s*\)", stripped)
                          if name != "PIN"]
            break
        elif stripped.startswith("END NETS"):
            clock_root = []
            break
    if clock_root is None:
        raise CannotDraw(f"{path} has no complete NETS section")
    if not clock_root:
        raise CannotDraw(f"{path} has no net on the pin {CLOCK_PIN} that drives a cell")
    return die, micron, components, pins, clock_root


def glob(pattern):
    return re.compile(fnmatch.translate(pattern))


class Picture:
    def __init__(self, micron):
        self.layout = db.Layout()
        self.layout.dbu = 1.0 / micron
        self.top = self.layout.create_cell("unit_map")
        self.layers = []
        self.font = db.TextGenerator.default_generator()

    def layer(self, colour, fill=True, width=1):
        index = self.layout.layer(len(self.layers) + 1, 0)
        self.layers.append((index, colour, fill, width))
        return self.top.shapes(index)

    def text(self, string, height, rotated=False):
        magnification = height * self.layout.dbu / (self.font.height() * self.font.dbu())
        region = self.font.text(string, self.layout.dbu, magnification)
        if rotated:
            region.transform(db.Trans(db.Trans.R90))
        return region

    def write(self, shapes, string, x, y, height, rotated=False, centred=True):
        region = self.text(string, height, rotated)
        box = region.bbox()
        left = box.center().x if centred else box.left
        region.transform(db.Trans(db.Vector(int(x) - left, int(y) - box.center().y)))
        shapes.insert(region)

    def save(self, path, extent, width):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.show_layout(self.layout, False)
        view.clear_layers()
        for index, colour, fill, frame_width in self.layers:
            node = lay.LayerPropertiesNode()
            node.source = f"{self.layout.get_info(index).layer}/0@1"
            node.fill_color = colour
            node.frame_color = colour
            node.dither_pattern = 0 if fill else 1
            node.width = frame_width
            view.insert_layer(view.end_layers(), node)
        view.max_hier()

        # A failed save can leave the old picture in place, so it is removed first.
        height = round(width * extent.height() / extent.width())
        if os.path.exists(path):
            os.remove(path)
        try:
            view.save_image_with_options(path, width, height, 0, 1, 0, extent.to_dtype(self.layout.dbu), False)
        except RuntimeError as error:
            raise CannotDraw(f"cannot write {path}: {error}")
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            raise CannotDraw(f"cannot write {path}")
        return height


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    sizes, classes = read_lef(args.lef)
    die, micron, components, pins, clock_root = read_def(args.def_file)
    die_box = db.Box(*die)

    # Margins for the pins and the legend
    side = die_box.width() * 0.08
    text = TEXT_PIXELS * (die_box.width() + 2 * side) / args.width
    legend_rows = -(-(len(UNITS) + 3) // LEGEND_COLUMNS)
    extent = db.Box(die_box.left - side, die_box.bottom - text * (3.2 + 1.8 * legend_rows),
                    die_box.right + side, die_box.top + text * 2.6)

    # Layers, drawn in this order
    picture = Picture(micron)
    other = picture.layer(OTHER[1])
    unit_shapes = [picture.layer(colour) for _, colour, _ in UNITS]
    macro_shapes = picture.layer(0x404040, fill=False, width=2)
    frame_shapes = picture.layer(0x000000, fill=False)
    root_shapes = picture.layer(0x000000, fill=False, width=3)
    text_shapes = picture.layer(0x000000)

    # Cells by unit
    patterns = [(unit, pattern, glob(pattern)) for unit, (_, _, group) in enumerate(UNITS) for pattern in group]
    pattern_counts = [0] * len(patterns)
    pattern_centres = [[0, 0] for _ in patterns]
    other_count = 0
    lane_spans = {lane: [] for lane in LANES}
    macros = []
    boxes = {}
    for name, master, x, y, orientation in components:
        if master not in sizes:
            raise CannotDraw(f"{name}: no LEF defines {master}")
        if classes[master] in SKIPPED_CLASSES:
            continue
        width, height = (int(round(size * micron)) for size in sizes[master])
        if orientation in SWAPPED:
            width, height = height, width
        box = db.Box(x, y, x + width, y + height)
        boxes[name] = box
        if master in MEMORY_MASTERS:
            macros.append((name, box))
            continue
        for index, (unit, _, compiled) in enumerate(patterns):
            if compiled.match(name):
                pattern_counts[index] += 1
                pattern_centres[index][0] += box.center().x
                pattern_centres[index][1] += box.center().y
                unit_shapes[unit].insert(box)
                lane = LANE_NAME.match(name)
                if lane:
                    lane_spans[int(lane.group(1))].append(box.center().x)
                break
        else:
            other.insert(box)
            other_count += 1

    missing = [pattern for (_, pattern, _), count in zip(patterns, pattern_counts) if count == 0]
    if missing:
        raise CannotDraw(f"no cell matches the unit pattern {', '.join(missing)}")

    # Macros and their labels
    # A label that does not fit along the macro is set smaller, on one line or on two, whichever is larger.
    roles_seen = set()
    for name, box in macros:
        for index, (role, label) in enumerate(MEMORY_ROLES):
            match = role.match(name)
            if match:
                roles_seen.add(index)
                break
        else:
            raise CannotDraw(f"the macro {name} has no known role")
        macro_shapes.insert(box)
        role_name = label.format(*match.groups())
        options = [[f"L{match.group(1)} {role_name}"], [f"L{match.group(1)}", role_name]]
        rotated = box.height() > box.width()
        along, across = (box.height(), box.width()) if rotated else (box.width(), box.height())
        fits = []
        for option in options:
            longest = max(picture.text(line, text).bbox().width() for line in option)
            fits.append(min(text, text * 0.9 * along / longest, 0.8 * across / (1.4 * len(option))))
        size = max(fits)
        for row, line in enumerate(options[fits.index(size)]):
            offset = (row - (len(options[fits.index(size)]) - 1) / 2) * 1.4 * size
            x, y = (box.center().x + offset, box.center().y) if rotated else (box.center().x, box.center().y - offset)
            picture.write(text_shapes, line, x, y, size, rotated)
    for index, (role, _) in enumerate(MEMORY_ROLES):
        if index not in roles_seen:
            raise CannotDraw(f"no macro matches {role.pattern}")

    # Clock root
    for name in clock_root:
        if name not in boxes:
            raise CannotDraw(f"the clock root {name} is not a placed cell")
        root_shapes.insert(boxes[name].enlarged(int(text * 0.4)))

    # Pin groups
    frame_shapes.insert(die_box)
    marker = text * 0.6
    for label, group in PIN_GROUPS:
        places = [(x, y) for name, x, y in pins if any(fnmatch.fnmatchcase(name, pattern) for pattern in group)]
        if not places:
            raise CannotDraw(f"no pin matches {', '.join(group)}")
        xs = [place[0] for place in places]
        ys = [place[1] for place in places]
        x, y = sum(xs) / len(xs), sum(ys) / len(ys)
        if x <= die_box.left + marker or x >= die_box.right - marker:
            edge = die_box.left - marker if x <= die_box.left + marker else die_box.right
            text_shapes.insert(db.Box(edge, min(ys), edge + marker, max(ys)))
            centre = die_box.left - side / 2 if x <= die_box.left + marker else die_box.right + side / 2
            for row, word in enumerate(label.split()):
                picture.write(text_shapes, word, centre, y + (0.7 - 1.4 * row) * text, text)
        else:
            north = y >= die_box.top - marker
            edge = die_box.top if north else die_box.bottom - marker
            text_shapes.insert(db.Box(min(xs), edge, max(max(xs), min(xs) + marker), edge + marker))
            picture.write(text_shapes, label, x, edge + marker + text if north else edge - text, text)

    # Lanes, over the middle of their own cells
    for lane, centres in lane_spans.items():
        picture.write(text_shapes, f"lane {lane}", sum(centres) / len(centres), die_box.top + marker + text, text)

    # Legend
    entries = [(label, unit_shapes[index]) for index, (label, _, _) in enumerate(UNITS)] + [(OTHER[0], other)]
    column_width = extent.width() / LEGEND_COLUMNS
    top = die_box.bottom - text * 3.4
    for index, (label, shapes) in enumerate(entries + [("macro", macro_shapes), ("clock root", root_shapes)]):
        column, row = index % LEGEND_COLUMNS, index // LEGEND_COLUMNS
        left = extent.left + text + column * column_width
        centre = top - row * text * 1.8
        shapes.insert(db.Box(int(left), int(centre - text / 2), int(left + text * 1.6), int(centre + text / 2)))
        picture.write(text_shapes, label, left + text * 2.2, centre, text, centred=False)

    height = picture.save(args.output, extent, args.width)

    for (unit, pattern, _), count, (x, y) in zip(patterns, pattern_counts, pattern_centres):
        print(f"picture: {UNITS[unit][0]}: {pattern}: {count} cells, centre at "
              f"{x / count / micron:.1f} {y / count / micron:.1f} um")
    print(f"picture: {OTHER[0]}: {other_count} cells")
    print(f"picture: {len(macros)} macros, clock root {' '.join(clock_root)}")
    print(f"picture: {args.output}, {args.width} x {height} pixels, {os.path.getsize(args.output)} bytes")


if __name__ == "__main__":
    try:
        main()
    except CannotDraw as error:
        print(f"picture: error: {error}", file=sys.stderr)
        sys.exit(1)
