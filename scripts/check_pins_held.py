#!/usr/bin/env python3
# Pins held from an earlier layout

import argparse
import re
import sys

# Orientation transforms of a pin's shapes about its place
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}
POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")


class Pin:
    def __init__(self, name):
        self.name = name
        self.net = None
        self.direction = None
        self.use = None
        self.place = None
        self.shapes = []

    def describe_place(self, scale):
        if self.place is None:
            return "unplaced"
        x, y, orientation = self.place
        return f"({x / scale:.3f}, {y / scale:.3f}) {orientation}"


def read_pins(path):
    """Return the distance unit, die area and pins of a DEF file."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA (.*?);", text, re.M | re.S)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        sys.exit(f"check_pins_held: FAIL, {path} has no units, die area or pin section")
    die_points = tuple((int(x), int(y)) for x, y in POINT.findall(die.group(1)))
    pins = {}
    for statement in section.group(1).split(";"):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens or tokens[0] != "-":
            continue
        pin = Pin(tokens[1])
        local = []
        index = 2
        while index < len(tokens):
            word = tokens[index]
            if word == "NET":
                pin.net = tokens[index + 1]
            elif word == "DIRECTION":
                pin.direction = tokens[index + 1]
            elif word == "USE":
                pin.use = tokens[index + 1]
            elif word == "LAYER":
                start = tokens.index("(", index)
                corners = [int(tokens[start + offset]) for offset in (1, 2, 5, 6)]
                local.append((tokens[index + 1], corners))
            elif word in ("PLACED", "FIXED", "COVER"):
                x, y = int(tokens[index + 2]), int(tokens[index + 3])
                pin.place = (x, y, tokens[index + 5])
                place_shapes(pin, local)
                local = []
            index += 1
        pins[pin.name] = pin
    return int(units.group(1)), die_points, pins


def place_shapes(pin, local):
    x, y, orientation = pin.place
    turn = ORIENTATIONS[orientation]
    for layer, (x0, y0, x1, y1) in local:
        ax, ay = turn(x0, y0)
        bx, by = turn(x1, y1)
        pin.shapes.append((layer, min(ax, bx) + x, min(ay, by) + y, max(ax, bx) + x, max(ay, by) + y))
    pin.shapes.sort()


def differences(held, pin, scale):
    faults = []
    for field in ("net", "direction", "use"):
        if getattr(held, field) != getattr(pin, field):
            faults.append(f"{field} {getattr(held, field)} became {getattr(pin, field)}")
    if held.place != pin.place:
        faults.append(f"placed at {held.describe_place(scale)}, now {pin.describe_place(scale)}")
    elif held.shapes != pin.shapes:
        layers = sorted({shape[0] for shape in held.shapes})
        new_layers = sorted({shape[0] for shape in pin.shapes})
        if layers != new_layers:
            faults.append(f"on {', '.join(layers)}, now {', '.join(new_layers)}")
        else:
            faults.append(f"{len(held.shapes)} shapes changed to {len(pin.shapes)} others")
    return faults


def overlaps(first, second):
    return first[0] == second[0] and first[1] < second[3] and second[1] < first[3] and first[2] < second[4] and second[2] < first[4]


def first_few(items):
    if not items:
        return ""
    return " (" + "; ".join(items[:5]) + ("; ..." if len(items) > 5 else "") + ")"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--held", required=True, help="DEF whose pins must stay")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the changed layout")
    parser.add_argument("--new", action="append", default=[], help="name of a pin that the change adds")
    arguments = parser.parse_args()

    print(f"check_pins_held: {arguments.def_file} against {arguments.held}")
    held_units, held_die, held_pins = read_pins(arguments.held)
    units, die, pins = read_pins(arguments.def_file)
    passed = 0
    failed = 0

    def verdict(item, ok, text):
        nonlocal passed, failed
        print(f"{'PASS' if ok else 'FAIL'} {item}: {text}")
        passed += ok
        failed += not ok

    def box(points):
        return " ".join(f"({x / units:.3f}, {y / units:.3f})" for x, y in points)

    # Check units and outline, which the pin places are measured in
    verdict("units", units == held_units, f"{units} per um, held {held_units}")
    verdict("die", die == held_die, f"die {box(die)}, held {box(held_die)}")

    # Check every held pin
    changed = []
    missing = []
    for name, held in sorted(held_pins.items()):
        if name not in pins:
            missing.append(name)
            continue
        faults = differences(held, pins[name], units)
        if faults:
            changed.append(f"{name} {', '.join(faults)}")
    verdict("held", not changed and not missing,
            f"{len(held_pins) - len(changed) - len(missing)} of {len(held_pins)} pins keep net, direction, layer, "
            f"shape and place, {len(changed)} changed{first_few(changed)}, {len(missing)} removed{first_few(missing)}")

    # Check that only the named pins are new, each placed clear of the held pins
    added = sorted(set(pins) - set(held_pins))
    unexpected = [name for name in added if name not in arguments.new]
    absent = [name for name in arguments.new if name not in pins]
    verdict("new", not unexpected and not absent,
            f"{len(added)} new pins, {len(unexpected)} unexpected{first_few(unexpected)}, "
            f"{len(absent)} of {len(arguments.new)} expected absent{first_few(absent)}")

    clashes = []
    held_shapes = [(held.name, shape) for held in held_pins.values() for shape in held.shapes]
    for name in added:
        pin = pins[name]
        if pin.place is None:
            clashes.append(f"{name} unplaced")
            continue
        for shape in pin.shapes:
            clashes.extend(f"{name} on {other}" for other, held in held_shapes if overlaps(shape, held))
    verdict("new_clear", not clashes, f"{len(clashes)} new pins unplaced or on a held pin{first_few(clashes)}")

    print(f"check_pins_held: {passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
