"""Soft-symbol vectors: pass 1 results and the soft store word of the model."""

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
    parser.add_argument("--corrupt", action="store_true", help="flip one code bit of one vector")
    args = parser.parse_args()
    rng = random.Random(9)
    lines = []
    for index, (modulation, xe, rho_e) in enumerate(cases(rng, args.count)):
        # Keep the LLRs in the range where the tanh table is not yet flat for half the vectors.
        if index % 2:
            rho_e = rng.randrange(0, 300)
        var_floor = rng.choice([0, 1, 4, rng.randrange(256)])
        llr = demapper.demap(xe, rho_e, modulation)
        word = demapper.soft_word(*demapper.soft_symbol(llr, modulation, var_floor))
        if args.corrupt and index == args.count // 2:
            word ^= 1 << 30
        packed = modulation | (var_floor << 2) | (to_field(xe[0], formats.XE_W) << 10)
        packed |= to_field(xe[1], formats.XE_W) << (10 + formats.XE_W)
        packed |= rho_e << (10 + 2 * formats.XE_W)
        packed |= word << (10 + 2 * formats.XE_W + formats.PE_W)
        lines.append(f"{packed:023x}")
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"wrote {len(lines)} vectors to {args.output}")


if __name__ == "__main__":
    main()
