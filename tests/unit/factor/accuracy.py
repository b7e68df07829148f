"""Accuracy of the bit-accurate factor model against floating point."""

import argparse
import math
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))
sys.path.insert(0, HERE)

from icic_model import factor, formats  # noqa: E402
import rows as gen  # noqa: E402


def measure(q, windows):
    band = formats.band(q)
    stats = {"r": [], "L": [0.0, 0.0, 0.0], "z": [0.0, 0.0, 0.0], "rows": 0, "saturated": 0}
    for window in windows:
        gram = gen.to_gram(window)
        model = factor.factor_sweep(q, gram)
        ref = gen.float_sweep(q, gram)
        for got, want in zip(model, ref):
            stats["rows"] += 1
            r = got["M"] / 65536 * 2.0 ** got["E"]
            stats["r"].append(abs(r - want["r"]) / want["r"])
            for k in range(band["P"]):
                have = complex(*got["L"][k]) / (1 << band["L_FRAC"])
                if max(abs(have.real), abs(have.imag)) >= (1 << (band["L_W"] - 1 - band["L_FRAC"])) - 1e-6:
                    stats["saturated"] += 1
                    continue
                error = abs(have - want["L"][k])
                stats["L"][0] += error ** 2
                stats["L"][1] += abs(want["L"][k]) ** 2
                stats["L"][2] = max(stats["L"][2], error * (1 << band["L_FRAC"]))
            have = complex(*got["z"]) / (1 << band["Z_FRAC"])
            error = abs(have - want["z"])
            stats["z"][0] += error ** 2
            stats["z"][1] += abs(want["z"]) ** 2
            stats["z"][2] = max(stats["z"][2], error * (1 << band["Z_FRAC"]))
    return stats


def report(name, stats):
    r = sorted(stats["r"])
    rms = math.sqrt(sum(x * x for x in r) / len(r))
    line = "%-16s rows %5d  r: rms %.2e max %.2e  L: rms %.2e max %.2f LSB  z: rms %.2e max %.2f LSB  saturated L %d"
    print(line % (name, stats["rows"], rms, r[-1],
                  math.sqrt(stats["L"][0] / stats["L"][1]), stats["L"][2],
                  math.sqrt(stats["z"][0] / stats["z"][1]), stats["z"][2], stats["saturated"]))


def reciprocal_error():
    """Worst |M - 2^16/m| in LSB over every fraction that the table sees, at both ends of its interval."""
    steps = 1 << factor.RECIP_FRACTION
    worst = 0.0
    for fraction in range(steps):
        mantissa = factor.recip_mantissa(fraction)
        for end in (fraction, fraction + 1):
            worst = max(worst, abs(mantissa - 65536.0 / (1 + end / steps)))
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--windows", type=int, default=4)
    parser.add_argument("--q", type=int, default=formats.Q)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    q = args.q
    cases = {
        "channel": [gen.channel_window(rng, q) for _ in range(args.windows)],
        "channel-faded": [gen.channel_window(rng, q, noise=2 ** -12, fade=True) for _ in range(args.windows)],
        "random": [gen.random_window(rng, q) for _ in range(args.windows)],
        "random-weak": [gen.random_window(rng, q, weak=0.05) for _ in range(args.windows)],
    }
    print("reciprocal: %d entries, worst error %.4f LSB of M over all %d fractions" %
          (len(factor.RECIP_SEED), reciprocal_error(), 1 << factor.RECIP_FRACTION))
    print("Q = %d, seed %d, %d windows of %d rows per case" % (q, args.seed, args.windows, formats.WINDOW))
    for name, windows in cases.items():
        report(name, measure(q, windows))


if __name__ == "__main__":
    main()
