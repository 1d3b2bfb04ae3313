#!/usr/bin/env python3
"""SLVT share of the standard cells."""

import argparse
import re
import sys
from collections import Counter

SLVT_LIMIT = 0.35
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
MACROS = ("fakeram_256x64",)
PHYSICAL = {"TAPCELL": "taps", "FILLER": "fill", "DECAP": "decap"}
CELL = re.compile(r"^(\w+)_ASAP7_75t_(L|R|SL)$")
VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
VERILOG_KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def fail(message):
    print(f"VT SHARE FAIL: {message}")
    sys.exit(1)


def masters_from_verilog(path):
    masters = []
    for line in open(path):
        match = VERILOG_INSTANCE.match(line)
        if match and match[1] not in VERILOG_KEYWORDS:
            masters.append(match[1])
    return masters


def masters_from_def(path):
    masters = []
    declared = None
    inside = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "COMPONENTS":
            declared = int(words[1])
            inside = True
        elif inside and words[:2] == ["END", "COMPONENTS"]:
            break
        elif inside and words[0] == "-":
            masters.append(words[2])
    if declared is None:
        fail(f"{path} has no COMPONENTS section")
    if declared != len(masters):
        fail(f"{path} declares {declared} components, {len(masters)} read")
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="final netlist (.v) or DEF (.def)")
    args = parser.parse_args()

    # Read every instance
    print(f"check_vt_share: reading {args.layout}")
    try:
        if args.layout.endswith(".def"):
            masters = masters_from_def(args.layout)
        else:
            masters = masters_from_verilog(args.layout)
    except OSError as error:
        fail(str(error))

    # Count standard cells by flavour
    # Taps, fill and decap carry no logic and are left out, and so are the banks.
    counts = Counter()
    skipped = Counter()
    unknown = set()
    for master in masters:
        match = CELL.match(master)
        if master in MACROS:
            skipped["banks"] += 1
        elif not match:
            unknown.add(master)
        elif match[1].startswith(tuple(PHYSICAL)):
            skipped[next(name for prefix, name in PHYSICAL.items() if match[1].startswith(prefix))] += 1
        else:
            counts[FLAVOURS[match[2]]] += 1
    if unknown:
        fail(f"masters that are neither kit cells nor banks: {', '.join(sorted(unknown))}")
    total = sum(counts.values())
    if total == 0:
        fail("no standard cells found")

    print(f"check_vt_share: {len(masters)} instances, left out: "
          + (", ".join(f"{count} {name}" for name, count in sorted(skipped.items())) or "none"))
    for flavour in FLAVOURS.values():
        print(f"check_vt_share: {flavour:<4} {counts[flavour]:>6} cells, {100 * counts[flavour] / total:5.1f}%")
    share = counts["SLVT"] / total
    verdict = "PASS" if share <= SLVT_LIMIT else "FAIL"
    print(f"VT SHARE {verdict}: SLVT {counts['SLVT']} of {total} standard cells, {100 * share:.1f}% "
          f"(limit {100 * SLVT_LIMIT:.0f}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
