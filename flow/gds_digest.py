#!/usr/bin/env python3
"""GDS digest without write dates."""

import argparse
import hashlib
import struct
import sys

# The writer stamps the time into the library and structure headers, so two builds of one layout
# differ there alone. These records keep their length and lose their dates.
DATED_RECORDS = {0x0102: "BGNLIB", 0x0502: "BGNSTR"}
END_LIBRARY = 0x0400


def digest(path):
    with open(path, "rb") as stream:
        data = bytearray(stream.read())
    position = 0
    zeroed = 0
    ended = False
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"record header cut short at byte {position}")
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4 or position + length > len(data):
            raise ValueError(f"record of length {length} at byte {position} does not fit the file")
        if kind in DATED_RECORDS:
            if length != 28:
                raise ValueError(f"{DATED_RECORDS[kind]} at byte {position} has length {length}, not 28")
            data[position + 4:position + 28] = bytes(24)
            zeroed += 1
        position += length
        if kind == END_LIBRARY:
            ended = True
            break
    if not ended:
        raise ValueError("no ENDLIB record")
    if not zeroed:
        raise ValueError("no BGNLIB or BGNSTR record")
    return hashlib.sha256(bytes(data[:position])).hexdigest(), zeroed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", nargs="+")
    args = parser.parse_args()
    status = 0
    for path in args.gds:
        try:
            value, zeroed = digest(path)
        except (OSError, ValueError) as error:
            print(f"gds_digest: FAIL, {path}: {error}")
            status = 1
            continue
        print(f"{value}  {path}  ({zeroed} dated headers zeroed)")
    return status


if __name__ == "__main__":
    sys.exit(main())
