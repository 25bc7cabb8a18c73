#!/usr/bin/env python3
# Spare cell area and reach

import argparse
import math
import os
import re
import sys

import layout
import netlist
import scan_chains

SPARE = re.compile(r"spare_(\d+)_(\S+)$")
SPARE_TIE_NET = re.compile(r"spare_\d+_(low|high)$")
# Pins that a spare keeps in use while it is free: outputs, clock and scan
KEPT_PINS = {"Y", "Q", "QN", "L", "H", "CON", "SN", "CLK", "SE", "SI"}
SCAN_FLOP = re.compile(r"SDF")
TIE = re.compile(r"TIE")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the level")
    parser.add_argument("--netlist", required=True, help="final netlist of the level")
    parser.add_argument("--block", action="append", default=[], help="netlist of a block that the level instantiates")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--share", type=float, default=2.5, help="least spare area, in percent of the cell area")
    parser.add_argument("--reach", type=float, default=20.0, help="farthest distance from a point of the rows to a group, in um")
    parser.add_argument("--step", type=float, default=0.5, help="spacing of the points sampled along each row, in um")
    parser.add_argument("--left", action="store_true",
                        help="count only the spares still free after an ECO: every input but clock and scan on a tie net")
    arguments = parser.parse_args()

    for path in [arguments.def_file, arguments.netlist] + arguments.block + arguments.lef:
        if not os.path.exists(path):
            sys.exit(f"spare cells: FAIL, {path} is missing")
    masters, sites = layout.read_lefs(arguments.lef)
    placed = layout.Layout(arguments.def_file)
    faults = []

    # Measure the cell area and gather the groups
    cell_area = 0.0
    groups = {}
    for component in placed.components:
        master = masters.get(component.master)
        if master is None:
            faults.append(f"no LEF for {component.master}")
            continue
        if master.is_block or master.is_physical:
            continue
        cell_area += master.area
        match = SPARE.match(component.name)
        if match:
            groups.setdefault(int(match.group(1)), []).append(component)

    # Find the clock and chain of every scan flop from the netlist
    blocks = {}
    for path in arguments.block:
        for module in netlist.read(path).values():
            netlist.register_block(module)
            blocks[module.name] = scan_chains.Level(module)
    modules = netlist.read(arguments.netlist)
    if placed.design not in modules:
        sys.exit(f"spare cells: FAIL, no module {placed.design} in {arguments.netlist}")
    level = scan_chains.Level(modules[placed.design])
    instances = {instance.name: instance for instance in level.module.instances}
    memo = {"chained": set(), "stubs": []}
    chain_count = len(level.module.bits("scan_in")) if "scan_in" in level.module.ranges else 0
    for index in range(chain_count):
        scan_chains.trace(level, index, blocks, memo)
    clocks_present = set()
    for instance in level.module.instances:
        if SCAN_FLOP.match(instance.master) and not SPARE.match(instance.name):
            clocks_present.add(level.clock_root(level.nets.net_of(instance, "CLK")))
    print(f"spare cells: scan flops of {placed.design} run on {', '.join(sorted(str(c) for c in clocks_present))}")

    # After an ECO, a spare that takes a signal on an input is in use and no longer counts
    if arguments.left:
        used = []
        for number in sorted(groups):
            kept = []
            for member in groups[number]:
                instance = instances.get(member.name)
                if instance is None:
                    faults.append(f"{member.name} is not in the netlist")
                    continue
                inputs = {pin: bits for pin, bits in instance.pins.items() if pin not in KEPT_PINS}
                if all(len(bits) == 1 and SPARE_TIE_NET.match(str(bits[0])) for bits in inputs.values()):
                    kept.append(member)
                else:
                    used.append(f"{member.name} ({member.master})")
            if kept:
                groups[number] = kept
            else:
                del groups[number]
        print(f"spare cells: {len(used)} spares in use, the rest free: {', '.join(used) if used else 'none'}")

    spare_area = sum(masters[member.master].area for members in groups.values() for member in members)
    share = 100.0 * spare_area / cell_area if cell_area else 0.0
    print(f"spare cells: {placed.design}, {len(groups)} groups, {spare_area:.1f} um2 of {cell_area:.1f} um2 of cells "
          f"({share:.2f}%, at least {arguments.share}%){' free' if arguments.left else ''}")
    if not groups:
        faults.append("no spare groups")
    elif share < arguments.share:
        faults.append(f"spare area {share:.2f}% of the cell area, under {arguments.share}%")

    # Check that every group mixes gates with a chained scan flop of each clock
    centres = []
    for number, members in sorted(groups.items()):
        gates = [member for member in members if not SCAN_FLOP.match(member.master) and not TIE.match(member.master)]
        clocks = set()
        for member in members:
            if not SCAN_FLOP.match(member.master):
                continue
            instance = instances.get(member.name)
            if instance is None:
                faults.append(f"{member.name} is not in the netlist")
                continue
            clock = level.clock_root(level.nets.net_of(instance, "CLK"))
            if clock is None:
                faults.append(f"{member.name} has no clock")
            if member.name not in memo["chained"]:
                faults.append(f"{member.name} is on no scan chain")
            clocks.add(clock)
        if not gates or not clocks_present <= clocks:
            text = f"group {number} holds {len(gates)} gates and flops on {sorted(str(c) for c in clocks)}"
            if not arguments.left:
                faults.append(text)
            else:
                # After an ECO, a group that lost its mix no longer counts for the reach
                print(f"spare cells: {text} free, so it counts for no reach")
                continue
        placed_members = [member for member in members if member.x is not None]
        if len(placed_members) != len(members):
            faults.append(f"group {number} has unplaced cells")
            continue
        centres.append((number,
                        sum(member.x + masters[member.master].width / 2 for member in members) / len(members),
                        sum(member.y + masters[member.master].height / 2 for member in members) / len(members)))

    # Find the point of the rows farthest from a group centre
    bucket = arguments.reach
    buckets = {}
    for number, x, y in centres:
        buckets.setdefault((int(x // bucket), int(y // bucket)), []).append((x, y))
    farthest = (0.0, None)
    points = 0
    for site, row_x, row_y, length, lines in placed.rows:
        height = sites[site].height if site in sites else 0.0
        if height == 0.0:
            faults.append(f"no LEF for site {site}")
            break
        for line in range(lines):
            y = row_y + (line + 0.5) * height
            steps = int(length / arguments.step) + 1
            for step in range(steps):
                x = row_x + min(step * arguments.step, length)
                points += 1
                nearest = math.inf
                column, row = int(x // bucket), int(y // bucket)
                for dx in (-2, -1, 0, 1, 2):
                    for dy in (-2, -1, 0, 1, 2):
                        for centre_x, centre_y in buckets.get((column + dx, row + dy), ()):
                            nearest = min(nearest, math.hypot(x - centre_x, y - centre_y))
                if nearest > farthest[0]:
                    farthest = (nearest, (x, y))
    distance, where = farthest
    if where is None:
        faults.append("no rows")
    else:
        shown = f"{distance:.1f} um" if distance != math.inf else f"more than {2 * bucket:.0f} um"
        print(f"spare cells: {points} points of the rows, the farthest {shown} from a group, "
              f"at ({where[0]:.1f}, {where[1]:.1f})")
        if distance > arguments.reach:
            faults.append(f"a point of the rows lies {shown} from the nearest group, more than {arguments.reach:.0f} um")

    for fault in faults[:20]:
        print(f"spare cells: FAIL {fault}")
    if len(faults) > 20:
        print(f"spare cells: FAIL and {len(faults) - 20} more")
    print(f"spare cells: {'FAIL' if faults else 'PASS'} {placed.design}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
