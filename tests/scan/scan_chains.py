#!/usr/bin/env python3
# Scan chain table for the shift bench

import argparse
import re
import sys

CHAINS = 8
CLOCKS = {"core_clk": 0, "apb_clk": 1}
HEADER = "# chain clock index instance x_um y_um"
ROW = re.compile(r"^(\d+) (\S+) (\d+) (\S+) (-?\d+\.\d+) (-?\d+\.\d+)$")


def fail(message):
    print(f"SCAN SHIFT FAIL: {message}")
    sys.exit(1)


def read_report(path):
    chains = {}
    names = set()
    with open(path) as report:
        lines = report.read().splitlines()
    if not lines or lines[0] != HEADER:
        fail(f"{path} does not start with the header '{HEADER}'")

    for number, line in enumerate(lines[1:], start=2):
        match = ROW.match(line)
        if not match:
            fail(f"{path}:{number}: cannot parse '{line}'")
        chain, clock, index, name = int(match[1]), match[2], int(match[3]), match[4]
        if chain >= CHAINS:
            fail(f"{path}:{number}: chain {chain} out of range")
        if clock not in CLOCKS:
            fail(f"{path}:{number}: unknown clock {clock}")
        if name in names:
            fail(f"{path}:{number}: {name} listed twice")
        names.add(name)
        entry = chains.setdefault(chain, {"clock": clock, "flops": []})
        if entry["clock"] != clock:
            fail(f"{path}:{number}: chain {chain} changes clock to {clock}")
        if index != len(entry["flops"]):
            fail(f"{path}:{number}: chain {chain} index {index}, expected {len(entry['flops'])}")
        entry["flops"].append(name)

    missing = [chain for chain in range(CHAINS) if chain not in chains]
    if missing:
        fail(f"{path}: no flops on chains {missing}")
    return chains


def main():
    parser = argparse.ArgumentParser(description="Write the chain lengths and clocks as SystemVerilog")
    parser.add_argument("report", help="chain order written at scan stitching")
    parser.add_argument("-o", "--output", required=True, help="include file for the bench")
    parser.add_argument("--taps", required=True, help="include file that taps every flop's output")
    args = parser.parse_args()

    try:
        chains = read_report(args.report)
    except OSError as error:
        fail(str(error))

    lengths = [len(chains[chain]["flops"]) for chain in range(CHAINS)]
    clocks = [CLOCKS[chains[chain]["clock"]] for chain in range(CHAINS)]
    for chain in range(CHAINS):
        print(f"scan_chains: chain {chain} on {chains[chain]['clock']}, {lengths[chain]} flops")

    # Write the table, chain 0 first
    with open(args.output, "w") as output:
        output.write(f"localparam int CHAINS = {CHAINS};\n")
        output.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n")
        output.write(f"localparam int CHAIN_CLOCK [CHAINS] = '{{{', '.join(map(str, clocks))}}};\n")
    print(f"scan_chains: {sum(lengths)} flops in {CHAINS} chains, table in {args.output}")

    # Tap every flop in chain order
    # The report escapes brackets as the database names them. The netlist names the same instance as an
    # escaped identifier, which ends at a space.
    taps = [(chain, index, name) for chain in range(CHAINS) for index, name in enumerate(chains[chain]["flops"])]
    with open(args.taps, "w") as output:
        output.write(f"localparam int TAPS = {len(taps)};\n")
        output.write(f"localparam int TAP_CHAIN [TAPS] = '{{{', '.join(str(tap[0]) for tap in taps)}}};\n")
        output.write(f"localparam int TAP_INDEX [TAPS] = '{{{', '.join(str(tap[1]) for tap in taps)}}};\n")
        output.write("logic [TAPS-1:0] tap_value;\n")
        for number, (_, _, name) in enumerate(taps):
            escaped = "\\" + name.replace("\\", "")
            output.write(f"assign tap_value[{number}] = dut.{escaped} .QN;\n")
    print(f"scan_chains: {len(taps)} taps in {args.taps}")


if __name__ == "__main__":
    main()
