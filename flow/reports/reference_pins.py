#!/usr/bin/env python3
"""Reference pins of the port budgets"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
MEASURED = ("SS", "FF")
DELAYS = ("set_input_delay", "set_output_delay")


class ReportError(Exception):
    pass


def fail(message):
    raise ReportError(message)


def words(text):
    # Split a Tcl command into its words, keeping braces and brackets whole
    found = []
    current = ""
    depth = 0
    escaped = False
    for char in text:
        if escaped:
            current += char
            escaped = False
            continue
        if char == "\\":
            current += char
            escaped = True
            continue
        if char in "{[":
            depth += 1
        elif char in "}]":
            depth -= 1
            if depth < 0:
                return None
        if char.isspace() and depth == 0:
            if current:
                found.append(current)
            current = ""
            continue
        current += char
    if depth or escaped:
        return None
    if current:
        found.append(current)
    return found


def object_names(word):
    # Take the names out of "[get_pins {a b}]", "{a}" or a bare name
    match = re.fullmatch(r"\[\s*get_\w+\s+(.*)\]", word, re.S)
    if match:
        inner = words(match[1])
        if inner is None:
            return None
        inner = [item for item in inner if not item.startswith("-")]
        if len(inner) != 1:
            return None
        word = inner[0]
    if word.startswith("{") and word.endswith("}"):
        return word[1:-1].split()
    if word.startswith("["):
        return None
    return [word.replace("\\", "")]


def commands(path):
    # Join continued lines and number each command by its first line
    text = path.read_text()
    start = None
    pending = ""
    for number, line in enumerate(text.splitlines(), 1):
        if start is None:
            start = number
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        yield start, pending + line
        start = None
        pending = ""
    if pending:
        yield start, pending


def reference_pins(path):
    """Return {clock: {pin or None: [commands, set of ports]}} of the port delays in one SDC."""
    if not path.is_file():
        fail(f"no file {path}")
    uses = defaultdict(lambda: defaultdict(lambda: [0, set()]))
    referenced = 0
    for number, command in commands(path):
        name = command.split(maxsplit=1)
        if not name or name[0] not in DELAYS:
            continue
        parts = words(command.strip())
        if parts is None:
            fail(f"{path}:{number}: cannot split the command")
        clock = pin = None
        index = 1
        positional = []
        while index < len(parts):
            word = parts[index]
            if word in ("-clock", "-reference_pin"):
                if index + 1 >= len(parts):
                    fail(f"{path}:{number}: {word} has no value")
                names = object_names(parts[index + 1])
                if not names or len(names) != 1:
                    fail(f"{path}:{number}: cannot read the {word} value {parts[index + 1]}")
                if word == "-clock":
                    clock = names[0]
                else:
                    pin = names[0]
                index += 2
                continue
            if word in ("-clock_fall", "-level_sensitive", "-rise", "-fall", "-max", "-min", "-add_delay",
                        "-network_latency_included", "-source_latency_included"):
                index += 1
                continue
            if re.fullmatch(r"-[a-z_]+", word):
                fail(f"{path}:{number}: unknown option {word}")
            positional.append(word)
            index += 1
        if len(positional) != 2:
            fail(f"{path}:{number}: expected a delay and a port list, found {len(positional)} words")
        ports = object_names(positional[1])
        if not ports:
            fail(f"{path}:{number}: cannot read the ports {positional[1]}")
        if clock is None:
            fail(f"{path}:{number}: port delay without a clock")
        if pin is not None:
            referenced += 1
        entry = uses[clock][pin]
        entry[0] += 1
        entry[1].update(ports)
    if not referenced:
        fail(f"{path} holds no -reference_pin")
    return uses


def describe(uses, clock):
    return ", ".join(f"{pin or 'no reference pin'} ({count} constraints, {len(ports)} ports)"
                     for pin, (count, ports) in sorted(uses.get(clock, {}).items(), key=lambda item: item[0] or ""))


def single_pin(uses, clock, path):
    pins = [pin for pin in uses.get(clock, {}) if pin]
    if len(pins) != 1:
        fail(f"{path} names {len(pins)} reference pins for {clock}, and the comparison takes exactly one")
    return pins[0]


def compare(args):
    """Print the pins of each file and return the rows to measure."""
    rows = []
    differ = 0
    for mode in MODES:
        handoff_file = args.handoff / f"rop_blender_{mode}.sdc"
        handoff = reference_pins(handoff_file)
        signoff_files = {corner: args.signoff / "timing" / mode / corner / "effective.sdc" for corner in CORNERS}
        signoff = {corner: reference_pins(path) for corner, path in signoff_files.items()}
        print(f"reference_pins: mode {mode}, hand-off {handoff_file}")

        for clock in sorted(set(handoff).union(*signoff.values())):
            print(f"reference_pins: {mode} {clock} hand-off {describe(handoff, clock) or 'none'}")
            for corner in CORNERS:
                print(f"reference_pins: {mode} {clock} sign-off {corner} {describe(signoff[corner], clock) or 'none'}")

            # Compare the pins and the ports that count from them
            mine = handoff.get(clock, {})
            my_ports = set().union(*(ports for _, ports in mine.values()))
            for corner in CORNERS:
                theirs = signoff[corner].get(clock, {})
                their_ports = set().union(*(ports for _, ports in theirs.values()))
                if my_ports != their_ports:
                    differ += 1
                    print(f"reference_pins: {mode} {clock} DIFFER at {corner}, {len(my_ports ^ their_ports)} ports"
                          f" are constrained to {clock} in one file only")
                if set(mine) != set(theirs):
                    differ += 1
                    print(f"reference_pins: {mode} {clock} DIFFER at {corner}, hand-off"
                          f" {' '.join(sorted(pin or '(none)' for pin in mine))}, sign-off"
                          f" {' '.join(sorted(pin or '(none)' for pin in theirs))}")
                else:
                    print(f"reference_pins: {mode} {clock} same pin at {corner}")

            handoff_pin = single_pin(handoff, clock, handoff_file)
            signoff_pins = {corner: single_pin(signoff[corner], clock, signoff_files[corner]) for corner in CORNERS}
            rows.append((mode, clock, handoff_pin, signoff_pins))
    print(f"reference_pins: {differ} differences between the hand-off and the sign-off constraints")
    return rows


def write_pins(rows, path):
    # List every pin that a session must measure
    lines = set()
    for mode, clock, handoff_pin, signoff_pins in rows:
        for pin in [handoff_pin, *signoff_pins.values()]:
            lines.add(f"{mode} {clock} {pin}")
    path.write_text("".join(line + "\n" for line in sorted(lines)))
    print(f"reference_pins: {len(lines)} pins to measure in {path}")


def read_arrivals(paths):
    """Return {(corner, mode, clock, pin): arrival} and {(corner, mode, clock): mean}."""
    arrivals = {}
    means = {}
    pattern = re.compile(r"reference_pins: (\S+) (\S+) (\S+) pin (\S+) arrival (-?[0-9.]+) ps")
    mean_pattern = re.compile(r"reference_pins: (\S+) (\S+) (\S+) mean (-?[0-9.]+) ps")
    for path in paths:
        if not path.is_file():
            fail(f"no arrival log {path}")
        passed = False
        for line in path.read_text().splitlines():
            if match := pattern.match(line):
                arrivals[match[1], match[2], match[3], match[4]] = float(match[5])
            elif match := mean_pattern.match(line):
                means[match[1], match[2], match[3]] = float(match[4])
            elif line.startswith("reference_pins: PASS"):
                passed = True
        if not passed:
            fail(f"the session of {path} did not pass")
    return arrivals, means


def arrival_table(rows, arrivals, means):
    # Shift of each hand-off budget against sign-off's at the same corner
    print("\n== Clock arrival at the reference pins, ps ==")
    print(f"{'mode':6s} {'clock':9s} {'corner':6s} {'mean':>7s} {'hand-off':>9s} {'sign-off':>9s} {'shift':>7s}"
          "  hand-off pin / sign-off pin")
    for mode, clock, handoff_pin, signoff_pins in rows:
        for corner in MEASURED:
            signoff_pin = signoff_pins[corner]
            mine = arrivals.get((corner, mode, clock, handoff_pin))
            theirs = arrivals.get((corner, mode, clock, signoff_pin))
            mean = means.get((corner, mode, clock))
            if mine is None or theirs is None or mean is None:
                fail(f"no arrival at {corner} in mode {mode} for {handoff_pin} or {signoff_pin}")
            print(f"{mode:6s} {clock:9s} {corner:6s} {mean:7.1f} {mine:9.1f} {theirs:9.1f} {mine - theirs:+7.1f}"
                  f"  {handoff_pin} / {signoff_pin}")
    print("A positive shift means that the hand-off file counts its budgets from a later clock than sign-off:"
          " its inputs arrive later and its outputs are required later by that much.")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", type=Path, required=True, help="folder of the hand-off SDC of each mode")
    parser.add_argument("--signoff", type=Path, required=True, help="sign-off run folder")
    parser.add_argument("--pins", type=Path, help="write the pins to measure to this file")
    parser.add_argument("--arrivals", type=Path, nargs="*", default=[], help="session logs with the arrivals")
    parser.add_argument("--commit", default="")
    parser.add_argument("--run", default="")
    args = parser.parse_args()

    try:
        print(f"reference_pins: layout commit {args.commit or 'not given'}, run {args.run or 'not given'},"
              f" sign-off run {args.signoff}")
        rows = compare(args)
        if args.pins:
            write_pins(rows, args.pins)
        if args.arrivals:
            arrival_table(rows, *read_arrivals(args.arrivals))
    except (ReportError, OSError) as error:
        print(f"reference_pins: FAIL, {error}")
        return 1
    print("reference_pins: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
