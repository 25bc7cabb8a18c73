#!/usr/bin/env python3
# Power by unit and class

import argparse
import bisect
import csv
import math
import os
import re
import sys
import time

import netlist

CLASSES = ["clock tree", "sequential", "combinational", "macro"]
REPEATER = re.compile(r"(BUF|HB|INV|CKINV)")
PHYSICAL = re.compile(r"SPACER|WELLTAP|ENDCAP")
SPARE = re.compile(r"spare_\d+_")
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CELL_LEFS = [f"{FLOW_HOME}/platforms/asap7/lef/asap7sc7p5t_28_{flavor}_1x_220121a.lef" for flavor in ("R", "L", "SL")] \
    + [f"{FLOW_HOME}/platforms/asap7/lef/fakeregfile_64x64.lef"]

# Units of each level, first matching pattern wins
LEVELS = {
    "rxa_quad": {
        "units": ["lane front end", "FIFO write side", "read side", "rest", "spares"],
        "registers": [
            (r"g_lane\[\d+\]\.u_rx\.", "lane front end"),
            # Core-clock half of the FIFO
            (r"g_lane\[\d+\]\.u_fifo\.(u_wgray_sync\.|u_overflow_req_sync\.|overflow_ack\$|u_rclk_gate\.)",
             "read side"),
            # The register file's own row holds only the switching of its read data nets
            (r"g_lane\[\d+\]\.u_fifo\.u_ram\.u_mem$", "read side"),
            (r"g_lane\[\d+\]\.u_fifo\.", "FIFO write side"),
            (r"u_read\.", "read side"),
            (r"u_(reset|settings|status)\.", "rest"),
            (r"spare_\d+_", "spares"),
        ],
        "macro_pins": [
            (r"g_lane\[\d+\]\.u_fifo\.u_ram\.u_mem$", r"(wclk|wen_in|waddr_in|wdata_in|wmask_in)\b", "FIFO write side"),
            (r"g_lane\[\d+\]\.u_fifo\.u_ram\.u_mem$", r"(rclk|ren_in|raddr_in)\b", "read side"),
        ],
        "ports": [
            (r"q2t_(data|valid|skip|boundary|parked|fill_low|fill_high|error)\b", "read side"),
            (r"q2t_(lock|os_type|in_reset)\b", "rest"),
            (r"scan_out\b", "rest"),
        ],
        "partitions": {},
        "other": "rest",
    },
    "margay_rxa": {
        "units": ["crossbar", "row staging", "flit path", "buffer control", "reassembly", "link control",
                  "configuration", "resets and other", "spares", "quads"],
        "registers": [
            (r"u_flit_path\.u_xbar\.", "crossbar"),
            # The region selects drive only the crossbar's multiplexers
            (r"u_flit_path\.region_select\[", "crossbar"),
            (r"u_flit_path\.g_stage\[", "row staging"),
            # The registered link shape drives only the stages
            (r"u_flit_path\.link_(active\[|wide8\[|wide16\$)", "row staging"),
            (r"u_flit_path\.u_buffer\.", "buffer control"),
            (r"u_flit_path\.g_write\[", "buffer control"),
            # Write port enable and address
            (r"u_flit_path\.row_write_(enable\$|row\$|slot\[)", "buffer control"),
            (r"u_flit_path\.u_reassembly\.", "reassembly"),
            (r"u_flit_path\.", "flit path"),
            (r"u_link_ctrl\.", "link control"),
            (r"u_cfg\.", "configuration"),
            (r"u_(core|flit)_reset_sync\.", "resets and other"),
            (r"spare_\d+_", "spares"),
            (r"u_quad\d+$", "quads"),
        ],
        "macro_pins": [
            (r"u_flit_path\.u_buffer\.g_macro\[\d+\]\.u_ram\.u_mem$", r".", "buffer control"),
        ],
        "ports": [
            (r"flit_", "flit path"),
            (r"st_", "link control"),
            (r"cfg_", "configuration"),
            (r"scan_out\b", "resets and other"),
        ],
        "partitions": {"rxa_quad": "quads"},
        "other": "resets and other",
    },
}


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}
        self.shapes = {}


def read_lefs(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    master = masters[words[1]] = Master(words[1])
                    pin = None
                elif master is None:
                    continue
                elif words[0] == "PIN" and len(words) == 2:
                    pin = words[1]
                    master.pins[pin] = ["", ""]
                elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) == 2 and words[1] == master.name:
                    master = None
                elif pin is not None and words[0] == "DIRECTION":
                    master.pins[pin][0] = words[1]
                elif pin is not None and words[0] == "USE":
                    master.pins[pin][1] = words[1]
                elif pin is not None and words[0] == "RECT" and pin not in master.shapes:
                    numbers = [float(word) for word in words[1:] if re.match(r"-?[\d.]+$", word)][-4:]
                    master.shapes[pin] = ((numbers[0] + numbers[2]) / 2, (numbers[1] + numbers[3]) / 2)
                elif pin is None and words[0] == "CLASS":
                    master.kind = " ".join(words[1:]).rstrip(" ;")
                elif pin is None and words[0] == "SIZE":
                    master.width = float(words[1])
                    master.height = float(words[3])
    return masters


class Placement:
    def __init__(self, path):
        self.components = {}
        self.pins = {}
        self.design = None
        units = None
        section = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "DESIGN":
                    self.design = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[0] in ("COMPONENTS", "PINS"):
                    section = words[0]
                elif words[0] == "END" and len(words) > 1 and words[1] == section:
                    if section == "PINS":
                        break
                    section = None
                elif section == "COMPONENTS" and words[0] == "-":
                    if words[2].startswith(("FILLER", "TAPCELL")):
                        continue
                    for index, word in enumerate(words):
                        if word in ("PLACED", "FIXED"):
                            self.components[words[1].replace("\\", "")] = (
                                words[2], int(words[index + 2]) / units, int(words[index + 3]) / units, words[index + 5])
                            break
                elif section == "PINS":
                    if words[0] == "-":
                        pin = words[1].replace("\\", "")
                    for index, word in enumerate(words):
                        if word in ("PLACED", "FIXED") and pin is not None:
                            self.pins[pin] = (int(words[index + 2]) / units, int(words[index + 3]) / units)
        if units is None:
            raise ValueError(f"{path}: no UNITS DISTANCE MICRONS")


def orient(x, y, width, height, orientation):
    """A point of a master, moved by the placement orientation from its lower left corner."""
    return {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }[orientation]


def read_table(path):
    rows = []
    faults = []
    with open(path) as handle:
        text = handle.read()
    lines = text.split("\n")
    if not text.endswith("\n"):
        faults.append(f"line {len(lines)}: the last row has no line end, so the table may be cut")
    else:
        lines.pop()
    if not lines or lines[0].split("\t") != COLUMNS:
        faults.append(f"line 1: header is not {' '.join(COLUMNS)}")
        return rows, faults
    seen = set()
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            if len(fields) != len(COLUMNS):
                raise ValueError(f"{len(fields)} fields")
            internal, switching, leakage, total = (float(field) for field in fields[2:])
            if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
                raise ValueError("a power that is not a number")
            if abs(internal + switching + leakage - total) > 1e-5 * abs(total) + 1e-18:
                raise ValueError("total_w is not the sum of the other three")
        except ValueError as error:
            faults.append(f"line {number}: {error}: {line[:120]!r}")
            continue
        if fields[0] in seen:
            faults.append(f"line {number}: {fields[0]} listed twice")
            continue
        seen.add(fields[0])
        rows.append((fields[0], fields[1], total))
    return rows, faults


class Cell:
    def __init__(self, instance, master):
        self.name = instance.name.replace("\\", "")
        self.master = master
        self.kind = ""
        self.inputs = []
        self.outputs = []
        self.unit = None


class Design:
    def __init__(self, module, masters, level, placement):
        self.level = level
        self.placement = placement
        self.faults = []
        nets = netlist.Connectivity(module)
        self.drivers = {}
        self.loads = {}
        self.cells = {}
        unknown = set()

        # Sort every pin into driver or load by its LEF direction
        for instance in module.instances:
            master = masters.get(instance.master)
            if master is None:
                unknown.add(instance.master)
                continue
            cell = Cell(instance, master)
            self.cells[cell.name] = cell
            for pin, bits in instance.pins.items():
                names = [pin] if len(bits) == 1 else [f"{pin}[{len(bits) - 1 - offset}]" for offset in range(len(bits))]
                for name, bit in zip(names, bits):
                    if bit in ("0", "1", "x", "z"):
                        continue
                    net = nets.find(bit)
                    direction = master.pins.get(name, [""])[0]
                    if direction == "OUTPUT":
                        cell.outputs.append((name, net))
                        self.drivers.setdefault(net, []).append((cell, name))
                    elif direction == "INPUT":
                        cell.inputs.append((name, net))
                        self.loads.setdefault(net, []).append((cell, name))
                    else:
                        self.faults.append(f"{cell.name}: pin {name} of {master.name} has no direction in the LEF")
        if unknown:
            self.faults.append(f"masters without a LEF, to be given with --lef: {', '.join(sorted(unknown))}")
        self.port_driven = {}
        self.port_loads = {}
        for port in module.ports:
            for bit in module.bits(port):
                net = nets.find(bit)
                if module.directions.get(port) == "input":
                    self.port_driven.setdefault(net, []).append(bit)
                elif module.directions.get(port) == "output":
                    self.port_loads.setdefault(net, []).append(bit)
                else:
                    self.faults.append(f"port {port} is neither input nor output")

        # Kind of every cell
        for cell in self.cells.values():
            master = cell.master
            if PHYSICAL.search(master.kind) or not master.pins:
                cell.kind = "physical"
            elif master.kind.startswith("BLOCK"):
                cell.kind = "partition" if master.name in level["partitions"] else "macro"
            elif any(name == "GCLK" for name, _ in cell.outputs):
                cell.kind = "gate"
            elif any(master.pins[name][1] == "CLOCK" for name, _ in cell.inputs):
                cell.kind = "sequential"
            else:
                cell.kind = "logic"
        self.find_clock_tree()
        self.points = []
        self.point_index = {}

    def is_repeater(self, cell):
        return cell.kind == "logic" and len(cell.inputs) == 1 and len(cell.outputs) == 1 \
            and REPEATER.match(cell.master.name) is not None

    def find_clock_tree(self):
        """Mark the buffers, inverters and gates that carry a clock to the clock pins of registers."""
        roots = set()
        for cell in self.cells.values():
            if cell.kind not in ("sequential", "gate"):
                continue
            for name, net in cell.inputs:
                if cell.master.pins[name][1] != "CLOCK":
                    continue
                for _ in range(256):
                    drivers = self.drivers.get(net, [])
                    if len(drivers) != 1:
                        break
                    driver, _ = drivers[0]
                    if driver.kind == "gate":
                        net = dict(driver.inputs)["CLK"]
                    elif self.is_repeater(driver):
                        net = driver.inputs[0][1]
                    else:
                        break
                roots.add(net)

        # Follow every root forward through repeaters and clock gates
        self.clock_nets = set()
        waiting = list(roots)
        while waiting:
            net = waiting.pop()
            if net in self.clock_nets:
                continue
            self.clock_nets.add(net)
            for cell, pin in self.loads.get(net, []):
                if self.is_repeater(cell) or (cell.kind == "gate" and pin == "CLK"):
                    if cell.kind == "logic":
                        cell.kind = "clock"
                    waiting.extend(output for _, output in cell.outputs)

    def rule_unit(self, name, rules):
        for pattern, unit in rules:
            if re.match(pattern, name):
                return unit
        return None

    def point(self, key, label, unit, position):
        index = self.point_index.get(key)
        if index is None:
            index = self.point_index[key] = len(self.points)
            self.points.append((label, unit, position))
        return index

    def cell_position(self, cell, pin=None):
        if self.placement is None:
            return None
        placed = self.placement.components.get(cell.name)
        if placed is None:
            return None
        _, x, y, orientation = placed
        master = cell.master
        if pin is not None and pin in master.shapes:
            pin_x, pin_y = orient(*master.shapes[pin], master.width, master.height, orientation)
            return x + pin_x, y + pin_y
        return x + master.width / 2, y + master.height / 2

    def cell_point(self, cell):
        """A register or clock gate as the start or end of a path."""
        return self.point(cell.name, cell.unit, cell.unit, self.cell_position(cell))

    def pin_point(self, cell, pin):
        """A pin of a macro or partition."""
        if cell.kind == "partition":
            unit = self.level["partitions"][cell.master.name]
        else:
            unit = None
            for pattern, pins, rule_unit in self.level["macro_pins"]:
                if re.match(pattern, cell.name) and re.match(pins, pin):
                    unit = rule_unit
                    break
            if unit is None:
                self.faults.append(f"no unit for pin {pin} of macro {cell.name}")
        return self.point((cell.name, pin), unit or cell.unit, unit, self.cell_position(cell, pin))

    def port_point(self, bit, output):
        unit = self.rule_unit(bit, self.level["ports"]) if output else None
        if output and unit is None:
            self.faults.append(f"no unit for output port {bit}")
        position = self.placement.pins.get(bit) if self.placement else None
        return self.point(("port", bit), bit.split("_")[0] + " pins", unit, position)

    def place_registers(self):
        unplaced = []
        for cell in self.cells.values():
            if cell.kind in ("sequential", "gate", "macro", "partition"):
                cell.unit = self.rule_unit(cell.name, self.level["registers"])
                if cell.unit is None:
                    unplaced.append(f"{cell.name} ({cell.master.name})")
        return unplaced

    def ends(self, net, memo):
        """Registers, macro and partition pins and output ports that a net reaches through logic."""
        found = memo.get(net)
        if found is not None:
            if found is LOOP:
                raise ValueError(f"loop of logic through net {net}")
            return found
        memo[net] = LOOP
        result = set()
        for cell, pin in self.loads.get(net, []):
            if cell.kind in ("logic", "clock") or (cell.kind == "gate" and pin == "CLK"):
                for _, output in cell.outputs:
                    result |= self.ends(output, memo)
            elif cell.kind in ("sequential", "gate"):
                result.add(self.cell_point(cell))
            elif cell.kind in ("macro", "partition"):
                result.add(self.pin_point(cell, pin))
        for bit in self.port_loads.get(net, []):
            result.add(self.port_point(bit, True))
        memo[net] = frozenset(result)
        return memo[net]

    def starts(self, net, memo):
        """Registers, macro and partition pins and input ports that drive a net through logic."""
        found = memo.get(net)
        if found is not None:
            if found is LOOP:
                raise ValueError(f"loop of logic through net {net}")
            return found
        memo[net] = LOOP
        result = set()
        for bit in self.port_driven.get(net, []):
            result.add(self.port_point(bit, False))
        for cell, pin in self.drivers.get(net, []):
            if cell.kind == "logic" and cell.inputs:
                for _, source in cell.inputs:
                    result |= self.starts(source, memo)
            elif cell.kind == "logic":
                result.add(self.point(cell.name, "constant", None, self.cell_position(cell)))
            elif cell.kind in ("clock", "gate"):
                result.add(self.point(cell.name, "clock", None, self.cell_position(cell)))
            elif cell.kind == "sequential":
                result.add(self.cell_point(cell))
            else:
                result.add(self.pin_point(cell, pin))
        if not result:
            result.add(self.point(("undriven", net), "undriven", None, None))
        memo[net] = frozenset(result)
        return memo[net]


LOOP = object()


def shares(groups, split):
    """Share of each label among the labels reached: equal, or to the ones with the most points."""
    if split == "majority":
        most = max(len(points) for points in groups.values())
        groups = {label: points for label, points in groups.items() if len(points) == most}
    return {label: 1.0 / len(groups) for label in groups}


def mean_distance(sources, sinks):
    """Mean Manhattan distance over every pair of a source and a sink."""
    total = 0.0
    for axis in (0, 1):
        targets = sorted(point[axis] for point in sinks)
        prefix = [0.0]
        for value in targets:
            prefix.append(prefix[-1] + value)
        for point in sources:
            split = bisect.bisect_left(targets, point[axis])
            below = point[axis] * split - prefix[split]
            above = (prefix[-1] - prefix[split]) - point[axis] * (len(targets) - split)
            total += below + above
    return total / (len(sources) * len(sinks))


def format_table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = [str(value).ljust(widths[index]) if index == 0 else str(value).rjust(widths[index])
                 for index, value in enumerate(row)]
        lines.append("  ".join(cells))
    lines.insert(1, "  ".join("-" * width for width in widths))
    return "\n".join(lines)


def rst_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {value}" for value in row[1:])
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True, help="per-instance power table (instances.tsv)")
    parser.add_argument("--netlist", required=True, help="netlist of the same database")
    parser.add_argument("--def", dest="def_file", help="placement of the same database, for wire distances")
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF of a block that the level holds, beside the cell and register file LEFs")
    parser.add_argument("--repeaters", default=r"(rebuffer|hold|port_)",
                        help="pattern of the repeater names to group by connection")
    parser.add_argument("--split", choices=["majority", "equal"], default="majority",
                        help="give a cell that feeds several units to the unit with the most endpoints, or split it equally")
    parser.add_argument("--csv", help="write the unit table as CSV")
    parser.add_argument("--repeater-csv", help="write the repeater groups as CSV")
    parser.add_argument("--rst", help="write both tables as reStructuredText")
    arguments = parser.parse_args()

    started = time.time()
    level = LEVELS[arguments.level]
    inputs = [arguments.instances, arguments.netlist] + CELL_LEFS + arguments.lef
    missing = [path for path in inputs + ([arguments.def_file] if arguments.def_file else []) if not os.path.exists(path)]
    if missing:
        sys.exit(f"power units: FAIL, missing {', '.join(missing)}")

    def progress(text):
        print(f"power units: {text} ({time.time() - started:.0f} s)", flush=True)

    # Read the power table
    rows, faults = read_table(arguments.instances)
    table_sum = sum(total for _, _, total in rows)
    progress(f"{len(rows)} rows of {arguments.instances}, {table_sum * 1e3:.6f} mW")
    if faults:
        for fault in faults[:40]:
            print(f"power units: FAIL unparsed {fault}")
        sys.exit(f"power units: FAIL, {len(faults)} rows of {arguments.instances} can't be read")

    # Read the netlist, LEFs and placement
    masters = read_lefs(CELL_LEFS + arguments.lef)
    modules = netlist.read(arguments.netlist)
    if arguments.level not in modules:
        sys.exit(f"power units: FAIL, no module {arguments.level} in {arguments.netlist}")
    progress(f"read {arguments.netlist}, {len(modules[arguments.level].instances)} instances")
    placement = None
    if arguments.def_file:
        placement = Placement(arguments.def_file)
        if placement.design != arguments.level:
            sys.exit(f"power units: FAIL, {arguments.def_file} holds {placement.design}, not {arguments.level}")
        progress(f"read {arguments.def_file}, {len(placement.components)} cells placed")
    design = Design(modules[arguments.level], masters, level, placement)
    del modules
    if design.faults:
        for fault in design.faults[:40]:
            print(f"power units: FAIL {fault}")
        sys.exit("power units: FAIL, the netlist can't be read against the LEFs")

    # Match the table to the netlist
    power = {}
    mismatched = []
    for name, master, total in rows:
        cell = design.cells.get(name)
        if cell is None:
            mismatched.append(f"{name} is in the table but not in the netlist")
        elif cell.master.name != master:
            mismatched.append(f"{name} is {master} in the table but {cell.master.name} in the netlist")
        power[name] = total
    mismatched.extend(f"{name} is in the netlist but not in the table" for name in design.cells if name not in power)
    if mismatched:
        for line in mismatched[:40]:
            print(f"power units: FAIL {line}")
        sys.exit(f"power units: FAIL, {len(mismatched)} instances differ between the table and the netlist")
    kinds = {}
    for cell in design.cells.values():
        kinds[cell.kind] = kinds.get(cell.kind, 0) + 1
    progress("cells by kind: " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))

    # Place registers, clock gates and macros by name
    unplaced = design.place_registers()
    if unplaced:
        for name in unplaced[:40]:
            print(f"power units: FAIL no unit for {name}")
        sys.exit(f"power units: FAIL, {len(unplaced)} registers or macros match no unit of {arguments.level}")

    # Place logic and clock cells by the units that they feed
    sys.setrecursionlimit(100000)
    ends = {}
    starts = {}
    other = level["other"]
    repeater_name = re.compile(arguments.repeaters)
    spread = {unit: [0.0] * len(CLASSES) for unit in level["units"]}
    repeated = {unit: 0.0 for unit in level["units"]}
    counts = {unit: 0.0 for unit in level["units"]}
    dangling = []
    dead = []
    for cell in design.cells.values():
        if cell.kind in ("sequential", "gate", "macro", "partition"):
            split = {cell.unit: 1.0}
        elif cell.kind == "physical":
            split = {other: 1.0}
        else:
            reached = set()
            for _, output in cell.outputs:
                reached |= design.ends(output, ends)
            by_unit = {}
            for point in reached:
                if design.points[point][1] is not None:
                    by_unit.setdefault(design.points[point][1], []).append(point)
            if not reached:
                dead.append(cell)
                split = {"spares" if SPARE.match(cell.name) else other: 1.0}
            elif not by_unit:
                dangling.append(f"{cell.name} ({cell.master.name}, {power[cell.name] * 1e3:.6f} mW)")
                continue
            else:
                split = shares(by_unit, arguments.split)
        column = {"clock": 0, "gate": 0, "sequential": 1, "logic": 2, "physical": 2}.get(cell.kind, 3)
        for unit, share in split.items():
            spread[unit][column] += power[cell.name] * share
            if column == 2 and repeater_name.match(cell.name):
                repeated[unit] += power[cell.name] * share
            if cell.kind != "physical":
                counts[unit] += share
    if design.faults:
        for fault in design.faults[:40]:
            print(f"power units: FAIL {fault}")
        sys.exit("power units: FAIL, pins without a unit")
    if dangling:
        for name in dangling[:40]:
            print(f"power units: FAIL no register, macro or port after {name}")
        sys.exit(f"power units: FAIL, {len(dangling)} cells feed nothing that has a unit")
    progress(f"placed {len(design.cells)} cells in {len(level['units'])} units")

    # Report cells that drive no load
    if dead:
        spares = [cell for cell in dead if SPARE.match(cell.name)]
        others = [cell for cell in dead if not SPARE.match(cell.name)]
        progress(f"{len(spares)} free spares drive no load, {sum(power[cell.name] for cell in spares) * 1e3:.6f} mW")
        if others:
            progress(f"{len(others)} other cells drive no load, {sum(power[cell.name] for cell in others) * 1e3:.6f} mW "
                     f"put in {other}: {', '.join(cell.name for cell in others[:12])}")

    # Print the unit table
    header = ["unit (mW)"] + CLASSES[:3] + ["of it repeaters"] + CLASSES[3:] + ["total", "share", "cells"]
    unit_rows = []
    attributed = sum(sum(values) for values in spread.values())
    for unit in level["units"]:
        values = spread[unit][:3] + [repeated[unit]] + spread[unit][3:]
        unit_rows.append([unit] + [f"{value * 1e3:.3f}" for value in values]
                         + [f"{sum(spread[unit]) * 1e3:.3f}", f"{100 * sum(spread[unit]) / attributed:.1f}%",
                            f"{counts[unit]:.0f}"])
    columns = [sum(spread[unit][index] for unit in level["units"]) for index in range(len(CLASSES))]
    columns.insert(3, sum(repeated.values()))
    unit_rows.append(["total"] + [f"{value * 1e3:.3f}" for value in columns]
                     + [f"{attributed * 1e3:.3f}", "100.0%", f"{sum(counts.values()):.0f}"])
    print()
    print(f"Power of {arguments.level} by unit and class, from {arguments.instances}")
    print(format_table(header, unit_rows))
    print(f"table sum {table_sum * 1e3:.6f} mW, attributed {attributed * 1e3:.6f} mW")
    partitions = [cell for cell in design.cells.values() if cell.kind == "partition"]
    if partitions:
        print(f"the {len(partitions)} partitions hold {sum(power[cell.name] for cell in partitions) * 1e3:.3f} mW "
              f"of the macro column of {level['partitions'][partitions[0].master.name]}")
    print()
    if abs(attributed - table_sum) > 1e-9 * table_sum + 1e-15:
        sys.exit(f"power units: FAIL, attributed {attributed * 1e3:.9f} mW of {table_sum * 1e3:.9f} mW")

    # Group the repeaters by the units at both ends of their connection
    groups = {}
    for cell in design.cells.values():
        if not repeater_name.match(cell.name) or cell.kind not in ("logic", "clock"):
            continue
        sources = set()
        for _, net in cell.inputs:
            sources |= design.starts(net, starts)
        sinks = set()
        for _, net in cell.outputs:
            sinks |= design.ends(net, ends)
        by_source = {}
        for point in sources:
            by_source.setdefault(design.points[point][0], []).append(design.points[point][2])
        by_sink = {}
        for point in sinks:
            by_sink.setdefault(design.points[point][0], []).append(design.points[point][2])
        if not by_sink:
            by_sink = {"none": [None]}
        for source, source_share in shares(by_source, arguments.split).items():
            for sink, sink_share in shares(by_sink, arguments.split).items():
                share = source_share * sink_share
                group = groups.setdefault((source, sink), [0.0, 0.0, 0.0, 0.0])
                group[0] += share
                group[1] += power[cell.name] * share
                places = [by_source[source], by_sink[sink]]
                if all(None not in place for place in places):
                    group[2] += mean_distance(*places) * share
                    group[3] += share
    repeater_rows = []
    for (source, sink), (count, total, distance, measured) in sorted(groups.items(), key=lambda item: -item[1][1]):
        repeater_rows.append([f"{source} -> {sink}", f"{count:.1f}".removesuffix(".0"), f"{total * 1e3:.3f}",
                              f"{distance / measured:.1f}" if measured else "-"])
    repeater_total = sum(group[1] for group in groups.values())
    repeater_count = sum(group[0] for group in groups.values())
    repeater_rows.append(["total", f"{repeater_count:.0f}", f"{repeater_total * 1e3:.3f}", ""])
    repeater_header = ["source -> sink", "repeaters", "mW", "mean distance (um)"]
    print(f"Repeaters of {arguments.level} ({arguments.repeaters}) by connection")
    print(format_table(repeater_header, repeater_rows))
    print()

    # Write the tables
    if arguments.csv:
        with open(arguments.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            names = [name.replace(" ", "_") + "_mw" for name in CLASSES]
            writer.writerow(["unit"] + names[:3] + ["repeaters_mw"] + names[3:] + ["total_mw", "cells"])
            for unit in level["units"]:
                values = spread[unit][:3] + [repeated[unit]] + spread[unit][3:]
                writer.writerow([unit] + [f"{value * 1e3:.6f}" for value in values]
                                + [f"{sum(spread[unit]) * 1e3:.6f}", f"{counts[unit]:.2f}"])
    if arguments.repeater_csv:
        with open(arguments.repeater_csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["source", "sink", "repeaters", "mw", "mean_distance_um"])
            for (source, sink), (count, total, distance, measured) in sorted(groups.items()):
                writer.writerow([source, sink, f"{count:.2f}", f"{total * 1e3:.6f}",
                                 f"{distance / measured:.2f}" if measured else ""])
    if arguments.rst:
        with open(arguments.rst, "w") as handle:
            handle.write(rst_table(f"Power of {arguments.level} by unit and class", header, unit_rows))
            handle.write("\n")
            handle.write(rst_table(f"Repeaters of {arguments.level} by connection", repeater_header, repeater_rows))
    progress(f"done, {table_sum * 1e3:.3f} mW in the table and {attributed * 1e3:.3f} mW by unit")


if __name__ == "__main__":
    main()
