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
from icic_model.substitution import QUOTIENT_MAX, S_FRAC, S_W, scale_reciprocal, substitution_sweep  # noqa: E402

# rho_e at exponent 1 with its mantissa at the limit
RHO_LIMIT = (1 << formats.PE_W) | QUOTIENT_MAX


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


def limit_sweeps(q, count):
    """Sweeps whose posterior variance is 1 to 3 units of 2^-18 at the smallest noise, with every L
    zero, so that rho_e reaches the mantissa limit at exponent 1 with a nonzero divisor."""
    rng = random.Random(19)
    fmt = formats.band(q)
    noise = formats.NOISE_MIN
    for index in range(count):
        second_pass = index % 2 == 1
        steps = rng.randrange(1, 7)
        entries = []
        for _ in range(steps):
            # 16 M 2^(E-14): 1 or 2 at E = -5, 2 or 3 at E = -4 below M = 3 * 2^14
            exponent = rng.choice([-5, -4])
            top = 1 << 16 if exponent == -5 else 3 << 14
            entries.append({
                "M": rng.choice([1 << 15, rng.randrange(1 << 15, top)]),
                "E": exponent,
                "z": (rng.randrange(-4096, 4096), rng.randrange(-4096, 4096)),
                "L": [(0, 0)] * fmt["P"],
            })
        softs = [(rng.randrange(-2048, 2048), rng.randrange(-2048, 2048), rng.choice([1, 255, rng.randrange(1, 256)]))
                 for _ in range(steps)]
        yield entries, softs, second_pass, noise


def limit_variance(entry, noise):
    """Posterior variance of a step of a limit sweep, in units of 2^-18."""
    return scale_reciprocal(noise, entry["M"], entry["E"], formats.NOISE_FRAC, S_FRAC, S_W)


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
    limit_steps = []
    runs = list(sweeps(args.q, args.sweeps))
    if args.rho_format == "eco1":
        runs += [run + (True,) for run in limit_sweeps(args.q, 12)]
    for entries, softs, second_pass, noise, *limit in runs:
        results = substitution_sweep(args.q, entries, softs, second_pass, noise)
        for position, t in enumerate(range(len(entries) - 1, -1, -1)):
            (xe_re, xe_im), rho_e = results[t]
            m_re, m_im, code = softs[t]
            # Pass 1 sweeps carry code 256 in the model, which the 8-bit field cannot hold and pass 1 ignores.
            soft = to_field(m_re, formats.M_W) | (to_field(m_im, formats.M_W) << formats.M_W) | ((code & 255) << 24)
            if rho_e > QUOTIENT_MAX:
                rho_e = (1 << formats.PE_W) | (rho_e >> formats.RHO_EXP_SHIFT)
            if limit:
                variance = limit_variance(entries[t], noise)
                if not (1 <= variance <= 3 and rho_e == RHO_LIMIT):
                    sys.exit(f"limit sweep step {len(lines)}: variance {variance}, rho_e {rho_e:x}, not the limit")
                limit_steps.append(len(lines))
            expected = to_field(xe_re, formats.XE_W) | (to_field(xe_im, formats.XE_W) << 16) | (rho_e << 32)
            word = int(position == 0) | (int(second_pass) << 1) | (noise << 2) | (soft << 18)
            word |= store_word(entries[t], args.q) << 50
            word |= expected << (50 + factor_w)
            lines.append(f"{word:x}")
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"wrote {len(lines)} steps to {args.output}")
    if limit_steps:
        print(f"steps {limit_steps[0]} to {limit_steps[-1]}: {len(limit_steps)} at the mantissa limit of "
              f"exponent 1 with a nonzero divisor")
    if args.corrupt:
        bad = list(lines)
        corrupted = [500] + limit_steps[:1]
        for index in corrupted:
            # bit 40 of the result is bit 8 of the mantissa, bit 48 the exponent
            bit = 48 if index in limit_steps else 40
            bad[index] = f"{int(bad[index], 16) ^ (1 << (50 + factor_w + bit)):x}"
        with open(args.corrupt, "w") as handle:
            handle.write("\n".join(bad) + "\n")
        noun = "result" if len(corrupted) == 1 else "results"
        print(f"wrote {args.corrupt} with {noun} {' and '.join(map(str, corrupted))} corrupted")


if __name__ == "__main__":
    main()
