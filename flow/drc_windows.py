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


parser = argparse.ArgumentParser()
parser.add_argument("runs", nargs="+", help="sign-off run folders that ran the drc check")
arguments = parser.parse_args()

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
