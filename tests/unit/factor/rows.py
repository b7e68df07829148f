"""Random Gram rows for the factor engine: windows of a banded Hermitian positive definite system."""

import math
import random

from icic_model import formats


def _quantize(value, frac, bits, signed=True):
    code = int(math.floor(value * (1 << frac) + 0.5))
    if signed:
        return max(-(1 << (bits - 1)), min((1 << (bits - 1)) - 1, code))
    return max(0, min((1 << bits) - 1, code))


def _gaussian(rng, scale):
    return complex(rng.gauss(0.0, scale), rng.gauss(0.0, scale))


def channel_window(rng, q, tones=formats.WINDOW, noise=2 ** -8, fade=False):
    """Gram rows of one window built from a mean-and-slope channel on two antennas."""
    gamma = [round((1 << formats.GAMMA_FRAC) / (2 * math.pi * d)) / (1 << formats.GAMMA_FRAC) for d in range(1, q + 1)]
    columns = []
    for tone in range(tones):
        column = {}
        for antenna in range(formats.ANTENNAS):
            mean = _gaussian(rng, 0.5)
            slope = _gaussian(rng, 0.4)
            if fade and 100 <= tone < 110:
                mean *= 0.02
            mean = complex(_quantize(mean.real, 10, 12), _quantize(mean.imag, 10, 12)) / 1024
            slope = complex(_quantize(slope.real, 10, 12), _quantize(slope.imag, 10, 12)) / 1024
            column[(antenna, 0)] = mean
            for d in range(1, q + 1):
                column[(antenna, d)] = 1j * gamma[d - 1] * slope
                column[(antenna, -d)] = 1j * -gamma[d - 1] * slope
        columns.append(column)

    def gram(a, b):
        total = 0j
        for antenna in range(formats.ANTENNAS):
            for d in range(-q, q + 1):
                row = b + d
                da = row - a
                if -q <= da <= q and 0 <= row < tones:
                    total += columns[a][(antenna, da)].conjugate() * columns[b][(antenna, d)]
        return total

    symbols = [complex(rng.choice((-1, 1)), rng.choice((-1, 1))) * math.sqrt(0.5) for _ in range(tones)]
    rows = []
    p = 2 * q
    for t in range(tones):
        b = 0j
        for antenna in range(formats.ANTENNAS):
            for d in range(-q, q + 1):
                n = t + d
                if not 0 <= n < tones:
                    continue
                y = _gaussian(rng, math.sqrt(noise / 2))
                for k in range(-q, q + 1):
                    j = n - k
                    if 0 <= j < tones:
                        y += columns[j][(antenna, k)] * symbols[j]
                b += columns[t][(antenna, d)].conjugate() * y
        off = [gram(t, t - k) if t - k >= 0 else 0j for k in range(1, p + 1)]
        rows.append({"a_diag": gram(t, t).real + noise, "a_off": off, "b": b})
    return rows


def random_window(rng, q, tones=formats.WINDOW, weak=0.0):
    """Gram rows of B B^H + eps I for a random lower-banded B; weak > 0 makes some pivots tiny."""
    p = 2 * q
    band = [[_gaussian(rng, 0.25) for _ in range(p + 1)] for _ in range(tones)]
    for t in range(tones):
        band[t][0] = 1.0 + 0.2 * rng.gauss(0.0, 1.0)
        if weak and rng.random() < weak:
            band[t][0] *= 0.25
    eps = 2 ** -12

    def entry(a, b):
        total = 0j
        for j in range(max(a, b) - p, min(a, b) + 1):
            if j >= 0:
                total += band[a][a - j] * band[b][b - j].conjugate()
        return total

    rows = []
    for t in range(tones):
        off = [entry(t, t - k) if t - k >= 0 else 0j for k in range(1, p + 1)]
        rows.append({"a_diag": entry(t, t).real + eps, "a_off": off, "b": _gaussian(rng, 1.0)})
    return rows


def to_gram(rows):
    """Quantize float rows to the Gram formats."""
    out = []
    for row in rows:
        out.append({
            "a_diag": _quantize(row["a_diag"], formats.A_FRAC, formats.A_W, signed=False),
            "a_off": [(_quantize(v.real, formats.A_FRAC, formats.A_W), _quantize(v.imag, formats.A_FRAC, formats.A_W)) for v in row["a_off"]],
            "b": (_quantize(row["b"].real, formats.B_FRAC, formats.B_W), _quantize(row["b"].imag, formats.B_FRAC, formats.B_W)),
        })
    return out


def float_sweep(q, rows):
    """LDL^H and forward substitution in floating point, on quantized rows."""
    p = 2 * q
    scale_a = 1 << formats.A_FRAC
    results = []
    history = []
    for row in rows:
        a = [complex(re, im) / scale_a for re, im in row["a_off"]]
        u = [0j] * (p + 1)
        u[p] = a[p - 1]
        for k in range(p - 1, 0, -1):
            total = a[k - 1]
            for l in range(k + 1, p + 1):
                if k - 1 < len(history) and l - 1 < len(history):
                    total -= u[l] * history[k - 1]["L"][l - k - 1].conjugate()
            u[k] = total
        d = row["a_diag"] / scale_a
        factors = []
        for k in range(1, p + 1):
            r = history[k - 1]["r"] if k - 1 < len(history) else 0.0
            d -= abs(u[k]) ** 2 * r
            factors.append(u[k] * r)
        z = complex(*row["b"]) / (1 << formats.B_FRAC)
        for k in range(1, p + 1):
            if k - 1 < len(history):
                z -= factors[k - 1] * history[k - 1]["z"]
        entry = {"r": 1.0 / d if d > 0 else float("inf"), "d": d, "L": factors, "z": z}
        history.insert(0, entry)
        del history[p:]
        results.append(entry)
    return results
