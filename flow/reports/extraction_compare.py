#!/usr/bin/env python3
"""Endpoint agreement of two extractions"""

import argparse
import csv
import sys

import numpy as np

CHECKS = {"SS": "setup", "FF": "hold"}


class CompareError(Exception):
    pass


def fail(message):
    raise CompareError(message)


def read_table(path, columns):
    try:
        with open(path) as stream:
            rows = list(csv.DictReader(stream, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not rows:
        fail(f"{path} holds no rows")
    missing = [column for column in columns if column not in rows[0]]
    if missing:
        fail(f"{path} has no column {', '.join(missing)}")
    for number, row in enumerate(rows, 2):
        if any(row[column] is None or row[column] == "" for column in columns):
            fail(f"line {number} of {path} is cut short")
        for column in columns:
            if column.endswith("_ps"):
                try:
                    row[column] = float(row[column])
                except ValueError:
                    fail(f"line {number} of {path} gives '{row[column]}' as {column}")
    return rows


class Session:
    def __init__(self, prefix):
        self.prefix = prefix
        ends = read_table(prefix + ".ends.tsv", ("endpoint", "slack_ps", "startpoint"))
        # Keep the worst slack of an endpoint that several path groups list
        self.slack = {}
        for row in ends:
            self.slack[row["endpoint"]] = min(row["slack_ps"], self.slack.get(row["endpoint"], row["slack_ps"]))
        clock = read_table(prefix + ".clock.tsv", ("pin", "early_ps", "late_ps"))
        self.early = {row["pin"]: row["early_ps"] for row in clock}
        self.late = {row["pin"]: row["late_ps"] for row in clock}

        references = read_table(prefix + ".reference.tsv", ("clock", "pin", "mean_ps"))
        picked = [row["pin"] for row in references if row["clock"] == "core_clk"]
        if len(picked) != 1 or picked[0] not in self.early:
            fail(f"{prefix}.reference.tsv names no core_clk register of {prefix}.clock.tsv")
        self.reference = picked[0]

        # Rank the registers as the constraints' helper does, by the middle of early and late arrival
        self.middle = {pin: (self.early[pin] + self.late[pin]) / 2 for pin in self.early}
        self.mean = sum(self.middle.values()) / len(self.middle)
        self.offset = {pin: self.middle[pin] - self.mean for pin in self.middle}

    def worst(self, count):
        return sorted(self.slack, key=self.slack.get)[:count]


def parse_session(text):
    fields = text.split(",")
    if len(fields) != 4 or fields[1] not in CHECKS:
        fail(f"cannot read --session {text} (LEVEL,SS|FF,LABEL,PREFIX)")
    return fields


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--session", action="append", required=True,
                        help="LEVEL,CORNER,LABEL,PREFIX of each session's .ends.tsv, .clock.tsv and .reference.tsv")
    parser.add_argument("--reference", default="signoff", help="label of the sign-off's sessions")
    parser.add_argument("--worst", type=int, default=100, help="endpoints taken from the worst of each side")
    parser.add_argument("--hold-below", type=float, default=20.0, help="sign-off hold slack in ps below which endpoints also count")
    parser.add_argument("--setup-below", type=float, default=60.0, help="sign-off setup slack in ps below which endpoints also count")
    parser.add_argument("--window", type=float, default=0.0,
                        help="reach in ps around the mean within which either side can pick a register; 0 takes the offset of each side's pick in the other's ranking")
    args = parser.parse_args()

    sessions = {}
    for text in args.session:
        level, corner, label, prefix = parse_session(text)
        print(f"extraction_compare: reads {level} {corner} {label} {prefix}", flush=True)
        sessions[level, corner, label] = Session(prefix)
    levels = sorted({key[0] for key in sessions})
    labels = sorted({key[2] for key in sessions} - {args.reference})
    if not labels:
        fail("no session to compare with the reference")
    for level in levels:
        for corner in CHECKS:
            for label in labels + [args.reference]:
                if (level, corner, label) not in sessions:
                    fail(f"no {label} session of {level} at {corner}")

    # Compare endpoint slack, positive where the flow reads more than the sign-off
    print(f"\nSlack of each extraction less the sign-off's, in ps (worst {args.worst} of each side)")
    print("level  corner  label        ends   worst  worst_ref  mean_all  max_all  min_all  union  mean_worst  max_worst  min_worst")
    optimism = {}
    for label in labels:
        for level in levels:
            for corner in CHECKS:
                mine = sessions[level, corner, label]
                theirs = sessions[level, corner, args.reference]
                common = [end for end in theirs.slack if end in mine.slack]
                if len(common) < 0.99 * max(len(theirs.slack), len(mine.slack)):
                    fail(f"{level} {corner}: {label} and the sign-off share {len(common)} endpoints,"
                         f" of {len(mine.slack)} and {len(theirs.slack)}")
                difference = np.array([mine.slack[end] - theirs.slack[end] for end in common])
                union = sorted(set(mine.worst(args.worst)) | set(theirs.worst(args.worst)))
                union = [end for end in union if end in common]
                worst_difference = np.array([mine.slack[end] - theirs.slack[end] for end in union])
                optimism[label, level, corner] = (worst_difference.max(), union[int(worst_difference.argmax())])
                print(f"{level:5s}  {corner:6s}  {label:11s}  {len(common):5d}  {min(mine.slack.values()):6.2f}  "
                      f"{min(theirs.slack.values()):9.2f}  {difference.mean():+8.2f}  {difference.max():+7.2f}  "
                      f"{difference.min():+7.2f}  {len(union):5d}  {worst_difference.mean():+10.2f}  "
                      f"{worst_difference.max():+9.2f}  {worst_difference.min():+9.2f}")

    # Compare the reference registers and the early arrival of the registers either side can take
    print("\nPort reference registers of core_clk (offset from the mean in ps; early arrival on the sign-off's SPEF)")
    spread_terms = []
    late_terms = []
    for label in labels:
        for level in levels:
            for corner in CHECKS:
                mine = sessions[level, corner, label]
                theirs = sessions[level, corner, args.reference]
                window = args.window or max(abs(theirs.offset[mine.reference]), abs(mine.offset[theirs.reference]))
                candidates = [pin for pin in theirs.offset
                              if abs(theirs.offset[pin]) <= window or abs(mine.offset.get(pin, 1e9)) <= window]
                early = np.array([theirs.early[pin] for pin in candidates])
                spread = early.max() - early.min()
                inner = np.percentile(early, 95) - np.percentile(early, 5)
                picked = theirs.early[mine.reference] - theirs.early[theirs.reference]
                if corner == "FF":
                    spread_terms.append((spread, label, level))
                else:
                    # Port setup at SS moves with the late arrival of the register that each side picks
                    late = np.array([theirs.late[pin] for pin in candidates])
                    late_terms.append((late.max() - late.min(), label, level))
                    print(f"{level} SS {label}: late arrival of the same registers spreads"
                          f" {late.max() - late.min():.3f} ps, the flow's pick"
                          f" {theirs.late[mine.reference] - theirs.late[theirs.reference]:+.3f} ps against the sign-off's")
                print(f"{level} {corner} {label}: flow picks {mine.reference} ({mine.offset[mine.reference]:+.3f}),"
                      f" sign-off picks {theirs.reference} ({theirs.offset[theirs.reference]:+.3f});"
                      f" the flow's pick lies {theirs.offset[mine.reference]:+.3f} off the sign-off's mean"
                      f" and arrives {picked:+.3f} ps later at the early edge than the sign-off's pick;"
                      f" {len(candidates)} registers within {window:.3f} ps spread {spread:.3f} ps in early arrival"
                      f" ({inner:.3f} ps from 5 to 95%)")

    # Find the worst optimism near the limit
    below = {"FF": args.hold_below, "SS": args.setup_below}
    near = {}
    for label in labels:
        for corner in CHECKS:
            found = []
            for level in levels:
                mine = sessions[level, corner, label]
                theirs = sessions[level, corner, args.reference]
                found += [(mine.slack[end] - theirs.slack[end], level, end) for end in theirs.slack
                          if end in mine.slack and theirs.slack[end] < below[corner]]
            if not found:
                fail(f"no endpoint of {label} at {corner} lies under {below[corner]} ps")
            near[label, corner] = max(found)

    print("\nMargin terms")
    for label in labels:
        for corner in CHECKS:
            worst = near[label, corner]
            print(f"{label}: {CHECKS[corner]} at {corner} under {below[corner]:g} ps of sign-off slack, worst optimism"
                  f" {worst[0]:+.2f} ps ({worst[1]}, {worst[2]})")
        hold = max((optimism[label, level, "FF"] + (level,) for level in levels))
        setup = max((optimism[label, level, "SS"] + (level,) for level in levels))
        spread = max(term for term in spread_terms if term[1] == label)
        print(f"{label}: worst hold optimism at FF {hold[0]:+.2f} ps ({hold[2]}, {hold[1]});"
              f" worst setup optimism at SS {setup[0]:+.2f} ps ({setup[2]}, {setup[1]});"
              f" early arrival spread of the reference candidates at FF {spread[0]:.2f} ps ({spread[2]})")
        for level in levels:
            late = [term for term in late_terms if term[1] == label and term[2] == level]
            print(f"{label}: late arrival spread of the reference candidates at SS on {level} {late[0][0]:.2f} ps")
    print("\nextraction_compare: PASS")


if __name__ == "__main__":
    try:
        main()
    except CompareError as error:
        print(f"extraction_compare: FAIL, {error}")
        sys.exit(1)
