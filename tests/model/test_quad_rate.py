# Quad rate of the issue order

import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import rop_model as m  # noqa: E402

# Cycles of a fully covered 2x2 BLEND on all eight targets, from the requirements
QUAD_CYCLES = {3: 11, 4: 8, 5: 7, 6: 6}

# Row-1 starts of the issue order in the specification
ROW1_FIRST = {3: 3, 4: 0, 5: 7, 6: 0}

# A group is formed two cycles before it issues, while the group issued six cycles
# earlier stands in B2 and then writes in the cycle of the issue.
WRITE_DISTANCE = 6


def full_quad(quad_x, quad_y):
    return m.Fragment(target_mask=0xFF, coverage=0xF, rate=m.RATE_2X2,
                      quad_x=quad_x, quad_y=quad_y)


def groups_with_bank_skip(fragments, lanes):
    """Groups per beat for beats sent back to back, one group or bubble issued a cycle.

    The operations come in the expander's order of the model, and a group closes at the
    first one that does not fit, as in the model's issue_groups. An operation whose bank
    the group six cycles back writes is passed over and stays for a later group. No two
    beats may share a pixel, since hazard stalls are not counted.
    """
    issued = []
    counts = []
    for fragment in fragments:
        remaining = m.operations(fragment, m.expander_row1_first(lanes))
        groups = 0
        while remaining:
            back = len(issued) - WRITE_DISTANCE
            written = {op.bank for op in issued[back]} if back >= 0 else set()
            group, kept, words, banks = [], [], set(), set()
            closed = False
            for operation in remaining:
                if operation.bank in written:
                    kept.append(operation)
                    continue
                new_word = operation.word not in words
                closed = closed or len(group) == lanes or (
                    new_word and (len(words) == m.MAX_GROUP_WORDS or operation.bank in banks))
                if closed:
                    kept.append(operation)
                    continue
                group.append(operation)
                words.add(operation.word)
                banks.add(operation.bank)
            issued.append(group)
            remaining = kept
            groups += 1
        counts.append(groups)
    return counts


@pytest.mark.parametrize("lanes", sorted(ROW1_FIRST))
def test_row1_start_follows_the_specification(lanes):
    print(f"LANES {lanes}: row 1 starts at target {m.expander_row1_first(lanes)}")
    assert m.expander_row1_first(lanes) == ROW1_FIRST[lanes]


@pytest.mark.parametrize("lanes", sorted(QUAD_CYCLES))
def test_lone_full_quad_without_writes(lanes):
    fragment = full_quad(5, 3)
    groups = m.expander_groups(fragment, lanes)
    print(f"LANES {lanes}: {len(groups)} groups, {m.issue_cycles(fragment, lanes)} cycles")
    assert len(groups) == QUAD_CYCLES[lanes]
    assert m.issue_cycles(fragment, lanes) == QUAD_CYCLES[lanes]
    assert sum(len(group) for group in groups) == 32


@pytest.mark.parametrize("lanes", sorted(QUAD_CYCLES))
@pytest.mark.parametrize("quad_y", range(m.QUAD_ROWS))
def test_lone_full_quad_behind_its_own_writes(lanes, quad_y):
    counts = groups_with_bank_skip([full_quad(5, quad_y)], lanes)
    print(f"LANES {lanes}, quad row {quad_y}: {counts[0]} cycles")
    assert counts == [QUAD_CYCLES[lanes]]


@pytest.mark.parametrize("lanes", sorted(QUAD_CYCLES))
@pytest.mark.parametrize("quad_y", range(m.QUAD_ROWS))
def test_stream_of_full_quads_along_a_row(lanes, quad_y):
    # Step quad_x so that a pixel returns only 16 beats later, outside the hazard window
    fragments = [full_quad(index % m.QUAD_COLUMNS, quad_y) for index in range(40)]
    counts = groups_with_bank_skip(fragments, lanes)
    print(f"LANES {lanes}, quad row {quad_y}: {sum(counts) / len(counts):.2f} cycles per quad, "
          f"{min(counts)} to {max(counts)}")
    assert counts == [QUAD_CYCLES[lanes]] * len(fragments)
