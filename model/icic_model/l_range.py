"""Largest L, clipped L codes and what they do to the port LLRs, on the test channels and the bench's cases."""

import argparse
import multiprocessing
import time
from pathlib import Path

import numpy as np

from . import band, block, channel, demapper, factor, formats, reference

CASES = Path(__file__).resolve().parents[2] / "tests" / "cases"
CASE_NAMES = ("workload", "widths", "small", "config", "mismatch", "tone_short", "chest_long", "strong")
TABLES = {
    "doppler": (3, (24.0, 28.0, 32.0)),
    "band": (1, (14.0, 17.0)),
    "fade": (3, (32.0,)),
}
L_FORMATS = ("saturate", "unbounded", "erase")


# CASE FILES

def read_beats(path, data_bits):
    beats = []
    for token in path.read_text().split():
        value = int(token, 16)
        beats.append(((value >> (data_bits + 4)) & 1, (value >> data_bits) & 15, value & ((1 << data_bits) - 1)))
    return beats


def case_symbols(name):
    """(tones, chest, settings) of every symbol that the block detects in a case, after framing."""
    folder = CASES / name
    west = read_beats(folder / "tones.hex", block.TONE_DATA_W)
    north = read_beats(folder / "chest.hex", block.CHEST_DATA_W)
    words = [int(token, 16) for token in (folder / "symbols.hex").read_text().split()]
    if not west or not north or len(words) % 8:
        raise ValueError(f"{name}: case files incomplete")
    keys = ("tones", "modulation", "noise", "var_floor", "llr_scale")
    configs = [dict(zip(keys, words[index:index + 5])) for index in range(0, len(words), 8)]

    found = []
    detect = block.detect_symbol

    def record(tones, chest, settings, q=formats.Q):
        found.append((tones, chest, settings))
        return [[0] * 8 for _ in tones]

    block.detect_symbol = record
    try:
        block.stream_model(west, north, configs)
    finally:
        block.detect_symbol = detect
    if len(found) != len(configs):
        raise ValueError(f"{name}: {len(found)} symbols detected for {len(configs)} in symbols.hex")
    return found


# ONE SYMBOL IN EACH HANDLING OF L

def detect_formats(tones, chest, settings, q):
    """Internal pass 2 LLRs of every tone in each L format, the tally of the clamping run and its rho_e.

    A window in which no L code reaches a rail gives the same results in every format, so only the
    others are run again.
    """
    used = block.effective(settings)
    n_tones = used["tones"]
    zero_tone = [block.ZERO_PAIR] * formats.ANTENNAS
    zero_column = band.band_column(zero_tone, zero_tone, q)
    columns = [band.band_column(h, s, q) for h, s in chest]
    second = {name: [None] * n_tones for name in L_FORMATS}
    precision = [None] * n_tones
    tally = {"L_largest": 0.0, "z_largest": 0.0, "L_clipped": 0, "L_rail": 0, "z_clipped": 0, "erased": 0}
    saved = formats.L_FORMAT
    try:
        for start, begin, end in band.windows(n_tones):
            stop = min(start + formats.WINDOW, n_tones)
            padding = start + formats.WINDOW - stop
            window_columns = columns[start:stop] + [zero_column] * padding
            window_tones = list(tones[start:stop]) + [zero_tone] * padding
            delivered = slice(start + begin, start + end + 1)

            formats.L_FORMAT = "saturate"
            factor.reset_tally()
            window_precision = []
            _, llrs = block.detect_window(q, window_columns, window_tones, used, window_precision)
            for name in ("L_largest", "z_largest", "L_clipped", "L_rail", "z_clipped"):
                if name.endswith("largest"):
                    tally[name] = max(tally[name], factor.tally[name])
                else:
                    tally[name] += factor.tally[name]
            precision[delivered] = window_precision[begin:end + 1]
            runs = {"saturate": llrs}
            for name in L_FORMATS[1:]:
                if factor.tally["L_rail"]:
                    formats.L_FORMAT = name
                    other_precision = []
                    runs[name] = block.detect_window(q, window_columns, window_tones, used, other_precision)[1]
                    if name == "erase":
                        tally["erased"] += sum(min(pair) == 0 < min(base)
                                               for pair, base in zip(other_precision[begin:end + 1],
                                                                     window_precision[begin:end + 1]))
                else:
                    runs[name] = llrs
            for name in L_FORMATS:
                second[name][delivered] = runs[name][begin:end + 1]
    finally:
        formats.L_FORMAT = saved
    return {name: np.array(values) for name, values in second.items()}, tally, precision


# ONE POINT

def symbols_of(kind, q, snr, count, seed):
    """(tones, chest, settings, bits) of every symbol of a table point or a case; bits None for a case."""
    if kind == "case":
        for tones, chest, settings in case_symbols(snr):
            yield tones, chest, settings, None
        return
    modulation = TABLES[kind][0]
    noise_var = channel.noise_for_snr(snr)
    settings = {"tones": 3276, "modulation": modulation, "noise": channel.noise_register(noise_var),
                "var_floor": 4, "llr_scale": 32}
    rng = np.random.default_rng(seed)
    for index in range(count):
        if kind == "band":
            symbol = channel.make_band_symbol(rng, 3276, modulation, noise_var, q)
        else:
            link = channel.Channel(rng, channel.DOPPLER)
            make = channel.make_fade_symbol if kind == "fade" else channel.make_symbol
            symbol = make(rng, link, index, 3276, modulation, noise_var)
        yield symbol["tones"], symbol["chest"], settings, symbol["bits"]


def measure(arguments):
    kind, q, snr, count, seed, settings = arguments
    reference.set_formats(*settings)
    started = time.time()
    totals = {"tones": 0, "L_largest": 0.0, "z_largest": 0.0, "L_clipped": 0, "L_rail": 0, "z_clipped": 0,
              "rho_largest": 0, "rho_clipped": 0, "erased": 0, "bits": 0}
    for name in ("saturate", "erase"):
        totals[name + "_tones_off"] = 0
        totals[name + "_llrs_off"] = 0
    for name in L_FORMATS:
        totals[name + "_errors"] = 0.0
        totals[name + "_sure_wrong"] = 0
    for tones, chest, used, bits in symbols_of(kind, q, snr, count, seed):
        second, tally, precision = detect_formats(tones, chest, used, q)
        width = channel.BITS[block.effective(used)["modulation"]]
        scale = block.effective(used)["llr_scale"]
        totals["tones"] += len(precision)
        for name, value in tally.items():
            totals[name] = max(totals[name], value) if name.endswith("largest") else totals[name] + value
        totals["rho_largest"] = max(totals["rho_largest"], max(max(pair) for pair in precision))
        totals["rho_clipped"] += sum(max(pair) >= reference.rho_limit() for pair in precision)

        ports = {name: np.vectorize(lambda value: demapper.port_llr(int(value), scale))(llrs[:, :width])
                 for name, llrs in second.items()}
        for name in ("saturate", "erase"):
            off = np.abs(ports[name] - ports["unbounded"]) > 1
            totals[name + "_tones_off"] += int(off.any(axis=1).sum())
            totals[name + "_llrs_off"] += int(off.sum())
        if bits is not None:
            totals["bits"] += bits.size
            for name in L_FORMATS:
                totals[name + "_errors"] += reference.errors(second[name][:, :width], bits)
                wrong = np.where(bits == 1, ports[name] > 0, ports[name] < 0)
                totals[name + "_sure_wrong"] += int((wrong & (np.abs(ports[name]) == demapper.PORT_MAX)).sum())
    totals["seconds"] = time.time() - started
    return arguments, totals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--q", type=int, nargs="+", default=[1, 2])
    parser.add_argument("--kind", nargs="+", default=["doppler", "band", "fade", "case"],
                        choices=["doppler", "band", "fade", "case"])
    parser.add_argument("--cases", nargs="+", default=list(CASE_NAMES), choices=CASE_NAMES)
    parser.add_argument("--snr", type=float, nargs="+", help="SNRs in dB in place of each table's own")
    parser.add_argument("--symbols", type=int, default=6)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--rho-format", choices=["release", "eco1"], default="eco1")
    reference.add_format_options(parser)
    parser.add_argument("--jobs", type=int, default=2)
    arguments = parser.parse_args()
    if arguments.l_format != "saturate":
        parser.error("the clamping run is the base of every count, so --l-format must stay saturate")

    settings = (arguments.rho_format, "saturate", arguments.q2_z_width, arguments.q2_l_frac)
    reference.set_formats(*settings)
    points = []
    for q in arguments.q:
        for kind in arguments.kind:
            if kind == "case":
                table = arguments.cases
            else:
                table = arguments.snr or TABLES[kind][1]
            for point in table:
                points.append((kind, q, point, arguments.symbols, arguments.seed, settings))
    with multiprocessing.Pool(arguments.jobs) as pool:
        results = pool.map(measure, points)

    print(f"fixed model: rho_e {arguments.rho_format}, {reference.describe_q2()}")
    print(f"{'kind':8s}  Q  {'point':>10s}  tones  L max  L clipped  L rail  z max  z clipped  rho_e max  rho_e clipped"
          "  tones off  LLRs off  erased  erase tones off  erase LLRs off"
          "  errors saturate  errors unbounded  errors erase  sure wrong saturate  sure wrong unbounded"
          "  sure wrong erase")
    for (kind, q, point, _, _, _), r in results:
        label = point if kind == "case" else f"{point:.0f} dB"
        errors = "".join(f"  {r[name + '_errors'] / r['bits']:15.3e}" if r["bits"] else f"  {'-':>15s}"
                         for name in L_FORMATS)
        errors += "".join(f"  {r[name + '_sure_wrong']:18d}" if r["bits"] else f"  {'-':>18s}" for name in L_FORMATS)
        print(f"{kind:8s}  {q}  {label:>10s}  {r['tones']:5d}  {r['L_largest']:5.2f}  {r['L_clipped']:9d}"
              f"  {r['L_rail']:6d}  {r['z_largest']:5.2f}  {r['z_clipped']:9d}"
              f"  {r['rho_largest'] / (1 << formats.PE_FRAC):9.0f}  {r['rho_clipped']:13d}"
              f"  {r['saturate_tones_off']:9d}  {r['saturate_llrs_off']:8d}  {r['erased']:6d}"
              f"  {r['erase_tones_off']:15d}  {r['erase_llrs_off']:14d}{errors}  ({r['seconds']:.0f} s)")


if __name__ == "__main__":
    main()
