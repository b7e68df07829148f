"""Gram row, right-hand side and pass 2 ICI rebuild of one sweep, bit for bit."""

from . import formats
from .fixed import round_shift, saturate, saturate_unsigned, unpack

# Residual e = y - H m, kept once per row
E_W = 18
E_FRAC = 12

TONE_W = 64
SOFT_W = 32


def reciprocal_code(code):
    """256/code in frac 16, round(2^24/code); code 0 is taken as 1."""
    code = max(code, 1)
    return ((1 << 25) + code) // (2 * code)


def prior_term(noise, second_pass, code):
    """sigma^2/v in frac 16: sigma^2 in pass 1, sigma^2 * 256/code in pass 2."""
    scale = reciprocal_code(code) if second_pass else 1 << 16
    return round_shift(noise * scale, 16)


def unpack_column(word, q):
    """Band column word to taps[r][d + Q] = (re, im), d in tone order."""
    fmt = formats.band(q)
    taps = fmt["TAPS"]
    values = unpack(word, [fmt["TAP_W"]] * (2 * formats.ANTENNAS * taps))
    return [[(values[2 * (r * taps + j)], values[2 * (r * taps + j) + 1]) for j in range(taps)]
            for r in range(formats.ANTENNAS)]


def unpack_tone(word):
    """Tone word to [(re, im) of antenna 0, (re, im) of antenna 1]."""
    values = unpack(word, [formats.Y_W] * 4)
    return [(values[0], values[1]), (values[2], values[3])]


def unpack_soft(word):
    """Soft store word to (m_re, m_im, code)."""
    m_re, m_im = unpack(word, [formats.M_W] * 2)
    code = (word >> (2 * formats.M_W)) & ((1 << formats.VC_W) - 1)
    return m_re, m_im, code


def gram_sweep(q, columns, tones, softs, second_pass, down, noise):
    """One row dict per step of the sweep, in the Gram formats."""
    fmt = formats.band(q)
    tap_frac = fmt["TAP_FRAC"]
    steps = len(columns)

    # SHIFTS TO THE OUTPUT FORMATS
    gram_frac = 2 * tap_frac
    gram_shift = gram_frac - formats.A_FRAC
    tone_shift = tap_frac + formats.M_FRAC - formats.Y_FRAC
    residual_shift = tap_frac + formats.M_FRAC - E_FRAC
    rhs_shift = tap_frac + E_FRAC - formats.B_FRAC

    def tap(r, row, step):
        # Rows and columns outside the sweep are dropped.
        if not (0 <= row < steps and 0 <= step < steps):
            return 0, 0
        offset = row - step
        if abs(offset) > q:
            return 0, 0
        d = -offset if down else offset
        return columns[step][r][d + q]

    # RESIDUAL ROWS
    residual = [[(0, 0)] * steps for _ in range(formats.ANTENNAS)]
    for row in range(steps):
        for r in range(formats.ANTENNAS):
            sum_re = 0
            sum_im = 0
            if second_pass:
                for step in range(row - q, row + q + 1):
                    if not 0 <= step < steps:
                        continue
                    h_re, h_im = tap(r, row, step)
                    m_re, m_im = softs[step][0], softs[step][1]
                    sum_re += h_re * m_re - h_im * m_im
                    sum_im += h_re * m_im + h_im * m_re
            y_re, y_im = tones[row][r]
            e_re = round_shift((y_re << tone_shift) - sum_re, residual_shift)
            e_im = round_shift((y_im << tone_shift) - sum_im, residual_shift)
            residual[r][row] = (saturate(e_re, E_W), saturate(e_im, E_W))

    # GRAM ROWS
    rows = []
    for t in range(steps):
        diagonal = 0
        for i in range(-q, q + 1):
            for r in range(formats.ANTENNAS):
                h_re, h_im = tap(r, t + i, t)
                diagonal += h_re * h_re + h_im * h_im
        term = prior_term(noise, second_pass, softs[t][2])
        diagonal += term << gram_shift
        a_diag = saturate_unsigned(round_shift(diagonal, gram_shift), formats.A_W)

        a_off = []
        for k in range(1, 2 * q + 1):
            sum_re = 0
            sum_im = 0
            for r in range(formats.ANTENNAS):
                for i in range(-q, q - k + 1):
                    x_re, x_im = tap(r, t + i, t)
                    y_re, y_im = tap(r, t + i, t - k)
                    sum_re += x_re * y_re + x_im * y_im
                    sum_im += x_re * y_im - x_im * y_re
            a_off.append((saturate(round_shift(sum_re, gram_shift), formats.A_W),
                          saturate(round_shift(sum_im, gram_shift), formats.A_W)))

        sum_re = 0
        sum_im = 0
        for r in range(formats.ANTENNAS):
            for i in range(-q, q + 1):
                if not 0 <= t + i < steps:
                    continue
                x_re, x_im = tap(r, t + i, t)
                e_re, e_im = residual[r][t + i]
                sum_re += x_re * e_re + x_im * e_im
                sum_im += x_re * e_im - x_im * e_re
        b = (saturate(round_shift(sum_re, rhs_shift), formats.B_W),
             saturate(round_shift(sum_im, rhs_shift), formats.B_W))

        rows.append({"a_diag": a_diag, "a_off": a_off, "b": b})
    return rows
