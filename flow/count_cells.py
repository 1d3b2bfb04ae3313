#!/usr/bin/env python3
"""Placed cells of the routed block by class."""

import argparse
import re
import sys
from collections import Counter

from scan_view import Netlist, TraceError, stage_kind

ESTIMATE = 50000
BANK_MASTER = "fakeram_256x64"
KIT_CELL = re.compile(r"^([A-Z0-9]+?)(x\d+f?|xp\d+|x\d+p\d+)?_ASAP7_75t_(L|R|SL)$")
VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
VERILOG_KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
BUFFERS = re.compile(r"^(BUF|INV|CKINVDC)x")
SPARE = re.compile(r"^spare_\d+_\d+_[a-z0-9]+_\d+$")

# Classes in table order, with the rule that recognizes each
CLASSES = [
    ("logic", "Logic from synthesis", "name in the synthesized netlist, same master or its SDFH scan twin"),
    ("resized", "Resized by repair", "name in the synthesized netlist, same function at another size or Vt"),
    ("rebuilt", "Logic rebuilt by repair", "remap<n>, any logic cell, source TIMING"),
    ("eco", "Functional ECO cells", "eco<n>_lane<n>_*, any cell, added by a functional ECO's edit"),
    ("hold", "Hold buffers", "hold<n>, BUF, source TIMING, and the ECO's eco_<step>_hold_<n>, BUF"),
    ("clock", "Clock tree buffers", "clkbuf_*, source TIMING, and bank_clock_buffer_<n>, BUF"),
    ("scan", "Scan buffers", "scan_enable_buffer_*, scan_out_buffer_<n>, and repair buffers in the scan_en tree"),
    ("port", "Port buffers", "input<n>, output<n> and port_buffer_<port><n>, BUF, source TIMING"),
    ("repair", "Other repair buffers", "rebuffer<n> and load_slew<n>, BUF or INV, source TIMING"),
    ("tie", "Repair tie cells", "TIEHI or TIELO, source TIMING, named after their load"),
    ("spare", "Spare cells", "spare_<column>_<row>_<cell>, fixed, for metal-only fixes"),
    ("tap", "Tap cells", "TAP_TAPCELL_ROW_*, TAPCELL"),
    ("end", "Row end cells", "PHY_EDGE_ROW_*, TAPCELL"),
    ("bank", "Banks", BANK_MASTER),
]
UNPLACED_CLASSES = [
    ("fill", "Fill", "FILLER*, not counted as placed"),
    ("decap", "Decap", "DECAP*, not counted as placed"),
]


def fail(message):
    print(f"CELL COUNT FAIL: {message}")
    sys.exit(1)


def read_def(path):
    """Return name, master, source and placement status of every component."""
    components = []
    declared = None
    inside = False
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                declared = int(words[1])
                inside = True
            elif inside and words[:2] == ["END", "COMPONENTS"]:
                break
            elif inside and words[0] == "-":
                if words[-1] != ";":
                    fail(f"{path}: component {words[1]} spans several lines, which this script does not read")
                source = words[words.index("SOURCE") + 1] if "SOURCE" in words else None
                status = next((word for word in words if word in ("PLACED", "FIXED", "COVER", "UNPLACED")), None)
                components.append((words[1].replace("\\", ""), words[2], source, status))
            elif inside:
                fail(f"{path}: cannot parse '{line.strip()[:80]}'")
    if declared is None:
        fail(f"{path} has no COMPONENTS section")
    if declared != len(components):
        fail(f"{path} declares {declared} components, {len(components)} read")
    return components


def read_synthesized(path):
    masters = {}
    with open(path) as lines:
        for line in lines:
            match = VERILOG_INSTANCE.match(line)
            if match and match[1] not in VERILOG_KEYWORDS:
                masters[match[2].lstrip("\\")] = match[1]
    if not masters:
        fail(f"{path} holds no instances")
    return masters


def function(master):
    match = KIT_CELL.match(master)
    kind = match[1] if match else master
    # The kit's CKINVDC cells are inverters, which repair may size an INV up to
    return "INV" if kind == "CKINVDC" else kind


def scan_twin(master):
    """Name the SDFH twin that the scan swap gives a synthesized flop."""
    match = re.match(r"^DFFHQNx(\d+)_ASAP7_75t_(L|R|SL)$", master)
    return f"SDFHx{match[1]}_ASAP7_75t_{match[2]}" if match else None


def scan_enable_tree(netlist):
    """Return the buffers and inverters that scan_en reaches through buffers and inverters alone."""
    tree = set()
    nets = ["scan_en"]
    while nets:
        net = nets.pop()
        for name, pin in netlist.loads.get(net, []):
            if pin == "A" and stage_kind(netlist.masters[name]) in ("buffer", "inverter") and name not in tree:
                tree.add(name)
                nets.append(netlist.pins[name].get("Y"))
    return tree


def on_scan_path(netlist, name, memo):
    """Tell whether a buffer drives SI pins alone, through further buffers and inverters."""
    if name not in memo:
        memo[name] = False
        loads = netlist.loads.get(netlist.pins[name].get("Y"), [])
        memo[name] = bool(loads) and all(
            pin == "SI" or (pin == "A" and stage_kind(netlist.masters[load]) in ("buffer", "inverter")
                            and on_scan_path(netlist, load, memo))
            for load, pin in loads)
    return memo[name]


def classify(name, master, source, synthesized, scan_tree):
    kind = function(master)
    if master == BANK_MASTER:
        return "bank"
    if kind == "FILLER" and re.fullmatch(r"FILLER_\d+_\d+", name):
        return "fill"
    if kind == "DECAP" and re.fullmatch(r"FILLER_\d+_\d+", name):
        return "decap"
    if kind == "TAPCELL" and name.startswith("TAP_TAPCELL_ROW_"):
        return "tap"
    if kind == "TAPCELL" and name.startswith("PHY_EDGE_ROW_"):
        return "end"
    if SPARE.match(name):
        return "spare"
    if name in synthesized:
        if master in (synthesized[name], scan_twin(synthesized[name])):
            return "logic"
        if kind in (function(synthesized[name]), function(scan_twin(synthesized[name]) or "")):
            return "resized"
        return None
    if re.fullmatch(r"remap\d+", name) and source == "TIMING":
        return "rebuilt"
    if re.fullmatch(r"eco\d+_lane\d+_\w+", name):
        return "eco"
    if not BUFFERS.match(master) and not (kind.startswith("TIE") and source == "TIMING"):
        return None
    if kind.startswith("TIE"):
        return "tie"
    if name in scan_tree or re.fullmatch(r"scan_enable_buffer_\d+_\d+|scan_out_buffer_\d+", name):
        return "scan"
    if re.fullmatch(r"bank_clock_buffer_\d+", name) or (name.startswith("clkbuf_") and source == "TIMING"):
        return "clock"
    if re.fullmatch(r"eco_\w+_hold_\d+", name) and kind == "BUF":
        return "hold"
    if source != "TIMING":
        return None
    if re.fullmatch(r"hold\d+", name) and kind == "BUF":
        return "hold"
    if re.fullmatch(r"(input|output)\d+|port_buffer_\w+", name) and kind == "BUF":
        return "port"
    if re.fullmatch(r"(rebuffer|load_slew)\d+", name):
        return "repair"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="final DEF")
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--synth-netlist", required=True, help="synthesized netlist")
    args = parser.parse_args()

    # Read the layout and both netlists
    try:
        print(f"count_cells: reading {args.layout}")
        components = read_def(args.layout)
        print(f"count_cells: reading {args.netlist}")
        netlist = Netlist(args.netlist)
        print(f"count_cells: reading {args.synth_netlist}")
        synthesized = read_synthesized(args.synth_netlist)
    except (OSError, ValueError, TraceError) as error:
        fail(str(error))
    print(f"count_cells: {len(components)} components, {len(netlist.masters)} instances in the final netlist, "
          f"{len(synthesized)} in the synthesized one")

    # Check that the DEF and the final netlist hold the same logic
    physical = {name for name, master, _, _ in components if function(master) in ("FILLER", "DECAP", "TAPCELL")}
    in_def = {name: master for name, master, _, _ in components if name not in physical}
    if in_def != netlist.masters:
        differ = sorted(set(in_def.items()) ^ set(netlist.masters.items()))
        fail(f"the DEF and the final netlist differ in {len(differ)} instances, for example {differ[:3]}")

    # Sort every component into its class
    scan_tree = scan_enable_tree(netlist)
    counts = Counter()
    classes = {}
    unknown = []
    unplaced = []
    for name, master, source, status in components:
        if status not in ("PLACED", "FIXED"):
            unplaced.append(name)
        found = classify(name, master, source, synthesized, scan_tree)
        if found is None:
            unknown.append(f"{name} ({master}, source {source})")
        counts[found] += 1
        classes[name] = found
    if unplaced:
        fail(f"{len(unplaced)} components are not placed, for example {unplaced[:3]}")
    if unknown:
        fail(f"{len(unknown)} components fit no class, for example {'; '.join(unknown[:5])}")

    # Print the table
    placed = sum(counts[key] for key, _, _ in CLASSES)
    width = max(len(label) for _, label, _ in CLASSES + UNPLACED_CLASSES)
    print(f"{'Class':<{width}}  {'Cells':>7}  Recognized by")
    for key, label, rule in CLASSES:
        print(f"{label:<{width}}  {counts[key]:>7,}  {rule}")
    print(f"{'Placed cells':<{width}}  {placed:>7,}  "
          f"{100 * (placed - ESTIMATE) / ESTIMATE:+.1f}% against the estimate of {ESTIMATE:,}")
    print(f"{'Without spares':<{width}}  {placed - counts['spare']:>7,}  "
          f"{100 * (placed - counts['spare'] - ESTIMATE) / ESTIMATE:+.1f}% against the estimate, "
          f"spares {100 * counts['spare'] / placed:.1f}% of the placed cells")
    for key, label, rule in UNPLACED_CLASSES:
        print(f"{label:<{width}}  {counts[key]:>7,}  {rule}")

    # Note what the classes hide
    memo = {}
    swapped = sum(1 for name, master, _, _ in components
                  if name in synthesized and master == scan_twin(synthesized[name]))
    shift_hold = sum(1 for name, found in classes.items() if found == "hold" and on_scan_path(netlist, name, memo))
    removed = len(set(synthesized) - set(in_def))
    print(f"count_cells: logic from synthesis includes {swapped:,} flops swapped to their scan twins")
    print(f"count_cells: {shift_hold:,} of {counts['hold']:,} hold buffers drive SI pins alone")
    print(f"count_cells: {removed:,} synthesized cells are gone from the layout")
    print(f"CELL COUNT PASS: {placed:,} placed cells in {len(CLASSES)} classes, "
          f"{counts['fill'] + counts['decap']:,} fill and decap cells apart")
    return 0


if __name__ == "__main__":
    sys.exit(main())
