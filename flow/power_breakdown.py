#!/usr/bin/env python3
# Power breakdown of a sign-off run

import argparse
import json
import re
import sys
import textwrap
from collections import Counter, defaultdict
from pathlib import Path

# Tolerance and table size
TOLERANCE = 0.001
TOP_GROUPS = 15

# Clocks and cells
CLOCKS = ("core_clk", "apb_clk")
BUFFER_GROUPS = ("hold buffers", "repair buffers", "port buffers")
BANK_MASTER = "fakeram_256x64"
FLOP = re.compile(r"^(SDFH|DFFHQN)x")
BUFFER = re.compile(r"^(BUF|INV|CKINVDC|HB)\w*x")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
OUTPUTS = {"Y", "QN", "Q", "GCLK", "SN", "CON", "H", "L"}

# Netlist and annotation syntax
STATEMENT = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^(){}\s]*)\s*\)")
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')

# Closing lines of activity.tcl
# Accept these lines as they are. They apply the table to the timer and hold no activity.
APPLIER = {
    "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity "
    "[get_ports *] sta::set_power_input_port_activity] {",
    "foreach object $objects {",
    "set name [string map {\\\\ {} / .} [get_full_name $object]]",
    "if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }",
    "}",
}

# Units by instance prefix, groups in table order
UNITS = {"read_crossbar": "read crossbar", "write_crossbar": "write crossbar",
         "operation_expander": "expander", "scheduler": "scheduler", "configuration": "configuration",
         "registers": "configuration", "tile_streams": "streams", "fragment_port": "fragment port",
         "core_reset_sync": "resets and idle flag", "apb_reset_sync": "resets and idle flag",
         "idle_status": "resets and idle flag"}
GROUPS = ["banks, clock pins", "banks, access pins and leakage", "lane 0", "lane 1", "lane 2", "lane 3",
          "read crossbar", "write crossbar", "expander", "scheduler", "configuration", "streams",
          "fragment port", "resets and idle flag", "clock tree", "clock gates", "hold buffers",
          "repair buffers", "port buffers", "scan buffers", "fill, tap and decap"]


# Prefix the name of the running script, which may import this one
def fail(message):
    print(f"{Path(sys.argv[0]).stem}: FAIL, {message}")
    sys.exit(1)


def text_of(path):
    if not Path(path).is_file():
        fail(f"no file {path}")
    return Path(path).read_text()


def unit_of(name):
    first = re.split(r"[.$]", name)[0]
    lane = re.fullmatch(r"lanes\[(\d+)\]", first)
    return f"lane {lane[1]}" if lane else UNITS.get(first)


# Unit with the most registers counted
# Break ties by the first unit name to keep the result independent of the netlist order.
def largest(counts):
    counts = +counts
    return max(sorted(counts), key=lambda unit: counts[unit]) if counts else None


# Strip the flow's suffix and bit index
def group_name(name):
    return re.sub(r"(\[\d+\])+$", "", name.split("$")[0])


# Tables printed and kept for the file
class Tables:
    def __init__(self, form):
        self.form, self.parts = form, []

    def add(self, title, header, rows, note=""):
        cells = [[str(cell) for cell in row] for row in [header] + rows]
        widths = [max(len(row[k]) for row in cells) for k in range(len(header))]
        lines = [f"== {title} =="] + ["  ".join(cell.ljust(widths[k]) if k == 0 else cell.rjust(widths[k])
                                               for k, cell in enumerate(row)) for row in cells]
        note = textwrap.fill(note, 100, break_long_words=False, break_on_hyphens=False)
        lines += [note] if note else []

        print("\n".join(lines) + "\n")
        if self.form == "text":
            self.parts.append("\n".join(lines))
        else:
            rst = [f".. list-table:: {title}", "   :header-rows: 1", ""]
            for number, row in enumerate(cells):
                rst += [f"   {'*' if k == 0 else ' '} -" + (f" ``{cell}``" if number and re.search(r"[_*$[]", cell)
                                                          else f" {cell}" if cell else "")
                        for k, cell in enumerate(row)]
            self.parts.append("\n".join(rst + (["", note] if note else [])))


# Masters, pins, drivers and loads of a flat netlist
def read_netlist(path):
    masters, pins, loads, driver = {}, {}, defaultdict(list), {}
    body = text_of(path).split("endmodule")[0].partition(");")[2]
    for statement in body.split(";"):
        words = statement.split()
        if not words or words[0] in ("input", "output", "wire"):
            continue
        match = STATEMENT.match(statement)
        if not match:
            fail(f"{path}: statement not parsed: '{' '.join(words)[:80]}'")
        name = match[2].lstrip("\\")
        masters[name], pins[name] = match[1], {}
        for pin, net in CONNECTION.findall(match[3]):
            bits = net.strip().strip("{}").split(",")
            for k, bit in enumerate(bits):
                bit_pin = pin if len(bits) == 1 and not net.startswith("{") else f"{pin}[{len(bits) - 1 - k}]"
                pins[name][bit_pin] = bit.strip().lstrip("\\").strip()
        for pin, net in pins[name].items():
            if pin in OUTPUTS or pin.startswith("rd_out["):
                driver[net] = name
            else:
                loads[net].append((name, pin))
    return masters, pins, loads, driver


# Clock nets to their sinks
def trace_clocks(masters, pins, loads):
    clock_tree, clock_of = set(), {}
    root = {clock: clock for clock in CLOCKS}
    nets = list(root)
    while nets:
        net = nets.pop()
        for name, pin in loads[net]:
            master, out = masters[name], None
            if BUFFER.match(master) and pin == "A":
                clock_tree.add(name)
                out = pins[name]["Y"]
                root[out] = root[net]
            elif master.startswith("ICG") and pin == "CLK":
                out = pins[name]["GCLK"]
                root[out] = name
            elif (FLOP.match(master) and pin == "CLK") or (master == BANK_MASTER and pin == "clk"):
                clock_of[name] = root[net]
            else:
                fail(f"clock net {net} reaches {name}/{pin} ({master})")
            nets += [out] if out else []
    return clock_tree, clock_of, root


# Group of every netlist instance
# Name the unit of a combinational cell without a unit name by the registers, clock gate enables and
# bank pins in its forward cone, or else by the registers that drive it.
def assign_groups(masters, pins, loads, driver, clock_tree):
    # Scan enable buffers
    scan_tree, nets = set(), ["scan_en"]
    while nets:
        for name, pin in loads[nets.pop()]:
            if BUFFER.match(masters[name]) and pin == "A" and name not in scan_tree:
                scan_tree.add(name)
                nets.append(pins[name]["Y"])

    # Instances into groups
    # Leave the combinational cells without a unit name for the trace below.
    group, traced = {}, []
    for name, cell in masters.items():
        unit = unit_of(name)
        if cell == BANK_MASTER:
            group[name] = "banks"
        elif PHYSICAL.match(cell):
            group[name] = "fill, tap and decap"
        elif cell.startswith("ICG"):
            group[name] = "clock gates"
        elif name in clock_tree:
            group[name] = "clock tree"
        elif name in scan_tree or re.fullmatch(r"scan_out_buffer_\d+", name):
            group[name] = "scan buffers"
        elif re.fullmatch(r"hold\d+|eco_\w+_hold_\d+", name):
            group[name] = "hold buffers"
        elif re.fullmatch(r"(input|output)\d+", name):
            group[name] = "port buffers"
        elif re.fullmatch(r"(rebuffer|load_slew)\d+", name):
            group[name] = "repair buffers"
        elif unit:
            group[name] = unit
        elif FLOP.match(cell):
            fail(f"register {name} has no unit")
        else:
            traced.append(name)

    # Endpoint masks per unit
    # Give every register, clock gate and bank a bit of one integer. Bank pins and the banks' own clock
    # gates count for the scheduler, which drives them.
    ends = [name for name in masters if FLOP.match(masters[name]) or masters[name].startswith("ICG")
            or masters[name] == BANK_MASTER]
    bit = {name: 1 << k for k, name in enumerate(ends)}
    masks = defaultdict(int)
    for name in ends:
        masks["scheduler" if name.startswith("banks[") else unit_of(name)] |= bit[name]

    # Order the logic topologically
    logic = [name for name in masters if name not in bit and name not in clock_tree]
    fanout = {name: [load for net in (pins[name].get(pin) for pin in OUTPUTS) if net for load in loads[net]]
              for name in logic}
    waiting = Counter(load for name in logic for load, _ in fanout[name] if load in fanout)
    order = [name for name in logic if not waiting[name]]
    for name in order:
        for load, _ in fanout[name]:
            if load in fanout:
                waiting[load] -= 1
                if not waiting[load]:
                    order.append(load)
    if len(order) != len(logic):
        fail(f"{len(logic) - len(order)} combinational cells sit on loops")

    # Collect the endpoints that each cell reaches
    reach = {}
    for name in reversed(order):
        reach[name] = 0
        for load, pin in fanout[name]:
            if load in fanout:
                reach[name] |= reach[load]
            elif load in bit and pin not in ("CLK", "SE", "clk"):
                reach[name] |= bit[load]

    # Attribute the unnamed cells
    how = Counter()
    for name in traced:
        counts = Counter({unit: (reach[name] & mask).bit_count() for unit, mask in masks.items()})
        how["forward"] += bool(reach[name])
        if not reach[name]:
            # Fall back to the registers in the fan-in
            seen, nets = set(), [net for pin, net in pins[name].items() if pin not in OUTPUTS]
            while nets:
                source = driver.get(nets.pop())
                if source in fanout and source not in seen:
                    seen.add(source)
                    nets += [net for pin, net in pins[source].items() if pin not in OUTPUTS]
                elif source in bit and not source.startswith("banks["):
                    counts[unit_of(source)] += 1
            how["fan-in" if counts else "none"] += 1
        best = largest(counts)
        if best is None:
            fail(f"combinational cell {name} reaches no register and is reached from none")
        group[name] = best
        how["majority"] += counts[best] / sum(counts.values())
    how["cells"] = len(traced)
    return group, reach, masks, how


def main():
    # Arguments
    parser = argparse.ArgumentParser(description=(
        "Power of a sign-off run by group and unit, banks, clock gates, idle clocks and leakage by Vt. Reads "
        "from the run folder power/instances.tsv (TT, workload activity), activity/activity.tcl (the annotation "
        "that the power was computed with), report.json, layout/final.v and power/macro0.lib, and, if given, a "
        "table of leakage per instance at SS written by flow/scripts/leakage_report.tcl."))
    parser.add_argument("--run", required=True, help="sign-off run folder")
    parser.add_argument("--ss-leakage", help="leakage per instance at SS (flow/scripts/leakage_report.tcl)")
    parser.add_argument("--tables", help="write the tables to this file")
    parser.add_argument("--format", choices=["rst", "text"], default="rst", help="format of --tables")
    parser.add_argument("--layout", default="not given", help="commit and run of the layout, for the header")
    parser.add_argument("--regenerate", default="make power-breakdown", help="command named in the header")
    args = parser.parse_args()

    run = Path(args.run)
    print(f"power_breakdown: run {run}, layout {args.layout}")

    # Sign-off figures and workload
    try:
        figures = json.loads(text_of(run / "report.json"))["figures"]
        workload_s = figures["workload_ns"] * 1e-9
        cycles = figures["workload_ns"] / figures["period_core_clk_ns"]
    except (KeyError, ValueError) as error:
        fail(f"{run / 'report.json'} lacks a figure: {error}")
    print(f"power_breakdown: workload {figures['workload_ns']} ns, {cycles:,.1f} core_clk cycles")

    # Power per instance, TT, workload activity
    power = {}
    lines = text_of(run / "power/instances.tsv").splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{run / 'power/instances.tsv'} has no header of the expected columns")
    for number, line in enumerate(lines[1:], 2):
        words = line.split("\t")
        try:
            power[words[0]] = (words[1], *(float(word) for word in words[2:]))
            assert len(words) == 6
        except (ValueError, IndexError, AssertionError):
            fail(f"{run / 'power/instances.tsv'} line {number} is not parsed: '{line[:80]}'")

    # Toggle rate and static probability per pin
    activity = {}
    for number, line in enumerate(text_of(run / "activity/activity.tcl").splitlines(), 1):
        match = ACTIVITY.match(line)
        if match:
            name = re.sub(r"\\(.)", r"\1", match[1])
            key = tuple(name.rsplit(".", 1)) if "." in name else (None, name)
            activity[key] = (float(match[2]), float(match[3]))
        elif line.strip() not in APPLIER:
            fail(f"{run / 'activity/activity.tcl'} line {number} is not parsed: '{line[:80]}'")

    # Netlist
    masters, pins, loads, driver = read_netlist(run / "layout/final.v")

    # Check the netlist against the power table
    logical = {name for name, (cell, *_) in power.items() if not PHYSICAL.match(cell)}
    if logical != set(masters) or any(power[name][0] != masters[name] for name in masters):
        fail(f"instances.tsv and final.v differ in {len(logical ^ set(masters))} instances or their cells")

    # Bank pin energies from the view
    lib = text_of(run / "power/macro0.lib")
    energy = {}
    for pin in ("clk", "ce_in", "we_in", "addr_in", "wd_in"):
        block = re.search(rf"(pin|bus)\({pin}\)\s*\{{(.*?)(?=\n\s*(pin|bus)\(|cell_leakage_power)", lib, re.S)
        block = block[2].split("internal_power", 1) if block else []
        values = set(re.findall(r"[\d.]+", " ".join(re.findall(r'values \("([^"]*)"\)', block[-1]))))
        if len(block) != 2 or len(values) != 1:
            fail(f"{run / 'power/macro0.lib'}: no single energy on pin {pin}")
        energy[pin] = float(values.pop()) * 1e-12
    print(f"power_breakdown: view energy clk {energy['clk'] * 1e12} pJ per edge, "
          f"other input pins {energy['wd_in'] * 1e12} pJ per toggle")

    # Clock tree and units
    clock_tree, clock_of, root = trace_clocks(masters, pins, loads)
    netlist_group, reach, masks, how = assign_groups(masters, pins, loads, driver, clock_tree)
    print(f"power_breakdown: {how['cells']:,} combinational cells without a unit name, attributed by their "
          f"forward cone ({how['forward']:,}) or their fan-in ({how['fan-in']:,}); the unit taken holds "
          f"{100 * how['majority'] / how['cells']:.1f}% of the registers counted, on average")

    # Instances into groups
    group, kind = {}, {}
    for name, (cell, *_) in power.items():
        group[name] = "fill, tap and decap" if PHYSICAL.match(cell) else netlist_group[name]
        kind[name] = ("macro" if cell == BANK_MASTER else "sequential" if FLOP.match(cell) else
                      "clock" if cell.startswith("ICG") or name in clock_tree else "combinational")

    # Sum the groups
    # Split each bank into its clock pin, from the clk toggle rate, and the rest of the view's power.
    banks = sorted(name for name in masters if masters[name] == BANK_MASTER)
    clock_w = {name: activity[(name, "clk")][0] * energy["clk"] for name in banks}
    sums = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, Counter()])
    for name, (cell, internal, switching, leakage, total) in power.items():
        parts = [(group[name], internal, switching, leakage, total)]
        if group[name] == "banks":
            parts = [("banks, clock pins", clock_w[name], 0.0, 0.0, clock_w[name]),
                     ("banks, access pins and leakage", internal - clock_w[name], switching, leakage,
                      total - clock_w[name])]
        for key, *values in parts:
            row = sums[key]
            # Count a bank once, in its clock-pin row
            row[0] += key != "banks, access pins and leakage"
            for k, value in enumerate(values):
                row[k + 1] += value
            row[5][kind[name]] += values[3]

    # Check the groups against the sign-off
    instance_total = sum(entry[4] for entry in power.values())
    group_total = sum(row[4] for row in sums.values())
    split = sum((row[5] for row in sums.values()), Counter())
    signoff_mw = figures["internal_power_mw"] + figures["switching_power_mw"] + figures["leakage_power_mw"]
    added_w = (figures["power_mw"] - signoff_mw) * 1e-3
    view_w = sum(power[name][4] for name in banks)
    if sum(row[0] for row in sums.values()) != len(power) or set(sums) - set(GROUPS):
        fail(f"the groups hold {sum(row[0] for row in sums.values())} of {len(power)} instances, "
             f"or groups outside the table: {sorted(set(sums) - set(GROUPS))}")
    for label, ours, theirs in [("the groups' total", group_total * 1e3, signoff_mw),
                                ("the instances' total", instance_total * 1e3, signoff_mw),
                                ("the limits' bank power", added_w * 1e3, figures["macro_power_mw"] - view_w * 1e3)]:
        if abs(ours - theirs) > TOLERANCE * abs(theirs):
            fail(f"{label}, {ours:.4f} mW, against {theirs:.4f} mW from the sign-off, beyond {TOLERANCE:.1%}")

    def mw(value):
        return f"{value * 1e3:.3f}"

    # Power by group and unit
    tables = Tables(args.format)
    everything = instance_total + added_w
    rows = []
    for key in GROUPS:
        count, internal, switching, leakage, total, parts = sums[key]
        rows.append([f"{key} (estimate)" if key.startswith("banks") else key, f"{count:,}" if count else "",
                     mw(internal), mw(switching), mw(leakage), mw(total), mw(parts["sequential"]),
                     mw(parts["combinational"]), mw(parts["clock"]), f"{100 * total / everything:.1f}"])
    rows.append(["instances (estimate)", f"{len(power):,}", *(mw(sum(entry[k] for entry in power.values()))
                                                             for k in (1, 2, 3, 4)),
                 mw(split["sequential"]), mw(split["combinational"]), mw(split["clock"]),
                 f"{100 * instance_total / everything:.1f}"])
    rows.append([f"banks, added by the limits ({len(banks)} x {added_w * 1e3 / len(banks):.2f}, estimate)",
                 "", "", "", "", mw(added_w), "", "", "", f"{100 * added_w / everything:.1f}"])
    rows.append(["sign-off total (estimate)", "", "", "", "", f"{figures['power_mw']:.3f}", "", "", "", "100.0"])
    tables.add("Power by group and unit, mW, TT, workload activity (leakage: none)",
               ["Group", "Cells", "Internal", "Switching", "Leakage", "Total", "Sequential", "Combinational",
                "Clock", "Share %"], rows,
               "Combinational cells without a unit name go to the unit that owns most of the registers, clock "
               "gate enables and bank pins (counted for the scheduler) in their forward cone, or, when they "
               "reach none, most of the registers that drive them. The split follows the timer's rule: clock "
               "for buffers, inverters and gates on clock nets, sequential for flops, combinational for the "
               "rest; the banks are macros. The limits add their bank power at full activity, apart from the view.")

    # Split against the sign-off
    rows = [[label, mw(ours), f"{theirs:.3f}", f"{100 * (ours * 1e3 - theirs) / theirs:+.3f}"] for label, ours, theirs in [
        ("clock", split["clock"], figures["clock_power_mw"]),
        ("sequential", split["sequential"], figures["sequential_power_mw"]),
        ("combinational", split["combinational"], figures["combinational_power_mw"]),
        ("macro (view and limits, estimate)", split["macro"] + added_w, figures["macro_power_mw"]),
        ("total (estimate)", instance_total + added_w, figures["power_mw"])]]
    tables.add("Split against the sign-off's figures, mW, TT, workload activity", ["Part", "This script", "Sign-off", "Difference %"], rows)
    if any(abs(float(row[3])) > 100 * TOLERANCE for row in rows):
        fail("the split differs from the sign-off's figures by more than 0.1%")

    # Flow buffers by unit served
    buffers = defaultdict(Counter)
    for name, key in group.items():
        if key in BUFFER_GROUPS:
            unit = largest(Counter({unit: (reach[name] & mask).bit_count() for unit, mask in masks.items()}))
            buffers[unit or "output ports only"][key] += power[name][4]
    rows = [[unit] + [mw(buffers[unit][key]) for key in BUFFER_GROUPS] + [mw(sum(buffers[unit].values()))]
            for unit in sorted(buffers, key=lambda unit: -sum(buffers[unit].values()))]
    tables.add("Hold, repair and port buffers by the unit they serve, mW, TT, workload activity",
               ["Unit", *BUFFER_GROUPS, "Total"], rows,
               "A buffer serves the unit that owns most of the registers, clock gate enables and bank pins "
               "(for the scheduler) in its forward cone.")

    # Bank accesses and pin energy
    rows, pin_rows, totals, unbounded = [], [], Counter(), set()
    for name in banks:
        ce, we = activity[(name, "ce_in")][1], activity[(name, "we_in")][1]
        if we > ce + 1e-6:
            fail(f"{name}: we_in is high for more of the time than ce_in")
        writes, reads, idle = we * cycles, (ce - we) * cycles, (1 - ce) * cycles
        write_runs = activity[(name, "we_in")][0] * workload_s / 2
        _, internal, switching, leakage, total = power[name]
        # Find out whether the timer charged the bus pins. It charges ce_in and we_in, but the
        # internal_power groups of addr_in and wd_in sit in bus groups of the view.
        pin_w = {bus: sum(rate * energy[bus] for (inst, pin), (rate, _) in activity.items()
                          if inst == name and pin.split("[")[0] == bus) for bus in ("ce_in", "we_in", "addr_in", "wd_in")}
        access, scalar_w, bus_w = internal - clock_w[name], pin_w["ce_in"] + pin_w["we_in"], pin_w["addr_in"] + pin_w["wd_in"]
        if abs(access - scalar_w) <= 0.01 * access:
            left_out = bus_w
        elif abs(access - scalar_w - bus_w) <= 0.01 * access:
            left_out = 0.0
        else:
            fail(f"{name}: the view's internal power less the clock pin, {access:.3e} W, is neither the toggles "
                 f"of ce_in and we_in times their energy, {scalar_w:.3e} W, nor that with addr_in and wd_in")
        label = name.split(".")[0]
        # Count the clock edges that fall outside accesses
        # A gated bank sees two edges a cycle only when it is accessed.
        edges = activity[(name, "clk")][0] * workload_s
        idle_clock = clock_w[name] * max(0.0, edges - 2 * (reads + writes)) / edges if edges else 0.0
        rows.append([label, f"{reads:,.0f}", f"{writes:,.0f}", f"{idle:,.0f}", f"{100 * idle / cycles:.1f}",
                     mw(clock_w[name]), mw(idle_clock), mw(access), mw(switching), mw(leakage),
                     mw(total), mw(left_out)])
        totals.update({"reads": reads, "writes": writes, "idle": idle, "clock": clock_w[name],
                       "idle_clock": idle_clock, "access": access, "switching": switching,
                       "leakage": leakage, "total": total, "left_out": left_out})
        # Bound the toggles that fall outside writes
        # The RTL holds wd_in at zero on every cycle that is not a write, so a bit can toggle there only
        # by falling after a run of writes. That gives at most min(n/2, runs) and at least
        # n/2 - (writes - runs). An address bit toggles at most once a cycle, which gives between
        # n - writes and min(n, cycles - writes).
        entry = [label]
        for bus in ("wd_in", "addr_in"):
            bits = [(rate * workload_s, high) for (inst, pin), (rate, high) in activity.items()
                    if inst == name and pin.startswith(bus + "[")]
            toggles = sum(n for n, _ in bits)
            if bus == "wd_in" and any(high > we + 1e-6 for _, high in bits):
                # Leave the bound out where wd_in holds W's last word between writes
                entry += [f"{toggles:,.0f}", f"{toggles * energy[bus] * 1e9:.3f}", "not bounded"]
                totals.update({bus: toggles})
                unbounded.add(bus)
                continue
            if bus == "wd_in":
                low = sum(max(0.0, n / 2 - (writes - write_runs)) for n, _ in bits)
                high = sum(min(n / 2, write_runs) for n, _ in bits)
            else:
                low = sum(max(0.0, n - writes) for n, _ in bits)
                high = sum(min(n, cycles - writes) for n, _ in bits)
            entry += [f"{toggles:,.0f}", f"{toggles * energy[bus] * 1e9:.3f}",
                      f"{100 * low / toggles:.0f} to {100 * high / toggles:.0f}" if toggles else "-"]
            totals.update({bus: toggles, bus + "_low": low, bus + "_high": high})
        pin_rows.append(entry)

    # Bank tables
    rows.append(["all banks", f"{totals['reads']:,.0f}", f"{totals['writes']:,.0f}", f"{totals['idle']:,.0f}",
                 f"{100 * totals['idle'] / (cycles * len(banks)):.1f}", mw(totals["clock"]), mw(totals["idle_clock"]),
                 mw(totals["access"]), mw(totals["switching"]), mw(totals["leakage"]), mw(totals["total"]),
                 mw(totals["left_out"])])
    tables.add(f"Banks on the workload ({cycles:,.0f} cycles), view power in mW, TT, workload activity (estimates)",
               ["Bank", "Reads", "Writes", "Idle", "Idle %", "Clock pin", "On idle cycles", "Access pins",
                "Switching", "Leakage", "View total", "Not charged"], rows,
               f"Reads, writes and idle cycles are the static probabilities of ce_in and we_in times the "
               f"cycles; we_in is never high while ce_in is low. The clock pin takes "
               f"{energy['clk'] * 1e12:.3f} pJ on each edge, selected or not. Access pins are the view's "
               f"internal power less the clock pin, {energy['ce_in'] * 1e12:.3f} pJ per toggle of the pins that "
               f"the timer charged; not charged is the view's energy of the addr_in and wd_in toggles when the "
               f"timer left it out (it is then in no sign-off figure). Switching is that of the rd_out nets; "
               f"leakage has no activity.")
    pin_rows.append(["all banks"] + [item for bus in ("wd_in", "addr_in") for item in (
        f"{totals[bus]:,.0f}", f"{totals[bus] * energy[bus] * 1e9:.3f}",
        "not bounded" if bus in unbounded else
        f"{100 * totals[bus + '_low'] / totals[bus]:.0f} to {100 * totals[bus + '_high'] / totals[bus]:.0f}")])
    tables.add("Bank data and address toggles, TT, workload activity (estimates)",
               ["Bank", "wd_in toggles", "wd_in nJ", "wd_in not on writes %", "addr_in toggles", "addr_in nJ",
                "addr_in not on writes %"], pin_rows,
               "Shares are bounds from the toggle counts, the write cycles and the we_in runs; the annotation "
               "does not tell on which cycle a toggle falls.")

    # Clock gates and their registers
    served = defaultdict(Counter)
    for name, source in clock_of.items():
        if masters.get(source, "").startswith("ICG"):
            served[source][group_name(name)] += 1

    # Sum the tree behind each gate
    tree_w = Counter()
    for name in clock_tree:
        tree_w[root[pins[name]["Y"]]] += power[name][4]

    rows = []
    for gate in sorted(name for name in masters if masters[name].startswith("ICG")):
        clk, gclk = activity[(gate, "CLK")][0], activity[(gate, "GCLK")][0]
        flops = [name for name, source in clock_of.items() if source == gate]
        biggest = [key for key, _ in served[gate].most_common(1)] or ["nothing"]
        more = f" and {len(served[gate]) - 1} more" if len(served[gate]) > 1 else ""
        rows.append([gate.replace(".u_gate.u_icg", "").replace(".u_icg", ""), biggest[0] + more, f"{len(flops):,}",
                     f"{100 * gclk / clk:.1f}", mw(power[gate][4]), mw(tree_w[gate]),
                     mw(sum(power[name][4] for name in flops))])
    tables.add("Clock gates on the workload, TT, workload activity",
               ["Gate", "Serves (largest register group)", "Flops", "Open %", "Gate mW", "Tree behind mW",
                "Flops mW"], rows,
               f"Open share: toggle rate of GCLK over that of CLK. The tree ahead of the gates and the "
               f"ungated sinks takes {mw(tree_w['core_clk'])} mW on core_clk (bank clock buffers included) and "
               f"{mw(tree_w['apb_clk'])} mW on apb_clk.")

    # Register groups by clock edges
    edges, changes, flops_of = Counter(), Counter(), defaultdict(list)
    for name in masters:
        if FLOP.match(masters[name]):
            key = group_name(name)
            edges[key] += activity[(name, "CLK")][0] * workload_s / 2
            changes[key] += activity[(name, "QN")][0] * workload_s
            flops_of[key].append(name)

    seq = {key: sum(power[name][4] for name in names) for key, names in flops_of.items()}
    rows = []
    for key in sorted(seq, key=lambda key: -seq[key])[:TOP_GROUPS]:
        source = clock_of[flops_of[key][0]]
        rows.append([key, f"{len(flops_of[key]):,}", source.replace(".u_gate.u_icg", "").replace(".u_icg", ""),
                     f"{edges[key]:,.0f}", f"{changes[key]:,.0f}",
                     f"{100 * (1 - changes[key] / edges[key]):.1f}" if edges[key] else "-", mw(seq[key])])
    for label, keys in [("groups on an ungated clock", [key for key in seq if clock_of[flops_of[key][0]] in CLOCKS]),
                        ("groups behind a clock gate", [key for key in seq if clock_of[flops_of[key][0]] not in CLOCKS]),
                        ("all groups", list(seq))]:
        all_edges, all_changes = sum(edges[key] for key in keys), sum(changes[key] for key in keys)
        rows.append([f"{label} ({len(keys)})", f"{sum(len(flops_of[key]) for key in keys):,}", "", f"{all_edges:,.0f}",
                     f"{all_changes:,.0f}", f"{100 * (1 - all_changes / all_edges):.1f}",
                     mw(sum(seq[key] for key in keys))])

    tables.add(f"Register groups by sequential power, the {TOP_GROUPS} largest, TT, workload activity",
               ["Register group", "Flops", "Clock", "Clock edges", "QN changes", "Edges that change nothing %",
                "Sequential mW"], rows,
               "Clock edges are the rising edges at the CLK pins (half the toggles), changes the toggles "
               "of QN, both summed over the bits of the group over the workload.")

    # Leakage by Vt flavour
    ss = {}
    if args.ss_leakage:
        lines = text_of(args.ss_leakage).splitlines()
        if not lines or lines[0].split("\t") != ["instance", "cell", "leakage_w"]:
            fail(f"{args.ss_leakage} has no header of the expected columns")
        for number, line in enumerate(lines[1:], 2):
            words = line.split("\t")
            try:
                ss[words[0]] = float(words[2])
                assert len(words) == 3 and power[words[0]][0] == words[1]
            except (ValueError, IndexError, KeyError, AssertionError):
                fail(f"{args.ss_leakage} line {number} is not parsed or names another cell: '{line[:80]}'")
        if set(ss) != set(power):
            fail(f"{args.ss_leakage} and instances.tsv differ in {len(set(ss) ^ set(power))} instances")

    flavours = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, (cell, _, _, leakage, _) in power.items():
        flavour = ("banks (estimate)" if cell == BANK_MASTER else "fill, tap and decap" if PHYSICAL.match(cell)
                   else {"SL": "SLVT", "L": "LVT", "R": "RVT"}[cell.rsplit("_", 1)[1]])
        for key in (flavour, "all (estimate)"):
            flavours[key][0] += 1
            flavours[key][1] += leakage
            flavours[key][2] += ss.get(name, 0.0)
            flavours[key][3] += ss.get(name, 0.0) if FLOP.match(cell) else 0.0
    rows = [[key, f"{count:,}", mw(tt), mw(slow) if ss else "not run", f"{slow / tt:.1f}" if ss and tt else "-",
             mw(flops) if ss else "not run"] for key, (count, tt, slow, flops) in sorted(flavours.items())
            if key != "all (estimate)"]
    count, tt, slow, flops = flavours["all (estimate)"]
    rows.append(["all (estimate)", f"{count:,}", mw(tt), mw(slow) if ss else "not run",
                 f"{slow / tt:.1f}" if ss else "-", mw(flops) if ss else "not run"])
    tables.add("Leakage by Vt flavour, mW (no activity)", ["Flavour", "Cells", "TT", "SS", "SS / TT", "Flops at SS"], rows,
               "TT (0.7 V, 25 C) from the sign-off's instances.tsv, whose state-dependent leakage the timer "
               "weighted with the workload's static probabilities; SS (0.63 V, 100 C) from "
               f"flow/scripts/leakage_report.tcl{' (' + args.ss_leakage + ')' if ss else ', not given'}, at the "
               "timer's default probabilities. The banks' view is typical only, so their leakage is the same at both.")

    # File of tables
    if args.tables:
        quote = "``" if args.format == "rst" else ""
        header = (f"The tables below are generated by {quote}flow/power_breakdown.py{quote} from {quote}{run}{quote} "
                  f"(layout {args.layout}). Regenerate them with {quote}{args.regenerate}{quote}.")
        Path(args.tables).write_text("\n\n".join([textwrap.fill(header, 100, break_long_words=False, break_on_hyphens=False)] + tables.parts) + "\n")
        print(f"power_breakdown: tables written to {args.tables} ({args.format})")

    print(f"power_breakdown: PASS, {len(power):,} instances in {len(sums)} groups, "
          f"{instance_total * 1e3:.3f} mW of instances and {added_w * 1e3:.3f} mW added by the limits")
    return 0


if __name__ == "__main__":
    sys.exit(main())
