"""Substitution vectors: backward sweeps of factor store words and the model's results."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(__file__))

from sweeps import sweep  # noqa: E402

import numpy as np  # noqa: E402

from icic_model import formats  # noqa: E402
from icic_model.fixed import pack, to_field  # noqa: E402
from icic_model.substitution import QUOTIENT_MAX, substitution_sweep  # noqa: E402


def store_word(entry, q):
    fmt = formats.band(q)
    fields = [(entry["M"], formats.RM_W), (entry["E"], formats.RE_W),
              (entry["z"][0], fmt["Z_W"]), (entry["z"][1], fmt["Z_W"])]
    for re, im in entry["L"]:
        fields += [(re, fmt["L_W"]), (im, fmt["L_W"])]
    return pack(fields)


def random_entries(rng, q, steps):
    """Store words with any field values, to reach the saturations and clamps."""
    fmt = formats.band(q)
    entries = []
    for _ in range(steps):
        def field(bits):
            return rng.randrange(-(1 << (bits - 1)), 1 << (bits - 1))
        entries.append({
            "M": rng.randrange(1 << 15, 1 << 16),
            "E": rng.choice([field(formats.RE_W), rng.randrange(-8, 14)]),
            "z": (field(fmt["Z_W"]), field(fmt["Z_W"])),
            "L": [(field(fmt["L_W"]) >> rng.randrange(0, 6), field(fmt["L_W"]) >> rng.randrange(0, 6))
                  for _ in range(fmt["P"])],
        })
    return entries


def random_softs(rng, steps):
    return [(rng.randrange(-2048, 2048), rng.randrange(-2048, 2048), rng.choice([0, 1, 255, rng.randrange(256)]))
            for _ in range(steps)]


def sweeps(q, count):
    rng = random.Random(17)
    numpy_rng = np.random.default_rng(17)
    for index in range(count):
        second_pass = index % 2 == 1
        steps = rng.choice([1, 2, 3, 5, rng.randrange(1, 40), 64, 256]) if index % 5 else 256
        noise = rng.choice([16, 200, 2000, 20000, 65535, rng.randrange(16, 65536)])
        if index % 3 == 2:
            entries = random_entries(rng, q, steps)
            softs = random_softs(rng, steps)
        else:
            entries, softs, _, _ = sweep(numpy_rng, q, steps, noise, second_pass)
        yield entries, softs, second_pass, noise


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output")
    parser.add_argument("--q", type=int, default=formats.Q)
    parser.add_argument("--sweeps", type=int, default=40)
    parser.add_argument("--corrupt", help="also write this file, with one bit of one expected result flipped")
    parser.add_argument("--rho-format", choices=("release", "eco1"), default=formats.RHO_FORMAT,
                        help="eco1: rho_e as an exponent bit over a 16-bit mantissa, as the derivative's RTL gives it")
    args = parser.parse_args()
    formats.RHO_FORMAT = args.rho_format
    fmt = formats.band(args.q)
    factor_w = formats.RM_W + formats.RE_W + 2 * fmt["Z_W"] + 4 * fmt["P"] * fmt["L_W"] // 2
    lines = []
    for entries, softs, second_pass, noise in sweeps(args.q, args.sweeps):
        results = substitution_sweep(args.q, entries, softs, second_pass, noise)
        for position, t in enumerate(range(len(entries) - 1, -1, -1)):
            (xe_re, xe_im), rho_e = results[t]
            m_re, m_im, code = softs[t]
            # Pass 1 sweeps carry code 256 in the model, which the 8-bit field cannot hold and pass 1 ignores.
            soft = to_field(m_re, formats.M_W) | (to_field(m_im, formats.M_W) << formats.M_W) | ((code & 255) << 24)
            if rho_e > QUOTIENT_MAX:
                rho_e = (1 << formats.PE_W) | (rho_e >> formats.RHO_EXP_SHIFT)
            expected = to_field(xe_re, formats.XE_W) | (to_field(xe_im, formats.XE_W) << 16) | (rho_e << 32)
            word = int(position == 0) | (int(second_pass) << 1) | (noise << 2) | (soft << 18)
            word |= store_word(entries[t], args.q) << 50
            word |= expected << (50 + factor_w)
            lines.append(f"{word:x}")
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"wrote {len(lines)} steps to {args.output}")
    if args.corrupt:
        bad = list(lines)
        bad[500] = f"{int(bad[500], 16) ^ (1 << (50 + factor_w + 40)):x}"
        with open(args.corrupt, "w") as handle:
            handle.write("\n".join(bad) + "\n")
        print(f"wrote {args.corrupt} with result 500 corrupted")


if __name__ == "__main__":
    main()
