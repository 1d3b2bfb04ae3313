#!/usr/bin/env python3
"""Floorplan and scan check of the placed tile blender."""

import argparse
import math
import os
import re
import sys
from collections import Counter, defaultdict

import check_utilization

# Targets, as derived in the specification (Floorplan)
BANK_MASTER = "fakeram_256x64"
BANK_COUNT = 8
CHANNEL_UM = 14.0
MIN_GAP_UM = 14.0
ASPECT_RATIO = 1.2
ASPECT_TOLERANCE = 0.01
PLACED_UTILIZATION = {"block": (0.45, 0.70), "compact": (0.60, 0.75)}
CHAIN_CLOCKS = {**{number: "core_clk" for number in range(7)}, 7: "apb_clk"}
CHAIN_BALANCE = 0.10
SCAN_ENABLE_FANOUT = 32
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
PIN_RULES = [
    ("frag_*", "west", "M4"),
    ("ld_*", "east", "M4"),
    ("fl_*", "east", "M4"),
    ("apb_*", "south", "M5"),
    ("scan_*", "south", "M5"),
    ("test_mode", "south", "M5"),
    ("core_clk", "north", "M5"),
    ("core_rst_n", "north", "M5"),
]
NORTH_CENTRE_UM = 5.0
UNMIRRORED = {"N": "west", "S": "west"}
MIRRORED = {"FN": "east", "FS": "east"}
PASS_THROUGH = ("BUF", "INV", "HB")
TOLERANCE = 0.005

# Spare cells, as the specification plans them (Spare cells)
SPARE_NAME = re.compile(r"^(spare_\d+_\d+)_([a-z0-9]+)_(\d+)$")
SPARE_REACH_UM = 20.0
SPARE_SCAN_PINS = ("SE", "SI")

failures = []


def report(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
    if not passed:
        failures.append(name)


def read_settings(path):
    settings = {}
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"\s*(?:export\s+|override\s+)?([A-Za-z0-9_]+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = {"class": "", "size": (0.0, 0.0), "pins": {}, "uses": {}}
                masters[words[1]] = master
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                master["pins"][pin] = words[1]
            elif words[0] == "USE" and pin is not None:
                master["uses"][pin] = words[1].rstrip(";")
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "units": 1000}
    section = None
    statement = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                design["die"] = numbers[:4]
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES"):
                section = words[0]
            continue
        if words[0] == "END" and words[1:] == [section]:
            section = None
            continue
        statement += words
        if statement[-1] != ";":
            continue
        if section == "COMPONENTS":
            parse_component(design, statement)
        elif section == "PINS":
            parse_pin(design, statement)
        elif section == "BLOCKAGES":
            parse_blockage(design, statement)
        else:
            parse_net(design, statement)
        statement = []
    return design


def parse_component(design, words):
    name, master = words[1], words[2]
    location = None
    orientation = None
    status = None
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED") and words[index + 1] == "(":
            location = (int(words[index + 2]), int(words[index + 3]))
            orientation = words[index + 5]
            status = word
    design["components"][name] = {"master": master, "location": location, "orientation": orientation,
                                  "status": status}


def parse_pin(design, words):
    pin = {"name": words[1], "layer": None, "location": None, "shape": None}
    for index, word in enumerate(words):
        if word == "LAYER" and pin["layer"] is None:
            pin["layer"] = words[index + 1]
            pin["shape"] = [int(words[index + offset]) for offset in (3, 4, 7, 8)]
        elif word == "DIRECTION":
            pin["direction"] = words[index + 1]
        elif word == "USE":
            pin["use"] = words[index + 1]
        elif word in ("PLACED", "FIXED") and words[index + 1] == "(":
            pin["location"] = (int(words[index + 2]), int(words[index + 3]))
    design["pins"][pin["name"]] = pin


def parse_blockage(design, words):
    # Only placement blockages keep cells out
    if words[1] != "PLACEMENT":
        return
    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
    for start in range(0, len(numbers) - 3, 4):
        design["blockages"].append(tuple(numbers[start:start + 4]))


def parse_net(design, words):
    name = words[1]
    connections = []
    index = 2
    while index < len(words) and words[index] == "(":
        connections.append((words[index + 1], words[index + 2]))
        index += 4
    design["nets"][name] = connections


def unescape(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", nargs="?", help="placed DEF")
    parser.add_argument("--def", dest="def_option", help="placed DEF, in place of the argument")
    parser.add_argument("--config", default=os.path.join(os.path.dirname(__file__), "config.mk"))
    parser.add_argument("--outline", choices=sorted(PLACED_UTILIZATION), default="block")
    parser.add_argument("--synth-netlist", required=True, help="synthesized netlist, for the utilization at synthesis")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    arguments = parser.parse_args()
    arguments.def_file = arguments.def_option or arguments.def_file
    if not arguments.def_file:
        parser.error("name the placed DEF")

    # Read the inputs
    settings = read_settings(arguments.config)
    lef_dir = os.path.join(arguments.platform, "lef")
    lefs = [os.path.join(lef_dir, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("L", "R", "SL")]
    lefs.append(os.path.join(lef_dir, f"{BANK_MASTER}.lef"))
    masters = read_lef(lefs)
    print(f"check_floorplan: reading {arguments.def_file}")
    design = read_def(arguments.def_file)
    units = design["units"]
    print(f"check_floorplan: {len(design['components'])} components, {len(design['pins'])} pins, "
          f"{len(design['nets'])} nets")

    for name in ("DIE_AREA", "CORE_AREA"):
        if f"{name}_{arguments.outline}" not in settings:
            print(f"check_floorplan: FAIL, the flow settings give no {name}_{arguments.outline}")
            return 1
        settings[name] = settings[f"{name}_{arguments.outline}"]
    print(f"check_floorplan: {arguments.outline} outline")
    check_outline(settings, design, units)
    core = [float(value) for value in settings["CORE_AREA"].split()]
    banks = check_banks(settings, design, masters, units, core)
    check_placed_utilization(design, masters, units, core, arguments.outline)
    check_synthesized_utilization(design, arguments, core)
    check_keep_outs(settings, design, masters, units, banks)
    check_pins(design, units)
    check_layers(settings, design)
    links = connect(design, masters)
    chains = check_scan(design, masters, links)
    check_spares(settings, design, masters, units, core, banks, links, chains)

    if failures:
        print(f"check_floorplan: {len(failures)} checks failed: {', '.join(failures)}")
        return 1
    print("check_floorplan: every check passed")
    return 0


def check_outline(settings, design, units):
    die = [value / units for value in design["die"]]
    wanted = [float(value) for value in settings["DIE_AREA"].split()]
    same = all(abs(a - b) < TOLERANCE for a, b in zip(die, wanted))
    report("outline", same, f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, settings give "
           f"{wanted[2] - wanted[0]:.3f} x {wanted[3] - wanted[1]:.3f} um")
    ratio = (die[3] - die[1]) / (die[2] - die[0])
    report("aspect ratio", abs(ratio / ASPECT_RATIO - 1) <= ASPECT_TOLERANCE,
           f"height to width {ratio:.4f}, target {ASPECT_RATIO} within {100 * ASPECT_TOLERANCE:.0f}%")


def box_of(component, masters, units):
    width, height = masters[component["master"]]["size"]
    if component["orientation"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = (value / units for value in component["location"])
    return (x, y, x + width, y + height)


def check_banks(settings, design, masters, units, core):
    banks = {name: component for name, component in design["components"].items()
             if component["master"] == BANK_MASTER}
    report("bank count", len(banks) == BANK_COUNT, f"{len(banks)} instances of {BANK_MASTER}")

    # Orientation
    rotated = [name for name, bank in banks.items() if bank["orientation"] not in {**UNMIRRORED, **MIRRORED}]
    report("bank orientation", not rotated and len(banks) > 0,
           "mirrored only" if not rotated else f"rotated: {', '.join(rotated)}")

    # Rows
    boxes = {name: box_of(bank, masters, units) for name, bank in banks.items() if bank["location"]}
    north = sorted((box, name) for name, box in boxes.items() if abs(box[3] - core[3]) < TOLERANCE)
    south = sorted((box, name) for name, box in boxes.items() if abs(box[1] - core[1]) < TOLERANCE)
    report("bank rows", len(north) == 4 and len(south) == 4,
           f"{len(north)} banks flush with the north core edge, {len(south)} with the south")

    # Pairs, channels and gaps
    for row_name, row in (("north", north), ("south", south)):
        if len(row) != 4:
            continue
        problems = []
        for first, second in ((row[0], row[1]), (row[2], row[3])):
            west_faces = MIRRORED.get(banks[first[1]]["orientation"])
            east_faces = UNMIRRORED.get(banks[second[1]]["orientation"])
            if west_faces != "east" or east_faces != "west":
                problems.append(f"{unescape(first[1])} and {unescape(second[1])} do not face each other")
            channel = second[0][0] - first[0][2]
            if abs(channel - CHANNEL_UM) > TOLERANCE:
                problems.append(f"channel of {channel:.3f} um")
        gap = row[2][0][0] - row[1][0][2]
        if gap < MIN_GAP_UM:
            problems.append(f"centre gap of {gap:.3f} um")
        if abs(row[0][0][0] - core[0]) > TOLERANCE or abs(row[3][0][2] - core[2]) > TOLERANCE:
            problems.append("outer banks not flush with the core edges")
        report(f"{row_name} row pairs", not problems,
               "; ".join(problems) if problems else f"two facing pairs, {CHANNEL_UM} um channels, gap {gap:.2f} um")
    return boxes


def check_placed_utilization(design, masters, units, core, outline):
    cell_area = 0.0
    spare_area = 0.0
    missing = set()
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            missing.add(component["master"])
            continue
        if master["class"].startswith("CORE") or master["class"].startswith("BLOCK"):
            width, height = master["size"]
            cell_area += width * height
            if SPARE_NAME.match(unescape(name)):
                spare_area += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = cell_area / core_area
    low, high = PLACED_UTILIZATION[outline]
    report("placed utilization", not missing and low <= utilization <= high,
           f"{100 * utilization:.1f}% of {core_area:.0f} um2 (cells and banks {cell_area:.0f} um2, "
           f"of which spares {spare_area:.0f} um2, {100 * (cell_area - spare_area) / core_area:.1f}% without them), "
           f"target {100 * low:.0f} to {100 * high:.0f}%" + (f", unknown masters {sorted(missing)}" if missing else ""))


def check_synthesized_utilization(design, arguments, core):
    # Take the netlist's area as the utilization check does
    # Flops that are still plain in the placed design belong to reset synchronizers and keep their size.
    lef_dir = os.path.join(arguments.platform, "lef")
    lefs = [os.path.join(lef_dir, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("L", "R", "SL")]
    lefs.append(os.path.join(lef_dir, f"{BANK_MASTER}.lef"))
    masters, _ = check_utilization.read_lef(lefs)
    instances = check_utilization.read_verilog(arguments.synth_netlist)
    plain_flops = {unescape(name) for name, component in design["components"].items()
                   if check_utilization.FLOP.match(component["master"])}
    area = check_utilization.synthesized_area(masters, instances, plain_flops)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = area / core_area
    low, high = check_utilization.TARGETS[arguments.outline]
    report("synthesized utilization", low <= utilization <= high,
           f"{100 * utilization:.2f}% of {core_area:.0f} um2, target {check_utilization.range_text(low, high)}")


def check_keep_outs(settings, design, masters, units, banks):
    halo_x = float(settings["MACRO_ROWS_HALO_X"])
    halo_y = float(settings["MACRO_ROWS_HALO_Y"])
    inside = []
    for name, component in design["components"].items():
        if component["master"] == BANK_MASTER or not component["location"]:
            continue
        box = box_of(component, masters, units)
        for bank_box in banks.values():
            if (box[0] < bank_box[2] + halo_x - TOLERANCE and box[2] > bank_box[0] - halo_x + TOLERANCE
                    and box[1] < bank_box[3] + halo_y - TOLERANCE and box[3] > bank_box[1] - halo_y + TOLERANCE):
                inside.append(unescape(name))
                break
    report("bank keep-outs", not inside,
           f"no cell within {halo_x} x {halo_y} um of a bank" if not inside
           else f"{len(inside)} cells inside, such as {', '.join(inside[:5])}")


def check_pins(design, units):
    x0, y0, x1, y1 = design["die"]
    wrong = []
    for name, pin in design["pins"].items():
        plain = unescape(name)
        if pin["location"] is None:
            wrong.append(f"{plain} unplaced")
            continue
        x, y = pin["location"]
        left, bottom, right, top = (x + pin["shape"][0], y + pin["shape"][1], x + pin["shape"][2], y + pin["shape"][3])
        side = ("west" if left == x0 else "east" if right == x1 else "south" if bottom == y0
                else "north" if top == y1 else "inside")
        for pattern, wanted_side, wanted_layer in PIN_RULES:
            if re.fullmatch(pattern.replace("*", ".*"), plain):
                if side != wanted_side or pin["layer"] != wanted_layer:
                    wrong.append(f"{plain} on the {side} edge ({pin['layer']})")
                elif side == "north" and abs(x - (x0 + x1) / 2) / units > NORTH_CENTRE_UM:
                    wrong.append(f"{plain} {abs(x - (x0 + x1) / 2) / units:.1f} um off the centre")
                break
        else:
            if pin["layer"] not in SIGNAL_LAYERS + ["M8", "M9"]:
                wrong.append(f"{plain} on {pin['layer']}")
    report("pin sides and layers", not wrong,
           f"{len(design['pins'])} pins" if not wrong else f"{len(wrong)} wrong, such as {', '.join(wrong[:5])}")


def check_layers(settings, design):
    low = settings.get("MIN_ROUTING_LAYER", "")
    high = settings.get("MAX_ROUTING_LAYER", "")
    report("routing layers", low in SIGNAL_LAYERS and high == SIGNAL_LAYERS[-1],
           f"signals on {low} to {high}, allowed {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}")


def connect(design, masters):
    """Map every pin to its net, and every net to its driver, loads and ports."""
    links = {"net_of": {}, "loads": defaultdict(list), "driver": {}, "ports": defaultdict(list)}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                links["ports"][net].append(pin)
                continue
            links["net_of"][(instance, pin)] = net
            master = design["components"].get(instance, {}).get("master")
            direction = masters.get(master, {}).get("pins", {}).get(pin)
            if direction == "OUTPUT":
                links["driver"][net] = (instance, pin)
            else:
                links["loads"][net].append((instance, pin))
    return links


def source_of(design, links, net):
    """Follow a net back through buffers and inverters to a cell or to a port ("port:name")."""
    for _ in range(20):
        if net in links["driver"]:
            instance, pin = links["driver"][net]
            if design["components"][instance]["master"].startswith(PASS_THROUGH):
                net = links["net_of"].get((instance, "A"), "")
                continue
            return instance
        ports = links["ports"].get(net)
        return f"port:{ports[0]}" if ports else ""
    return ""


def check_scan(design, masters, links):
    net_of = links["net_of"]
    loads = links["loads"]
    port_of_net = links["ports"]

    def master_of(instance):
        return design["components"][instance]["master"]

    def passes(instance):
        return master_of(instance).startswith(PASS_THROUGH)

    def next_flops(net, seen=0):
        found = [(instance, pin) for instance, pin in loads[net] if pin == "SI"]
        ports = list(port_of_net[net])
        for instance, pin in loads[net]:
            if passes(instance) and seen < 20:
                more_flops, more_ports = next_flops(net_of.get((instance, "Y"), ""), seen + 1)
                found += more_flops
                ports += more_ports
        return found, ports

    def clock_of(instance):
        net = net_of.get((instance, "CLK"), "")
        for _ in range(20):
            source = source_of(design, links, net)
            if source.startswith("port:") or not source:
                return unescape(source[5:])
            if not master_of(source).startswith("ICG"):
                return ""
            net = net_of.get((source, "CLK"), "")
        return ""

    # Trace each chain from its scan_in port
    scan_flops = {name for name, component in design["components"].items() if component["master"].startswith("SDF")}
    chained = set()
    lengths = {}
    chains = {}
    problems = []
    for number, wanted_clock in CHAIN_CLOCKS.items():
        port = f"scan_in[{number}]"
        nets = [net for net, ports in port_of_net.items() if any(unescape(name) == port for name in ports)]
        if not nets:
            problems.append(f"{port} is not connected")
            continue
        net = nets[0]
        chain = []
        end = None
        while True:
            flops, ports = next_flops(net)
            ends = [unescape(name) for name in ports if unescape(name).startswith("scan_out")]
            if len(flops) + len(ends) != 1:
                problems.append(f"chain {number} forks or breaks after {len(chain)} flops")
                break
            if ends:
                end = ends[0]
                break
            flop = flops[0][0]
            if flop in chained:
                problems.append(f"chain {number} loops at {unescape(flop)}")
                break
            chain.append(flop)
            chained.add(flop)
            net = net_of.get((flop, "QN"), "")
        lengths[number] = len(chain)
        chains[number] = chain
        if end is None:
            continue
        if end != f"scan_out[{number}]":
            problems.append(f"chain {number} ends at {end}")
        clocks = {clock_of(flop) for flop in chain}
        if clocks != {wanted_clock}:
            problems.append(f"chain {number} on clocks {sorted(clocks)}, wanted {wanted_clock}")
        if chain:
            last_source = source_of(design, links, net_of.get((chain[-1], "D"), ""))
            if last_source in design["components"] and "CLK" in masters.get(master_of(last_source), {}).get("pins", {}):
                if clock_of(last_source) != clock_of(chain[-1]):
                    problems.append(f"chain {number} ends on the synchronizer stage {unescape(chain[-1])}")

    report("scan chains", not problems and len(lengths) == len(CHAIN_CLOCKS),
           f"{len(lengths)} chains, domains as planned" if not problems else "; ".join(problems[:6]))
    unchained = scan_flops - chained
    report("scan coverage", not unchained and bool(scan_flops),
           f"{len(chained)} of {len(scan_flops)} scan flops on a chain"
           + (f", missing such as {', '.join(unescape(name) for name in sorted(unchained)[:3])}" if unchained else ""))
    # Balance within each clock
    # The apb_clk chain holds every flop of its clock, so only chains of one clock are compared.
    for clock in sorted(set(CHAIN_CLOCKS.values())):
        group = [lengths[number] for number, chain_clock in CHAIN_CLOCKS.items()
                 if chain_clock == clock and number in lengths]
        if not group:
            continue
        spread = (max(group) - min(group)) / max(group) if max(group) else 1.0
        report(f"scan balance on {clock}", spread <= CHAIN_BALANCE,
               f"lengths {group}, longest {100 * spread:.1f}% over shortest, limit {100 * CHAIN_BALANCE:.0f}%")
    if lengths:
        print(f"note: chain lengths {[lengths[number] for number in sorted(lengths)]}")

    # Scan enable tree
    enable_nets = [net for net, ports in port_of_net.items() if "scan_en" in ports]
    widest = max((len(sinks) for sinks in loads.values() if any(pin == "SE" for _, pin in sinks)), default=0)
    report("scan enable tree", bool(enable_nets) and 0 < widest <= SCAN_ENABLE_FANOUT,
           f"largest fanout to scan enables {widest}, limit {SCAN_ENABLE_FANOUT}")
    return chains



def planned_clusters(settings, design, banks, core):
    """Derive the clusters of the plan from the bank rows, as the spare cell script does."""
    halo_x = float(settings["MACRO_ROWS_HALO_X"])
    rows = defaultdict(list)
    for name, box in banks.items():
        rows[round(box[1], 3)].append((box, name))
    if len(rows) != 2:
        return None, {}
    south, north = sorted(rows)
    band_width = core[2] - core[0]
    band_height = north - rows[south][0][0][3]
    band_clusters = int(settings["SPARE_BAND_CLUSTERS"])
    pitch = math.sqrt(band_width * band_height / band_clusters)
    band_rows = math.ceil(band_height / pitch - 1e-9)
    plan = {"band": band_rows * math.floor(band_clusters / band_rows + 0.5), "channel": 0, "gap": 0}
    for row in rows.values():
        row.sort()
        for (west, west_name), (east, east_name) in zip(row, row[1:]):
            width = east[0] - west[2] - 2 * halo_x
            facing = (MIRRORED.get(design["components"][west_name]["orientation"]) == "east"
                      and UNMIRRORED.get(design["components"][east_name]["orientation"]) == "west")
            if facing:
                plan["channel"] += 2
            else:
                plan["gap"] += 2 * max(1, math.floor(width / pitch + 0.5))
    return pitch, plan


def check_spares(settings, design, masters, units, core, banks, links, chains):
    # Group the spare cells by cluster
    clusters = defaultdict(list)
    for name, component in design["components"].items():
        match = SPARE_NAME.match(unescape(name))
        if match:
            clusters[match[1]].append(name)
    cluster_cells = settings["SPARE_CELLS"].split() + [settings["SPARE_TIE_CELL"]] * int(settings["SPARE_TIES"])
    wanted = Counter(cluster_cells)
    pitch, plan = planned_clusters(settings, design, banks, core)
    planned = sum(plan.values())
    wrong = [prefix for prefix, names in clusters.items()
             if Counter(design["components"][name]["master"] for name in names) != wanted]
    cells = sum(len(names) for names in clusters.values())
    report("spare clusters", pitch is not None and len(clusters) == planned and not wrong,
           f"{len(clusters)} clusters of {len(cluster_cells)} cells ({cells} cells), plan {planned} "
           f"({', '.join(f'{region} {count}' for region, count in plan.items())}, band pitch "
           f"{pitch or 0:.2f} um)" + (f", wrong cells in {', '.join(sorted(wrong)[:5])}" if wrong else ""))
    types = Counter(design["components"][name]["master"] for names in clusters.values() for name in names)
    print(f"note: spare cells by type {dict(sorted(types.items()))}")

    # Status and keep-outs
    spare_names = [name for names in clusters.values() for name in names]
    loose = [unescape(name) for name in spare_names if design["components"][name]["status"] != "FIXED"]
    report("spare placement", bool(spare_names) and not loose,
           f"{len(spare_names)} spare cells fixed" if not loose
           else f"{len(loose)} not fixed, such as {', '.join(loose[:5])}")
    halo_x = float(settings["MACRO_ROWS_HALO_X"])
    halo_y = float(settings["MACRO_ROWS_HALO_Y"])
    pin_keep_out = float(settings["SPARE_PIN_KEEPOUT"])
    keep_outs = [(box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y) for box in banks.values()]
    keep_outs += [tuple(value / units for value in box) for box in design["blockages"]]
    for pin in design["pins"].values():
        if pin.get("use") in ("POWER", "GROUND") or pin["location"] is None:
            continue
        x, y = (value / units for value in pin["location"])
        shape = [value / units for value in pin["shape"]]
        keep_outs.append((x + shape[0] - pin_keep_out, y + shape[1] - pin_keep_out,
                          x + shape[2] + pin_keep_out, y + shape[3] + pin_keep_out))
    inside = []
    boxes = {}
    for name in spare_names:
        component = design["components"][name]
        if component["location"] is None:
            continue
        box = box_of(component, masters, units)
        boxes[name] = box
        if any(box[0] < keep[2] - TOLERANCE and box[2] > keep[0] + TOLERANCE
               and box[1] < keep[3] - TOLERANCE and box[3] > keep[1] + TOLERANCE for keep in keep_outs):
            inside.append(unescape(name))
    report("spare keep-outs", not inside,
           f"none in a halo, a placement blockage or within {pin_keep_out} um of a port pin" if not inside
           else f"{len(inside)} inside, such as {', '.join(inside[:5])}")

    # Ties, outputs, scan and clock
    # Every signal input but the flop's SE and SI stays on a tie, and the ties share them evenly.
    tie_master = settings["SPARE_TIE_CELL"]
    tie_output = next(pin for pin, direction in masters[tie_master]["pins"].items() if direction == "OUTPUT")
    tied_inputs = 0
    for cell in cluster_cells:
        for pin, direction in masters[cell]["pins"].items():
            scan_pin = "CLK" in masters[cell]["pins"] and pin in SPARE_SCAN_PINS
            if direction == "INPUT" and masters[cell]["uses"].get(pin) == "SIGNAL" and not scan_pin:
                tied_inputs += 1
    tie_limit = math.ceil(tied_inputs / int(settings["SPARE_TIES"]))
    problems = []
    chained = {flop for chain in chains.values() for flop in chain}
    chain_ends = {chain[-1] for chain in chains.values() if chain}
    for prefix, names in sorted(clusters.items()):
        for name in names:
            master = masters[design["components"][name]["master"]]
            sequential = "CLK" in master["pins"]
            if design["components"][name]["master"] == tie_master:
                loads = links["loads"].get(links["net_of"].get((name, tie_output), ""), [])
                foreign = [load for load, _ in loads if not unescape(load).startswith(prefix + "_")]
                if not loads or foreign or len(loads) > tie_limit:
                    problems.append(f"{unescape(name)} drives {len(loads)} pins, {len(foreign)} outside its cluster")
                continue
            for pin, direction in master["pins"].items():
                use = master["uses"].get(pin)
                net = links["net_of"].get((name, pin))
                if use in ("POWER", "GROUND"):
                    continue
                if direction == "OUTPUT":
                    if not sequential and net is not None:
                        problems.append(f"{unescape(name)}/{pin} drives {net}")
                    continue
                driver = links["driver"].get(net, ("", ""))[0]
                tied = (design["components"].get(driver, {}).get("master") == tie_master
                        and unescape(driver).startswith(prefix + "_"))
                if use == "CLOCK":
                    if source_of(design, links, net) != "port:core_clk":
                        problems.append(f"{unescape(name)}/{pin} is not on the ungated core_clk tree")
                elif sequential and pin in SPARE_SCAN_PINS:
                    if tied:
                        problems.append(f"{unescape(name)}/{pin} is still tied")
                elif not tied:
                    problems.append(f"{unescape(name)}/{pin} is not on a tie of its cluster")
            if sequential:
                if name not in chained:
                    problems.append(f"{unescape(name)} is on no chain")
                elif name in chain_ends:
                    problems.append(f"{unescape(name)} ends a chain")
                elif source_of(design, links, links["net_of"].get((name, "SE"), "")) != "port:scan_en":
                    problems.append(f"{unescape(name)}/SE is not on the scan enable tree")
    report("spare connections", bool(clusters) and not problems,
           f"inputs on their cluster's ties (at most {tie_limit} a tie), gate outputs open, flops on the "
           f"chains and on core_clk" if not problems else f"{len(problems)} faults, such as {'; '.join(problems[:4])}")

    # Reach from every register to its nearest cluster
    centres = []
    for prefix, names in clusters.items():
        placed = [boxes[name] for name in names if name in boxes]
        if placed:
            centres.append(((min(box[0] for box in placed) + max(box[2] for box in placed)) / 2,
                            (min(box[1] for box in placed) + max(box[3] for box in placed)) / 2))
    reach = 0.0
    farthest = None
    for name, component in design["components"].items():
        if not component["master"].startswith(("SDF", "DFF")) or name in boxes or not component["location"]:
            continue
        box = box_of(component, masters, units)
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        nearest = min((abs(x - centre[0]) + abs(y - centre[1]) for centre in centres), default=math.inf)
        if nearest > reach:
            reach, farthest = nearest, name
    report("spare reach", bool(centres) and reach <= SPARE_REACH_UM,
           f"{reach:.2f} um from {unescape(farthest or 'no register')} to its nearest cluster, "
           f"limit {SPARE_REACH_UM} um")


if __name__ == "__main__":
    sys.exit(main())
