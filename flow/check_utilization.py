#!/usr/bin/env python3
"""Core utilization of the routed block and of the synthesized netlist."""

import argparse
import os
import re
import sys
from collections import Counter

# Utilization at synthesis of each outline, as a range
# The block's outline was fixed at 54% within 1.5 points. The compact outline must hold at least 65%.
TARGETS = {"block": (0.525, 0.555), "compact": (0.65, 1.0)}
BANK_MASTER = "fakeram_256x64"
SPARE = re.compile(r"^spare_\d+_\d+_[a-z0-9]+_\d+$")
FLOP = re.compile(r"^DFFHQN(x\d+)_ASAP7_75t_(L|R|SL)$")
VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
VERILOG_KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def fail(message):
    print(f"UTILIZATION FAIL: {message}")
    sys.exit(1)


def read_lef(paths):
    masters = {}
    sites = {}
    for path in paths:
        name = None
        site = None
        for line in open(path):
            words = line.split()
            if len(words) < 2:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "area": None}
            elif words[0] == "SITE" and name is None:
                site = words[1]
            elif site and words[0] == "SIZE":
                sites[site] = float(words[3])
            elif name and words[0] == "CLASS" and not masters[name]["class"]:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                masters[name]["area"] = float(words[1]) * float(words[3])
            elif words[0] == "END" and words[1] in (name, site):
                name = None
                site = None
    return masters, sites


def read_def(path):
    units = None
    rows = []
    components = []
    declared = None
    inside = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = int(words[3])
        elif words[0] == "ROW":
            x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
            rows.append((x, y, x + count * step, words[2]))
        elif words[0] == "COMPONENTS":
            declared = int(words[1])
            inside = True
        elif inside and words[:2] == ["END", "COMPONENTS"]:
            inside = False
        elif inside and words[0] == "-":
            components.append((words[1].replace("\\", ""), words[2]))
    if units is None or not rows or declared is None:
        fail(f"{path} lacks UNITS, ROW or COMPONENTS")
    if declared != len(components):
        fail(f"{path} declares {declared} components, {len(components)} read")
    return units, rows, components


def read_verilog(path):
    instances = []
    for line in open(path):
        match = VERILOG_INSTANCE.match(line)
        if match and match[1] not in VERILOG_KEYWORDS:
            instances.append((match[2].lstrip("\\"), match[1]))
    if not instances:
        fail(f"no instances in {path}")
    return instances


def area_of(masters, master):
    if master not in masters or masters[master]["area"] is None:
        fail(f"no LEF size for {master}")
    return masters[master]["area"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--outline", choices=sorted(TARGETS), default="block", help="outline of the layout")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    args = parser.parse_args()

    # Read the cell sizes
    lef_dir = os.path.join(args.platform, "lef")
    lefs = [os.path.join(lef_dir, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("L", "R", "SL")]
    lefs.append(os.path.join(lef_dir, f"{BANK_MASTER}.lef"))
    try:
        masters, sites = read_lef(lefs)
        print(f"check_utilization: reading {args.def_file}")
        units, rows, components = read_def(args.def_file)
        print(f"check_utilization: reading {args.netlist}")
        instances = read_verilog(args.netlist)
    except OSError as error:
        fail(str(error))

    # Take the core as the box around the rows
    top_row = max(rows, key=lambda row: row[1])
    if top_row[3] not in sites:
        fail(f"no size for site {top_row[3]} in the kit's LEF")
    core_x = (min(row[0] for row in rows) / units, max(row[2] for row in rows) / units)
    core_y = (min(row[1] for row in rows) / units, top_row[1] / units + sites[top_row[3]])
    core_area = (core_x[1] - core_x[0]) * (core_y[1] - core_y[0])
    print(f"check_utilization: core ({core_x[0]:.3f}, {core_y[0]:.3f}) to ({core_x[1]:.3f}, {core_y[1]:.3f}), "
          f"{core_area:.1f} um2")

    # Sum the routed block as the sign-off placement check does
    # Cells, taps and banks count. Fill and decap (class CORE SPACER) do not.
    areas = Counter()
    counts = Counter()
    plain_flops = set()
    for name, master in components:
        kind = masters.get(master, {}).get("class", "")
        if kind == "CORE SPACER":
            group = "fill and decap"
        elif kind == "CORE WELLTAP":
            group = "taps"
        elif kind.startswith("BLOCK"):
            group = "banks"
        elif kind.startswith("CORE") and SPARE.match(name):
            group = "spares"
        elif kind.startswith("CORE"):
            group = "cells"
        else:
            fail(f"{master} of {name} has no known LEF class")
        areas[group] += area_of(masters, master)
        counts[group] += 1
        if FLOP.match(master):
            plain_flops.add(name)
    for group in ("cells", "spares", "taps", "banks", "fill and decap"):
        print(f"check_utilization: routed {group:<14} {counts[group]:>6} instances, {areas[group]:9.1f} um2")
    routed = (areas["cells"] + areas["spares"] + areas["taps"] + areas["banks"]) / core_area
    print(f"check_utilization: routed utilization {100 * routed:.1f}% (cells, spares, taps and banks over the core), "
          f"{100 * (routed - areas['spares'] / core_area):.1f}% without the spares")

    # Judge the synthesized figure alone
    # The outline was sized from it. The routed figure grows with scan, the clock tree and repair, and
    # is printed for the record.
    synthesized = synthesized_area(masters, instances, plain_flops) / core_area
    low, high = TARGETS[args.outline]
    print(f"check_utilization: synthesized utilization {100 * synthesized:.2f}%, "
          f"{args.outline} outline target {range_text(low, high)}")
    verdict = "PASS" if low <= synthesized <= high else "FAIL"
    print(f"UTILIZATION {verdict}: synthesized {100 * synthesized:.2f}%, target {range_text(low, high)}, "
          f"judged alone because the outline is fixed from it (routed {100 * routed:.1f}%, not judged)")
    return 0 if verdict == "PASS" else 1


def range_text(low, high):
    return f"at least {100 * low:.1f}%" if high >= 1.0 else f"{100 * low:.1f}% to {100 * high:.1f}%"


# Sum the synthesized netlist with the area that the scan swap adds
# Every flop that is still a plain flop in the layout belongs to a reset synchronizer and is not swapped.
def synthesized_area(masters, instances, plain_flops):
    synth = Counter()
    swapped = 0
    for name, master in instances:
        if master == BANK_MASTER:
            synth["banks"] += area_of(masters, master)
            continue
        synth["cells"] += area_of(masters, master)
        flop = FLOP.match(master)
        if flop and name not in plain_flops:
            twin = f"SDFH{flop[1]}_ASAP7_75t_{flop[2]}"
            synth["scan swap"] += area_of(masters, twin) - area_of(masters, master)
            swapped += 1
    print(f"check_utilization: synthesized cells {synth['cells']:.1f} um2, scan swap of {swapped} flops "
          f"{synth['scan swap']:.1f} um2, banks {synth['banks']:.1f} um2")
    return synth["cells"] + synth["scan swap"] + synth["banks"]


if __name__ == "__main__":
    sys.exit(main())
