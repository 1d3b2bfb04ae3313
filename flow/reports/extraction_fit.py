#!/usr/bin/env python3
"""Capacitance and resistance fits of routed layouts"""

import argparse
import re
import sys
from collections import Counter

import numpy as np

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
CUTS = ["V1", "V2", "V3", "V4", "V5", "V6"]
DEF_LAYERS = LAYERS + ["M1", "M8", "M9"]
DEF_CUTS = CUTS + ["V7", "V8"]
STANDARD_VIAS = {f"VIA{n}{n + 1}": (f"V{n}", 1) for n in range(1, 9)}


class FitError(Exception):
    pass


def fail(message):
    raise FitError(message)


def plain(name):
    return name.replace("\\", "")


# Read each routed net's wire length per layer and cuts per cut layer
def read_def(path):
    vias = dict(STANDARD_VIAS)
    units = None
    nets = {}
    state = None
    pending = []
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("VIAS "):
                state = "vias"
            elif state == "vias":
                if line.startswith("END VIAS"):
                    state = None
                    continue
                match = re.match(r"\s*- (\S+)", line)
                if not match:
                    continue
                array = re.search(r"ROWCOL (\d+) (\d+)", line)
                layers = re.search(r"LAYERS \S+ (\S+) \S+", line)
                if array and layers:
                    vias[match.group(1)] = (layers.group(1), int(array.group(1)) * int(array.group(2)))
                else:
                    cuts = re.findall(r"RECT (V\d) ", line)
                    if cuts:
                        vias[match.group(1)] = (cuts[0], len(cuts))
            elif line.startswith("NETS "):
                state = "nets"
            elif state == "nets":
                if line.startswith("END NETS"):
                    break
                pending.append(line)
                if line.rstrip().endswith(";"):
                    add_def_net(" ".join(pending), vias, units, nets)
                    pending = []
    if units is None:
        fail(f"{path} gives no distance unit")
    if not nets:
        fail(f"{path} holds no nets")
    return nets


def add_def_net(text, vias, units, nets):
    match = re.match(r"\s*- (\S+)", text)
    if not match:
        fail(f"cannot read the net '{text[:80]}'")
    name = plain(match.group(1))
    use = re.search(r"\+ USE (\S+)", text)
    lengths = Counter()
    cuts = Counter()
    start = text.find("+ ROUTED")
    if start >= 0:
        body = re.split(r"\+ (?!ROUTED)(?=[A-Z])", text[start + len("+ ROUTED"):])[0]
        for segment in re.split(r"\bNEW\b", body):
            tokens = re.findall(r"\([^)]*\)|[^\s()]+", segment)
            if not tokens:
                continue
            layer = tokens[0]
            points = []
            for token in tokens[1:]:
                if token == "RECT":
                    break
                if token.startswith("("):
                    points.append(token.strip("()").split())
                elif token in vias:
                    cut, count = vias[token]
                    cuts[cut] += count
            x = y = None
            for point in points:
                if len(point) < 2:
                    continue
                next_x = x if point[0] == "*" else float(point[0])
                next_y = y if point[1] == "*" else float(point[1])
                if x is not None:
                    lengths[layer] += (abs(next_x - x) + abs(next_y - y)) / units
                x, y = next_x, next_y
    nets[name] = {"use": use.group(1) if use else "SIGNAL", "lengths": lengths, "cuts": cuts}


# Read each net's total capacitance (fF) and summed resistance (ohm)
def read_spef(path):
    names = {}
    nets = {}
    section = None
    current = None
    scale = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1e3, "FF": 1.0}.get(unit.upper(), float("nan"))
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map" and re.match(r"\*\d+ ", line):
                key, value = line.split(None, 1)
                names[key] = plain(value.strip())
            elif line.startswith("*D_NET"):
                fields = line.split()
                name = names.get(fields[1], plain(fields[1]))
                current = {"cap": float(fields[2]) * scale, "res": 0.0}
                nets[name] = current
                section = "net"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith(("*CAP", "*CONN")):
                section = "net"
            elif line.startswith("*END"):
                current = None
                section = None
            elif section == "res" and current is not None and line.strip():
                fields = line.split()
                if len(fields) != 4:
                    fail(f"{path}: cannot read the resistor '{line.strip()}'")
                current["res"] += float(fields[3])
    if scale is None or scale != scale:
        fail(f"{path} gives no capacitance unit that this script reads")
    if not nets:
        fail(f"{path} holds no nets")
    return nets


def least_squares(matrix, values):
    coefficients, *_ = np.linalg.lstsq(matrix, values, rcond=None)
    predicted = matrix @ coefficients
    r_squared = 1 - ((values - predicted) ** 2).sum() / ((values - values.mean()) ** 2).sum()
    return coefficients, r_squared


class Level:
    def __init__(self, name, def_path, reference_path, spef_paths):
        self.name = name
        print(f"extraction_fit: {name} reads {def_path}", flush=True)
        self.layout = read_def(def_path)
        print(f"extraction_fit: {name} reads the reference {reference_path}", flush=True)
        self.reference = read_spef(reference_path)
        self.spefs = {}
        for label, path in spef_paths:
            print(f"extraction_fit: {name} reads {label} {path}", flush=True)
            self.spefs[label] = read_spef(path)
        common = set(self.reference)
        for nets in self.spefs.values():
            common &= set(nets)
        self.nets = sorted(name for name in common if name in self.layout
                           and sum(self.layout[name]["lengths"][layer] for layer in LAYERS) > 0)
        if not self.nets:
            fail(f"{name}: no routed net is in every file")
        self.lengths = np.array([[self.layout[n]["lengths"][layer] for layer in LAYERS] for n in self.nets])
        self.cuts = np.array([[self.layout[n]["cuts"][cut] for cut in CUTS] for n in self.nets])
        self.clock = np.array([self.layout[n]["use"] == "CLOCK" for n in self.nets])

    def values(self, label, key):
        nets = self.reference if label == "reference" else self.spefs[label]
        return np.array([nets[n][key] for n in self.nets])


def joined(levels, getter):
    return np.concatenate([getter(level) for level in levels])


# Fit capacitance per micron and layer, with one term per cut
def layer_table(levels, labels, title):
    matrix = joined(levels, lambda level: np.hstack([level.lengths, level.cuts]))
    reference, r_squared = least_squares(matrix, joined(levels, lambda level: level.values("reference", "cap")))
    print(f"\n{title}: capacitance per micron, fitted over {len(matrix)} nets")
    print("layer  reference  " + "  ".join(f"{label:>18s}" for label in labels))
    fits = {}
    for label in labels:
        fits[label] = least_squares(matrix, joined(levels, lambda level: level.values(label, "cap")))
    for index, layer in enumerate(LAYERS):
        row = f"{layer:5s}  {reference[index]:9.4f}  "
        row += "  ".join(f"{fits[label][0][index]:9.4f} ({reference[index] / fits[label][0][index]:5.3f})" for label in labels)
        print(row)
    print(f"R^2    {r_squared:9.4f}  " + "  ".join(f"{fits[label][1]:18.4f}" for label in labels))
    for label in labels:
        mine = joined(levels, lambda level: level.values(label, "cap"))
        theirs = joined(levels, lambda level: level.values("reference", "cap"))
        large = theirs > 1.0
        relative = (mine[large] - theirs[large]) / theirs[large]
        print(f"{label}: total {mine.sum() / 1e3:.3f} pF against {theirs.sum() / 1e3:.3f} pF (ratio {theirs.sum() / mine.sum():.4f}),"
              f" per net above 1 fF mean {relative.mean() * 100:+.2f}%, rms {np.sqrt((relative ** 2).mean()) * 100:.2f}%")


# Fit the wire RC of placement estimates
# The slope is fitted through zero and follows the long nets. Total resistance also counts the cuts,
# which short nets are mostly made of, so the ratio of the sums lies well above the slope.
def wire_rc(levels):
    print("\nWire RC of the reference by routed length (R in kohm/um, C in fF/um, rms over nets of 10 um or more)")
    print("level  kind    nets    length_um  R_sums   R_slope  R^2     R_rms%  C_sums   C_slope  C^2     C_rms%")
    for group in levels + [None]:
        chosen = levels if group is None else [group]
        for kind, clock in (("signal", False), ("clock", True)):
            pick = joined(chosen, lambda level: level.clock == clock)
            length = joined(chosen, lambda level: level.lengths.sum(1))[pick]
            resistance = joined(chosen, lambda level: level.values("reference", "res"))[pick] / 1e3
            capacitance = joined(chosen, lambda level: level.values("reference", "cap"))[pick]
            if not len(length):
                fail(f"no {kind} net to fit")
            row = f"{group.name if group else 'all':5s}  {kind:6s}  {len(length):6d}  {length.sum():9.0f}"
            for value in (resistance, capacitance):
                sums = value.sum() / length.sum()
                slope = (value * length).sum() / (length ** 2).sum()
                r_squared = 1 - ((value - slope * length) ** 2).sum() / ((value - value.mean()) ** 2).sum()
                long_enough = length >= 10
                error = (slope * length[long_enough] - value[long_enough]) / value[long_enough]
                row += f"  {sums:.5f}  {slope:.5f}  {r_squared:.4f}  {np.sqrt((error ** 2).mean()) * 100:6.1f}"
            print(row)


# Fit the layer RC on detailed-route lengths
def layer_rc(levels):
    lengths = joined(levels, lambda level: level.lengths)
    cuts = joined(levels, lambda level: level.cuts)
    capacitance, c_squared = least_squares(lengths, joined(levels, lambda level: level.values("reference", "cap")))
    resistance, r_squared = least_squares(np.hstack([lengths, cuts]), joined(levels, lambda level: level.values("reference", "res")))
    print(f"\nLayer RC of the reference (capacitance on lengths alone, R^2 {c_squared:.4f};"
          f" resistance with a term per cut, R^2 {r_squared:.4f})")
    for index, layer in enumerate(LAYERS):
        print(f"set_layer_rc -layer {layer} -resistance {resistance[index] / 1e3:.5E} -capacitance {capacitance[index]:.5E}")
    for index, cut in enumerate(CUTS):
        print(f"set_layer_rc -via {cut} -resistance {resistance[len(LAYERS) + index] / 1e3:.4E}")


# Fit a capacitance factor per layer
# Each net's capacitance on a layer is its rise over the step, so the factors are fitted to every net at
# once, relative to its sign-off capacitance.
def layer_factors(levels, parts, step):
    blocks = []
    targets = []
    names = None
    for level in levels:
        if level.name not in parts:
            fail(f"no --parts for {level.name}")
        base_path, layer_paths = parts[level.name]
        print(f"extraction_fit: {level.name} reads the parts' base {base_path}", flush=True)
        base = read_spef(base_path)
        layers = sorted(layer_paths)
        if names is None:
            names = layers
        elif layers != names:
            fail("every level must raise the same layers")
        shares = []
        for layer in layers:
            print(f"extraction_fit: {level.name} reads {layer} raised, {layer_paths[layer]}", flush=True)
            raised = read_spef(layer_paths[layer])
            shares.append([(raised[n]["cap"] - base[n]["cap"]) / step if n in raised else np.nan for n in level.nets])
        shares = np.array(shares).T
        total = np.array([base[n]["cap"] if n in base else np.nan for n in level.nets])
        blocks.append((level.name, shares, total, level.values("reference", "cap")))
    print(f"\nCapacitance factors from the layer parts (step {step})")
    shares = np.vstack([block[1] for block in blocks])
    total = np.concatenate([block[2] for block in blocks])
    reference = np.concatenate([block[3] for block in blocks])
    usable = np.isfinite(shares).all(1) & np.isfinite(total) & (reference > 0.5)
    if usable.sum() < 1000:
        fail(f"only {usable.sum()} nets have every part")
    rest = total - shares.sum(1)
    weight = 1 / reference[usable]
    factors, *_ = np.linalg.lstsq(shares[usable] * weight[:, None], (reference[usable] - rest[usable]) * weight, rcond=None)
    print("factors " + " ".join(f"{layer}={factor:.4f}" for layer, factor in zip(names, factors)))
    for name, block_shares, block_total, block_reference in blocks + [("all", shares, total, reference)]:
        keep = np.isfinite(block_shares).all(1) & np.isfinite(block_total) & (block_reference > 0.5)
        corrected = block_total[keep] - block_shares[keep].sum(1) + block_shares[keep] @ factors
        for label, value in (("before", block_total[keep]), ("after", corrected)):
            relative = (value - block_reference[keep]) / block_reference[keep]
            print(f"{name:4s} {label:6s}: total ratio {block_reference[keep].sum() / value.sum():.4f},"
                  f" per net above 0.5 fF mean {relative.mean() * 100:+.2f}%, rms {np.sqrt((relative ** 2).mean()) * 100:.2f}%")


def parse_parts(text):
    fields = text.split(",")
    if len(fields) < 3:
        fail(f"cannot read --parts {text} (NAME,BASE_SPEF,M2=SPEF,...)")
    layers = {}
    for word in fields[2:]:
        if "=" not in word:
            fail(f"cannot read '{word}' in --parts {text}")
        layer, path = word.split("=", 1)
        layers[layer] = path
    return fields[0], (fields[1], layers)


# Fit layer capacitance on global-route lengths
# Global routes put more wire on M6 and M7 and less on M2 and M5 than the detailed routes, so the values
# are fitted to the route lengths of the estimates, in plain least squares, which follows the long nets.
def route_capacitance(levels, routes):
    lengths = []
    reference = []
    clock = []
    for level in levels:
        if level.name not in routes:
            fail(f"no --routes for {level.name}")
        priced = routes[level.name]
        if sorted(priced) != LAYERS:
            fail(f"--routes of {level.name} must price {' '.join(LAYERS)}")
        estimates = {}
        for layer in LAYERS:
            print(f"extraction_fit: {level.name} reads the {layer} route lengths {priced[layer]}", flush=True)
            estimates[layer] = read_spef(priced[layer])
        names = [n for n in level.reference if all(n in estimates[layer] for layer in LAYERS) and n in level.layout]
        lengths.append(np.array([[estimates[layer][n]["cap"] for layer in LAYERS] for n in names]))
        reference.append(np.array([level.reference[n]["cap"] for n in names]))
        clock.append(np.array([level.layout[n]["use"] == "CLOCK" for n in names]))
    lengths = np.vstack(lengths)
    reference = np.concatenate(reference)
    clock = np.concatenate(clock)
    usable = (reference > 0.5) & (lengths.sum(1) > 0)
    values, r_squared = least_squares(lengths[usable], reference[usable])
    print(f"\nLayer capacitance on global-route lengths (fF/um, R^2 {r_squared:.4f} over {usable.sum()} nets)")
    print("route length per layer against the detailed routes: " + " ".join(
        f"{layer} {lengths[:, index].sum() / sum(level.lengths[:, index].sum() for level in levels):.3f}"
        for index, layer in enumerate(LAYERS)))
    for index, layer in enumerate(LAYERS):
        print(f"set_layer_rc -layer {layer} -capacitance {values[index]:.5E}")
    for kind, chosen in (("signal", ~clock), ("clock", clock)):
        pick = usable & chosen
        estimate = lengths[pick] @ values
        relative = (estimate - reference[pick]) / reference[pick]
        large = reference[pick] > 5
        print(f"{kind}: estimate over reference {estimate.sum() / reference[pick].sum():.4f},"
              f" per net rms {np.sqrt((relative ** 2).mean()) * 100:.1f}%, above 5 fF {np.sqrt((relative[large] ** 2).mean()) * 100:.1f}%")


def parse_routes(text):
    fields = text.split(",")
    if len(fields) < 2:
        fail(f"cannot read --routes {text} (NAME,M2=SPEF,...)")
    layers = {}
    for word in fields[1:]:
        if "=" not in word:
            fail(f"cannot read '{word}' in --routes {text}")
        layer, path = word.split("=", 1)
        layers[layer] = path
    return fields[0], layers


def parse_level(text):
    fields = text.split(",")
    if len(fields) < 3:
        fail(f"cannot read --level {text} (NAME,DEF,REFERENCE_SPEF[,LABEL=SPEF...])")
    spefs = []
    for word in fields[3:]:
        if "=" not in word:
            fail(f"cannot read '{word}' in --level {text}")
        spefs.append(tuple(word.split("=", 1)))
    return fields[0], fields[1], fields[2], spefs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", action="append", required=True,
                        help="NAME,DEF,REFERENCE_SPEF,LABEL=SPEF,... once a layout")
    parser.add_argument("--parts", action="append", default=[],
                        help="NAME,BASE_SPEF,M2=SPEF,... with one layer raised in each SPEF")
    parser.add_argument("--step", type=float, default=0.1, help="raise of the layer parts' tables")
    parser.add_argument("--routes", action="append", default=[],
                        help="NAME,M2=SPEF,... of global-route estimates that price one layer at 1 fF/um each")
    args = parser.parse_args()

    levels = [Level(*parse_level(text)) for text in args.level]
    labels = list(levels[0].spefs)
    if any(list(level.spefs) != labels for level in levels):
        fail("every level must name the same SPEF labels")
    for level in levels:
        layer_table([level], labels, level.name)
    if len(levels) > 1:
        layer_table(levels, labels, "all levels")
    wire_rc(levels)
    layer_rc(levels)
    if args.routes:
        route_capacitance(levels, dict(parse_routes(text) for text in args.routes))
    if args.parts:
        layer_factors(levels, dict(parse_parts(text) for text in args.parts), args.step)
    print("\nextraction_fit: PASS")


if __name__ == "__main__":
    try:
        main()
    except (FitError, OSError, ValueError) as error:
        print(f"extraction_fit: FAIL, {error}")
        sys.exit(1)
