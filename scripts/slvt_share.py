#!/usr/bin/env python3
# Share of SLVT cells

import argparse
import os
import re
import sys

import layout

FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def count(def_path, masters):
    """Logic cells of one level by flavour. Taps, fillers, macros and partitions are left out."""
    placed = layout.Layout(def_path)
    counts = {"R": 0, "L": 0, "SL": 0}
    unknown = set()
    for component in placed.components:
        master = masters.get(component.master)
        if master is None:
            unknown.add(component.master)
            continue
        if master.is_block or master.is_physical:
            continue
        match = FLAVOR.search(component.master)
        if match is None:
            unknown.add(component.master)
            continue
        counts[match.group(1)] += 1
    return placed.design, counts, unknown


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_files", action="append", required=True, help="final DEF of a level")
    parser.add_argument("--copies", action="append", type=int, default=[], help="instances of each level in the block")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--limit", type=float, default=32.0, help="most SLVT cells, in percent")
    arguments = parser.parse_args()

    missing = [path for path in arguments.lef if not os.path.exists(path)]
    if missing:
        sys.exit(f"slvt share: FAIL, {', '.join(missing)} missing")
    masters, _ = layout.read_lefs(arguments.lef)
    copies = arguments.copies + [1] * (len(arguments.def_files) - len(arguments.copies))
    failed = False
    whole = {"R": 0, "L": 0, "SL": 0}
    for path, copy_count in zip(arguments.def_files, copies):
        if not os.path.exists(path):
            print(f"slvt share: FAIL, {path} is missing")
            failed = True
            continue
        design, counts, unknown = count(path, masters)
        total = sum(counts.values())
        if unknown or total == 0:
            print(f"slvt share: FAIL, {design} has masters without a flavour or LEF: {', '.join(sorted(unknown)) or 'no cells'}")
            failed = True
            continue
        share = 100.0 * counts["SL"] / total
        mix = ", ".join(f"{NAMES[flavor]} {number} ({100.0 * number / total:.1f}%)" for flavor, number in counts.items())
        verdict = "PASS" if share <= arguments.limit else "FAIL"
        failed |= verdict == "FAIL"
        print(f"slvt share: {verdict} {design}, {share:.1f}% SLVT of {total} cells (limit {arguments.limit:.0f}%): {mix}")
        for flavor in whole:
            whole[flavor] += copy_count * counts[flavor]

    if len(arguments.def_files) > 1 and not failed:
        total = sum(whole.values())
        print(f"slvt share: whole block, {100.0 * whole['SL'] / total:.1f}% SLVT of {total} cells")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
