"""Bit-exact reference model of the Corncrake-SIF image former."""

import math
from dataclasses import dataclass, field

LANES = 4
TILE_SIDE = 16
TILE_PIXELS = 256
IMAGE_SIDE = 32
IMAGE_PIXELS = 1024
WINDOW = 128
SAMPLE_BEATS = 128
PING_BEATS = 130
PHASE_BITS = 20
FULL_TABLE = 1024
PHASE_ENTRIES = 256
PIXEL_MAX = (1 << 32) - 1


def wrap(value, bits):
    """Two's complement wrap of an integer to a signed field."""
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def field_of(word, lsb, bits, signed=False):
    value = (word >> lsb) & ((1 << bits) - 1)
    return wrap(value, bits) if signed else value


def round_half_up(value):
    return math.floor(value + 0.5)


def phase_table(entries=PHASE_ENTRIES):
    """{c, s} pairs of a PHASE_ENTRIES table, taken from the 1,024-entry one."""
    if entries not in (256, 512, 1024):
        raise ValueError(f"PHASE_ENTRIES {entries} is not 256, 512 or 1,024")
    full = []
    for k in range(FULL_TABLE):
        angle = 2 * math.pi * k / FULL_TABLE
        cosine = 32767 * math.cos(angle)
        sine = 32767 * math.sin(angle)
        # A product this close to a half would make the rounding depend on
        # the floating-point library, so refuse it rather than guess.
        for product in (cosine, sine):
            if abs(product - math.floor(product) - 0.5) < 1e-6:
                raise ArithmeticError(f"entry {k} lies on a rounding tie")
        full.append((round_half_up(cosine), round_half_up(sine)))
    step = FULL_TABLE // entries
    return [full[k * step] for k in range(entries)]


@dataclass
class Config:
    x0: int = 0
    y0: int = 0
    pitch: int = 0
    phase_step: int = 0

    def request_fields(self):
        return (self.x0 & 0x3FFFF, self.y0 & 0x3FFFF, self.pitch & 0xFFFF, self.phase_step & 0xFFFF)


@dataclass
class Header:
    sx: int
    sy: int
    sz: int
    view: int
    weight: int
    starts: tuple
    view_last: bool
    image_last: bool

    @staticmethod
    def decode(beat0, beat1):
        return Header(
            sx=field_of(beat0, 0, 18, True),
            sy=field_of(beat0, 32, 18, True),
            sz=field_of(beat0, 64, 18, True),
            view=field_of(beat0, 96, 16),
            weight=field_of(beat0, 112, 16),
            starts=tuple(field_of(beat1, 16 * lane, 12) for lane in range(LANES)),
            view_last=bool((beat1 >> 64) & 1),
            image_last=bool((beat1 >> 65) & 1),
        )

    def beats(self):
        beat0 = ((self.sx & 0x3FFFF)
                 | (self.sy & 0x3FFFF) << 32
                 | (self.sz & 0x3FFFF) << 64
                 | (self.view & 0xFFFF) << 96
                 | (self.weight & 0xFFFF) << 112)
        beat1 = 0
        for lane, start in enumerate(self.starts):
            beat1 |= (start & 0xFFF) << (16 * lane)
        beat1 |= int(self.view_last) << 64 | int(self.image_last) << 65
        return beat0, beat1


@dataclass
class Beat:
    data: int
    user: bool = False
    last: bool = False
    gap: int = 0


def ping_beats(header, windows, gap=0):
    """The 130 beats of a well-formed ping. windows[lane][n] = (I, Q)."""
    beat0, beat1 = header.beats()
    beats = [Beat(beat0, user=True, gap=gap), Beat(beat1, user=True, gap=gap)]
    for j in range(SAMPLE_BEATS):
        lane = j % 4
        base = 4 * (j // 4)
        data = 0
        for i in range(4):
            sample_i, sample_q = windows[lane][base + i]
            data |= (sample_i & 0xFFFF) << (32 * i) | (sample_q & 0xFFFF) << (32 * i + 16)
        beats.append(Beat(data, last=(j == SAMPLE_BEATS - 1), gap=gap))
    return beats


def pixel_place(lane, pixel):
    """Image row and column of tile pixel p of lane L."""
    row = TILE_SIDE * (lane // 2) + pixel // TILE_SIDE
    column = TILE_SIDE * (lane % 2) + pixel % TILE_SIDE
    return row, column


def offsets(config, header, row, column):
    px = wrap(config.x0 + column * config.pitch, 18)
    py = wrap(config.y0 + row * config.pitch, 18)
    return wrap(px - header.sx, 18), wrap(py - header.sy, 18)


def pixel_range(config, header, lane, pixel):
    row, column = pixel_place(lane, pixel)
    dx, dy = offsets(config, header, row, column)
    return math.isqrt(dx * dx + dy * dy + header.sz * header.sz)


def footprint(config, header, lane):
    """Tile rows and columns in the lane's box (sets, in ascending order)."""
    reach = 64 * (header.starts[lane] + 127) - 1
    columns = []
    rows = []
    for index in range(TILE_SIDE):
        row, column = pixel_place(lane, index * TILE_SIDE + index)
        dx, dy = offsets(config, header, row, column)
        if abs(dx) <= reach:
            columns.append(index)
        if abs(dy) <= reach:
            rows.append(index)
    return rows, columns


def box_pixels(config, header, lane):
    """Tile pixels that the sequencer issues, in raster order over the box."""
    rows, columns = footprint(config, header, lane)
    if not rows or not columns:
        return []
    return [row * TILE_SIDE + column
            for row in range(rows[0], rows[-1] + 1)
            for column in range(columns[0], columns[-1] + 1)]


def pixel_update(config, header, lane, pixel, window, table):
    """(a, b) added to the pixel's accumulators, or None if dropped."""
    r = pixel_range(config, header, lane, pixel)
    position = r - 64 * header.starts[lane]
    index = position >> 6
    fraction = position & 63
    if not 0 <= index <= 126:
        return None
    bits = len(table).bit_length() - 1
    phase = (r * config.phase_step) & ((1 << PHASE_BITS) - 1)
    cosine, sine = table[phase >> (PHASE_BITS - bits)]
    near_i, near_q = window[index]
    far_i, far_q = window[index + 1]
    value_i = near_i + (((far_i - near_i) * fraction + 32) >> 6)
    value_q = near_q + (((far_q - near_q) * fraction + 32) >> 6)
    rotated_i = (value_i * cosine - value_q * sine + (1 << 14)) >> 15
    rotated_q = (value_i * sine + value_q * cosine + (1 << 14)) >> 15
    return rotated_i, rotated_q


@dataclass
class View:
    weight: int
    number: int
    image_last: bool
    accumulators: list


@dataclass
class Status:
    aborts: int = 0
    error: bool = False
    views: int = 0
    images: int = 0
    last_view: int = 0

    def words(self):
        return [self.aborts, int(self.error), self.views & 0xFFFF, self.images & 0xFFFF, self.last_view]


# The model has no notion of time. Hazards, stalls and drain timing never
# change a result, so the order of the accepted beats decides everything. The
# one exception is status bit 5 (stream throttled), which depends on how long
# beats wait, so the testbench predicts it from the ports instead.
@dataclass
class Block:
    """The block between two core resets: framing, lanes, views, combiner."""
    config: Config = field(default_factory=Config)
    phase_entries: int = PHASE_ENTRIES
    status: Status = field(default_factory=Status)
    images: list = field(default_factory=list)
    views: list = field(default_factory=list)
    committed: int = 0

    def __post_init__(self):
        self.table = phase_table(self.phase_entries)
        self.state = "header0"
        self.quiet = False
        self.beat0 = None
        self.header = None
        self.samples = []
        self.open_view = self._empty_accumulators()
        self.open_pings = 0
        self.filling = None

    @staticmethod
    def _empty_accumulators():
        return [[[0, 0] for _ in range(TILE_PIXELS)] for _ in range(LANES)]

    def configure(self, config):
        """A configuration write, served only while the block is idle."""
        self.config = config

    def clear_errors(self):
        """The side effect of a status read with command 3."""
        self.status.error = False
        self.status.aborts = 0

    # Framing
    def feed(self, beats):
        for beat in beats:
            self._beat(beat)

    def _beat(self, beat):
        if self.state == "discard" and beat.user:
            self.state = "header0"
        if self.state == "header0":
            if not beat.user:
                if not self.quiet:
                    self.status.error = True
                return
            if beat.last:
                self._abort(None)
                self.state = "discard"
                return
            self.beat0 = beat.data
            self.quiet = False
            self.state = "header1"
        elif self.state == "header1":
            if not beat.user or beat.last:
                self._abort(None)
                self.state = "discard"
                return
            self.header = Header.decode(self.beat0, beat.data)
            self.samples = []
            self.state = "samples"
        elif self.state == "samples":
            index = len(self.samples)
            if beat.user and beat.last:
                self._abort(self.header)
                self.state = "discard"
                return
            if beat.user:
                self._abort(self.header)
                self.state = "header0"
                self._beat(beat)
                return
            if beat.last and index < SAMPLE_BEATS - 1:
                self._abort(self.header)
                self.state = "header0"
                self.quiet = True
                return
            if not beat.last and index == SAMPLE_BEATS - 1:
                self._abort(self.header)
                self.state = "discard"
                return
            self.samples.append(beat.data)
            if beat.last:
                self._commit()
                self.state = "header0"

    def _abort(self, header):
        self.status.error = True
        self.status.aborts = min(self.status.aborts + 1, 255)
        if header is not None and (header.view_last or header.image_last):
            self._close_view(header)

    # Lanes
    def _commit(self):
        header = self.header
        windows = [[None] * WINDOW for _ in range(LANES)]
        for j, data in enumerate(self.samples):
            lane = j % 4
            for i in range(4):
                word = data >> (32 * i)
                windows[lane][4 * (j // 4) + i] = (wrap(word, 16), wrap(word >> 16, 16))
        for lane in range(LANES):
            accumulators = self.open_view[lane]
            for pixel in range(TILE_PIXELS):
                update = pixel_update(self.config, header, lane, pixel, windows[lane], self.table)
                if update is None:
                    continue
                accumulators[pixel][0] = wrap(accumulators[pixel][0] + update[0], 32)
                accumulators[pixel][1] = wrap(accumulators[pixel][1] + update[1], 32)
        self.committed += 1
        self.open_pings += 1
        if header.view_last or header.image_last:
            self._close_view(header)

    def _close_view(self, header):
        view = View(header.weight, header.view, header.image_last, self.open_view)
        self.open_view = self._empty_accumulators()
        self.open_pings = 0
        self.views.append(view)
        self._combine(view)

    # Combiner
    def _combine(self, view):
        first = self.filling is None
        if first:
            self.filling = [0] * IMAGE_PIXELS
        for lane in range(LANES):
            for pixel in range(TILE_PIXELS):
                value_i, value_q = view.accumulators[lane][pixel]
                power = value_i * value_i + value_q * value_q
                contribution = min((power * view.weight) >> 32, PIXEL_MAX)
                row, column = pixel_place(lane, pixel)
                place = IMAGE_SIDE * row + column
                if first:
                    self.filling[place] = contribution
                else:
                    self.filling[place] = min(self.filling[place] + contribution, PIXEL_MAX)
        self.status.views += 1
        self.status.last_view = view.number
        if view.image_last:
            self.images.append(self.filling)
            self.filling = None
            self.status.images += 1

    @property
    def idle(self):
        """No beat of a ping pending, no view open and no image partly filled."""
        return self.state in ("header0", "discard") and self.filling is None and self.open_pings == 0
