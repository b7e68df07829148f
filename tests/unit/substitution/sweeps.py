"""Factor store sweeps from random banded systems, with their floating-point answers."""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

# The model package keeps numpy to two threads, so it is imported first.
from icic_model import formats  # noqa: E402

import numpy as np  # noqa: E402
from icic_model.fixed import saturate  # noqa: E402


def quantize(value, frac, bits):
    return saturate(int(np.floor(value * (1 << frac) + 0.5)), bits)


def reciprocal_fields(d):
    """M and E with 1/d = M/2^16 * 2^E and 2^15 <= M < 2^16."""
    r = 1.0 / d
    exponent = int(np.floor(np.log2(r))) + 1
    mantissa = int(np.floor(r / 2.0 ** exponent * (1 << formats.RM_W) + 0.5))
    if mantissa == 1 << formats.RM_W:
        mantissa >>= 1
        exponent += 1
    return mantissa, exponent


def system(rng, q, steps, noise, second_pass):
    """Gram matrix, right-hand side and prior of one window, in processing order."""
    p = 2 * q
    antennas = formats.ANTENNAS
    h = (rng.normal(size=(antennas, steps)) + 1j * rng.normal(size=(antennas, steps))) * 0.5
    s = (rng.normal(size=(antennas, steps)) + 1j * rng.normal(size=(antennas, steps))) * 0.6
    matrix = np.zeros((antennas, steps, steps), dtype=complex)
    for r in range(antennas):
        for j in range(steps):
            matrix[r, j, j] = h[r, j]
            for d in range(-q, q + 1):
                if d and 0 <= j + d < steps:
                    matrix[r, j + d, j] = 1j * s[r, j] / (2 * np.pi * d)
    if second_pass:
        # Codes start at the default VAR_FLOOR of 4; at code 1 the gap v - p keeps only a few bits.
        code = rng.integers(4, 256, size=steps)
        var = code / 256.0
        mean = (rng.choice([-1, 1], size=steps) + 1j * rng.choice([-1, 1], size=steps)) * 0.7
        mean *= rng.uniform(0, 1, size=steps)
        mean = np.round(mean * 1024) / 1024
    else:
        code = np.full(steps, 256)
        var = np.ones(steps)
        mean = np.zeros(steps, dtype=complex)
    symbols = (rng.choice([-1, 1], size=steps) + 1j * rng.choice([-1, 1], size=steps)) / np.sqrt(2)
    y = np.einsum("rnj,j->rn", matrix, symbols)
    y += np.sqrt(noise / 2) * (rng.normal(size=y.shape) + 1j * rng.normal(size=y.shape))
    gram = np.einsum("rni,rnj->ij", matrix.conj(), matrix) + np.diag(noise / var)
    b = np.einsum("rni,rn->i", matrix.conj(), y - np.einsum("rnj,j->rn", matrix, mean))
    del p
    return gram, b, mean, var, code


def factor(gram, b, q):
    """LDL^H in the sweep order, as factor store entries."""
    fmt = formats.band(q)
    p = fmt["P"]
    steps = len(b)
    lower = np.zeros((steps, steps), dtype=complex)
    pivots = np.zeros(steps)
    z = np.zeros(steps, dtype=complex)
    entries = []
    for t in range(steps):
        u = {}
        for k in range(p, 0, -1):
            if t - k < 0:
                continue
            value = gram[t, t - k]
            for l in range(k + 1, p + 1):
                if t - l >= 0:
                    value -= u[l] * np.conj(lower[t - k, t - l])
            u[k] = value
            lower[t, t - k] = value / pivots[t - k]
        pivots[t] = np.real(gram[t, t] - sum(abs(u[k]) ** 2 / pivots[t - k] for k in u))
        z[t] = b[t] - sum(lower[t, t - k] * z[t - k] for k in u)
        mantissa, exponent = reciprocal_fields(pivots[t])
        taps = []
        for k in range(1, p + 1):
            value = lower[t, t - k] if t - k >= 0 else 0
            taps.append((quantize(np.real(value), fmt["L_FRAC"], fmt["L_W"]),
                         quantize(np.imag(value), fmt["L_FRAC"], fmt["L_W"])))
        entries.append({
            "M": mantissa,
            "E": exponent,
            "z": (quantize(z[t].real, fmt["Z_FRAC"], fmt["Z_W"]),
                  quantize(z[t].imag, fmt["Z_FRAC"], fmt["Z_W"])),
            "L": taps,
        })
    return entries


def extrinsic(gram, b, mean, var, noise):
    """Floating-point extrinsic mean and precision."""
    inverse = np.linalg.inv(gram)
    post_mean = mean + inverse @ b
    post_var = noise * np.real(np.diag(inverse))
    gap = np.maximum(var - post_var, 1e-12)
    xe = (post_mean * var - mean * post_var) / gap
    rho = gap / (post_var * var)
    return xe, rho


def sweep(rng, q, steps, noise_code, second_pass):
    """Entries, softs and the floating-point answer of one random sweep."""
    noise = noise_code / float(1 << formats.NOISE_FRAC)
    gram, b, mean, var, code = system(rng, q, steps, noise, second_pass)
    entries = factor(gram, b, q)
    softs = [(int(round(m.real * 1024)), int(round(m.imag * 1024)), int(c)) for m, c in zip(mean, code)]
    xe, rho = extrinsic(gram, b, mean, var, noise)
    return entries, softs, xe, rho


def quantized_answer(entries, softs, second_pass, noise_code, q):
    """Floating-point backward sweep on the stored (quantized) factor, for the unit's own error."""
    fmt = formats.band(q)
    p = fmt["P"]
    steps = len(entries)
    noise = noise_code / float(1 << formats.NOISE_FRAC)
    lower = np.zeros((steps, steps), dtype=complex)
    r = np.zeros(steps)
    z = np.zeros(steps, dtype=complex)
    for t, entry in enumerate(entries):
        r[t] = entry["M"] / float(1 << formats.RM_W) * 2.0 ** entry["E"]
        z[t] = complex(*entry["z"]) / (1 << fmt["Z_FRAC"])
        for k in range(1, p + 1):
            if t - k >= 0:
                lower[t, t - k] = complex(*entry["L"][k - 1]) / (1 << fmt["L_FRAC"])
    unit = lower + np.eye(steps)
    inverse_l = np.linalg.inv(unit)
    x = inverse_l.conj().T @ (r * z)
    # Only the band of the inverse is formed in the recursion, which is exact for a banded factor.
    full = inverse_l.conj().T @ np.diag(r) @ inverse_l
    post_var = noise * np.real(np.diag(full))
    if second_pass:
        mean = np.array([complex(m_re, m_im) / 1024.0 for m_re, m_im, _ in softs])
        var = np.array([code / 256.0 for _, _, code in softs])
    else:
        mean = np.zeros(steps, dtype=complex)
        var = np.ones(steps)
    gap = np.maximum(var - post_var, 1e-12)
    xe = mean + x * var / gap
    rho = gap / (post_var * var)
    return xe, rho
