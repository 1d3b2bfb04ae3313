#!/usr/bin/env python3
"""Hand-off view check of the tile blender."""

import argparse
import hashlib
import re
import subprocess
import sys
import tempfile
from pathlib import Path

from scan_view import TraceError, read_view

TOP = "rop_blender"
ROUTING_LAYERS = [f"M{index}" for index in range(1, 8)]
SUPPLY_PINS = {"VDD": "POWER", "VSS": "GROUND"}
CLOCK_PINS = ["core_clk", "apb_clk"]
EAST_WEST_PREFIXES = ("frag_", "ld_", "fl_")
TOLERANCE_UM = 0.0005
SCAN_DEPTH = 64
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}

failures = []


def report(ok, what):
    print(f"check_views: {'PASS' if ok else 'FAIL'} {what}")
    if not ok:
        failures.append(what)
    return ok


def die_size(config, outline):
    pattern = rf"^DIE_AREA_{outline}\s*=\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$"
    match = re.search(pattern, config.read_text(), re.M)
    if match is None:
        raise SystemExit(f"check_views: FAIL, {config} gives no DIE_AREA_{outline}")
    x0, y0, x1, y1 = (float(value) for value in match.groups())
    return x1 - x0, y1 - y0


def netlist_ports(netlist):
    ports = {}
    with netlist.open() as lines:
        for line in lines:
            if line.startswith("endmodule"):
                break
            match = re.match(r"\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;", line)
            if not match:
                continue
            direction, high, low, name = match.groups()
            if high is None:
                ports[name] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction
    return ports


def read_lef(path):
    macro = {"size": None, "pins": {}, "obs": {}}
    pin = None
    in_obs = False
    layer = None
    for line in path.read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        key = words[0]
        if key == "MACRO":
            macro["name"] = words[1]
        elif key == "SIZE" and pin is None and not in_obs:
            macro["size"] = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "layers": set(), "shapes": []}
            macro["pins"][words[1]] = pin
        elif key == "OBS":
            in_obs = True
        elif key == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif key == "USE" and pin is not None:
            pin["use"] = words[1]
        elif key == "LAYER":
            layer = words[1]
            if pin is not None:
                pin["layers"].add(layer)
        elif key == "RECT" and pin is not None:
            pin["shapes"].append((layer, *(round(float(value), 4) for value in words[1:5])))
        elif key == "RECT" and in_obs:
            macro["obs"].setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))
        elif key == "END" and len(words) > 1 and pin is not None and words[1] in macro["pins"]:
            pin = None
        elif key == "END" and len(words) == 1 and in_obs:
            in_obs = False
    return macro


def check_lef(path, die, ports):
    if not report(path.is_file(), f"LEF abstract {path} exists"):
        return
    macro = read_lef(path)
    size = macro["size"]
    report(macro.get("name") == TOP, f"LEF macro is {macro.get('name')}")
    report(size is not None and abs(size[0] - die[0]) < TOLERANCE_UM and abs(size[1] - die[1]) < TOLERANCE_UM,
           f"LEF size {size} equals the die {die[0]:.3f} x {die[1]:.3f}")

    signals = {name: pin for name, pin in macro["pins"].items() if name not in SUPPLY_PINS}
    missing = sorted(set(ports) - set(signals))
    extra = sorted(set(signals) - set(ports))
    report(not missing and not extra,
           f"LEF pins equal the netlist ports ({len(signals)} against {len(ports)}; missing {missing[:4]}, extra {extra[:4]})")
    turned = sorted(name for name in set(ports) & set(signals) if signals[name]["direction"] != ports[name].upper())
    report(not turned, f"LEF pin directions equal the netlist's ({len(turned)} differ {turned[:4]})")
    off_layer = sorted(name for name, pin in signals.items()
                       if pin["layers"] != {"M4" if name.startswith(EAST_WEST_PREFIXES) else "M5"})
    report(not off_layer, f"LEF pins lie on M4 at the west and east edges and on M5 at the others "
                          f"({len(off_layer)} do not {off_layer[:4]})")

    for name, use in SUPPLY_PINS.items():
        pin = macro["pins"].get(name)
        report(pin is not None and pin["use"] == use and pin["layers"] == {"M9"},
               f"LEF supply pin {name} is {use} on M9")

    for layer in ROUTING_LAYERS:
        covered = any(abs(x0) < TOLERANCE_UM and abs(y0) < TOLERANCE_UM and abs(x1 - die[0]) < TOLERANCE_UM
                      and abs(y1 - die[1]) < TOLERANCE_UM for x0, y0, x1, y1 in macro["obs"].get(layer, []))
        report(covered, f"LEF obstruction covers the die on {layer}")
    report(bool(macro["obs"].get("M8")), f"LEF obstructs the M8 straps ({len(macro['obs'].get('M8', []))} shapes)")
    report("M9" not in macro["obs"], "LEF leaves M9 free for the supply pins")


def check_pins_like(path, reference):
    if not report(reference.is_file(), f"reference LEF {reference} exists"):
        return
    if not path.is_file():
        return
    pins = read_lef(path)["pins"]
    wanted = read_lef(reference)["pins"]
    missing = sorted(set(wanted) - set(pins))
    extra = sorted(set(pins) - set(wanted))
    report(not missing and not extra,
           f"LEF pins are the reference's ({len(pins)} against {len(wanted)}; missing {missing[:4]}, extra {extra[:4]})")
    moved = sorted(name for name in set(pins) & set(wanted)
                   if sorted(pins[name]["shapes"]) != sorted(wanted[name]["shapes"])
                   or pins[name]["direction"] != wanted[name]["direction"] or pins[name]["use"] != wanted[name]["use"])
    report(not moved, f"LEF pin shapes, layers and directions equal the reference's ({len(moved)} differ {moved[:4]})")


def lib_pins(path, openroad):
    """Read the model in a fresh OpenROAD session, and return its library name and pins."""
    script = "\n".join([
        f"read_liberty {path}",
        "foreach lib [get_libs *] { puts \"library [get_name $lib]\" }",
        f"foreach pin [get_lib_pins */{TOP}/*] {{",
        "  puts \"pin [get_name $pin] [get_property $pin direction] [get_property $pin is_register_clock]\"",
        "}",
    ])
    with tempfile.NamedTemporaryFile("w", suffix=".tcl") as handle:
        handle.write(script + "\n")
        handle.flush()
        run = subprocess.run([openroad, "-no_init", "-no_splash", "-threads", "1", "-exit", handle.name],
                             capture_output=True, text=True, timeout=300)
    text = run.stdout + run.stderr
    libraries = re.findall(r"^library (\S+)", text, re.M)
    pins = {name: (direction, clock == "1")
            for name, direction, clock in re.findall(r"^pin (\S+) (\S+) (\S+)", text, re.M)}
    errors = [line for line in text.splitlines() if "[ERROR" in line or "Error" in line]
    return run.returncode, libraries, pins, errors


def table_values(block, names):
    values = []
    for name in names:
        for match in re.finditer(rf"\b{name}\s*\([^)]*\)\s*\{{\s*values\s*\((.*?)\)\s*;", block, re.S):
            values += [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:[eE]-?\d+)?", match.group(1))]
    return values


def pin_block(text, name):
    start = text.find(f'pin("{name}")')
    if start < 0:
        return ""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return text[start:index + 1]
    return ""


def check_lib(path, corner, ports, openroad):
    if not report(path.is_file(), f"{corner} model {path} exists"):
        return None
    status, libraries, pins, errors = lib_pins(path, openroad)
    report(status == 0 and len(libraries) == 1 and not errors,
           f"{corner} model reads in a fresh session (exit {status}, libraries {libraries}, {len(errors)} errors)")
    bits = {name: value for name, value in pins.items() if name in ports or "[" in name}
    missing = sorted(set(ports) - set(bits))
    turned = sorted(name for name in set(ports) & set(bits) if bits[name][0] != ports[name])
    report(pins and not missing and not turned,
           f"{corner} model pins equal the netlist ports (missing {missing[:4]}, direction differs {turned[:4]})")
    for clock in CLOCK_PINS:
        report(pins.get(clock, ("", False))[1], f"{corner} model has the clock pin {clock}")

    block = pin_block(path.read_text(), "frag_ready")
    arcs = [arc for arc in re.findall(r"timing\s*\(\)\s*\{(.*?)\n\s*\}\n", block, re.S)
            if re.search(r'related_pin\s*:\s*"core_clk"', arc) and re.search(r"timing_type\s*:\s*rising_edge", arc)]
    values = table_values(block, ["cell_rise", "cell_fall"])
    report(bool(arcs) and bool(values), f"{corner} model has a core_clk arc to frag_ready ({len(values)} delays)")
    return values


def check_copies(directory, ports):
    netlist = directory / f"{TOP}.v"
    spef = directory / f"{TOP}.spef"
    gds = directory / f"{TOP}.gds"
    report(bool(ports), f"netlist {netlist} has {len(ports)} port bits")
    design = re.search(r'^\*DESIGN\s+"?(\w+)"?', spef.read_text(errors="replace")[:4096], re.M) if spef.is_file() else None
    report(design is not None and design.group(1) == TOP, f"SPEF {spef} describes {TOP}")
    header = gds.read_bytes()[:4] if gds.is_file() else b""
    report(header == b"\x00\x06\x00\x02", f"GDS {gds} starts with a stream header")


def check_sdc(directory, modes_dir, core_period):
    for mode in ["func", "shift"]:
        path = directory / f"{TOP}_{mode}.sdc"
        source = modes_dir / f"{TOP}_{mode}.sdc"
        if not report(path.is_file(), f"{mode} constraints {path} exist"):
            continue
        text = path.read_text()
        wanted = {}
        for clock, variable in [("core_clk", "core_period"), ("apb_clk", "apb_period")]:
            match = re.search(rf"^set\s+{variable}\s+([0-9.]+)\s*$", source.read_text(), re.M)
            wanted[clock] = float(match.group(1)) if match else None
        # The functional period of core_clk is the speed grade's, given on the command line
        if mode == "func":
            wanted["core_clk"] = core_period
        for clock, period in wanted.items():
            match = re.search(rf"create_clock\s+-name\s+{clock}\s+-period\s+(\S+)", text)
            written = float(match.group(1)) if match else None
            report(written is not None and period is not None and abs(written - period) < 1e-3,
                   f"{mode} constraints clock {clock} at {written} ps, mode file {period} ps")
        report(not re.search(r"^\s*source\b", text, re.M), f"{mode} constraints source no other file")


def netlist_drivers(netlist):
    """Map each net of the netlist to the instance and pin that drive it."""
    masters = {}
    pins = {}
    drivers = {}
    body = netlist.read_text().split("endmodule")[0].partition(");")[2]
    for statement in body.split(";"):
        match = re.match(r"\s*([A-Za-z_]\w*)\s+\\?(\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match or match[1] in ("input", "output", "inout", "wire"):
            continue
        master, name = match[1], match[2]
        masters[name] = master
        pins[name] = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*\\?([^(){},\s]+)\s*\)", match[3]):
            pins[name][pin] = net
            if pin in OUTPUT_PINS:
                drivers[net] = name
    return masters, pins, drivers


def retrace(netlist, number):
    """Trace chain number back from scan_out to scan_in, and return it in shift order."""
    masters, pins, drivers = netlist
    net = f"scan_out[{number}]"
    inversions = 0
    flops = []
    latches = []
    for _ in range(len(masters) + 1):
        if net == f"scan_in[{number}]":
            break
        name = drivers.get(net)
        if name is None:
            raise TraceError(f"chain {number}: net {net} has no driver and is not scan_in[{number}]")
        master = masters[name]
        if re.match(r"(BUF|HB)", master):
            net = pins[name]["A"]
        elif re.match(r"(INV|CKINV)", master):
            inversions += 1
            net = pins[name]["A"]
        elif re.match(r"D[HL]L", master):
            latches.append(name)
            net = pins[name]["D"]
        elif master.startswith("SDF"):
            inversions += 1
            flops.append((name, inversions))
            net = pins[name]["SI"]
        else:
            raise TraceError(f"chain {number}: net {net} is driven by {name} ({master}), not a scan stage")
    else:
        raise TraceError(f"chain {number}: no way back to scan_in[{number}]")

    # Count each flop's inversions from scan_in instead of from scan_out
    flops.reverse()
    return [(name, (inversions - behind + 1) % 2) for name, behind in flops], inversions % 2, latches[::-1]


def clock_of(netlist, name):
    """Follow a flop's clock back through buffers, inverters and clock gates to its port."""
    masters, pins, drivers = netlist
    net = pins[name].get("CLK")
    inversions = 0
    for _ in range(SCAN_DEPTH):
        driver = drivers.get(net)
        if driver is None:
            return net, "falling" if inversions % 2 else "rising"
        master = masters[driver]
        inversions += bool(re.match(r"(INV|CKINV)", master))
        net = pins[driver]["CLK" if master.startswith("ICG") else "A"]
    return None, None


def check_scan(directory):
    view_path = directory / f"{TOP}_scan.txt"
    netlist_path = directory / f"{TOP}.v"
    if not report(view_path.is_file() and netlist_path.is_file(),
                  f"scan chain view {view_path} and netlist {netlist_path} exist"):
        return
    try:
        view = read_view(view_path)
    except (TraceError, ValueError) as error:
        report(False, f"scan chain view reads ({error})")
        return
    sha256 = hashlib.sha256(netlist_path.read_bytes()).hexdigest()
    report(view["sha256"] == sha256, f"scan chain view was written from {netlist_path.name} "
                                     f"({view['sha256'][:12]} against {sha256[:12]})")

    netlist = netlist_drivers(netlist_path)
    masters = netlist[0]
    numbers = sorted(int(port[9:-1]) for port in netlist_ports(netlist_path) if port.startswith("scan_out["))
    report(sorted(view["chains"]) == numbers,
           f"scan chain view lists the chains of the scan_out ports ({len(view['chains'])} against {len(numbers)})")
    on_chains = set()
    for number in numbers:
        chain = view["chains"].get(number)
        if chain is None:
            continue
        try:
            flops, whole, latches = retrace(netlist, number)
            clocks = {clock_of(netlist, name) for name, _ in flops}
        except (TraceError, KeyError) as error:
            report(False, f"scan chain {number} traces back from scan_out ({error})")
            continue
        on_chains.update(name for name, _ in flops)
        order = next((position for position, (traced, listed) in enumerate(zip(flops, chain["flops"]))
                      if traced[0] != listed[0]), None)
        if order is None and len(flops) != len(chain["flops"]):
            order = min(len(flops), len(chain["flops"]))
        report(order is None, f"scan chain {number} holds {len(flops)} flops in the view's order "
                              f"({len(chain['flops'])} listed, "
                              f"{'no difference' if order is None else f'first difference at position {order}'})")
        turned = [position for position, (traced, listed) in enumerate(zip(flops, chain["flops"]))
                  if traced[1] != listed[1]]
        report(not turned and whole == chain["polarity"] and latches == chain["latches"],
               f"scan chain {number} load polarities, whole polarity and latches equal the view's "
               f"({len(turned)} flops differ {turned[:4]}, scan_out {'inverted' if whole else 'true'})")
        report(clocks == {(chain["clock"], chain["edge"])} and chain["scan_in"] == f"scan_in[{number}]"
               and chain["scan_out"] == f"scan_out[{number}]",
               f"scan chain {number} runs from {chain['scan_in']} to {chain['scan_out']} on "
               f"{chain['clock']} {chain['edge']} edge (traced "
               f"{', '.join(sorted(f'{clock} {edge}' for clock, edge in clocks))})")
    scan_flops = {name for name, master in masters.items() if master.startswith("SDF")}
    report(scan_flops and on_chains == scan_flops,
           f"every scan flop of the netlist is on a chain ({len(on_chains)} of {len(scan_flops)})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", type=Path, default=Path("build/handoff"))
    parser.add_argument("--config", type=Path, default=Path("flow/config.mk"))
    parser.add_argument("--outline", choices=["block", "compact"], default="block")
    parser.add_argument("--modes", type=Path, default=Path("flow/constraints"))
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--lef", type=Path)
    parser.add_argument("--lib-ss", type=Path)
    parser.add_argument("--lib-ff", type=Path)
    parser.add_argument("--core-period-ps", type=float, required=True)
    parser.add_argument("--pins-like", type=Path)
    args = parser.parse_args()

    lef = args.lef or args.dir / f"{TOP}.lef"
    lib_ss = args.lib_ss or args.dir / f"{TOP}_ss.lib"
    lib_ff = args.lib_ff or args.dir / f"{TOP}_ff.lib"
    netlist = args.dir / f"{TOP}.v"

    die = die_size(args.config, args.outline)
    ports = netlist_ports(netlist) if netlist.is_file() else {}
    print(f"check_views: die {die[0]:.3f} x {die[1]:.3f} um, {len(ports)} port bits in {netlist}")

    check_copies(args.dir, ports)
    check_lef(lef, die, ports)
    if args.pins_like:
        check_pins_like(lef, args.pins_like)
    slow = check_lib(lib_ss, "SS", ports, args.openroad)
    fast = check_lib(lib_ff, "FF", ports, args.openroad)
    if slow and fast:
        report(min(slow) > min(fast) and max(slow) > max(fast),
               f"frag_ready clock-to-output at SS ({min(slow):.1f} to {max(slow):.1f} ps) "
               f"exceeds FF ({min(fast):.1f} to {max(fast):.1f} ps)")
    else:
        report(False, "frag_ready clock-to-output compared between SS and FF")
    check_sdc(args.dir, args.modes, args.core_period_ps)
    check_scan(args.dir)

    if failures:
        print(f"check_views: FAIL, {len(failures)} checks failed")
        return 1
    print("check_views: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
