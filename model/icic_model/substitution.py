"""Backward sweep, band of the inverse and extrinsic values of one sweep, bit for bit."""

from . import formats
from .factor import at_rail
from .fixed import round_shift, saturate, unpack

# Band of sigma^2 * A^-1, signed, each entry at most v <= 1 in magnitude
S_W = 20
S_FRAC = 18

# Posterior mean x
X_W = 18
X_FRAC = 14

# Extrinsic division
DIVIDE_SHIFT = 16               # quotients below 2^16 are computed, larger ones saturate
QUOTIENT_MAX = (1 << 16) - 1
GAIN_SHIFT = formats.XE_FRAC + S_FRAC - X_FRAC - formats.VC_W     # 8
RHO_SHIFT = formats.PE_FRAC + formats.VC_W                         # 14
UNBOUNDED_MAX = 1 << 40         # a zero variance in the unbounded format


def divide(numerator, denominator, limit):
    """round(numerator/denominator) half up, at most limit; limit when it would reach 2^16."""
    if (numerator >> DIVIDE_SHIFT) >= denominator:
        return limit
    return min(limit, ((numerator << 2) // denominator + 2) >> 2)


def divide_rho(numerator, denominator):
    """rho_e in frac 6 units, in the format that formats.RHO_FORMAT names."""
    if formats.RHO_FORMAT == "unbounded":
        if denominator == 0:
            return UNBOUNDED_MAX
        return min(UNBOUNDED_MAX, ((numerator << 2) // denominator + 2) >> 2)
    if formats.RHO_FORMAT == "release" or (numerator >> DIVIDE_SHIFT) < denominator:
        return divide(numerator, denominator, QUOTIENT_MAX)
    # Exponent 1: the numerator drops six bits, so the mantissa keeps 16 bits of the quotient.
    shifted = numerator >> formats.RHO_EXP_SHIFT
    return divide(shifted, denominator, QUOTIENT_MAX) << formats.RHO_EXP_SHIFT


def scale_reciprocal(value, mantissa, exponent, frac_in, frac_out, bits):
    """value * M/2^16 * 2^E, from frac_in to frac_out, rounded and saturated."""
    return saturate(round_shift(value * mantissa, frac_in + formats.RM_W - frac_out - exponent), bits)


def complex_sat(pair, bits):
    return saturate(pair[0], bits), saturate(pair[1], bits)


def unpack_store(word, q):
    """Factor store word to the entry dict {"M", "E", "z", "L"}."""
    fmt = formats.band(q)
    p = fmt["P"]
    mantissa, = unpack(word, [formats.RM_W], signed=False)
    exponent, z_re, z_im = unpack(word >> formats.RM_W, [formats.RE_W, fmt["Z_W"], fmt["Z_W"]])
    base = formats.RM_W + formats.RE_W + 2 * fmt["Z_W"]
    values = unpack(word >> base, [fmt["L_W"]] * (2 * p))
    taps = [(values[2 * k], values[2 * k + 1]) for k in range(p)]
    return {"M": mantissa, "E": exponent, "z": (z_re, z_im), "L": taps}


def substitution_sweep(q, entries, softs, second_pass, noise):
    """(xe, rho_e) of every step t, for entries and softs in processing order.

    The backward sweep runs from the last step to the first. The band of A^-1 is kept
    scaled by sigma^2, so every variance lies in [0, v].
    """
    fmt = formats.band(q)
    p = fmt["P"]
    l_w = fmt["L_W"]
    l_frac = fmt["L_FRAC"]
    z_frac = fmt["Z_FRAC"]
    erase = formats.L_FORMAT == "erase"
    steps = len(entries)

    # band[k][l] = Sigma(t+k, t+l) for P >= k >= l >= 1, as (re, im)
    band = [[(0, 0)] * (p + 1) for _ in range(p + 1)]
    post = [(0, 0)] * (p + 1)
    result = [None] * steps

    def band_entry(k, l):
        if k >= l:
            return band[k][l]
        re, im = band[l][k]
        return re, -im

    for t in range(steps - 1, -1, -1):
        entry = entries[t]
        mantissa = entry["M"]
        exponent = entry["E"]
        # L(t+l, t) from the step l later in the sweep
        lower = [(0, 0)] + [entries[t + l]["L"][l - 1] if t + l < steps else (0, 0)
                            for l in range(1, p + 1)]

        # COLUMN OF THE BAND
        column = [(0, 0)] * (p + 1)
        for k in range(1, p + 1):
            sum_re = 0
            sum_im = 0
            for l in range(1, p + 1):
                s_re, s_im = band_entry(k, l)
                l_re, l_im = lower[l]
                sum_re += s_re * l_re - s_im * l_im
                sum_im += s_re * l_im + s_im * l_re
            column[k] = complex_sat((round_shift(-sum_re, l_frac), round_shift(-sum_im, l_frac)), S_W)

        # DIAGONAL
        diagonal = scale_reciprocal(noise, mantissa, exponent, formats.NOISE_FRAC, S_FRAC, S_W)
        total = 0
        for k in range(1, p + 1):
            l_re, l_im = lower[k]
            total += l_re * column[k][0] + l_im * column[k][1]
        diagonal = saturate(diagonal - round_shift(total, l_frac), S_W)

        # POSTERIOR MEAN
        z_re, z_im = entry["z"]
        start_re = scale_reciprocal(z_re, mantissa, exponent, z_frac, X_FRAC, X_W)
        start_im = scale_reciprocal(z_im, mantissa, exponent, z_frac, X_FRAC, X_W)
        sum_re = 0
        sum_im = 0
        for k in range(1, p + 1):
            l_re, l_im = lower[k]
            x_re, x_im = post[k]
            sum_re += l_re * x_re + l_im * x_im
            sum_im += l_re * x_im - l_im * x_re
        mean = complex_sat((start_re - round_shift(sum_re, l_frac),
                            start_im - round_shift(sum_im, l_frac)), X_W)

        # STATE FOR THE NEXT STEP
        for k in range(p, 1, -1):
            for l in range(k, 1, -1):
                band[k][l] = band[k - 1][l - 1]
            band[k][1] = column[k - 1]
        band[1][1] = (diagonal, 0)
        post = [(0, 0), mean] + post[1:p]

        # EXTRINSIC VALUES
        if second_pass:
            m_re, m_im, code = softs[t]
        else:
            m_re, m_im, code = 0, 0, 1 << formats.VC_W
        prior = code << (S_FRAC - formats.VC_W)
        variance = max(0, min(prior, diagonal))
        gap = prior - variance
        # xe = m + x v/(v - p), the same as (xp v - m p)/(v - p) with xp = m + x
        xe = []
        for x_part, m_part in ((mean[0], m_re), (mean[1], m_im)):
            product = x_part * code
            gain = divide(abs(product) << GAIN_SHIFT, max(gap, 1), QUOTIENT_MAX)
            offset = m_part << (formats.XE_FRAC - formats.M_FRAC)
            xe.append(saturate(offset + (-gain if product < 0 else gain), formats.XE_W))
        rho_e = divide_rho(gap << RHO_SHIFT, variance * code)
        if erase and any(at_rail(pair, l_w) for pair in lower[1:]):
            rho_e = 0
        result[t] = ((xe[0], xe[1]), rho_e)
    return result
