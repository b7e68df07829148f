"""Bit-accurate model of the factor engine (icic_factor and icic_reciprocal)."""

from collections import Counter

from . import formats
from .fixed import pack, round_shift, saturate, saturate_unsigned, unpack

# INTERNAL FORMATS
U_W, U_FRAC = 20, 16          # u terms and saturated off-diagonals
WS_W, WS_FRAC = 24, 18        # cross term u * conj(u') pre-shifted by an exponent, signed
GS_W, GS_FRAC = 27, 18        # squared magnitude pre-shifted by an exponent, unsigned
D_W, D_FRAC = 26, 18          # pivot fed to the reciprocal, unsigned, 0 means d <= 0
C_FRAC = 16                   # forward substitution accumulator

# RECIPROCAL TABLE
RECIP_INDEX = 8               # table address bits, 256 entries
RECIP_GUARD = 2               # guard bits below the mantissa LSB
RECIP_FRACTION = 19           # mantissa bits below the leading one that are used
RM_MAX = (1 << formats.RM_W) - 1
RM_MIN = 1 << (formats.RM_W - 1)
RE_MAX = (1 << (formats.RE_W - 1)) - 1
RE_MIN = -(1 << (formats.RE_W - 1))


def _recip_table():
    entries = 1 << RECIP_INDEX
    scale = 1 << (formats.RM_W + RECIP_GUARD)
    seeds = []
    slopes = []
    for index in range(entries):
        start = (2 * scale * entries // (entries + index) + 1) // 2
        end = (2 * scale * entries // (entries + index + 1) + 1) // 2
        middle = (4 * scale * entries // (2 * entries + 2 * index + 1) + 1) // 2
        bulge = start + end - 2 * middle
        seeds.append(start - ((bulge + 2) >> 2))
        slopes.append(start - end)
    return seeds, slopes


RECIP_SEED, RECIP_SLOPE = _recip_table()


def recip_mantissa(fraction):
    """Mantissa of 1/m for m = 1 + fraction / 2^RECIP_FRACTION."""
    low_bits = RECIP_FRACTION - RECIP_INDEX
    index = fraction >> low_bits
    low = fraction & ((1 << low_bits) - 1)
    value = RECIP_SEED[index] - ((RECIP_SLOPE[index] * low + (1 << (low_bits - 1))) >> low_bits)
    mantissa = (value + (1 << (RECIP_GUARD - 1))) >> RECIP_GUARD
    return max(RM_MIN, min(RM_MAX, mantissa))


def reciprocal(d, frac=formats.A_FRAC):
    """(M, E) with 1/d ~ M/2^16 * 2^E for d with `frac` fraction bits; d <= 0 counts as one LSB."""
    if d <= 0:
        d = 0
    lead = max(d.bit_length() - 1, 0)
    if lead >= RECIP_FRACTION:
        fraction = (d >> (lead - RECIP_FRACTION)) & ((1 << RECIP_FRACTION) - 1)
    else:
        fraction = (d << (RECIP_FRACTION - lead)) & ((1 << RECIP_FRACTION) - 1)
    exponent = frac - lead
    mantissa = recip_mantissa(fraction)
    if exponent > RE_MAX:
        return RM_MAX, RE_MAX
    if exponent < RE_MIN:
        return RM_MIN, RE_MIN
    return mantissa, exponent


# COMPLEX HELPERS
def _cross(u, v):
    """u * conj(v), exact."""
    return (u[0] * v[0] + u[1] * v[1], u[1] * v[0] - u[0] * v[1])


def _times(a, b):
    """a * b, exact."""
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def _sat_pair(value, bits, events=None, name=None):
    result = (saturate(value[0], bits), saturate(value[1], bits))
    if events is not None and result != tuple(value):
        events[name] += 1
    return result


def _count(events, name, result, value):
    if result != value:
        events[name] += 1
    return result


# LARGEST L AND z OF A RUN
# Summed over every factor engine of the process until reset_tally(): the largest part of L and z
# before saturation (in units of 1), the L and z terms that clip, and the L terms stored at a rail.
tally = Counter()


def reset_tally():
    tally.clear()


def _note_largest(name, pair, frac):
    value = max(abs(pair[0]), abs(pair[1])) / float(1 << frac)
    if value > tally[name]:
        tally[name] = value


def at_rail(pair, bits):
    high = (1 << (bits - 1)) - 1
    return any(part in (high, -high - 1) for part in pair)


class FactorEngine:
    """Row-by-row state of one factor engine, as the RTL keeps it across sweeps."""

    def __init__(self, q=formats.Q):
        self.q = q
        self.band = formats.band(q)
        self.p = self.band["P"]
        self.events = Counter()                # saturations and clamps met, for test coverage
        self.reset()

    def reset(self):
        # history[j - 1] holds row t-j: M, E, z and the u terms (u[k - 1] = u(t-j, t-j-k))
        self.history = []

    def row(self, entry, first=False):
        p = self.p
        l_w, l_frac = self.band["L_W"], self.band["L_FRAC"]
        z_w, z_frac = self.band["Z_W"], self.band["Z_FRAC"]
        if first:
            self.history = []
        absent = {"M": 0, "E": 0, "z": (0, 0), "u": [(0, 0)] * p}
        back = [self.history[j] if j < len(self.history) else absent for j in range(p)]

        # OFF-DIAGONAL TERMS, OLDEST FIRST
        off = [_sat_pair((value[0] << (U_FRAC - formats.A_FRAC), value[1] << (U_FRAC - formats.A_FRAC)), U_W) for value in entry["a_off"]]
        u = [None] * (p + 1)
        u[p] = off[p - 1]
        accumulator = {k: list(off[k - 1]) for k in range(1, p)}
        for level in range(p, 1, -1):
            older = back[level - 1]
            for k in range(1, level):
                cross = _cross(u[level], back[k - 1]["u"][level - k - 1])
                shift = 2 * U_FRAC - WS_FRAC - older["E"]
                pre = [_count(self.events, "cross", saturate(round_shift(part, shift), WS_W), round_shift(part, shift))
                       for part in cross]
                for part in range(2):
                    accumulator[k][part] -= round_shift(pre[part] * older["M"], WS_FRAC + 16 - U_FRAC)
            u[level - 1] = _sat_pair(accumulator[level - 1], U_W, self.events, "u")

        # PIVOT
        pivot = entry["a_diag"] << (D_FRAC - formats.A_FRAC)
        for level in range(p, 0, -1):
            older = back[level - 1]
            square = u[level][0] ** 2 + u[level][1] ** 2
            shifted = round_shift(square, 2 * U_FRAC - GS_FRAC - older["E"])
            pre = _count(self.events, "square", saturate_unsigned(shifted, GS_W), shifted)
            reduced = pivot - round_shift(pre * older["M"], GS_FRAC + 16 - D_FRAC)
            pivot = _count(self.events, "pivot", max(reduced, 0), reduced)
        mantissa, exponent = reciprocal(pivot, D_FRAC)

        # L TERMS
        factors = []
        for level in range(1, p + 1):
            older = back[level - 1]
            shift = U_FRAC + 16 - l_frac - older["E"]
            exact = tuple(round_shift(part * older["M"], shift) for part in u[level])
            _note_largest("L_largest", exact, l_frac)
            stored = _sat_pair(exact, l_w, self.events, "L")
            if stored != exact:
                tally["L_clipped"] += 1
            if at_rail(stored, l_w):
                tally["L_rail"] += 1
            factors.append(exact if formats.L_FORMAT == "unbounded" else stored)

        # FORWARD SUBSTITUTION
        term_shift = l_frac + z_frac - C_FRAC
        total = [part << (C_FRAC - formats.B_FRAC) for part in entry["b"]]
        for level in range(p, 0, -1):
            product = _times(factors[level - 1], back[level - 1]["z"])
            for part in range(2):
                total[part] -= round_shift(product[part], term_shift)
        exact = tuple(round_shift(part, C_FRAC - z_frac) for part in total)
        _note_largest("z_largest", exact, z_frac)
        z = _sat_pair(exact, z_w, self.events, "z")
        if z != exact:
            tally["z_clipped"] += 1

        self.history.insert(0, {"M": mantissa, "E": exponent, "z": z, "u": u[1:p]})
        del self.history[p:]
        return {"M": mantissa, "E": exponent, "z": z, "L": factors}


def factor_sweep(q, rows):
    """One sweep of rows in processing order; the first row has no history."""
    engine = FactorEngine(q)
    return [engine.row(entry, first=index == 0) for index, entry in enumerate(rows)]


def pack_store(entry, q):
    band = formats.band(q)
    fields = [(entry["M"], formats.RM_W), (entry["E"], formats.RE_W)]
    fields += [(entry["z"][0], band["Z_W"]), (entry["z"][1], band["Z_W"])]
    for factor in entry["L"]:
        fields += [(factor[0], band["L_W"]), (factor[1], band["L_W"])]
    return pack(fields)


def unpack_store(word, q):
    band = formats.band(q)
    widths = [formats.RM_W, formats.RE_W, band["Z_W"], band["Z_W"]] + [band["L_W"]] * (2 * band["P"])
    values = unpack(word, widths)
    return {
        "M": values[0] & ((1 << formats.RM_W) - 1),
        "E": values[1],
        "z": (values[2], values[3]),
        "L": [(values[4 + 2 * k], values[5 + 2 * k]) for k in range(band["P"])],
    }
