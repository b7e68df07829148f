"""Demapper and soft-symbol models against a search over every level and floating point."""

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

# The model package keeps numpy to two threads, so it is imported first.
from icic_model import demapper, reference  # noqa: E402

import numpy as np  # noqa: E402

# Soft mean and variance may differ from floating point by this much (mean in frac 10 LSBs,
# variance in code LSBs), from the tanh table and the roundings of the nested products
MEAN_BOUND = 2.0
CODE_BOUND = 1.5


def main():
    rng = random.Random(5)
    failures = 0

    mismatches = 0
    for count in range(20000):
        modulation = rng.randrange(4)
        step = demapper.STEP[modulation]
        if count % 4 == 0:
            xe = (step * rng.randrange(-20, 21) + rng.randrange(-1, 2), step * rng.randrange(-20, 21))
        else:
            xe = (rng.randrange(-32768, 32768), rng.randrange(-6000, 6000))
        rho_e = rng.choice([0, 1, 65535, rng.randrange(65536), rng.randrange(2000)])
        if demapper.demap(xe, rho_e, modulation) != demapper.demap_search(xe, rho_e, modulation):
            mismatches += 1
    failures += mismatches != 0
    print(f"region table against the search: {mismatches} of 20000 differ")

    worst_mean = 0.0
    worst_code = 0.0
    for count in range(4000):
        modulation = rng.randrange(4)
        bits = 2 * (modulation + 1)
        llr = [rng.randrange(-300, 300) if rng.random() < 0.8 else rng.randrange(-2048, 2048)
               for _ in range(bits)] + [0] * (8 - bits)
        m_re, m_im, code = demapper.soft_symbol(llr, modulation, 1)
        mean, var = reference.soft_symbol(np.array([llr[:bits]]) / 16.0, modulation, 1)
        worst_mean = max(worst_mean, abs(m_re - mean[0].real * 1024), abs(m_im - mean[0].imag * 1024))
        worst_code = max(worst_code, abs(code - min(var[0] * 256, 255)))
    verdict = worst_mean <= MEAN_BOUND and worst_code <= CODE_BOUND
    failures += not verdict
    print(f"soft symbols against floating point: mean {worst_mean:.2f} LSB, code {worst_code:.2f} LSB")

    print(f"{2 - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
