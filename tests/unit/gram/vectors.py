import argparse
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

from icic_model import formats  # noqa: E402
from icic_model.fixed import pack  # noqa: E402
from icic_model.gram import gram_sweep, unpack_column, unpack_soft, unpack_tone  # noqa: E402

STEPS = formats.WINDOW
LATENCY = 5
TAG_W = 16
GAP_W = 16
CONTROL_W = 8


def column_word(q, taps):
    fmt = formats.band(q)
    fields = []
    for antenna in taps:
        for re, im in antenna:
            fields += [(re, fmt["TAP_W"]), (im, fmt["TAP_W"])]
    return pack(fields)


def tone_word(tone):
    return pack([(tone[0][0], formats.Y_W), (tone[0][1], formats.Y_W),
                 (tone[1][0], formats.Y_W), (tone[1][1], formats.Y_W)])


def soft_word(soft):
    return pack([(soft[0], formats.M_W), (soft[1], formats.M_W), (soft[2], formats.VC_W)])


# STIMULUS KINDS

def signed_value(rng, bits, scale):
    high = (1 << (bits - 1)) - 1
    value = int(rng.gauss(0.0, scale * high))
    return max(-high - 1, min(high, value))


def random_taps(rng, q, scale):
    fmt = formats.band(q)
    taps = fmt["TAPS"]
    result = []
    for _ in range(formats.ANTENNAS):
        antenna = []
        for j in range(taps):
            # leakage taps are smaller than the mean tap
            tap_scale = scale if j == q else scale / 4
            antenna.append((signed_value(rng, fmt["TAP_W"], tap_scale),
                            signed_value(rng, fmt["TAP_W"], tap_scale)))
        result.append(antenna)
    return result


def extreme_taps(rng, q):
    fmt = formats.band(q)
    high = (1 << (fmt["TAP_W"] - 1)) - 1
    choices = (-high - 1, high, -high - 1, 0)
    return [[(rng.choice(choices), rng.choice(choices)) for _ in range(fmt["TAPS"])]
            for _ in range(formats.ANTENNAS)]


def ones_taps(q):
    one = 1 << formats.band(q)["TAP_FRAC"]
    return [[(one, 0)] * formats.band(q)["TAPS"] for _ in range(formats.ANTENNAS)]


def zero_taps(q):
    return [[(0, 0)] * formats.band(q)["TAPS"] for _ in range(formats.ANTENNAS)]


def random_tone(rng, scale):
    return [(signed_value(rng, formats.Y_W, scale), signed_value(rng, formats.Y_W, scale))
            for _ in range(formats.ANTENNAS)]


def random_soft(rng, scale):
    code = rng.choice([0, 1, 2, 255, rng.randrange(256), rng.randrange(256)])
    return (signed_value(rng, formats.M_W, scale), signed_value(rng, formats.M_W, scale), code)


def make_sweep(rng, q, kind):
    """Columns, tones and softs of one window, by stimulus kind."""
    columns, tones, softs = [], [], []
    for step in range(STEPS):
        if kind == "random":
            taps, tone, soft = random_taps(rng, q, 0.3), random_tone(rng, 0.2), random_soft(rng, 0.5)
        elif kind == "extreme":
            taps = extreme_taps(rng, q)
            high = (1 << (formats.Y_W - 1)) - 1
            tone = [(rng.choice((-high - 1, high)), rng.choice((-high - 1, high))) for _ in range(2)]
            m_high = (1 << (formats.M_W - 1)) - 1
            soft = (rng.choice((-m_high - 1, m_high)), rng.choice((-m_high - 1, m_high)), rng.choice((0, 1)))
        elif kind == "edges":
            # full taps on the first and last steps, so taps beyond the window must be dropped
            edge = step < 3 * q or step >= STEPS - 3 * q
            taps = ones_taps(q) if edge else random_taps(rng, q, 0.1)
            tone, soft = random_tone(rng, 0.2), random_soft(rng, 0.5)
        elif kind == "padded":
            # a last window: live steps with zero columns and zero tones past the symbol
            if step < 116:
                taps, tone, soft = random_taps(rng, q, 0.3), random_tone(rng, 0.2), random_soft(rng, 0.5)
            else:
                taps, tone, soft = zero_taps(q), [(0, 0), (0, 0)], (0, 0, rng.choice((0, 4)))
        else:
            raise ValueError(kind)
        columns.append(column_word(q, taps))
        tones.append(tone_word(tone))
        softs.append(soft_word(soft))
    return columns, tones, softs


# VECTOR FILES

def feed_record(q, gap, control, tag, noise, column, tone, soft):
    fmt = formats.band(q)
    column_w = formats.ANTENNAS * fmt["TAPS"] * 2 * fmt["TAP_W"]
    return pack([(soft, 32), (tone, 64), (column, column_w), (noise, formats.NOISE_W),
                 (tag, TAG_W), (control, CONTROL_W), (gap, GAP_W)])


def row_record(q, row, first, tag):
    fields = [(row["b"][0], formats.B_W), (row["b"][1], formats.B_W)]
    for re, im in row["a_off"]:
        fields.append((re, formats.A_W))
        fields.append((im, formats.A_W))
    fields.append((row["a_diag"], formats.A_W))
    fields.append((tag, TAG_W))
    fields.append((first, 4))
    return pack(fields)


def hex_digits(bits):
    return (bits + 3) // 4


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--q", type=int, default=1)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    parser.add_argument("--corrupt", type=int, default=-1, help="flip one bit of this expected row")
    args = parser.parse_args()

    q = args.q
    rng = random.Random(args.seed)
    fmt = formats.band(q)
    column_w = formats.ANTENNAS * fmt["TAPS"] * 2 * fmt["TAP_W"]
    feed_w = 32 + 64 + column_w + formats.NOISE_W + TAG_W + CONTROL_W + GAP_W
    row_w = 2 * formats.B_W + 2 * fmt["P"] * formats.A_W + formats.A_W + TAG_W + 4

    # (kind, pass 2, down, live feeds, flush feeds given, reset before the sweep)
    plan = [("random", 0, 0, STEPS, True, False), ("random", 0, 1, STEPS, True, False),
            ("random", 1, 0, STEPS, True, False), ("random", 1, 1, STEPS, True, False),
            ("edges", 1, 0, STEPS, True, False), ("edges", 1, 1, STEPS, True, False),
            ("edges", 0, 1, STEPS, True, False),
            # a sweep cut short, then feed_first alone must clear the window
            ("random", 1, 0, 100, False, False), ("edges", 1, 0, STEPS, True, False),
            # a reset in mid-sweep drops the rows in flight
            ("random", 0, 1, 150, False, False), ("edges", 0, 1, STEPS, True, True),
            ("padded", 1, 1, STEPS, True, False), ("padded", 0, 0, STEPS, True, False),
            ("extreme", 0, 0, STEPS, True, False), ("extreme", 1, 1, STEPS, True, False)]
    if q != 1:
        plan = [("random", 0, 0, STEPS, True, False), ("random", 1, 1, STEPS, True, False),
                ("random", 1, 0, 90, False, False), ("edges", 1, 0, STEPS, True, False),
                ("random", 0, 1, 120, False, False), ("edges", 1, 1, STEPS, True, True),
                ("extreme", 1, 1, STEPS, True, False), ("extreme", 0, 0, STEPS, True, False)]

    feeds = []
    rows = []
    pending = []                               # (feed cycle, index into rows) not yet out
    cycle = 0
    for index, (kind, second_pass, down, length, flush_given, reset) in enumerate(plan):
        columns, tones, softs = make_sweep(rng, q, kind)
        noise = rng.choice((formats.NOISE_MIN, 0x100, rng.randrange(formats.NOISE_MIN, 1 << 16), 0xFFFF))
        if kind == "extreme":
            noise = 0xFFFF
        expected = gram_sweep(q, [unpack_column(word, q) for word in columns[:length]],
                              [unpack_tone(word) for word in tones[:length]],
                              [unpack_soft(word) for word in softs[:length]],
                              bool(second_pass), bool(down), noise)
        flush = 2 * q
        total = length + (flush if flush_given else 0)
        for feed in range(total):
            live = feed < length
            emit = feed >= flush
            # mostly back to back at one feed a slot, with some longer gaps
            gap = 6 if rng.random() < 0.8 else rng.randrange(7, 40)
            reset_here = reset and feed == 0
            if reset_here:
                gap = 3
                reset_cycle = cycle + gap + 1
                cycle = reset_cycle + 2
                # a row is lost unless row_valid rose before the reset
                for feed_cycle, row_index in pending:
                    if reset_cycle <= feed_cycle + LATENCY - 1:
                        rows[row_index] = None
                pending = []
            else:
                cycle += gap + 1
            step = feed - flush
            tone_index = (STEPS - 1 - step) if down else step
            tag = (index << 8 | tone_index) if emit else rng.randrange(1 << TAG_W)
            control = int(feed == 0) | second_pass << 1 | down << 2 | int(live) << 3 | int(emit) << 4
            control |= int(reset_here) << 5 | int(emit) << 6
            feeds.append([gap, control, tag, noise, columns[feed] if live else 0,
                          tones[feed] if live else 0, softs[feed] if live else 0])
            if emit:
                pending = [entry for entry in pending if entry[0] + LATENCY > cycle]
                pending.append((cycle, len(rows)))
                rows.append((expected[step], int(step == 0), tag, len(feeds) - 1))

    # Rows lost to a reset are neither expected nor timed.
    kept_feeds = {entry[3] for entry in rows if entry is not None}
    lost = 0
    for number, record in enumerate(feeds):
        if record[1] >> 6 & 1 and number not in kept_feeds:
            record[1] &= ~(1 << 6)
            lost += 1
    feeds = [feed_record(q, *record) for record in feeds]
    rows = [row_record(q, *entry[:3]) for entry in rows if entry is not None]

    if 0 <= args.corrupt < len(rows):
        rows[args.corrupt] ^= 1 << 5

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "feeds.hex"), "w") as handle:
        for record in feeds:
            handle.write(f"{record:0{hex_digits(feed_w)}x}\n")
    with open(os.path.join(args.out, "rows.hex"), "w") as handle:
        for record in rows:
            handle.write(f"{record:0{hex_digits(row_w)}x}\n")
    with open(os.path.join(args.out, "counts.hex"), "w") as handle:
        handle.write(f"{len(feeds):08x}\n{len(rows):08x}\n")
    print(f"vectors: Q={q}, {len(plan)} sweeps, {len(feeds)} feeds, {len(rows)} rows "
          f"({lost} lost to reset) in {args.out}")


if __name__ == "__main__":
    main()
