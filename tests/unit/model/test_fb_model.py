"""Reference model self-tests"""

import random
import subprocess
import sys
import unittest
from pathlib import Path

import numpy as np

REPO = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(REPO / "model"))

import fb_model as fb  # noqa: E402

ONE = 1 << 18


def registers(**changes):
    values = fb.reset_registers()
    values.update({"STEP_Y": ONE, "ROW_Y": ONE, "COL_X": ONE, "GRID_SHIFT": 2, "ROW_WORDS": 16})
    values.update(changes)
    return values


def setup_words(values, nodes, frame_total):
    items = [(fb.OP_WORD, fb.config_word(fb.ADDRESS[name], value)) for name, value in values.items()]
    items.append((fb.OP_WORD, fb.grid_header(0, fb.GRID_ROWS)))
    items += [(fb.OP_WORD, fb.node_word(*map(int, node))) for node in nodes]
    items.append((fb.OP_WORD, fb.strip_word(frame_total)))
    return items


def row_items(pixels, count):
    items = [(fb.OP_WORD, fb.row_header())]
    items += [(fb.OP_WORD, word) for word in fb.row_words(pixels, count)]
    return items


def reference_lane(values, nodes, rows, newest, position, row, quarter, partition, lane, lanes):
    """One lane worked from the interface text, with plain integers."""
    def wrap(value, bits):
        value &= (1 << bits) - 1
        return value - (1 << bits) if value >> (bits - 1) else value

    def pixel(m, r, q):
        column = 64 * q
        nominal_x = (values["X0"] << 10) + position * values["STEP_X"] + r * values["ROW_X"] + column * values["COL_X"]
        nominal_y = (values["Y0"] << 10) + position * values["STEP_Y"] + r * values["ROW_Y"] + column * values["COL_Y"]
        u = wrap(nominal_y >> 10, 24)
        shift = values["GRID_SHIFT"]
        g = u >> (8 + shift)
        f = (u >> shift) & 255
        if g < 0:
            g, f = 0, 0
        if g > 254:
            g, f = 254, 255
        edge = [wrap(int(nodes[g][k]) + (((int(nodes[g + 1][k]) - int(nodes[g][k])) * f) >> 8), 16) for k in range(4)]
        west_x, west_y, east_x, east_y = edge
        offset_x = wrap(west_x + (((east_x - west_x) * q) >> 4), 16)
        offset_y = wrap(west_y + (((east_y - west_y) * q) >> 4), 16)
        base_x = wrap(wrap(nominal_x >> 10, 24) + offset_x, 24)
        base_y = wrap(wrap(nominal_y >> 10, 24) + offset_y, 24)
        step_x = wrap(values["COL_X"] + east_x - west_x, 21)
        step_y = wrap(values["COL_Y"] + east_y - west_y, 21)
        return ((base_x << 10) + m * step_x) >> 18, ((base_y << 10) + m * step_y) >> 18

    origin = values[f"ORIGIN{partition}"]
    first = lane - lane % lanes
    last = first + lanes - 1
    x_first, y_first = pixel(256 * partition + first, row, quarter)
    x_last, y_last = pixel(256 * partition + last, row, quarter)
    x, y = pixel(256 * partition + lane, row, quarter)
    pair_row = min(y_first, y_last)
    pair_word = min(max(min(x_first - origin, x_last - origin) >> 6, 0), 3)
    place = x - origin
    hit = (y in (pair_row, pair_row + 1)
           and newest is not None and newest - 407 <= y <= newest and y >= 0
           and 0 <= place < 320
           and (place >> 6) in (pair_word, pair_word + 1))
    if not hit:
        return 0, False
    return (rows[y] >> (origin + place)) & 1, True


class HandWorked(unittest.TestCase):
    def test_lane_position(self):
        values = registers(X0=2688, Y0=832, STEP_X=32768, ROW_X=-2048, COL_X=ONE + 1024, COL_Y=2048)
        nodes = np.zeros((256, 4), dtype=np.int64)
        segs = fb.segments(values, nodes, 2)
        index = 3 * 4 + 1

        # Row 3, quarter 1, no warp
        self.assertEqual(int(segs.base_x[index]), 19194)
        self.assertEqual(int(segs.base_y[index]), 2240)
        pixel_x, pixel_y = fb.lane_pixels(segs)
        self.assertEqual(int(pixel_x[index, 2, 5]), 593)
        self.assertEqual(int(pixel_y[index, 2, 5]), 12)

        # Same lane with a warp: cell 2, fraction 48
        nodes[2] = [-300, 100, 500, -50]
        nodes[3] = [-100, 36, 340, -50]
        segs = fb.segments(values, nodes, 2)
        self.assertEqual(int(segs.base_x[index]), 18976)
        self.assertEqual(int(segs.base_y[index]), 2319)
        self.assertEqual(int(segs.step_x[index]), 263901)
        self.assertEqual(int(segs.step_y[index]), 1910)
        pixel_x, pixel_y = fb.lane_pixels(segs)
        self.assertEqual(int(pixel_x[index, 2, 5]), 594)
        self.assertEqual(int(pixel_y[index, 2, 5]), 12)

    def test_grid_clamp(self):
        values = registers(Y0=-5 * 256, ROW_Y=0, COL_Y=0, STEP_Y=0)
        nodes = np.zeros((256, 4), dtype=np.int64)
        nodes[0] = [7, 0, 7, 0]
        nodes[254] = [100, 0, 100, 0]
        nodes[255] = [356, 0, 356, 0]
        segs = fb.segments(values, nodes, 0)
        self.assertEqual(int(segs.base_x[0]), 7)

        # Cell 300 clamps to 254 with fraction 255
        values["Y0"] = 1200 * 256
        segs = fb.segments(values, nodes, 0)
        self.assertEqual(int(segs.base_x[0]), 100 + 255)

    def test_lowest_row(self):
        values = registers(Y0=20 * 256, COL_Y=-4096)
        segs = fb.segments(values, np.zeros((256, 4), dtype=np.int64), 0)

        # Lane 831 of row 0, quarter 3 lies at 20 - 3 - 831/64 = 4.02
        self.assertEqual(fb.lowest_row(segs), 4)
        self.assertEqual(int(fb.lane_pixels(segs)[1].min()), 4)

    def test_ring_location(self):
        self.assertEqual(fb.ring_location(411, 3), (2, 4))
        self.assertEqual(fb.ring_location(406, 4), (1, 509))
        self.assertEqual(fb.ring_location(0, 0), (0, 0))
        self.assertEqual(fb.ring_location(408, 1), (1, 0))

    def test_window_write(self):
        block = fb.Block()
        block.working["ORIGIN1"] = 70
        pixels = random.Random(5).getrandbits(1024)
        block._write_row(fb._Row(411, 16, pixels))

        # Window word 3 of partition 1 holds pixels 262 to 325
        expected = (pixels >> 262) & fb.MASK64
        self.assertEqual(int(block.banks[1, 2, 4]), expected)
        self.assertEqual(block.newest_row, 411)

    def test_window_misses(self):
        values = registers(ORIGIN0=0, ORIGIN1=256, ORIGIN2=512, ORIGIN3=778)
        nodes = np.zeros((256, 4), dtype=np.int64)
        script = setup_words(values, nodes, 1)
        for _ in range(384):
            script += row_items((1 << 1024) - 1, 16)
        script += [(fb.OP_STEP, None), (fb.OP_END, None)]
        result = fb.run_script(script)

        # Partition 3 lanes 0 to 9 of quarter 0 lie left of the window
        self.assertEqual(result.misses, 10 * 384)
        beat = result.frames[0].beats()[4 * 5]
        self.assertEqual(beat, "fffffffffffffc00" + "f" * 48)
        self.assertEqual(result.frames[0].beats()[4 * 5 + 1], "f" * 64)

    def test_row_misses(self):
        values = registers(ORIGIN0=0, ORIGIN1=256, ORIGIN2=512, ORIGIN3=778)
        nodes = np.zeros((256, 4), dtype=np.int64)
        script = setup_words(values, nodes, 1)
        for _ in range(383):
            script += row_items((1 << 1024) - 1, 16)
        script += [(fb.OP_STEP, None), (fb.OP_END, None)]
        result = fb.run_script(script)

        # Row 383 was withheld: its 1,024 lanes miss, 10 of them already did
        self.assertEqual(result.misses, 10 * 384 + 1024 - 10)
        self.assertEqual(result.frames[0].beats()[4 * 383 + 2], "0" * 64)

    def test_evicted_rows(self):
        values = registers(Y0=32 * 256, STEP_Y=-4 * ONE, ORIGIN1=256, ORIGIN2=512, ORIGIN3=768)
        script = setup_words(values, np.zeros((256, 4), dtype=np.int64), 9)
        for _ in range(410):
            script += row_items((1 << 1024) - 1, 16)
        script.append((fb.OP_STEP, "idle"))
        for _ in range(4):
            script += row_items((1 << 1024) - 1, 16)
        script += [(fb.OP_STEP, "idle")] * 8 + [(fb.OP_END, None)]
        result = fb.run_script(script)

        # Frame 0 lacks rows 408 to 415; rows 0 to 5 are gone once 408 to 413 are in
        misses = [frame.misses for frame in result.frames]
        self.assertEqual(misses, [8 * 1024] + [0] * 6 + [2 * 1024, 6 * 1024])
        self.assertEqual([frame.newest_row for frame in result.frames], [407] + [413] * 8)


class Protocol(unittest.TestCase):
    def strip_script(self, frame_total, rows=400, first_row=1):
        values = registers(Y0=256 * first_row, ORIGIN1=256, ORIGIN2=512, ORIGIN3=768)
        nodes = np.zeros((256, 4), dtype=np.int64)
        script = setup_words(values, nodes, frame_total)
        for y in range(rows):
            script += row_items(y * 0x9E3779B97F4A7C15, 16)
        return script

    def test_step_table(self):
        script = [(fb.OP_STEP, None)] + self.strip_script(6)
        script += [(fb.OP_BURST, (3, "idle")), (fb.OP_STEP, None), (fb.OP_STEP, None),
                   (fb.OP_STEP, None), (fb.OP_STEP, None), (fb.OP_END, None)]
        result = fb.run_script(script)

        # One error without a strip, one for the overrun, one past F
        self.assertEqual(result.step_errors, 3)
        self.assertEqual([f.position for f in result.frames], [0, 1, 3, 4, 5])
        self.assertEqual(result.misses, 0)
        steps = [value for op, value in result.script if op in (fb.OP_STEP, fb.OP_BURST)]
        self.assertEqual(steps[0], 0)
        self.assertEqual(steps[1], (3, 0))
        self.assertEqual(steps[2], fb.SEGMENTS + 1)

    def test_packet_errors(self):
        script = [(fb.OP_WORD, 0x07 << 56), (fb.OP_WORD, fb.grid_header(3, 0)),
                  (fb.OP_WORD, fb.grid_header(200, 57)), (fb.OP_WORD, fb.grid_header(255, 1)),
                  (fb.OP_WORD, fb.node_word(1, 2, 3, 4))]
        script += [(fb.OP_WORD, fb.config_word(0x00, 0xAB800001)), (fb.OP_WORD, fb.config_word(0x09, 0xFFFFFFC5)),
                   (fb.OP_WORD, fb.config_word(0x0A, 0x12345678)), (fb.OP_END, None)]
        block = fb.Block()
        result = block.run(script)
        self.assertEqual(result.packet_errors, 3)
        self.assertEqual(block.shadow["X0"], -(1 << 23) + 1)
        self.assertEqual(block.shadow["ROW_WORDS"], 0x45)
        self.assertEqual(list(block.grid[1, 255]), [1, 2, 3, 4])

    def test_rows_held_by_lowest(self):
        script = self.strip_script(2, rows=410, first_row=0)
        script += [(fb.OP_STEP, None), (fb.OP_STEP, None), (fb.OP_END, None)]

        # Rows 408 and 409 would evict rows 0 and 1, which frame 0 reads
        for late in (False, True):
            result = fb.run_script(script, late=late)
            self.assertEqual([f.newest_row for f in result.frames], [407, 407])
            self.assertEqual(result.misses, 0)

    def test_strip_waits_for_frames(self):
        second = registers(Y0=512, X0=3000, COL_Y=1000, ROW_WORDS=18)
        nodes = np.full((256, 4), 40, dtype=np.int64)
        tail = setup_words(second, nodes, 1)
        for y in range(400):
            tail += row_items(y * 0x51ED270B27A4B1F3, 18)
        tail += [(fb.OP_STEP, None), (fb.OP_END, None)]
        steps = [(fb.OP_STEP, None), (fb.OP_STEP, None)]

        # Send STRIP while both frames are held
        held = fb.run_script(self.strip_script(2) + steps + tail)
        first = fb.run_script(self.strip_script(2) + steps + [(fb.OP_END, None)])
        second = fb.run_script(tail)
        self.assertEqual([f.strip for f in held.frames], [0, 0, 1])
        for a, b in zip(held.frames, first.frames + second.frames):
            self.assertTrue(np.array_equal(a.slices, b.slices))
        self.assertEqual(held.misses, first.misses + second.misses)

    def test_deadlock_reported(self):
        script = self.strip_script(1, rows=411) + [(fb.OP_STEP, None), (fb.OP_END, None)]
        with self.assertRaises(fb.ScriptError):
            fb.run_script(script)

    def test_rows_past_finished_strip(self):
        nodes = np.zeros((256, 4), dtype=np.int64)
        first = registers(STEP_Y=2 * ONE, ORIGIN1=256, ORIGIN2=512, ORIGIN3=768)
        script = setup_words(first, nodes, 24)
        for y in range(408):
            script += row_items(y * 0x9E3779B97F4A7C15, 16)
        script.append((fb.OP_BURST, (24, "idle")))
        for y in range(408, 430):
            script += row_items(y * 0x9E3779B97F4A7C15, 16)
        second = registers(X0=256 * 5, ROW_WORDS=17, ORIGIN0=5, ORIGIN1=261, ORIGIN2=517, ORIGIN3=773)
        tail = setup_words(second, nodes, 2)
        for y in range(390):
            tail += row_items(y * 0x51ED270B27A4B1F3, 17)
        tail += [(fb.OP_STEP, None), (fb.OP_STEP, None), (fb.OP_END, None)]

        # Rows 412 to 429 are dropped once all 24 steps have come, and the next strip starts clean
        for late in (False, True):
            both = fb.run_script(script + tail, late=late)
            alone = fb.run_script(tail, late=late)
            self.assertEqual(both.step_errors, 22)
            self.assertEqual([f.strip for f in both.frames], [0, 0, 1, 1])
            self.assertEqual([f.newest_row for f in both.frames[:2]], [407, 407])
            for a, b in zip(both.frames[2:], alone.frames):
                self.assertTrue(np.array_equal(a.slices, b.slices))
            self.assertEqual((both.misses, both.packet_errors), (0, 0))

    def test_rows_before_strip(self):
        values = registers(ORIGIN1=256, ORIGIN2=512, ORIGIN3=768)
        setup = setup_words(values, np.zeros((256, 4), dtype=np.int64), 2)
        early = [row_items(y * 0x2545F4914F6CDD1D, 1) for y in range(5)]
        rows = []
        for y in range(390):
            rows += row_items(y * 0x9E3779B97F4A7C15, 16)
        rows += [(fb.OP_STEP, None), (fb.OP_STEP, None), (fb.OP_END, None)]

        # Five one-word rows with no strip, the CONFIG after the second, are never written
        script = early[0] + early[1] + setup[:-1] + early[2] + early[3] + early[4] + setup[-1:] + rows
        result = fb.run_script(script)
        plain = fb.run_script(setup + rows)
        self.assertEqual(len(result.frames), 2)
        for a, b in zip(result.frames, plain.frames):
            self.assertTrue(np.array_equal(a.slices, b.slices))
        self.assertEqual((result.misses, result.step_errors, result.packet_errors), (0, 0, 0))

        # No row reaches the banks before the STRIP
        block = fb.Block()
        block.run(early[0] + early[1] + setup[:-1] + early[2] + early[3] + early[4] + [(fb.OP_END, None)])
        self.assertFalse(block.banks.any())
        self.assertEqual(len(block.staged), 2)


class AgainstReference(unittest.TestCase):
    def test_random_lanes(self):
        rng = random.Random(17)
        for lanes in (64, 32, 16):
            values = registers(
                X0=rng.randint(4000, 9000), Y0=rng.randint(0, 600),
                STEP_X=rng.randint(-9000, 9000), STEP_Y=ONE + rng.randint(-4000, 4000),
                ROW_X=rng.randint(-6000, 6000), ROW_Y=ONE + rng.randint(-400, 400),
                COL_X=ONE + rng.randint(-5000, 5000), COL_Y=rng.randint(-5000, 5000),
                GRID_SHIFT=rng.randint(0, 5), ROW_WORDS=18,
                ORIGIN0=rng.randint(0, 40), ORIGIN1=rng.randint(250, 300),
                ORIGIN2=rng.randint(500, 560), ORIGIN3=rng.randint(760, 820))
            nodes = np.array([[rng.randint(-900, 900) for _ in range(4)] for _ in range(256)])
            rows = {y: rng.getrandbits(64 * 18) for y in range(405)}
            script = setup_words(values, nodes, 2)
            for y in range(405):
                script += row_items(rows[y], 18)
            script += [(fb.OP_STEP, None), (fb.OP_STEP, None), (fb.OP_END, None)]
            result = fb.run_script(script, lanes)
            self.assertGreater(result.misses, 0)

            # Compare sampled lanes, misses included
            for frame in result.frames:
                for _ in range(3000):
                    row, quarter = rng.randrange(384), rng.randrange(4)
                    partition, lane = rng.randrange(4), rng.randrange(64)
                    bit, _ = reference_lane(values, nodes, rows, frame.newest_row, frame.position,
                                            row, quarter, partition, lane, lanes)
                    word = int(frame.slices[4 * row + quarter, partition])
                    self.assertEqual((word >> lane) & 1, bit, (lanes, frame.position, row, quarter, partition, lane))


class Cases(unittest.TestCase):
    def test_committed_case(self):
        folder = REPO / "tests" / "cases" / "limit_beyond"
        result = fb.run_script(fb.read_script(folder / "script.hex"), int((folder / "lanes.txt").read_text()))
        beats = [beat for frame in result.frames for beat in frame.beats()]
        self.assertEqual(beats, (folder / "frames.hex").read_text().split())
        expect = [int(v, 16) for v in (folder / "expect.hex").read_text().split()]
        self.assertEqual(expect, [len(result.frames), result.beat_count, result.misses,
                                  result.step_errors, result.packet_errors])

    def test_cases_current(self):
        check = subprocess.run([sys.executable, str(REPO / "model" / "gen_cases.py"), "--check"],
                               capture_output=True, text=True)
        self.assertEqual(check.returncode, 0, check.stdout[-2000:] + check.stderr[-2000:])


if __name__ == "__main__":
    unittest.main(verbosity=2)
