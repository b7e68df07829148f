"""Max-log demapper, port LLR scaling and soft symbols, bit for bit."""

import math

from . import formats
from .fixed import round_shift, saturate, saturate_unsigned

# CONSTELLATIONS (3GPP TS 38.211, clause 5.1)
# Level step c = 1/sqrt(N) of QPSK, 16QAM, 64QAM and 256QAM in the frac of xe
STEP = (2896, 1295, 632, 314)

# Axis mean scale round(2^14/sqrt(N)) and variance code scale round(2^18/N)
MEAN_SCALE = (11585, 5181, 2528, 1257)
MEAN_SCALE_SHIFT = 14
VAR_SCALE = (131072, 26214, 6242, 1542)
VAR_SCALE_SHIFT = 20

# Soft-symbol internal format
T_FRAC = 10                     # tanh(LLR/2) and the axis moments
TANH_LAST = 133                 # |LLR| codes above this give exactly 1.0

PORT_MAX = 31


def axis_bits(modulation):
    return modulation + 1


def amplitude(label, bits):
    """Odd amplitude of an axis label, axis bit j of the label in bit j."""
    value = 1
    for position in range(bits - 1, 0, -1):
        sign = 1 - 2 * ((label >> position) & 1)
        value = (1 << (bits - position)) - sign * value
    return (1 - 2 * (label & 1)) * value


def nearest_level(x, modulation):
    """Index of the level nearest to x, floor((x + M*c) / 2c) clamped to 0 .. M-1."""
    step = STEP[modulation]
    levels = 1 << axis_bits(modulation)
    shifted = x + levels * step
    if shifted < 0:
        return 0
    return min(levels - 1, shifted // (2 * step))


def nearest_table(modulation):
    """(delta, sigma) per nearest level and axis bit, from a search over every level.

    delta = (A0 - A1)/2 and sigma = (A0 + A1)/2, where A0 and A1 are the nearest amplitudes
    with the bit at 0 and at 1. In Gray order every midpoint between two levels that can be
    nearest in one subset lies on a level boundary, so one pair serves a whole level's region.
    """
    bits = axis_bits(modulation)
    levels = 1 << bits
    table = []
    for index in range(levels):
        row = []
        for j in range(bits):
            # Both halves of the region must give the same pair.
            pairs = set()
            for point in (4 * index - 2 * levels + 1, 4 * index - 2 * levels + 3):
                best = {0: None, 1: None}
                for label in range(levels):
                    value = amplitude(label, bits)
                    bit = (label >> j) & 1
                    distance = (point - 2 * value) ** 2
                    if best[bit] is None or distance < best[bit][0]:
                        best[bit] = (distance, value)
                a0 = best[0][1]
                a1 = best[1][1]
                pairs.add(((a0 - a1) // 2, (a0 + a1) // 2))
            assert len(pairs) == 1
            row.append(pairs.pop())
        table.append(row)
    return table


NEAREST = [nearest_table(modulation) for modulation in range(4)]


def axis_llrs(x, rho_e, modulation):
    """LLRs of the axis bits of one axis, by the region table."""
    step = STEP[modulation]
    weight = rho_e * step
    row = NEAREST[modulation][nearest_level(x, modulation)]
    result = []
    for delta, sigma in row:
        error = x - sigma * step
        distance = weight * delta * error
        # rho_e * 4 * delta * c * e has frac 30; the LLR keeps frac 4
        result.append(saturate(round_shift(distance, 2 * formats.XE_FRAC + formats.PE_FRAC
                                           - formats.LLR_FRAC - 2), formats.LLR_W))
    return result


def demap(xe, rho_e, modulation):
    """Eight internal LLRs in label order, even bits on I and odd bits on Q, unused bits 0."""
    llr = [0] * 8
    for axis in range(2):
        for j, value in enumerate(axis_llrs(xe[axis], rho_e, modulation)):
            llr[2 * j + axis] = value
    return llr


def demap_search(xe, rho_e, modulation):
    """The same LLRs by a search over every level, for checking the region table."""
    bits = axis_bits(modulation)
    step = STEP[modulation]
    llr = [0] * 8
    for axis in range(2):
        x = xe[axis]
        for j in range(bits):
            nearest = {0: None, 1: None}
            for label in range(1 << bits):
                distance = (x - amplitude(label, bits) * step) ** 2
                bit = (label >> j) & 1
                if nearest[bit] is None or distance < nearest[bit]:
                    nearest[bit] = distance
            difference = nearest[1] - nearest[0]
            llr[2 * j + axis] = saturate(round_shift(rho_e * difference, 2 * formats.XE_FRAC
                                                     + formats.PE_FRAC - formats.LLR_FRAC),
                                         formats.LLR_W)
    return llr


# PORT LLRS

def port_llr(llr, llr_scale):
    """floor((llr * llr_scale + 128) / 256), clamped to +-31."""
    value = round_shift(llr * llr_scale, 8)
    return max(-PORT_MAX, min(PORT_MAX, value))


# SOFT SYMBOLS

def tanh_table():
    """round(2^10 * tanh(code / 32)) for |LLR| codes 0 .. TANH_LAST."""
    scale = 1 << T_FRAC
    half = 2 << formats.LLR_FRAC
    return [int(math.floor(scale * math.tanh(code / half) + 0.5)) for code in range(TANH_LAST + 1)]


TANH = tanh_table()


def soft_bit(llr):
    """E[1 - 2b] of one bit, frac 10."""
    magnitude = min(abs(llr), TANH_LAST + 1)
    value = TANH[magnitude] if magnitude <= TANH_LAST else 1 << T_FRAC
    return -value if llr < 0 else value


def axis_moments(soft, bits):
    """Mean and second moment of an axis amplitude, frac 10, innermost bit first."""
    one = 1 << T_FRAC
    mean = one
    second = one
    for position in range(bits - 1, 0, -1):
        level = bits - position                 # the level constant is 2^level
        product = round_shift(soft[position] * mean, T_FRAC)
        mean = (one << level) - product
        second = (one << (2 * level)) - (product << (level + 1)) + second
    mean = round_shift(soft[0] * mean, T_FRAC)
    return mean, second


def soft_symbol(llrs, modulation, var_floor):
    """(m_re, m_im, code) of the symbol from its internal LLRs."""
    bits = axis_bits(modulation)
    means = []
    variance = 0
    for axis in range(2):
        soft = [soft_bit(llrs[2 * j + axis]) for j in range(bits)]
        mean, second = axis_moments(soft, bits)
        square = round_shift(mean * mean, T_FRAC)
        variance += max(0, second - square)
        scaled = round_shift(mean * MEAN_SCALE[modulation], MEAN_SCALE_SHIFT)
        means.append(saturate(scaled, formats.M_W))
    code = round_shift(variance * VAR_SCALE[modulation], VAR_SCALE_SHIFT)
    least = max(var_floor, 1)
    code = max(least, min((1 << formats.VC_W) - 1, code))
    return means[0], means[1], code


def soft_word(m_re, m_im, code):
    """Soft store word {code, m_q, m_i}."""
    mask = (1 << formats.M_W) - 1
    return (code << (2 * formats.M_W)) | ((m_im & mask) << formats.M_W) | (m_re & mask)


def tanh_module():
    lines = [
        "// Table of tanh(LLR/2) in frac 10, generated by python3 -m icic_model.demapper; do not edit.",
        "module icic_soft_symbol_tanh (",
        "  input  logic [7:0]  magnitude,",
        "  output logic [10:0] value",
        ");",
        "",
        "  always_comb begin",
        "    case (magnitude)",
    ]
    for code, value in enumerate(TANH):
        lines.append(f"      8'd{code}: value = 11'd{value};")
    lines += [
        f"      default: value = 11'd{1 << T_FRAC};",
        "    endcase",
        "  end",
        "",
        "endmodule",
    ]
    return lines


def signed_digits(value):
    """value as +-2^a1 +- 2^a2 (a1, a2 in 0..3, the second term optional), for a shift-add."""
    for a1 in range(4):
        for negative1 in (False, True):
            first = -(1 << a1) if negative1 else 1 << a1
            if first == value:
                return a1, negative1, 0, False, False
            for a2 in range(4):
                for negative2 in (False, True):
                    second = -(1 << a2) if negative2 else 1 << a2
                    if first + second == value:
                        return a1, negative1, a2, True, negative2
    raise ValueError(value)


def nearest_module():
    """The region table for the upper half of the levels, index q = level - M/2.

    The lower half mirrors it: level M-1-n has the same delta for bit 0, the negated delta for
    the other bits, and the negated sigma, which the tables above confirm.
    """
    for modulation in range(4):
        levels = 1 << axis_bits(modulation)
        for level in range(levels):
            for j, (delta, sigma) in enumerate(NEAREST[modulation][levels - 1 - level]):
                assert NEAREST[modulation][level][j] == ((delta if j == 0 else -delta), -sigma)
    lines = [
        "// Nearest amplitudes with each axis bit at 0 and 1 for the upper half of the levels, generated by"
        " python3 -m icic_model.demapper; do not edit.",
        "module icic_demapper_table (",
        "  input  logic [1:0]        modulation,",
        "  input  logic [2:0]        level,      // level - M/2",
        "  input  logic [1:0]        bit_index,",
        "  output logic [6:0]        digits,     // delta as {a1, neg1, a2, use2, neg2}: +-2^a1 +- 2^a2",
        "  output logic [13:0]       midpoint    // sigma * c, signed, frac 12",
        ");",
        "",
        "  always_comb begin",
        "    case ({modulation, level, bit_index})",
    ]
    for modulation in range(4):
        half = 1 << modulation
        for offset in range(half):
            for j, (delta, sigma) in enumerate(NEAREST[modulation][half + offset]):
                key = (modulation << 5) | (offset << 2) | j
                a1, negative1, a2, use2, negative2 = signed_digits(delta)
                digits = (a1 << 5) | (negative1 << 4) | (a2 << 2) | (use2 << 1) | negative2
                midpoint = (sigma * STEP[modulation]) & ((1 << 14) - 1)
                lines.append(f"      7'd{key}: {{digits, midpoint}} = {{7'd{digits}, 14'd{midpoint}}};")
    lines += [
        "      default: {digits, midpoint} = 21'd0;",
        "    endcase",
        "  end",
        "",
        "endmodule",
    ]
    return lines


def main():
    """Write the table modules of the demapper and the soft-symbol unit into an RTL folder."""
    import argparse
    import os

    parser = argparse.ArgumentParser(description=main.__doc__)
    parser.add_argument("rtl")
    args = parser.parse_args()
    for name, lines in (("icic_demapper_table.sv", nearest_module()),
                        ("icic_soft_symbol_tanh.sv", tanh_module())):
        with open(os.path.join(args.rtl, name), "w") as handle:
            handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
