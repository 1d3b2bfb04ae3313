#!/usr/bin/env python3
"""Port timing of two hand-off timing models."""

import argparse
import re
import sys

TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")


def parse(path):
    """Return {(pin, related_pin, timing_type, table): [values]} and the pin directions."""
    text = open(path).read()
    templates = {}
    for match in re.finditer(r"\blu_table_template\s*\(\s*(\w+)\s*\)\s*\{", text):
        content = block(text, match.end() - 1)
        first = re.search(r"\bindex_1\s*\(([^;]*)\)\s*;", content)
        second = re.search(r"\bindex_2\s*\(([^;]*)\)\s*;", content)
        templates[match.group(1)] = (numbers_of(first.group(1)) if first else [],
                                     numbers_of(second.group(1)) if second else [])
    arcs = {}
    directions = {}
    for pin_match in re.finditer(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text):
        pin = pin_match.group(1)
        body = block(text, pin_match.end() - 1)
        direction = re.search(r"\bdirection\s*:\s*(\w+)", body)
        directions[pin] = direction.group(1) if direction else "unknown"
        seen = {}
        for timing_match in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
            timing = block(body, timing_match.end() - 1)
            related = re.search(r'\brelated_pin\s*:\s*"?([^";]+)"?\s*;', timing)
            kind = re.search(r"\btiming_type\s*:\s*\"?(\w+)\"?\s*;", timing)
            sense = re.search(r"\btiming_sense\s*:\s*\"?(\w+)\"?\s*;", timing)
            kind_name = (kind.group(1) if kind else "combinational") + (f" {sense.group(1)}" if sense else "")
            arc = (pin, related.group(1) if related else "", kind_name)
            seen[arc] = seen.get(arc, 0) + 1
            key_base = arc if seen[arc] == 1 else (pin, arc[1], f"{kind_name} #{seen[arc]}")
            for table in TABLES:
                table_match = re.search(r"\b%s\s*\(\s*(\w*)\s*\)\s*\{" % table, timing)
                if not table_match:
                    continue
                content = block(timing, table_match.end() - 1)
                values = re.search(r"\bvalues\s*\(([^;]*)\)\s*;", content)
                if not values:
                    raise ValueError(f"{path}: {table} of {key_base} has no values")
                indices = list(templates.get(table_match.group(1), ([], [])))
                for number, name in ((0, "index_1"), (1, "index_2")):
                    local = re.search(r"\b%s\s*\(([^;]*)\)\s*;" % name, content)
                    if local:
                        indices[number] = numbers_of(local.group(1))
                arcs[key_base + (table,)] = (indices[0], indices[1], numbers_of(values.group(1)))
    if not directions:
        raise ValueError(f"{path}: no pin found")
    return arcs, directions


def numbers_of(text):
    return [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", text)]


def interpolate(points, values, x):
    """Linear interpolation on one axis, clamped to its ends."""
    if len(points) < 2:
        return values[0]
    x = min(max(x, points[0]), points[-1])
    for number in range(len(points) - 1):
        if x <= points[number + 1]:
            span = points[number + 1] - points[number]
            share = (x - points[number]) / span if span else 0.0
            return values[number] + share * (values[number + 1] - values[number])
    return values[-1]


def evaluate(table, x, y):
    """Value of a one- or two-dimensional table at (x, y)."""
    first, second, values = table
    if not first:
        return values[0]
    if not second:
        return interpolate(first, values, x)
    if len(values) != len(first) * len(second):
        raise ValueError(f"a table holds {len(values)} values for a {len(first)} by {len(second)} grid")
    rows = [interpolate(second, values[row * len(second):(row + 1) * len(second)], y) for row in range(len(first))]
    return interpolate(first, rows, x)


def block(text, start):
    """Return the text inside the braces that open at start."""
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:position]
    raise ValueError("unbalanced braces")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="timing model of the reference level")
    parser.add_argument("model", help="timing model to compare")
    parser.add_argument("--unit-ps", type=float, default=1.0, help="picoseconds per time unit of both files")
    parser.add_argument("--rows", type=int, default=10, help="largest changes to list")
    arguments = parser.parse_args()

    # Read both models
    try:
        reference, reference_pins = parse(arguments.reference)
        model, model_pins = parse(arguments.model)
    except (OSError, ValueError) as error:
        print(f"compare-liberty: FAIL, {error}")
        return 1
    print(f"compare-liberty: {len(reference_pins)} pins and {len(reference)} tables in {arguments.reference}")
    print(f"compare-liberty: {len(model_pins)} pins and {len(model)} tables in {arguments.model}")

    # Compare pins and arcs
    if reference_pins != model_pins:
        missing = sorted(set(reference_pins) ^ set(model_pins))
        print(f"compare-liberty: FAIL, pins or directions differ: {' '.join(missing[:20])}")
        return 1
    if set(reference) != set(model):
        missing = sorted(set(reference) ^ set(model))
        print(f"compare-liberty: FAIL, {len(missing)} timing tables are in one model only, first {missing[0]}")
        return 1
    # Evaluate the model's table at every point of the reference table's grid, since the two models may
    # choose different breakpoints
    changes = []
    for key, table in reference.items():
        first, second, values = table
        grid = [(x, y) for x in (first or [0.0]) for y in (second or [0.0])]
        try:
            change = max(abs(evaluate(table, x, y) - evaluate(model[key], x, y)) for x, y in grid)
        except ValueError as error:
            print(f"compare-liberty: FAIL, {key}: {error}")
            return 1
        changes.append((change * arguments.unit_ps, key))
    changes.sort(reverse=True)

    # Report the largest changes and the worst by kind
    print(f"compare-liberty: {len(changes)} tables compared, largest change {changes[0][0]:.2f} ps")
    for change, (pin, related, kind, table) in changes[:arguments.rows]:
        print(f"  {change:8.2f} ps  {pin} from {related or '-'} {kind} {table}")
    worst = {}
    for change, (pin, related, kind, table) in changes:
        group = "constraint" if "constraint" in table else "transition" if "transition" in table else "delay"
        worst[(kind, group)] = max(worst.get((kind, group), 0.0), change)
    for (kind, group), change in sorted(worst.items()):
        print(f"compare-liberty: {kind} {group}, largest change {change:.2f} ps")
    print("compare-liberty: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
