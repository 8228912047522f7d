"""Cringle-SM reference model"""

from collections import deque
from dataclasses import dataclass, field

BAND = 27
INF = 65535
MAX_POINTS = 256
ROW_MODULUS = 2048

MATCH, LEFT_OCCLUDED, RIGHT_SKIPPED = 0, 1, 2
ADVANCE_BIT = 62


# Edge points

@dataclass(frozen=True)
class Point:
    gradient: int
    polarity: int
    orientation: int
    column: int


def pack_point(point):
    return ((point.gradient & 0x7FF) << 21 | (point.polarity & 1) << 20
            | (point.orientation & 0x3F) << 14 | (point.column & 0x3FFF))


def unpack_point(data):
    return Point(gradient=(data >> 21) & 0x7FF, polarity=(data >> 20) & 1,
                 orientation=(data >> 14) & 0x3F, column=data & 0x3FFF)


def is_null(data):
    return (data >> 21) & 0x7FF == 0


# Match beats

@dataclass(frozen=True)
class Match:
    row: int
    column: int
    disparity: int
    cost: int
    valid: int


def pack_match(match):
    return ((match.row & 0x7FF) << 37 | (match.column & 0x3FFF) << 23
            | (match.disparity & 0xFFF) << 11 | (match.cost & 0x3FF) << 1
            | (match.valid & 1))


def unpack_match(data):
    return Match(row=(data >> 37) & 0x7FF, column=(data >> 23) & 0x3FFF,
                 disparity=(data >> 11) & 0xFFF, cost=(data >> 1) & 0x3FF,
                 valid=data & 1)


@dataclass(frozen=True)
class Beat:
    data: int
    user: int = 0
    last: int = 0


# Configuration ring value

@dataclass(frozen=True)
class Config:
    disparity_min: int = 0
    disparity_max: int = 64
    orientation_tolerance: int = 4
    gradient_tolerance: int = 2047
    occlusion_penalty: int = 24

    def to_ring(self):
        return (self.disparity_min & 0x1FF
                | (self.disparity_max & 0x1FF) << 9
                | (self.orientation_tolerance & 0x1F) << 18
                | (self.gradient_tolerance & 0x7FF) << 23
                | (self.occlusion_penalty & 0x3F) << 34)

    @classmethod
    def from_ring(cls, value):
        return cls(disparity_min=value & 0x1FF,
                   disparity_max=(value >> 9) & 0x1FF,
                   orientation_tolerance=(value >> 18) & 0x1F,
                   gradient_tolerance=(value >> 23) & 0x7FF,
                   occlusion_penalty=(value >> 34) & 0x3F)


# Pair filter and cost

def orientation_difference(left, right):
    wrapped = (left.orientation - right.orientation) % 64
    return min(wrapped, 64 - wrapped)


def gradient_difference(left, right):
    return abs(left.gradient - right.gradient)


def pair_valid(left, right, config):
    delta = left.column - right.column
    return (8 * config.disparity_min <= delta <= 8 * config.disparity_max
            and left.polarity == right.polarity
            and orientation_difference(left, right) <= config.orientation_tolerance
            and gradient_difference(left, right) <= config.gradient_tolerance)


def cost10(left, right):
    return min(1023, gradient_difference(left, right) // 2
               + 32 * orientation_difference(left, right))


def score(left, right):
    return cost10(left, right) // 16


# Band advance

def advance(left_point, right, start, config):
    return int(start < len(right)
               and left_point.column - right[start].column > 8 * config.disparity_max)


def band_starts(left, right, config):
    starts, advances = [], []
    start = 0
    for i, point in enumerate(left):
        step = advance(point, right, start, config) if i else 0
        start += step
        advances.append(step)
        starts.append(start)
    return starts, advances


# Dynamic program

def sat(a, b):
    return min(INF, a + b)


def choose(match, occluded, skipped):
    """Least candidate, ties to the lower code."""
    best, code = match, MATCH
    if occluded < best:
        best, code = occluded, LEFT_OCCLUDED
    if skipped < best:
        best, code = skipped, RIGHT_SKIPPED
    return best, code


def next_below(below, previous, step, penalty):
    """Slot -1 of a left point from the previous left point's states."""
    return sat(previous[0] if step else below, penalty)


@dataclass
class Sweep:
    starts: list
    advances: list
    pointers: list
    # values[i + 1] is (V(-1, i), V(0, i), ..., V(B-1, i)); values[0] is the boundary
    values: list


def sweep(left, right, config, band=BAND):
    # slot codes must stay clear of the advance bit
    assert 1 <= band <= 31, band
    penalty = config.occlusion_penalty

    # boundary row, skip moves only
    below = 0
    states = []
    for k in range(band):
        states.append(sat(states[k - 1] if k else below, penalty))
    values = [(below, *states)]

    starts, advances, pointers = [], [], []
    start = 0
    for i, point in enumerate(left):
        step = advance(point, right, start, config) if i else 0
        start += step

        # slot -1 has no choice
        new_below = next_below(below, states, step, penalty)

        new_states, word = [], step << ADVANCE_BIT
        for k in range(band):
            if step:
                diagonal = states[k]
                upper = states[k + 1] if k + 1 < band else INF
            else:
                diagonal = states[k - 1] if k else below
                upper = states[k]
            j = start + k
            if j < len(right) and pair_valid(point, right[j], config):
                match = sat(diagonal, score(point, right[j]))
            else:
                match = INF
            skipped = sat(new_states[k - 1] if k else new_below, penalty)
            value, code = choose(match, sat(upper, penalty), skipped)
            new_states.append(value)
            word |= code << (2 * k)

        below, states = new_below, new_states
        values.append((below, *states))
        starts.append(start)
        advances.append(step)
        pointers.append(word)

    return Sweep(starts=starts, advances=advances, pointers=pointers, values=values)


def pointer_code(word, slot):
    return (word >> (2 * slot)) & 3


def end_slot(right_count, last_start, band=BAND):
    top = right_count - 1 - last_start
    return min(band - 1, top) if top >= 0 else -1


def backtrace(pointers, right_count, band=BAND):
    """Return (left index, right index) of every match in walk order."""
    if not pointers:
        return []
    start = sum((word >> ADVANCE_BIT) & 1 for word in pointers)
    slot = end_slot(right_count, start, band)
    pairs = []
    for i in range(len(pointers) - 1, -1, -1):
        word = pointers[i]
        step = (word >> ADVANCE_BIT) & 1

        # pass the skipped right points
        while slot >= 0 and pointer_code(word, slot) == RIGHT_SKIPPED:
            slot -= 1

        if slot < 0:
            slot = 0 if step else -1
        elif pointer_code(word, slot) == MATCH:
            pairs.append((i, start + slot))
            slot = max(-1, slot - 1 + step)
        else:
            slot += step
        start -= step
    return pairs


def match_row(left, right, config, band=BAND):
    result = sweep(left, right, config, band)
    return backtrace(result.pointers, len(right), band), result


def row_beats(row, first_of_frame, left, right, pairs):
    if pairs:
        matches = [Match(row=row, column=left[i].column,
                         disparity=(left[i].column - right[j].column) & 0xFFF,
                         cost=cost10(left[i], right[j]), valid=1)
                   for i, j in pairs]
    else:
        matches = [Match(row=row, column=0, disparity=0, cost=0, valid=0)]
    last = len(matches) - 1
    return [Beat(pack_match(match), int(first_of_frame and n == 0), int(n == last))
            for n, match in enumerate(matches)]


# Row assembly

@dataclass
class Row:
    points: list
    user: int
    overflow: bool = False


class RowAssembler:
    def __init__(self):
        self.reset()

    def reset(self):
        self.points, self.user, self.overflow = [], 0, False
        self.first = True

    def push(self, beat):
        """Take one beat, return the finished Row on TLAST, else None."""
        if self.first:
            self.user = beat.user
            self.first = False
        if not is_null(beat.data):
            if len(self.points) < MAX_POINTS:
                self.points.append(unpack_point(beat.data))
            else:
                self.overflow = True
        if not beat.last:
            return None
        row = Row(self.points, self.user, self.overflow)
        self.reset()
        return row


def assemble_rows(beats):
    assembler = RowAssembler()
    rows = []
    for beat in beats:
        row = assembler.push(beat)
        if row is not None:
            rows.append(row)
    return rows


# Whole block

@dataclass
class RowRecord:
    sequence: int
    row: int
    config: Config
    left: list
    right: list
    pairs: list
    sweep: Sweep
    beats: list = field(default_factory=list)


class CringleSm:
    def __init__(self, band=BAND):
        self.band = band
        self.reset()

    def reset(self):
        self.left, self.right = RowAssembler(), RowAssembler()
        self.left_rows, self.right_rows = deque(), deque()
        self.sequence = 0
        self.row = ROW_MODULUS - 1
        self.pending = self.active = Config()
        self.left_overflow = self.right_overflow = False
        self.frame_misaligned = False
        self.pointer_memory = [0] * 512
        self.output = []
        self.records = []

    def configure(self, config):
        self.pending = config

    def clear_status(self):
        self.left_overflow = self.right_overflow = self.frame_misaligned = False

    def push_left(self, beat):
        row = self.left.push(beat)
        if row is not None:
            self.left_overflow |= row.overflow
            self.left_rows.append(row)
            self._process()

    def push_right(self, beat):
        row = self.right.push(beat)
        if row is not None:
            self.right_overflow |= row.overflow
            self.right_rows.append(row)
            self._process()

    def run(self, left_beats, right_beats):
        for beat in left_beats:
            self.push_left(beat)
        for beat in right_beats:
            self.push_right(beat)
        return self.output

    def _process(self):
        while self.left_rows and self.right_rows:
            left, right = self.left_rows.popleft(), self.right_rows.popleft()

            # number the pair, frames follow the left stream
            if left.user != right.user:
                self.frame_misaligned = True
            self.row = 0 if left.user else (self.row + 1) % ROW_MODULUS
            if left.user:
                self.active = self.pending

            pairs, result = match_row(left.points, right.points, self.active, self.band)
            half = (self.sequence & 1) << 8
            for i, word in enumerate(result.pointers):
                self.pointer_memory[half | i] = word

            beats = row_beats(self.row, left.user, left.points, right.points, pairs)
            self.output.extend(beats)
            self.records.append(RowRecord(self.sequence, self.row, self.active,
                                          left.points, right.points, pairs, result, beats))
            self.sequence = (self.sequence + 1) % 8
