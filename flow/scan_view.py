#!/usr/bin/env python3
"""Scan chain view of the tile blender."""

import argparse
import hashlib
import re
import sys
from collections import defaultdict
from pathlib import Path

STATEMENT = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*$")
KEYWORDS = {"module", "wire", "assign", "endmodule"}

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(L|R|SL)$")
BUFFER = re.compile(r"^(BUFx\d+f?|HB\dxp\d+)_ASAP7_75t_(L|R|SL)$")
INVERTER = re.compile(r"^(INVx\d+|CKINVDCx\d+)_ASAP7_75t_(L|R|SL)$")
LATCH = re.compile(r"^(DHL|DLL)x\d+_ASAP7_75t_(L|R|SL)$")
CLOCK_GATE = re.compile(r"^ICGx\d+_ASAP7_75t_(L|R|SL)$")
DEPTH = 64


class TraceError(Exception):
    pass


class Netlist:
    def __init__(self, path):
        self.path = Path(path)
        data = self.path.read_bytes()
        self.sha256 = hashlib.sha256(data).hexdigest()
        self.ports = {}
        self.masters = {}
        self.pins = {}
        self.loads = defaultdict(list)
        self.driver = {}

        body = data.decode().split("endmodule")[0].partition(");")[2]
        for statement in body.split(";"):
            if not statement.strip():
                continue
            port = PORT.match(statement)
            if port:
                direction, high, low, name = port.groups()
                bits = [name] if high is None else \
                    [f"{name}[{bit}]" for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
                for bit in bits:
                    self.ports[bit] = direction
                continue
            words = statement.split()
            if words[0] in KEYWORDS:
                continue
            match = STATEMENT.match(statement)
            if not match:
                raise TraceError(f"{path}: cannot parse '{' '.join(words)[:80]}'")
            master, name, connections = match[1], match[2].lstrip("\\"), match[3]
            self.masters[name] = master
            self.pins[name] = {pin: net.strip().lstrip("\\").strip()
                               for pin, net in CONNECTION.findall(connections)}

        # Index the connections of single-bit pins
        for name, pins in self.pins.items():
            output = self.output_pin(name)
            for pin, net in pins.items():
                if not net or net.startswith("{"):
                    continue
                if pin == output:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def output_pin(self, name):
        master = self.masters[name]
        if SCAN_FLOP.match(master):
            return "QN"
        if LATCH.match(master):
            return "Q"
        if CLOCK_GATE.match(master):
            return "GCLK"
        return "Y" if "Y" in self.pins[name] else None


def stage_kind(master):
    if BUFFER.match(master):
        return "buffer"
    if INVERTER.match(master):
        return "inverter"
    if LATCH.match(master):
        return "latch"
    return None


def next_stage(netlist, net, outputs):
    """Follow a net forward through buffers, inverters and latches to the next SI pin or scan output.

    Returns the end point, the inversions on the way and the latches passed."""
    ends = []
    frontier = [(net, 0, ())]
    for _ in range(DEPTH):
        following = []
        for current, inversions, latches in frontier:
            if current in outputs:
                ends.append((("port", current), inversions, latches))
            for name, pin in netlist.loads.get(current, []):
                master = netlist.masters[name]
                kind = stage_kind(master)
                if SCAN_FLOP.match(master) and pin == "SI":
                    ends.append((("flop", name), inversions, latches))
                elif kind in ("buffer", "inverter") and pin == "A":
                    following.append((netlist.pins[name].get("Y"), inversions + (kind == "inverter"), latches))
                elif kind == "latch" and pin == "D":
                    following.append((netlist.pins[name].get("Q"), inversions, latches + (name,)))
        frontier = [entry for entry in following if entry[0]]
        if not frontier:
            break
    else:
        raise TraceError(f"scan path from {net} is deeper than {DEPTH} stages")
    if len(ends) != 1:
        found = ", ".join(end[0][1] for end in ends) or "nothing"
        raise TraceError(f"net {net} leads to {len(ends)} scan stages ({found}), expected one")
    return ends[0]


def source(netlist, net, through_gates):
    """Follow a net back through buffers, inverters and, for clocks, clock gates to a port."""
    inversions = 0
    for _ in range(DEPTH):
        if net in netlist.ports and netlist.ports[net] == "input":
            return net, inversions
        driver = netlist.driver.get(net)
        if driver is None:
            return None, inversions
        name, _ = driver
        master = netlist.masters[name]
        kind = stage_kind(master)
        if kind in ("buffer", "inverter"):
            inversions += kind == "inverter"
            net = netlist.pins[name].get("A")
        elif through_gates and CLOCK_GATE.match(master):
            net = netlist.pins[name].get("CLK")
        else:
            return f"{name} ({master})", inversions
    return None, inversions


def trace(netlist):
    """Trace every chain from its scan_in port to its scan_out port."""
    inputs = sorted((bit for bit in netlist.ports if re.fullmatch(r"scan_in\[\d+\]", bit)),
                    key=lambda bit: int(bit[8:-1]))
    outputs = {bit for bit in netlist.ports if re.fullmatch(r"scan_out\[\d+\]", bit)}
    if not inputs:
        raise TraceError(f"{netlist.path} has no scan_in port")
    chains = []
    seen = set()
    for port in inputs:
        number = int(port[8:-1])
        net, inversions, flops, latches = port, 0, [], []
        while True:
            (kind, name), path_inversions, path_latches = next_stage(netlist, net, outputs)
            inversions += path_inversions
            latches += path_latches
            if kind == "port":
                if name != f"scan_out[{number}]":
                    raise TraceError(f"chain from {port} ends at {name}")
                break
            if name in seen:
                raise TraceError(f"flop {name} is reached twice, the second time from {port}")
            seen.add(name)

            # The scan flop takes SI as it stands and drives only QN
            inversions += 1
            flops.append((name, inversions % 2))
            net = netlist.pins[name].get("QN")
            if not net:
                raise TraceError(f"flop {name} has no QN net")
        if not flops:
            raise TraceError(f"chain from {port} holds no flop")
        chains.append({"number": number, "scan_in": port, "scan_out": name, "flops": flops,
                       "polarity": inversions % 2, "latches": latches})

    # Check that every scan flop is on a chain, clocked and enabled from the ports
    missing = sorted(name for name, master in netlist.masters.items() if SCAN_FLOP.match(master) and name not in seen)
    if missing:
        raise TraceError(f"{len(missing)} scan flops are on no chain, for example {missing[:3]}")
    for chain in chains:
        clocks = set()
        for name, _ in chain["flops"]:
            clock, clock_inversions = source(netlist, netlist.pins[name].get("CLK"), True)
            enable, enable_inversions = source(netlist, netlist.pins[name].get("SE"), False)
            if clock not in ("core_clk", "apb_clk"):
                raise TraceError(f"flop {name} of chain {chain['number']} is clocked from {clock}")
            if enable != "scan_en" or enable_inversions % 2:
                raise TraceError(f"flop {name} of chain {chain['number']} takes SE from {enable}"
                                 f"{' inverted' if enable_inversions % 2 else ''}, not from scan_en")
            clocks.add((clock, "falling" if clock_inversions % 2 else "rising"))
        if len(clocks) != 1:
            raise TraceError(f"chain {chain['number']} mixes clocks {sorted(clocks)}")
        chain["clock"], chain["edge"] = clocks.pop()
    return chains


def polarity(inverted):
    return "inverted" if inverted else "true"


def write_view(netlist, chains, path):
    lines = [
        "# Scan chains of rop_blender",
        "#",
        "# Written by flow/scan_view.py, which traces each chain in the netlist below from its",
        "# scan_in port through SI pins, buffers, inverters and lockup latches to its scan_out port.",
        "#",
        "# Shift with test_mode and scan_en high. Every flop is an SDFH, which takes SI at the rising",
        "# edge of its clock and drives only QN. Position 0 is the flop nearest scan_in, so the bit at",
        "# scan_in before an edge is taken by position 0 at that edge and reaches position i after",
        "# i more edges. To load a chain of length L, apply the bit meant for position i before",
        "# edge L - i, counted from 1. Once loaded, scan_out shows position L - 1, and each further",
        "# edge brings the next lower position.",
        "#",
        "# Load is the value at a flop's QN against the bit applied at scan_in. Unload is the value",
        "# at scan_out against the flop's QN. The QN pin is the register's output in the netlist.",
        "# Polarity is the value at scan_out against the bit applied at scan_in, for a whole chain.",
        "# Flops are named as in the netlist, without the Verilog escape.",
        "",
        f"netlist {netlist.path.name} sha256 {netlist.sha256}",
        "",
        "chain  scan_in      scan_out      clock     edge     length  polarity",
    ]
    for chain in chains:
        lines.append(f"{chain['number']:<6} {chain['scan_in']:<12} {chain['scan_out']:<13} {chain['clock']:<9} "
                     f"{chain['edge']:<8} {len(chain['flops']):<7} {polarity(chain['polarity'])}")
    lines.append(f"total  {sum(len(chain['flops']) for chain in chains)} flops in {len(chains)} chains, "
                 f"{sum(len(chain['latches']) for chain in chains)} lockup latches")

    for chain in chains:
        lines += ["", f"chain {chain['number']}"]
        for latch in chain["latches"]:
            lines.append(f"latch {latch}")
        lines.append("position  load      unload    flop")
        for position, (name, inverted) in enumerate(chain["flops"]):
            lines.append(f"{position:<9} {polarity(inverted):<9} {polarity(inverted ^ chain['polarity']):<9} {name}")
    Path(path).write_text("\n".join(lines) + "\n")


def read_view(path):
    """Read a scan chain view back, failing on any line that is not of its form."""
    path = Path(path)
    view = {"netlist": None, "sha256": None, "chains": {}, "total": None}
    chain = None
    header = None
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        where = f"{path}:{number}"
        words = line.split()
        if not words or line.startswith("#"):
            continue
        if words[0] == "netlist" and len(words) == 4 and words[2] == "sha256" and view["netlist"] is None:
            view["netlist"], view["sha256"] = words[1], words[3]
        elif words == ["chain", "scan_in", "scan_out", "clock", "edge", "length", "polarity"]:
            header = "summary"
        elif header == "summary" and len(words) == 7 and words[0].isdigit():
            index, scan_in, scan_out, clock, edge, length, whole = words
            if int(index) in view["chains"] or not length.isdigit() or whole not in ("true", "inverted"):
                raise TraceError(f"{where}: bad summary row '{line}'")
            view["chains"][int(index)] = {"number": int(index), "scan_in": scan_in, "scan_out": scan_out,
                                          "clock": clock, "edge": edge, "length": int(length),
                                          "polarity": int(whole == "inverted"), "latches": [], "flops": [],
                                          "unload": []}
        elif header == "summary" and words[0] == "total" and len(words) == 9:
            view["total"] = (int(words[1]), int(words[4]), int(words[6]))
            header = None
        elif words[0] == "chain" and len(words) == 2 and words[1].isdigit():
            chain = view["chains"].get(int(words[1]))
            if chain is None or chain["flops"]:
                raise TraceError(f"{where}: chain {words[1]} is not in the summary or is listed twice")
            header = "chain"
        elif header == "chain" and words[0] == "latch" and len(words) == 2:
            chain["latches"].append(words[1])
        elif header == "chain" and words == ["position", "load", "unload", "flop"]:
            header = "flops"
        elif header == "flops" and len(words) == 4 and words[0].isdigit():
            position, load, unload, name = words
            if int(position) != len(chain["flops"]) or {load, unload} - {"true", "inverted"}:
                raise TraceError(f"{where}: bad flop row '{line}'")
            chain["flops"].append((name, int(load == "inverted")))
            chain["unload"].append(int(unload == "inverted"))
        else:
            raise TraceError(f"{where}: cannot parse '{line}'")
    if view["sha256"] is None or not view["chains"] or view["total"] is None:
        raise TraceError(f"{path}: netlist line, summary or total missing")

    # Check the view against itself
    for chain in view["chains"].values():
        if len(chain["flops"]) != chain["length"]:
            raise TraceError(f"{path}: chain {chain['number']} lists {len(chain['flops'])} flops, "
                             f"length {chain['length']}")
        if any(unload != load ^ chain["polarity"] for (_, load), unload in zip(chain["flops"], chain["unload"])):
            raise TraceError(f"{path}: chain {chain['number']} has a flop whose load and unload disagree "
                             f"with the chain's polarity")
    counted = (sum(chain["length"] for chain in view["chains"].values()), len(view["chains"]),
               sum(len(chain["latches"]) for chain in view["chains"].values()))
    if counted != view["total"]:
        raise TraceError(f"{path}: total {view['total']} differs from the chains, {counted}")
    return view


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="final netlist")
    parser.add_argument("-o", "--output", required=True, help="scan chain view")
    args = parser.parse_args()

    # Read the netlist
    print(f"scan_view: reading {args.netlist}")
    try:
        netlist = Netlist(args.netlist)
        print(f"scan_view: {len(netlist.masters)} instances, {len(netlist.ports)} port bits")

        # Trace the chains
        chains = trace(netlist)
    except (OSError, TraceError) as error:
        print(f"scan_view: FAIL {error}")
        return 1
    for chain in chains:
        print(f"scan_view: chain {chain['number']} on {chain['clock']}, {len(chain['flops'])} flops, "
              f"{len(chain['latches'])} latches, {polarity(chain['polarity'])} at scan_out")

    # Write the view
    write_view(netlist, chains, args.output)
    print(f"scan_view: wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
