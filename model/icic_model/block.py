"""Whole-block bit-accurate model: windows, both passes, and the framing of the streams."""

from . import band, demapper, factor, formats, gram, substitution
from .fixed import pack, unpack

TONE_DATA_W = 64
CHEST_DATA_W = 96
LLR_DATA_W = 48
SYMBOL_MASK = (1 << 4) - 1

ZERO_PAIR = (0, 0)
BLANK_SOFT = (0, 0, 0)


# PORT WORDS

def pack_tone(tone):
    """tone_data from [(re, im)] * 2, antenna r in bits [32r+31:32r], I low."""
    fields = []
    for re, im in tone:
        fields += [(re, formats.Y_W), (im, formats.Y_W)]
    return pack(fields)


def unpack_tone(word):
    values = unpack(word, [formats.Y_W] * (2 * formats.ANTENNAS))
    return [(values[2 * r], values[2 * r + 1]) for r in range(formats.ANTENNAS)]


def pack_llr(values):
    """llr_data from eight port LLRs, label bit k in bits [6k+5:6k]."""
    return pack([(value, formats.OUT_LLR_W) for value in values])


def unpack_llr(word):
    return unpack(word, [formats.OUT_LLR_W] * 8)


def effective(settings):
    """Register values as the core uses them."""
    return {
        "tones": band.tones_in_use(settings["tones"]),
        "modulation": settings["modulation"] & 3,
        "noise": max(settings["noise"] & 0xFFFF, formats.NOISE_MIN),
        "var_floor": max(settings["var_floor"] & 0xFF, 1),
        "llr_scale": settings["llr_scale"] & 0xFF,
    }


# ONE WINDOW, BOTH PASSES

def detect_window(q, columns, tones, used, precision=None):
    """Internal LLRs of pass 1 and pass 2 for every local tone of one window.

    A list given as precision receives (pass 1 rho_e, pass 2 rho_e) of every local tone.
    """
    noise = used["noise"]
    modulation = used["modulation"]
    blank = [BLANK_SOFT] * len(columns)

    rows = gram.gram_sweep(q, columns, tones, blank, False, False, noise)
    entries = factor.factor_sweep(q, rows)
    results = substitution.substitution_sweep(q, entries, blank, False, noise)
    first_results = results
    first = [demapper.demap(xe, rho_e, modulation) for xe, rho_e in results]
    softs = [demapper.soft_symbol(llrs, modulation, used["var_floor"]) for llrs in first]

    # Pass 2 runs from tone 255 down, so its steps are the window reversed.
    rows = gram.gram_sweep(q, columns[::-1], tones[::-1], softs[::-1], True, True, noise)
    entries = factor.factor_sweep(q, rows)
    results = substitution.substitution_sweep(q, entries, softs[::-1], True, noise)[::-1]
    second = [demapper.demap(xe, rho_e, modulation) for xe, rho_e in results]
    if precision is not None:
        precision[:] = [(one[1], two[1]) for one, two in zip(first_results, results)]
    return first, second


# ONE SYMBOL

def detect_llrs(tones, chest, settings, q=formats.Q, precision=None):
    """Internal LLRs of pass 1 and pass 2 for tones 0..N-1.

    A list given as precision receives (pass 1 rho_e, pass 2 rho_e) of every delivered tone.
    """
    used = effective(settings)
    n_tones = used["tones"]
    if len(tones) != n_tones or len(chest) != n_tones:
        raise ValueError(f"symbol of {n_tones} tones given {len(tones)} tones and {len(chest)} estimates")

    zero_tone = [ZERO_PAIR] * formats.ANTENNAS
    zero_column = band.band_column(zero_tone, zero_tone, q)
    columns = [band.band_column(h, s, q) for h, s in chest]

    first = [None] * n_tones
    second = [None] * n_tones
    delivered = [None] * n_tones
    window_precision = []
    for start, begin, end in band.windows(n_tones):
        stop = min(start + formats.WINDOW, n_tones)
        padding = start + formats.WINDOW - stop
        window_columns = columns[start:stop] + [zero_column] * padding
        window_tones = list(tones[start:stop]) + [zero_tone] * padding
        pass_1, pass_2 = detect_window(q, window_columns, window_tones, used, window_precision)
        first[start + begin:start + end + 1] = pass_1[begin:end + 1]
        second[start + begin:start + end + 1] = pass_2[begin:end + 1]
        delivered[start + begin:start + end + 1] = window_precision[begin:end + 1]
    if precision is not None:
        precision[:] = delivered
    return first, second


def detect_symbol(tones, chest, settings, q=formats.Q):
    """Port LLR beats (eight 6-bit values each) of tones 0..N-1."""
    _, second = detect_llrs(tones, chest, settings, q)
    scale = effective(settings)["llr_scale"]
    return [[demapper.port_llr(value, scale) for value in llrs] for llrs in second]


# STREAM FRAMING

class _Stream:
    """One input stream of (first, symbol, data) beats as the ingress sees it."""

    def __init__(self, beats, name, errors):
        self.beats = beats
        self.name = name
        self.errors = errors
        self.position = 0

    def done(self):
        return self.position >= len(self.beats)

    def at_first(self):
        return not self.done() and bool(self.beats[self.position][0])

    def number(self):
        return self.beats[self.position][1] & SYMBOL_MASK

    def discard(self):
        """Drop beats up to the next _first, returning how many went."""
        start = self.position
        while not self.done() and not self.at_first():
            self.position += 1
        return self.position - start

    def skip(self):
        self.position += 1
        self.discard()

    def take(self, count):
        """Data of the symbol's count beats, None where a short symbol is padded."""
        words = [self.beats[self.position][2]]
        self.position += 1
        while len(words) < count:
            if self.done():
                raise ValueError(f"{self.name} stream ends inside a symbol")
            if self.at_first():
                self.errors.add(f"{self.name}_SHORT")
                words += [None] * (count - len(words))
                break
            words.append(self.beats[self.position][2])
            self.position += 1
        if self.discard():
            self.errors.add(f"{self.name}_LONG")
        return words


def symbol_order(west_number, north_number):
    """Sign of the 4-bit difference: positive when the west stream is ahead."""
    difference = (west_number - north_number) & SYMBOL_MASK
    return difference - 16 if difference & 8 else difference


def stream_model(west_beats, north_beats, configs, q=formats.Q):
    """Expected east beats of two input streams, with the specification's framing rules.

    Beats are (first, symbol, data) tuples in the order offered. configs holds
    the configuration snapshot of each symbol that starts, in order. Returns a
    dict with the east beats as (last, symbol, data), one record per detected
    symbol and the error flags that the streams raise.
    """
    errors = set()
    west = _Stream(west_beats, "TONE", errors)
    north = _Stream(north_beats, "CHEST", errors)
    snapshots = iter(configs)
    beats = []
    symbols = []

    # Each stream starts as after a core reset, discarding up to its first _first.
    west.discard()
    north.discard()

    while west.at_first() and north.at_first():
        order = symbol_order(west.number(), north.number())
        if order:
            errors.add("SYMBOL_SKIP")
            (west if order < 0 else north).skip()
            continue

        number = west.number()
        settings = next(snapshots, None)
        if settings is None:
            raise ValueError(f"no configuration for symbol {number}")
        n_tones = band.tones_in_use(settings["tones"])

        tone_words = west.take(n_tones)
        chest_words = north.take(n_tones)
        zero_pair = [ZERO_PAIR] * formats.ANTENNAS
        tones = [zero_pair if word is None else unpack_tone(word) for word in tone_words]
        chest = [(zero_pair, zero_pair) if word is None else band.unpack_chest(word) for word in chest_words]

        llrs = detect_symbol(tones, chest, settings, q)
        symbols.append({"number": number, "settings": dict(settings), "first_beat": len(beats), "beats": n_tones})
        for tone, values in enumerate(llrs):
            beats.append((int(tone == n_tones - 1), number, pack_llr(values)))

    return {"beats": beats, "symbols": symbols, "errors": errors}
