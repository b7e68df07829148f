"""Demapper vectors: inputs and the model's LLRs, one packed hex word a line."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

from icic_model import demapper, formats  # noqa: E402
from icic_model.fixed import to_field  # noqa: E402


def cases(rng, count):
    for index in range(count):
        modulation = index % 4 if index < 400 else rng.randrange(4)
        step = demapper.STEP[modulation]
        kind = index % 5
        if kind == 0:
            xe = [step * rng.randrange(-18, 19) + rng.randrange(-1, 2) for _ in range(2)]
        elif kind == 1:
            xe = [rng.choice([-32768, 32767, -32767, 0]) for _ in range(2)]
        else:
            xe = [rng.randrange(-32768, 32768) if rng.random() < 0.2 else rng.randrange(-6000, 6000)
                  for _ in range(2)]
        xe = [max(-32768, min(32767, value)) for value in xe]
        rho_e = rng.choice([0, 1, 65535, rng.randrange(65536), rng.randrange(4096), rng.randrange(256)])
        yield modulation, xe, rho_e


def pack(modulation, xe, rho_e, llr):
    word = modulation
    word |= to_field(xe[0], formats.XE_W) << 2
    word |= to_field(xe[1], formats.XE_W) << (2 + formats.XE_W)
    word |= rho_e << (2 + 2 * formats.XE_W)
    position = 2 + 2 * formats.XE_W + formats.PE_W
    for k, value in enumerate(llr):
        word |= to_field(value, formats.LLR_W) << (position + k * formats.LLR_W)
    return word


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output")
    parser.add_argument("--count", type=int, default=4000)
    parser.add_argument("--corrupt", action="store_true", help="flip one LLR bit of one vector")
    args = parser.parse_args()
    rng = random.Random(7)
    lines = []
    for index, (modulation, xe, rho_e) in enumerate(cases(rng, args.count)):
        llr = demapper.demap(xe, rho_e, modulation)
        word = pack(modulation, xe, rho_e, llr)
        if args.corrupt and index == args.count // 2:
            word ^= 1 << (2 + 2 * formats.XE_W + formats.PE_W + 3 * formats.LLR_W)
        lines.append(f"{word:037x}")
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"wrote {len(lines)} vectors to {args.output}")


if __name__ == "__main__":
    main()
