#!/usr/bin/env python3
"""Where ECO 1's expected LLRs differ from release 1.1's, and whether only clipped tones move.

For each case with a NAME_eco1/llr.hex, the case's symbols are made again with the model in release
1.1's format of rho_e, which tells per tone whether 1.1 clipped rho_e at 1,024 in pass 1 or pass 2.
The locked NAME/llr.hex and NAME_eco1/llr.hex are then compared beat by beat. A tone whose rho_e was
not clipped may move only through pass 1's soft symbols of clipped neighbours, by one port step at most.
Exit status 1 when the rule is broken or a file can't be read.
"""

import argparse
import multiprocessing
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
import gen_cases  # noqa: E402

RULE = ("rule: the two files hold the same beats, which differ only in their LLR data (never in the pad,"
        " llr_last or llr_symbol bits), and an LLR of a tone whose rho_e release 1.1 did not clip"
        " (pass 1 or pass 2) changes by one port step at most")
MAX_UNCLIPPED_STEP = 1
TOKEN_DIGITS = 14                       # {3'b0, llr_last, llr_symbol[3:0], llr_data[47:0]}
DATA_BITS = 48
EXAMPLES = 5


class Unreadable(Exception):
    pass


def read_tokens(path):
    """The 56-bit tokens of an llr.hex, one a line."""
    try:
        lines = path.read_text().split()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}") from None
    tokens = []
    for number, text in enumerate(lines, 1):
        if len(text) != TOKEN_DIGITS:
            raise Unreadable(f"{path}, token {number}: '{text}' is not {TOKEN_DIGITS} hex digits")
        try:
            tokens.append(int(text, 16))
        except ValueError:
            raise Unreadable(f"{path}, token {number}: '{text}' is not hexadecimal") from None
    if not tokens:
        raise Unreadable(f"{path} holds no token")
    return tokens


def release_run(name):
    """Release 1.1's LLR beats of a case and, per beat, whether 1.1 clipped rho_e."""
    _, _, _, expected = gen_cases.build(name, gen_cases.RELEASE)
    words = [int(gen_cases.token(*beat, gen_cases.block.LLR_DATA_W), 16) for beat in expected["beats"]]
    return name, words, gen_cases.release_clipped(expected)


def port_llrs(token):
    return gen_cases.block.unpack_llr(token & ((1 << DATA_BITS) - 1))


def compare(name, locked, eco1, regenerated, clipped):
    """Printed lines and problems of one case."""
    problems = []
    if regenerated != locked:
        shorter = min(len(regenerated), len(locked))
        first = next((i for i, (a, b) in enumerate(zip(regenerated, locked)) if a != b), shorter)
        problems.append(f"{name}: the model in release format no longer gives the locked llr.hex"
                        f" ({len(regenerated)} beats against {len(locked)}, first difference at beat {first}),"
                        f" so its clipping can't be trusted")
    if len(eco1) != len(locked):
        problems.append(f"{name}: {len(locked)} beats in the locked llr.hex, {len(eco1)} in {name}_eco1")
    beats = min(len(locked), len(eco1), len(clipped))
    differ = on_clipped = on_unclipped = framing = 0
    clipped_step = unclipped_step = 0
    examples = []
    for index in range(beats):
        old, new = locked[index], eco1[index]
        if old == new:
            continue
        differ += 1
        if old >> DATA_BITS != new >> DATA_BITS:
            framing += 1
            if framing <= EXAMPLES:
                problems.append(f"{name}: beat {index} differs outside the LLR data:"
                                f" {old >> DATA_BITS:02x} against {new >> DATA_BITS:02x} (pad, last, symbol)")
        step = max(abs(a - b) for a, b in zip(port_llrs(old), port_llrs(new)))
        if clipped[index]:
            on_clipped += 1
            clipped_step = max(clipped_step, step)
        else:
            on_unclipped += 1
            unclipped_step = max(unclipped_step, step)
            if step > MAX_UNCLIPPED_STEP or len(examples) < EXAMPLES:
                examples.append((index, step, port_llrs(old), port_llrs(new)))
            if step > MAX_UNCLIPPED_STEP:
                problems.append(f"{name}: beat {index}, a tone whose rho_e 1.1 did not clip, changes by {step}"
                                f" port steps: {port_llrs(old)} against {port_llrs(new)}")
    if framing > EXAMPLES:
        problems.append(f"{name}: {framing} beats in all differ outside the LLR data")
    lines = [f"{name}: {beats} beats compared, {differ} differ; {on_clipped} on tones whose rho_e 1.1 clipped"
             f" (largest change {clipped_step} port steps), {on_unclipped} on unclipped tones"
             f" (largest change {unclipped_step} port steps); {sum(clipped)} of {len(clipped)} tones clipped"]
    for index, step, old, new in examples[:EXAMPLES]:
        lines.append(f"  unclipped beat {index}: {step} step(s), {old} -> {new}")
    return lines, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--cases", type=Path, default=gen_cases.CASES,
                        help="folder of the locked NAME/llr.hex (default tests/cases)")
    parser.add_argument("--eco1", type=Path, default=None,
                        help="folder of the NAME_eco1/llr.hex (default: the --cases folder)")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("names", nargs="*", help="cases to compare (default: every case with a NAME_eco1 folder)")
    arguments = parser.parse_args()
    eco1_folder = arguments.eco1 or arguments.cases

    print(RULE)
    problems = []
    names = arguments.names
    if not names:
        if not eco1_folder.is_dir():
            print(f"FAIL: {eco1_folder} is not a folder")
            return 1
        names = sorted(path.parent.name[:-len(gen_cases.ECO1_SUFFIX)]
                       for path in eco1_folder.glob(f"*{gen_cases.ECO1_SUFFIX}/llr.hex"))
    if not names:
        print(f"FAIL: no NAME{gen_cases.ECO1_SUFFIX}/llr.hex in {eco1_folder}")
        return 1
    for name in names:
        if name not in gen_cases.CASE_LIST or gen_cases.case_format(name) != gen_cases.RELEASE:
            problems.append(f"{name}{gen_cases.ECO1_SUFFIX}: {name} is not a case of release 1.1's format"
                            " in model/gen_cases.py")
    names = [name for name in names if name in gen_cases.CASE_LIST and gen_cases.case_format(name) == gen_cases.RELEASE]

    files = {}
    for name in names:
        try:
            files[name] = (read_tokens(arguments.cases / name / "llr.hex"),
                           read_tokens(eco1_folder / (name + gen_cases.ECO1_SUFFIX) / "llr.hex"))
        except Unreadable as error:
            problems.append(str(error))
    readable = [name for name in names if name in files]
    with multiprocessing.Pool(max(1, min(arguments.jobs, len(readable) or 1))) as pool:
        runs = pool.map(release_run, readable)

    for name, regenerated, clipped in runs:
        locked, eco1 = files[name]
        lines, found = compare(name, locked, eco1, regenerated, clipped)
        print("\n".join(lines))
        problems += found

    for problem in problems:
        print(f"FAIL: {problem}")
    if problems:
        print(f"FAIL: {len(problems)} problems in {len(names)} cases")
        return 1
    print(f"PASS: {len(names)} cases keep to the rule")
    return 0


if __name__ == "__main__":
    sys.exit(main())
