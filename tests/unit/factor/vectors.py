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

LATENCY = 18                                   # row_valid to store_valid, in cycles
TAG_W = 16
RESET_START = 3                                # rst_n falls this many cycles after the row before it
RESET_CYCLES = 2


def extreme_row(rng):
    """A row with values anywhere in the Gram formats, to reach every saturation."""
    top = 1 << (formats.A_W - 1)
    scale = rng.choice((8, 16, 20, 23))

    def value():
        return rng.randrange(-(1 << scale), 1 << scale) if rng.random() < 0.9 else rng.choice((-top, top - 1))

    diag = rng.choice((0, 1, rng.randrange(1 << 8), rng.randrange(1 << 16), rng.randrange(1 << formats.A_W), (1 << formats.A_W) - 1))
    return {"a_diag": diag, "a_off": [(value(), value()) for _ in range(2 * formats.Q)], "b": (value(), value())}


def zero_row():
    return {"a_diag": 0, "a_off": [(0, 0)] * (2 * formats.Q), "b": (0, 0)}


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


def build(seed):
    rng = random.Random(seed)
    q = formats.Q
    stream = []                                # (gap, first, reset, row, case)

    def sweep(rows, case, gap=lambda: formats.SLOT, first=True):
        for index, row in enumerate(rows):
            stream.append({"gap": gap(), "first": first and index == 0, "reset": False, "row": row, "case": case})

    # Rows before any first marker, straight after reset
    sweep([extreme_row(rng) for _ in range(3)], "no-first", first=False)
    sweep(gen.to_gram(gen.channel_window(rng, q)), "channel")
    sweep(gen.to_gram(gen.channel_window(rng, q)), "channel")
    sweep(gen.to_gram(gen.channel_window(rng, q, noise=2 ** -12, fade=True)), "faded", gap=lambda: rng.randrange(7, 16))
    sweep(gen.to_gram(gen.random_window(rng, q)), "random")
    sweep(gen.to_gram(gen.random_window(rng, q, weak=0.05)), "random-weak", gap=lambda: rng.choice((7, 7, 8, 9, 30)))
    zeros = gen.to_gram(gen.channel_window(rng, q, tones=40))
    for index in (0, 1, 7, 8, 9, 20, 39):
        zeros[index] = zero_row()
    sweep(zeros, "zero-rows")
    for _ in range(6):
        sweep([extreme_row(rng) for _ in range(40)], "saturating", gap=lambda: rng.choice((7, 7, 11)))
    for _ in range(40):
        length = rng.randrange(1, 13)
        sweep(gen.to_gram(gen.channel_window(rng, q, tones=length)), "short-sweeps")
    for _ in range(8):
        sweep(gen.to_gram(gen.random_window(rng, q, tones=rng.randrange(5, 30))), "irregular", gap=lambda: rng.randrange(7, 41))
    if q == 1:
        for rows in boundary_sweeps():
            sweep(rows, "boundaries")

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


def expected(stream):
    engine = factor.FactorEngine(formats.Q)
    cycle = 0
    issued = []
    for tag, item in enumerate(stream):
        if item["reset"]:
            reset_at = cycle + RESET_START
            for entry in issued:
                if entry["cycle"] + LATENCY > reset_at:
                    entry["lost"] = True
            engine.reset()
        cycle += item["gap"]
        result = engine.row(item["row"], first=item["first"])
        issued.append({"tag": tag, "cycle": cycle, "word": factor.pack_store(result, formats.Q), "lost": False, "case": item["case"]})
    return issued, engine.events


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
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    stream = build(args.seed)
    ties = Counter()
    count_ties(ties)
    results, events = expected(stream)
    with open(os.path.join(args.out, "rows.hex"), "w") as handle:
        for tag, item in enumerate(stream):
            handle.write("%050x\n" % row_word(item, tag))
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
        for value in (len(stream), len(kept), LATENCY, RESET_START, RESET_CYCLES):
            handle.write("%08x\n" % value)
    for name, (stored, lost) in cases.items():
        print("%-14s rows %5d lost to reset %d" % (name, stored + lost, lost))
    print("saturations and clamps met: " + ", ".join("%s %d" % (name, events[name]) for name in ("u", "cross", "square", "pivot", "L", "z")))
    print("rounding ties met, by shift: " + ", ".join("%d: %d" % (shift, ties[shift]) for shift in sorted(ties)))
    print("rows %d, store words expected %d" % (len(stream), len(kept)))


if __name__ == "__main__":
    main()
