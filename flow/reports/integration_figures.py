#!/usr/bin/env python3
"""Integration figures"""

import argparse
import csv
import glob
import hashlib
import json
import re
import sys
import tomllib
from pathlib import Path


class ReportError(Exception):
    pass


def fail(message):
    raise ReportError(message)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def figure(report, name):
    value = report.get("figures", {}).get(name)
    if value is None:
        fail(f"the sign-off report holds no figure {name}")
    return value


def check_items(report, check):
    found = report.get("checks", {}).get(check)
    if not found or not found.get("items"):
        fail(f"the sign-off report has no items for the {check} check")
    return found


def layout_identity(args, report):
    print("== Layout ==")
    digest = sha256(args.def_file)
    recorded = [value for name, value in report.get("inputs", {}).items() if name.endswith(".def")]
    if not recorded:
        fail("the sign-off report names no DEF among its inputs")
    if digest not in recorded:
        fail(f"the sign-off report was made from another DEF ({recorded[0][:12]}), not {args.def_file} ({digest[:12]})")
    print(f"  DEF {args.def_file}, sha256 {digest[:12]}, the DEF of the sign-off report {args.signoff_report}")
    print(f"  layout commit {args.commit or 'not given'}, run {args.run or 'not given'}, sign-off verdict {report.get('verdict')}")
    return {"def": str(Path(args.def_file).resolve()), "sha256": digest, "commit": args.commit, "run": args.run,
            "verdict": report.get("verdict")}


def power_and_rails(args, report, limits):
    print("\n== Power and supply rails ==")
    power = check_items(report, "power")
    total = None
    for item in power["items"]:
        match = re.match(r"([0-9.]+) mW on the run (.+?), mode (\S+), corner (\S+)$", item["text"])
        if item["name"] == "total" and match:
            total, workload, mode, corner = float(match[1]), match[2], match[3], match[4]
    if total is None:
        fail("no total power line in the sign-off report's power check")
    print(f"  power {total:.2f} mW on the bench run {workload}, mode {mode}, corner {corner}, from the sign-off report")
    for name in ("internal", "switching", "leakage", "clock", "sequential", "combinational", "macro"):
        print(f"  {name:13s} {figure(report, name + '_power_mw'):7.2f} mW")

    # Split the banks into their Liberty view and the added power per bank
    table = Path(args.signoff_report).parent / "power" / "instances.tsv"
    if not table.is_file():
        fail(f"no instance power table {table}")
    macro = "fakeram_256x64"
    with open(table) as stream:
        banks = [float(row["total_w"]) * 1e3 for row in csv.DictReader(stream, delimiter="\t") if row["cell"] == macro]
    if not banks:
        fail(f"no {macro} in {table}")
    added = limits.get("power", {}).get("macro_mw", {}).get(macro)
    if added is None:
        fail(f"the limits give no power.macro_mw for {macro}")
    liberty = sum(banks)
    macro_power = figure(report, "macro_power_mw")
    if abs(liberty + len(banks) * added - macro_power) > 0.01:
        fail(f"bank power {macro_power:.3f} mW is not the Liberty {liberty:.3f} mW plus {len(banks)} x {added} mW")
    print(f"  banks {macro_power:.2f} mW: {len(banks)} x {added} mW of the limits plus {liberty:.2f} mW from the typical-only Liberty view (estimates)")

    # Take the supply from the drop check's own log
    rails = {}
    for item in check_items(report, "ir")["items"]:
        match = re.match(r"drop/(\S+)$", item["name"])
        numbers = re.match(r"([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (.+)$", item["text"])
        if not match or not numbers:
            fail(f"cannot read the IR item {item['name']}: {item['text']}")
        rails[match[1]] = (float(numbers[1]), float(numbers[2]), float(numbers[3]), numbers[4])
    if set(rails) != {"VDD", "VSS"}:
        fail(f"the IR check covers {sorted(rails)}, not VDD and VSS")
    log = Path(args.signoff_report).parent / "ir" / "VDD.log"
    match = re.search(r"Supply voltage\s*:\s*([0-9.eE+-]+) V", log.read_text() if log.is_file() else "")
    if not match or float(match[1]) <= 0:
        fail(f"no supply voltage in {log}")
    supply = float(match[1])
    budget = limits.get("limits", {}).get("ir_drop_pct")
    if budget is None:
        fail("the limits give no ir_drop_pct")
    notes = " ".join(report["checks"]["ir"].get("notes", []))
    print(f"  supply {supply:.2f} V at {corner}, drop budget {budget}% ({budget * supply * 10:.1f} mV) per rail")
    print(f"  sign-off drop note: {notes}")
    print(f"  {'rail':5s} {'current mA':>10s} {'drop %':>7s} {'drop mV':>8s} {'left %':>7s} {'left mV':>8s}  worst at")
    figures = {"power_mw": total, "workload": workload, "corner": corner, "supply_v": supply, "budget_pct": budget,
               "current_ma": total / supply, "banks_mw": macro_power, "bank_count": len(banks), "bank_added_mw": added,
               "bank_liberty_mw": liberty, "rails": {}}
    for rail in ("VDD", "VSS"):
        percent, limit, millivolts, where = rails[rail]
        if abs(limit - budget) > 1e-6:
            fail(f"the IR check judged {rail} against {limit}%, the limits give {budget}%")
        left = budget - percent
        print(f"  {rail:5s} {total / supply:10.1f} {percent:7.2f} {millivolts:8.2f} {left:7.2f} {left * supply * 10:8.2f}  {where}")
        figures["rails"][rail] = {"drop_pct": percent, "drop_mv": millivolts, "left_pct": left,
                                  "left_mv": left * supply * 10, "worst": where.split(" (")[0]}
    return figures


def throughput(report):
    print("\n== Sustained workload ==")
    bench = check_items(report, "bench")
    if not any(item["name"] == "run/test=workload" and item["status"] == "pass" for item in bench["items"]):
        fail("the sign-off bench has no passing run of the workload test")
    pixels = figure(report, "bench_pixel_targets_per_cycle")
    busy = figure(report, "bench_lane_busy_pct")
    period = figure(report, "period_core_clk_ns")
    print(f"  test=workload of the sign-off bench (RTL): {pixels} pixel-targets per cycle, {busy}% of the lanes busy")
    print(f"  at {period} ns that is {pixels / period:.3f} pixel-targets per ns")
    return {"per_cycle": pixels, "busy_pct": busy, "period_ns": period, "per_ns": pixels / period}


def signoff_arrival(report):
    print("\n== Clock arrival by the sign-off ==")
    means = {}
    for clock in ("core_clk", "apb_clk"):
        means[clock] = {corner: figure(report, f"clock_arrival_{clock}_func_{corner}_ns") * 1e3 for corner in ("SS", "TT", "FF")}
        print(f"  {clock} mean, mode func: {', '.join(f'{corner} {value:.1f} ps' for corner, value in means[clock].items())}")
    print(f"  skew {figure(report, 'clock_skew_ns') * 1e3:.1f} ps, port skew {figure(report, 'port_skew_ns') * 1e3:.1f} ps")
    return means


def arrival_spread(logs):
    """Read the sinks' spread from the clock arrival sessions of each corner."""
    spread = {}
    for log in logs:
        text = Path(log).read_text() if Path(log).is_file() else ""
        if not re.search(r"^clock_arrival: PASS", text, re.M):
            fail(f"no passing clock arrival session in {log}")
        for corner, label, count, mean, earliest, latest in re.findall(
                r"^clock_arrival: (\S+) (\S+ \S+)\s+(\d+) sinks, mean\s+([-0-9.]+) ps, earliest\s+([-0-9.]+), latest\s+([-0-9.]+)",
                text, re.M):
            spread.setdefault(corner, {})[label] = {"count": int(count), "mean": float(mean),
                                                    "earliest": float(earliest), "latest": float(latest)}
        for corner, bank, mid in re.findall(r"^clock_arrival: (\S+) bank (banks\[\d+\])\S*\s+([-0-9.]+) ps", text, re.M):
            spread.setdefault(corner, {}).setdefault("banks", {})[bank] = float(mid)
    for corner in ("SS", "FF"):
        found = spread.get(corner, {})
        missing = [label for label in ("core_clk flops", "core_clk banks", "apb_clk flops") if label not in found]
        if missing or len(found.get("banks", {})) != 8:
            fail(f"the clock arrival sessions give no {', '.join(missing) or 'eight banks'} at {corner}")
    return spread


def read_pins(def_file):
    text = Path(def_file).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        fail(f"no UNITS, DIEAREA or PINS section in {def_file}")
    scale = int(units[1])
    box = [int(value) / scale for value in die.groups()]
    pins = []
    for entry in section[1].split(";"):
        if not entry.strip():
            continue
        name = re.search(r"- (\S+) \+ NET", entry)
        use = re.search(r"\+ USE (\S+)", entry)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", entry)
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        if not name or not use or not place or not shapes:
            fail(f"cannot read the pin entry: {entry.strip()[:80]}")
        origin = (int(place[1]) / scale, int(place[2]) / scale)
        pins.append({"name": name[1], "use": use[1], "origin": origin,
                     "shapes": [(layer, *(int(value) / scale for value in corners)) for layer, *corners in shapes]})
    return box, pins


def edge_of(point, box):
    x, y = point
    sides = {"west": abs(x - box[0]), "east": abs(x - box[2]), "south": abs(y - box[1]), "north": abs(y - box[3])}
    side = min(sides, key=sides.get)
    if sides[side] > 1.0:
        fail(f"a pin at {point} lies off the die edge")
    return side


def netlist_ports(netlist):
    text = Path(netlist).read_text()
    module = re.search(r"^module rop_blender \(.*?^endmodule", text, re.M | re.S)
    if not module:
        fail(f"no module rop_blender in {netlist}")
    ports = set()
    for direction, high, low, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);", module[0], re.M):
        if high:
            ports.update(f"{name}[{bit}]" for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1))
        else:
            ports.add(name)
    if not ports:
        fail(f"no port declarations in {netlist}")
    return ports


def pin_groups(args):
    print("\n== Pins ==")
    box, pins = read_pins(args.def_file)
    signals = [pin for pin in pins if pin["use"] not in ("POWER", "GROUND")]
    ports = netlist_ports(args.netlist)
    names = {pin["name"] for pin in signals}
    if names != ports:
        missing = sorted(ports - names)[:5]
        extra = sorted(names - ports)[:5]
        fail(f"the DEF pins differ from the netlist ports: missing {missing}, extra {extra}")
    print(f"  die {box[2] - box[0]:.3f} x {box[3] - box[1]:.3f} um, {len(signals)} signal pins, equal to the netlist's {len(ports)} ports")

    groups = {}
    sizes = set()
    for pin in signals:
        bit = re.search(r"\[(\d+)\]$", pin["name"])
        base = pin["name"][:bit.start()] if bit else pin["name"]
        layer, x1, y1, x2, y2 = pin["shapes"][0]
        sizes.add(f"{layer} {x2 - x1:.3f} x {y2 - y1:.3f}")
        edge = edge_of(pin["origin"], box)
        along = pin["origin"][1] if edge in ("west", "east") else pin["origin"][0]
        groups.setdefault((edge, base, layer), []).append((int(bit[1]) if bit else 0, along))
    print(f"  pin shapes: {', '.join(sorted(sizes))} um")
    print(f"  {'edge':6s} {'pins':22s} {'layer':5s} {'count':>5s} {'from um':>9s} {'to um':>9s}  order")
    order = {"west": 0, "north": 1, "east": 2, "south": 3}
    for (edge, base, layer), places in sorted(groups.items(), key=lambda item: (order[item[0][0]], min(place for _, place in item[1]))):
        along = [place for _, place in sorted(places)]
        ascending = "bit order" if along == sorted(along) else "mixed"
        line = f"  {edge:6s} {base:22s} {layer:5s} {len(places):5d} {min(along):9.3f} {max(along):9.3f}"
        print(f"{line}  {ascending}" if len(places) > 1 else line)

    for rail in ("VDD", "VSS"):
        supply = [pin for pin in pins if pin["name"] == rail]
        if not supply:
            fail(f"no {rail} pin in the DEF")
        straps = set()
        for pin in supply:
            for layer, x1, y1, x2, y2 in pin["shapes"]:
                if y2 - y1 >= (box[3] - box[1]) * 0.9:
                    straps.add((layer, round(pin["origin"][0] + (x1 + x2) / 2, 3), round(x2 - x1, 3)))
        if not straps:
            fail(f"no full-height {rail} strap among its pin shapes")
        layers = sorted({strap[0] for strap in straps})
        places = ", ".join(f"{strap[1]:.2f}" for strap in sorted(straps, key=lambda strap: strap[1]))
        print(f"  {rail}: {len(straps)} straps on {'/'.join(layers)}, {sorted(straps)[0][2]:.2f} um wide, full height, at x = {places} um")


LEVEL_LABELS = {"rop_blender": "Block", "rop_blender_compact": "Compact outline", "rop_blender_fast": "Grade"}


def level_order(level):
    names = list(LEVEL_LABELS)
    return (names.index(level["level"]) if level["level"] in names else len(names), level["level"])


def collect_levels(pattern, current):
    """Read the figures of every level made so far, checking that each still belongs to its layout."""
    levels = {current["level"]: current}
    for path in sorted(glob.glob(pattern)):
        level = json.loads(Path(path).read_text())
        if level["level"] == current["level"]:
            continue
        layout = level["layout"]
        if not Path(layout["def"]).is_file() or sha256(layout["def"]) != layout["sha256"]:
            fail(f"the figures in {path} belong to another DEF than {layout['def']}: run make integration-figures for {level['level']} again")
        levels[level["level"]] = level
    return sorted(levels.values(), key=level_order)


def write_tables(levels, path, command):
    lines = [f".. Written by {command}, one column per level", ""]

    def table(title, first, rows):
        lines.extend([f".. list-table:: {title}", "   :header-rows: 1", ""])
        header = [first] + [f"{level['label']} (run {level['layout']['run'] or 'not given'}, "
                            f"``{level['layout']['commit'] or 'commit not given'}``)" for level in levels]
        for row in [header] + rows:
            lines.append(f"   * - {row[0]}")
            lines.extend(f"     - {cell}" for cell in row[1:])
        lines.append("")

    def row(name, cell):
        return [name] + [cell(level) for level in levels]

    def spread(corner, label):
        return lambda level: "{mean:.1f}, {earliest:.1f} to {latest:.1f}".format(**level["spread"][corner][label])

    table("Mean clock arrival by the sign-off in ps, mode func", "Clock", [
        row(f"``{clock}`` at SS, TT and FF", lambda level, clock=clock: ", ".join(
            f"{level['signoff_arrival'][clock][corner]:.1f}" for corner in ("SS", "TT", "FF")))
        for clock in ("core_clk", "apb_clk")])
    table("Clock arrival at the sinks in ps, mode func: mean, earliest to latest", "Sinks", [
        row(f"``{label.split()[0]}`` {label.split()[1]} at {corner}", spread(corner, label))
        for corner in ("SS", "FF") for label in ("core_clk flops", "core_clk banks", "apb_clk flops")] + [
        row(f"``{clock}`` flops, count", lambda level, clock=clock: f"{level['spread']['SS'][clock + ' flops']['count']:,}")
        for clock in ("core_clk", "apb_clk")])
    table("Clock arrival at each bank in ps, SS and FF", "Bank clock pin", [
        row(f"``{bank}.memory.macro/clk``", lambda level, bank=bank: ", ".join(
            f"{level['spread'][corner]['banks'][bank]:.1f}" for corner in ("SS", "FF")))
        for bank in (f"banks[{number}]" for number in range(8))])
    rails = []
    for rail in ("VDD", "VSS"):
        rails.append(row(f"``{rail}`` drop in the block", lambda level, rail=rail: "{drop_mv:.2f} mV ({drop_pct:.2f}%)".format(
            **level["power"]["rails"][rail])))
        rails.append(row(f"``{rail}`` left for your grid", lambda level, rail=rail: "{left_mv:.2f} mV ({left_pct:.2f}%)".format(
            **level["power"]["rails"][rail])))
    table("Power on the sustained workload and static drop per rail at TT (estimates)", "Figure", [
        row("Power", lambda level: f"{level['power']['power_mw']:.2f} mW"),
        row("Banks, of which the typical-only view", lambda level: "{banks_mw:.2f} mW, {bank_liberty_mw:.2f} mW".format(
            **level["power"])),
        row("Current into ``VDD`` and out of ``VSS``", lambda level: f"{level['power']['current_ma']:.1f} mA"),
        *rails,
        row("Worst point in the block", lambda level: " and ".join(sorted(
            {f"``{figures['worst']}``" for figures in level["power"]["rails"].values()})))])
    table("Sustained workload of the sign-off bench", "Figure", [
        row("Pixel-targets per cycle", lambda level: f"{level['workload']['per_cycle']:.3f}"),
        row("Pixel-targets per ns", lambda level: "{per_ns:.3f} at {period_ns:g} ns".format(**level["workload"])),
        row("Lanes busy", lambda level: f"{level['workload']['busy_pct']:.2f}%")])
    Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Integration figures of a routed layout and its sign-off report")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--signoff-report", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--commit", default="")
    parser.add_argument("--run", default="")
    parser.add_argument("--level", required=True, help="sign-off name of the level")
    parser.add_argument("--arrival-logs", nargs=2, required=True, help="clock arrival sessions at SS and FF")
    parser.add_argument("--json", required=True, help="figures of this level, for the tables")
    parser.add_argument("--tables", required=True, help="reStructuredText tables of every level made so far")
    parser.add_argument("--levels", required=True, help="pattern of the figure files of the other levels")
    parser.add_argument("--command", default="make integration-figures", help="command named in the tables")
    args = parser.parse_args()

    try:
        for path in (args.def_file, args.netlist, args.signoff_report, args.limits):
            if not Path(path).is_file():
                fail(f"no file {path}")
        report = json.loads(Path(args.signoff_report).read_text())
        with open(args.limits, "rb") as stream:
            limits = tomllib.load(stream)
        eco = re.match(r"rop_blender_eco(\d+)$", args.level)
        level = {"level": args.level, "label": LEVEL_LABELS.get(args.level, f"ECO {eco[1]}" if eco else args.level)}
        level["layout"] = layout_identity(args, report)
        level["power"] = power_and_rails(args, report, limits)
        level["workload"] = throughput(report)
        level["signoff_arrival"] = signoff_arrival(report)
        level["spread"] = arrival_spread(args.arrival_logs)
        pin_groups(args)

        # Write this level's figures, then the tables of every level
        Path(args.json).write_text(json.dumps(level, indent=1) + "\n")
        levels = collect_levels(args.levels, level)
        write_tables(levels, args.tables, args.command)
        columns = ", ".join(f"{item['label']} (run {item['layout']['run'] or 'not given'})" for item in levels)
        print(f"\n== Tables ==\n  {args.tables}: {columns}")
    except ReportError as error:
        print(f"integration_figures: FAIL, {error}")
        return 1
    print("\nintegration_figures: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
