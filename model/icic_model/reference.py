"""Floating-point twin of the detector, and its comparison with the bit-accurate model."""

import argparse
import multiprocessing
import time

import numpy as np

from . import channel, factor, formats


# WINDOWS

def windows(n_tones):
    """(start, first delivered local tone, last delivered local tone) of every window."""
    count = max(1, -(-(n_tones - formats.OVERLAP) // formats.STEP))
    result = []
    for index in range(count):
        start = index * formats.STEP
        begin = 0 if index == 0 else formats.GUARD
        end = n_tones - 1 - start if index == count - 1 else formats.WINDOW - 1 - formats.GUARD
        result.append((start, begin, end))
    return result


# BANDED MMSE

def band_matrix(h, s, q):
    """Channel matrix of one window for each antenna, taps outside the window dropped."""
    antennas, size = h.shape
    matrix = np.zeros((antennas, size, size), dtype=complex)
    columns = np.arange(size)
    matrix[:, columns, columns] = h
    for d in range(-q, q + 1):
        if d == 0:
            continue
        rows = columns + d
        inside = (rows >= 0) & (rows < size)
        matrix[:, rows[inside], columns[inside]] = 1j * s[:, inside] / (2.0 * np.pi * d)
    return matrix


def mmse(matrix, y, mean, var, noise):
    """Extrinsic mean and precision of every tone for the prior (mean, var)."""
    adjoint = matrix.conj().transpose(0, 2, 1)
    gram = (adjoint @ matrix).sum(axis=0)
    gram[np.diag_indices_from(gram)] += noise / var
    residual = y - (matrix @ mean[:, None])[:, :, 0]
    b = (adjoint @ residual[:, :, None]).sum(axis=0)[:, 0]
    inverse = np.linalg.inv(gram)
    post_mean = mean + inverse @ b
    post_var = noise * np.real(np.diag(inverse))
    gap = np.maximum(var - post_var, 1e-12)
    xe = (post_mean * var - mean * post_var) / gap
    rho = gap / np.maximum(post_var * var, 1e-30)
    return xe, rho


# DEMAPPING AND SOFT SYMBOLS

def demap(xe, rho, modulation):
    """Max-log LLRs (nats, positive favours 0) of every label bit."""
    table = channel.axis_table(modulation)
    labels = np.arange(len(table))
    per_axis = modulation + 1
    llr = np.zeros((len(xe), 2 * per_axis))
    for axis, part in enumerate((xe.real, xe.imag)):
        distance = (part[:, None] - table[None, :]) ** 2
        for j in range(per_axis):
            one = ((labels >> j) & 1) == 1
            llr[:, 2 * j + axis] = rho * (distance[:, one].min(axis=1) - distance[:, ~one].min(axis=1))
    return llr


def soft_symbol(llr, modulation, var_floor):
    """Mean and variance of each symbol from its LLRs, the variance floored at var_floor/256."""
    table = channel.axis_table(modulation)
    labels = np.arange(len(table))
    per_axis = modulation + 1
    zero = 1.0 / (1.0 + np.exp(-np.clip(llr, -60.0, 60.0)))
    mean = np.zeros(len(llr), dtype=complex)
    var = np.zeros(len(llr))
    for axis in range(2):
        prob = np.ones((len(llr), len(table)))
        for j in range(per_axis):
            bit = (labels >> j) & 1
            p0 = zero[:, 2 * j + axis][:, None]
            prob *= np.where(bit[None, :] == 0, p0, 1.0 - p0)
        first = prob @ table
        second = prob @ table ** 2
        mean += first if axis == 0 else 1j * first
        var += second - first ** 2
    return mean, np.maximum(var, var_floor / 256.0)


# WHOLE SYMBOL

def detect(y, h, s, settings, q, precision=None):
    """Pass 1 and pass 2 LLRs of tones 0..N-1, shape (N, bits).

    An array given as precision receives the pass 1 rho_e of every tone.
    """
    n_tones = y.shape[1]
    modulation = settings["modulation"]
    noise = max(settings["noise"], formats.NOISE_MIN) / float(1 << formats.NOISE_FRAC)
    var_floor = max(settings["var_floor"], 1)
    bits = channel.BITS[modulation]
    first = np.zeros((n_tones, bits))
    second = np.zeros((n_tones, bits))
    for start, begin, end in windows(n_tones):
        local = np.arange(formats.WINDOW) + start
        inside = local < n_tones
        take = local[inside]

        def window_part(values):
            part = np.zeros((values.shape[0], formats.WINDOW), dtype=complex)
            part[:, inside] = values[:, take]
            return part

        matrix = band_matrix(window_part(h), window_part(s), q)
        received = window_part(y)

        mean = np.zeros(formats.WINDOW, dtype=complex)
        var = np.ones(formats.WINDOW)
        xe, rho = mmse(matrix, received, mean, var, noise)
        llr_first = demap(xe, rho, modulation)
        if precision is not None:
            precision[start + begin:start + end + 1] = rho[begin:end + 1]

        mean, var = soft_symbol(llr_first, modulation, var_floor)
        xe, rho = mmse(matrix, received, mean, var, noise)
        llr_second = demap(xe, rho, modulation)

        first[start + begin:start + end + 1] = llr_first[begin:end + 1]
        second[start + begin:start + end + 1] = llr_second[begin:end + 1]
    return first, second


def port_values(tones, chest):
    """Port integers back to complex arrays of shape (antennas, tones)."""
    y = np.array([[complex(*pair) for pair in tone] for tone in tones]).T / float(1 << formats.Y_FRAC)
    h = np.array([[complex(*pair) for pair in mean] for mean, _ in chest]).T / float(1 << formats.CH_FRAC)
    s = np.array([[complex(*pair) for pair in slope] for _, slope in chest]).T / float(1 << formats.CH_FRAC)
    return y, h, s


# COMPARISON

RHO_LIMIT = ((1 << formats.PE_W) - 1) / float(1 << formats.PE_FRAC)

def errors(llr, bits):
    """Bit errors of hard decisions, a zero LLR counting half."""
    llr = np.asarray(llr, dtype=float)
    wrong = np.where(bits == 1, llr > 0, llr < 0)
    return float(wrong.sum() + 0.5 * (llr == 0).sum())


def disagreements(first, second, bits):
    """Bits on which two detectors decide differently."""
    first = np.asarray(first, dtype=float)[:, :bits.shape[1]]
    second = np.asarray(second, dtype=float)[:, :bits.shape[1]]
    return float(((first < 0) != (second < 0)).sum())


def compare(q, snr_db, symbols, n_tones, modulation, seed, doppler=channel.DOPPLER, kind="doppler"):
    """Bit errors of the float and fixed-point detectors on fresh channels."""
    from . import block

    noise_var = channel.noise_for_snr(snr_db)
    settings = {
        "tones": n_tones,
        "modulation": modulation,
        "noise": channel.noise_register(noise_var),
        "var_floor": 4,
        "llr_scale": 32,
    }
    rng = np.random.default_rng(seed)
    totals = {name: 0.0 for name in ("float_one_tap", "float_1", "float_2", "fixed_1", "fixed_2", "differ",
                                           "clipped")}
    rho_largest = 0
    rho_clipped = 0
    factor.reset_tally()
    for index in range(symbols):
        if kind == "band":
            symbol = channel.make_band_symbol(rng, n_tones, modulation, noise_var, q)
        elif kind == "fade":
            link = channel.Channel(rng, doppler)
            symbol = channel.make_fade_symbol(rng, link, index, n_tones, modulation, noise_var)
        else:
            link = channel.Channel(rng, doppler)
            symbol = channel.make_symbol(rng, link, index, n_tones, modulation, noise_var)
        bits = symbol["bits"]
        y, h, s = port_values(symbol["tones"], symbol["chest"])

        _, one_tap = detect(y, h, s, settings, 0)
        precision = np.zeros(n_tones)
        float_first, float_second = detect(y, h, s, settings, q, precision)
        fixed_precision = []
        fixed_first, fixed_second = block.detect_llrs(symbol["tones"], symbol["chest"], settings, q, fixed_precision)
        rho_largest = max(rho_largest, max(max(pair) for pair in fixed_precision))
        rho_clipped += sum(max(pair) >= rho_limit() for pair in fixed_precision)
        fixed_first = np.asarray(fixed_first)[:, :bits.shape[1]]
        fixed_second = np.asarray(fixed_second)[:, :bits.shape[1]]

        totals["float_one_tap"] += errors(one_tap, bits)
        totals["float_1"] += errors(float_first, bits)
        totals["float_2"] += errors(float_second, bits)
        totals["fixed_1"] += errors(fixed_first, bits)
        totals["fixed_2"] += errors(fixed_second, bits)
        totals["differ"] += disagreements(float_second, fixed_second, bits)
        totals["clipped"] += float((precision >= RHO_LIMIT).sum()) * channel.BITS[modulation]

    count = symbols * n_tones * channel.BITS[modulation]
    result = {name: value / count for name, value in totals.items()}
    result["bits"] = count
    result["rho_largest"] = rho_largest / float(1 << formats.PE_FRAC)
    result["rho_clipped"] = rho_clipped
    result.update({name: factor.tally[name] for name in TALLY})
    return result


TALLY = ("L_largest", "L_clipped", "L_rail", "z_largest", "z_clipped")


def rho_limit():
    """Largest rho_e code of the fixed model's format (frac 6); a tone that reaches it is clipped."""
    if formats.RHO_FORMAT == "eco1":
        return ((1 << formats.PE_W) - 1) << formats.RHO_EXP_SHIFT
    if formats.RHO_FORMAT == "release":
        return (1 << formats.PE_W) - 1
    return float("inf")


def set_formats(rho_format, l_format="saturate", q2_z_width=17, q2_l_frac=None):
    """Format settings of the bit-accurate model, set in each worker process."""
    formats.RHO_FORMAT = rho_format
    formats.L_FORMAT = l_format
    formats.Q2_Z_W = q2_z_width
    formats.Q2_L_FRAC = q2_l_frac


def point(arguments):
    q, snr, symbols, n_tones, modulation, seed, doppler, kind, settings = arguments
    set_formats(*settings)
    started = time.time()
    result = compare(q, snr, symbols, n_tones, modulation, seed, doppler, kind)
    result["seconds"] = time.time() - started
    return q, snr, result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--q", type=int, nargs="+", default=[1, 2])
    parser.add_argument("--snr", type=float, nargs="+", default=[24.0, 28.0, 32.0])
    parser.add_argument("--symbols", type=int, default=2)
    parser.add_argument("--tones", type=int, default=3276)
    parser.add_argument("--modulation", type=int, default=3)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--doppler", type=float, default=channel.DOPPLER, help="normalized Doppler f_D T")
    parser.add_argument("--channel", choices=["doppler", "band", "fade"], default="doppler",
                        help="band: strong slopes with ICI only within Q; fade: Doppler with deep-fade tones")
    parser.add_argument("--rho-format", choices=["release", "eco1"], default=formats.RHO_FORMAT,
                        help="format of rho_e in the fixed-point model")
    add_format_options(parser)
    parser.add_argument("--jobs", type=int, default=2)
    arguments = parser.parse_args()

    settings = (arguments.rho_format, arguments.l_format, arguments.q2_z_width, arguments.q2_l_frac)
    set_formats(*settings)
    points = [(q, snr, arguments.symbols, arguments.tones, arguments.modulation, arguments.seed, arguments.doppler,
               arguments.channel, settings)
              for q in arguments.q for snr in arguments.snr]
    with multiprocessing.Pool(arguments.jobs) as pool:
        results = pool.map(point, points)

    print(f"fixed model: rho_e {arguments.rho_format}, L {arguments.l_format}, {describe_q2()}")
    print("Q  SNR dB    bits  one-tap   pass 1 float  pass 1 fixed  pass 2 float  pass 2 fixed  decisions differ"
          "  rho_e clipped  fixed rho_e max  clipped  L max  L clipped  L rail  z max  z clipped")
    for q, snr, r in results:
        print(f"{q}  {snr:6.1f}  {r['bits']:6d}  {r['float_one_tap']:8.3e}  {r['float_1']:12.3e}"
              f"  {r['fixed_1']:12.3e}  {r['float_2']:12.3e}  {r['fixed_2']:12.3e}  {r['differ']:16.3e}"
              f"  {r['clipped']:13.2f}  {r['rho_largest']:15.0f}  {r['rho_clipped']:7d}"
              f"  {r['L_largest']:5.2f}  {r['L_clipped']:9d}  {r['L_rail']:6d}  {r['z_largest']:5.2f}"
              f"  {r['z_clipped']:9d}  ({r['seconds']:.0f} s)")


def add_format_options(parser):
    parser.add_argument("--l-format", choices=["saturate", "unbounded", "erase"], default=formats.L_FORMAT,
                        help="handling of L past its field in the fixed-point model")
    parser.add_argument("--q2-z-width", type=int, choices=[9, 13, 17, 21], default=formats.Q2_Z_W,
                        help="z width at Q = 2; L takes the rest of the 128-bit factor store word")
    parser.add_argument("--q2-l-frac", type=int, default=formats.Q2_L_FRAC,
                        help="fraction bits of L at Q = 2 (default L_W - 3)")


def describe_q2():
    band = formats.band(2)
    return f"Q = 2 z {band['Z_W']} bits frac {band['Z_FRAC']}, L {band['L_W']} bits frac {band['L_FRAC']}"


if __name__ == "__main__":
    main()
