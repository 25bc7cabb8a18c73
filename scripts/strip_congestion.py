#!/usr/bin/env python3
# Global route overflow of the top

import argparse
import os
import re
import sys

MARKER = re.compile(r"violation type: (\w+) congestion\s+srcs:.*?comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\s+"
                    r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="congestion report of the global route stage")
    parser.add_argument("--before", required=True, help="database that the stage starts from")
    parser.add_argument("--after", required=True, help="database that the stage writes")
    parser.add_argument("--window", type=float, default=10.0, help="side of the squares summed for the worst area, in um")
    arguments = parser.parse_args()

    # Take only a report of the stage's last run, and judge it only if that run finished
    for path in (arguments.report, arguments.before):
        if not os.path.exists(path):
            sys.exit(f"strip congestion: FAIL, {path} is missing")
    written = os.path.getmtime(arguments.report)
    if written < os.path.getmtime(arguments.before):
        sys.exit(f"strip congestion: FAIL, {arguments.report} is older than {arguments.before}")
    finished = os.path.exists(arguments.after) and os.path.getmtime(arguments.after) >= written

    with open(arguments.report) as handle:
        text = handle.read()
    markers = MARKER.findall(text)
    if len(markers) != text.count("violation type:"):
        sys.exit(f"strip congestion: FAIL, {text.count('violation type:') - len(markers)} markers of "
                 f"{arguments.report} could not be read")

    # Sum the overflow by direction and by square of the die. A marker counts
    # the layers of one direction in its gcell together.
    total = 0
    by_direction = {}
    squares = {}
    worst_edge = None
    for direction, capacity, usage, overflow, x0, y0, x1, y1 in markers:
        overflow = int(overflow)
        total += overflow
        by_direction[direction] = by_direction.get(direction, 0) + overflow
        x = (float(x0) + float(x1)) / 2
        y = (float(y0) + float(y1)) / 2
        key = (int(x // arguments.window), int(y // arguments.window))
        squares[key] = squares.get(key, 0) + overflow
        if worst_edge is None or overflow > worst_edge[0]:
            worst_edge = (overflow, int(usage), int(capacity), x, y)

    directions = ", ".join(f"{name.lower()} {count}" for name, count in sorted(by_direction.items())) or "none"
    print(f"strip congestion: {total} tracks of overflow on {len(markers)} gcells ({directions})")
    if worst_edge:
        (column, row), worst = max(squares.items(), key=lambda item: item[1])
        size = arguments.window
        print(f"strip congestion: worst {size:.0f} um square ({column * size:.0f} to {(column + 1) * size:.0f}, "
              f"{row * size:.0f} to {(row + 1) * size:.0f}) um with {worst} tracks over, "
              f"worst gcell {worst_edge[1]} of {worst_edge[2]} tracks at ({worst_edge[3]:.1f}, {worst_edge[4]:.1f}) um")
    if not finished:
        print(f"strip congestion: FAIL, the stage wrote no {arguments.after} after this report, so its run did not finish")
        sys.exit(1)
    print(f"strip congestion: {'PASS' if total == 0 else 'FAIL'}")
    sys.exit(0 if total == 0 else 1)


if __name__ == "__main__":
    main()
