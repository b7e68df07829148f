"""Egress vectors: windows of pass 2 results in output order, as the lanes' internal LLRs, with
the model's port LLRs."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

from icic_model import demapper, formats  # noqa: E402
from icic_model.fixed import to_field  # noqa: E402

# Windows before the core reset in mid-traffic, and after it
WINDOWS = (16, 60)
WINDOWS_A_SYMBOL = 3


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output")
    parser.add_argument("--corrupt", action="store_true", help="flip one bit of one expected beat")
    args = parser.parse_args()
    rng = random.Random(13)
    lines = []
    for phase, windows in enumerate(WINDOWS):
        symbol = 0
        for window in range(windows):
            if window % WINDOWS_A_SYMBOL == 0:
                modulation = rng.randrange(4)
                scale = rng.choice([32, 255, 1, 0, rng.randrange(256)])
            count = rng.choice([1, 2, rng.randrange(1, 14), rng.randrange(1, 30)])
            for index in range(count):
                xe = [rng.randrange(-6000, 6000) for _ in range(2)]
                rho_e = rng.choice([rng.randrange(65536), rng.randrange(300), rng.randrange(3000)])
                window_last = index == count - 1
                last = window_last and window % WINDOWS_A_SYMBOL == WINDOWS_A_SYMBOL - 1
                llr = demapper.demap(xe, rho_e, modulation)
                data = 0
                packed = 0
                for k, value in enumerate(llr):
                    data |= to_field(demapper.port_llr(value, scale), formats.OUT_LLR_W) << (6 * k)
                    packed |= to_field(value, formats.LLR_W) << (formats.LLR_W * k)
                if args.corrupt and phase == 1 and window == 5 and index == 0:
                    data ^= 1 << 20
                word = packed | (scale << 96)
                word |= int(last) << 104
                word |= symbol << 105
                word |= int(window_last) << 109
                word |= phase << 110
                word |= data << 111
                lines.append(f"{word:040x}")
            if window % WINDOWS_A_SYMBOL == WINDOWS_A_SYMBOL - 1:
                symbol = (symbol + 1) % 14
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"wrote {len(lines)} results to {args.output}")


if __name__ == "__main__":
    main()
