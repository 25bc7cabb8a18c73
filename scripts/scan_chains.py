#!/usr/bin/env python3
# Scan chain trace

import argparse
import os
import re
import sys
import time

import netlist

REPEATER = re.compile(r"(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"INV")
SCAN_FLOP = re.compile(r"SDF")


def is_block(instance):
    return instance.master in netlist.BLOCK_PORTS


class Level:
    def __init__(self, module):
        self.module = module
        self.nets = netlist.Connectivity(module)
        self.outputs = {bit for port, kind in module.directions.items() if kind == "output" for bit in module.bits(port)}
        self.inputs = {bit for port, kind in module.directions.items() if kind == "input" for bit in module.bits(port)}

    def scan_loads(self, net, inverted, seen):
        """Scan inputs that a net reaches through buffers and inverters."""
        loads = []
        if net in seen:
            return loads
        seen.add(net)
        for bit in self.nets.ports.get(net, []):
            if bit in self.outputs and bit.startswith("scan_out["):
                loads.append(("port", bit, inverted))
        for instance, pin in self.nets.pins.get(net, []):
            if SCAN_FLOP.match(instance.master) and pin == "SI":
                loads.append(("flop", instance, inverted))
            elif is_block(instance) and pin.startswith("scan_in["):
                loads.append(("block", (instance, pin), inverted))
            elif REPEATER.match(instance.master) and pin == "A":
                output = self.nets.net_of(instance, "Y")
                if output is not None:
                    flip = inverted ^ bool(INVERTER.match(instance.master))
                    loads.extend(self.scan_loads(output, flip, seen))
        return loads

    def clock_root(self, net):
        """The input port behind a clock net, through buffers, inverters and clock gates."""
        for depth in range(64):
            if net is None:
                return None
            for bit in self.nets.ports.get(net, []):
                if bit in self.inputs:
                    return bit
            driver = None
            for instance, pin in self.nets.pins.get(net, []):
                if pin == "GCLK" or (pin == "Y" and REPEATER.match(instance.master)):
                    driver = instance
            if driver is None:
                return None
            net = self.nets.net_of(driver, "CLK" if "GCLK" in driver.pins else "A")
        return None


def trace(level, index, blocks, memo):
    """Follow one chain from its scan input. Returns length, inversion, clocks and a fault or None."""
    start = f"scan_in[{index}]"
    if start not in level.inputs:
        return 0, False, set(), f"no port {start}"
    net = level.nets.find(start)
    length = 0
    inverted = False
    clocks = set()
    while True:
        loads = level.scan_loads(net, inverted, set())

        # Go on along the one branch that lives, and keep the dead ones for the report
        if len(loads) > 1:
            branches = [(load, dead_branch(level, load)) for load in loads]
            live = [load for load, dead in branches if dead is None]
            if len(live) == 1:
                for load, dead in branches:
                    if dead is not None:
                        memo["stubs"].append((index, length, [flop.name for flop in dead]))
                loads = live
        if len(loads) != 1:
            names = ", ".join(describe(load) for load in loads[:4]) or "nothing"
            return length, inverted, clocks, f"{len(loads)} scan loads after {length} flops ({names})"
        kind, item, inverted = loads[0]
        if kind == "port":
            fault = None if item == f"scan_out[{index}]" else f"ends at {item}"
            return length, inverted, clocks, fault
        if kind == "flop":
            if item.name in memo["chained"]:
                return length, inverted, clocks, f"meets {shown(item.name)} a second time"
            memo["chained"].add(item.name)
            length += 1
            inverted = not inverted
            clocks.add(level.clock_root(level.nets.net_of(item, "CLK")))
            net = level.nets.net_of(item, "QN")
            if net is None:
                return length, inverted, clocks, f"{shown(item.name)} drives nothing"
            continue

        # Go through a block's own chain and come back out of its scan output
        instance, pin = item
        inner = blocks[instance.master]
        inner_index = int(re.match(r"scan_in\[(\d+)\]", pin).group(1))
        key = (instance.master, inner_index)
        if key not in memo:
            memo[key] = trace(inner, inner_index, {}, {"chained": set(), "stubs": []})
        inner_length, inner_inverted, inner_clocks, inner_fault = memo[key]
        if inner_fault:
            return length, inverted, clocks, f"{instance.name} chain {inner_index} {inner_fault}"
        length += inner_length
        inverted = inverted ^ inner_inverted
        for clock in inner_clocks:
            clocks.add(level.clock_root(level.nets.net_of(instance, clock)) if clock else None)
        net = level.nets.net_of(instance, f"scan_out[{inner_index}]")
        if net is None:
            return length, inverted, clocks, f"{instance.name} scan_out[{inner_index}] is open"


def dead_branch(level, load):
    """Flops of a branch that ends without a scan output, or None for any other branch."""
    flops = []
    kind, item, inverted = load
    while kind == "flop":
        flops.append(item)
        net = level.nets.net_of(item, "QN")
        loads = level.scan_loads(net, inverted, set()) if net is not None else []
        if not loads:
            return flops
        if len(loads) > 1:
            return None
        kind, item, inverted = loads[0]
    return None


def shown(name):
    return name.lstrip("\\")


def describe(load):
    kind, item, _ = load
    if kind == "flop":
        return shown(item.name)
    if kind == "block":
        return f"{shown(item[0].name)}/{item[1]}"
    return item


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], help="netlist of a block that the level instantiates")
    parser.add_argument("--clocks", required=True, help="clock ports in the bench's order, comma separated")
    parser.add_argument("--max-length", type=int, default=250)
    parser.add_argument("--chains", required=True, help="chain table for the bench")
    parser.add_argument("--stubs", help="empty modules for the cells that connect nothing (fillers, taps)")
    arguments = parser.parse_args()

    for path in [arguments.netlist] + arguments.block:
        if not os.path.exists(path):
            sys.exit(f"scan chains: FAIL, {path} is missing")
    started = time.time()
    blocks = {}
    instances = []
    for path in arguments.block:
        for module in netlist.read(path).values():
            netlist.register_block(module)
            blocks[module.name] = Level(module)
            instances.extend(module.instances)
            print(f"scan chains: block {module.name} from {path}, {len(module.instances)} instances")
    modules = netlist.read(arguments.netlist)
    if arguments.top not in modules:
        sys.exit(f"scan chains: FAIL, no module {arguments.top} in {arguments.netlist}")
    level = Level(modules[arguments.top])
    instances.extend(level.module.instances)
    print(f"scan chains: {arguments.top} from {arguments.netlist}, {len(level.module.instances)} instances, "
          f"read in {time.time() - started:.0f} s")

    # Trace every chain that the level's ports carry
    clock_order = arguments.clocks.split(",")
    count = len(level.module.bits("scan_in")) if "scan_in" in level.module.ranges else 0
    memo = {"chained": set(), "stubs": []}
    faults = []
    rows = []
    for index in range(count):
        length, inverted, clocks, fault = trace(level, index, blocks, memo)
        clock = next(iter(clocks)) if len(clocks) == 1 else None
        if fault is None and clock not in clock_order:
            fault = f"runs on clocks {sorted(str(name) for name in clocks)}"
        if fault is None and length > arguments.max_length:
            fault = f"holds {length} flops, more than {arguments.max_length}"
        state = "inverting" if inverted else "in phase"
        print(f"  chain {index:3d}  {str(clock):10s} {length:4d} flops  {state:9s}  {fault or 'stitched'}")
        if fault:
            faults.append(f"chain {index} {fault}")
        else:
            rows.append(f"{index} {clock_order.index(clock)} {length} {int(inverted)}")

    # Every scan flop of the level must sit on a chain, not on a branch that ends nowhere
    hanging = set()
    for index, length, names in memo["stubs"]:
        faults.append(f"chain {index} has {', '.join(shown(name) for name in names)} on a dead branch after flop {length}")
        hanging.update(names)
    stitched = memo["chained"] | hanging
    loose = [instance.name for instance in level.module.instances
             if SCAN_FLOP.match(instance.master) and instance.name not in stitched]
    if loose:
        faults.append(f"{len(loose)} scan flops on no chain ({', '.join(shown(name) for name in loose[:5])})")
    print(f"scan chains: {count} chains, {len(memo['chained'])} scan flops of {arguments.top} on them, {len(loose)} off them")

    if count == 0:
        faults.append("the level has no scan_in bus")
    with open(arguments.chains, "w") as handle:
        handle.write("\n".join(rows) + "\n")
    if arguments.stubs:
        connected = {instance.master for instance in instances if instance.pins}
        empty = sorted({instance.master for instance in instances} - connected - set(blocks))
        with open(arguments.stubs, "w") as handle:
            handle.write("".join(f"module {name};\nendmodule\n" for name in empty))
    for fault in faults:
        print(f"scan chains: FAIL {fault}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
