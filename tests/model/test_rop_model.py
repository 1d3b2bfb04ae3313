# Tile blender reference model tests

import itertools
import math
import random
import re
import shlex
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import rop_model as m  # noqa: E402

VECTOR_FILE = ROOT / "tests" / "cases" / "blend_vectors.txt"

# Factor values written out per channel: c is the channel index, s, d and k
# are channel lists of source, destination and constant.
FACTOR_TABLE = {
    0: lambda c, s, d, k: 0,
    1: lambda c, s, d, k: 255,
    2: lambda c, s, d, k: s[c],
    3: lambda c, s, d, k: 255 - s[c],
    4: lambda c, s, d, k: d[c],
    5: lambda c, s, d, k: 255 - d[c],
    6: lambda c, s, d, k: s[3],
    7: lambda c, s, d, k: 255 - s[3],
    8: lambda c, s, d, k: d[3],
    9: lambda c, s, d, k: 255 - d[3],
    10: lambda c, s, d, k: k[c],
    11: lambda c, s, d, k: 255 - k[c],
    12: lambda c, s, d, k: k[3],
    13: lambda c, s, d, k: 255 - k[3],
    14: lambda c, s, d, k: 255 if c == 3 else min(s[3], 255 - d[3]),
    15: lambda c, s, d, k: 0,
}

# Source alpha saturate at the edges: (s_a, d_a, colour factor)
SATURATE_EDGES = [
    (0, 0, 0), (0, 255, 0), (255, 0, 255), (255, 255, 0),
    (127, 127, 127), (0, 254, 0), (254, 0, 254), (200, 54, 200),
    (127, 128, 127), (128, 127, 128), (1, 254, 1), (254, 1, 254),
    (128, 128, 127), (1, 255, 0), (255, 1, 254), (129, 127, 128),
    (200, 55, 200), (200, 56, 199), (200, 100, 155), (60, 90, 60),
]

SOURCE = m.pack_color([200, 17, 128, 90])
DESTINATION = m.pack_color([33, 254, 1, 170])
CONSTANT = m.pack_color([77, 128, 255, 41])


def exact_divide(p):
    """Round p / 255 to nearest. No product of two bytes lies exactly half way."""
    return (2 * p + 255) // 510


def channels(value):
    return m.unpack_color(value)


def full_fragment(quad_x=0, quad_y=0, target_mask=0xFF, **fields):
    return m.Fragment(target_mask=target_mask, coverage=0xF, rate=m.RATE_2X2,
                      quad_x=quad_x, quad_y=quad_y, **fields)


def cleared_model(lanes=4, color=0x80402010):
    model = m.RopModel(lanes)
    for t in range(m.TARGETS):
        assert model.apb_write(m.REG_CLEAR_COLOR + 4 * t, color + t) == 0
    assert model.commit([m.GROUP_CLEAR]) == 0
    model.clear(0xFF)
    return model


def set_state(model, group, t, state, constant=None):
    assert model.apb_write(m.REG_SET_TARGET[group] + 4 * t, state) == 0
    if constant is not None:
        assert model.apb_write(m.REG_SET_CONSTANT[group], constant) == 0


def load_stream(seed, targets, last_rule=lambda count: count == m.BEATS_PER_TARGET):
    rng = random.Random(seed)
    beats = []
    for _ in range(targets):
        for count in range(1, m.BEATS_PER_TARGET + 1):
            beats.append((rng.getrandbits(128), int(last_rule(count))))
    return beats


# Divide by 255

def test_divide_matches_exact_rounding_for_every_product():
    wrong = [(a, b) for a in range(256) for b in range(256)
             if m.mul(a, b) != exact_divide(a * b)]
    print(f"checked 65536 products, {len(wrong)} wrong")
    assert not wrong, f"first wrong product {wrong[0]}"


# Factors and operations

@pytest.mark.parametrize("code", range(16))
@pytest.mark.parametrize("side", ["source", "destination"])
def test_factor_code(code, side):
    s, d, k = channels(SOURCE), channels(DESTINATION), channels(CONSTANT)
    if side == "source":
        state = m.BlendState(enable=1, color_source=code, color_destination=m.ZERO,
                             alpha_source=code, alpha_destination=m.ZERO)
    else:
        state = m.BlendState(enable=1, color_source=m.ZERO, color_destination=code,
                             alpha_source=m.ZERO, alpha_destination=code)
    result = channels(m.blend_pixel(state.pack(), CONSTANT, SOURCE, DESTINATION))
    for c in range(4):
        operand = s[c] if side == "source" else d[c]
        assert result[c] == exact_divide(operand * FACTOR_TABLE[code](c, s, d, k)), c


@pytest.mark.parametrize("source_alpha, destination_alpha, expected", SATURATE_EDGES)
def test_source_alpha_saturate_edges(source_alpha, destination_alpha, expected):
    s = [11, 22, 33, source_alpha]
    d = [44, 55, 66, destination_alpha]
    k = [255, 255, 255, 255]
    colour = [m.factor_value(m.SRC_ALPHA_SATURATE, c, s, d, k) for c in range(3)]
    assert colour == [expected] * 3
    assert m.factor_value(m.SRC_ALPHA_SATURATE, 3, s, d, k) == 255
    assert m.factor_value(15, 0, s, d, k) == m.factor_value(15, 3, s, d, k) == 0


@pytest.mark.parametrize("field", ["color_source", "color_destination", "alpha_source",
                                   "alpha_destination"])
def test_source_alpha_saturate_in_each_field(field):
    # White colour channels make the colour factor appear in the result.
    for source_alpha, destination_alpha, expected in SATURATE_EDGES:
        source = m.pack_color([255, 255, 255, source_alpha])
        destination = m.pack_color([255, 255, 255, destination_alpha])
        state = m.BlendState(enable=1, color_source=m.ZERO, color_destination=m.ZERO,
                             alpha_source=m.ZERO, alpha_destination=m.ZERO)
        setattr(state, field, m.SRC_ALPHA_SATURATE)
        result = channels(m.blend_pixel(state.pack(), 0, source, destination))
        operand_alpha = source_alpha if field.endswith("source") else destination_alpha
        if field.startswith("color"):
            assert result == [expected, expected, expected, 0]
        else:
            assert result == [0, 0, 0, operand_alpha]


def test_source_alpha_saturate_terms():
    state = m.BlendState(enable=1, color_source=m.SRC_ALPHA_SATURATE, color_destination=m.ZERO,
                         alpha_source=m.SRC_ALPHA_SATURATE, alpha_destination=m.ZERO)
    result = channels(m.blend_pixel(state.pack(), 0, m.pack_color([100, 0, 0, 200]),
                                    m.pack_color([0, 0, 0, 56])))
    assert result == [78, 0, 0, 200]


def test_source_alpha_saturate_ignored_without_factors():
    saturate = dict(color_source=m.SRC_ALPHA_SATURATE, color_destination=m.SRC_ALPHA_SATURATE,
                    alpha_source=m.SRC_ALPHA_SATURATE, alpha_destination=m.SRC_ALPHA_SATURATE)
    s, d = channels(SOURCE), channels(DESTINATION)
    disabled = m.BlendState(enable=0, write_mask=0b0101, **saturate)
    assert channels(m.blend_pixel(disabled.pack(), 0, SOURCE, DESTINATION)) == \
        [s[0], d[1], s[2], d[3]]
    extremes = m.BlendState(enable=1, color_op=m.OP_MIN, alpha_op=m.OP_MAX, **saturate)
    assert channels(m.blend_pixel(extremes.pack(), 0, SOURCE, DESTINATION)) == \
        [min(s[0], d[0]), min(s[1], d[1]), min(s[2], d[2]), max(s[3], d[3])]
    masked = m.BlendState(enable=1, write_mask=0b1010, **saturate)
    result = channels(m.blend_pixel(masked.pack(), 0, SOURCE, DESTINATION))
    factor = min(s[3], 255 - d[3])
    assert result[0] == d[0] and result[2] == d[2]
    assert result[1] == min(255, exact_divide(s[1] * factor) + exact_divide(d[1] * factor))
    assert result[3] == min(255, s[3] + d[3])


@pytest.mark.parametrize("op", range(8))
def test_operation_code(op):
    s, d = channels(SOURCE), channels(DESTINATION)
    state = m.BlendState(enable=1, color_source=m.SRC_ALPHA,
                         color_destination=m.ONE_MINUS_SRC_ALPHA, color_op=op,
                         alpha_source=m.ONE, alpha_destination=m.DST_ALPHA, alpha_op=op)
    result = channels(m.blend_pixel(state.pack(), CONSTANT, SOURCE, DESTINATION))
    for c in range(4):
        if c < 3:
            source_term = exact_divide(s[c] * s[3])
            destination_term = exact_divide(d[c] * (255 - s[3]))
        else:
            source_term = s[3]
            destination_term = exact_divide(d[3] * d[3])
        expected = {
            1: max(0, source_term - destination_term),
            2: max(0, destination_term - source_term),
            3: min(s[c], d[c]),
            4: max(s[c], d[c]),
        }.get(op, min(255, source_term + destination_term))
        assert result[c] == expected, c


def test_colour_and_alpha_use_their_own_operation():
    state = m.BlendState(enable=1, color_op=m.OP_MIN, alpha_op=m.OP_MAX)
    result = channels(m.blend_pixel(state.pack(), 0, SOURCE, DESTINATION))
    s, d = channels(SOURCE), channels(DESTINATION)
    assert result == [min(s[0], d[0]), min(s[1], d[1]), min(s[2], d[2]), max(s[3], d[3])]


def test_add_saturates_and_subtract_clamps():
    white = 0xFFFFFFFF
    add = m.BlendState(enable=1, color_destination=m.ONE, alpha_destination=m.ONE)
    assert m.blend_pixel(add.pack(), 0, white, white) == white
    subtract = m.BlendState(enable=1, color_destination=m.ONE, alpha_destination=m.ONE,
                            color_op=m.OP_SUBTRACT, alpha_op=m.OP_SUBTRACT)
    assert m.blend_pixel(subtract.pack(), 0, 0x01010101, white) == 0


def test_disabled_blend_passes_source_through_write_mask():
    for mask in range(16):
        state = m.BlendState(enable=0, color_source=m.ZERO, color_destination=m.ONE,
                             write_mask=mask)
        result = channels(m.blend_pixel(state.pack(), CONSTANT, SOURCE, DESTINATION))
        for c in range(4):
            expected = channels(SOURCE)[c] if mask >> c & 1 else channels(DESTINATION)[c]
            assert result[c] == expected


def test_write_mask_keeps_destination_channels():
    state = m.BlendState(enable=1, color_destination=m.ONE, alpha_destination=m.ONE)
    for mask in range(16):
        state.write_mask = mask
        result = channels(m.blend_pixel(state.pack(), 0, SOURCE, DESTINATION))
        for c in range(4):
            added = min(255, channels(SOURCE)[c] + channels(DESTINATION)[c])
            assert result[c] == (added if mask >> c & 1 else channels(DESTINATION)[c])


def test_state_layout():
    state = m.BlendState(enable=1, color_source=0x3, color_destination=0x5,
                         alpha_source=0x9, alpha_destination=0xC, color_op=0x2,
                         alpha_op=0x6, write_mask=0xA)
    value = state.pack()
    assert value == 1 | 3 << 1 | 5 << 5 | 9 << 9 | 0xC << 13 | 2 << 17 | 6 << 20 | 0xA << 23
    assert m.BlendState.unpack(value) == state
    assert m.DEFAULT_STATE == 1 << 1 | 1 << 9 | 0xF << 23


# Footprints and coverage

@pytest.mark.parametrize("sub_x, sub_y", list(itertools.product((0, 1), repeat=2)))
def test_footprints(sub_x, sub_y):
    assert m.footprint(m.RATE_1X1, sub_x, sub_y) == [(sub_x, sub_y)]
    assert m.footprint(m.RATE_2X1, sub_x, sub_y) == [(0, sub_y), (1, sub_y)]
    assert m.footprint(m.RATE_1X2, sub_x, sub_y) == [(sub_x, 0), (sub_x, 1)]
    assert m.footprint(m.RATE_2X2, sub_x, sub_y) == [(0, 0), (1, 0), (0, 1), (1, 1)]


def test_blend_touches_only_covered_footprint_of_selected_targets():
    model = cleared_model()
    before = [[[model.tile.read_pixel(t, x, y) for x in range(32)] for y in range(16)]
              for t in range(8)]
    set_state(model, 1, 2, m.BlendState(enable=1, color_destination=m.ONE).pack())
    set_state(model, 1, 5, m.BlendState(enable=1, color_destination=m.ONE).pack())
    assert model.commit([m.GROUP_SET1]) == 0

    # Bit 3 covers (1, 1) in the 2x1 footprint of row 1, and bit 0 lies outside it.
    fragment = m.Fragment(colors=[0x01010101 * (t + 1) for t in range(8)],
                          target_mask=0b00100100, coverage=0b1001, rate=m.RATE_2X1,
                          sub_x=0, sub_y=1, quad_x=3, quad_y=6, state_set=1)
    model.blend(fragment)
    for t in range(8):
        for y in range(16):
            for x in range(32):
                value = model.tile.read_pixel(t, x, y)
                if t in (2, 5) and (x, y) == (7, 13):
                    assert value == m.blend_pixel(
                        model.active_state[1][t], 0, fragment.colors[t], before[t][y][x])
                else:
                    assert value == before[t][y][x]
    assert model.operations == 2


def test_empty_blend_counts_a_fragment_and_changes_nothing():
    model = cleared_model()
    before = [row[:] for bank in model.tile.halves for row in bank]
    model.blend(m.Fragment(target_mask=0xFF, coverage=0, rate=m.RATE_2X2))
    model.blend(m.Fragment(target_mask=0, coverage=0xF, rate=m.RATE_2X2))
    assert [row[:] for bank in model.tile.halves for row in bank] == before
    assert (model.fragments, model.operations) == (2, 0)
    assert m.issue_cycles(m.Fragment(target_mask=0), 4) == 1


def test_fragment_beat_layout():
    fragment = m.Fragment(colors=[0x11111111 * t for t in range(8)], target_mask=0xA5,
                          coverage=0x6, rate=m.RATE_1X2, sub_x=1, sub_y=0, quad_x=13,
                          quad_y=5, state_set=1, opcode=m.FLUSH)
    value = fragment.pack()
    assert value >> 256 & 0xFF == 0xA5
    assert value >> 264 & 0xF == 0x6
    assert value >> 268 & 0x3 == 2
    assert (value >> 270 & 1, value >> 271 & 1) == (1, 0)
    assert (value >> 272 & 0xF, value >> 276 & 0x7) == (13, 5)
    assert value >> 279 & 1 == 1
    assert value >> 280 & 3 == 3
    assert m.Fragment.unpack(value | 0x3F << 282) == fragment


# Tile memory mapping

def test_mapping_round_trip_fills_every_bank_word():
    seen = set()
    for t in range(8):
        for y in range(16):
            for x in range(32):
                location = m.pixel_location(t, x, y)
                assert m.location_pixel(*location) == (t, x, y)
                seen.add(location)
    assert len(seen) == 8 * 256 * 2
    assert all(0 <= bank < 8 and 0 <= address < 256 for bank, address, _ in seen)


def test_mapping_matches_quad_row_words():
    for t, quad_x, quad_y, dy in itertools.product(range(8), range(16), range(8), (0, 1)):
        word = {m.pixel_location(t, 2 * quad_x + dx, 2 * quad_y + dy)[:2] for dx in (0, 1)}
        bank = (t + 2 * quad_y + dy) % 8
        address = t << 5 | (quad_y >> 2) << 4 | quad_x
        assert word == {(bank, address)}


# Issue groups

@pytest.mark.parametrize("lanes", range(3, 7))
def test_full_quad_on_eight_targets_takes_ceil_groups(lanes):
    groups = m.issue_groups(full_fragment(quad_x=5, quad_y=3), lanes)
    print(f"LANES {lanes}: {len(groups)} groups")
    assert len(groups) == math.ceil(32 / lanes)


def test_groups_at_four_lanes_hold_two_whole_words():
    for group in m.issue_groups(full_fragment(quad_y=7), 4):
        words = {operation.word for operation in group}
        assert len(group) == 4 and len(words) == 2


def test_odd_lanes_split_a_word():
    groups = m.issue_groups(full_fragment(), 3)
    first, second = groups[0], groups[1]
    assert (first[-1].target, first[-1].dx) == (1, 0)
    assert (second[0].target, second[0].dx) == (1, 1)
    assert first[-1].word == second[0].word


def test_issue_order_is_row_then_target_then_column():
    order = [(op.dy, op.target, op.dx) for op in m.operations(full_fragment(target_mask=0x81))]
    assert order == [(0, 0, 0), (0, 0, 1), (0, 7, 0), (0, 7, 1),
                     (1, 0, 0), (1, 0, 1), (1, 7, 0), (1, 7, 1)]


def test_bank_rule_closes_a_group():
    # Row 0 of target 1 and row 1 of target 0 share a bank.
    fragment = m.Fragment(target_mask=0b11, coverage=0b0101, rate=m.RATE_1X2)
    groups = m.issue_groups(fragment, 6)
    assert [[(op.dy, op.target) for op in group] for group in groups] == \
        [[(0, 0), (0, 1)], [(1, 0), (1, 1)]]


@pytest.mark.parametrize("lanes", [5, 6])
def test_word_cap_closes_a_group(lanes):
    fragment = m.Fragment(target_mask=0xFF, coverage=0x1, rate=m.RATE_1X1)
    assert [len(group) for group in m.issue_groups(fragment, lanes)] == [4, 4]


def group_rule_broken(group, lanes):
    words = {op.word for op in group}
    banks = [bank for bank, _ in words]
    return len(group) > lanes or len(words) > 4 or len(banks) != len(set(banks))


@pytest.mark.parametrize("lanes", range(3, 7))
def test_groups_are_greedy_and_legal_on_random_beats(lanes):
    rng = random.Random(lanes)
    for _ in range(3000):
        fragment = m.Fragment(target_mask=rng.randrange(256), coverage=rng.randrange(16),
                              rate=rng.randrange(4), sub_x=rng.randrange(2),
                              sub_y=rng.randrange(2), quad_x=rng.randrange(16),
                              quad_y=rng.randrange(8))
        groups = m.issue_groups(fragment, lanes)
        assert [op for group in groups for op in group] == m.operations(fragment)
        for index, group in enumerate(groups):
            assert group and not group_rule_broken(group, lanes)
            if index + 1 < len(groups):
                assert group_rule_broken(group + groups[index + 1][:1], lanes)


# Tile commands

def test_load_then_flush_returns_the_stream():
    model = m.RopModel()
    stream = load_stream(3, 3)
    model.load(0b10010010, stream)
    assert model.load_last_error == 0
    assert model.flush(0b10010010) == stream


def test_load_beat_places_pixels_by_quad():
    model = cleared_model()
    stream = load_stream(4, 1)
    model.load(0b1000, stream)
    data, _ = stream[16 * 2 + 5]
    assert model.tile.read_pixel(3, 10, 4) == data & m.WORD_MASK
    assert model.tile.read_pixel(3, 11, 4) == data >> 32 & m.WORD_MASK
    assert model.tile.read_pixel(3, 10, 5) == data >> 64 & m.WORD_MASK
    assert model.tile.read_pixel(3, 11, 5) == data >> 96 & m.WORD_MASK


@pytest.mark.parametrize("rule", [
    lambda count: count == 64,
    lambda count: False,
    lambda count: count in (1, 128),
])
def test_load_tlast_mismatch_holds_for_the_batch_and_count_wins(rule):
    model = m.RopModel()
    bad = load_stream(5, 1, rule)
    model.load(0x01, bad)
    assert model.load_last_error == 1
    assert model.flush(0x01) == [(data, int(count == 128))
                                 for count, (data, _) in enumerate(bad, start=1)]
    model.load(0x01, load_stream(6, 1))
    assert model.apb_read(m.REG_STATUS)[0] >> m.STATUS_LOAD_LAST_ERROR & 1
    model.core_reset()
    assert model.load_last_error == 0


def test_clear_uses_committed_clear_colours():
    model = cleared_model(color=0x11223344)
    assert model.apb_write(m.REG_CLEAR_COLOR + 4 * 6, 0xCAFEF00D) == 0
    model.clear(0x40)
    assert model.tile.read_pixel(6, 31, 15) == 0x11223344 + 6
    assert model.commit([m.GROUP_CLEAR]) == 0
    model.clear(0x40)
    assert {model.tile.read_pixel(6, x, y) for x in range(32) for y in range(16)} == {0xCAFEF00D}
    assert model.tile.read_pixel(5, 0, 0) == 0x11223344 + 5


def test_flush_order_and_tlast():
    model = cleared_model(color=0)
    for t in range(8):
        for y in range(16):
            for x in range(32):
                model.tile.write_pixel(t, x, y, t << 16 | y << 8 | x)
    beats = model.flush(0b00100100)
    assert len(beats) == 256
    assert [index for index, (_, last) in enumerate(beats) if last] == [127, 255]
    data, _ = beats[128 + 17]
    assert [data >> (32 * i) & m.WORD_MASK for i in range(4)] == \
        [5 << 16 | 2 << 8 | 2, 5 << 16 | 2 << 8 | 3, 5 << 16 | 3 << 8 | 2, 5 << 16 | 3 << 8 | 3]


def test_empty_command_mask_does_nothing():
    model = m.RopModel()
    model.load(0, iter(()))
    model.clear(0)
    assert model.flush(0) == []
    assert model.tile.read_pixel(0, 0, 0) is None


def test_core_reset_makes_tile_undefined():
    model = cleared_model()
    model.core_reset()
    with pytest.raises(ValueError):
        model.flush(0x01)


# Load error per batch

STATUS_IDLE_BIT = 1 << m.STATUS_IDLE
STATUS_ERROR_BIT = 1 << m.STATUS_LOAD_LAST_ERROR


def bad_last(count):
    return count != m.BEATS_PER_TARGET


def status_at_idle(model):
    model.wait_idle()
    value, error = model.apb_read(m.REG_STATUS)
    assert error == 0
    assert value & STATUS_IDLE_BIT
    return value & STATUS_ERROR_BIT


def test_bad_load_then_good_load_in_one_batch():
    model = m.RopModel()
    model.load(0x0F, load_stream(10, 4, bad_last))
    model.load(0xF0, load_stream(11, 4))
    status = model.apb_read(m.REG_STATUS)[0]
    assert status & (STATUS_IDLE_BIT | STATUS_ERROR_BIT) == STATUS_ERROR_BIT
    assert status_at_idle(model)


def test_each_batch_reports_its_own_loads():
    model = m.RopModel()
    model.load(0x01, load_stream(12, 1, bad_last))
    model.load(0x02, load_stream(13, 1))
    assert status_at_idle(model)
    assert status_at_idle(model)
    model.load(0x01, load_stream(14, 1))
    model.load(0x02, load_stream(15, 1, bad_last))
    assert status_at_idle(model)
    model.load(0x03, load_stream(16, 2))
    assert not status_at_idle(model)


def test_bad_second_target_of_a_load():
    model = m.RopModel()
    model.load(0x41, load_stream(17, 1) + load_stream(18, 1, lambda count: False))
    assert status_at_idle(model)
    assert model.tile.read_pixel(6, 31, 15) is not None


def test_load_behind_a_blend():
    model = cleared_model()
    model.wait_idle()
    model.blend(full_fragment(quad_x=3, quad_y=2))
    model.load(0x80, load_stream(19, 1, bad_last))
    assert status_at_idle(model)
    model.blend(full_fragment(quad_x=3, quad_y=2))
    model.load(0x80, load_stream(20, 1))
    assert not status_at_idle(model)


@pytest.mark.parametrize("command", ["load", "clear", "flush", "blend"])
def test_empty_command_starts_a_new_batch(command):
    model = cleared_model()
    model.load(0x01, load_stream(21, 1, bad_last))
    assert status_at_idle(model)
    if command == "blend":
        model.blend(full_fragment(target_mask=0))
    elif command == "load":
        model.load(0, iter(()))
    else:
        getattr(model, command)(0)
    assert not status_at_idle(model)
    assert model.operations == 0


def test_resets_during_a_bad_load():
    model = m.RopModel()
    model.load(0x01, load_stream(22, 1, bad_last))
    model.apb_reset()
    assert status_at_idle(model)
    model.load(0x01, load_stream(23, 1, bad_last))
    model.core_reset()
    assert model.apb_read(m.REG_STATUS)[0] == STATUS_IDLE_BIT


def test_status_reads_busy_until_the_batch_drains():
    model = cleared_model()
    assert model.apb_read(m.REG_STATUS)[0] & STATUS_IDLE_BIT == 0
    model.wait_idle()
    assert model.apb_read(m.REG_STATUS)[0] == STATUS_IDLE_BIT


# Identification

@pytest.mark.parametrize("lanes", range(3, 7))
def test_id_reads_lanes_and_revision(lanes):
    model = m.RopModel(lanes)
    expected = lanes << m.ID_LANES | m.REVISION << m.ID_REVISION
    assert m.REVISION == 2
    assert model.apb_read(m.REG_ID) == (expected, 0)
    for address in (m.REG_ID + 1, m.REG_ID + 2, m.REG_ID + 3):
        assert model.apb_read(address) == (0, 1)
        assert model.apb_write(address, 0xFFFFFFFF) == 1
    assert model.apb_write(m.REG_ID, 0xFFFFFFFF) == 1
    assert model.apb_read(m.REG_ID) == (expected, 0)


# Registers and commits

def test_register_access_rules():
    model = m.RopModel(5)
    assert model.apb_read(m.REG_ID) == (0x25, 0)
    assert model.apb_read(m.REG_STATUS) == (1, 0)
    assert model.apb_read(m.REG_COMMIT) == (0, 0)
    for address in (0x002, 0x00C, 0x124, 0x164, 0x220, 0x310, 0xFFC):
        assert model.apb_read(address) == (0, 1)
        assert model.apb_write(address, 0xFFFFFFFF) == 1
    for address in (m.REG_ID, m.REG_STATUS, m.REG_FRAGMENTS, m.REG_BUSY_CYCLES):
        assert model.apb_write(address, 1) == 1
    assert model.apb_write(m.REG_SET_TARGET[1] + 28, 0xFFFFFFFF) == 0
    assert model.apb_read(m.REG_SET_TARGET[1] + 28) == (m.STATE_MASK, 0)
    assert model.apb_write(m.REG_SET_CONSTANT[0], 0xDEADBEEF) == 0
    assert model.apb_read(m.REG_SET_CONSTANT[0]) == (0xDEADBEEF, 0)


def test_pending_group_refuses_writes_and_commits():
    model = m.RopModel()
    assert model.apb_write(m.REG_COMMIT, 0b0001) == 0
    assert model.apb_read(m.REG_STATUS)[0] == 0b11
    assert model.apb_write(m.REG_SET_TARGET[0], 0x1) == 1
    assert model.apb_write(m.REG_SET_CONSTANT[0], 0x1) == 1
    assert model.apb_write(m.REG_SET_TARGET[1], 0x1) == 0
    assert model.apb_write(m.REG_COMMIT, 0b0011) == 1
    assert model.pending == [True, False, False, False]
    assert model.apb_write(m.REG_COMMIT, 0) == 0
    model.take_commits()
    assert model.apb_read(m.REG_STATUS)[0] == 1
    assert model.apb_write(m.REG_SET_TARGET[0], 0x1) == 0


def test_beats_before_the_copy_use_old_state():
    model = cleared_model(color=0x40404040)
    add = m.BlendState(enable=1, color_destination=m.ONE, alpha_destination=m.ONE).pack()
    set_state(model, 0, 0, add, constant=0)
    assert model.apb_write(m.REG_COMMIT, 0b0001) == 0
    fragment = m.Fragment(colors=[0x10101010] * 8, target_mask=0x01, coverage=0x1,
                          rate=m.RATE_1X1)
    model.blend(fragment)
    assert model.tile.read_pixel(0, 0, 0) == 0x10101010
    model.take_commits()
    model.blend(fragment)
    assert model.tile.read_pixel(0, 0, 0) == 0x20202020


def test_core_reset_restores_defaults_and_keeps_pending_commit():
    model = m.RopModel()
    set_state(model, 0, 4, 0x1234567, constant=0x89ABCDEF)
    assert model.commit([m.GROUP_SET0]) == 0
    assert model.apb_write(m.REG_SET_TARGET[0] + 16, 0x7654321) == 0
    assert model.apb_write(m.REG_COMMIT, 0b0001) == 0
    model.core_reset()
    assert model.active_state[0] == [m.DEFAULT_STATE] * 8
    assert model.active_constant == [0, 0] and model.active_clear == [0] * 8
    model.take_commits()
    assert model.active_state[0][4] == 0x7654321
    assert model.active_constant[0] == 0x89ABCDEF


def test_apb_reset_cancels_pending_and_keeps_shadow():
    model = m.RopModel()
    set_state(model, 1, 0, 0x0000003)
    assert model.apb_write(m.REG_COMMIT, 0b0010) == 0
    model.apb_reset()
    model.take_commits()
    assert model.active_state[1][0] == m.DEFAULT_STATE
    assert model.apb_read(m.REG_SET_TARGET[1]) == (3, 0)


def test_snapshot_counts_and_survives_core_reset():
    model = cleared_model()
    model.blend(full_fragment())
    model.blend(full_fragment(target_mask=0x0F))
    assert model.commit([m.GROUP_SNAPSHOT]) == 0
    model.core_reset()
    assert model.apb_read(m.REG_FRAGMENTS) == (2, 0)
    assert model.apb_read(m.REG_OPERATIONS) == (48, 0)
    assert model.fragments == 0


# Blend vectors

def read_vector_file():
    lines = VECTOR_FILE.read_text(encoding="ascii").splitlines()
    return lines[0], [m.parse_vector(line) for line in lines[1:]]


def test_vector_file_is_reproducible():
    header, vectors = read_vector_file()
    match = re.fullmatch(r"// Generated by (python3 model/rop_model.py vectors .*)\. Do not edit\.",
                         header)
    assert match, header
    words = shlex.split(match.group(1))
    seed = int(words[words.index("--seed") + 1])
    count = int(words[words.index("--count") + 1])
    assert vectors == m.generate_vectors(seed, count)
    assert VECTOR_FILE.stat().st_size < 200_000


def test_vector_file_expected_values():
    _, vectors = read_vector_file()
    for state, constant, source, destination, expected in vectors:
        assert state <= m.STATE_MASK
        assert m.blend_pixel(state, constant, source, destination) == expected


def factor_codes(state):
    fields = m.BlendState.unpack(state)
    return (fields.color_source, fields.color_destination, fields.alpha_source,
            fields.alpha_destination)


def test_vector_file_coverage():
    _, vectors = read_vector_file()
    enabled = [m.BlendState.unpack(v[0]) for v in vectors if v[0] & 1]
    for name in ("color_source", "color_destination", "alpha_source", "alpha_destination"):
        assert {getattr(state, name) for state in enabled} == set(range(16)), name
    for name in ("color_op", "alpha_op"):
        assert {getattr(state, name) for state in enabled} == set(range(8)), name
    assert {m.BlendState.unpack(v[0]).write_mask for v in vectors} == set(range(16))
    assert {m.BlendState.unpack(v[0]).write_mask for v in vectors if not v[0] & 1} == \
        set(range(16))
    seen = {byte for v in vectors for word in v[2:4] for byte in m.unpack_color(word)}
    assert set(m.EDGE_VALUES) <= seen

    # Source alpha saturate on both sides of its switch point
    saturate = [v for v in vectors if v[0] & 1 and m.SRC_ALPHA_SATURATE in factor_codes(v[0])]
    sums = {(source >> 24) + (destination >> 24) for _, _, source, destination, _ in saturate}
    assert {0, 254, 255, 256, 510} <= sums


# Sustained workload

def test_workload_mix_and_issue_bound():
    fragments = list(m.workload_blends(1))
    assert len(fragments) == 8 * 4 * 128
    full = sum(f.coverage & m.footprint_mask(f.rate, f.sub_x, f.sub_y) ==
               m.footprint_mask(f.rate, f.sub_x, f.sub_y) for f in fragments)
    assert 0.82 < full / len(fragments) < 0.88
    assert 0.72 < sum(f.target_mask == 0xFF for f in fragments) / len(fragments) < 0.78
    for lanes in range(3, 7):
        operations, groups = m.expected_per_fragment(lanes)
        print(f"LANES {lanes}: expected bound {operations / (lanes * groups):.3f}")
        assert 0 < operations / (lanes * groups) <= 1
    assert m.expected_per_fragment(4)[0] == pytest.approx(4 * m.expected_per_fragment(4)[1])
