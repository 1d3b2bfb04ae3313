#!/usr/bin/env python3
# Tile blender reference model

import argparse
import itertools
import random
import sys
from dataclasses import dataclass, field

TARGETS = 8
TILE_WIDTH = 32
TILE_HEIGHT = 16
QUAD_COLUMNS = 16
QUAD_ROWS = 8
BANKS = 8
BANK_WORDS = 256
BEATS_PER_TARGET = QUAD_COLUMNS * QUAD_ROWS
MAX_GROUP_WORDS = 4
LANES_RANGE = range(3, 7)

# Opcodes and rates of the fragment beat
BLEND, LOAD, CLEAR, FLUSH = range(4)
RATE_1X1, RATE_2X1, RATE_1X2, RATE_2X2 = range(4)
RATE_NAMES = {RATE_1X1: "1x1", RATE_2X1: "2x1", RATE_1X2: "1x2", RATE_2X2: "2x2"}

# Factor codes
ZERO = 0
ONE = 1
SRC_COLOR = 2
ONE_MINUS_SRC_COLOR = 3
DST_COLOR = 4
ONE_MINUS_DST_COLOR = 5
SRC_ALPHA = 6
ONE_MINUS_SRC_ALPHA = 7
DST_ALPHA = 8
ONE_MINUS_DST_ALPHA = 9
CONSTANT_COLOR = 10
ONE_MINUS_CONSTANT_COLOR = 11
CONSTANT_ALPHA = 12
ONE_MINUS_CONSTANT_ALPHA = 13
SRC_ALPHA_SATURATE = 14

# Operation codes
OP_ADD, OP_SUBTRACT, OP_REVERSE_SUBTRACT, OP_MIN, OP_MAX = range(5)

# Register addresses
REG_ID = 0x000
REG_STATUS = 0x004
REG_COMMIT = 0x008
REG_SET_TARGET = (0x100, 0x140)
REG_SET_CONSTANT = (0x120, 0x160)
REG_CLEAR_COLOR = 0x200
REG_FRAGMENTS = 0x300
REG_OPERATIONS = 0x304
REG_STALL_CYCLES = 0x308
REG_BUSY_CYCLES = 0x30C

# Commit groups, in COMMIT bit order
GROUP_SET0, GROUP_SET1, GROUP_CLEAR, GROUP_SNAPSHOT = range(4)

# ID fields
ID_LANES = 0
ID_REVISION = 4
REVISION = 2

# Status bits
STATUS_IDLE = 0
STATUS_PENDING = 1
STATUS_LOAD_LAST_ERROR = 8

STATE_BITS = 27
STATE_MASK = (1 << STATE_BITS) - 1
WORD_MASK = 0xFFFFFFFF


def mul(a, b):
    """Product of two UNORM8 values divided by 255, rounded to nearest."""
    p = a * b
    return (p + 128 + ((p + 128) >> 8)) >> 8


def unpack_color(value):
    return [(value >> (8 * c)) & 0xFF for c in range(4)]


def pack_color(channels):
    return sum((channels[c] & 0xFF) << (8 * c) for c in range(4))


@dataclass
class BlendState:
    enable: int = 0
    color_source: int = ONE
    color_destination: int = ZERO
    alpha_source: int = ONE
    alpha_destination: int = ZERO
    color_op: int = OP_ADD
    alpha_op: int = OP_ADD
    write_mask: int = 0xF

    def pack(self):
        return (
            (self.enable & 1)
            | (self.color_source & 0xF) << 1
            | (self.color_destination & 0xF) << 5
            | (self.alpha_source & 0xF) << 9
            | (self.alpha_destination & 0xF) << 13
            | (self.color_op & 0x7) << 17
            | (self.alpha_op & 0x7) << 20
            | (self.write_mask & 0xF) << 23
        )

    @classmethod
    def unpack(cls, value):
        return cls(
            enable=value & 1,
            color_source=(value >> 1) & 0xF,
            color_destination=(value >> 5) & 0xF,
            alpha_source=(value >> 9) & 0xF,
            alpha_destination=(value >> 13) & 0xF,
            color_op=(value >> 17) & 0x7,
            alpha_op=(value >> 20) & 0x7,
            write_mask=(value >> 23) & 0xF,
        )


DEFAULT_STATE = BlendState().pack()


def factor_value(code, channel, source, destination, constant):
    """Factor for one channel, with source, destination and constant as channel lists."""
    # A *_COLOR factor on the alpha channel reads the alpha component, which
    # indexing by channel gives for free.
    if code == ZERO:
        return 0
    if code == ONE:
        return 255
    if code == SRC_COLOR:
        return source[channel]
    if code == ONE_MINUS_SRC_COLOR:
        return 255 - source[channel]
    if code == DST_COLOR:
        return destination[channel]
    if code == ONE_MINUS_DST_COLOR:
        return 255 - destination[channel]
    if code == SRC_ALPHA:
        return source[3]
    if code == ONE_MINUS_SRC_ALPHA:
        return 255 - source[3]
    if code == DST_ALPHA:
        return destination[3]
    if code == ONE_MINUS_DST_ALPHA:
        return 255 - destination[3]
    if code == CONSTANT_COLOR:
        return constant[channel]
    if code == ONE_MINUS_CONSTANT_COLOR:
        return 255 - constant[channel]
    if code == CONSTANT_ALPHA:
        return constant[3]
    if code == ONE_MINUS_CONSTANT_ALPHA:
        return 255 - constant[3]
    if code == SRC_ALPHA_SATURATE:
        return 255 if channel == 3 else min(source[3], 255 - destination[3])
    return 0


def apply_op(op, s, d, source_term, destination_term):
    if op == OP_SUBTRACT:
        return max(0, source_term - destination_term)
    if op == OP_REVERSE_SUBTRACT:
        return max(0, destination_term - source_term)
    if op == OP_MIN:
        return min(s, d)
    if op == OP_MAX:
        return max(s, d)
    return min(255, source_term + destination_term)


def blend_pixel(state, constant, source, destination):
    """Blend one pixel. Arguments and result are packed words."""
    fields = BlendState.unpack(state & STATE_MASK)
    s = unpack_color(source)
    d = unpack_color(destination)
    k = unpack_color(constant)
    result = []
    for c in range(4):
        if c < 3:
            source_code, destination_code, op = (
                fields.color_source, fields.color_destination, fields.color_op)
        else:
            source_code, destination_code, op = (
                fields.alpha_source, fields.alpha_destination, fields.alpha_op)

        if fields.enable:
            source_term = mul(s[c], factor_value(source_code, c, s, d, k))
            destination_term = mul(d[c], factor_value(destination_code, c, s, d, k))
            value = apply_op(op, s[c], d[c], source_term, destination_term)
        else:
            value = s[c]

        # The write mask applies with blending disabled as well.
        result.append(value if fields.write_mask >> c & 1 else d[c])
    return pack_color(result)


# Fragment beat

@dataclass
class Fragment:
    colors: list = field(default_factory=lambda: [0] * TARGETS)
    target_mask: int = 0
    coverage: int = 0
    rate: int = RATE_2X2
    sub_x: int = 0
    sub_y: int = 0
    quad_x: int = 0
    quad_y: int = 0
    state_set: int = 0
    opcode: int = BLEND

    def pack(self):
        value = 0
        for t in range(TARGETS):
            value |= (self.colors[t] & WORD_MASK) << (32 * t)
        value |= (self.target_mask & 0xFF) << 256
        value |= (self.coverage & 0xF) << 264
        value |= (self.rate & 0x3) << 268
        value |= (self.sub_x & 1) << 270
        value |= (self.sub_y & 1) << 271
        value |= (self.quad_x & 0xF) << 272
        value |= (self.quad_y & 0x7) << 276
        value |= (self.state_set & 1) << 279
        value |= (self.opcode & 0x3) << 280
        return value

    @classmethod
    def unpack(cls, value):
        return cls(
            colors=[(value >> (32 * t)) & WORD_MASK for t in range(TARGETS)],
            target_mask=(value >> 256) & 0xFF,
            coverage=(value >> 264) & 0xF,
            rate=(value >> 268) & 0x3,
            sub_x=(value >> 270) & 1,
            sub_y=(value >> 271) & 1,
            quad_x=(value >> 272) & 0xF,
            quad_y=(value >> 276) & 0x7,
            state_set=(value >> 279) & 1,
            opcode=(value >> 280) & 0x3,
        )


def footprint(rate, sub_x, sub_y):
    """Quad pixels (dx, dy) that a coarse pixel covers."""
    if rate == RATE_1X1:
        return [(sub_x, sub_y)]
    if rate == RATE_2X1:
        return [(0, sub_y), (1, sub_y)]
    if rate == RATE_1X2:
        return [(sub_x, 0), (sub_x, 1)]
    return [(0, 0), (1, 0), (0, 1), (1, 1)]


def footprint_mask(rate, sub_x, sub_y):
    return sum(1 << (2 * dy + dx) for dx, dy in footprint(rate, sub_x, sub_y))


# Tile memory mapping

def pixel_location(t, x, y):
    """Bank, address and word half of pixel (x, y) of target t."""
    bank = (t + y) % BANKS
    address = (t & 7) << 5 | (y >> 3 & 1) << 4 | (x >> 1 & 0xF)
    return bank, address, x & 1


def location_pixel(bank, address, half):
    """Inverse of pixel_location: target, x and y."""
    t = address >> 5 & 7
    y_high = address >> 4 & 1
    x = (address & 0xF) << 1 | half
    y = (bank - t) % BANKS | y_high << 3
    return t, x, y


@dataclass(frozen=True)
class Operation:
    target: int
    dx: int
    dy: int
    bank: int
    address: int

    @property
    def word(self):
        return self.bank, self.address


def operations(fragment, row1_first=0):
    """Pixel-target operations of a BLEND by row, target and column (dy, target, dx).

    Row 1 starts at target row1_first and wraps round to the targets below it.
    """
    covered = fragment.coverage & footprint_mask(
        fragment.rate, fragment.sub_x, fragment.sub_y)
    result = []
    for dy in (0, 1):
        first = row1_first if dy else 0
        for t in [(first + step) % TARGETS for step in range(TARGETS)]:
            if not fragment.target_mask >> t & 1:
                continue
            for dx in (0, 1):
                if covered >> (2 * dy + dx) & 1:
                    x = 2 * fragment.quad_x + dx
                    y = 2 * fragment.quad_y + dy
                    bank, address, _ = pixel_location(t, x, y)
                    result.append(Operation(t, dx, dy, bank, address))
    return result


def expander_row1_first(lanes):
    """Target at which the expander starts row 1 of a quad."""
    # Row-1 target 7 lies in the bank of row-0 target 0, so from there row 1 walks the banks in the
    # order of row 0. At five lanes a full quad then ends clear of the write of its first group. At
    # three lanes a start at target 3 keeps a stream of full quads clear of the writes six groups back.
    if lanes == 5:
        return 7
    if lanes == 3:
        return 3
    return 0


def issue_groups(fragment, lanes, row1_first=0):
    """Split the operations of one BLEND, taken in the order of operations(), into issue groups."""
    groups = []
    current = []
    words = set()
    banks = set()
    for operation in operations(fragment, row1_first):
        new_word = operation.word not in words
        full = len(current) == lanes
        too_many_words = new_word and len(words) == MAX_GROUP_WORDS
        bank_taken = new_word and operation.bank in banks
        if current and (full or too_many_words or bank_taken):
            groups.append(current)
            current, words, banks = [], set(), set()
        current.append(operation)
        words.add(operation.word)
        banks.add(operation.bank)
    if current:
        groups.append(current)
    return groups


def expander_groups(fragment, lanes):
    """Issue groups of one BLEND in the expander's order, with no bank being written."""
    return issue_groups(fragment, lanes, expander_row1_first(lanes))


def issue_cycles(fragment, lanes):
    """Cycles of issue that a BLEND takes without stalls."""
    return max(1, len(expander_groups(fragment, lanes)))


# Tile memory and block

class TileMemory:
    """Eight banks of 64-bit words, kept as 32-bit halves (None while undefined)."""

    def __init__(self):
        self.invalidate()

    def invalidate(self):
        self.halves = [[[None, None] for _ in range(BANK_WORDS)] for _ in range(BANKS)]

    def read_pixel(self, t, x, y):
        bank, address, half = pixel_location(t, x, y)
        return self.halves[bank][address][half]

    def write_pixel(self, t, x, y, value):
        bank, address, half = pixel_location(t, x, y)
        self.halves[bank][address][half] = value & WORD_MASK

    def read_word(self, bank, address):
        """Whole 64-bit word, or None if either half is undefined."""
        low, high = self.halves[bank][address]
        if low is None or high is None:
            return None
        return high << 32 | low


def quad_pixels(quad_x, quad_y):
    """Tile pixels of one load or flush beat, from bit 0 upwards."""
    return [(2 * quad_x + dx, 2 * quad_y + dy) for dy in (0, 1) for dx in (0, 1)]


def beat_quads():
    """Quad positions of the beats of one target, in stream order."""
    return [(quad_x, quad_y) for quad_y in range(QUAD_ROWS) for quad_x in range(QUAD_COLUMNS)]


class RopModel:
    """Transaction-level model of the block: beats in acceptance order.

    The model does not time the pipeline. It leaves idle when it accepts a beat, and is idle again
    when the caller has seen the block drain and calls wait_idle().
    """

    def __init__(self, lanes=4):
        if lanes not in LANES_RANGE:
            raise ValueError(f"LANES must be 3 to 6, not {lanes}")
        self.lanes = lanes
        self.tile = TileMemory()
        self.shadow_state = [[0] * TARGETS for _ in range(2)]
        self.shadow_constant = [0, 0]
        self.shadow_clear = [0] * TARGETS
        self.snapshot = [0, 0, 0, 0]
        self.apb_reset()
        self.core_reset()

    # Resets

    def core_reset(self):
        self.active_state = [[DEFAULT_STATE] * TARGETS for _ in range(2)]
        self.active_constant = [0, 0]
        self.active_clear = [0] * TARGETS
        self.fragments = 0
        self.operations = 0
        self.stall_cycles = 0
        self.busy_cycles = 0
        self.load_last_error = 0
        self.idle = True
        self.tile.invalidate()

    def apb_reset(self):
        self.pending = [False] * 4

    # Batches

    def wait_idle(self):
        """The block has finished every accepted beat, and STATUS reads IDLE."""
        self.idle = True

    def _accept(self):
        """Leave idle for a new beat, which starts a batch and clears LOAD_LAST_ERROR."""
        if self.idle:
            self.load_last_error = 0
            self.idle = False

    # APB access

    def _decode(self, address):
        """Register name and index at a byte address, or None."""
        if address & 3 or not 0 <= address < 0x1000:
            return None
        fixed = {
            REG_ID: ("id", 0),
            REG_STATUS: ("status", 0),
            REG_COMMIT: ("commit", 0),
            REG_SET_CONSTANT[0]: ("constant", 0),
            REG_SET_CONSTANT[1]: ("constant", 1),
            REG_FRAGMENTS: ("snapshot", 0),
            REG_OPERATIONS: ("snapshot", 1),
            REG_STALL_CYCLES: ("snapshot", 2),
            REG_BUSY_CYCLES: ("snapshot", 3),
        }
        if address in fixed:
            return fixed[address]
        for index, base in enumerate(REG_SET_TARGET):
            if base <= address < base + 4 * TARGETS:
                return ("target", index, (address - base) >> 2)
        if REG_CLEAR_COLOR <= address < REG_CLEAR_COLOR + 4 * TARGETS:
            return ("clear", (address - REG_CLEAR_COLOR) >> 2)
        return None

    def status(self):
        value = int(self.idle) << STATUS_IDLE
        for group in range(4):
            value |= self.pending[group] << (STATUS_PENDING + group)
        value |= self.load_last_error << STATUS_LOAD_LAST_ERROR
        return value

    def apb_read(self, address):
        """Returns (data, slave error)."""
        register = self._decode(address)
        if register is None:
            return 0, 1
        kind = register[0]
        if kind == "id":
            return self.lanes << ID_LANES | REVISION << ID_REVISION, 0
        if kind == "status":
            return self.status(), 0
        if kind == "commit":
            return 0, 0
        if kind == "target":
            return self.shadow_state[register[1]][register[2]], 0
        if kind == "constant":
            return self.shadow_constant[register[1]], 0
        if kind == "clear":
            return self.shadow_clear[register[1]], 0
        return self.snapshot[register[1]], 0

    def apb_write(self, address, data):
        """Returns the slave error."""
        register = self._decode(address)
        if register is None:
            return 1
        kind = register[0]
        data &= WORD_MASK
        if kind in ("id", "status", "snapshot"):
            return 1

        if kind == "commit":
            requested = [group for group in range(4) if data >> group & 1]
            if any(self.pending[group] for group in requested):
                return 1
            for group in requested:
                self.pending[group] = True
            return 0

        group = GROUP_CLEAR if kind == "clear" else register[1]
        if self.pending[group]:
            return 1
        if kind == "target":
            self.shadow_state[register[1]][register[2]] = data & STATE_MASK
        elif kind == "constant":
            self.shadow_constant[register[1]] = data
        else:
            self.shadow_clear[register[1]] = data
        return 0

    def take_commits(self, groups=range(4)):
        """The core takes every pending request among groups, between two beats."""
        for group in groups:
            if not self.pending[group]:
                continue
            if group in (GROUP_SET0, GROUP_SET1):
                self.active_state[group] = list(self.shadow_state[group])
                self.active_constant[group] = self.shadow_constant[group]
            elif group == GROUP_CLEAR:
                self.active_clear = list(self.shadow_clear)
            else:
                self.snapshot = [
                    self.fragments & WORD_MASK,
                    self.operations & WORD_MASK,
                    self.stall_cycles & WORD_MASK,
                    self.busy_cycles & WORD_MASK,
                ]
            self.pending[group] = False

    def commit(self, groups):
        """Write COMMIT and let the core take it at once. Returns the slave error."""
        error = self.apb_write(REG_COMMIT, sum(1 << group for group in groups))
        if not error:
            self.take_commits(groups)
        return error

    # Beats

    def blend(self, fragment):
        self._accept()
        self.fragments += 1
        state = self.active_state[fragment.state_set]
        constant = self.active_constant[fragment.state_set]
        for operation in operations(fragment):
            x = 2 * fragment.quad_x + operation.dx
            y = 2 * fragment.quad_y + operation.dy
            destination = self.tile.read_pixel(operation.target, x, y)
            if destination is None:
                raise ValueError(
                    f"BLEND reads undefined pixel ({x}, {y}) of target {operation.target}")
            result = blend_pixel(state[operation.target], constant,
                           fragment.colors[operation.target], destination)
            self.tile.write_pixel(operation.target, x, y, result)
            self.operations += 1

    def load(self, target_mask, stream):
        """Take 128 beats of (data, tlast) per selected target from an iterator."""
        self._accept()
        stream = iter(stream)
        for t in range(TARGETS):
            if not target_mask >> t & 1:
                continue
            for count, (quad_x, quad_y) in enumerate(beat_quads(), start=1):
                data, last = next(stream)
                if bool(last) != (count == BEATS_PER_TARGET):
                    self.load_last_error = 1
                for index, (x, y) in enumerate(quad_pixels(quad_x, quad_y)):
                    self.tile.write_pixel(t, x, y, data >> (32 * index))

    def clear(self, target_mask):
        self._accept()
        for t in range(TARGETS):
            if target_mask >> t & 1:
                for y in range(TILE_HEIGHT):
                    for x in range(TILE_WIDTH):
                        self.tile.write_pixel(t, x, y, self.active_clear[t])

    def flush(self, target_mask):
        """Flush beats as a list of (data, tlast). An undefined pixel raises."""
        self._accept()
        beats = []
        for t in range(TARGETS):
            if not target_mask >> t & 1:
                continue
            for count, (quad_x, quad_y) in enumerate(beat_quads(), start=1):
                data = 0
                for index, (x, y) in enumerate(quad_pixels(quad_x, quad_y)):
                    value = self.tile.read_pixel(t, x, y)
                    if value is None:
                        raise ValueError(f"FLUSH reads undefined pixel ({x}, {y}) of target {t}")
                    data |= value << (32 * index)
                beats.append((data, int(count == BEATS_PER_TARGET)))
        return beats

    def beat(self, fragment, load_stream=None):
        """Process one accepted beat. A FLUSH returns its stream beats."""
        if fragment.opcode == BLEND:
            self.blend(fragment)
        elif fragment.opcode == LOAD:
            self.load(fragment.target_mask, load_stream if load_stream is not None else ())
        elif fragment.opcode == CLEAR:
            self.clear(fragment.target_mask)
        else:
            return self.flush(fragment.target_mask)
        return []


# Blend vectors

EDGE_VALUES = (0, 1, 127, 128, 254, 255)
VECTOR_FIELDS = ("state", "constant", "source", "destination", "expected")


def random_color(rng, edge_share=0.5):
    channels = []
    for _ in range(4):
        if rng.random() < edge_share:
            channels.append(rng.choice(EDGE_VALUES))
        else:
            channels.append(rng.randrange(256))
    return pack_color(channels)


def random_state(rng):
    return BlendState(
        enable=int(rng.random() < 0.9),
        color_source=rng.randrange(16),
        color_destination=rng.randrange(16),
        alpha_source=rng.randrange(16),
        alpha_destination=rng.randrange(16),
        color_op=rng.randrange(8),
        alpha_op=rng.randrange(8),
        write_mask=0xF if rng.random() < 0.7 else rng.randrange(16),
    )


def directed_states(rng):
    """Blend states that every vector file must contain, each with a few values."""
    # Sweep each factor field alone
    for name in ("color_source", "color_destination", "alpha_source", "alpha_destination"):
        for code in range(16):
            state = BlendState(enable=1, color_source=ONE, color_destination=ONE,
                               alpha_source=ONE, alpha_destination=ONE)
            setattr(state, name, code)
            yield state, 3

    # Sweep each operation on colour and on alpha
    for op in range(8):
        yield BlendState(enable=1, color_source=SRC_ALPHA,
                         color_destination=ONE_MINUS_SRC_ALPHA, color_op=op), 4
        yield BlendState(enable=1, alpha_source=ONE_MINUS_DST_ALPHA,
                         alpha_destination=CONSTANT_ALPHA, alpha_op=op), 4

    # Sweep the write mask, with blending on and off
    for mask in range(16):
        yield BlendState(enable=1, color_source=DST_COLOR, color_destination=SRC_COLOR,
                         write_mask=mask), 2
        yield BlendState(enable=0, color_source=rng.randrange(16),
                         color_destination=rng.randrange(16), write_mask=mask), 1


def edge_pair_states():
    """States used with every pair of edge values."""
    yield BlendState(enable=1, color_destination=ONE, alpha_destination=ONE)
    yield BlendState(enable=1, color_source=SRC_ALPHA, color_destination=ONE_MINUS_SRC_ALPHA,
                     alpha_source=ONE, alpha_destination=ONE_MINUS_SRC_ALPHA)
    yield BlendState(enable=1, color_source=DST_COLOR, color_destination=SRC_COLOR,
                     color_op=OP_SUBTRACT, alpha_op=OP_REVERSE_SUBTRACT,
                     alpha_source=CONSTANT_ALPHA, alpha_destination=ONE_MINUS_CONSTANT_COLOR)
    yield BlendState(enable=1, color_op=OP_MIN, alpha_op=OP_MAX)
    yield BlendState(enable=1, color_source=SRC_ALPHA_SATURATE, color_destination=ONE,
                     alpha_source=SRC_ALPHA_SATURATE, alpha_destination=ONE_MINUS_SRC_ALPHA)
    yield BlendState(enable=1, color_source=ONE_MINUS_DST_ALPHA,
                     color_destination=SRC_ALPHA_SATURATE, color_op=OP_REVERSE_SUBTRACT,
                     alpha_source=DST_ALPHA, alpha_destination=SRC_ALPHA_SATURATE)


def generate_vectors(seed, count):
    """Blend vectors as tuples (state, constant, source, destination, expected)."""
    rng = random.Random(seed)
    inputs = []

    # Add the directed states
    for state, repeat in directed_states(rng):
        for _ in range(repeat):
            inputs.append((state.pack(), random_color(rng, 0.75),
                           random_color(rng, 0.75), random_color(rng, 0.75)))

    # Add every pair of edge values on all four channels
    for state in edge_pair_states():
        for s, d in itertools.product(EDGE_VALUES, repeat=2):
            constant = pack_color([rng.choice(EDGE_VALUES) for _ in range(4)])
            inputs.append((state.pack(), constant, pack_color([s] * 4), pack_color([d] * 4)))

    if len(inputs) > count:
        raise ValueError(f"count {count} is below the {len(inputs)} directed vectors")

    # Fill up with random vectors
    while len(inputs) < count:
        inputs.append((random_state(rng).pack(), random_color(rng),
                       random_color(rng), random_color(rng)))

    return [(state, constant, source, destination,
             blend_pixel(state, constant, source, destination))
            for state, constant, source, destination in inputs]


def format_vector(vector):
    state, constant, source, destination, expected = vector
    return f"{state:07x} {constant:08x} {source:08x} {destination:08x} {expected:08x}"


def parse_vector(line):
    return tuple(int(value, 16) for value in line.split())


def write_vectors(path, seed, count, command):
    lines = [f"// Generated by {command}. Do not edit."]
    lines += [format_vector(vector) for vector in generate_vectors(seed, count)]
    text = "\n".join(lines) + "\n"
    if path == "-":
        sys.stdout.write(text)
    else:
        with open(path, "w", encoding="ascii") as handle:
            handle.write(text)
    return len(lines) - 1


# Sustained workload

RATE_MIX = ((RATE_2X2, 0.60), (RATE_2X1, 0.15), (RATE_1X2, 0.15), (RATE_1X1, 0.10))
FULL_COVERAGE_SHARE = 0.80
ALL_TARGETS_SHARE = 0.75
LOW_FOUR_TARGETS = 0x0F
WORKLOAD_TILES = 8
WORKLOAD_LAYERS = 4


def nonempty_subsets(mask):
    bits = [bit for bit in range(4) if mask >> bit & 1]
    subsets = []
    for size in range(1, len(bits) + 1):
        for chosen in itertools.combinations(bits, size):
            subsets.append(sum(1 << bit for bit in chosen))
    return subsets


def four_target_masks(choice):
    if choice == "low":
        return [LOW_FOUR_TARGETS]
    return [sum(1 << t for t in chosen) for chosen in itertools.combinations(range(TARGETS), 4)]


def workload_fragment(rng, quad_x, quad_y, four_targets="low"):
    rate = rng.choices([rate for rate, _ in RATE_MIX], [share for _, share in RATE_MIX])[0]
    sub_x = rng.randrange(2)
    sub_y = rng.randrange(2)
    covered = footprint_mask(rate, sub_x, sub_y)
    if rng.random() >= FULL_COVERAGE_SHARE:
        covered = rng.choice(nonempty_subsets(covered))

    # Coverage bits outside the footprint are ignored, so fill them at random.
    coverage = covered | (rng.randrange(16) & ~footprint_mask(rate, sub_x, sub_y) & 0xF)

    if rng.random() < ALL_TARGETS_SHARE:
        target_mask = 0xFF
    else:
        target_mask = rng.choice(four_target_masks(four_targets))
    return Fragment(
        colors=[rng.getrandbits(32) for _ in range(TARGETS)],
        target_mask=target_mask, coverage=coverage, rate=rate,
        sub_x=sub_x, sub_y=sub_y, quad_x=quad_x, quad_y=quad_y,
        state_set=rng.randrange(2), opcode=BLEND)


def workload_blends(seed, four_targets="low"):
    """BLEND beats of the sustained workload: one fragment per quad and layer."""
    rng = random.Random(seed)
    for _tile in range(WORKLOAD_TILES):
        for _layer in range(WORKLOAD_LAYERS):
            for quad_x, quad_y in beat_quads():
                yield workload_fragment(rng, quad_x, quad_y, four_targets)


def expected_per_fragment(lanes, four_targets="low"):
    """Exact expectation of (operations, groups) per workload fragment."""
    total_operations = 0.0
    total_groups = 0.0
    four_masks = four_target_masks(four_targets)
    masks = [(0xFF, ALL_TARGETS_SHARE)]
    masks += [(mask, (1 - ALL_TARGETS_SHARE) / len(four_masks)) for mask in four_masks]
    for rate, rate_share in RATE_MIX:
        for sub_x, sub_y in itertools.product((0, 1), repeat=2):
            full = footprint_mask(rate, sub_x, sub_y)
            subsets = nonempty_subsets(full)
            coverages = [(full, FULL_COVERAGE_SHARE)]
            coverages += [(subset, (1 - FULL_COVERAGE_SHARE) / len(subsets))
                          for subset in subsets]
            for coverage, coverage_share in coverages:
                for target_mask, mask_share in masks:
                    fragment = Fragment(target_mask=target_mask, coverage=coverage,
                                        rate=rate, sub_x=sub_x, sub_y=sub_y)
                    share = rate_share * 0.25 * coverage_share * mask_share
                    groups = expander_groups(fragment, lanes)
                    total_operations += share * sum(len(group) for group in groups)
                    total_groups += share * len(groups)
    return total_operations, total_groups


def throughput_table(seed, four_targets="low"):
    """Rows of (LANES, operations, groups, bound, expected bound) for the workload."""
    fragments = list(workload_blends(seed, four_targets))
    rows = []
    for lanes in LANES_RANGE:
        total_operations = 0
        total_groups = 0
        for fragment in fragments:
            groups = expander_groups(fragment, lanes)
            total_operations += sum(len(group) for group in groups)
            total_groups += issue_cycles(fragment, lanes)
        expected_operations, expected_groups = expected_per_fragment(lanes, four_targets)
        rows.append((lanes, total_operations, total_groups,
                     total_operations / (lanes * total_groups),
                     expected_operations / (lanes * expected_groups)))
    return len(fragments), rows


# Command line

def command_vectors(arguments):
    command = (f"python3 model/rop_model.py vectors --seed {arguments.seed} "
               f"--count {arguments.count} -o {arguments.output}")
    written = write_vectors(arguments.output, arguments.seed, arguments.count, command)
    print(f"wrote {written} blend vectors to {arguments.output}", file=sys.stderr)


def command_throughput(arguments):
    count, rows = throughput_table(arguments.seed, arguments.four_targets)
    print(f"Sustained workload: {WORKLOAD_TILES} tiles x {WORKLOAD_LAYERS} layers x "
          f"{BEATS_PER_TARGET} quads, {count} BLEND beats, seed {arguments.seed}, "
          f"four-target beats on {arguments.four_targets} targets")
    print("Lane use bound = operations / (LANES x groups), from issue alone.")
    print("Bank conflicts and hazard stalls are ignored, so the RTL can only do worse.")
    print()
    print(f"{'LANES':>5}  {'operations':>10}  {'groups':>7}  {'bound':>7}  {'expected':>8}")
    for lanes, total_operations, total_groups, bound, expected in rows:
        print(f"{lanes:>5}  {total_operations:>10}  {total_groups:>7}  "
              f"{100 * bound:>6.1f}%  {100 * expected:>7.1f}%")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Tile blender reference model")
    commands = parser.add_subparsers(dest="command", required=True)

    vectors = commands.add_parser("vectors", help="write blend vectors for the testbench")
    vectors.add_argument("--seed", type=int, default=1)
    vectors.add_argument("--count", type=int, default=2000)
    vectors.add_argument("-o", "--output", default="-")
    vectors.set_defaults(run=command_vectors)

    throughput = commands.add_parser(
        "throughput", help="issue-only lane use of the sustained workload")
    throughput.add_argument("--seed", type=int, default=1)
    throughput.add_argument("--four-targets", choices=("low", "random"), default="low",
                            help="targets of a four-target beat: 0 to 3, or any four")
    throughput.set_defaults(run=command_throughput)

    arguments = parser.parse_args(argv)
    arguments.run(arguments)
    return 0


if __name__ == "__main__":
    sys.exit(main())
