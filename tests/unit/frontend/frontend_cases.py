"""Input streams and expected lane traffic of the front-end testbench, from the band model."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

from icic_model import band, formats  # noqa: E402
from icic_model.fixed import to_field  # noqa: E402

Q = 1


class Config:
    def __init__(self, tones=0xCCC, modulation=3, noise=0x100, var_floor=4, llr_scale=0x20):
        self.tones = tones
        self.modulation = modulation
        self.noise = noise
        self.var_floor = var_floor
        self.llr_scale = llr_scale

    def word(self):
        return (self.tones << 34) | (self.modulation << 32) | (self.noise << 16) | (self.var_floor << 8) | self.llr_scale

    def clamped(self):
        return Config(band.tones_in_use(self.tones), self.modulation, max(self.noise, formats.NOISE_MIN),
                      max(self.var_floor, 1), self.llr_scale)


class Stream:
    def __init__(self, beats):
        self.beats = beats
        self.index = 0
        self.counted = False
        self.long = 0
        self.short = 0

    def seek(self):
        while self.index < len(self.beats) and not self.beats[self.index][0]:
            self.long += int(self.counted)
            self.index += 1
        return self.index < len(self.beats)


def random_estimate(rng):
    """An estimate beat with full-scale corners mixed in."""
    corners = (-2048, -2047, -1, 0, 1, 2047)
    values = [rng.choice(corners) if rng.random() < 0.2 else rng.randint(-2048, 2047) for _ in range(8)]
    h = [(values[0], values[1]), (values[4], values[5])]
    s = [(values[2], values[3]), (values[6], values[7])]
    return band.pack_chest(h, s)


def random_tone(rng):
    return rng.getrandbits(64)


def symbol_beats(rng, count, symbol, maker):
    return [(index == 0, symbol, maker(rng)) for index in range(count)]


def frame(tone_beats, chest_beats, configs):
    """Expected lane traffic of the two streams, as the framing rules give it."""
    tones = Stream(tone_beats)
    chests = Stream(chest_beats)
    lanes = [{"windows": [], "tones": [], "columns": []} for _ in range(2)]
    ordinals = [0, 0]
    pairs = {"tones": 0, "columns": 0}
    skips = 0
    next_lane = 0
    started = 0
    while tones.seek() and chests.seek():
        difference = (tones.beats[tones.index][1] - chests.beats[chests.index][1]) & 15
        if difference:
            behind = tones if difference & 8 else chests
            behind.index += 1
            behind.counted = False
            skips += 1
            continue
        if started == len(configs):
            break
        settings = configs[started].clamped()
        started += 1
        symbol = tones.beats[tones.index][1]
        n_tones = settings.tones
        window_list = band.windows(n_tones)
        count = len(window_list)
        span = formats.STEP * (count - 1) + formats.WINDOW
        lane_of = [next_lane ^ (w & 1) for w in range(count)]
        next_lane ^= count & 1
        ordinal_of = []
        for w, (start, begin, end) in enumerate(window_list):
            lane = lane_of[w]
            ordinals[lane] += 1
            ordinal_of.append(ordinals[lane] & 0xFF)
            info = (symbol << 64) | (int(w == 0) << 63) | (int(w == count - 1) << 62) | (begin << 54) | (end << 46)
            lanes[lane]["windows"].append(info | settings.word())
        for stream, key in ((tones, "tones"), (chests, "columns")):
            short = False
            for position in range(span):
                word = 0
                if position < n_tones and not short:
                    if stream.index >= len(stream.beats):
                        raise ValueError("a stream ends inside a symbol")
                    first, _, data = stream.beats[stream.index]
                    if first and position > 0:
                        short = True
                        stream.short += 1
                    else:
                        word = data
                        stream.index += 1
                if key == "columns" and word:
                    h, s = band.unpack_chest(word)
                    word = band.pack_column(band.band_column(h, s, Q), Q)
                w = min(position // formats.STEP, count - 1)
                local = position - formats.STEP * w
                pair = 0
                if w > 0 and local < formats.OVERLAP:
                    pairs[key] += 1
                    pair = pairs[key]
                    lanes[lane_of[w - 1]][key].append((pair, ordinal_of[w - 1], local + formats.STEP, word))
                lanes[lane_of[w]][key].append((pair, ordinal_of[w], local, word))
            stream.counted = True
    errors = {"tone_short": tones.short, "tone_long": tones.long, "chest_short": chests.short,
              "chest_long": chests.long, "skip": skips}
    return lanes, errors, started, pairs


def write_case(directory, tone_beats, chest_beats, configs, pre=((), ())):
    os.makedirs(directory, exist_ok=True)
    lanes, errors, started, pairs = frame(tone_beats, chest_beats, configs)

    def dump(name, lines):
        with open(os.path.join(directory, name), "w") as handle:
            for line in lines:
                handle.write(line + "\n")
            if not lines:
                handle.write("0\n")

    def stream_lines(beats, data_bits):
        return ["%x" % ((int(first) << (data_bits + 4)) | (symbol << data_bits) | data) for first, symbol, data in beats]

    dump("tone_in.hex", stream_lines(tone_beats, 64))
    dump("chest_in.hex", stream_lines(chest_beats, 96))
    dump("tone_pre.hex", stream_lines(pre[0], 64))
    dump("chest_pre.hex", stream_lines(pre[1], 96))
    dump("configs.hex", ["%x" % config.word() for config in configs])
    for lane in range(2):
        dump("lane%d_windows.hex" % lane, ["%x" % info for info in lanes[lane]["windows"]])
        dump("lane%d_tones.hex" % lane, ["%x" % ((p << 80) | (o << 72) | (a << 64) | w) for p, o, a, w in lanes[lane]["tones"]])
        column_w = formats.band(Q)["TAP_W"] * 2 * 2 * (2 * Q + 1)
        dump("lane%d_columns.hex" % lane,
             ["%x" % ((p << (column_w + 16)) | (o << (column_w + 8)) | (a << column_w) | w) for p, o, a, w in lanes[lane]["columns"]])
    counts = [len(tone_beats), len(chest_beats), len(pre[0]), len(pre[1]), len(configs),
              len(lanes[0]["windows"]), len(lanes[1]["windows"]), len(lanes[0]["tones"]), len(lanes[1]["tones"]),
              len(lanes[0]["columns"]), len(lanes[1]["columns"]), errors["tone_short"], errors["tone_long"],
              errors["chest_short"], errors["chest_long"], errors["skip"], pairs["tones"], pairs["columns"]]
    dump("counts.hex", ["%x" % value for value in counts])
    return started, errors


def case_basic(rng):
    """Back-to-back symbols of several widths, with a new configuration for each."""
    widths = [64, 300, 256, 481, 700, 10, 257]
    configs = [Config(tones=10 if n == 10 else n, modulation=rng.randint(0, 3), noise=rng.choice([3, 16, 0x100, 0xFFFF]),
                      var_floor=rng.choice([0, 1, 4, 255]), llr_scale=rng.randint(0, 255)) for n in widths]
    tones = []
    chests = []
    for number, n in enumerate(widths):
        count = band.tones_in_use(n)
        tones += symbol_beats(rng, count, number % 14, random_tone)
        chests += symbol_beats(rng, count, number % 14, random_estimate)
    return tones, chests, configs


def case_errors(rng):
    """Early and late first beats on each stream, and symbol numbers that disagree, also across the wrap."""
    configs = [Config(tones=300) for _ in range(6)]
    tones = []
    chests = []
    # SYMBOL 12: the tones end early, the estimates run long
    tones += symbol_beats(rng, 100, 12, random_tone)
    chests += symbol_beats(rng, 305, 12, random_estimate)
    # SYMBOL 13: the estimates end early, the tones run long
    tones += symbol_beats(rng, 303, 13, random_tone)
    chests += symbol_beats(rng, 250, 13, random_estimate)
    # a stray 13 on the tones against 0, which is ahead across the wrap
    tones += symbol_beats(rng, 40, 13, random_tone)
    tones += symbol_beats(rng, 300, 0, random_tone)
    chests += symbol_beats(rng, 300, 0, random_estimate)
    # the estimates carry a symbol 1 that the tones never send
    chests += symbol_beats(rng, 300, 1, random_estimate)
    tones += symbol_beats(rng, 300, 2, random_tone)
    chests += symbol_beats(rng, 300, 2, random_estimate)
    # a stray 0 on the tones is behind 3
    tones += symbol_beats(rng, 60, 0, random_tone)
    tones += symbol_beats(rng, 300, 3, random_tone)
    chests += symbol_beats(rng, 300, 3, random_estimate)
    # a stray 13 on the estimates is behind 4
    chests += symbol_beats(rng, 20, 13, random_estimate)
    tones += symbol_beats(rng, 300, 4, random_tone)
    chests += symbol_beats(rng, 300, 4, random_estimate)
    return tones, chests, configs


def case_reset(rng):
    """Traffic cut by a core reset, then both streams resume inside a symbol."""
    configs = [Config(tones=260), Config(tones=200)]
    pre_tones = symbol_beats(rng, 600, 5, random_tone)
    pre_chests = symbol_beats(rng, 600, 5, random_estimate)
    tones = symbol_beats(rng, 260, 6, random_tone)[150:] + symbol_beats(rng, 260, 7, random_tone)
    tones += symbol_beats(rng, 200, 8, random_tone)
    chests = symbol_beats(rng, 260, 6, random_estimate)[37:] + symbol_beats(rng, 260, 7, random_estimate)
    chests += symbol_beats(rng, 200, 8, random_estimate)
    return tones, chests, configs, (pre_tones, pre_chests)


def case_reset_waiting(rng, waiting):
    """A core reset while one stream stands at a first beat with a full FIFO and the other is stuck inside
    the symbol before, then the traffic of the reset case."""
    configs = [Config(tones=260), Config(tones=200)]
    ahead = symbol_beats(rng, 260, 5, random_tone) + symbol_beats(rng, 20, 6, random_tone)
    stuck = symbol_beats(rng, 260, 5, random_estimate)[:100]
    if waiting == "chest":
        ahead = symbol_beats(rng, 260, 5, random_estimate) + symbol_beats(rng, 20, 6, random_estimate)
        stuck = symbol_beats(rng, 260, 5, random_tone)[:100]
    tones, chests, configs, _ = case_reset(rng)
    pre = (ahead, stuck) if waiting == "tone" else (stuck, ahead)
    return tones, chests, configs, pre


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--q", type=int, default=1, choices=(1, 2))
    arguments = parser.parse_args()
    global Q
    Q = arguments.q
    rng = random.Random(arguments.seed)
    makers = (("basic", case_basic), ("errors", case_errors), ("reset", case_reset),
              ("reset_tone_waiting", lambda rng: case_reset_waiting(rng, "tone")),
              ("reset_chest_waiting", lambda rng: case_reset_waiting(rng, "chest")))
    for name, maker in makers:
        made = maker(rng)
        started, errors = write_case(os.path.join(arguments.out, name), *made)
        print("case %s: %d symbols, errors %s" % (name, started, errors))


if __name__ == "__main__":
    main()
