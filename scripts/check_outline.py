#!/usr/bin/env python3
import argparse
import re
import sys

ASPECT = 1.4                  # die width over height
ASPECT_TOLERANCE = 0.005      # relative
LEFT_OUT = re.compile(r"^(FILL|DECAP)")


class CannotRun(Exception):
    pass


def read_text(path):
    try:
        return open(path).read()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")


def read_lef(paths):
    sizes, sites = {}, {}
    for path in paths:
        name = kind = None
        for line in read_text(path).splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] in ("MACRO", "SITE") and not line.startswith(" "):
                kind, name = words
            elif words[:1] == ["SIZE"] and name:
                (sizes if kind == "MACRO" else sites)[name] = (float(words[1]), float(words[3]))
            elif words[:1] == ["END"] and words[1:2] == [name]:
                name = None
    return sizes, sites


def read_outline(path):
    boxes = {}
    for line in read_text(path).splitlines():
        match = re.match(r"^\s*(?:export\s+)?(DIE_AREA|CORE_AREA|die|core)\s*=\s*(.*?)\s*$", line)
        if match:
            key = match.group(1).lower().replace("_area", "")
            values = match.group(2).split()
            if len(values) != 4:
                raise CannotRun(f"{path}: {key} has {len(values)} numbers, not 4")
            boxes[key] = [float(value) for value in values]
    for key in ("die", "core"):
        if key not in boxes:
            raise CannotRun(f"{path} gives no {key} outline")
    return boxes


def read_def(path, sizes, sites):
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not (units and die and section):
        raise CannotRun(f"{path} lacks UNITS, a two-point DIEAREA or COMPONENTS")
    units = float(units.group(1))
    die = [int(value) / units for value in die.groups()]

    # CORE AS THE BOX AROUND THE ROWS
    core = None
    for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, columns, rows, step_x, step_y = row.groups()
        if site not in sites:
            raise CannotRun(f"site {site} is in no LEF given")
        width, height = sites[site]
        x0, y0 = int(x) / units, int(y) / units
        x1 = x0 + (int(columns) - 1) * int(step_x) / units + width
        y1 = y0 + (int(rows) - 1) * int(step_y) / units + height
        core = [x0, y0, x1, y1] if core is None else [min(core[0], x0), min(core[1], y0),
                                                       max(core[2], x1), max(core[3], y1)]
    if core is None:
        raise CannotRun(f"{path} has no rows")

    # AREAS
    areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
    masters = re.findall(r"^\s*- \S+ (\S+)", section.group(2), re.M)
    if len(masters) != int(section.group(1)):
        raise CannotRun(f"{path} declares {section.group(1)} components, {len(masters)} read")
    for master in masters:
        if master not in sizes:
            raise CannotRun(f"master {master} is in no LEF given")
        if LEFT_OUT.match(master):
            continue
        kind = "macros" if master.startswith("fakeram") else "taps" if master.startswith("TAPCELL") else "cells"
        areas[kind] += sizes[master][0] * sizes[master][1]
    return units, die, core, areas


def describe(name, box):
    width, height = box[2] - box[0], box[3] - box[1]
    print(f"{name:5s} {box[0]:.3f} {box[1]:.3f} {box[2]:.3f} {box[3]:.3f}  {width:.3f} x {height:.3f} um"
          f"  {width * height:.1f} um2  aspect {width / height:.4f}")
    return width, height


def check(args):
    sizes, sites = read_lef(args.lef)
    outline = read_outline(args.outline)
    units, die, core, areas = read_def(args.def_file, sizes, sites)
    passed = True

    # OUTLINE
    die_width, die_height = describe("die", die)
    core_width, core_height = describe("core", core)
    aspect = die_width / die_height
    aspect_ok = abs(aspect / ASPECT - 1) <= ASPECT_TOLERANCE
    passed &= aspect_ok
    print(f"die_aspect {aspect:.4f}  target {ASPECT} within {100 * ASPECT_TOLERANCE:.1f}%  "
          f"{'PASS' if aspect_ok else 'FAIL'}")

    # UTILIZATION
    used = sum(areas.values())
    print(f"utilization_pct {100 * used / (core_width * core_height):.1f}  (figure: cells {areas['cells']:.1f}, "
          f"taps {areas['taps']:.1f}, macros {areas['macros']:.1f} um2 over the core)")

    # FROZEN OUTLINE
    # Equal means within half a database unit, so the outline file may round to the nanometre.
    for name, box in (("die", die), ("core", core)):
        frozen = outline[name]
        equal = all(abs(a - b) <= 0.5 / units + 1e-9 for a, b in zip(box, frozen))
        passed &= equal
        shown = " ".join(f"{value:.3f}" for value in frozen)
        print(f"{name}_equals_outline {'yes' if equal else 'no'}  outline {shown}  {'PASS' if equal else 'FAIL'}")
    return passed


def main():
    parser = argparse.ArgumentParser(description="Die and core against the aspect target and the frozen outline.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--outline", required=True, help="flow/outline.frozen, or the floorplan's outline.mk")
    args = parser.parse_args()
    try:
        passed = check(args)
    except CannotRun as error:
        print(f"check_outline: could not run, {error}")
        sys.exit(2)
    print(f"check_outline: {'PASS' if passed else 'FAIL'}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
