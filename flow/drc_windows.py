#!/usr/bin/env python3
"""Windows of the die that sign-off's DRC draws have checked"""

import argparse
import json
import math
import re
import statistics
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

    # Take the window's centre from the layers clipped to it
    # Shapes that touch the window are kept whole, so a layer whose box is no wider than a window gives
    # the centre in that direction.
    xs, ys = [], []
    for layer in layout.layer_indexes():
        box = top.dbbox_per_layer(layer)
        if box.empty():
            continue
        if box.width() <= 1.2 * die.width() / columns:
            xs.append(box.center().x)
        if box.height() <= 1.2 * die.height() / rows:
            ys.append(box.center().y)
    if not xs or not ys:
        fail(f"{path} has no layer clipped to its window")
    column = int(statistics.median(xs) // (die.width() / columns))
    row = int(statistics.median(ys) // (die.height() / rows))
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

# Report the share
share = 100.0 * len(seen) / total
print(f"drc_windows: {len(seen)} of the die's {total} windows checked ({share:.1f}%) in {len(arguments.runs)} runs")
