#!/usr/bin/env python3
# Windows that the sign-off's DRC draws have checked

import argparse
import json
from collections import Counter
import math
import re
import sys
from pathlib import Path

import klayout.db as db

WINDOW_UM = 10.0


def fail(message):
    print(f"drc_windows: FAIL, {message}")
    sys.exit(1)


def window_index(path, total):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    die = top.dbbox()
    columns = math.ceil(die.width() / WINDOW_UM - 1e-6)
    rows = math.ceil(die.height() / WINDOW_UM - 1e-6)
    if columns * rows != total:
        fail(f"{path} spans {columns} x {rows} windows, not {total}")

    # Place the window by the layers clipped to it
    # Shapes that touch the window are kept whole, so only a layer whose box is no wider than about a
    # window tells where it lies. The column and row are those that overlap such boxes the most.
    width, height = die.width() / columns, die.height() / rows
    across, along = Counter(), Counter()
    for layer in layout.layer_indexes():
        box = top.dbbox_per_layer(layer)
        if box.empty():
            continue
        if box.width() <= 1.2 * width:
            for index in range(columns):
                across[index] += max(0.0, min(box.right, (index + 1) * width) - max(box.left, index * width))
        if box.height() <= 1.2 * height:
            for index in range(rows):
                along[index] += max(0.0, min(box.top, (index + 1) * height) - max(box.bottom, index * height))
    if not across or not along or max(across.values()) == 0 or max(along.values()) == 0:
        fail(f"{path} has no layer clipped to its window")
    column = max(sorted(across), key=lambda index: across[index])
    row = max(sorted(along), key=lambda index: along[index])
    return (column, row)


def bank_rows(def_path, lef_path):
    """Spans in y of the bank rows, from the banks' places in the DEF and their height in the LEF"""
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", Path(lef_path).read_text(), re.M)
    if not size:
        fail(f"{lef_path} gives no SIZE")
    macro = re.search(r"^MACRO\s+(\S+)", Path(lef_path).read_text(), re.M)
    if not macro:
        fail(f"{lef_path} names no MACRO")
    height = float(size[2])
    text = Path(def_path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        fail(f"{def_path} gives no units")
    places = re.findall(rf"\s{re.escape(macro[1])}\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
    if not places:
        fail(f"{def_path} places no {macro[1]}")
    for _, _, orient in places:
        if orient not in ("N", "S", "FN", "FS"):
            fail(f"{def_path} turns a {macro[1]} to {orient}, whose height is not the LEF's")
    return sorted({(int(y) / int(units[1]), int(y) / int(units[1]) + height) for _, y, _ in places})


parser = argparse.ArgumentParser()
parser.add_argument("runs", nargs="+", help="sign-off run folders that ran the drc check")
parser.add_argument("--def", dest="def_path", help="final DEF: list the windows left between the bank rows")
parser.add_argument("--macro-lef", help="LEF of the banks, with --def")
parser.add_argument("--cells", help="name prefix of cells, with --def: count the windows that hold them")
parser.add_argument("--routes", help="DEF of a routing session and its list of nets, as DEF:LIST, with --def: "
                    "count the windows that the wiring of those nets crosses")
parser.add_argument("--cell-names", help="cell or register names, comma-separated, with --def: count the windows "
                    "that hold them, as for --cells")
arguments = parser.parse_args()
if bool(arguments.def_path) != bool(arguments.macro_lef):
    fail("give --def and --macro-lef together")
if (arguments.cells or arguments.cell_names) and not arguments.def_path:
    fail("give --cells and --cell-names with --def")

# Collect the windows of each run
seen = {}
total = None
for run in map(Path, arguments.runs):
    report_path = run / "report.json"
    if not report_path.is_file():
        fail(f"no {report_path}")
    report = json.loads(report_path.read_text())
    check = report.get("checks", {}).get("drc")
    if not check:
        fail(f"{run} did not run the drc check")
    if check.get("status") != "pass":
        fail(f"the drc check of {run} did not pass")
    drawn = None
    for note in check.get("notes", []):
        match = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
        if match:
            drawn, run_total = int(match[1]), int(match[2])
    if drawn is None:
        fail(f"{run} names no window count")
    if total is not None and run_total != total:
        fail(f"{run} counts {run_total} windows, others {total}")
    total = run_total
    files = sorted((run / "drc").glob("window*.gds"))
    if len(files) != drawn:
        fail(f"{run} has {len(files)} window files for {drawn} windows")
    centres = {window_index(path, total) for path in files}
    if len(centres) != drawn:
        fail(f"{run} gives {len(centres)} distinct windows for {drawn} files")
    new = len(centres - set(seen))
    for centre in centres:
        seen.setdefault(centre, run.name)
    print(f"drc_windows: {run.name}, {drawn} windows, {new} not drawn before, {len(seen)} of {total} so far")

# Report the share and draw the checked windows, north at the top
share = 100.0 * len(seen) / total
print(f"drc_windows: {len(seen)} of the die's {total} windows checked ({share:.1f}%) in {len(arguments.runs)} runs")
layout = db.Layout()
layout.read(str(files[0]))
die = layout.top_cell().dbbox()
columns = math.ceil(die.width() / WINDOW_UM - 1e-6)
rows = math.ceil(die.height() / WINDOW_UM - 1e-6)
print(f"drc_windows: {columns} x {rows} windows, # checked, . not checked, north at the top")
for row in reversed(range(rows)):
    print("   " + "".join("#" if (column, row) in seen else "." for column in range(columns)))

# Windows left between the bank rows, where the logic is
if arguments.def_path:
    spans = bank_rows(arguments.def_path, arguments.macro_lef)
    width, height = die.width() / columns, die.height() / rows
    left = [(column, row) for row in range(rows) for column in range(columns) if (column, row) not in seen]
    band = [(column, row) for column, row in left
            if not any(row * height < top and bottom < (row + 1) * height for bottom, top in spans)]
    rows_text = ", ".join(f"{bottom:.2f} to {top:.2f}" for bottom, top in spans)
    print(f"drc_windows: bank rows at y {rows_text} um; {len(band)} of the {len(left)} windows left lie between them")
    for column, row in band:
        print(f"drc_windows: left between the rows: x {column * width:.1f} to {(column + 1) * width:.1f} um, "
              f"y {row * height:.1f} to {(row + 1) * height:.1f} um")

    # Windows that hold the named cells, such as those of a functional ECO
    if arguments.cells or arguments.cell_names:
        def_text = Path(arguments.def_path).read_text()
        units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text)[1])
        components = re.findall(r"^\s*-\s+(\S+)\s+\S+.*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                def_text, re.M)
        places = []
        if arguments.cells:
            places = [(x, y) for name, x, y in components if name.startswith(arguments.cells)]
            if not places:
                fail(f"{arguments.def_path} places no cell named {arguments.cells}*")
        names = [name for name in (arguments.cell_names or "").split(",") if name]
        for wanted in names:
            found = [(x, y) for name, x, y in components
                     if re.sub(r"\$_[A-Z0-9_]+$", "", name.replace("\\", "")) == wanted]
            if not found:
                fail(f"{arguments.def_path} places no cell named {wanted}")
            places += found
        label = arguments.cells + "*" if arguments.cells else f"{len(names)} names"
        holding = {(min(int(int(x) / units / width), columns - 1), min(int(int(y) / units / height), rows - 1))
                   for x, y in places}
        checked = holding & set(seen)
        print(f"drc_windows: {len(places)} cells of {label} lie in {len(holding)} windows, "
              f"{len(checked)} of them checked")
        for column, row in sorted(holding - checked, key=lambda cell: (cell[1], cell[0])):
            print(f"drc_windows: not checked with named cells: x {column * width:.1f} to "
                  f"{(column + 1) * width:.1f} um, y {row * height:.1f} to {(row + 1) * height:.1f} um")

    # Windows that the new wiring crosses, as a metal-only ECO's routing session gives it
    if arguments.routes:
        route_def, route_list = arguments.routes.split(":", 1)
        names = {line.split()[1] for line in Path(route_list).read_text().splitlines() if line.strip()}
        route_text = Path(route_def).read_text()
        start = re.search(r"^NETS \d+ ;\n", route_text, re.M)
        if not start:
            fail(f"{route_def} has no NETS section")
        body = route_text[start.end():route_text.index("\nEND NETS", start.end())]
        units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", route_text)[1])
        crossed = set()
        routed = set()
        for record in re.split(r"(?m)^(?=    - )", body):
            if not record.strip() or record.split(None, 2)[1] not in names or "+ ROUTED" not in record:
                continue
            routed.add(record.split(None, 2)[1])
            for element in re.split(r"\s(?:\+ ROUTED|NEW)\s", " " + record[record.index("+ ROUTED"):]):
                last = None
                for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)", element.split("RECT")[0]):
                    point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                    start_point = last or point
                    steps = max(1, int(max(abs(point[0] - start_point[0]), abs(point[1] - start_point[1])) / units))
                    for step in range(steps + 1):
                        px = start_point[0] + (point[0] - start_point[0]) * step / steps
                        py = start_point[1] + (point[1] - start_point[1]) * step / steps
                        crossed.add((min(int(px / units / width), columns - 1), min(int(py / units / height), rows - 1)))
                    last = point
        if routed != names:
            fail(f"{route_def} holds no wiring of {', '.join(sorted(names - routed))}")
        checked = crossed & set(seen)
        print(f"drc_windows: the new wiring of {len(routed)} nets crosses {len(crossed)} windows, "
              f"{len(checked)} of them checked")
        for column, row in sorted(crossed - checked, key=lambda cell: (cell[1], cell[0])):
            print(f"drc_windows: not checked with new wiring: x {column * width:.1f} to "
                  f"{(column + 1) * width:.1f} um, y {row * height:.1f} to {(row + 1) * height:.1f} um")
