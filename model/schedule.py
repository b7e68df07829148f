"""Slot-level model of the two lanes' schedule, for the symbol throughput."""

import argparse
import math

WINDOW = 256
STEP = 224
OVERLAP = WINDOW - STEP
GUARD = OVERLAP // 2
SLOT = 7


def window_count(tones):
    return max(1, math.ceil((tones - OVERLAP) / STEP))


class Window:
    def __init__(self, index, symbol, number, count, tones):
        self.index = index
        self.symbol = symbol
        self.lane = index % 2
        self.first = number == 0
        self.last = number == count - 1
        self.begin = 0 if self.first else GUARD
        self.end = tones - 1 - number * STEP if self.last else WINDOW - 1 - GUARD
        self.ingested = 0
        self.pass1_fed = 0
        self.pass1_complete = None
        self.back1_issued = 0
        self.soft_commits = []
        self.pass2_fed = 0
        self.pass2_complete = None
        self.back2_issued = 0
        self.freed = None

    def soft_written(self, now):
        return sum(1 for time in self.soft_commits if time <= now)


class Lane:
    def __init__(self, number, q, latency, margin, reverse):
        self.number = number
        self.margin = margin
        self.reverse = reverse
        self.feeds = WINDOW + 2 * q
        self.lookahead = 2 * q
        self.latency = latency
        self.windows = []
        self.gram = [0, 1]
        self.sub = [0, 1]
        self.gram_drained = 0
        self.sub_drained = 0

    def held(self, now):
        return [w for w in self.windows if w.freed is None or w.freed > now]

    def window(self, position):
        if 0 <= position < len(self.windows):
            return self.windows[position]
        return None

    # GRAM FEED
    def feed(self, now):
        position, sweep = self.gram
        window = self.window(position)
        if window is None:
            return
        if sweep == 1:
            step = window.pass1_fed
            if step < WINDOW and window.ingested <= step:
                return
            if step == 0 and self.gram_drained > now:
                return
            previous = self.window(position - 1)
            if step >= self.lookahead and previous is not None:
                if previous.back2_issued <= step - self.lookahead:
                    return
            window.pass1_fed += 1
            if window.pass1_fed == self.feeds:
                self.gram_drained = now + self.latency["gram"]
                window.pass1_complete = self.gram_drained + self.latency["factor"]
                self.gram = [position, 2]
        else:
            step = window.pass2_fed
            if window.soft_written(now - 1) <= min(step + self.margin, WINDOW - 1):
                return
            window.pass2_fed += 1
            if window.pass2_fed == self.feeds:
                self.gram_drained = now + self.latency["gram"]
                window.pass2_complete = self.gram_drained + self.latency["factor"]
                self.gram = [position + 1, 1]

    # SUBSTITUTION FEED
    def substitute(self, now, egress):
        position, sweep = self.sub
        window = self.window(position)
        if window is None:
            return
        if sweep == 1:
            if window.pass1_complete is None or window.pass1_complete >= now:
                return
            if window.back1_issued == 0 and self.sub_drained > now:
                return
            window.back1_issued += 1
            window.soft_commits.append(now + self.latency["sub"] + self.latency["soft"])
            if window.back1_issued == WINDOW:
                self.sub = [position, 2]
        else:
            if window.pass2_complete is None or window.pass2_complete >= now:
                return
            tone = window.back2_issued
            delivered = window.begin <= tone <= window.end
            if delivered and egress.next_window != window.index:
                return
            window.back2_issued += 1
            if delivered and tone == window.end:
                egress.deliver(window, now + self.latency["sub"])
            if window.back2_issued == WINDOW:
                self.sub_drained = now + self.latency["sub"]
                window.freed = self.sub_drained
                self.sub = [position + 1, 1]

    # COLUMN SLOT
    def slot_free(self, window, local, now):
        position = self.windows.index(window)
        previous = self.window(position - 1)
        if previous is None or previous.pass2_fed >= WINDOW:
            return True
        if self.reverse:
            return previous.pass2_fed > local
        return previous.pass2_fed > WINDOW - 1 - local


class Egress:
    def __init__(self):
        self.next_window = 0
        self.symbol_done = {}

    def deliver(self, window, time):
        self.next_window = window.index + 1
        if window.last:
            self.symbol_done[window.symbol] = time


class FrontEnd:
    """Tone and column beats in stream order, each offered to every lane whose window holds it."""

    def __init__(self, symbols, tones, beats_per_slot):
        self.beats_per_slot = beats_per_slot
        self.beats = []
        self.windows = []
        count = window_count(tones)
        for symbol in range(symbols):
            base = len(self.windows)
            for number in range(count):
                self.windows.append(Window(base + number, symbol, number, count, tones))
            for tone in range((count - 1) * STEP + WINDOW):
                targets = []
                newer = tone // STEP
                if newer < count:
                    targets.append((base + newer, tone - newer * STEP))
                if newer >= 1 and tone - (newer - 1) * STEP < WINDOW:
                    targets.append((base + newer - 1, tone - (newer - 1) * STEP))
                self.beats.append(targets)
        self.position = 0

    def offer(self, now, lanes):
        taken = [0, 0]
        while self.position < len(self.beats):
            targets = self.beats[self.position]
            ready = True
            for index, local in targets:
                window = self.windows[index]
                lane = lanes[window.lane]
                if taken[lane.number] >= self.beats_per_slot:
                    ready = False
                elif window not in lane.windows:
                    held = lane.held(now)
                    newest_open = lane.windows and lane.windows[-1].ingested < WINDOW
                    if len(held) >= 2 or newest_open:
                        ready = False
                elif not lane.slot_free(window, local, now):
                    ready = False
            if not ready:
                return
            for index, local in targets:
                window = self.windows[index]
                lane = lanes[window.lane]
                if window not in lane.windows:
                    lane.windows.append(window)
                window.ingested += 1
                taken[lane.number] += 1
            self.position += 1


def run(symbols, tones, q, latency_cycles, beats_per_slot, margin=0, reverse=True):
    latency = {name: math.ceil(value / SLOT) for name, value in latency_cycles.items()}
    lanes = [Lane(0, q, latency, margin, reverse), Lane(1, q, latency, margin, reverse)]
    front = FrontEnd(symbols, tones, beats_per_slot)
    egress = Egress()
    now = 0
    while len(egress.symbol_done) < symbols and now < symbols * 10000:
        for lane in lanes:
            lane.feed(now)
            lane.substitute(now, egress)
        front.offer(now, lanes)
        now += 1
    return front, egress


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--symbols", type=int, default=8)
    parser.add_argument("--tones", type=int, default=3276)
    parser.add_argument("--q", type=int, default=1)
    parser.add_argument("--gram", type=int, default=12, help="cycles from feed issue to row out")
    parser.add_argument("--factor", type=int, default=14, help="cycles from row to factor store write")
    parser.add_argument("--sub", type=int, default=18, help="cycles from substitution issue to result")
    parser.add_argument("--soft", type=int, default=8, help="cycles from result to soft store write")
    parser.add_argument("--beats", type=int, default=6, help="beats a lane takes a slot")
    parser.add_argument("--margin", type=int, default=0, help="extra soft words a pass 2 feed waits for")
    parser.add_argument("--straight", action="store_true", help="keep the column address map the same on every window")
    parser.add_argument("--goal", type=int, default=32100)
    arguments = parser.parse_args()
    latency = {"gram": arguments.gram, "factor": arguments.factor, "sub": arguments.sub, "soft": arguments.soft}
    front, egress = run(arguments.symbols, arguments.tones, arguments.q, latency, arguments.beats,
                        arguments.margin, not arguments.straight)
    done = [egress.symbol_done.get(symbol) for symbol in range(arguments.symbols)]
    if None in done:
        print("FAIL not every symbol finished:", done)
        return 1
    if len(done) < 2:
        print(f"single symbol done after {done[0] * SLOT} cycles")
        return 0
    cycles = [(done[s] - done[s - 1]) * SLOT for s in range(1, len(done))]
    steady = cycles[2:] if len(cycles) > 3 else cycles
    average = sum(steady) / len(steady)
    windows = [w for w in front.windows if w.symbol >= 2]
    print("symbol cycles", cycles)
    print(f"FIGURE symbol_cycles {average:.0f}")
    print(f"window cycles per lane {2 * average / window_count(arguments.tones):.0f}")
    print(f"windows modelled {len(windows)}")
    return 0 if average <= arguments.goal else 1


if __name__ == "__main__":
    raise SystemExit(main())
