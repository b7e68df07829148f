"""Integer helpers shared by the bit-accurate model."""


def round_shift(value, shift):
    """Round half up while dropping `shift` fraction bits (shift may be 0 or negative)."""
    if shift <= 0:
        return value << (-shift)
    return (value + (1 << (shift - 1))) >> shift


def saturate(value, bits):
    """Clamp to a signed field of `bits` bits."""
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def saturate_unsigned(value, bits):
    """Clamp to an unsigned field of `bits` bits."""
    return max(0, min((1 << bits) - 1, value))


def to_field(value, bits):
    """Two's complement bit pattern of a signed value."""
    return value & ((1 << bits) - 1)


def from_field(pattern, bits):
    """Signed value of a two's complement bit pattern."""
    pattern &= (1 << bits) - 1
    if pattern >> (bits - 1):
        return pattern - (1 << bits)
    return pattern


def pack(fields):
    """Pack (value, bits) pairs, the first one lowest."""
    word = 0
    position = 0
    for value, bits in fields:
        word |= to_field(value, bits) << position
        position += bits
    return word


def unpack(word, widths, signed=True):
    """Split a word into fields, the first one lowest."""
    values = []
    position = 0
    for bits in widths:
        pattern = (word >> position) & ((1 << bits) - 1)
        values.append(from_field(pattern, bits) if signed else pattern)
        position += bits
    return values
