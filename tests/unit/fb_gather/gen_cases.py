#!/usr/bin/env python3
"""Stimulus and expected slices for the fb_gather unit testbench."""

import argparse
import collections
import random
import sys

RING_ROWS = 408
WINDOW_PIXELS = 320

ROW_WORD = 0
ROW_START = 1
ROW_CONFIG = 2
ROW_STRIP = 3


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


class Partition:
    """Reference model of one partition, at the level of row bus and segments."""

    def __init__(self, part, lanes):
        self.part = part
        self.lanes = lanes
        self.origin_shadow = 0
        self.row_words_shadow = 1
        self.origin = 0
        self.row_words = 1
        self.staged = collections.deque()
        self.filling = None
        self.next_row = 0
        self.rows = {}
        self.newest = None

    def row_bus(self, kind, data):
        if kind == ROW_CONFIG:
            address = (data >> 48) & 0xFF
            value = data & 0xFFFFFFFF
            if address == 0x09:
                self.row_words_shadow = value & 0x7F
            if address == 0x0C + self.part:
                self.origin_shadow = value & 0xFFFF
        elif kind == ROW_STRIP:
            self.origin = self.origin_shadow
            self.row_words = self.row_words_shadow
            self.staged.clear()
            self.filling = None
            self.next_row = 0
            self.rows = {}
            self.newest = None
        elif kind == ROW_START:
            if len(self.staged) < 2:
                self.filling = [self.next_row, []]
                self.staged.append(self.filling)
            else:
                self.filling = None
            self.next_row += 1
        elif kind == ROW_WORD:
            if self.filling is not None:
                self.filling[1].append(data)

    def commit(self):
        if not self.staged:
            return
        row, words = self.staged.popleft()
        if self.filling is not None and self.filling[0] == row:
            self.filling = None
        self.rows[row] = (list(words), self.row_words)
        self.newest = row

    def pixel(self, row, column):
        words, row_words = self.rows[row]
        index = column >> 6
        if index >= row_words or index >= len(words):
            return 0
        return (words[index] >> (column & 63)) & 1

    def resident(self, row):
        return self.newest is not None and row >= 0 and self.newest - RING_ROWS + 1 <= row <= self.newest

    def segment(self, base_x, base_y, step_x, step_y):
        """Return the slice and miss count for one segment."""
        lanes = self.lanes
        data = 0
        misses = 0
        for sub in range(64 // lanes):
            first = sub * lanes
            last = first + lanes - 1

            def pixel_x(lane):
                return ((base_x << 10) + (256 * self.part + lane) * step_x) >> 18

            def pixel_y(lane):
                return ((base_y << 10) + (256 * self.part + lane) * step_y) >> 18

            row_pair = min(pixel_y(first), pixel_y(last))
            low = min(pixel_x(first) - self.origin, pixel_x(last) - self.origin)
            word = min(max(low >> 6, 0), 3)
            for lane in range(first, last + 1):
                row = pixel_y(lane)
                relative = pixel_x(lane) - self.origin
                hit = (row in (row_pair, row_pair + 1)
                       and self.resident(row)
                       and 0 <= relative < WINDOW_PIXELS
                       and (relative >> 6) in (word, word + 1))
                if hit:
                    data |= self.pixel(row, self.origin + relative) << lane
                else:
                    misses += 1
        return data, misses


class Schedule:
    """Builds the cycle-by-cycle stimulus under the partition's port rules."""

    def __init__(self, model, rng):
        self.model = model
        self.rng = rng
        self.lanes = model.lanes
        self.subcycles = 64 // model.lanes
        self.cycles = []
        self.expected = []
        self.row_queue = collections.deque()
        self.last_segment = -1000
        self.last_commit = -1000
        self.rows_sent = 0
        self.rows_complete = 0
        self.segments = 0

    def cycle(self, segment=None, commit=False):
        now = len(self.cycles)
        row = None
        if self.row_queue:
            kind, data = self.row_queue[0]
            if kind != ROW_START or len(self.model.staged) < 2:
                row = self.row_queue.popleft()
        vector = {"seg": segment, "row": row, "commit": commit}
        if row is not None:
            self.model.row_bus(*row)
        if commit:
            self.model.commit()
            self.last_commit = now
        if segment is not None:
            data, misses = self.model.segment(*segment)
            self.expected.append((now + 4 + self.subcycles, data, misses))
            self.last_segment = now
            self.segments += 1
        self.cycles.append(vector)

    def idle(self, count):
        for _ in range(count):
            self.cycle()

    def can_commit(self):
        now = len(self.cycles)
        staged = self.model.staged
        if not staged:
            return False
        row, words = staged[0]
        complete = len(words) >= self.model.row_words or (self.model.filling is not staged[0])
        return (complete and now - self.last_segment > 4 + self.subcycles
                and now - self.last_commit >= 4)

    def can_segment(self):
        now = len(self.cycles)
        return now - self.last_segment >= self.subcycles and now - self.last_commit >= 4

    def queue_config(self, address, value):
        self.row_queue.append((ROW_CONFIG, (0x01 << 56) | (address << 48) | (value & 0xFFFFFFFF)))

    def queue_strip(self, frames=1):
        self.row_queue.append((ROW_STRIP, (0x04 << 56) | frames))

    def queue_row(self, words):
        self.row_queue.append((ROW_START, 0x03 << 56))
        for word in words:
            self.row_queue.append((ROW_WORD, word))
        self.rows_sent += 1

    def drain_rows(self):
        """Send queued row words, committing each row as soon as allowed."""
        while self.row_queue or self.model.staged:
            if self.can_commit():
                self.cycle(commit=True)
            else:
                self.cycle()

    def fill_staging(self):
        """Hold commits until both places are full, then commit with a row start right behind."""
        while len(self.model.staged) < 2 or self.model.filling is not None and \
                len(self.model.filling[1]) < self.model.row_words:
            if not self.row_queue:
                return
            self.cycle()
        while not self.can_commit():
            self.cycle()
        self.cycle(commit=True)

    def segment_burst(self, segments, gap_choices=(0,)):
        """Issue segments as fast as allowed, with row words flowing beside them."""
        for segment in segments:
            while not self.can_segment():
                self.cycle()
            self.cycle(segment=segment)
            for _ in range(self.rng.choice(gap_choices)):
                self.cycle()


def random_word(rng):
    style = rng.random()
    if style < 0.1:
        return 0
    if style < 0.2:
        return (1 << 64) - 1
    return rng.getrandbits(64)


def valid_segment(rng, model, part, tilt=True):
    """A segment whose lanes fall in the window and in resident rows."""
    newest = model.newest if model.newest is not None else 0
    oldest = max(0, newest - RING_ROWS + 1)
    scale = rng.random()
    if scale < 0.5:
        step_x = (1 << 18) + rng.randint(-(1 << 12), 1 << 12)
    elif scale < 0.8:
        step_x = rng.randint(1 << 14, (1 << 18) + (1 << 12))
    else:
        step_x = rng.randint(1 << 18, 1 << 19)
    if rng.random() < 0.3:
        step_x = -step_x
    step_y = rng.choice([rng.randint(-(1 << 12), 1 << 12), rng.randint(-(1 << 13), 1 << 13)]) if tilt else 0
    span = 64 * abs(step_x) >> 18
    start = model.origin + rng.randint(0, WINDOW_PIXELS - span - 2)
    anchor = start if step_x >= 0 else start + span
    base_x = ((anchor << 8) - ((256 * part * step_x) >> 10)) + rng.randint(0, 255)
    row = rng.randint(oldest + 2, max(oldest + 2, newest - 2))
    base_y = ((row << 8) - ((256 * part * step_y) >> 10)) + rng.randint(0, 255)
    return (signed(base_x, 24), signed(base_y, 24), step_x, step_y)


def near_segment(rng, model, part):
    """A segment near the limits of window, words and ring."""
    newest = model.newest if model.newest is not None else 0
    step_x = rng.choice([(1 << 18) + rng.randint(-(1 << 14), 1 << 14),
                         rng.randint(0, 1 << 19), -rng.randint(0, 1 << 19),
                         (65 << 12), (1 << 18) * 2, rng.randint(-(1 << 20), (1 << 20) - 1)])
    step_y = rng.choice([rng.randint(-(1 << 13), 1 << 13), rng.randint(-(1 << 16), 1 << 16),
                         1 << 12, -(1 << 12), 0, rng.randint(-(1 << 20), (1 << 20) - 1)])
    start = model.origin + rng.randint(-80, WINDOW_PIXELS + 16)
    base_x = (start << 8) - ((256 * part * step_x) >> 10) + rng.randint(0, 255)
    row = rng.choice([newest, newest + 1, newest - 407, newest - 408, newest - 406,
                      rng.randint(newest - 420, newest + 4), 0, -1, 1])
    base_y = (row << 8) - ((256 * part * step_y) >> 10) + rng.randint(0, 255)
    return (signed(base_x, 24), signed(base_y, 24), signed(step_x, 21), signed(step_y, 21))


def wild_segment(rng):
    """Any descriptor at all, including the extreme codes."""
    def pick(width):
        return rng.choice([rng.getrandbits(width), 0, (1 << width) - 1,
                           1 << (width - 1), (1 << (width - 1)) - 1])
    return (signed(pick(24), 24), signed(pick(24), 24), signed(pick(21), 21), signed(pick(21), 21))


def build(lanes, part, seed):
    rng = random.Random(seed)
    model = Partition(part, lanes)
    schedule = Schedule(model, rng)
    schedule.idle(4)

    # Segments before any strip, and before any row, all miss
    schedule.segment_burst([wild_segment(rng) for _ in range(8)])

    strips = [
        {"row_words": 8, "origin": rng.randint(0, 150), "rows": 470, "frames": 6},
        {"row_words": 64, "origin": rng.randint(0, 64 * 64 - 200), "rows": 60, "frames": 3},
        {"row_words": 3, "origin": rng.randint(0, 150), "rows": 30, "frames": 2},
        {"row_words": 12, "origin": rng.randint(64 * 12 - 330, 64 * 12 - 60), "rows": 420, "frames": 4},
        {"row_words": 1, "origin": rng.randint(0, 63), "rows": 24, "frames": 1},
        {"row_words": 64, "origin": rng.randint(0xFF00, 0xFFFF), "rows": 12, "frames": 1},
    ]
    for strip in strips:
        # Write every register, the other partitions' origins too
        for address in range(0x10):
            value = rng.getrandbits(32)
            if address == 0x09:
                value = strip["row_words"]
            if address == 0x0C + part:
                value = (rng.getrandbits(16) << 16) | strip["origin"]
            schedule.queue_config(address, value)
        schedule.queue_strip()
        schedule.drain_rows()
        print(f"strip: {strip['row_words']} words a row, origin {model.origin}", file=sys.stderr)

        rows_loaded = 0
        while rows_loaded < strip["rows"]:
            burst = min(strip["rows"] - rows_loaded, rng.randint(2, 40))
            for _ in range(burst):
                schedule.queue_row([random_word(rng) for _ in range(strip["row_words"])])
            # Shadow writes in mid-strip must not touch the working copy
            if rng.random() < 0.3:
                schedule.queue_config(0x09, rng.getrandbits(32))
                schedule.queue_config(0x0C + part, rng.getrandbits(32))
            if burst >= 3:
                schedule.fill_staging()
            schedule.drain_rows()
            rows_loaded += burst

            # A short frame with the next row flowing in beside it
            segments = []
            for _ in range(rng.randint(8, 40)):
                kind = rng.random()
                if kind < 0.6:
                    segments.append(valid_segment(rng, model, part, tilt=rng.random() < 0.8))
                elif kind < 0.9:
                    segments.append(near_segment(rng, model, part))
                else:
                    segments.append(wild_segment(rng))
            if rows_loaded < strip["rows"]:
                schedule.queue_row([random_word(rng) for _ in range(strip["row_words"])])
                rows_loaded += 1
            schedule.segment_burst(segments, gap_choices=(0, 0, 0, 1, 3))
            schedule.drain_rows()
        schedule.idle(12)

    schedule.idle(16)
    return schedule


def write_files(schedule, part, stimulus_path, expected_path):
    with open(stimulus_path, "w") as stimulus:
        for vector in schedule.cycles:
            value = part
            segment = vector["seg"]
            if segment is None:
                value = (value << 91)
            else:
                base_x, base_y, step_x, step_y = segment
                value = (value << 1) | 1
                value = (value << 24) | (base_x & 0xFFFFFF)
                value = (value << 24) | (base_y & 0xFFFFFF)
                value = (value << 21) | (step_x & 0x1FFFFF)
                value = (value << 21) | (step_y & 0x1FFFFF)
            row = vector["row"]
            if row is None:
                value = (value << 67)
            else:
                kind, data = row
                value = (value << 1) | 1
                value = (value << 2) | kind
                value = (value << 64) | data
            value = (value << 1) | int(vector["commit"])
            stimulus.write(f"{value:041x}\n")
    with open(expected_path, "w") as expected:
        for edge, data, misses in schedule.expected:
            expected.write(f"{edge:08x}{misses:02x}{data:016x}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lanes", type=int, default=64, choices=(16, 32, 64))
    parser.add_argument("--part", type=int, default=0, choices=range(4))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--stimulus", required=True)
    parser.add_argument("--expected", required=True)
    args = parser.parse_args()

    schedule = build(args.lanes, args.part, args.seed)
    write_files(schedule, args.part, args.stimulus, args.expected)
    hits = sum(64 - misses for _, _, misses in schedule.expected)
    total = 64 * len(schedule.expected)
    print(f"cases: {len(schedule.cycles)} cycles, {len(schedule.expected)} segments, "
          f"{schedule.rows_sent} rows, {hits} of {total} lanes hit", file=sys.stderr)


if __name__ == "__main__":
    main()
