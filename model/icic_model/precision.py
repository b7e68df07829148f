"""Clipping of the precision rho_e, and what it does to the port LLRs, in each format."""

import argparse
import multiprocessing
import time

import numpy as np

from . import block, channel, demapper, formats, reference

FORMATS = ("release", "eco1", "unbounded")
LIMIT = {"release": 0xFFFF, "eco1": 0xFFFF << formats.RHO_EXP_SHIFT}
MODULATION_NAMES = {2: "64QAM", 3: "256QAM"}


def symbol_at(kind, rng, index, modulation, noise_var, q):
    if kind == "band":
        return channel.make_band_symbol(rng, 3276, modulation, noise_var, q)
    link = channel.Channel(rng, channel.DOPPLER)
    return channel.make_symbol(rng, link, index, 3276, modulation, noise_var)


def run_format(name, symbol, settings, q):
    """Port LLRs (tones x 8) and (pass 1, pass 2) rho_e of every tone in one format."""
    formats.RHO_FORMAT = name
    precision = []
    _, second = block.detect_llrs(symbol["tones"], symbol["chest"], settings, q, precision)
    ports = np.array([[demapper.port_llr(value, settings["llr_scale"]) for value in llrs] for llrs in second])
    return ports, np.array(precision, dtype=float)


def measure(arguments):
    kind, modulation, snr, symbols, seed, q = arguments
    started = time.time()
    noise_var = channel.noise_for_snr(snr)
    settings = {"tones": 3276, "modulation": modulation, "noise": channel.noise_register(noise_var),
                "var_floor": 4, "llr_scale": 32}
    bits = channel.BITS[modulation]
    rng = np.random.default_rng(seed)
    totals = {"tones": 0, "float_max": 0.0, "fixed_max": 0.0}
    for name in ("release", "eco1"):
        totals[name + "_clipped"] = 0
        totals[name + "_differ"] = 0
        totals[name + "_differ_tones"] = 0
    totals["eco1_unclipped_differ"] = 0
    totals["eco1_unclipped_step"] = 0
    for index in range(symbols):
        symbol = symbol_at(kind, rng, index, modulation, noise_var, q)
        y, h, s = reference.port_values(symbol["tones"], symbol["chest"])
        float_precision = np.zeros(3276)
        reference.detect(y, h, s, settings, q, float_precision)
        runs = {name: run_format(name, symbol, settings, q) for name in FORMATS}
        exact_ports, exact_precision = runs["unbounded"]
        totals["tones"] += 3276
        totals["float_max"] = max(totals["float_max"], float(float_precision.max()))
        totals["fixed_max"] = max(totals["fixed_max"], float(exact_precision.max()) / (1 << formats.PE_FRAC))
        release_clipped = (runs["release"][1] >= LIMIT["release"]).any(axis=1)
        for name in ("release", "eco1"):
            ports, precision = runs[name]
            clipped = (precision >= LIMIT[name]).any(axis=1)
            differ = ports[:, :bits] != exact_ports[:, :bits]
            totals[name + "_clipped"] += int(clipped.sum())
            totals[name + "_differ"] += int(differ.sum())
            totals[name + "_differ_tones"] += int(differ.any(axis=1).sum())
        change = np.abs(runs["eco1"][0][:, :bits] - runs["release"][0][:, :bits])
        unclipped = change[~release_clipped]
        totals["eco1_unclipped_differ"] += int((unclipped > 0).sum())
        totals["eco1_unclipped_step"] = max(totals["eco1_unclipped_step"], int(unclipped.max(initial=0)))
    totals["seconds"] = time.time() - started
    return arguments, totals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--channel", nargs="+", default=["doppler", "band"], choices=["doppler", "band"])
    parser.add_argument("--modulation", type=int, nargs="+", default=[3, 2])
    parser.add_argument("--snr", type=float, nargs="+", default=[24.0, 28.0, 32.0])
    parser.add_argument("--symbols", type=int, default=2)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--q", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=2)
    arguments = parser.parse_args()

    points = [(kind, modulation, snr, arguments.symbols, arguments.seed, arguments.q)
              for kind in arguments.channel for modulation in arguments.modulation for snr in arguments.snr]
    with multiprocessing.Pool(arguments.jobs) as pool:
        results = pool.map(measure, points)

    print("channel  modulation  SNR dB  tones  float max  fixed max"
          "  clipped 1.1  clipped ECO1  LLRs off 1.1  LLRs off ECO1  unclipped changed  largest step")
    for (kind, modulation, snr, _, _, _), r in results:
        tones = r["tones"]
        print(f"{kind:8s} {MODULATION_NAMES.get(modulation, modulation):>10s}  {snr:6.1f}  {tones:5d}"
              f"  {r['float_max']:9.0f}  {r['fixed_max']:9.0f}"
              f"  {100.0 * r['release_clipped'] / tones:10.1f}%  {100.0 * r['eco1_clipped'] / tones:11.1f}%"
              f"  {r['release_differ']:12d}  {r['eco1_differ']:13d}"
              f"  {r['eco1_unclipped_differ']:17d}  {r['eco1_unclipped_step']:12d}  ({r['seconds']:.0f} s)")


if __name__ == "__main__":
    main()
