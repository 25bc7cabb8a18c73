#!/usr/bin/env python3
"""Current that each bump feeds into the top's grid, from the sign-off IR run."""

import argparse
import csv
import re
import sys

BUMP_PAD = 16.0
# Sign-off feeds each point over the strap's width and 2 um along it
REACH = 1.0 + 1e-6


def read_sources(path):
    """Return {net: [(x, y), ...]} of the feed points in the bump settings."""
    sources = {}
    net = None
    for line in open(path):
        match = re.match(r"sources\.(\w+) = \[", line)
        if match:
            net = match.group(1)
            sources[net] = []
            continue
        match = re.match(r'\s*\["M9", ([0-9.]+), ([0-9.]+)\],', line)
        if match and net:
            sources[net].append((float(match.group(1)), float(match.group(2))))
    return sources


def group_bumps(points):
    """Group feed points into bumps: points within one pad of each other."""
    bumps = []
    for x, y in sorted(points, key=lambda point: (point[1], point[0])):
        for bump in bumps:
            if abs(bump["x0"] - x) <= BUMP_PAD and abs(bump["y0"] - y) <= BUMP_PAD:
                bump["points"].append((x, y))
                break
        else:
            bumps.append({"x0": x, "y0": y, "points": [(x, y)]})
    return bumps


def owner_of(bumps, x, y):
    """Return the bump whose feed area holds a node: within a strap's half width and half a step of a point."""
    for index, bump in enumerate(bumps):
        if abs(bump["x0"] - x) > 2 * BUMP_PAD or abs(bump["y0"] - y) > 2 * BUMP_PAD:
            continue
        for point_x, point_y in bump["points"]:
            if abs(point_x - x) <= REACH and abs(point_y - y) <= REACH:
                return index
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bumps", required=True, help="the top's bump settings for sign-off")
    parser.add_argument("--ir", required=True, help="the sign-off run's ir folder")
    arguments = parser.parse_args()

    sources = read_sources(arguments.bumps)
    if not sources:
        sys.exit("bump_currents: no feed points in " + arguments.bumps)
    worst = 0.0
    for net, points in sources.items():
        bumps = group_bumps(points)
        current = [0.0] * len(bumps)
        cache = {}

        # Sum the current of every branch that leaves a bump's feed area
        rows = 0
        with open(f"{arguments.ir}/{net}.current.csv") as table:
            reader = csv.reader(table)
            header = next(reader, None)
            if not header or len(header) != 7:
                sys.exit(f"bump_currents: {net}.current.csv has no branch table")
            for row in reader:
                if len(row) != 7:
                    sys.exit(f"bump_currents: unreadable line {reader.line_num} of {net}.current.csv")
                rows += 1
                if row[0] != "M9" and row[3] != "M9":
                    continue
                ends = []
                for layer, x, y in ((row[0], row[1], row[2]), (row[3], row[4], row[5])):
                    if layer != "M9":
                        ends.append(None)
                        continue
                    key = (x, y)
                    if key not in cache:
                        cache[key] = owner_of(bumps, float(x), float(y))
                    ends.append(cache[key])
                if ends[0] is not None and ends[1] != ends[0]:
                    current[ends[0]] += float(row[6])
                if ends[1] is not None and ends[0] != ends[1]:
                    current[ends[1]] += float(row[6])
        if rows == 0:
            sys.exit(f"bump_currents: {net}.current.csv is empty")
        total = sum(current)
        if total == 0.0:
            sys.exit(f"bump_currents: no current leaves the {net} bumps")
        largest = max(current)
        worst = max(worst, largest)
        place = bumps[current.index(largest)]
        print(f"bump_currents: {net} {len(bumps)} bumps, {total * 1e3:.1f} mA in all, "
              f"{total / len(bumps) * 1e3:.2f} mA mean, {largest * 1e3:.2f} mA at most "
              f"(bump at {place['x0']:.1f}, {place['y0']:.1f} um)")
    print(f"bump_currents: largest bump current {worst * 1e3:.2f} mA")


if __name__ == "__main__":
    main()
