#!/usr/bin/env python3
"""Write the testbench's cases into tests/cases/ from the bit-accurate model."""

import argparse
import filecmp
from collections import Counter
import multiprocessing
import sys
import tempfile
import textwrap
from pathlib import Path

# The package pins numpy to one thread a process, so it is imported first.
sys.path.insert(0, str(Path(__file__).resolve().parent))
from icic_model import band, block, channel, demapper, factor, formats, substitution  # noqa: E402

import numpy as np  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
GENERATOR = "model/gen_cases.py"

MODULATIONS = ("QPSK", "16QAM", "64QAM", "256QAM")
DEFAULTS = {"modulation": 1, "noise": 0x100, "var_floor": 4, "llr_scale": 32}

# FORMATS OF RHO_E
# The locked cases of release 1.1 follow its format. A case that names "eco1" follows ECO 1's format,
# and every other case's LLRs in ECO 1's format go to NAME_eco1/llr.hex where they differ from the
# locked ones; its other files stay in the locked folder.
RELEASE = "release"
ECO1 = "eco1"
ECO1_SUFFIX = "_eco1"
CLIPPED = substitution.QUOTIENT_MAX     # a rho_e that release 1.1 clipped reads 65535 (frac 6)

# DERIVATIVE AT Q = 2
# Every case's LLRs at Q = 2 in ECO 1's format go to NAME_q2/llr.hex, and its inputs stay in NAME/. A case
# marked "derivative" was added for Q = 2 and has no release 1.1 counterpart.
Q2 = 2
Q2_SUFFIX = "_q2"
Q2_SNR = 32.0

# Faded tones in the band channel: every FADE_SPACING tones a tone with zero means and a slope of
# FADE_SLOPE among tones with slopes of BAND_SLOPE, so that L clips three tones back too.
FADE_SPACING = 45
FADE_SLOPE = 0.05
BAND_SLOPE = 1.4

# Far fades: in every window a tone with zero means and a slope of FAR_FADE_SLOPE at each of FAR_FADES,
# with FAR_SLOPE in the same phase on the tones three above and three below, signed by FAR_SIGNS, among
# tones with slopes of FAR_BASE_SLOPE. The real part of L three tones back then clips in both signs, in
# pass 1 on the tone above and in pass 2 on the tone below.
FAR_FADES = (60, 100, 140, 180)
FAR_SIGNS = ((1, 1), (1, -1), (-1, 1), (-1, -1))    # (above, below)
FAR_FADE_SLOPE = 0.06
FAR_SLOPE = 1.6
FAR_BASE_SLOPE = 0.1

# FULL-SCALE MEANS
# Means at the corners of their field, zero slopes and NOISE 16 take rho_e to 65,535 at e = 1, and
# points pushed out past the constellation take the internal LLR above WIDE_LLR, which only the
# demapper's widened rounding and saturation of ECO 1 hold.
FULL_SCALE = (-(1 << (formats.CH_W - 1)), (1 << (formats.CH_W - 1)) - 1)
WIDE_LLR = 1 << 21
LLR_SHIFT = 2 * formats.XE_FRAC + formats.PE_FRAC - formats.LLR_FRAC - 2


def config(tones, **fields):
    settings = dict(DEFAULTS, tones=tones)
    settings.update(fields)
    return settings


def noise_at(snr_db):
    return channel.noise_register(channel.noise_for_snr(snr_db))


# CASE LIST

CASE_LIST = {
    "workload": {
        "seed": 101,
        "symbols": [(number, config(3276, modulation=3, noise=noise_at(30.0))) for number in range(4)],
        "note": "back-to-back full-width symbols",
    },
    "small": {
        "seed": 102,
        "symbols": [(number, config(936, modulation=2, noise=noise_at(24.0))) for number in (11, 12, 13, 0)],
        "note": "78 resource blocks, symbol number wraps",
    },
    "widths": {
        "seed": 103,
        "symbols": [
            (0, config(256, modulation=0, noise=noise_at(12.0))),
            (1, config(300, modulation=1, noise=noise_at(18.0))),
            (2, config(1000, modulation=3, noise=noise_at(30.0))),
        ],
        "note": "other carrier widths",
    },
    "config": {
        "seed": 104,
        "symbols": [
            (0, config(600, modulation=1, noise=0x100, llr_scale=32)),
            (1, config(800, modulation=0, noise=0x40, var_floor=8, llr_scale=64)),
        ],
        "note": "configuration changes between symbols",
    },
    "tone_short": {
        "seed": 105,
        "symbols": [(2, config(936)), (3, config(936))],
        "west_cut": {0: 500},
        "note": "second tone_first after 500 beats",
    },
    "chest_long": {
        "seed": 106,
        "symbols": [(4, config(936)), (5, config(936))],
        "north_extra": {0: 20},
        "note": "20 extra estimates after the first symbol",
    },
    "mismatch": {
        "seed": 107,
        "symbols": [(7, config(936)), (8, config(936))],
        "north_missing": (0,),
        "note": "estimates of symbol 7 missing",
    },
    "strong": {
        "seed": 108,
        "format": ECO1,
        "symbols": [
            (0, config(936, modulation=3, noise=noise_at(30.0), llr_scale=4)),
            (1, config(936, modulation=2, noise=noise_at(32.0), llr_scale=2)),
        ],
        "note": "ECO 1: strong tones whose rho_e release 1.1 clips, with small LLR scales",
    },
    "deep_fade": {
        "seed": 109,
        "format": ECO1,
        "channel": "fade",
        "derivative": True,
        "symbols": [
            (6, config(936, modulation=3, noise=noise_at(Q2_SNR), llr_scale=2)),
            (7, config(936, modulation=1, noise=noise_at(Q2_SNR), llr_scale=32)),
        ],
        "note": "Q = 2: a tone with zero means below a unit-mean tone in every window, so that L clips",
    },
    "band": {
        "seed": 110,
        "format": ECO1,
        "channel": ["band", "band_fade"],
        "derivative": True,
        "symbols": [
            (8, config(600, modulation=3, noise=noise_at(Q2_SNR), llr_scale=8)),
            (9, config(600, modulation=3, noise=noise_at(36.0), llr_scale=2)),
        ],
        "note": "Q = 2: band channel, so that L is not zero four tones back, then with faded tones, so that it clips three back",
    },
    "far_fade": {
        "seed": 111,
        "format": ECO1,
        "channel": "far_fade",
        "derivative": True,
        # A floor of 255 keeps the faded tones' pass 2 pivots as small as in pass 1, where a confident soft
        # symbol would add up to 64 sigma^2 to them.
        "symbols": [(4, config(480, modulation=3, noise=noise_at(36.0), var_floor=255, llr_scale=8))],
        "note": "Q = 2: faded tones with strong slopes three tones away, so that Re L three tones back clips in both signs and passes",
    },
    "fullscale": {
        "seed": 109,
        "format": ECO1,
        "channel": "full_scale",
        "spread": [(1.0, 2.5), (1.0, 2.0), (0.9, 1.6), (0.9, 1.5)],
        "symbols": [(modulation, config(64, modulation=modulation, noise=16, var_floor=1, llr_scale=scale))
                    for modulation, scale in enumerate((2, 2, 4, 4))],
        "note": "ECO 1: full-scale means and points beyond the constellation, so that internal LLRs reach 2^21",
    },
}


# STREAMS

def exact_symbol(rng, h, s, n_tones, modulation, noise_var):
    """Received tones through the quantized estimates, so that the estimates are exact."""
    chest = channel.chest_list(h, s)
    h = np.array([[complex(*pair) for pair in mean] for mean, _ in chest]).T / float(1 << formats.CH_FRAC)
    s = np.array([[complex(*pair) for pair in slope] for _, slope in chest]).T / float(1 << formats.CH_FRAC)
    x = channel.qam_map(channel.random_bits(rng, n_tones, modulation), modulation)
    y = channel.receive(x, h, s, noise_var, rng)
    return {"tones": channel.tone_list(y), "chest": chest}


def band_fade_symbol(rng, n_tones, modulation, noise_var):
    """Received tones and estimates of the band channel with strong slopes and faded tones."""
    shape = (formats.ANTENNAS, n_tones, 2)
    h = rng.standard_normal(shape) @ np.array([1.0, 1j]) * np.sqrt(channel.CHANNEL_POWER / 2.0)
    s = rng.standard_normal(shape) @ np.array([1.0, 1j]) * BAND_SLOPE
    faded = np.arange(FADE_SPACING - 5, n_tones - 1, FADE_SPACING)
    h[:, faded] = 0.0
    s[:, faded] = FADE_SLOPE * np.exp(2j * np.pi * rng.uniform(0.0, 1.0, (formats.ANTENNAS, len(faded))))

    return exact_symbol(rng, h, s, n_tones, modulation, noise_var)


def far_fade_symbol(rng, n_tones, modulation, noise_var):
    """Received tones and exact estimates with far fades in every window."""
    shape = (formats.ANTENNAS, n_tones, 2)
    h = rng.standard_normal(shape) @ np.array([1.0, 1j]) * np.sqrt(channel.CHANNEL_POWER / 2.0)
    s = rng.standard_normal(shape) @ np.array([1.0, 1j]) * FAR_BASE_SLOPE
    for start, _, _ in band.windows(n_tones):
        for local, (above, below) in zip(FAR_FADES, FAR_SIGNS):
            tone = start + local
            phase = np.exp(2j * np.pi * rng.uniform(0.0, 1.0, formats.ANTENNAS))
            h[:, tone] = 0.0
            s[:, tone] = FAR_FADE_SLOPE * phase
            s[:, tone + 3] = above * FAR_SLOPE * phase
            s[:, tone - 3] = below * FAR_SLOPE * phase

    return exact_symbol(rng, h, s, n_tones, modulation, noise_var)


def full_scale_symbol(rng, n_tones, modulation, spread):
    """Noiseless tones through full-scale means with zero slopes, each point scaled by a gain in spread."""
    x = channel.qam_map(channel.random_bits(rng, n_tones, modulation), modulation)
    x = x * rng.uniform(*spread, n_tones)
    corners = rng.choice(FULL_SCALE, size=(n_tones, formats.ANTENNAS, 2)) / float(1 << formats.CH_FRAC)
    h = (corners @ np.array([1.0, 1j])).T
    return {"tones": channel.tone_list(h * x), "chest": channel.chest_list(h, np.zeros_like(h))}


def streams(case):
    """West and north beats of a case, as offered to the block."""
    rng = np.random.default_rng(case["seed"])
    # The full-scale case draws no Doppler channel, so that its first draws go to its own symbols.
    link = None if case.get("channel") == "full_scale" else channel.Channel(rng)
    west = []
    north = []
    for index, (number, settings) in enumerate(case["symbols"]):
        n_tones = band.tones_in_use(settings["tones"])
        noise_var = settings["noise"] / float(1 << 16)
        kind = case.get("channel")
        if isinstance(kind, list):
            kind = kind[index]
        if kind == "band":
            symbol = channel.make_band_symbol(rng, n_tones, settings["modulation"], noise_var, Q2)
        elif kind == "band_fade":
            symbol = band_fade_symbol(rng, n_tones, settings["modulation"], noise_var)
        elif kind == "far_fade":
            symbol = far_fade_symbol(rng, n_tones, settings["modulation"], noise_var)
        elif kind == "full_scale":
            symbol = full_scale_symbol(rng, n_tones, settings["modulation"], case["spread"][index])
        else:
            make = channel.make_fade_symbol if kind == "fade" else channel.make_symbol
            symbol = make(rng, link, index, n_tones, settings["modulation"], noise_var)

        sent = case.get("west_cut", {}).get(index, n_tones)
        for tone in range(sent):
            west.append((int(tone == 0), number, block.pack_tone(symbol["tones"][tone])))

        if index in case.get("north_missing", ()):
            continue
        for tone in range(n_tones):
            h, s = symbol["chest"][tone]
            north.append((int(tone == 0), number, band.pack_chest(h, s)))
        for _ in range(case.get("north_extra", {}).get(index, 0)):
            north.append((0, number, int(rng.integers(0, 1 << 48)) << 48 | int(rng.integers(0, 1 << 48))))
    return west, north


def case_format(name):
    return CASE_LIST[name].get("format", RELEASE)


def stream_model(west, north, configs, rho_format, q=1):
    """block.stream_model at q in one format of rho_e, with each LLR beat's (pass 1, pass 2) rho_e.

    The expected beats get a "precision" list of (pass 1 rho_e, pass 2 rho_e), frac 6, in beat order,
    "factor", the L and z terms that clipped, the clipped parts of L by (window of the case, pass,
    distance, "re" or "im", sign) and the largest part of L before clipping, over every sweep, and
    "llr", the internal LLRs of WIDE_LLR and more and the largest, over both passes.
    """
    precision = []
    detect = block.detect_llrs
    clamp = factor._sat_pair
    sweep = factor.factor_sweep
    rounding = demapper.round_shift
    l_frac = formats.band(q)["L_FRAC"]
    bandwidth = formats.band(q)["P"]
    terms = {"L_clipped": 0, "L_largest": 0, "z_clipped": 0}
    parts = Counter()
    place = {"sweeps": 0, "L": 0}
    internal = {"wide": 0, "largest": 0, "formed": 0}

    def sweeping(q, rows):
        place["sweeps"] += 1
        return sweep(q, rows)

    # A row passes its L terms through the clamp in the order k = 1 .. P, so their count gives the distance.
    def watching(value, bits, events=None, name=None):
        result = clamp(value, bits, events, name)
        if name in ("L", "z"):
            terms[name + "_clipped"] += result != tuple(value)
        if name == "L":
            terms["L_largest"] = max(terms["L_largest"], abs(value[0]), abs(value[1]))
            window, step = divmod(place["sweeps"] - 1, 2)
            distance = place["L"] % bandwidth + 1
            place["L"] += 1
            for index, part in enumerate(("re", "im")):
                if result[index] != value[index]:
                    parts[(window, step + 1, distance, part, "+" if value[index] > 0 else "-")] += 1
        return result

    def measuring(value, shift):
        result = rounding(value, shift)
        if shift == LLR_SHIFT:
            internal["formed"] += 1
            internal["wide"] += abs(result) >= WIDE_LLR
            internal["largest"] = max(internal["largest"], abs(result))
        return result

    def recording(tones, chest, settings, q=formats.Q, found=None):
        symbol = []
        result = detect(tones, chest, settings, q, symbol)
        precision.extend(symbol)
        if found is not None:
            found[:] = symbol
        return result

    saved = formats.RHO_FORMAT
    formats.RHO_FORMAT = rho_format
    block.detect_llrs = recording
    factor._sat_pair = watching
    factor.factor_sweep = sweeping
    demapper.round_shift = measuring
    try:
        expected = block.stream_model(west, north, configs, q)
    finally:
        block.detect_llrs = detect
        factor._sat_pair = clamp
        factor.factor_sweep = sweep
        demapper.round_shift = rounding
        formats.RHO_FORMAT = saved
    if place["L"] != place["sweeps"] * formats.WINDOW * bandwidth:
        raise RuntimeError(f"{place['L']} L terms in {place['sweeps']} sweeps, not {bandwidth} a row")
    if len(precision) != len(expected["beats"]):
        raise RuntimeError(f"{len(precision)} rho_e pairs for {len(expected['beats'])} LLR beats")
    if expected["beats"] and not internal["formed"]:
        raise RuntimeError("the demapper formed no internal LLR through its rounding at LLR_SHIFT")
    expected["precision"] = precision
    expected["factor"] = dict(terms, L_largest=terms["L_largest"] / float(1 << l_frac), L_parts=parts)
    expected["llr"] = internal
    return expected


def release_clipped(expected):
    """Per LLR beat of a release-format run: True where 1.1 clipped rho_e in pass 1 or pass 2."""
    return [max(pair) >= CLIPPED for pair in expected["precision"]]


def build(name, rho_format=None, q=1):
    """A case's streams and expected beats at q, in its own format of rho_e or in rho_format."""
    case = CASE_LIST[name]
    west, north = streams(case)
    used = rho_format or case_format(name)
    expected = stream_model(west, north, [settings for _, settings in case["symbols"]], used, q)
    return name, west, north, expected


def build_task(task):
    return build(*task)


# FILES

def token(first, number, data, data_bits):
    digits = (data_bits + 8 + 3) // 4
    return f"{(first << (data_bits + 4)) | (number << data_bits) | data:0{digits}x}"


def write_case(folder, west, north, expected):
    folder.mkdir(parents=True, exist_ok=True)
    beats = expected["beats"]
    symbols = expected["symbols"]

    counts = [len(symbols), len(west), len(north), len(beats)]
    (folder / "counts.hex").write_text("".join(f"{value:08x}\n" for value in counts))

    lines = []
    for record in symbols:
        settings = record["settings"]
        fields = [settings["tones"], settings["modulation"], settings["noise"], settings["var_floor"],
                  settings["llr_scale"], record["number"], record["first_beat"], record["beats"]]
        lines += [f"{value:08x}\n" for value in fields]
    (folder / "symbols.hex").write_text("".join(lines))

    (folder / "tones.hex").write_text("".join(token(*beat, block.TONE_DATA_W) + "\n" for beat in west))
    (folder / "chest.hex").write_text("".join(token(*beat, block.CHEST_DATA_W) + "\n" for beat in north))
    write_llr(folder, beats)


def write_llr(folder, beats):
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "llr.hex").write_text("".join(token(*beat, block.LLR_DATA_W) + "\n" for beat in beats))


def beats_differ(one, other):
    return sum(a != b for a, b in zip(one["beats"], other["beats"])) + abs(len(one["beats"]) - len(other["beats"]))


def release_q1(name, expected, others):
    """A case's LLRs at Q = 1 in ECO 1's format."""
    return expected if case_format(name) == ECO1 else others[name]


def eco1_rows(results, others):
    """Rows of the ECO 1 table: the cases in ECO 1's format and the NAME_eco1 files."""
    rows = []
    for name, west, north, expected in results:
        if CASE_LIST[name].get("derivative"):
            continue
        other = others[name]
        release = expected if case_format(name) == RELEASE else other
        clipped = sum(release_clipped(release))
        differ = beats_differ(expected, other)
        if case_format(name) == ECO1:
            rows.append(f"   * - ``{name}``\n     - all five\n     - {len(expected['beats'])}\n"
                        f"     - {clipped}\n     - {differ}\n     - {CASE_LIST[name]['note']}\n")
        elif differ:
            rows.append(f"   * - ``{name}{ECO1_SUFFIX}``\n     - ``llr.hex``\n     - {len(other['beats'])}\n"
                        f"     - {clipped}\n     - {differ}\n"
                        f"     - expected LLRs of ``{name}`` with ECO 1's RTL\n")
    return "".join(rows)


def q2_rows(results, others, derived):
    """Rows of the Q = 2 table, one NAME_q2 file a case."""
    rows = []
    for name, west, north, expected in results:
        q2 = derived[name]
        differ = beats_differ(q2, release_q1(name, expected, others))
        rows.append(f"   * - ``{name}{Q2_SUFFIX}``\n     - {len(q2['beats'])}\n     - {differ}\n"
                    f"     - {q2['factor']['L_clipped']}\n     - {q2['factor']['L_largest']:.2f}\n"
                    f"     - {q2['factor']['z_clipped']}\n")
    return "".join(rows)


def full_scale_text(results, derived):
    """The README's paragraph on the full-scale case."""
    case = CASE_LIST["fullscale"]
    settings = case["symbols"][0][1]
    q1 = next(expected for name, _, _, expected in results if name == "fullscale")
    q2 = derived["fullscale"]
    top = substitution.QUOTIENT_MAX << formats.RHO_EXP_SHIFT
    at_top = sum(first == top for first, _ in q1["precision"])
    gains = ", ".join(f"{low:.1f} to {high:.1f}" for low, high in case["spread"])
    wide = f"{q1['llr']['wide']} internal LLRs reach {WIDE_LLR:,} units or more, the largest {q1['llr']['largest']:,}"
    if (q2["llr"]["wide"], q2["llr"]["largest"]) == (q1["llr"]["wide"], q1["llr"]["largest"]):
        wide += ", and the same at ``Q = 2``"
    else:
        wide += f", and at ``Q = 2`` {q2['llr']['wide']} do, the largest {q2['llr']['largest']:,}"
    text = (f"``fullscale`` takes the demapper's internal LLR above {WIDE_LLR:,} units (2^21), which only "
            f"ECO 1's widened rounding and saturation hold. Its four {settings['tones']}-tone symbols, one of "
            f"each modulation, have means at random corners of their field ({FULL_SCALE[0]} or {FULL_SCALE[1]} "
            f"on each part of each antenna), zero slopes, ``NOISE`` {settings['noise']} and ``VAR_FLOOR`` "
            f"{settings['var_floor']}. The tones carry no noise, and each point is scaled by a random gain "
            f"({gains} from QPSK to 256QAM), so that it lies beyond the constellation. In pass 1, {at_top} of "
            f"the {len(q1['precision'])} tones reach a rho_e of {substitution.QUOTIENT_MAX:,} at ``e = 1``. "
            f"Over both passes {wide}. Its full-scale means also clip z ({q1['factor']['z_clipped']} terms at "
            f"``Q = 1`` and {q2['factor']['z_clipped']} at ``Q = 2``).")

    # Literals are kept on one line.
    parts = text.split("``")
    parts[1::2] = [part.replace(" ", "\0") for part in parts[1::2]]
    return textwrap.fill("``".join(parts), width=100, break_on_hyphens=False).replace("\0", " ")


NUMBERS = ("no", "one", "two", "three", "four")


def far_fade_text(derived):
    """The README's paragraph and table on the far-fade case at Q = 2."""
    number, settings = CASE_LIST["far_fade"]["symbols"][0]
    parts = derived["far_fade"]["factor"]["L_parts"]
    windows = len(band.windows(band.tones_in_use(settings["tones"])))
    fades = ", ".join(str(tone) for tone in FAR_FADES[:-1]) + f" and {FAR_FADES[-1]}"
    signs = [", ".join("+" if sign > 0 else "-" for sign in pair) for pair in FAR_SIGNS]
    signs = ", ".join(f"({pair})" for pair in signs[:-1]) + f" and ({signs[-1]})"
    far = [sum(count for key, count in parts.items() if key[0] == window and key[2:4] == (3, "re"))
           for window in range(windows)]
    held = (f"Each window has {far[0]} of these clips" if len(set(far)) == 1
            else "The windows have " + ", ".join(str(count) for count in far) + " of these clips")
    text = (f"``far_fade`` was added for the derivative as well. Its one {settings['tones']}-tone symbol has "
            f"{NUMBERS[windows]} windows, one in each lane wherever a run places it. Each window has tones "
            f"with zero means and a slope of {FAR_FADE_SLOPE:g} at local {fades}, and the tones three above "
            f"and three below each of them carry a slope of {FAR_SLOPE:g} in the same phase, with the signs "
            f"(above, below) {signs}. The other tones have Rayleigh means and slopes of {FAR_BASE_SLOPE:g}, "
            f"and the estimates are exact. The faded tone's pivot is small, so the real part of L three tones "
            f"back clips in pass 1 on the tone above and in pass 2, whose sweep runs down, on the tone below, "
            f"in both signs. {held}. The "
            f"symbol is {MODULATIONS[settings['modulation']]} at 36 dB with ``LLR_SCALE`` "
            f"{settings['llr_scale']} and ``VAR_FLOOR`` {settings['var_floor']}, because a confident soft "
            f"symbol of a faded tone would raise its pivot in pass 2, and its ``NOISE`` of "
            f"{settings['noise']} is used as 16.")
    parts_text = textwrap.fill(text, width=100, break_on_hyphens=False)

    rows = []
    for distance in range(1, formats.band(Q2)["P"] + 1):
        cells = []
        for step in (1, 2):
            for part in ("re", "im"):
                counted = [sum(count for key, count in parts.items() if key[1:] == (step, distance, part, sign))
                           for sign in "+-"]
                cells.append(f"{counted[0]} / {counted[1]}")
        rows.append(f"   * - {distance}\n" + "".join(f"     - {cell}\n" for cell in cells))
    return f"""{parts_text}

.. list-table:: Clipped parts of L in ``far_fade{Q2_SUFFIX}``, positive / negative, over both windows
   :header-rows: 1

   * - Tones back
     - Pass 1, real
     - Pass 1, imaginary
     - Pass 2, real
     - Pass 2, imaginary
{"".join(rows)}"""


def readme(results, others, derived):
    rows = []
    for name, west, north, expected in results:
        records = expected["symbols"]
        widths = ", ".join(str(record["settings"]["tones"]) for record in records)
        kinds = ", ".join(MODULATIONS[record["settings"]["modulation"]] for record in records)
        numbers = ", ".join(str(record["number"]) for record in records)
        flags = ", ".join(sorted(expected["errors"])) or "none"
        rows.append(f"   * - ``{name}``\n     - {numbers}\n     - {widths}\n     - {kinds}\n"
                    f"     - {len(west)}\n     - {len(north)}\n     - {len(expected['beats'])}\n"
                    f"     - {flags}\n     - {CASE_LIST[name]['note']}\n")
    q2 = formats.band(Q2)
    l_range = (1 << (q2["L_W"] - 1)) / float(1 << q2["L_FRAC"])
    fade = CASE_LIST["deep_fade"]["symbols"]
    fade_tones = ", ".join(str(tone) for tone in channel.fade_tones(fade[0][1]["tones"]))
    fade_symbols = " and ".join(f"{MODULATIONS[settings['modulation']]} with ``LLR_SCALE`` {settings['llr_scale']}"
                                for _, settings in fade)
    taps = " and ".join(f"{channel.FADE_SLOPE / (2.0 * np.pi * d):.2f}" for d in (1, 2))
    added = [f"``{name}``" for name in CASE_LIST if CASE_LIST[name].get("derivative")]
    own_folders = ", ".join(added[:-1]) + f" and {added[-1]}"
    return f"""Testbench cases
===============

These files are generated by ``{GENERATOR}`` and must not be edited by hand.
Run ``python3 {GENERATOR}`` to write them again, or ``python3 {GENERATOR}
--check`` to compare the committed files with a fresh run. Every expected LLR
follows from the case's own tone and estimate beats through the bit-accurate
model and the specification's framing rules, at ``Q = 1`` in the case folders
and at ``Q = 2`` in the ``NAME{Q2_SUFFIX}`` folders.

Each case folder holds files for ``$readmemh`` with one token a line:

.. list-table::
   :header-rows: 1

   * - File
     - Token
     - Contents
   * - ``counts.hex``
     - 32 bits
     - detected symbols, west beats, north beats, expected LLR beats
   * - ``symbols.hex``
     - 32 bits
     - eight a detected symbol: ``TONES``, ``MODULATION``, ``NOISE``, ``VAR_FLOOR``, ``LLR_SCALE``, symbol number, index of its first beat in ``llr.hex``, its beat count
   * - ``tones.hex``
     - 72 bits
     - ``{{3'b0, tone_first, tone_symbol[3:0], tone_data[63:0]}}`` in the order offered
   * - ``chest.hex``
     - 104 bits
     - ``{{3'b0, chest_first, chest_symbol[3:0], chest_data[95:0]}}`` in the order offered
   * - ``llr.hex``
     - 56 bits
     - ``{{3'b0, llr_last, llr_symbol[3:0], llr_data[47:0]}}`` in output order

Only symbols that the block detects are listed in ``symbols.hex``. A symbol
whose beats one stream discards (``mismatch``) has no entry. The register
values are those to be written before the symbol's first beat, and the tone
count, noise and floor are used as at least 64, 16 and 1.

.. list-table::
   :header-rows: 1

   * - Case
     - Symbols
     - Tones
     - Modulation
     - West beats
     - North beats
     - LLR beats
     - Errors set
     - Purpose
{"".join(rows)}
ECO 1 widens the extrinsic precision rho_e from 16 bits (frac 6, at most 1,024, release 1.1) to a
16-bit mantissa with a 1-bit exponent. A case whose format is ECO 1's has its own folder with all
five files. For each other case whose expected LLRs change under ECO 1's format,
``NAME{ECO1_SUFFIX}/llr.hex`` holds them, and its inputs stay in ``NAME/``. The patched bench of
ECO 1 reads these; release 1.1's bench and RTL go on with the locked folders. Clipped tones are the
LLR beats whose rho_e release 1.1's format clips in pass 1 or pass 2; differing beats are counted
against the same inputs in the other format.

.. list-table::
   :header-rows: 1

   * - Folder
     - Files
     - LLR beats
     - Tones 1.1 clips
     - Beats that differ from 1.1
     - Purpose
{eco1_rows(results, others)}
{full_scale_text(results, derived)}

Derivative at Q = 2
-------------------

The derivative ``scilly_icic_q2`` runs every case at ``Q = 2`` with ECO 1's format of rho_e, and
its patched bench takes every case's expected LLRs from ``NAME{Q2_SUFFIX}/llr.hex``. The inputs stay
in ``NAME/``. The same command, ``python3 {GENERATOR}``, writes these files with the
others, from the model's formats at ``Q = 2``:
z {q2["Z_W"]} bits (frac {q2["Z_FRAC"]}) and L {q2["L_W"]} bits (frac {q2["L_FRAC"]}), so that L clips at {l_range:g} in magnitude.
When these formats change, the same command writes the files again.

``deep_fade`` was added for the derivative. Each symbol of the Doppler channel has one tone with
zero means on both antennas in the middle of every window (tones {fade_tones}), with
exact estimates and leakage taps of {taps}, and the tone above it has unit means. The
pivot of the faded tone is then far below the off-diagonal terms of its neighbours, so L clips in
both passes. The symbols run at {Q2_SNR:g} dB:
{fade_symbols}.
The first keeps the strong tones' port LLRs inside +-31, and the second shows the small LLRs of
the faded tones.

``band`` was added for the derivative too. Its first symbol has independent Rayleigh means and
slopes of 0.7 on each tone, with ICI exactly within ``Q = 2``, so that L three and four tones back is
not zero on many tones and every entry of the band of the inverse reaches the LLRs. On the Doppler
channel of the other cases these L terms round to zero on nearly every tone. Its second symbol has
slopes of {BAND_SLOPE:g} and, every {FADE_SPACING} tones, a tone with zero means and a slope of {FADE_SLOPE:g},
received with the ICI of every tone. L then clips one, two and three tones back, and its
``NOISE`` of {CASE_LIST["band"]["symbols"][1][1]["noise"]} is used as 16.

{far_fade_text(derived)}
The own folders of {own_folders} hold their LLRs at ``Q = 1`` in ECO 1's
format, which no bench reads.

Beats that differ are counted against the case's LLRs at ``Q = 1`` in ECO 1's format. Clipped L
and z terms are the complex entries, in both passes of every window, that lie outside their field,
and the largest L is the largest real or imaginary part before clipping.

.. list-table::
   :header-rows: 1

   * - Folder
     - LLR beats
     - Beats that differ from Q = 1
     - L terms clipped
     - Largest L
     - z terms clipped
{q2_rows(results, others, derived)}"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true", help="compare a fresh run with the committed cases")
    parser.add_argument("--cases-dir", type=Path, default=CASES, help="folder of the committed cases")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("cases", nargs="*", default=list(CASE_LIST))
    arguments = parser.parse_args()
    unknown = [name for name in arguments.cases if name not in CASE_LIST]
    if unknown:
        parser.error("unknown cases: " + ", ".join(unknown))
    committed = arguments.cases_dir
    names = arguments.cases

    # Each case in its own format, then in the other one (ECO 1's LLRs of a release case, and release
    # 1.1's clipping of an ECO 1 case), then at Q = 2 in ECO 1's format.
    other_format = {RELEASE: ECO1, ECO1: RELEASE}
    released = [name for name in names if not CASE_LIST[name].get("derivative")]
    tasks = [(name, case_format(name)) for name in names]
    tasks += [(name, other_format[case_format(name)]) for name in released]
    tasks += [(name, ECO1, Q2) for name in names]
    with multiprocessing.Pool(arguments.jobs) as pool:
        built = pool.map(build_task, tasks)
    results = built[:len(names)]
    others = {name: expected for name, _, _, expected in built[len(names):len(names) + len(released)]}
    derived = {name: expected for name, _, _, expected in built[len(names) + len(released):]}

    with tempfile.TemporaryDirectory() as scratch:
        target = Path(scratch) if arguments.check else committed
        eco1_files = {}
        for name, west, north, expected in results:
            write_case(target / name, west, north, expected)
            print(f"{name}: {len(expected['symbols'])} symbols, {len(west)} west, {len(north)} north,"
                  f" {len(expected['beats'])} LLR beats, errors {sorted(expected['errors'])},"
                  f" rho_e format {case_format(name)}")

            q2 = derived[name]
            if [beat[:2] for beat in q2["beats"]] != [beat[:2] for beat in expected["beats"]]:
                raise RuntimeError(f"{name}: Q = 2 changes the framing of the LLR beats")
            write_llr(target / (name + Q2_SUFFIX), q2["beats"])
            print(f"{name}{Q2_SUFFIX}: {beats_differ(q2, release_q1(name, expected, others))} of"
                  f" {len(q2['beats'])} LLR beats differ from Q = 1, {q2['factor']['L_clipped']} L and"
                  f" {q2['factor']['z_clipped']} z terms clipped, largest L {q2['factor']['L_largest']:.2f}")

            if case_format(name) != RELEASE:
                continue
            eco1 = others[name]
            if [beat[:2] for beat in eco1["beats"]] != [beat[:2] for beat in expected["beats"]]:
                raise RuntimeError(f"{name}: ECO 1's format changes the framing of the LLR beats")
            differ = beats_differ(expected, eco1)
            folder = name + ECO1_SUFFIX
            eco1_files[folder] = differ > 0
            if differ:
                write_llr(target / folder, eco1["beats"])
                print(f"{folder}: {differ} of {len(eco1['beats'])} LLR beats differ from {name}")
            elif not arguments.check and (committed / folder / "llr.hex").exists():
                # No longer needed: the locked LLRs hold for ECO 1 too.
                (committed / folder / "llr.hex").unlink()
                if not any((committed / folder).iterdir()):
                    (committed / folder).rmdir()
                print(f"{folder}/llr.hex: removed, the LLRs of {name} are the same in ECO 1's format")
        if len(names) == len(CASE_LIST):
            (target / "README.rst").write_text(readme(results, others, derived))

        if arguments.check:
            files = ["counts.hex", "symbols.hex", "tones.hex", "chest.hex", "llr.hex"]
            differ = []
            for name in names:
                _, mismatch, missing = filecmp.cmpfiles(target / name, committed / name, files, shallow=False)
                differ += [f"{name}/{file}" for file in mismatch + missing]
                folder = name + Q2_SUFFIX
                _, mismatch, missing = filecmp.cmpfiles(target / folder, committed / folder, ["llr.hex"],
                                                        shallow=False)
                differ += [f"{folder}/{file}" for file in mismatch + missing]
            for folder, needed in eco1_files.items():
                if needed:
                    _, mismatch, missing = filecmp.cmpfiles(target / folder, committed / folder, ["llr.hex"],
                                                            shallow=False)
                    differ += [f"{folder}/{file}" for file in mismatch + missing]
                elif (committed / folder).exists():
                    differ.append(f"{folder} (not needed: its case's LLRs are the same in ECO 1's format)")
            readme_file = committed / "README.rst"
            if len(names) == len(CASE_LIST):
                if not readme_file.exists() or not filecmp.cmp(target / "README.rst", readme_file, shallow=False):
                    differ.append("README.rst")
            if differ:
                print("FAIL: differ from a fresh run: " + ", ".join(differ))
                return 1
            print(f"PASS: {len(names)} cases, {sum(eco1_files.values())} ECO 1 LLR files and {len(names)} Q = 2"
                  f" LLR files match a fresh run")
    return 0


if __name__ == "__main__":
    sys.exit(main())
