#!/usr/bin/env python3
# Scan chain table for the shift bench

import argparse
import hashlib
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "flow"))
from scan_view import TraceError, read_view

CHAINS = 8
CLOCKS = {"core_clk": 0, "apb_clk": 1}
IDENTIFIER = re.compile(r"^[A-Za-z_][\w$]*$")


def fail(message):
    print(f"SCAN SHIFT FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Write the chains of the scan chain view as SystemVerilog")
    parser.add_argument("view", help="scan chain view of the hand-off")
    parser.add_argument("--netlist", required=True, help="netlist that the bench simulates")
    parser.add_argument("-o", "--output", required=True, help="include file for the bench")
    parser.add_argument("--taps", required=True, help="include file that taps every flop's output")
    args = parser.parse_args()

    # Read the view and match it to the netlist
    try:
        view = read_view(args.view)
        sha256 = hashlib.sha256(Path(args.netlist).read_bytes()).hexdigest()
    except (OSError, TraceError, ValueError) as error:
        fail(str(error))
    if view["sha256"] != sha256:
        fail(f"{args.view} was written from a netlist with sha256 {view['sha256'][:12]}, "
             f"{args.netlist} has {sha256[:12]}")
    chains = view["chains"]
    if sorted(chains) != list(range(CHAINS)):
        fail(f"{args.view} lists chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    for number, chain in chains.items():
        if chain["clock"] not in CLOCKS or chain["edge"] != "rising":
            fail(f"chain {number} shifts on the {chain['edge']} edge of {chain['clock']}")
        if chain["scan_in"] != f"scan_in[{number}]" or chain["scan_out"] != f"scan_out[{number}]":
            fail(f"chain {number} runs from {chain['scan_in']} to {chain['scan_out']}")
        print(f"scan_chains: chain {number} on {chain['clock']}, {chain['length']} flops, "
              f"{'inverted' if chain['polarity'] else 'true'} at scan_out")

    # Write the table, chain 0 first
    lengths = [chains[number]["length"] for number in range(CHAINS)]
    clocks = [CLOCKS[chains[number]["clock"]] for number in range(CHAINS)]
    inverts = [chains[number]["polarity"] for number in range(CHAINS)]
    with open(args.output, "w") as output:
        output.write(f"localparam int CHAINS = {CHAINS};\n")
        output.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n")
        output.write(f"localparam int CHAIN_CLOCK [CHAINS] = '{{{', '.join(map(str, clocks))}}};\n")
        output.write(f"localparam bit CHAIN_INVERT [CHAINS] = '{{{', '.join(map(str, inverts))}}};\n")
    print(f"scan_chains: {sum(lengths)} flops in {CHAINS} chains, table in {args.output}")

    # Tap every flop in shift order
    # An instance name that is no plain identifier is escaped, and the escape ends at a space.
    taps = [(number, position, name, load) for number in range(CHAINS)
            for position, (name, load) in enumerate(chains[number]["flops"])]
    with open(args.taps, "w") as output:
        output.write(f"localparam int TAPS = {len(taps)};\n")
        output.write(f"localparam int TAP_CHAIN [TAPS] = '{{{', '.join(str(tap[0]) for tap in taps)}}};\n")
        output.write(f"localparam int TAP_INDEX [TAPS] = '{{{', '.join(str(tap[1]) for tap in taps)}}};\n")
        output.write(f"localparam bit TAP_INVERT [TAPS] = '{{{', '.join(str(tap[3]) for tap in taps)}}};\n")
        output.write("logic [TAPS-1:0] tap_value;\n")
        for number, (_, _, name, _) in enumerate(taps):
            reference = name + "." if IDENTIFIER.match(name) else "\\" + name + " ."
            output.write(f"assign tap_value[{number}] = dut.{reference}QN;\n")
    print(f"scan_chains: {len(taps)} taps in {args.taps}")


if __name__ == "__main__":
    main()
