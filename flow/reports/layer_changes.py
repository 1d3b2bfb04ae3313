#!/usr/bin/env python3
"""Count the wiring that changed on each layer between two DEFs."""

import argparse
import re
import sys
from collections import Counter


def nets_section(path):
    text = open(path).read()
    start = re.search(r"^NETS \d+ ;\n", text, re.M)
    if not start:
        sys.exit(f"layer_changes: FAIL, no NETS section in {path}")
    return text[start.end():text.index("\nEND NETS", start.end())]


def shapes(path):
    """Return a Counter of (net, layer, element) over every routed net."""
    found = Counter()
    for record in re.split(r"(?m)^(?=    - )", nets_section(path)):
        if not record.strip():
            continue
        name = record.split(None, 2)[1]
        index = record.find("+ ROUTED")
        if index < 0:
            continue
        for element in re.split(r"\s(?:\+ ROUTED|NEW)\s", " " + record[index:]):
            element = " ".join(element.replace(";", "").split())
            if not element:
                continue
            fields = element.split()
            layer = fields[0]
            via = re.search(r"\)\s+(\S+)$", element)
            if via and not element.endswith(")"):
                layer = f"{layer} via {via.group(1)}"
            found[(name, layer, element)] += 1
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start")
    parser.add_argument("final")
    args = parser.parse_args()

    # Compare the routing elements of the two layouts
    before = shapes(args.start)
    after = shapes(args.final)
    removed = before - after
    added = after - before
    print(f"layer_changes: {sum(before.values())} routing elements in {args.start}, {sum(after.values())} in {args.final}")
    layers = sorted({key[1] for key in removed} | {key[1] for key in added})
    for layer in layers:
        gone = sum(count for key, count in removed.items() if key[1] == layer)
        new = sum(count for key, count in added.items() if key[1] == layer)
        nets = sorted({key[0] for key in list(removed) + list(added) if key[1] == layer})
        print(f"layer_changes: {layer:14s} {gone:5d} removed {new:5d} added on {len(nets)} nets")
    nets = sorted({key[0] for key in list(removed) + list(added)})
    print(f"layer_changes: {len(nets)} nets changed: {' '.join(nets)}")


if __name__ == "__main__":
    main()
