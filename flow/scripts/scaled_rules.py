#!/usr/bin/env python3
"""Extraction rules with scaled layer capacitance"""

import argparse
import os
import re
import sys

HEADER = re.compile(r"^Metal (\d+) (RESOVER|OVER|UNDER|OVERUNDER|DIAGUNDER)\b")
DIST = re.compile(r"^DIST count (\d+) width \S+$")
KNOWN = re.compile(r"^(Extraction Rules for OpenRCX|DIAGMODEL \w+|LayerCount \d+|DensityRate .*|"
                   r"DensityModel \d+|END DensityModel \d+|WIDTH Table \d+ entries:.*|END DIST)$")


def fail(message):
    print(f"scaled_rules: FAIL, {message}")
    sys.exit(1)


def parse_factors(words):
    factors = {}
    for word in words:
        match = re.fullmatch(r"M(\d+)=([0-9.]+)", word)
        if not match:
            fail(f"cannot read the factor '{word}' (expected M2=0.95)")
        value = float(match.group(2))
        if not 0.5 <= value <= 1.5:
            fail(f"factor {word} lies outside 0.5 to 1.5")
        factors[int(match.group(1))] = value
    return factors


def scale(lines, factors):
    out = []
    layer = None
    kind = None
    rows_left = 0
    scaled = {number: 0 for number in factors}
    for number, line in enumerate(lines, 1):
        text = line.rstrip("\n")
        header = HEADER.match(text)
        dist = DIST.match(text)

        # Scale the coupling and fringe columns of a table row
        if rows_left:
            fields = text.split()
            if len(fields) != 4:
                fail(f"line {number} is no table row: '{text}'")
            if kind != "RESOVER" and layer in factors:
                factor = factors[layer]
                fields[1] = f"{float(fields[1]) * factor:.6g}"
                fields[2] = f"{float(fields[2]) * factor:.6g}"
                scaled[layer] += 1
                text = " ".join(fields)
            rows_left -= 1
        elif header:
            layer = int(header.group(1))
            kind = header.group(2)
        elif dist:
            rows_left = int(dist.group(1))
        elif text.strip() and not KNOWN.match(text):
            fail(f"cannot read line {number}: '{text}'")
        out.append(text + "\n")

    if rows_left:
        fail("the file ends inside a table")
    for layer, count in scaled.items():
        if not count:
            fail(f"the rules hold no capacitance table of M{layer}")
    return out, scaled


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="rules file of the platform")
    parser.add_argument("output", help="scaled copy to write")
    parser.add_argument("factors", nargs="+", help="one factor a layer, such as M2=0.95")
    args = parser.parse_args()

    factors = parse_factors(args.factors)
    with open(args.source) as stream:
        lines = stream.readlines()
    if not lines or not lines[0].startswith("Extraction Rules"):
        fail(f"{args.source} does not begin as a rules file")
    out, scaled = scale(lines, factors)

    # Write the copy under a new name first, so that a failed run leaves no half file
    with open(args.output + ".new", "w") as stream:
        stream.writelines(out)
    os.replace(args.output + ".new", args.output)
    for layer in sorted(scaled):
        print(f"scaled_rules: M{layer} x {factors[layer]:.4f} on {scaled[layer]} rows")
    print(f"scaled_rules: PASS, wrote {args.output}")


if __name__ == "__main__":
    main()
