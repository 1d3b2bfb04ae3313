#!/usr/bin/env python3
# Layout figures by unit

import argparse
import re
import sys
import time
from bisect import bisect_left
from collections import Counter, defaultdict
from pathlib import Path

# Share the units and groups of the power breakdown
sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
import power_breakdown as breakdown

fail = breakdown.fail

# Cut positions and table labels
VERTICAL_CUTS = 10
SPAN = (0.1, 0.9)
TAPS = "taps"
FILL = "fill and decap"

# DEF syntax
ROW = re.compile(r"ROW \S+ (\S+) (-?\d+) (-?\d+) (\w+)(?: DO (\d+) BY (\d+)(?: STEP (\d+) (\d+))?)? ;")
TRACKS = re.compile(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+)(?: MASK \d+(?: SAMEMASK)?)? LAYER ((?:\S+ )+);")
DIE = re.compile(r"DIEAREA((?: \( -?\d+ -?\d+ \))+) ;")
NET_OPTIONS = {"USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "SHIELDNET"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
UNROTATED = {"N", "S", "FN", "FS"}
SIGNAL_PINS = {"INPUT", "OUTPUT"}


def progress(message):
    print(f"unit_layout: {message}", flush=True)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def microns(value, units):
    return f"{value / units:.3f}"


# Macros, sites and routing layers
def read_lefs(paths):
    macros, sites, directions = {}, {}, {}
    for path in paths:
        block, macro, pin, count, layers = None, None, None, 0, len(directions)
        for number, line in enumerate(breakdown.text_of(path).splitlines(), 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if block is None and words[0] in ("MACRO", "SITE", "LAYER") and len(words) == 2 and ";" not in line:
                block, name = words
                if block == "MACRO":
                    macro, count = {"size": None, "pins": {}}, count + 1
                    macros[name] = macro
            elif block and words == ["END", name]:
                if block == "MACRO" and not macro["size"]:
                    fail(f"{path} line {number}: macro {name} has no size")
                if block == "SITE" and name not in sites:
                    fail(f"{path} line {number}: site {name} has no size")
                block, macro = None, None
            elif words[0] == "SIZE" and block in ("MACRO", "SITE"):
                if not re.fullmatch(r"SIZE [\d.]+ BY [\d.]+", " ".join(words)):
                    fail(f"{path} line {number} is not parsed: '{line.strip()}'")
                size = (float(words[1]), float(words[3]))
                if block == "MACRO":
                    macro["size"] = size
                else:
                    sites[name] = size
            elif words[0] == "ORIGIN" and block == "MACRO" and words[1:3] != ["0", "0"]:
                fail(f"{path} line {number}: macro {name} has its origin off 0 0")
            elif words[0] == "DIRECTION" and block == "LAYER":
                directions[name] = words[1]
            elif block == "MACRO" and words[0] == "PIN":
                pin = macro["pins"][words[1]] = {"direction": None, "rectangles": []}
            elif block == "MACRO" and words[0] == "DIRECTION" and pin:
                pin["direction"] = words[1]
            elif block == "MACRO" and words[0] == "RECT" and pin:
                if not re.fullmatch(r"RECT( -?[\d.]+){4}", " ".join(words)):
                    fail(f"{path} line {number} is not parsed: '{line.strip()}'")
                pin["rectangles"].append(tuple(float(word) for word in words[1:5]))
            elif block == "MACRO" and words[0] == "END" and pin and len(words) == 2:
                pin = None
        if block:
            fail(f"{path} ends inside {block} {name}")
        progress(f"LEF {path}: {count} macros" + (f", {len(directions) - layers} layers with a direction"
                                                  if len(directions) > layers else ""))
    return macros, sites, directions


# Sections of a DEF, one statement a list of words
def section(text, name, path):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}$", text, re.M | re.S)
    if not match:
        fail(f"{path} has no {name} section")
    statements = [statement.split() for statement in match[2].split(";") if statement.strip()]
    if len(statements) != int(match[1]):
        fail(f"{path}: {name} declares {match[1]} entries and holds {len(statements)}")
    return statements


# Wire segments of one routed net
# Every via must end its path, as the router writes them. A via in mid-path would move the path to
# another layer, which this parser does not follow.
def read_wiring(words, index, net, path, segments):
    layer, previous, via = words[index], None, False
    index += 1
    while index < len(words) and words[index] != "+":
        word = words[index]
        if word == "NEW":
            layer, previous, via = words[index + 1], None, False
            index += 2
        elif word == "(":
            close = index + 3 if words[index + 3] == ")" else index + 4
            if words[close] != ")" or via:
                fail(f"{path}: net {net} has a point not parsed near '{' '.join(words[index:index + 5])}'")
            x = previous[0] if words[index + 1] == "*" else int(words[index + 1])
            y = previous[1] if words[index + 2] == "*" else int(words[index + 2])
            if previous and (x, y) != previous:
                if x != previous[0] and y != previous[1]:
                    fail(f"{path}: net {net} has a diagonal segment on {layer}")
                segments[layer].append((*previous, x, y))
            previous = (x, y)
            index = close + 1
        elif word == "RECT":
            if words[index + 1] != "(" or words[index + 6] != ")":
                fail(f"{path}: net {net} has a patch not parsed")
            index += 7
        elif word == "TAPER":
            index += 1
        elif word in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif word == "VIRTUAL" or previous is None:
            fail(f"{path}: net {net} has wiring not parsed at '{word}'")
        else:
            via = True
            index += 1
    return index


# Connections and wires of every net
def read_nets(statements, path):
    segments, nets, routed = defaultdict(list), 0, 0
    for words in statements:
        if words[0] != "-" or len(words) < 2:
            fail(f"{path}: net statement not parsed: '{' '.join(words[:6])}'")
        net, index = unescape(words[1]), 2
        try:
            while index < len(words) and words[index] == "(":
                index = words.index(")", index) + 1
            while index < len(words):
                if words[index] != "+":
                    fail(f"{path}: net {net} not parsed at '{' '.join(words[index:index + 4])}'")
                option = words[index + 1]
                if option in WIRING:
                    index = read_wiring(words, index + 2, net, path, segments)
                    routed += 1
                elif option in NET_OPTIONS:
                    index += 3
                else:
                    fail(f"{path}: net {net} has the option {option}, not parsed")
        except (IndexError, ValueError):
            fail(f"{path}: net {net} ends or breaks off where it is not parsed")
        nets += 1
    return segments, nets, routed


# Area-weighted centroid of (x, y, area) triples
def centroid(cells):
    area = sum(cell[2] for cell in cells)
    return tuple(sum(cell[axis] * cell[2] for cell in cells) / area for axis in (0, 1)) if area else None


# Area-weighted centroid and spans
def placement(cells):
    area, centre = sum(cell[2] for cell in cells), centroid(cells)
    if not centre:
        return area, ["-"] * 6
    spans = []
    for axis in (0, 1):
        ordered = sorted(cells, key=lambda cell: cell[axis])
        for share in SPAN:
            running = 0.0
            for cell in ordered:
                running += cell[2]
                if running >= share * area:
                    spans.append(cell[axis])
                    break
    return area, coordinates(centre) + [f"{value:.1f}" for value in spans]


def coordinates(point):
    return [f"{value:.1f}" for value in point] if point else ["-", "-"]


def label(name):
    match = re.match(r"banks\[(\d+)\]", name)
    return match[1] if match else name


def main():
    started = time.monotonic()
    parser = argparse.ArgumentParser(description=(
        "Cell area and placement by unit, routed wires across the edges of the middle band and across it, "
        "and the cells on the banks' nets, from a routed DEF and its netlist."))
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--netlist", required=True, help="netlist of the DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and bank LEF files")
    args = parser.parse_args()

    # Libraries
    macros, sites, directions = read_lefs(args.lef)
    bank_view = macros.get(breakdown.BANK_MASTER)
    if not bank_view:
        fail(f"no LEF holds {breakdown.BANK_MASTER}")

    # Netlist and groups
    masters, pins, loads, driver = breakdown.read_netlist(args.netlist)
    progress(f"netlist {args.netlist}: {len(masters):,} instances")
    clock_tree, _, _ = breakdown.trace_clocks(masters, pins, loads)
    group, _, _, how = breakdown.assign_groups(masters, pins, loads, driver, clock_tree)
    progress(f"{how['cells']:,} combinational cells without a unit name, attributed by their forward cone "
             f"({how['forward']:,}) or their fan-in ({how['fan-in']:,})")

    # Outline and tracks
    text = breakdown.text_of(args.def_path)
    header = text[:text.find("\nCOMPONENTS ")]
    units, die, core, tracks = None, None, None, defaultdict(set)
    for line in header.splitlines():
        keyword = line.split(" ", 1)[0]
        if keyword == "UNITS":
            match = re.fullmatch(r"UNITS DISTANCE MICRONS (\d+) ;", line)
            if not match:
                fail(f"{args.def_path}: units not parsed: '{line}'")
            units = int(match[1])
        elif keyword == "DIEAREA":
            match = DIE.fullmatch(line)
            if not match:
                fail(f"{args.def_path}: die area not parsed: '{line}'")
            points = [int(value) for value in re.findall(r"-?\d+", match[1])]
            die = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
        elif keyword == "ROW":
            match = ROW.fullmatch(line)
            if not match or match[1] not in sites:
                fail(f"{args.def_path}: row not parsed or of an unknown site: '{line}'")
            width, height = (round(size * units) for size in sites[match[1]])
            x, y = int(match[2]), int(match[3])
            across, up = int(match[5] or 1), int(match[6] or 1)
            step_x, step_y = int(match[7] or width), int(match[8] or height)
            box = (x, y, x + (across - 1) * step_x + width, y + (up - 1) * step_y + height)
            core = box if core is None else (min(core[0], box[0]), min(core[1], box[1]),
                                             max(core[2], box[2]), max(core[3], box[3]))
        elif keyword == "TRACKS":
            match = TRACKS.fullmatch(line)
            if not match:
                fail(f"{args.def_path}: tracks not parsed: '{line}'")
            start, count, step = int(match[2]), int(match[3]), int(match[4])
            for layer in match[5].split():
                tracks[layer, match[1]].update(range(start, start + count * step, step))
    if not (units and die and core and tracks):
        fail(f"{args.def_path} lacks its units, die area, rows or tracks")
    tracks = {key: sorted(values) for key, values in tracks.items()}

    # Placed components
    placed, banks = {}, {}
    for words in section(text, "COMPONENTS", args.def_path):
        status = next((k for k, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER")), None)
        if (words[0] != "-" or status is None or status < 3 or len(words) < status + 6 or words[status + 1] != "("
                or words[status + 4] != ")" or not re.fullmatch(r"-?\d+ -?\d+", " ".join(words[status + 2:status + 4]))):
            fail(f"{args.def_path}: component not parsed or not placed: '{' '.join(words)}'")
        name, master = unescape(words[1]), words[2]
        if master not in macros:
            fail(f"{args.def_path}: component {name} of the master {master}, which no LEF holds")
        if name in masters and masters[name] != master:
            fail(f"{name} is a {masters[name]} in the netlist and a {master} in the DEF")
        if name not in masters and not breakdown.PHYSICAL.match(master):
            fail(f"{name} ({master}) is in the DEF and not in the netlist")
        orientation = words[status + 5]
        width, height = (round(size * units) for size in macros[master]["size"])
        if orientation not in UNROTATED:
            width, height = height, width
        x, y = int(words[status + 2]), int(words[status + 3])
        placed[name] = (master, x, y, width, height, orientation)
        if master == breakdown.BANK_MASTER:
            banks[name] = placed[name]
    missing = set(masters) - set(placed)
    if missing:
        fail(f"{len(missing)} netlist instances are not in the DEF, for example {sorted(missing)[0]}")
    progress(f"DEF {args.def_path}: die {microns(die[2] - die[0], units)} x {microns(die[3] - die[1], units)} um, "
             f"core {microns(core[2] - core[0], units)} x {microns(core[3] - core[1], units)} um, "
             f"{len(placed):,} components, {len(banks)} banks")

    # Bank rows and the middle band
    rows = defaultdict(list)
    for name, (_, x, y, width, height, orientation) in banks.items():
        if orientation not in UNROTATED:
            fail(f"bank {name} is rotated")
        rows[y].append(name)
    if len(rows) != 2:
        fail(f"the banks stand in {len(rows)} rows, not a north and a south row")
    south, north = (sorted(rows[y], key=lambda name: banks[name][1]) for y in sorted(rows))
    bottom = max(banks[name][2] + banks[name][4] for name in south)
    top = min(banks[name][2] for name in north)
    if bottom >= top:
        fail("the bank rows leave no band between them")
    progress(f"band from y {microns(bottom, units)} to {microns(top, units)} um, "
             f"south row {len(south)} banks, north row {len(north)} banks")

    # Pin centre of each bank
    def bank_pins(name):
        _, x, y, width, height, orientation = banks[name]
        view_width, view_height = (round(size * units) for size in bank_view["size"])
        centres = []
        for pin in bank_view["pins"].values():
            for left, lower, right, upper in pin["rectangles"] if pin["direction"] in SIGNAL_PINS else []:
                px, py = (left + right) / 2 * units, (lower + upper) / 2 * units
                px = view_width - px if orientation in ("S", "FN") else px
                py = view_height - py if orientation in ("S", "FS") else py
                centres.append((x + px, y + py))
        if not centres:
            fail(f"{breakdown.BANK_MASTER} has no signal pin shapes in its LEF")
        return sum(point[0] for point in centres) / len(centres), sum(point[1] for point in centres) / len(centres)

    # Channels of the facing pairs and the centre gaps
    windows = {}
    for row, row_name in ((south, "south"), (north, "north")):
        if len(row) % 2:
            fail(f"the {row_name} row holds {len(row)} banks, not pairs")
        spans = []
        for west, east in zip(row[0::2], row[1::2]):
            west_edge, east_edge = banks[west][1] + banks[west][3], banks[east][1]
            west_centre, east_centre = west_edge - banks[west][3] / 2, east_edge + banks[east][3] / 2
            if bank_pins(west)[0] < west_centre or bank_pins(east)[0] > east_centre:
                fail(f"banks {west} and {east} do not face each other")
            spans.append((f"channel {label(west)} and {label(east)}", west_edge, east_edge))
        gaps = [("centre gap" if len(row) == 4 else f"gap {label(row[2 * k + 1])} and {label(row[2 * k + 2])}",
                 banks[row[2 * k + 1]][1] + banks[row[2 * k + 1]][3], banks[row[2 * k + 2]][1])
                for k in range(len(row) // 2 - 1)]
        windows[row_name] = sorted(spans + gaps, key=lambda window: window[1])

    # Routed wires
    segments, nets, routed = read_nets(section(text, "NETS", args.def_path), args.def_path)
    unknown = set(segments) - set(directions)
    if unknown:
        fail(f"{args.def_path}: wires on layers that no LEF defines: {sorted(unknown)}")
    layers = [layer for layer in directions if segments.get(layer)]
    progress(f"DEF nets: {nets:,} nets, {routed:,} routed, "
             f"{sum(len(values) for values in segments.values()):,} wire segments on {', '.join(layers)}")

    def count_tracks(layer, axis, low, high):
        values = tracks.get((layer, axis), [])
        return bisect_left(values, high) - bisect_left(values, low)

    def used(wires, track_count):
        return f"{100 * wires / track_count:.1f}" if track_count else "-"

    tables = breakdown.Tables("text")

    # Area and placement by group
    centre_of, members = {}, defaultdict(list)
    for name, (master, x, y, width, height, _) in placed.items():
        if master == breakdown.BANK_MASTER:
            key = "banks"
        elif breakdown.PHYSICAL.match(master):
            key = TAPS if master.startswith("TAPCELL") else FILL
        else:
            key = group[name]
        centre_of[name] = ((x + width / 2) / units, (y + height / 2) / units, width * height / units ** 2)
        members[key].append(centre_of[name])
    order = [key for key in breakdown.GROUPS if not key.startswith("banks") and key != "fill, tap and decap"] + [TAPS]
    if set(members) - set(order) - {FILL, "banks"}:
        fail(f"groups outside the table: {sorted(set(members) - set(order) - {FILL, 'banks'})}")
    cell_area = sum(cell[2] for key in order for cell in members[key])
    rows = []
    for key in order + ["standard cells", FILL, "banks"]:
        cells = [cell for part in order for cell in members[part]] if key == "standard cells" else members[key]
        area, figures = placement(cells)
        share = f"{100 * area / cell_area:.1f}" if key in order + ["standard cells"] else "-"
        rows.append([key, f"{len(cells):,}", f"{area:,.1f}", share, *figures])
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units ** 2
    tables.add("Cell area and placement by group, um2 and um",
               ["Group", "Cells", "Area", "Share %", "Centroid x", "Centroid y", "x 10%", "x 90%", "y 10%", "y 90%"],
               rows,
               f"Area is the LEF size of each cell. The share is of the standard cells, which leave out fill and "
               f"decap. The centroid and the 10% and 90% points are weighted by area. The core holds "
               f"{core_area:,.1f} um2, of which the standard cells take {100 * cell_area / core_area:.1f}%.")

    # Wires across the band edges
    rows = []
    for row_name, cut in (("south", bottom), ("north", top)):
        crossing = Counter()
        for layer in layers:
            for x, low_y, _, high_y in segments[layer]:
                low_y, high_y = min(low_y, high_y), max(low_y, high_y)
                if low_y <= cut < high_y:
                    window = next((window[0] for window in windows[row_name] if window[1] <= x < window[2]), "rest")
                    crossing[layer, window] += 1
        for name, low, high in windows[row_name] + [("rest", die[0], die[2])]:
            edge = f"{row_name} edge, y {microns(cut, units)}"
            span = "" if name == "rest" else f"{microns(low, units)} to {microns(high, units)}"
            for layer in layers:
                track_count = None
                if directions[layer] == "VERTICAL":
                    track_count = count_tracks(layer, "X", low, high)
                    if name == "rest":
                        track_count -= sum(count_tracks(layer, "X", window[1], window[2]) for window in windows[row_name])
                rows.append([edge, name, span, layer, f"{crossing[layer, name]:,}",
                             "-" if track_count is None else f"{track_count:,}", used(crossing[layer, name], track_count)])
            rows.append([edge, name, span, "all layers", f"{sum(crossing[layer, name] for layer in layers):,}", "-", "-"])
    tables.add("Routed wires across the edges of the middle band, by window and layer",
               ["Cut", "Window", "x um", "Layer", "Wires", "Tracks", "Used %"], rows,
               "A wire crosses a cut when its segment runs from at or below the cut to above it. Signal and "
               "clock nets count, supply nets do not. Tracks are the DEF's tracks of the layer's preferred "
               "direction in the window, with none taken off for the supply straps, so horizontal layers have "
               "no tracks across a horizontal cut. The rest is the die's width outside the channels and gaps.")

    # Wires across vertical cuts of the band
    horizontal = [layer for layer in layers if directions[layer] == "HORIZONTAL"]
    band_tracks = {layer: count_tracks(layer, "Y", bottom, top) for layer in horizontal}
    cuts = [core[0] + (k + 0.5) * (core[2] - core[0]) / VERTICAL_CUTS for k in range(VERTICAL_CUTS)]
    in_band = {layer: [(min(x1, x2), max(x1, x2)) for x1, y, x2, y2 in segments[layer] if y == y2 and bottom <= y < top]
               for layer in layers}
    rows = []
    for cut in cuts:
        crossing = Counter({layer: sum(low <= cut < high for low, high in in_band[layer]) for layer in layers})
        row = [microns(cut, units)]
        for layer in layers:
            row += [f"{crossing[layer]:,}"] + ([used(crossing[layer], band_tracks[layer])] if layer in horizontal else [])
        rows.append(row + [f"{sum(crossing.values()):,}"])
    tables.add("Routed wires across vertical cuts of the middle band",
               ["x um"] + [column for layer in layers
                           for column in ([layer, f"{layer} used %"] if layer in horizontal else [layer])] + ["All"],
               rows,
               f"The cuts are evenly spaced over the core's width and run from y {microns(bottom, units)} to "
               f"{microns(top, units)} um. The band holds " +
               ", ".join(f"{band_tracks[layer]:,} {layer}" for layer in horizontal) +
               " tracks, the share's base. Vertical layers cross a vertical cut only in short jogs.")

    # Cells on the bank nets
    rows = []
    for name in north + south:
        pin_x, pin_y = bank_pins(name)
        sides, cells_of = {"INPUT": set(), "OUTPUT": set()}, {}
        for pin, net in pins[name].items():
            view_pin = bank_view["pins"].get(pin)
            if not view_pin or view_pin["direction"] not in SIGNAL_PINS:
                fail(f"bank {name} pin {pin} is not a signal pin of the LEF")
            cells = {load for load, _ in loads[net]} | ({driver[net]} if net in driver else set())
            cells_of[net] = {cell for cell in cells if masters[cell] != breakdown.BANK_MASTER}
            sides[view_pin["direction"]] |= cells_of[net]

        every = sides["INPUT"] | sides["OUTPUT"]
        centres = [centroid([centre_of[cell] for cell in cells]) for cells in (every, sides["INPUT"], sides["OUTPUT"])]
        distance = abs(centres[0][0] - pin_x / units) + abs(centres[0][1] - pin_y / units) if centres[0] else None
        largest = Counter(group[cell] for cell in every).most_common(1)
        rows.append([name, "north" if name in north else "south", f"{pin_x / units:.1f}", f"{pin_y / units:.1f}",
                     f"{len(cells_of)}", f"{sum(not cells for cells in cells_of.values())}", f"{len(every)}",
                     f"{sum(centre_of[cell][2] for cell in every):.1f}",
                     *coordinates(centres[0]), "-" if distance is None else f"{distance:.1f}",
                     *coordinates(centres[1]), *coordinates(centres[2]),
                     f"{largest[0][0]} ({100 * largest[0][1] / len(every):.0f}%)" if largest else "-"])
    tables.add("Cells on the bank nets, um",
               ["Bank", "Row", "Pins x", "Pins y", "Nets", "Without cells", "Cells", "Area um2", "Centroid x",
                "Centroid y", "Distance", "Inputs x", "Inputs y", "Outputs x", "Outputs y", "Largest group"], rows,
               "Nets are those on the bank's signal pins, and cells the standard cells that drive or load them. "
               "Pins x and y are the centre of the bank's signal pins. The centroid is weighted by cell area, "
               "and the distance runs from the pins' centre to the centroid in x plus y. Inputs and outputs are "
               "the centroids of the cells on the input pins' nets and on the read data nets.")

    progress(f"PASS, {len(placed):,} components and {nets:,} nets in {time.monotonic() - started:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
