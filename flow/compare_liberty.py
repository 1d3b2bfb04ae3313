#!/usr/bin/env python3
"""Port timing of two hand-off timing models"""

import argparse
import re
import sys

TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")
UNITS_PS = {"1ps": 1.0, "10ps": 10.0, "100ps": 100.0, "1ns": 1000.0}
AXIS_NAMES = {
    "input_net_transition": ("slew", "ps"),
    "related_pin_transition": ("clock slew", "ps"),
    "constrained_pin_transition": ("data slew", "ps"),
    "total_output_net_capacitance": ("load", "fF"),
}


class ModelError(Exception):
    pass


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
    raise ModelError("unbalanced braces")


def numbers_of(text):
    return [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", text)]


def arc_class(timing_type, table):
    if timing_type in ("rising_edge", "falling_edge"):
        return "output transition" if "transition" in table else "clock to output"
    if timing_type.startswith("setup_"):
        return "setup"
    if timing_type.startswith("hold_"):
        return "hold"
    if timing_type.startswith(("recovery_", "removal_")):
        return timing_type.split("_")[0]
    if timing_type in ("min_clock_tree_path", "max_clock_tree_path"):
        return "clock insertion"
    if timing_type == "minimum_period":
        return "minimum period"
    if timing_type == "min_pulse_width":
        return "minimum pulse width"
    return timing_type


def port_group(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def parse(path):
    """Return the time unit in ps, the pin directions and every timing table of a model."""
    try:
        text = open(path).read()
    except OSError as error:
        raise ModelError(f"cannot read {path}: {error.strerror}")

    # Read the time unit and the table templates
    unit = re.search(r"\btime_unit\s*:\s*\"?(\w+)\"?\s*;", text)
    if not unit or unit.group(1) not in UNITS_PS:
        raise ModelError(f"{path}: no time_unit that this script knows")
    templates = {}
    for match in re.finditer(r"\blu_table_template\s*\(\s*(\w+)\s*\)\s*\{", text):
        content = block(text, match.end() - 1)
        axes = []
        for number in (1, 2):
            variable = re.search(r"\bvariable_%d\s*:\s*(\w+)\s*;" % number, content)
            index = re.search(r"\bindex_%d\s*\(([^;]*)\)\s*;" % number, content)
            if index:
                axes.append((variable.group(1) if variable else "unknown", numbers_of(index.group(1))))
        templates[match.group(1)] = axes

    # Read each pin's timing groups
    # The model writer puts the early times in the group that carries an sdf_cond, so that group is
    # named early and its twin late.
    tables = {}
    directions = {}
    for pin_match in re.finditer(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text):
        pin = pin_match.group(1)
        body = block(text, pin_match.end() - 1)
        direction = re.search(r"\bdirection\s*:\s*(\w+)", body)
        directions[pin] = direction.group(1) if direction else "unknown"
        for timing_match in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
            timing = block(body, timing_match.end() - 1)
            related = re.search(r'\brelated_pin\s*:\s*"?([^";]+)"?\s*;', timing)
            kind = re.search(r"\btiming_type\s*:\s*\"?(\w+)\"?\s*;", timing)
            timing_type = kind.group(1) if kind else "combinational"
            if timing_type in ("rising_edge", "falling_edge"):
                timing_type += " early" if re.search(r"\bsdf_cond\s*:", timing) else " late"
            arc = (pin, related.group(1) if related else "", timing_type)
            for table in TABLES:
                table_match = re.search(r"\b%s\s*\(\s*(\w*)\s*\)\s*\{" % table, timing)
                if not table_match:
                    continue
                key = arc + (table,)
                if key in tables:
                    raise ModelError(f"{path}: two {table} tables for {pin} from {arc[1] or '-'} {timing_type}")
                content = block(timing, table_match.end() - 1)
                values = re.search(r"\bvalues\s*\(([^;]*)\)\s*;", content)
                if not values:
                    raise ModelError(f"{path}: {table} of {pin} {timing_type} has no values")
                template = table_match.group(1)
                if template not in templates and template != "scalar":
                    raise ModelError(f"{path}: {table} of {pin} {timing_type} names no template {template}")
                axes = [list(axis) for axis in templates.get(template, [])]
                for number in (1, 2):
                    local = re.search(r"\bindex_%d\s*\(([^;]*)\)\s*;" % number, content)
                    if local and number <= len(axes):
                        axes[number - 1][1] = numbers_of(local.group(1))
                    elif local:
                        raise ModelError(f"{path}: {table} of {pin} {timing_type} has index_{number} beyond its template")
                check_table(path, key, axes, numbers_of(values.group(1)))
                tables[key] = (axes, numbers_of(values.group(1)))
    if not directions:
        raise ModelError(f"{path}: no pin found")
    return UNITS_PS[unit.group(1)], directions, tables


def check_table(path, key, axes, values):
    size = 1
    for variable, index in axes:
        if not index or any(later <= earlier for earlier, later in zip(index, index[1:])):
            raise ModelError(f"{path}: {key[3]} of {key[0]} {key[2]} has an {variable} index that does not rise")
        size *= len(index)
    if len(values) != size:
        raise ModelError(f"{path}: {key[3]} of {key[0]} {key[2]} holds {len(values)} values for {size} points")


def interpolate(points, values, x):
    """Linear interpolation inside one axis; the caller keeps x inside it."""
    if len(points) == 1:
        return values[0]
    for number in range(len(points) - 1):
        if x <= points[number + 1] or number == len(points) - 2:
            share = (x - points[number]) / (points[number + 1] - points[number])
            return values[number] + share * (values[number + 1] - values[number])


def evaluate(table, point):
    axes, values = table
    if not axes:
        return values[0]
    if len(axes) == 1:
        return interpolate(axes[0][1], values, point[0])
    width = len(axes[1][1])
    rows = [interpolate(axes[1][1], values[row * width:(row + 1) * width], point[1]) for row in range(len(axes[0][1]))]
    return interpolate(axes[0][1], rows, point[0])


def shared_points(reference, model):
    """Points of either table's grid that lie inside both tables' index ranges."""
    if len(reference[0]) != len(model[0]):
        return None, f"{len(reference[0])} and {len(model[0])} axes"
    axes = []
    for (variable, first), (other_variable, second) in zip(reference[0], model[0]):
        if variable != other_variable:
            return None, f"axes {variable} and {other_variable}"
        low, high = max(first[0], second[0]), min(first[-1], second[-1])
        inside = sorted({value for value in first + second if low <= value <= high})
        if not inside:
            return None, f"{variable} ranges {first[0]:g} to {first[-1]:g} and {second[0]:g} to {second[-1]:g} do not meet"
        axes.append(inside)
    return grid_of(axes), None


def grid_of(axes):
    grid = [()]
    for index in axes:
        grid = [point + (value,) for point in grid for value in index]
    return grid


def describe(table, point):
    parts = []
    for (variable, _), value in zip(table[0], point):
        name, unit = AXIS_NAMES.get(variable, (variable, ""))
        parts.append(f"{name} {value:g}{(' ' + unit) if unit else ''}")
    return ", ".join(parts) or "scalar"


def main():
    parser = argparse.ArgumentParser(description="Port timing of two hand-off timing models")
    parser.add_argument("reference", help="timing model of the reference level or release")
    parser.add_argument("model", help="timing model to compare")
    parser.add_argument("--rows", type=int, default=10, help="largest changes to list")
    arguments = parser.parse_args()

    # Read both models
    try:
        reference_unit, reference_pins, reference = parse(arguments.reference)
        model_unit, model_pins, model = parse(arguments.model)
    except ModelError as error:
        print(f"compare-liberty: FAIL, {error}")
        return 1
    if reference_unit != model_unit:
        print(f"compare-liberty: FAIL, the models give times in {reference_unit:g} and {model_unit:g} ps, so their slew indices differ")
        return 1
    print(f"compare-liberty: {len(reference_pins)} pins and {len(reference)} tables in {arguments.reference}")
    print(f"compare-liberty: {len(model_pins)} pins and {len(model)} tables in {arguments.model}")

    # Compare pins and arcs
    if reference_pins != model_pins:
        differ = sorted(set(reference_pins.items()) ^ set(model_pins.items()))
        print(f"compare-liberty: FAIL, pins or directions differ: {' '.join(f'{pin} {direction}' for pin, direction in differ[:20])}")
        return 1
    if set(reference) != set(model):
        differ = sorted(set(reference) ^ set(model))
        print(f"compare-liberty: FAIL, {len(differ)} timing tables are in one model only, first {differ[0]}")
        return 1

    # Compare each table inside both index ranges
    # A point outside one table's range would be the timer's extrapolation of that table, which its
    # model does not characterize, so such points are counted and left out of every figure.
    changes = []
    compared = 0
    left_out = 0
    for key in sorted(reference):
        grid, reason = shared_points(reference[key], model[key])
        if grid is None:
            print(f"compare-liberty: FAIL, {key[3]} of {key[0]} from {key[1] or '-'} {key[2]} cannot be compared: {reason}")
            return 1
        compared += len(grid)
        own = set(grid_of([index for _, index in reference[key][0]])) | set(grid_of([index for _, index in model[key][0]]))
        left_out += len(own - set(grid))
        worst = max(grid, key=lambda point: abs(evaluate(model[key], point) - evaluate(reference[key], point)))
        change = (evaluate(model[key], worst) - evaluate(reference[key], worst)) * model_unit
        changes.append((abs(change), change, key, describe(reference[key], worst)))
    changes.sort(key=lambda item: (-item[0], item[2]))
    print(f"compare-liberty: {len(changes)} tables compared at {compared} points inside both index ranges; "
          f"{left_out} grid points outside the other table's range left out")

    # List the largest changes
    print(f"compare-liberty: largest {min(arguments.rows, len(changes))} changes, model minus reference")
    for _, change, (pin, related, kind, table), where in changes[:arguments.rows]:
        print(f"  {change:+9.2f} ps  {pin} from {related or '-'} {kind} {table} at {where}")

    # Report the largest change of each arc class, overall and by port group
    worst = {}
    for item in changes:
        _, _, (pin, _, kind, table), _ = item
        for group in ("all", port_group(pin)):
            slot = (arc_class(kind.split()[0], table), group)
            if slot not in worst or item[0] > worst[slot][0]:
                worst[slot] = item
    for arc in sorted({slot[0] for slot in worst}):
        _, change, (pin, related, kind, table), where = worst[(arc, "all")]
        print(f"compare-liberty: {arc}, largest change {change:+.2f} ps at {pin} {kind} {table}, {where}")
        for (other, group), (_, change, (pin, _, kind, table), where) in sorted(worst.items()):
            if other == arc and group != "all":
                print(f"  {group:12s} {change:+9.2f} ps  {pin} {kind} {table} at {where}")
    print("compare-liberty: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
