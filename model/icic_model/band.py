"""Band columns of the channel matrix and the window list of a symbol, bit for bit."""

from . import formats
from .fixed import pack, round_shift, saturate, unpack

CHEST_FIELDS = 4


def gamma(d):
    """Leakage coefficient 1/(2 pi d) in frac 12, as the hardware constant."""
    table = {1: 652, 2: 326}
    return table[d] if d > 0 else -table[-d]


def band_column(h, s, q):
    """taps[r][d + q] = (re, im) of tone j on row j + d, from h[r], s[r] = (re, im)."""
    fmt = formats.band(q)
    tap_w = fmt["TAP_W"]
    tap_frac = fmt["TAP_FRAC"]
    mean_shift = tap_frac - formats.CH_FRAC
    slope_shift = formats.GAMMA_FRAC + formats.CH_FRAC - tap_frac
    taps = []
    for r in range(formats.ANTENNAS):
        h_re, h_im = h[r]
        s_re, s_im = s[r]
        row = []
        for d in range(-q, q + 1):
            if d == 0:
                tap = (h_re << mean_shift, h_im << mean_shift)
            else:
                # j * gamma * s, negated before rounding
                tap = (round_shift(-gamma(d) * s_im, slope_shift), round_shift(gamma(d) * s_re, slope_shift))
            row.append((saturate(tap[0], tap_w), saturate(tap[1], tap_w)))
        taps.append(row)
    return taps


def pack_column(taps, q):
    """Column store word: tap k = r * (2q + 1) + (d + q), I below Q."""
    fmt = formats.band(q)
    fields = []
    for row in taps:
        for re, im in row:
            fields.append((re, fmt["TAP_W"]))
            fields.append((im, fmt["TAP_W"]))
    return pack(fields)


def unpack_chest(word):
    """chest_data beat to (h, s), each [(re, im) of antenna 0, (re, im) of antenna 1]."""
    values = unpack(word, [formats.CH_W] * (CHEST_FIELDS * formats.ANTENNAS))
    h = []
    s = []
    for r in range(formats.ANTENNAS):
        h_i, h_q, s_i, s_q = values[CHEST_FIELDS * r:CHEST_FIELDS * (r + 1)]
        h.append((h_i, h_q))
        s.append((s_i, s_q))
    return h, s


def pack_chest(h, s):
    """Inverse of unpack_chest."""
    fields = []
    for r in range(formats.ANTENNAS):
        fields += [(h[r][0], formats.CH_W), (h[r][1], formats.CH_W), (s[r][0], formats.CH_W), (s[r][1], formats.CH_W)]
    return pack(fields)


def tones_in_use(register_value):
    """Tone count of a symbol from the TONES register."""
    return max(register_value & 0xFFF, formats.MIN_TONES)


def windows(n_tones):
    """(start, deliver_begin, deliver_end) of every window of an n_tones symbol, local indices."""
    count = max(1, -(-(n_tones - formats.OVERLAP) // formats.STEP))
    result = []
    for w in range(count):
        start = w * formats.STEP
        begin = 0 if w == 0 else formats.GUARD
        end = n_tones - 1 - start if w == count - 1 else formats.WINDOW - 1 - formats.GUARD
        result.append((start, begin, end))
    return result
