"""Row stream and expected factor store words for the factor engine testbench."""

import argparse
import os
import random
import sys
from collections import Counter

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))
sys.path.insert(0, HERE)

from icic_model import factor, formats  # noqa: E402
from icic_model.fixed import pack  # noqa: E402
import rows as gen  # noqa: E402

LATENCY = {1: 18, 2: 26}                       # row_valid to store_valid, in cycles, by Q
TAG_W = 16
RESET_START = 3                                # rst_n falls this many cycles after the row before it
RESET_CYCLES = 2


def extreme_row(rng, q=formats.Q):
    """A row with values anywhere in the Gram formats, to reach every saturation."""
    top = 1 << (formats.A_W - 1)
    scale = rng.choice((8, 16, 20, 23))

    def value():
        return rng.randrange(-(1 << scale), 1 << scale) if rng.random() < 0.9 else rng.choice((-top, top - 1))

    diag = rng.choice((0, 1, rng.randrange(1 << 8), rng.randrange(1 << 16), rng.randrange(1 << formats.A_W), (1 << formats.A_W) - 1))
    return {"a_diag": diag, "a_off": [(value(), value()) for _ in range(2 * q)], "b": (value(), value())}


def zero_row(q=formats.Q):
    return {"a_diag": 0, "a_off": [(0, 0)] * (2 * q), "b": (0, 0)}


def boundary_sweeps():
    """Three-row sweeps that land exactly on rounding ties and on saturation limits of the Q = 1 engine.

    The first row has a pivot of 20 LSB, so E = 14 and the pre-shifts of the third row are exact. The
    second row sets u(t-1, t-2), which is 1 LSB unless a case needs more, so that w equals u(t, t-2).
    """
    def row(diag, a1=(0, 0), a2=(0, 0), b=(0, 0)):
        return {"a_diag": diag, "a_off": [a1, a2], "b": b}

    first = 5
    m0, e0 = factor.reciprocal(first << 2, formats.A_FRAC + 2)
    assert e0 == 14 and m0 % 2 == 1
    tie_18 = (1 << 17) * pow(m0, -1, 1 << 18) % (1 << 18)
    sweeps = []
    # u1 = a1 - round(ws * M / 2^18) on a tie, real and imaginary. The later diagonals keep the terms of
    # u1 and of the pivot out of saturation, so that an error of one LSB reaches the store word.
    for a2 in ((tie_18, 0), (0, tie_18), (tie_18 - (1 << 18), 0)):
        for diagonals in ((first, 1 << 20), (1 << 15, 1 << 17), (1 << 14, 3 << 16)):
            sweeps.append([row(first), row(diagonals[0], a1=(1, 0)), row(diagonals[1], a2=a2)])
    # pivot term round(gs * M / 2^16) on a tie: |u2|^2 = 2^15 with M odd, and a small final pivot
    for diagonal in (1 << 20, 13107, 9000):
        sweeps.append([row(first), row(first, a1=(1, 0)), row(diagonal, a2=(128, 128))])
    # loop term round(gs1 * M(t-1) / 2^16) on a tie: the second pivot is 19 LSB, E = 14 again
    m1, e1 = factor.reciprocal((first << 2) - 1, formats.A_FRAC + 2)
    assert e1 == 14
    power = 15 - ((m1 & -m1).bit_length() - 1)
    side = 1 << (power // 2)
    u1 = (side, 0) if power % 2 == 0 else (side, side)
    for diagonal in (1 << 20, 13107, 9000):
        sweeps.append([row(first), row(first, a1=(1, 0)), row(diagonal, a1=u1)])
    # forward term round(L2 * z2 / 2^11) on a tie, with z2 set by the first row's b
    for q in (3, 5, 1001):
        l2 = (q * m0 + 4) >> 3
        if l2 % 2 == 1:
            z0 = (1 << 10) * pow(l2, -1, 1 << 11) % (1 << 11)
            sweeps.append([row(first, b=(z0 << 4, 0)), row(first, a1=(1, 0)), row(1 << 20, a2=(q, 0))])
    # pre-shifted square just above 2^27 and below, and the cross term just above 2^23 with U1 = 64
    for a2 in ((12000, 0), (11000, 0), (16383, 1)):
        sweeps.append([row(first), row(first, a1=(1, 0)), row(1 << 23, a2=a2)])
    for a2 in ((140000, 0), (-140000, 0), (120000, 0)):
        sweeps.append([row(first), row(1000, a1=(64, 0)), row(1 << 23, a2=a2)])
    # pre-shifted square of u1 just above 2^27, into the loop
    sweeps.append([row(first), row(first, a1=(1, 0)), row(1 << 23, a1=(12000, 0))])
    return sweeps


def moves_store(rows, q, shift):
    """Whether rounding exact halves down at this shift, instead of up, changes a store word of the sweep."""
    plain = factor.round_shift

    def down(value, bits):
        if bits == shift and value & ((1 << bits) - 1) == 1 << (bits - 1):
            return value >> bits
        return plain(value, bits)

    words = [factor.pack_store(entry, q) for entry in factor.factor_sweep(q, rows)]
    factor.round_shift = down
    try:
        moved = [factor.pack_store(entry, q) for entry in factor.factor_sweep(q, rows)]
    finally:
        factor.round_shift = plain
    return words != moved


def pivot_ties(q):
    """Three-row sweeps with u(t, t-1) = a1 - round(ws * M(t-2) / 2^18) on a tie that moves M(t).

    The first pivot lies in [1, 2), so E = 0, and u(t-1, t-2) = 2^-2 makes ws equal to u(t, t-2). The
    second pivot is near 1/4 and u(t, t-1) is 1/2, so that an LSB of u(t, t-1) moves the last pivot by
    2^-14, which M shows where that pivot is small. The 9-bit L terms do not show it. Of the diagonals
    tried for the last row, those whose store words move when the tie rounds down are kept.
    """
    one = 1 << formats.A_FRAC
    p = 2 * q
    sweeps = []
    for first in range(one + 1, 2 * one, 13109):
        m0, e0 = factor.reciprocal(first << 2, formats.A_FRAC + 2)
        if e0 != 0 or m0 % 2 == 0:
            continue
        tie = (1 << 17) * pow(m0, -1, 1 << 18) % (1 << 18)
        second = (one >> 2) + (m0 >> 4)
        head = [{"a_diag": first, "a_off": [(0, 0)] * p, "b": (one, 0)},
                {"a_diag": second, "a_off": [(1 << 14, 0)] + [(0, 0)] * (p - 1), "b": (0, one)}]
        for value, part in ((tie, 0), (tie, 1), (tie - (1 << 18), 0)):
            a1 = factor.round_shift(value * m0, 18) + (one >> 1)
            square = factor.round_shift(value * value, 16) * m0 >> 16
            for margin in (one >> 2, one >> 1, one):
                last = {"a_diag": square + one + margin,
                        "a_off": [(a1, 0) if part == 0 else (0, a1), (value, 0) if part == 0 else (0, value)]
                        + [(0, 0)] * (p - 2), "b": (0, 0)}
                if moves_store(head + [last], q, 18):
                    sweeps.append(head + [last])
    return sweeps


def placed_sweeps(q, bases):
    """Three-row sweeps at every pair of distances of the band.

    Rows t-k and t-m of a sweep take the parts of rows t-2 and t-1, and the rows between them have the
    first row's diagonal and no off-diagonals. Those rows add no term, so M and E of the last row are
    those of the three-row sweep, whose diagonals keep an error of one LSB visible.
    """
    p = 2 * q
    sweeps = []
    for far in range(2, p + 1):
        for near in range(1, far):
            for rows in bases:
                placed = []
                for position in range(far + 1):
                    a_off = [(0, 0)] * p
                    if position == far - near:
                        a_off[far - near - 1] = rows[1]["a_off"][0]
                        source = rows[1]
                    elif position == far:
                        a_off[near - 1] = rows[2]["a_off"][0]
                        a_off[far - 1] = rows[2]["a_off"][1]
                        source = rows[2]
                    elif position == 0:
                        source = rows[0]
                    else:
                        source = {"a_diag": rows[0]["a_diag"], "b": (0, 0)}
                    placed.append({"a_diag": source["a_diag"], "a_off": a_off, "b": source["b"]})
                sweeps.append(placed)
    return sweeps


def rail_sweeps(rng, q):
    """Sweeps whose last row has one L term just past its rail, at each distance.

    The first row has a pivot of 1, so that r is 1, and L(t, t-k) is then u(t, t-k) = A(t, t-k), drawn
    between one and two times the largest L. The rows between have the same diagonal and no
    off-diagonals, and the last row's diagonal keeps its own pivot positive where the Gram format holds it.
    """
    band = formats.band(q)
    p = 2 * q
    rail = (1 << (band["L_W"] - 1 - band["L_FRAC"]))
    one = 1 << formats.A_FRAC
    sweeps = []
    for k in range(1, p + 1):
        for part in range(2):
            for sign in (1, -1):
                value = sign * rng.randrange(rail * one + 1, 2 * rail * one)
                a_off = [(0, 0)] * p
                a_off[k - 1] = (value, 0) if part == 0 else (0, value)
                diagonal = min((4 * rail * rail + 2) * one, (1 << formats.A_W) - 1)
                last = {"a_diag": diagonal, "a_off": a_off, "b": (rng.randrange(-one, one), 0)}
                rows = [{"a_diag": one, "a_off": [(0, 0)] * p, "b": (one, -one)} for _ in range(k)]
                sweeps.append(rows + [last])
    return sweeps


def wide_sweeps(rng, q):
    return placed_sweeps(q, boundary_sweeps() + pivot_ties(q)) + rail_sweeps(rng, q)


def build(seed, q=formats.Q):
    rng = random.Random(seed)
    stream = []                                # (gap, first, reset, row, case)

    def sweep(rows, case, gap=lambda: formats.SLOT, first=True):
        for index, row in enumerate(rows):
            stream.append({"gap": gap(), "first": first and index == 0, "reset": False, "row": row, "case": case})

    # Rows before any first marker, straight after reset
    sweep([extreme_row(rng, q) for _ in range(3)], "no-first", first=False)
    sweep(gen.to_gram(gen.channel_window(rng, q)), "channel")
    sweep(gen.to_gram(gen.channel_window(rng, q)), "channel")
    sweep(gen.to_gram(gen.channel_window(rng, q, noise=2 ** -12, fade=True)), "faded", gap=lambda: rng.randrange(7, 16))
    sweep(gen.to_gram(gen.random_window(rng, q)), "random")
    sweep(gen.to_gram(gen.random_window(rng, q, weak=0.05)), "random-weak", gap=lambda: rng.choice((7, 7, 8, 9, 30)))
    zeros = gen.to_gram(gen.channel_window(rng, q, tones=40))
    for index in (0, 1, 7, 8, 9, 20, 39):
        zeros[index] = zero_row(q)
    sweep(zeros, "zero-rows")
    for _ in range(6):
        sweep([extreme_row(rng, q) for _ in range(40)], "saturating", gap=lambda: rng.choice((7, 7, 11)))
    for _ in range(40):
        length = rng.randrange(1, 13)
        sweep(gen.to_gram(gen.channel_window(rng, q, tones=length)), "short-sweeps")
    for _ in range(8):
        sweep(gen.to_gram(gen.random_window(rng, q, tones=rng.randrange(5, 30))), "irregular", gap=lambda: rng.randrange(7, 41))
    if q == 1:
        for rows in boundary_sweeps():
            sweep(rows, "boundaries")
    else:
        for rows in wide_sweeps(rng, q):
            sweep(rows, "wide", gap=lambda: rng.choice((7, 7, 8)))

    # Core reset in mid-traffic: rows still in flight are lost and the next rows have no history
    for _ in range(3):
        sweep(gen.to_gram(gen.channel_window(rng, q, tones=12)), "before-reset")
        after = gen.to_gram(gen.channel_window(rng, q, tones=12))
        sweep(after, "after-reset", first=rng.random() < 0.5)
        stream[-len(after)]["reset"] = True
        stream[-len(after)]["gap"] = RESET_START + RESET_CYCLES + rng.randrange(2, 6)
    return stream


def count_ties(ties):
    """Wrap the model's rounding so that every exact half it rounds up is counted by its shift."""
    plain = factor.round_shift

    def counted(value, shift):
        if shift > 0 and value & ((1 << shift) - 1) == 1 << (shift - 1):
            ties[shift] += 1
        return plain(value, shift)

    factor.round_shift = counted


def count_levels(levels, q):
    """Count the model's saturations and clamps by the band distance k of the value, from their order in a row.

    A row of the model meets, in this order, the cross terms of levels P down to 2 (2 (k - 1) parts at
    level k), u(t, t-k) for k = P - 1 down to 1, the squares and pivots of k = P down to 1, L for k = 1
    to P, and z once. A row that meets another number of any kind stops the script.
    """
    p = 2 * q
    order = {
        "cross": [level for level in range(p, 1, -1) for _ in range(2 * (level - 1))],
        "u": list(range(p - 1, 0, -1)),
        "square": list(range(p, 0, -1)),
        "pivot": list(range(p, 0, -1)),
        "L": list(range(1, p + 1)),
        "z": [0],
    }
    plain_count = factor._count
    plain_pair = factor._sat_pair
    plain_row = factor.FactorEngine.row
    seen = Counter()

    def place(name, hit):
        if seen[name] >= len(order[name]):
            raise SystemExit("model order changed: more %s values in a row than expected" % name)
        if hit:
            levels[(name, order[name][seen[name]])] += 1
        seen[name] += 1

    def counted(events, name, result, value):
        place(name, result != value)
        return plain_count(events, name, result, value)

    def counted_pair(value, bits, events=None, name=None):
        result = plain_pair(value, bits, events, name)
        if events is not None:
            place(name, result != tuple(value))
        return result

    def row(engine, entry, first=False):
        seen.clear()
        result = plain_row(engine, entry, first)
        if any(seen[name] != len(order[name]) for name in order):
            raise SystemExit("model order changed: %s" % dict(seen))
        return result

    factor._count = counted
    factor._sat_pair = counted_pair
    factor.FactorEngine.row = row
    return order


def expected(stream, q=formats.Q):
    latency = LATENCY[q]
    engine = factor.FactorEngine(q)
    cycle = 0
    issued = []
    for tag, item in enumerate(stream):
        if item["reset"]:
            reset_at = cycle + RESET_START
            for entry in issued:
                if entry["cycle"] + latency > reset_at:
                    entry["lost"] = True
            engine.reset()
        cycle += item["gap"]
        result = engine.row(item["row"], first=item["first"])
        issued.append({"tag": tag, "cycle": cycle, "word": factor.pack_store(result, q), "lost": False, "case": item["case"]})
    return issued, engine.events


def row_bits(q):
    return 2 * formats.B_W + 4 * q * formats.A_W + formats.A_W + TAG_W + 16


def row_word(item, tag):
    """b lowest, then a_off, a_diag, tag, reset, first and the gap, as the testbench reads them."""
    row = item["row"]
    fields = [(row["b"][0], formats.B_W), (row["b"][1], formats.B_W)]
    for re, im in row["a_off"]:
        fields += [(re, formats.A_W), (im, formats.A_W)]
    fields += [(row["a_diag"], formats.A_W), (tag, TAG_W), (int(item["reset"]), 4), (int(item["first"]), 4), (item["gap"], 8)]
    return pack(fields)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    parser.add_argument("--corrupt", type=int, default=-1, help="flip one bit of this expected word")
    parser.add_argument("--q", type=int, default=1, choices=(1, 2))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    stream = build(args.seed, args.q)
    ties = Counter()
    count_ties(ties)
    levels = Counter()
    order = count_levels(levels, args.q) if args.q == 2 else {}
    results, events = expected(stream, args.q)
    row_digits = (row_bits(args.q) + 3) // 4
    with open(os.path.join(args.out, "rows.hex"), "w") as handle:
        for tag, item in enumerate(stream):
            handle.write("%0*x\n" % (row_digits, row_word(item, tag)))
    kept = [entry for entry in results if not entry["lost"]]
    with open(os.path.join(args.out, "expected.hex"), "w") as handle:
        for index, entry in enumerate(kept):
            word = entry["word"] ^ (1 << 40) if index == args.corrupt else entry["word"]
            handle.write("%04x%032x\n" % (entry["tag"], word))
    cases = {}
    for entry in results:
        cases.setdefault(entry["case"], [0, 0])
        cases[entry["case"]][0 if not entry["lost"] else 1] += 1
    with open(os.path.join(args.out, "counts.hex"), "w") as handle:
        for value in (len(stream), len(kept), LATENCY[args.q], RESET_START, RESET_CYCLES):
            handle.write("%08x\n" % value)
    for name, (stored, lost) in cases.items():
        print("%-14s rows %5d lost to reset %d" % (name, stored + lost, lost))
    print("saturations and clamps met: " + ", ".join("%s %d" % (name, events[name]) for name in ("u", "cross", "square", "pivot", "L", "z")))
    print("rounding ties met, by shift: " + ", ".join("%d: %d" % (shift, ties[shift]) for shift in sorted(ties)))
    for name, places in order.items():
        if len(places) == 1:
            continue
        print("  %-6s by k: " % name + ", ".join("%d: %d" % (k, levels[(name, k)]) for k in sorted(set(places))))
    missed = [name for name in ("u", "cross", "square", "pivot", "L", "z") if events[name] == 0]
    missed += ["%s at k = %d" % (name, k) for name, places in order.items() for k in set(places) if levels[(name, k)] == 0]
    if missed:
        print("not met: " + ", ".join(missed))
        sys.exit(1)
    print("rows %d, store words expected %d" % (len(stream), len(kept)))


if __name__ == "__main__":
    main()
