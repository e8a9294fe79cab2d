#!/usr/bin/env python3
"""Aurochs-FB testbench case generator"""

import argparse
import random
import sys
from pathlib import Path

import numpy as np

import fb_model as fb

REPO = Path(__file__).resolve().parent.parent
CASE_DIR = REPO / "tests" / "cases"
COMMAND = "python3 model/gen_cases.py"
LANE_VARIANTS = (64, 32, 16)

ONE = 1 << 18
PIXEL = 256


class Script:
    def __init__(self):
        self.items = []

    def word(self, value):
        self.items.append((fb.OP_WORD, value))

    def config(self, registers, rng=None):
        for name, value in registers.items():
            address = fb.ADDRESS[name]
            width = fb.REGISTERS[address][1]
            value &= (1 << width) - 1

            # Fill the unused upper bits, which the block must ignore
            if rng is not None:
                value |= rng.getrandbits(32 - width) << width
            self.word(fb.config_word(address, value))

    def grid(self, nodes, first=0):
        self.word(fb.grid_header(first, len(nodes)))
        for west_x, west_y, east_x, east_y in nodes:
            self.word(fb.node_word(int(west_x), int(west_y), int(east_x), int(east_y)))

    def strip(self, frame_total):
        self.word(fb.strip_word(frame_total))

    def row(self, pixels, count):
        self.word(fb.row_header())
        for value in fb.row_words(pixels, count):
            self.word(value)

    def step(self, wait=None):
        self.items.append((fb.OP_STEP, wait))

    def burst(self, count):
        self.items.append((fb.OP_BURST, (count, "idle")))

    def pause(self, cycles):
        self.items.append((fb.OP_WAIT, cycles))

    def end(self):
        self.items.append((fb.OP_END, None))


class Strip:
    """One strip: its configuration, grid and rows, sent through a script."""

    def __init__(self, registers, nodes):
        self.registers = dict(registers)
        self.nodes = np.asarray(nodes, dtype=np.int64)
        self.next_row = 0
        self._reach = {}

    def set(self, **values):
        self.registers.update(values)
        self._reach.clear()

    def reach(self, position):
        if position not in self._reach:
            self._reach[position] = fb.frame_reach(self.registers, self.nodes, position)
        return self._reach[position]

    def send_setup(self, script, frame_total, rng=None):
        script.config(self.registers, rng)
        script.grid(self.nodes)
        script.strip(frame_total)

    def send_rows(self, script, rng, last):
        """Send random rows up to row number last."""
        count = self.registers["ROW_WORDS"]
        while self.next_row <= last:
            script.row(rng.getrandbits(64 * count), count)
            self.next_row += 1

    def feed(self, script, rng, position):
        """Send the rows that the frame at this position needs, one at least."""
        self.send_rows(script, rng, max(self.reach(position).row_high, self.next_row))

    def place_windows(self, positions, rng=None, targets=None, inside_row=True):
        """Set the origins around the pixels that the frames read.

        With targets, partition p gets an origin whose low six bits equal
        targets[p]. Returns False when no placement fits the window, or when
        a lane reads past the end of the row and inside_row is set.
        """
        for p in range(fb.PARTITIONS):
            self.registers[f"ORIGIN{p}"] = 0
        self._reach.clear()
        low = [min(self.reach(n).pixel_min[p] for n in positions) for p in range(fb.PARTITIONS)]
        high = [max(self.reach(n).pixel_max[p] for n in positions) for p in range(fb.PARTITIONS)]
        fits = not inside_row or max(high) < 64 * self.registers["ROW_WORDS"]
        for p in range(fb.PARTITIONS):
            slack = fb.WINDOW_PIXELS - (high[p] - low[p] + 1)
            if targets is not None:
                margin = (low[p] - targets[p]) % 64
            elif rng is not None and slack > 0:
                margin = rng.randint(0, min(slack, low[p]))
            else:
                margin = 0
            if margin > slack:
                fits = False
                margin = 0
            origin = low[p] - margin
            if origin < 0:
                fits = False
                origin = 0
            self.registers[f"ORIGIN{p}"] = origin
        self._reach.clear()
        return fits

    def place_rows(self, lowest):
        """Shift Y0 so that the first frame's Ylow equals lowest."""
        for _ in range(8):
            error = lowest - self.reach(0).lowest
            if error == 0:
                return True
            self.set(Y0=self.registers["Y0"] + error * PIXEL)
        return False


# Trial runs

def strip_misses(strip, positions, lanes=64):
    """Misses of a lone strip whose steps hit the given positions in order."""
    script = Script()
    rng = random.Random(0)
    trial = Strip(strip.registers, strip.nodes)
    trial.send_setup(script, max(positions) + 1)
    trial.send_rows(script, rng, min(trial.reach(positions[0]).row_high, fb.RING_ROWS - 1))
    for n in range(max(positions) + 1):
        if n in positions:
            trial.feed(script, rng, n)
        script.step("idle")
    script.end()
    try:
        return fb.run_script(script.items, lanes).misses
    except fb.ScriptError:
        return None


# Grids and registers

def flat_grid():
    return np.zeros((fb.GRID_ROWS, 4), dtype=np.int64)


def random_grid(rng, shift, east_west_x, east_west_y, jump_x, jump_y):
    """Smooth warp with one sharp step between two node rows."""
    nodes = np.zeros((fb.GRID_ROWS, 4), dtype=np.int64)
    last_cell = max(2, (400 >> shift) - 2)
    jump = rng.randint(1, last_cell)
    offset_x = rng.uniform(-3, 3) * PIXEL
    offset_y = rng.uniform(-1, 1) * PIXEL
    slope_x = rng.uniform(-0.2, 0.2) * PIXEL / max(1, last_cell)
    slope_y = rng.uniform(-0.5, 0.5) * PIXEL / max(1, last_cell)
    for g in range(fb.GRID_ROWS):
        west_x = offset_x + slope_x * g + (jump_x * PIXEL if g > jump else 0)
        west_y = offset_y + slope_y * g + (jump_y * PIXEL if g > jump else 0)
        east_x = west_x + rng.randint(*east_west_x)
        east_y = west_y + rng.randint(*east_west_y)
        nodes[g] = [round(west_x), round(west_y), round(east_x), round(east_y)]
    return nodes


def base_registers(row_words=18):
    return {
        "X0": 24 * PIXEL + 77,
        "Y0": 0,
        "STEP_X": 0,
        "STEP_Y": ONE,
        "ROW_X": 0,
        "ROW_Y": ONE,
        "COL_X": ONE,
        "COL_Y": 0,
        "GRID_SHIFT": 2,
        "ROW_WORDS": row_words,
        "ORIGIN0": 0,
        "ORIGIN1": 0,
        "ORIGIN2": 0,
        "ORIGIN3": 0,
    }


def tilted_registers(rng, tilt, row_words=18):
    registers = base_registers(row_words)
    registers.update({
        "X0": rng.randint(16 * PIXEL, 40 * PIXEL),
        "COL_X": ONE + rng.randint(-2048, 2048),
        "COL_Y": tilt,
        "ROW_X": -tilt + rng.randint(-256, 256),
        "ROW_Y": ONE + rng.randint(-200, 200),
        "STEP_X": rng.randint(-3000, 3000),
        "STEP_Y": ONE + rng.randint(-1500, 1500),
        "GRID_SHIFT": rng.randint(1, 4),
    })
    return registers


# Cases

def case_workload():
    rng = random.Random(101)
    script = Script()
    frames = 8

    first = Strip(tilted_registers(rng, 2800), flat_grid())
    first.set(GRID_SHIFT=3)
    first.nodes = random_grid(rng, 3, (-600, 600), (-300, 300), 3, 1)
    assert first.place_rows(1) and first.place_windows(range(frames), rng)

    second = Strip(tilted_registers(rng, -3100), flat_grid())
    second.set(GRID_SHIFT=2)
    second.nodes = random_grid(rng, 2, (-600, 600), (-300, 300), -4, 1)
    assert second.place_rows(2) and second.place_windows(range(2), rng)

    first.send_setup(script, frames)
    first.send_rows(script, rng, first.reach(0).row_high)
    for n in range(frames):
        if n:
            first.feed(script, rng, n)
        script.step()

        # Load the next strip halfway through this one
        if n == frames // 2:
            script.config(second.registers)
            script.grid(second.nodes)

    script.strip(2)
    second.send_rows(script, rng, second.reach(0).row_high)
    for n in range(2):
        if n:
            second.feed(script, rng, n)
        script.step()
    script.end()
    return script, "Eight frames back to back with one row a step, the next strip's grid loaded mid-strip, then two frames of that strip."


def case_random():
    rng = random.Random(202)
    script = Script()
    strips = []
    tilts = [4096, -4096, 1234, -2900, 3600, -600, 4096, -3800, 2700, 4096, -4096]
    while len(strips) < len(tilts):
        tilt = tilts[len(strips)]
        strip = Strip(tilted_registers(rng, tilt, rng.randint(18, 20)), flat_grid())
        shift = strip.registers["GRID_SHIFT"]
        spread = 4096 - abs(tilt)

        # Push the steps to their largest magnitudes in the first two strips
        if len(strips) < 2:
            strip.set(COL_X=ONE + ONE // 64)
            strip.nodes = random_grid(rng, shift, (0, 0), (0, 0), 5, -1)
        elif len(strips) < 6:
            strip.nodes = random_grid(rng, shift, (-1500, 0), (-spread // 2, spread // 2), rng.uniform(-6, 6), rng.uniform(-1.5, 1.5))

        # Mirror the scan, so that x falls along the mirror row
        elif len(strips) < 9:
            strip.set(X0=rng.randint(1070 * PIXEL, 1090 * PIXEL))
            if len(strips) == 6:
                strip.set(COL_X=-(ONE + ONE // 64))
                strip.nodes = random_grid(rng, shift, (0, 0), (0, 0), -4, 1)
            else:
                strip.set(COL_X=-strip.registers["COL_X"])
                strip.nodes = random_grid(rng, shift, (0, 1500), (-spread // 2, spread // 2), rng.uniform(-6, 6), rng.uniform(-1.5, 1.5))

        # Shrink the scale, so that neighbouring lanes often share a pixel column
        else:
            strip.set(COL_X=rng.randint(ONE * 84 // 100, ONE * 90 // 100))
            strip.nodes = random_grid(rng, shift, (-800, 800), (0, 0), rng.uniform(-3, 3), rng.uniform(-1, 1))
        if not (strip.place_rows(rng.randint(0, 2)) and strip.place_windows(range(2), rng)):
            continue
        if strip_misses(strip, [0, 1]) != 0:
            continue
        strips.append(strip)

    for strip in strips:
        strip.send_setup(script, 2, rng)
        strip.send_rows(script, rng, strip.reach(0).row_high)
        for n in range(2):
            if n:
                strip.feed(script, rng, n)
            script.step()
    script.end()
    return script, ("Eleven random valid configurations, two frames each: tilt, scale, origins and warp grids with a sharp change between node rows; "
                    "the first two at the largest step magnitudes, three mirrored (negative step_x, the first at -65/64), "
                    "and two at a scale near 0.87 with a tilt of 1/64.")


def case_origins():
    rng = random.Random(303)
    script = Script()
    strips = []
    while len(strips) < 16:
        sweep = len(strips)
        tilt = 4096 if sweep % 2 == 0 else -4096
        strip = Strip(tilted_registers(rng, tilt, 18), flat_grid())
        strip.set(STEP_X=0)
        strip.nodes = random_grid(rng, strip.registers["GRID_SHIFT"], (-400, 400), (0, 0), rng.uniform(-3, 3), 0.5)
        targets = [(16 * p + sweep) % 64 for p in range(fb.PARTITIONS)]

        if not strip.place_rows(1):
            continue

        # Slide X0 by whole pixels until every origin can take its low bits
        placed = False
        for _ in range(64):
            if strip.place_windows([0], targets=targets):
                placed = True
                break
            strip.set(X0=strip.registers["X0"] + PIXEL)
        if not placed:
            continue
        if strip_misses(strip, [0]) != 0:
            continue
        strips.append(strip)

    low_bits = {strip.registers[f"ORIGIN{p}"] % 64 for strip in strips for p in range(fb.PARTITIONS)}
    assert len(low_bits) == 64
    for strip in strips:
        strip.send_setup(script, 1)
        strip.send_rows(script, rng, strip.reach(0).row_high)
        script.step()
    script.end()
    return script, "Sixteen strips at a tilt of 1/64, one frame each, whose origins take every value of the low six bits across the four partitions."


def _span(strip, positions):
    strip.place_windows(positions)
    return max(max(strip.reach(n).pixel_max[p] for n in positions)
               - min(strip.reach(n).pixel_min[p] for n in positions) + 1
               for p in range(fb.PARTITIONS))


def _span_strip(row_x):
    registers = base_registers(18)
    registers.update({"COL_X": ONE + ONE // 64, "COL_Y": 4096, "ROW_X": row_x, "Y0": 3 * PIXEL})
    return Strip(registers, flat_grid())


def _span_limit():
    """Largest ROW_X at which a partition's pixels still fit the window."""
    low, high = 0, 1 << 19
    while high - low > 1:
        middle = (low + high) // 2
        if _span(_span_strip(middle), [0, 1]) <= fb.WINDOW_PIXELS:
            low = middle
        else:
            high = middle
    return low


def _limit_case(row_x):
    rng = random.Random(404)
    script = Script()
    strip = _span_strip(row_x)
    strip.place_rows(1)
    strip.place_windows([0, 1])
    assert max(strip.reach(n).pixel_max[3] for n in (0, 1)) < 64 * strip.registers["ROW_WORDS"]
    strip.send_setup(script, 2)
    strip.send_rows(script, rng, strip.reach(0).row_high)
    for n in range(2):
        if n:
            strip.feed(script, rng, n)
        script.step()
    script.end()
    return script


def case_limit_span():
    row_x = _span_limit()
    assert _span(_span_strip(row_x), [0, 1]) == fb.WINDOW_PIXELS
    return _limit_case(row_x), f"Window span limit: step_x 65/64, tilt 1/64 and ROW_X {row_x} make one partition's pixels span exactly 320, with the origins at the lowest pixel."


def case_limit_beyond():
    row_x = _span_limit() + 1
    while _span(_span_strip(row_x), [0, 1]) <= fb.WINDOW_PIXELS:
        row_x += 1
    assert _span(_span_strip(row_x), [0, 1]) == fb.WINDOW_PIXELS + 1
    return _limit_case(row_x), f"Just beyond the window span limit: ROW_X {row_x} makes one partition's pixels span 321, so the lanes at place 320 miss."


def case_limit_tilt():
    rng = random.Random(505)
    script = Script()
    registers = base_registers(18)
    registers.update({"COL_Y": 4096 + 256, "ROW_X": -(4096 + 256), "ROW_Y": ONE + 777, "Y0": PIXEL + 93})
    strip = Strip(registers, flat_grid())
    assert strip.place_rows(1) and strip.place_windows([0, 1], rng)
    strip.send_setup(script, 2)
    strip.send_rows(script, rng, strip.reach(0).row_high)
    for n in range(2):
        if n:
            strip.feed(script, rng, n)
        script.step()
    script.end()
    return script, "Tilt of 17/1024, just above 1/64: at 64 lanes the last lanes of some sub-cycles fall on row Y+2 and miss; at 32 and 16 lanes none do."


def case_limit_steep():
    rng = random.Random(525)
    script = Script()

    # Tilt in 1/64 and mirror rows per mirror row; the frame stays within the ring
    for tilt, row_y in ((3, 0.75), (7, 0.6), (-7, 0.6), (20, 0.2)):
        registers = base_registers(18)
        registers.update({"COL_Y": tilt * 4096, "ROW_X": 0, "ROW_Y": int(ONE * row_y) + 311, "Y0": PIXEL + 57, "X0": 80 * PIXEL + 77})
        strip = Strip(registers, flat_grid())
        assert strip.place_rows(1) and strip.place_windows([0, 1], rng)
        strip.send_setup(script, 2)
        strip.send_rows(script, rng, strip.reach(0).row_high)
        for n in range(2):
            if n:
                strip.feed(script, rng, n)
            script.step()

    # Tilt of 0.7 rows per column with the first lane 0.05 rows into its row: exactly three lanes lie in rows Y and Y+1
    registers = base_registers(18)
    registers.update({"COL_Y": ONE * 7 // 10, "ROW_X": 0, "ROW_Y": ONE // 2, "Y0": PIXEL + 13, "X0": 80 * PIXEL + 77})
    strip = Strip(registers, flat_grid())
    assert strip.place_rows(1) and strip.place_windows([0], rng)
    strip.send_setup(script, 1)
    strip.send_rows(script, rng, fb.RING_ROWS - 1)
    script.step()
    script.end()
    return script, ("Tilts of 3/64, 7/64, -7/64, 20/64 and 0.7: a sub-cycle's lanes span more than two rows, so the lanes past row Y+1 miss; "
                    "at 3/64 only the 64-lane and 32-lane sub-cycles do. At 0.7 exactly three lanes of the first sub-cycle lie in rows Y and Y+1.")


def case_limit_stretch():
    rng = random.Random(545)
    script = Script()

    # Scales of 2.6 and 3.9 pixels per column at a tilt of 1/64, origins at each partition's lowest pixel
    for col_x, tilt, row_x in ((ONE * 26 // 10, 4096, ONE * 137 // 1000), (ONE * 39 // 10, -4096, 0)):
        registers = base_registers(64)
        registers.update({"COL_X": col_x, "COL_Y": tilt, "ROW_X": row_x, "ROW_Y": ONE - 7777, "X0": 11 * PIXEL + 99})
        strip = Strip(registers, flat_grid())
        assert strip.place_rows(1)
        strip.place_windows([0, 1])
        assert max(strip.reach(n).pixel_max[3] for n in (0, 1)) < 64 * strip.registers["ROW_WORDS"]
        strip.send_setup(script, 2)
        strip.send_rows(script, rng, strip.reach(0).row_high)
        for n in range(2):
            if n:
                strip.feed(script, rng, n)
            script.step()

    # Every segment alike: lane 29 at offset 114 with the row boundary after it, then lane 16 at offset 64 in one row
    for col_x, y0 in ((ONE * 393 // 100, PIXEL + 138), (ONE * 399 // 100, PIXEL + 64)):
        registers = base_registers(64)
        registers.update({"COL_X": col_x, "COL_Y": 4096, "ROW_X": 0, "ROW_Y": ONE, "STEP_Y": 0, "X0": 11 * PIXEL + 128, "Y0": y0})
        strip = Strip(registers, flat_grid())
        strip.place_windows([0])
        assert strip.reach(0).pixel_max[3] < 64 * strip.registers["ROW_WORDS"] and strip.reach(0).row_high < fb.RING_ROWS
        strip.send_setup(script, 1)
        strip.send_rows(script, rng, strip.reach(0).row_high)
        script.step()
    script.end()
    return script, ("Scales of 2.6 and 3.9 pixels per mirror column with tilts of 1/64 and -1/64: a sub-cycle's lanes spread over "
                    "the whole word pair, and the lanes outside each partition's window miss. Two frames at scales of 3.93 and 3.99 "
                    "repeat one lane pattern in every segment, with lanes at offsets 114 and 64 from the lowest lane.")


def case_limit_deep():
    rng = random.Random(565)
    script = Script()
    registers = base_registers(1)
    registers.update({"Y0": 16400 * PIXEL + 31, "ROW_Y": 0, "STEP_Y": ONE // 2, "X0": 5 * PIXEL + 3})
    strip = Strip(registers, flat_grid())
    strip.place_windows([0, 1], rng, inside_row=False)
    strip.send_setup(script, 2)
    strip.send_rows(script, rng, fb.RING_ROWS - 1)
    script.step()

    # Fill the ring up to the rows that frame 1 reads, past row 16,384
    strip.feed(script, rng, 1)
    script.step()
    script.end()
    return script, ("A strip whose frames read rows near 16,400 with one-word rows: frame 0 finds none of its rows and misses in "
                    "every lane, and frame 1 finds them all after the host has sent 16,400 rows.")


def case_limit_scale():
    rng = random.Random(555)
    script = Script()
    registers = base_registers(18)
    registers.update({"COL_X": ONE + ONE // 32, "COL_Y": 1000, "ROW_X": 45000, "ROW_Y": ONE + 555, "X0": 20 * PIXEL + 41})
    strip = Strip(registers, flat_grid())

    # Put each origin at its lowest pixel; the drift then overruns the window
    assert strip.place_rows(1)
    strip.place_windows([0, 1])
    assert max(strip.reach(n).pixel_max[3] for n in (0, 1)) < 64 * strip.registers["ROW_WORDS"]
    strip.send_setup(script, 2)
    strip.send_rows(script, rng, strip.reach(0).row_high)
    for n in range(2):
        if n:
            strip.feed(script, rng, n)
        script.step()
    script.end()
    return script, "Scale of 33/32, above the 65/64 limit, with a drift across the rows that overruns the window: at 64 lanes the last lanes of some sub-cycles also fall in window word w+2 and miss, at 32 and 16 lanes only the window misses remain."


def case_limit_withheld():
    rng = random.Random(606)
    script = Script()

    # With a negative tilt the first partition reads the newest rows
    for tilt in (1500, -1500):
        strip = Strip(tilted_registers(rng, tilt, 18), flat_grid())
        strip.set(STEP_Y=ONE)
        strip.nodes = random_grid(rng, strip.registers["GRID_SHIFT"], (-300, 300), (-200, 200), 2, 0.5)
        assert strip.place_rows(1) and strip.place_windows(range(4), rng)
        strip.send_setup(script, 4)
        strip.send_rows(script, rng, strip.reach(0).row_high)
        script.step()

        # Withhold the row that frame 1 needs, and step while the block is idle
        script.step("idle")
        script.pause(300)
        strip.feed(script, rng, 2)
        script.step()
        strip.feed(script, rng, 3)
        script.step()
    script.end()
    return script, ("The host withholds the newest row that frame 1 reads, so that frame misses on it; the row comes late and frames 2 and 3 are whole. "
                    "A second strip repeats this with the tilt reversed.")


def case_limit_ring():
    rng = random.Random(707)
    script = Script()
    frames = 6
    registers = base_registers(18)
    registers.update({"COL_Y": -2048, "ROW_X": 2048, "STEP_Y": ONE + ONE // 2, "STEP_X": 900})
    strip = Strip(registers, random_grid(rng, 2, (-200, 200), (0, 0), -2, 0))

    # Stretch the frame to 405 rows, the most that a step of 1.5 rows allows
    low, high = ONE, 2 * ONE
    while high - low > 1:
        middle = (low + high) // 2
        strip.set(ROW_Y=middle)
        if strip.place_rows(0) and strip.reach(0).row_high - strip.reach(0).row_low <= 405:
            low = middle
        else:
            high = middle
    strip.set(ROW_Y=low)
    assert strip.place_rows(0) and strip.reach(0).row_low == 0
    assert strip.place_windows(range(frames), rng)

    strip.send_setup(script, frames)
    strip.send_rows(script, rng, fb.RING_ROWS + 1)
    for n in range(frames):
        strip.send_rows(script, rng, strip.reach(n).row_high)
        script.step()
    script.end()
    return script, "Rows 408 and 409 arrive before the first step and must stay staged until frames 1 and 2 have left rows 0 and 1; steps of 1.5 rows then need two row writes in some gaps."


def case_error_headers():
    rng = random.Random(808)
    script = Script()
    strip = Strip(tilted_registers(rng, -1800, 16), flat_grid())
    strip.nodes = random_grid(rng, strip.registers["GRID_SHIFT"], (-300, 300), (-200, 200), 1, 0.5)
    assert strip.place_rows(1) and strip.place_windows(range(2), rng, inside_row=False)
    assert strip.reach(0).pixel_max[3] >= 64 * 16

    # Send malformed headers and writes to unused addresses
    script.word(0)
    script.word(0x05 << 56 | 0x1234)
    script.word(0xFF << 56 | (1 << 55) | 0xFFFF)
    script.word(fb.grid_header(17, 0))
    script.word(fb.grid_header(255, 2))
    script.word(fb.KIND_GRID << 56 | 0x101)
    for address in (0x0A, 0x0B, 0x10, 0xFF):
        script.word(fb.config_word(address, rng.getrandbits(32)))

    strip.send_setup(script, 2)
    high = strip.reach(0).row_high
    strip.send_rows(script, rng, high // 2)
    script.word(0x80 << 56)
    strip.send_rows(script, rng, high)
    script.step()
    script.word(fb.grid_header(0, 0))
    strip.feed(script, rng, 1)
    script.step()
    script.end()
    return script, "Eight malformed headers (kinds 0x00, 0x05, 0xFF and 0x80, GRID counts of 0 and past row 256), also between rows, and CONFIG writes to unused addresses; two whole frames follow, whose last lanes read past the end of 16-word rows."


def case_error_steps():
    rng = random.Random(909)
    script = Script()
    strip = Strip(tilted_registers(rng, 2500, 18), flat_grid())
    strip.set(STEP_X=97000)
    strip.nodes = random_grid(rng, strip.registers["GRID_SHIFT"], (-300, 300), (-200, 200), -2, 0.5)
    positions = [0, 1, 2, 4, 5]
    assert strip.place_rows(1) and strip.place_windows(positions, rng)

    # Step before any strip
    script.step()
    script.step()

    strip.send_setup(script, 6)
    strip.send_rows(script, rng, strip.reach(0).row_high)
    script.step()

    # Overrun: positions 1 and 2 are held, 3 is dropped
    strip.send_rows(script, rng, strip.reach(2).row_high)
    script.burst(3)

    # Stage position 4 follows the dropped step
    strip.feed(script, rng, 4)
    script.step()
    strip.feed(script, rng, 5)
    script.step()

    # Step past the frame count
    script.step()
    script.step()
    script.end()
    return script, "Two steps with no strip, a burst of three strobes (the third dropped), frames at positions 4 and 5 after the dropped step, and two steps past F = 6."


def case_error_strip():
    rng = random.Random(1010)
    script = Script()
    first = Strip(tilted_registers(rng, 3000, 18), flat_grid())
    first.nodes = random_grid(rng, first.registers["GRID_SHIFT"], (-300, 300), (-300, 300), 3, 0.5)
    assert first.place_rows(1) and first.place_windows(range(2), rng)
    second = Strip(tilted_registers(rng, -3000, 20), flat_grid())
    second.set(X0=second.registers["X0"] + 40 * PIXEL)
    second.nodes = random_grid(rng, second.registers["GRID_SHIFT"], (-300, 300), (-300, 300), -3, 0.5)
    assert second.place_rows(2) and second.place_windows(range(2), rng)

    first.send_setup(script, 2)
    first.send_rows(script, rng, first.reach(0).row_high)
    script.step()
    first.feed(script, rng, 1)
    script.step()

    # Configure and start the next strip while both frames are held
    second.send_setup(script, 2)
    second.send_rows(script, rng, second.reach(0).row_high)
    script.step()
    second.feed(script, rng, 1)
    script.step()
    script.end()
    return script, "A STRIP, with new registers, grid and row length, sent right after the last step of a strip whose two frames are still held; it must wait, and those frames keep the old configuration."


# Name, builder and the misses expected: 0, "some", or a list by LANES
CASES = [
    ("workload", case_workload, 0),
    ("random", case_random, 0),
    ("origins", case_origins, 0),
    ("limit_span", case_limit_span, 0),
    ("limit_beyond", case_limit_beyond, "some"),
    ("limit_tilt", case_limit_tilt, {64: "some", 32: 0, 16: 0}),
    ("limit_steep", case_limit_steep, "some"),
    ("limit_stretch", case_limit_stretch, "some"),
    ("limit_deep", case_limit_deep, "some"),
    ("limit_scale", case_limit_scale, "some"),
    ("limit_withheld", case_limit_withheld, "some"),
    ("limit_ring", case_limit_ring, 0),
    ("error_headers", case_error_headers, 0),
    ("error_steps", case_error_steps, 0),
    ("error_strip", case_error_strip, 0),
]


# Output

def folder_name(case, lanes):
    return case if lanes == 64 else f"{case}_l{lanes}"


def render(case, lanes, description, result):
    """Text of every file of one case folder."""
    frames = []
    for frame in result.frames:
        frames.extend(frame.beats())
    counts = [len(result.frames), result.beat_count, result.misses,
              result.step_errors, result.packet_errors]
    summary = "\n".join(
        f"frame {f.index}: strip {f.strip}, position {f.position}, {f.misses} misses"
        for f in result.frames)
    return {
        "generated.txt": (
            f"Generated by {COMMAND}; do not edit.\n"
            f"Case {case} for LANES = {lanes}.\n{description}\n\n"
            f"{summary}\n"
            f"final: {counts[0]} frames, {counts[1]} beats, {counts[2]} misses, "
            f"{counts[3]} step errors, {counts[4]} packet errors\n"),
        "lanes.txt": f"{lanes}\n",
        "script.hex": "".join(fb.encode_item(op, value) + "\n" for op, value in result.script),
        "frames.hex": "".join(beat + "\n" for beat in frames),
        "expect.hex": "".join(f"{value:08x}\n" for value in counts),
    }


def check_misses(lanes, expected, result):
    if isinstance(expected, dict):
        expected = expected[lanes]
    if expected == "some":
        return result.misses > 0
    return result.misses == expected


def same_result(first, second):
    if (first.misses, first.step_errors, first.packet_errors) != \
            (second.misses, second.step_errors, second.packet_errors):
        return False
    if len(first.frames) != len(second.frames):
        return False
    return all(a.misses == b.misses and np.array_equal(a.slices, b.slices)
               for a, b in zip(first.frames, second.frames))


def generate(name, builder, expected):
    """Files of every LANES variant of one case."""
    script, description = builder()
    outputs = {}
    for lanes in LANE_VARIANTS:
        early = fb.run_script(script.items, lanes, late=False)
        late = fb.run_script(script.items, lanes, late=True)
        if not same_result(early, late):
            raise SystemExit(f"{name} at {lanes} lanes depends on when frames start")
        if early.script != late.script:
            raise SystemExit(f"{name} at {lanes} lanes resolves its waits differently")
        if not check_misses(lanes, expected, early):
            raise SystemExit(f"{name} at {lanes} lanes has {early.misses} misses")
        outputs[folder_name(name, lanes)] = render(name, lanes, description, early)
        print(f"  {folder_name(name, lanes)}: {len(early.frames)} frames, "
              f"{early.misses} misses, {early.step_errors} step errors, "
              f"{early.packet_errors} packet errors", flush=True)
    return outputs


def main():
    parser = argparse.ArgumentParser(description="Generate the testbench cases into tests/cases.")
    parser.add_argument("--check", action="store_true",
                        help="compare with the files in tests/cases instead of writing them")
    parser.add_argument("--case", action="append", help="only this case (repeatable)")
    args = parser.parse_args()

    selected = [c for c in CASES if not args.case or c[0] in args.case]
    if args.case and len(selected) != len(args.case):
        raise SystemExit(f"unknown case in {args.case}")

    differences = []
    for name, builder, expected in selected:
        print(f"case {name}", flush=True)
        for folder, files in generate(name, builder, expected).items():
            for file_name, text in files.items():
                path = CASE_DIR / folder / file_name
                if args.check:
                    if not path.exists() or path.read_text() != text:
                        differences.append(str(path.relative_to(REPO)))
                else:
                    path.parent.mkdir(parents=True, exist_ok=True)
                    path.write_text(text)

    if not args.case:
        listing = "".join(folder_name(name, lanes) + "\n"
                          for name, _, _ in CASES for lanes in LANE_VARIANTS)
        index = CASE_DIR / "cases.txt"
        text = f"# Generated by {COMMAND}; do not edit.\n{listing}"
        if args.check:
            if not index.exists() or index.read_text() != text:
                differences.append(str(index.relative_to(REPO)))
        else:
            index.write_text(text)

    if args.check:
        for path in differences:
            print(f"differs: {path}")
        print(f"{len(differences)} files differ")
        return 1 if differences else 0
    return 0


if __name__ == "__main__":
    sys.exit(main())
