from dataclasses import dataclass, field

import numpy as np

CHANNELS = 16
TILE_SIDE = 32
BINS = 7
FRAC = 12
WEIGHT_ONE = 128
TILE_BEATS = 512
LEVELS = 4
BUFFERS_PER_LEVEL = 2
SLOTS_PER_LEVEL = 5
QUEUE_ENTRIES = 32

DEFAULT_THRESHOLDS = (12544, 50176, 200704)
DEFAULT_LEVEL_SHIFT = 0x00005432

EMPTY = 0
LOADING = 1
RESIDENT = 2


# DESCRIPTORS AND FILL HEADERS

@dataclass(frozen=True)
class Box:
    x0: int
    y0: int
    x1: int
    y1: int
    tag: int = 0
    seq: int = 0

    @classmethod
    def from_desc(cls, desc):
        fields = [(desc >> (16 * i)) & 0xFFFF for i in range(6)]
        return cls(*fields)

    def to_desc(self):
        desc = 0
        for i, value in enumerate((self.x0, self.y0, self.x1, self.y1, self.tag, self.seq)):
            desc |= (value & 0xFFFF) << (16 * i)
        return desc


@dataclass(frozen=True)
class TileHeader:
    level: int
    buffer: int
    tag: int
    origin_x: int
    origin_y: int

    @property
    def index(self):
        return BUFFERS_PER_LEVEL * self.level + self.buffer

    @classmethod
    def from_user(cls, user):
        return cls(level=(user >> 1) & 3,
                   buffer=(user >> 3) & 1,
                   tag=(user >> 4) & 0xFFFF,
                   origin_x=(user >> 20) & 0xFFFF,
                   origin_y=(user >> 36) & 0xFFFF)

    def to_user(self, first=1):
        return ((first & 1)
                | (self.level & 3) << 1
                | (self.buffer & 1) << 3
                | (self.tag & 0xFFFF) << 4
                | (self.origin_x & 0xFFFF) << 20
                | (self.origin_y & 0xFFFF) << 36)


# TILE DATA

def tile_beats(data):
    """Fill beats of a tile held as int8 [row][column][channel]."""
    raw = np.asarray(data, dtype=np.int8).view(np.uint8)
    beats = []
    for i in range(TILE_BEATS):
        row = i // 16
        column = 2 * (i % 16)
        pair = np.concatenate((raw[row, column], raw[row, column + 1]))
        beats.append(int.from_bytes(pair.tobytes(), "little"))
    return beats


def tile_from_beats(beats, channels=CHANNELS):
    data = np.zeros((TILE_SIDE, TILE_SIDE, channels), dtype=np.int8)
    for i, beat in enumerate(beats):
        row = i // 16
        column = 2 * (i % 16)
        raw = np.frombuffer(beat.to_bytes(2 * channels, "little"), dtype=np.int8)
        data[row, column] = raw[:channels]
        data[row, column + 1] = raw[channels:]
    return data


# LEVEL ASSIGNMENT

@dataclass(frozen=True)
class Assignment:
    illegal: bool
    level: int = 0
    shift: int = 0
    fx0: int = 0
    fy0: int = 0
    fx1: int = 0
    fy1: int = 0


def level_shift(shifts, level):
    return (shifts >> (4 * level)) & 7


def assign(box, thresholds=DEFAULT_THRESHOLDS, shifts=DEFAULT_LEVEL_SHIFT):
    if box.x1 <= box.x0 or box.y1 <= box.y0:
        return Assignment(illegal=True)

    width = box.x1 - box.x0
    height = box.y1 - box.y0
    area = width * height
    if area < thresholds[0]:
        level = 0
    elif area < thresholds[1]:
        level = 1
    elif area < thresholds[2]:
        level = 2
    else:
        level = 3

    shift = level_shift(shifts, level)
    limit = (TILE_SIDE - 1) << shift
    if width > limit or height > limit:
        return Assignment(illegal=True, level=level, shift=shift)

    scale = FRAC - shift
    return Assignment(illegal=False, level=level, shift=shift,
                      fx0=box.x0 << scale, fy0=box.y0 << scale,
                      fx1=box.x1 << scale, fy1=box.y1 << scale)


def contains(header, assignment):
    left = header.origin_x << FRAC
    top = header.origin_y << FRAC
    right = (header.origin_x + TILE_SIDE - 1) << FRAC
    bottom = (header.origin_y + TILE_SIDE - 1) << FRAC
    return (left <= assignment.fx0 and assignment.fx1 <= right
            and top <= assignment.fy0 and assignment.fy1 <= bottom)


# SAMPLING AND INTERPOLATION

def local_box(assignment, header):
    left = header.origin_x << FRAC
    top = header.origin_y << FRAC
    return (assignment.fx0 - left, assignment.fy0 - top,
            assignment.fx1 - left, assignment.fy1 - top)


def sample_positions(start, end):
    """Position and weight of the two samples in each of the seven bins along one axis."""
    step = (end - start) // 28
    positions = []
    for bin_index in range(BINS):
        pair = []
        for sub in range(2):
            point = start + (4 * bin_index + 2 * sub + 1) * step
            pair.append((point >> FRAC, (point >> 5) & 127))
        positions.append(pair)
    return positions


def bilinear(tile, iy, ix, ay, ax):
    p00 = tile[iy, ix].astype(np.int64)
    p01 = tile[iy, ix + 1].astype(np.int64)
    p10 = tile[iy + 1, ix].astype(np.int64)
    p11 = tile[iy + 1, ix + 1].astype(np.int64)
    return (p00 * (WEIGHT_ONE - ax) * (WEIGHT_ONE - ay)
            + p01 * ax * (WEIGHT_ONE - ay)
            + p10 * (WEIGHT_ONE - ax) * ay
            + p11 * ax * ay)


def round_half_even(total, shift=16):
    """total / 2**shift rounded half to even, for a Python int."""
    quotient = total >> shift
    remainder = total - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def requantize(totals):
    return np.array([round_half_even(int(t)) for t in totals], dtype=np.int64)


def crop(assignment, header, tile):
    """The 49 result words of a legal box as int [bin][channel]."""
    lx0, ly0, lx1, ly1 = local_box(assignment, header)
    columns = sample_positions(lx0, lx1)
    rows = sample_positions(ly0, ly1)
    bins = []
    for by in range(BINS):
        for bx in range(BINS):
            total = np.zeros(tile.shape[2], dtype=np.int64)
            for sy in range(2):
                for sx in range(2):
                    iy, ay = rows[by][sy]
                    ix, ax = columns[bx][sx]
                    total += bilinear(tile, iy, ix, ay, ax)
            bins.append(requantize(total))
    result = np.array(bins, dtype=np.int64)
    assert result.min() >= -128 and result.max() <= 127
    return result


# RESULT PACKETS

@dataclass(frozen=True)
class Beat:
    data: int
    last: int
    user: int

    def word(self):
        """{res_tuser[33:0], res_tlast, res_tdata[127:0]}"""
        return (self.user << 129) | (self.last << 128) | self.data


def result_user(box, first, error):
    return (box.seq & 0xFFFF) | (box.tag & 0xFFFF) << 16 | (first & 1) << 32 | (error & 1) << 33


def pack_word(channels):
    raw = np.asarray(channels, dtype=np.int64).astype(np.int8).view(np.uint8)
    return int.from_bytes(raw.tobytes(), "little")


def unpack_word(word, channels=CHANNELS):
    return np.frombuffer(word.to_bytes(channels, "little"), dtype=np.int8).astype(np.int64)


def packet(box, result):
    if result is None:
        return [Beat(data=0, last=1, user=result_user(box, first=1, error=1))]
    beats = []
    for index, channels in enumerate(result):
        beats.append(Beat(data=pack_word(channels),
                          last=int(index == len(result) - 1),
                          user=result_user(box, first=int(index == 0), error=0)))
    return beats


# TILE DIRECTORY AND BOX QUEUE

@dataclass
class Buffer:
    state: int = EMPTY
    header: TileHeader = None
    data: np.ndarray = None
    references: int = 0


@dataclass
class Entry:
    box: Box
    order: int
    assignment: Assignment
    buffer: int = None
    issued: bool = False
    result: list = None


@dataclass
class Engine:
    """Transaction-level engine: slices, fills and the consumer take no time.

    Each call stands for one transfer at a port, in port order. After every
    call the engine runs until nothing more can happen, so the outcome is the
    one that any timing of the slices and fills reaches for the same port order.
    """
    thresholds: tuple = DEFAULT_THRESHOLDS
    shifts: int = DEFAULT_LEVEL_SHIFT
    close: int = 0
    buffers: list = field(default_factory=lambda: [Buffer() for _ in range(LEVELS * BUFFERS_PER_LEVEL)])
    arrivals: list = field(default_factory=list)
    levels: list = field(default_factory=lambda: [[] for _ in range(LEVELS)])
    slots: list = field(default_factory=lambda: [0] * LEVELS)
    fill_requests: list = field(default_factory=list)
    waiting_tiles: list = field(default_factory=list)
    waiting_boxes: list = field(default_factory=list)
    released: list = field(default_factory=list)
    illegal_count: int = 0
    tile_count: int = 0
    accepted: int = 0

    # ports

    def send_box(self, box):
        self.waiting_boxes.append(box)
        self._settle()

    def send_tile(self, header, data):
        self.waiting_tiles.append((header, np.asarray(data, dtype=np.int8)))
        self._settle()

    def write_close(self, mask):
        self.close = mask & 0xFF
        self._settle()

    # observation

    def beats(self):
        return [beat for _, beats in self.released for beat in beats]

    def stuck(self):
        return [entry.box for entry in self.arrivals]

    def fill_held(self):
        return bool(self.fill_requests)

    def queued(self):
        return sum(1 for entries in self.levels for entry in entries if not entry.issued)

    # steps

    def _settle(self):
        while self._step():
            pass

    def _step(self):
        return (self._accept_tile() or self._accept_box() or self._grant()
                or self._bind() or self._issue() or self._release())

    def _accept_tile(self):
        if not self.waiting_tiles or self.fill_requests:
            return False
        self.fill_requests.append(self.waiting_tiles.pop(0))
        return True

    def _accept_box(self):
        if not self.waiting_boxes or self.queued() >= QUEUE_ENTRIES:
            return False
        box = self.waiting_boxes.pop(0)
        entry = Entry(box=box, order=self.accepted, assignment=assign(box, self.thresholds, self.shifts))
        self.accepted += 1
        self.arrivals.append(entry)
        if entry.assignment.illegal:
            self.illegal_count += 1
            entry.result = packet(box, None)
        else:
            entries = self.levels[entry.assignment.level]
            entries.append(entry)
            if all(older.buffer is not None for older in entries[:-1]):
                self._try_bind(entry)
        return True

    def _grant(self):
        if not self.fill_requests:
            return False
        header, data = self.fill_requests[0]
        buffer = self.buffers[header.index]
        if buffer.references or buffer.state == LOADING:
            return False
        self.fill_requests.pop(0)
        buffer.state = RESIDENT
        buffer.header = header
        buffer.data = data
        self.tile_count += 1
        return True

    def _candidates(self, entry):
        level = entry.assignment.level
        found = []
        for buffer_bit in range(BUFFERS_PER_LEVEL):
            index = BUFFERS_PER_LEVEL * level + buffer_bit
            buffer = self.buffers[index]
            if buffer.state == EMPTY or (self.close >> index) & 1:
                continue
            if any(request.index == index for request, _ in self.fill_requests):
                continue
            if buffer.header.tag != entry.box.tag or not contains(buffer.header, entry.assignment):
                continue
            found.append((buffer.state != RESIDENT, buffer_bit, index))
        return sorted(found)

    def _try_bind(self, entry):
        found = self._candidates(entry)
        if not found:
            return False
        index = found[0][2]
        entry.buffer = index
        self.buffers[index].references += 1
        return True

    def _bind(self):
        for entries in self.levels:
            for entry in entries:
                if entry.buffer is None:
                    if self._try_bind(entry):
                        return True
                    break
        return False

    def _issue(self):
        for level, entries in enumerate(self.levels):
            for entry in entries:
                if entry.issued:
                    continue
                if entry.buffer is None or self.slots[level] >= SLOTS_PER_LEVEL:
                    break
                buffer = self.buffers[entry.buffer]
                if buffer.state != RESIDENT:
                    break
                entry.issued = True
                self.slots[level] += 1
                result = crop(entry.assignment, buffer.header, buffer.data)
                entry.result = packet(entry.box, result)
                buffer.references -= 1
                return True
        return False

    def _release(self):
        if not self.arrivals or self.arrivals[0].result is None:
            return False
        entry = self.arrivals.pop(0)
        if not entry.assignment.illegal:
            level = entry.assignment.level
            self.levels[level].remove(entry)
            self.slots[level] -= 1
        self.released.append((entry.box, entry.result))
        return True
