#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

LIMIT_PCT = 35.0
LEFT_OUT = {"taps": r"TAPCELL", "fill": r"FILL", "decap": r"DECAP", "macros": r"fakeram"}
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")


class CannotRun(Exception):
    pass


def left_out_kind(master):
    return next((kind for kind, prefix in LEFT_OUT.items() if master.startswith(prefix)), None)


def def_masters(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise CannotRun(f"{path} has no COMPONENTS section")
    masters = re.findall(r"^\s*- \S+ (\S+)", section.group(2), re.M)
    if len(masters) != int(section.group(1)):
        raise CannotRun(f"{path} declares {section.group(1)} components, {len(masters)} read")
    return masters


def netlist_masters(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")
    masters = re.findall(r"^\s*(\w+_ASAP7_75t_\w+|fakeram\w*)\s+\\?\S+\s*\(", text, re.M)
    if not masters:
        raise CannotRun(f"{path} instantiates no kit cell")
    return masters


def share(label, masters):
    skipped = Counter(left_out_kind(master) for master in masters)
    flavours = Counter()
    for master in masters:
        if left_out_kind(master) is None:
            match = FLAVOUR.search(master)
            flavours[match.group(1) if match else "other"] += 1
    cells = sum(flavours.values())
    if cells == 0:
        raise CannotRun(f"{label}: no standard cells left to count")
    skipped.pop(None, None)
    print(f"{label}: left out " + ", ".join(f"{kind} {skipped[kind]}" for kind in LEFT_OUT))
    print(f"{label}: cells {cells}  SLVT {flavours['SL']}  LVT {flavours['L']}  RVT {flavours['R']}"
          f"  other {flavours['other']}")
    percent = 100.0 * flavours["SL"] / cells
    verdict = "PASS" if percent <= LIMIT_PCT else "FAIL"
    print(f"{label}_slvt_share_pct {percent:.1f}  limit {LIMIT_PCT:.1f}  {verdict}")
    return verdict == "PASS"


def main():
    parser = argparse.ArgumentParser(description="Share of standard cells that are SLVT.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", help="a netlist to count as well, such as the synthesized one")
    args = parser.parse_args()
    try:
        passed = share("layout", def_masters(args.def_file))
        if args.netlist:
            passed = share("netlist", netlist_masters(args.netlist)) and passed
    except CannotRun as error:
        print(f"check_slvt: could not run, {error}")
        sys.exit(2)
    print(f"check_slvt: {'PASS' if passed else 'FAIL'}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
