"""Soft-symbol unit vectors: pass 1 results with the model's soft store word, and pass 2 results
with the model's LLRs, mixed in one stream."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(__file__))
sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

from vectors import cases  # noqa: E402

from icic_model import demapper, formats  # noqa: E402
from icic_model.fixed import to_field  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output")
    parser.add_argument("--count", type=int, default=3000)
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one code bit of one pass 1 vector and one LLR bit of one pass 2 vector")
    args = parser.parse_args()
    rng = random.Random(9)
    lines = []
    corrupted = {1: False, 2: False}
    for index, (modulation, xe, rho_e) in enumerate(cases(rng, args.count)):
        # Keep the LLRs in the range where the tanh table is not yet flat for half the vectors.
        if index % 2:
            rho_e = rng.randrange(0, 300)
        second_pass = rng.random() < 0.3
        field = rng.choice([0, 1, 4, 32, 255, rng.randrange(256)])
        llr = demapper.demap(xe, rho_e, modulation)
        if second_pass:
            expected = 0
            for k, value in enumerate(llr):
                expected |= to_field(value, formats.LLR_W) << (k * formats.LLR_W)
            side = rng.randrange(32)
        else:
            expected = demapper.soft_word(*demapper.soft_symbol(llr, modulation, field))
            side = 0
        pass_number = 2 if second_pass else 1
        if args.corrupt and index >= args.count // 2 and not corrupted[pass_number]:
            expected ^= 1 << (30 if pass_number == 1 else 5 * formats.LLR_W + 3)
            corrupted[pass_number] = True
        gap = rng.choice([0, 0, 0, 0, 1, 2])
        packed = int(second_pass) | (modulation << 1) | (field << 3)
        packed |= to_field(xe[0], formats.XE_W) << 11
        packed |= to_field(xe[1], formats.XE_W) << (11 + formats.XE_W)
        packed |= rho_e << (11 + 2 * formats.XE_W)
        packed |= side << 59
        packed |= gap << 64
        packed |= expected << 66
        lines.append(f"{packed:041x}")
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"wrote {len(lines)} vectors to {args.output}")


if __name__ == "__main__":
    main()
