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
    parser.add_argument("--any-flop-taken", action="store_true",
                        help="also take each spare flop in turn, and check that every point of the rows stays within "
                             "the reach of a group with gates and a free flop of that flop's clock")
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
    makeup = {}
    for number, members in sorted(groups.items()):
        gates = [member for member in members if not SCAN_FLOP.match(member.master) and not TIE.match(member.master)]
        clocks = set()
        flops = []
        makeup[number] = (members, gates, flops)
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
            flops.append((member, clock))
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
    sampled = []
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
                if arguments.any_flop_taken:
                    sampled.append((x, y))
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

    if arguments.any_flop_taken and where is not None:
        check_any_flop_taken(arguments, masters, makeup, clocks_present, sampled, faults)

    for fault in faults[:20]:
        print(f"spare cells: FAIL {fault}")
    if len(faults) > 20:
        print(f"spare cells: FAIL and {len(faults) - 20} more")
    print(f"spare cells: {'FAIL' if faults else 'PASS'} {placed.design}")
    sys.exit(1 if faults else 0)


def member_centre(members, masters):
    """Centre of a group's cells, as the reach counts it."""
    return (sum(member.x + masters[member.master].width / 2 for member in members) / len(members),
            sum(member.y + masters[member.master].height / 2 for member in members) / len(members))


def check_any_flop_taken(arguments, masters, makeup, clocks_present, sampled, faults):
    """Take each spare flop in turn and find the point of the rows farthest from a
    group that still holds gates and a free flop of that flop's clock. A group
    that keeps a flop of the clock counts from the centre of its other cells; a
    group that loses its only one counts for no reach of that clock."""
    bucket = arguments.reach
    worst = (0.0, None, None, None)
    for clock in sorted(clocks_present, key=str):
        # Groups that count for the reach of this clock, with their centres
        counted = {}
        for number, (members, gates, flops) in makeup.items():
            own = [member for member, flop_clock in flops if flop_clock == clock]
            if gates and own and all(member.x is not None for member in members):
                counted[number] = (member_centre(members, masters), own, members)
        buckets = {}
        for number, ((x, y), own, members) in counted.items():
            buckets.setdefault((int(x // bucket), int(y // bucket)), []).append((number, x, y))

        # The nearest and second nearest counted group of every point
        first = []
        nearest_group = []
        second = []
        near = {}
        for index, (x, y) in enumerate(sampled):
            d1, g1, d2 = math.inf, None, math.inf
            column, row = int(x // bucket), int(y // bucket)
            for dx in (-2, -1, 0, 1, 2):
                for dy in (-2, -1, 0, 1, 2):
                    for number, centre_x, centre_y in buckets.get((column + dx, row + dy), ()):
                        distance = math.hypot(x - centre_x, y - centre_y)
                        if distance < d1:
                            d1, g1, d2 = distance, number, d1
                        elif distance < d2:
                            d2 = distance
            first.append(d1)
            nearest_group.append(g1)
            second.append(d2)
            near.setdefault(g1, []).append(index)
        by_distance = sorted(range(len(sampled)), key=lambda index: -first[index])

        # Take each flop of the clock in turn
        tried = 0
        missed = 0
        clock_worst = (0.0, None, None)
        for number, (centre, own, members) in sorted(counted.items()):
            for flop in own:
                tried += 1
                left = [member for member in members if member is not flop]
                moved = member_centre(left, masters) if len(own) > 1 else None

                def distance_to(index, limit):
                    if moved is None:
                        return limit
                    x, y = sampled[index]
                    return min(limit, math.hypot(x - moved[0], y - moved[1]))

                # Points whose nearest group was this one fall back on the next
                farthest, at = 0.0, None
                for index in near.get(number, ()):
                    distance = distance_to(index, second[index])
                    if at is None or distance > farthest:
                        farthest, at = distance, index
                # Every other point keeps its group, or comes nearer to this one
                for index in by_distance:
                    if at is not None and first[index] <= farthest:
                        break
                    if nearest_group[index] == number:
                        continue
                    distance = distance_to(index, first[index])
                    if at is None or distance > farthest:
                        farthest, at = distance, index
                if at is None:
                    continue
                if farthest > arguments.reach:
                    missed += 1
                if clock_worst[1] is None or farthest > clock_worst[0]:
                    clock_worst = (farthest, at, flop.name)
        distance, at, name = clock_worst
        if at is None:
            faults.append(f"no spare flop of {clock} to take")
            continue
        shown = f"{distance:.1f} um" if distance != math.inf else f"more than {2 * bucket:.0f} um"
        x, y = sampled[at]
        print(f"spare cells: {tried} spare flops of {clock} taken one at a time, {missed} leaving a point farther than "
              f"{arguments.reach:.0f} um; the farthest {shown} from a group with gates and a free {clock} flop, "
              f"at ({x:.1f}, {y:.1f}), with {name} taken")
        if distance > arguments.reach:
            faults.append(f"with {name} taken, a point of the rows lies {shown} from the nearest group with gates "
                          f"and a free {clock} flop, more than {arguments.reach:.0f} um")
        if worst[1] is None or distance > worst[0]:
            worst = (distance, (x, y), name, clock)
    distance, where, name, clock = worst
    if where is not None:
        shown = f"{distance:.1f} um" if distance != math.inf else f"more than {2 * bucket:.0f} um"
        print(f"spare cells: with any one spare flop taken, the farthest point lies {shown} from a group with gates "
              f"and a free flop of the clock, at ({where[0]:.1f}, {where[1]:.1f}), with {name} ({clock}) taken")


if __name__ == "__main__":
    main()
