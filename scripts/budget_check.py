#!/usr/bin/env python3
"""Partition port budgets in the four placements, from the hand-off summary."""

import argparse
import re
import sys

HEADER = "partition boundary in func, worst path per placement"
ROW = re.compile(r"^\s+(\S+)\s+(nw|ne|sw|se)\s+(setup|hold)\s+(in|out)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+"
                 r"(-?\d+\.\.-?\d+)\s+(-?\d+\.\d+)\s+(\S+)(\s+MISS)?\s*$")


def check(lines, corners):
    try:
        start = next(index for index, line in enumerate(lines) if line.startswith(HEADER))
    except StopIteration:
        return [f"no section '{HEADER}'"], []

    # The table ends at the first blank line after its column header.
    rows = []
    for line in lines[start + 2:]:
        if not line.strip():
            break
        match = ROW.match(line)
        if not match:
            return [f"unread line: {line.strip()}"], rows
        rows.append(match.groups())

    problems = []
    for corner in corners:
        for place in ("nw", "ne", "sw", "se"):
            for kind in ("setup", "hold"):
                for direction in ("in", "out"):
                    if not any(row[:4] == (corner, place, kind, direction) for row in rows):
                        problems.append(f"no row for {corner} {place} {kind} {direction}")
    misses = [row for row in rows if float(row[7]) < 0]
    return problems, misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("summary", help="summary.rpt of make handoff")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    args = parser.parse_args()
    try:
        with open(args.summary) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        print(f"error: {error}")
        print("FAIL")
        return 1

    problems, misses = check(lines, args.corners)
    for corner, place, kind, direction, slack, outside, budget, margin, port, _ in misses:
        print(f"{corner} {place} {kind} {direction}: {port} outside delay {outside} ps against {budget} ps, "
              f"margin {margin} ps")
    for problem in problems:
        print(problem)
    print(f"{len(misses)} budget misses in the four placements")
    if problems or misses:
        print("FAIL")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
