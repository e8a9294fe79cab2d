"""Aurochs-FB reference model"""

from collections import deque
from dataclasses import dataclass, field

import numpy as np

FRAME_ROWS = 384
QUARTERS = 4
SEGMENTS = FRAME_ROWS * QUARTERS
PARTITIONS = 4
LANES_MAX = 64
WINDOW_WORDS = 5
WINDOW_PIXELS = 64 * WINDOW_WORDS
RING_SLOTS = 204
RING_ROWS = 2 * RING_SLOTS
GRID_ROWS = 256
FAR_LANE = 3 * 256 + 63

KIND_CONFIG = 0x01
KIND_GRID = 0x02
KIND_ROW = 0x03
KIND_STRIP = 0x04

OP_WORD = 0x0
OP_STEP = 0x1
OP_BURST = 0x2
OP_WAIT = 0x3
OP_END = 0xF

MISS_LIMIT = (1 << 24) - 1
STEP_ERROR_LIMIT = (1 << 8) - 1
PACKET_ERROR_LIMIT = (1 << 8) - 1

MASK64 = (1 << 64) - 1

# Register map: address, name, width, signed
REGISTERS = {
    0x00: ("X0", 24, True),
    0x01: ("Y0", 24, True),
    0x02: ("STEP_X", 21, True),
    0x03: ("STEP_Y", 21, True),
    0x04: ("ROW_X", 21, True),
    0x05: ("ROW_Y", 21, True),
    0x06: ("COL_X", 21, True),
    0x07: ("COL_Y", 21, True),
    0x08: ("GRID_SHIFT", 4, False),
    0x09: ("ROW_WORDS", 7, False),
    0x0C: ("ORIGIN0", 16, False),
    0x0D: ("ORIGIN1", 16, False),
    0x0E: ("ORIGIN2", 16, False),
    0x0F: ("ORIGIN3", 16, False),
}
ADDRESS = {name: address for address, (name, _, _) in REGISTERS.items()}


class ScriptError(Exception):
    """A script that the testbench could not run as the model assumes."""


def wrap(value, bits):
    """Two's complement wrap of an int or an int64 array."""
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


def register_value(address, value):
    _, bits, signed = REGISTERS[address]
    value &= (1 << bits) - 1
    return wrap(value, bits) if signed else value


def reset_registers():
    registers = {name: 0 for name, _, _ in REGISTERS.values()}
    registers["ROW_WORDS"] = 1
    return registers


# Packet words

def config_word(address, value):
    return (KIND_CONFIG << 56) | ((address & 0xFF) << 48) | (value & 0xFFFFFFFF)


def grid_header(first_row, count):
    return (KIND_GRID << 56) | ((first_row & 0xFF) << 16) | (count & 0x1FF)


def node_word(west_x, west_y, east_x, east_y):
    return ((west_x & 0xFFFF) | ((west_y & 0xFFFF) << 16)
            | ((east_x & 0xFFFF) << 32) | ((east_y & 0xFFFF) << 48))


def row_header():
    return KIND_ROW << 56


def strip_word(frame_count):
    return (KIND_STRIP << 56) | (frame_count & 0xFFFFFF)


def row_words(pixels, count):
    """Split a row held as an integer (pixel j in bit j) into bitmap words."""
    return [(pixels >> (64 * k)) & MASK64 for k in range(count)]


# Ring addressing

def ring_location(row, window_word):
    """Bank and bank address of window word k of row y."""
    slot = (row >> 1) % RING_SLOTS
    linear = WINDOW_WORDS * slot + window_word
    bank = 2 * (row & 1) + (linear & 1)
    return bank, linear >> 1


# Segment base and step

_SEGMENT_ROW = np.repeat(np.arange(FRAME_ROWS, dtype=np.int64), QUARTERS)
_SEGMENT_QUARTER = np.tile(np.arange(QUARTERS, dtype=np.int64), FRAME_ROWS)


@dataclass
class Segments:
    base_x: np.ndarray
    base_y: np.ndarray
    step_x: np.ndarray
    step_y: np.ndarray


def segments(registers, nodes, position):
    """Base and step of the 1,536 segments of the frame at step position n.

    nodes is the working grid, shape (256, 4): west x, west y, east x, east y.
    """
    row = _SEGMENT_ROW
    quarter = _SEGMENT_QUARTER
    column = 64 * quarter

    # Nominal position, 18 fractional bits
    nominal_x = ((registers["X0"] << 10) + position * registers["STEP_X"]
                 + row * registers["ROW_X"] + column * registers["COL_X"])
    nominal_y = ((registers["Y0"] << 10) + position * registers["STEP_Y"]
                 + row * registers["ROW_Y"] + column * registers["COL_Y"])
    nominal_x = wrap(nominal_x >> 10, 24)
    nominal_y = wrap(nominal_y >> 10, 24)

    # Find the grid cell
    shift = registers["GRID_SHIFT"]
    cell = nominal_y >> (8 + shift)
    fraction = (nominal_y >> shift) & 255
    below = cell < 0
    cell[below] = 0
    fraction[below] = 0
    above = cell > GRID_ROWS - 2
    cell[above] = GRID_ROWS - 2
    fraction[above] = 255

    # Interpolate along the grid
    lower = nodes[cell]
    upper = nodes[cell + 1]
    edge = wrap(lower + (((upper - lower) * fraction[:, None]) >> 8), 16)
    west_x, west_y, east_x, east_y = edge.T

    # Interpolate across the band
    offset_x = wrap(west_x + (((east_x - west_x) * quarter) >> 4), 16)
    offset_y = wrap(west_y + (((east_y - west_y) * quarter) >> 4), 16)

    return Segments(
        base_x=wrap(nominal_x + offset_x, 24),
        base_y=wrap(nominal_y + offset_y, 24),
        step_x=wrap(registers["COL_X"] + (east_x - west_x), 21),
        step_y=wrap(registers["COL_Y"] + (east_y - west_y), 21),
    )


_LANE_OFFSET = (256 * np.arange(PARTITIONS, dtype=np.int64)[:, None]
                + np.arange(LANES_MAX, dtype=np.int64)[None, :])


def lane_pixels(segs):
    """Pixel column and row of every lane, shape (1536, 4, 64).

    The sums are exact, as the lanes compute them at full width.
    """
    pixel_x = ((segs.base_x[:, None, None] << 10)
               + _LANE_OFFSET[None] * segs.step_x[:, None, None]) >> 18
    pixel_y = ((segs.base_y[:, None, None] << 10)
               + _LANE_OFFSET[None] * segs.step_y[:, None, None]) >> 18
    return pixel_x, pixel_y


def lowest_row(segs):
    """Ylow: the lowest row that a frame with these segments can read."""
    reach = (segs.base_y << 10) + np.minimum(0, FAR_LANE * segs.step_y)
    return int((reach >> 18).min())


@dataclass
class Reach:
    """Pixels and rows that one frame touches, before any window or ring."""
    pixel_min: list
    pixel_max: list
    row_low: int
    row_high: int
    lowest: int


def frame_reach(registers, nodes, position):
    segs = segments(registers, nodes, position)
    pixel_x, pixel_y = lane_pixels(segs)
    return Reach(
        pixel_min=[int(v) for v in pixel_x.min(axis=(0, 2))],
        pixel_max=[int(v) for v in pixel_x.max(axis=(0, 2))],
        row_low=int(pixel_y.min()),
        row_high=int(pixel_y.max()),
        lowest=lowest_row(segs),
    )


# Frame build

@dataclass
class Frame:
    index: int
    strip: int
    position: int
    slices: np.ndarray = None
    misses: int = 0
    lowest: int = 0
    newest_row: int = None

    def beats(self):
        """Frame beats as 64-digit hex strings, bit 0 first from the right."""
        return ["".join(f"{int(word):016x}" for word in reversed(beat))
                for beat in self.slices]


def build_frame(registers, nodes, banks, newest_row, position, lanes):
    """Slices (1536, 4) of 64 bits, miss count and Ylow of one frame."""
    segs = segments(registers, nodes, position)
    pixel_x, pixel_y = lane_pixels(segs)
    origins = np.array([registers[f"ORIGIN{p}"] for p in range(PARTITIONS)],
                       dtype=np.int64)
    place = pixel_x - origins[None, :, None]

    # Split lanes into sub-cycles
    shape = (SEGMENTS, PARTITIONS, LANES_MAX // lanes, lanes)
    row = pixel_y.reshape(shape)
    place = place.reshape(shape)

    # Select the row pair and word pair
    pair_row = np.minimum(row[..., :1], row[..., -1:])
    pair_word = np.clip(np.minimum(place[..., :1], place[..., -1:]) >> 6, 0, 3)

    # Decide hits
    word = place >> 6
    hit = (row == pair_row) | (row == pair_row + 1)
    if newest_row is None:
        hit[...] = False
    else:
        hit &= (row >= newest_row - (RING_ROWS - 1)) & (row <= newest_row) & (row >= 0)
    hit &= (place >= 0) & (place < WINDOW_PIXELS)
    hit &= (word == pair_word) | (word == pair_word + 1)

    # Read the banks
    read_row = np.where(hit, row, 0)
    read_place = np.where(hit, place, 0)
    slot = (read_row >> 1) % RING_SLOTS
    linear = WINDOW_WORDS * slot + (read_place >> 6)
    bank = 2 * (read_row & 1) + (linear & 1)
    partition = np.arange(PARTITIONS)[None, :, None, None]
    data = banks[partition, bank, linear >> 1]
    bits = (data >> (read_place & 63).astype(np.uint64)) & np.uint64(1)
    bits = (bits.astype(np.uint8) & hit).reshape(SEGMENTS, PARTITIONS, LANES_MAX)

    slices = np.packbits(bits, axis=-1, bitorder="little").view("<u8")
    slices = slices.reshape(SEGMENTS, PARTITIONS)
    return slices, int(hit.size - np.count_nonzero(hit)), lowest_row(segs)


# Block

@dataclass
class Result:
    frames: list
    misses: int
    step_errors: int
    packet_errors: int
    script: list = field(default_factory=list)

    @property
    def beat_count(self):
        return len(self.frames) * SEGMENTS


@dataclass
class _Row:
    number: int | None
    remaining: int
    pixels: int = 0
    received: int = 0


class Block:
    """Transaction-level model of the block, driven by a case script.

    With late=False a frame that waits behind another starts as early as the
    protocol allows, so no row sent after its step is written before it.
    With late=True it starts as late as possible, after ingest has taken
    every word it can. The hardware lies between the two.
    """

    def __init__(self, lanes=64, late=False):
        if lanes not in (16, 32, 64):
            raise ValueError(f"LANES must be 16, 32 or 64, not {lanes}")
        self.lanes = lanes
        self.late = late

        self.shadow = reset_registers()
        self.working = reset_registers()
        self.grid = np.zeros((2, GRID_ROWS, 4), dtype=np.int64)
        self.grid_written = np.zeros((2, GRID_ROWS), dtype=bool)
        self.grid_current = 0

        self.strip_active = False
        self.strip = -1
        self.frame_total = 0
        self.position = 0

        self.banks = np.zeros((PARTITIONS, 4, 512), dtype=np.uint64)
        self.newest_row = None
        self.row_count = 0
        self.lowest = 0
        self.staged = deque()
        self.receiving = None
        self.grid_packet = None

        self.pending = deque()
        self.held = []
        self.frames = []

        self.misses = 0
        self.step_errors = 0
        self.packet_errors = 0

    # Ingest

    def _places_used(self):
        return len(self.staged) + (self.receiving is not None)

    def _strip_may_start(self):
        if not self.strip_active:
            return True
        return self.position >= self.frame_total and not self.held

    def _accept(self):
        """Take words until ingest blocks or runs dry."""
        while self.pending:
            word = self.pending[0]

            if self.receiving is not None:
                self._receive(word)
                self.pending.popleft()
                continue

            if self.grid_packet is not None:
                row, remaining = self.grid_packet
                half = 1 - self.grid_current
                self.grid[half, row] = [wrap((word >> (16 * k)) & 0xFFFF, 16) for k in range(4)]
                self.grid_written[half, row] = True
                self.grid_packet = (row + 1, remaining - 1) if remaining > 1 else None
                self.pending.popleft()
                continue

            kind = word >> 56
            if kind == KIND_CONFIG:
                address = (word >> 48) & 0xFF
                if address in REGISTERS:
                    value = register_value(address, word & 0xFFFFFFFF)
                    self.shadow[REGISTERS[address][0]] = value
            elif kind == KIND_GRID:
                first = (word >> 16) & 0xFF
                count = word & 0x1FF
                if count == 0 or first + count > GRID_ROWS:
                    self._packet_error()
                else:
                    self.grid_packet = (first, count)
            elif kind == KIND_ROW:
                # Once no strip can write it, a row that finds no place is taken and dropped
                finished = self._strip_may_start()
                if finished:
                    self._write_staged()
                if self._places_used() < 2:
                    self.receiving = _Row(self.row_count, self.working["ROW_WORDS"])
                    self.row_count += 1
                elif finished:
                    self.receiving = _Row(None, self.working["ROW_WORDS"])
                else:
                    return
                if self.receiving.remaining == 0:
                    self._stage()
            elif kind == KIND_STRIP:
                if not self._strip_may_start():
                    return
                self._write_staged()
                self._take_strip(word & 0xFFFFFF)
            else:
                self._packet_error()
            self.pending.popleft()

    def _receive(self, word):
        row = self.receiving
        row.pixels |= word << (64 * row.received)
        row.received += 1
        if row.received == row.remaining:
            self._stage()

    def _stage(self):
        if self.receiving.number is not None:
            self.staged.append(self.receiving)
        self.receiving = None

    def _packet_error(self):
        self.packet_errors = min(self.packet_errors + 1, PACKET_ERROR_LIMIT)

    def _take_strip(self, frame_total):
        self.staged.clear()
        self.working = dict(self.shadow)
        self.grid_current = 1 - self.grid_current
        self.strip_active = True
        self.strip += 1
        self.frame_total = frame_total
        self.position = 0
        self.newest_row = None
        self.row_count = 0
        self.lowest = 0

    # Row writes

    def _write_staged(self, limit=None):
        written = 0
        while self.strip_active and self.staged and (limit is None or written < limit):
            row = self.staged[0]
            if row.number > self.lowest + RING_ROWS - 1:
                break
            self._write_row(row)
            self.staged.popleft()
            written += 1
        return written

    def _write_row(self, row):
        for partition in range(PARTITIONS):
            origin = self.working[f"ORIGIN{partition}"]
            for window_word in range(WINDOW_WORDS):
                data = (row.pixels >> (origin + 64 * window_word)) & MASK64
                bank, address = ring_location(row.number, window_word)
                self.banks[partition, bank, address] = np.uint64(data)
        self.newest_row = row.number

    def _settle(self):
        """Let ingest and idle row writes run until neither can move."""
        while True:
            self._accept()
            if self.held or not self._write_staged():
                return

    # Frames

    def _start(self, frame):
        half = self.grid_current
        if not self.grid_written[half].all():
            raise ScriptError("a frame reads a grid that was not loaded in full")
        frame.slices, frame.misses, frame.lowest = build_frame(
            self.working, self.grid[half], self.banks, self.newest_row,
            frame.position, self.lanes)
        frame.newest_row = self.newest_row
        self.misses = min(self.misses + frame.misses, MISS_LIMIT)

    def _complete_issuing(self):
        frame = self.held.pop(0)
        self.lowest = frame.lowest

        # Write up to two rows in the gap
        self._write_staged(limit=2)
        if self.held:
            self._start(self.held[0])
        self._settle()

    def _strobe(self):
        if not self.strip_active or self.position >= self.frame_total:
            self.step_errors = min(self.step_errors + 1, STEP_ERROR_LIMIT)
        elif len(self.held) == 2:
            self.step_errors = min(self.step_errors + 1, STEP_ERROR_LIMIT)
        else:
            frame = Frame(len(self.frames), self.strip, self.position)
            self.frames.append(frame)
            self.held.append(frame)
            if len(self.held) == 1:
                self._start(frame)
        if self.strip_active:
            self.position += 1

    # Testbench waits

    def _wait_words(self):
        self._settle()
        while self.pending:
            if not self.held:
                raise ScriptError("ingest blocks with no frame in the block")
            self._complete_issuing()

    def _wait_beats(self, beats):
        """Advance until the testbench could have received this many beats."""
        if beats > len(self.frames) * SEGMENTS:
            raise ScriptError(f"waits for beat {beats} of {len(self.frames) * SEGMENTS}")
        started = -(-beats // SEGMENTS)
        finished = beats // SEGMENTS
        while self.held and (self.held[0].index < finished
                             or (len(self.held) > 1 and self.held[1].index < started)):
            self._complete_issuing()

    def _after_strobes(self):
        if not self.late and len(self.held) == 2:
            self._complete_issuing()

    def _drain(self):
        self._wait_words()
        while self.held:
            self._complete_issuing()

    def next_frame_threshold(self):
        """Beats to wait for so that every earlier frame has started."""
        return max(0, (len(self.frames) - 1) * SEGMENTS + 1)

    def idle_threshold(self):
        """Beats to wait for so that every earlier frame has left."""
        return len(self.frames) * SEGMENTS

    # Script

    def run(self, script):
        """Run a list of (op, value) items and return the expected output.

        A step or burst value of None or "idle" is resolved to the beat
        threshold for back-to-back or idle operation, and the resolved
        script is returned with the result.
        """
        resolved = []
        for op, value in script:
            if op == OP_WORD:
                self.pending.append(value & MASK64)
            elif op == OP_STEP:
                self._wait_words()
                value = self._threshold(value)
                self._wait_beats(value)
                self._strobe()
                self._after_strobes()
            elif op == OP_BURST:
                count, threshold = value
                self._wait_words()
                threshold = self._threshold(threshold)
                self._wait_beats(threshold)
                if self.held:
                    raise ScriptError("a burst must start while the block is idle")
                for _ in range(count):
                    self._strobe()
                self._after_strobes()
                value = (count, threshold)
            elif op == OP_WAIT:
                self._wait_words()
            elif op == OP_END:
                self._drain()
            else:
                raise ScriptError(f"unknown op {op}")
            resolved.append((op, value))
            if op == OP_END:
                break
        else:
            raise ScriptError("script has no end")

        return Result(self.frames, self.misses, self.step_errors,
                      self.packet_errors, resolved)

    def _threshold(self, value):
        if value is None:
            return self.next_frame_threshold()
        if value == "idle":
            return self.idle_threshold()
        return value


def run_script(script, lanes=64, late=False):
    return Block(lanes, late).run(script)


# Script files

def encode_item(op, value):
    if op == OP_WORD:
        payload = value & MASK64
    elif op == OP_STEP:
        payload = value & 0xFFFFFFFF
    elif op == OP_BURST:
        count, threshold = value
        payload = (count & 0xFFFF) | ((threshold & 0xFFFFFFFF) << 16)
    elif op == OP_WAIT:
        payload = value & 0xFFFFFFFF
    else:
        payload = 0
    return f"{op:x}{payload:016x}"


def decode_item(line):
    op = int(line[0], 16)
    payload = int(line[1:], 16)
    if op == OP_WORD:
        return op, payload
    if op == OP_BURST:
        return op, (payload & 0xFFFF, (payload >> 16) & 0xFFFFFFFF)
    if op in (OP_STEP, OP_WAIT):
        return op, payload & 0xFFFFFFFF
    return op, None


def read_script(path):
    with open(path) as handle:
        return [decode_item(line.strip()) for line in handle if line.strip()]
