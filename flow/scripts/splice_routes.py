#!/usr/bin/env python3
"""Splice routed nets into a DEF."""

import argparse
import re
import sys


def nets_section(text):
    start = re.search(r"^NETS \d+ ;\n", text, re.M)
    end = text.index("\nEND NETS", start.end())
    return start.end(), end


def split_records(body):
    """Return (name, record) pairs; each record starts with '    - '."""
    records = []
    for chunk in re.split(r"(?m)^(?=    - )", body):
        if not chunk.strip():
            continue
        name = chunk.split(None, 2)[1]
        records.append((name, chunk))
    return records


def routing(record):
    """Split a record into its head and its wiring, without the closing semicolon."""
    body = record.rstrip()
    if not body.endswith(";"):
        raise ValueError(f"net record does not end with a semicolon: {body[:80]}")
    body = body[:-1].rstrip()
    index = body.find("+ ROUTED")
    if index < 0:
        return body, ""
    return body[:index].rstrip(), body[index:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="edited DEF with the old wiring")
    parser.add_argument("--routed", required=True, help="DEF of the routing session")
    parser.add_argument("--nets", required=True, help="lines 'whole NAME' or 'branch NAME'")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the nets to splice
    kinds = {}
    with open(args.nets) as listing:
        for line in listing:
            fields = line.split()
            if len(fields) != 2 or fields[0] not in ("whole", "branch"):
                sys.exit(f"splice_routes: FAIL, unparsed line in {args.nets}: {line.rstrip()}")
            kinds[fields[1]] = fields[0]

    # Take the new wiring from the routing session
    routed_text = open(args.routed).read()
    start, end = nets_section(routed_text)
    new_wiring = {}
    for name, record in split_records(routed_text[start:end]):
        if name in kinds:
            head, wiring = routing(record)
            if not wiring:
                sys.exit(f"splice_routes: FAIL, net {name} has no wiring in {args.routed}")
            new_wiring[name] = wiring
    missing = sorted(set(kinds) - set(new_wiring))
    if missing:
        sys.exit(f"splice_routes: FAIL, no routed record of {', '.join(missing)}")

    # Replace or extend the wiring of each net
    text = open(args.def_file).read()
    start, end = nets_section(text)
    spliced = []
    done = 0
    for name, record in split_records(text[start:end]):
        if name in kinds:
            head, old = routing(record)
            wiring = new_wiring[name]
            if kinds[name] == "branch":
                if not old:
                    sys.exit(f"splice_routes: FAIL, branch net {name} has no old wiring")
                wiring = old + "\n      NEW " + wiring[len("+ ROUTED "):]
            record = f"{head}\n      {wiring} ;\n"
            done += 1
        spliced.append(record)
    if done != len(kinds):
        sys.exit(f"splice_routes: FAIL, spliced {done} of {len(kinds)} nets")
    with open(args.out, "w") as out:
        out.write(text[:start] + "".join(spliced) + text[end:])
    whole = sum(1 for kind in kinds.values() if kind == "whole")
    print(f"splice_routes: {whole} nets replaced, {done - whole} branches added, wrote {args.out}")


if __name__ == "__main__":
    main()
