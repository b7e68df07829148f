#!/usr/bin/env python3
import argparse
import functools
import multiprocessing
import sys
import time
from pathlib import Path

# The package pins numpy to one thread a process, so it is imported first.
sys.path.insert(0, str(Path(__file__).resolve().parent))
from icic_model import band, block, formats, substitution  # noqa: E402
from icic_model.fixed import saturate  # noqa: E402
import gen_cases  # noqa: E402

import numpy as np  # noqa: E402

PARTS = ("random", "climbs", "directed")
TOP = substitution.QUOTIENT_MAX << formats.RHO_EXP_SHIFT        # 65,535 at e = 1, frac 6
FULL_CODE = 1 << formats.VC_W
PRIOR_SHIFT = substitution.S_FRAC - formats.VC_W

# Inputs at the edges of their port fields
CH_LOW, CH_HIGH = gen_cases.FULL_SCALE
Y_LOW, Y_HIGH = -(1 << (formats.Y_W - 1)), (1 << (formats.Y_W - 1)) - 1
SMALL = 64
KINDS = ("corner", "uniform", "zero", "small")
MEAN_MIXES = ((1, 0, 0, 0), (0.6, 0.3, 0.05, 0.05), (0.2, 0.5, 0.15, 0.15), (0.8, 0, 0.2, 0))
SLOPE_MIXES = ((0, 0, 1, 0), (1, 0, 0, 0), (0.4, 0.3, 0.3, 0), (0.3, 0.2, 0.3, 0.2))
WIDTHS = (64, 64, 64, 100, 250)
FLOORS = (1, 1, 2, 255)

# Only steps whose first term sigma^2/d is at most NEAR_BOUND units count for the largest correction,
# because a correction on a weak tone cannot bring p near the limit.
NEAR_BOUND = 6


def limit_hit(numerator, denominator):
    """The rho_e divider's mantissa limit at e = 1: N >> 22 >= D, or the rounding carry into bit 16."""
    if (numerator >> substitution.DIVIDE_SHIFT) < denominator:
        return False
    if (numerator >> (substitution.DIVIDE_SHIFT + formats.RHO_EXP_SHIFT)) >= denominator:
        return True
    shifted = numerator >> formats.RHO_EXP_SHIFT
    return ((shifted << 2) // denominator + 2) >> 2 > substitution.QUOTIENT_MAX


# TALLY

class Tally:
    def __init__(self):
        self.symbols = 0
        self.steps = 0
        self.smallest = None            # p at the divider, units of 2^-18
        self.unrounded = float("inf")   # sigma^2/d less the later steps' exact correction
        self.quotient = 0.0             # N / 64 D, the value of rho_e before rounding
        self.rho = 0
        self.hits = 0
        self.correction = float("-inf")

    def step(self, variance, unrounded, correction, near, numerator, denominator, rho_e):
        self.steps += 1
        self.smallest = variance if self.smallest is None else min(self.smallest, variance)
        self.unrounded = min(self.unrounded, unrounded)
        quotient = numerator / (denominator << formats.RHO_EXP_SHIFT) if denominator else float("inf")
        self.quotient = max(self.quotient, quotient)
        self.rho = max(self.rho, rho_e)
        if limit_hit(numerator, denominator):
            self.hits += 1
            if rho_e != TOP:
                raise RuntimeError(f"limit at N = {numerator}, D = {denominator} but rho_e {rho_e / 64}")
        if near:
            self.correction = max(self.correction, correction)

    def merge(self, other):
        self.symbols += other.symbols
        self.steps += other.steps
        if other.smallest is not None:
            self.smallest = other.smallest if self.smallest is None else min(self.smallest, other.smallest)
        self.unrounded = min(self.unrounded, other.unrounded)
        self.quotient = max(self.quotient, other.quotient)
        self.rho = max(self.rho, other.rho)
        self.hits += other.hits
        self.correction = max(self.correction, other.correction)


# PROBE

class Probe:
    """Takes each step's terms from the model's own calls, so the sweep itself is not copied.

    The sweep calls scale_reciprocal for sigma^2/d (the only call into frac 18), then round_shift on the
    later steps' correction, then divide_rho once a step from the last step down.
    """

    def __init__(self):
        self.tally = Tally()
        self.plain = {name: getattr(substitution, name)
                      for name in ("substitution_sweep", "scale_reciprocal", "round_shift", "divide_rho")}

    def install(self):
        substitution.substitution_sweep = self.sweep
        substitution.scale_reciprocal = self.scale
        substitution.round_shift = self.rounding
        substitution.divide_rho = self.divide

    def remove(self):
        for name, function in self.plain.items():
            setattr(substitution, name, function)

    def sweep(self, q, entries, softs, second_pass, noise):
        self.noise = noise
        self.l_frac = formats.band(q)["L_FRAC"]
        self.codes = [code for _, _, code in softs] if second_pass else [FULL_CODE] * len(entries)
        self.start = None
        self.total = None
        result = self.plain["substitution_sweep"](q, entries, softs, second_pass, noise)
        if self.codes:
            raise RuntimeError(f"{len(self.codes)} of {len(entries)} steps never reached the rho_e divider")
        return result

    def scale(self, value, mantissa, exponent, frac_in, frac_out, bits):
        result = self.plain["scale_reciprocal"](value, mantissa, exponent, frac_in, frac_out, bits)
        if frac_out == substitution.S_FRAC:
            if value != self.noise:
                raise RuntimeError(f"frac 18 term of {value}, not NOISE {self.noise}")
            self.start = result
            self.exact = value * mantissa * 2.0 ** (exponent + frac_out - frac_in - formats.RM_W)
            self.total = None
        return result

    def rounding(self, value, shift):
        if self.start is not None and self.total is None:
            if shift != self.l_frac:
                raise RuntimeError(f"correction rounded by {shift} bits, not L_FRAC {self.l_frac}")
            self.total = value
        return self.plain["round_shift"](value, shift)

    def divide(self, numerator, denominator):
        rho_e = self.plain["divide_rho"](numerator, denominator)
        if self.total is None:
            raise RuntimeError("rho_e divided before the step's diagonal was seen")

        # Rebuild the divider's operands from the probed terms
        code = self.codes.pop()
        prior = code << PRIOR_SHIFT
        rounded = self.plain["round_shift"](self.total, self.l_frac)
        diagonal = saturate(self.start - rounded, substitution.S_W)
        variance = max(0, min(prior, diagonal))
        if (numerator, denominator) != ((prior - variance) << substitution.RHO_SHIFT, variance * code):
            raise RuntimeError(f"probe out of step with the sweep: N = {numerator}, D = {denominator},"
                               f" p = {variance}, code {code}")

        correction = self.total / float(1 << self.l_frac)
        self.tally.step(variance, self.exact - correction, correction, self.start <= NEAR_BOUND,
                        numerator, denominator, rho_e)
        self.start = None
        return rho_e

    def run(self, symbol, q):
        tones, chest, settings = symbol
        block.detect_llrs(tones, chest, settings, q)
        self.tally.symbols += 1


PROBE = None


def start_worker(noise_floor):
    global PROBE
    formats.RHO_FORMAT = gen_cases.ECO1
    formats.NOISE_MIN = noise_floor
    PROBE = Probe()
    PROBE.install()


def measure(symbol, q):
    PROBE.tally = Tally()
    PROBE.run(symbol, q)
    return PROBE.tally


# SYMBOLS

def value(rng, kind, low=CH_LOW, high=CH_HIGH):
    if kind == "corner":
        return int(rng.choice((low, high))), int(rng.choice((low, high)))
    if kind == "uniform":
        return int(rng.integers(low, high + 1)), int(rng.integers(low, high + 1))
    if kind == "zero":
        return 0, 0
    return int(rng.integers(-SMALL, SMALL)), int(rng.integers(-SMALL, SMALL))


def random_symbol(rng, noise):
    """Means and slopes at corners, uniform, zero or small, tones zero, at corners or uniform."""
    n_tones = int(rng.choice(WIDTHS))
    mean_mix = MEAN_MIXES[rng.integers(len(MEAN_MIXES))]
    slope_mix = SLOPE_MIXES[rng.integers(len(SLOPE_MIXES))]
    constant = rng.random() < 0.3
    chest = []
    for tone in range(n_tones):
        if constant and tone:
            chest.append(chest[0])
            continue
        h = [value(rng, KINDS[rng.choice(4, p=mean_mix)]) for _ in range(formats.ANTENNAS)]
        s = [value(rng, KINDS[rng.choice(4, p=slope_mix)]) for _ in range(formats.ANTENNAS)]
        chest.append((h, s))

    received = ("zero", "corner", "uniform")[rng.integers(3)]
    tones = [[value(rng, received, Y_LOW, Y_HIGH) for _ in range(formats.ANTENNAS)] for _ in range(n_tones)]
    settings = {"tones": n_tones, "modulation": int(rng.integers(4)), "noise": noise,
                "var_floor": int(rng.choice(FLOORS)), "llr_scale": 32}
    return tones, chest, settings


def negate(pair):
    return tuple(min(-part, CH_HIGH) for part in pair)


def mutate(rng, symbol):
    """One to three changes to a mean, a slope or a received tone."""
    tones, chest, settings = symbol
    tones = list(tones)
    chest = list(chest)
    for _ in range(int(rng.integers(1, 4))):
        tone = int(rng.integers(len(chest)))
        antenna = int(rng.integers(formats.ANTENNAS))
        h, s = [list(part) for part in chest[tone]]
        change = int(rng.integers(5))
        if change == 0:
            h[antenna] = value(rng, KINDS[rng.integers(4)])
        elif change == 1:
            s[antenna] = value(rng, KINDS[rng.integers(4)])
        elif change == 2:
            s[antenna] = negate(s[antenna])
        elif change == 3:
            s[antenna] = s[antenna][::-1]
        else:
            tones[tone] = [value(rng, "uniform", Y_LOW, Y_HIGH) for _ in range(formats.ANTENNAS)]
        chest[tone] = (h, s)
    return tones, chest, settings


def repeated(n_tones, h, s, noise, var_floor):
    received = [(1 << formats.Y_FRAC, 1 << formats.Y_FRAC)] * formats.ANTENNAS
    settings = {"tones": n_tones, "modulation": 0, "noise": noise, "var_floor": var_floor, "llr_scale": 32}
    return [received] * n_tones, [(h, s)] * n_tones, settings


@functools.lru_cache(maxsize=None)
def directed_symbols(noise):
    """Named symbols at the largest channel, the padded edge of a window and both VAR_FLOOR ends."""
    corner = [(CH_LOW, CH_LOW)] * formats.ANTENNAS
    opposed = [(CH_LOW, CH_LOW), (CH_HIGH, CH_HIGH)]
    flat = [(0, 0)] * formats.ANTENNAS
    shapes = {
        "zero slopes, 3276 tones": (3276, corner, flat),
        "zero slopes, 64 tones (padded edge)": (64, corner, flat),
        "slopes opposed across antennas, 3276 tones": (3276, corner, opposed),
        "equal full-scale slopes, 3276 tones": (3276, corner, corner),
        "slopes opposed, 64 tones": (64, corner, opposed),
        "means 2047, zero slopes, 300 tones": (300, [(CH_HIGH, CH_HIGH)] * formats.ANTENNAS, flat),
    }
    named = []
    for name, (n_tones, h, s) in shapes.items():
        for var_floor in (1, 255):
            named.append((f"{name}, VAR_FLOOR {var_floor}", repeated(n_tones, h, s, noise, var_floor)))

    # The case generator's fullscale symbols, one of each modulation
    case = gen_cases.CASE_LIST["fullscale"]
    west, north = gen_cases.streams(case)
    for index, (number, settings) in enumerate(case["symbols"]):
        tones = [block.unpack_tone(word) for _, symbol, word in west if symbol == number]
        chest = [band.unpack_chest(word) for _, symbol, word in north if symbol == number]
        named.append((f"fullscale symbol {index}", (tones, chest, dict(settings, noise=noise))))
    return named


# SEARCH PARTS

def random_task(task):
    q, seed, index, count, noise = task
    rng = np.random.default_rng([seed, q, 0, index])
    tally = Tally()
    for _ in range(count):
        tally.merge(measure(random_symbol(rng, noise), q))
    return q, "random", tally


def score(tally, goal):
    if goal == "variance":
        return -tally.unrounded
    return tally.correction


def climb_task(task):
    """Hill climb from a random symbol at VAR_FLOOR 1, keeping a change that does not lower the score."""
    q, seed, index, length, noise = task
    rng = np.random.default_rng([seed, q, 1, index])
    goal = ("variance", "correction")[index % 2]
    symbol = random_symbol(rng, noise)
    symbol[2]["var_floor"] = 1
    current = measure(symbol, q)
    tally = Tally()
    tally.merge(current)
    best = score(current, goal)
    for _ in range(length - 1):
        trial = mutate(rng, symbol)
        result = measure(trial, q)
        tally.merge(result)
        if score(result, goal) >= best:
            symbol, best = trial, score(result, goal)
    return q, "climbs", tally


def directed_task(task):
    q, index, noise = task
    _, symbol = directed_symbols(noise)[index]
    return q, "directed", measure(symbol, q)


def tasks(arguments, noise):
    random_chunk = 50
    listed = []
    for q in arguments.q:
        for index, first in enumerate(range(0, arguments.random, random_chunk)):
            count = min(random_chunk, arguments.random - first)
            listed.append((random_task, (q, arguments.seed, index, count, noise)))
        for index in range(arguments.climbs // arguments.chain):
            listed.append((climb_task, (q, arguments.seed, index, arguments.chain, noise)))
        if arguments.directed:
            for index in range(len(directed_symbols(noise))):
                listed.append((directed_task, (q, index, noise)))
    return listed


def dispatch(job):
    function, task = job
    return function(task)


# REPORT

def row(label, tally):
    smallest = "-" if tally.smallest is None else f"{tally.smallest}"
    correction = "-" if tally.correction == float("-inf") else f"{tally.correction:+.4f}"
    return (f"{label:<16}{tally.symbols:>9,}{tally.steps:>12,}{smallest:>12}{tally.unrounded:>12.4f}"
            f"{tally.quotient:>14.3f}{tally.rho / 64:>12g}{tally.hits:>8,}{correction:>12}")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Model search for the largest rho_e that ECO 1's divider forms.")
    parser.add_argument("--q", type=int, nargs="+", choices=(1, 2), default=[1, 2], help="values of Q to search")
    parser.add_argument("--random", type=int, default=4500, help="random symbols a Q")
    parser.add_argument("--climbs", type=int, default=21600, help="symbols of the hill climbs a Q")
    parser.add_argument("--chain", type=int, default=300, help="symbols of one climb")
    parser.add_argument("--no-directed", dest="directed", action="store_false", help="leave out the directed symbols")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--workers", type=int, default=4)
    parser.add_argument("--noise-floor", type=int, default=formats.NOISE_MIN,
                        help="NOISE as the model uses it at least, and the NOISE of every symbol")
    arguments = parser.parse_args(argv)
    if arguments.climbs % arguments.chain:
        parser.error(f"--climbs must be a multiple of --chain ({arguments.chain})")

    noise = arguments.noise_floor
    print(f"rho_e search: seed {arguments.seed}, NOISE {noise}, a Q {arguments.random:,} random symbols,"
          f" {arguments.climbs // arguments.chain} climbs of {arguments.chain} symbols,"
          f" {'the' if arguments.directed else 'no'} directed symbols")
    if noise < formats.NOISE_MIN:
        print(f"NOISE floor forced from {formats.NOISE_MIN} to {noise}, below what the ports allow")

    # Every task draws from its own seed and the tallies only take sums, minima and maxima, so the
    # output does not depend on the number of workers or the order in which tasks finish.
    started = time.time()
    totals = {(q, part): Tally() for q in arguments.q for part in PARTS}
    with multiprocessing.Pool(arguments.workers, start_worker, (noise,)) as pool:
        for q, part, tally in pool.imap_unordered(dispatch, tasks(arguments, noise)):
            totals[q, part].merge(tally)

    print(f"{'Q, part':<16}{'symbols':>9}{'steps':>12}{'smallest p':>12}{'unrounded':>12}"
          f"{'quotient':>14}{'rho_e':>12}{'limit':>8}{'correction':>12}")
    summaries = []
    failed = False
    for q in arguments.q:
        whole = Tally()
        for part in PARTS:
            whole.merge(totals[q, part])
            if totals[q, part].symbols:
                print(row(f"Q = {q}, {part}", totals[q, part]))
        failed |= whole.hits > 0 or whole.symbols == 0
        verdict = f"LIMIT REACHED on {whole.hits:,} steps" if whole.hits else "no limit hit"
        summaries.append(f"Q = {q}: {whole.symbols:,} symbols, {whole.steps:,} steps,"
                         f" smallest p {whole.smallest} units, largest quotient {whole.quotient:.3f},"
                         f" largest rho_e {whole.rho / 64:g}, {verdict} at e = 1")
    print("\n".join(summaries))
    print(f"{time.time() - started:.0f} s with {arguments.workers} workers", file=sys.stderr)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
