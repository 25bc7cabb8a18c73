"""Abstract check against the routed layout."""

import argparse
import re
import sys

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (-y, x),
    "W": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
    "FW": lambda x, y: (-y, -x),
}


def read_lef(path, design, dbu):
    text = open(path).read()
    macro = re.search(rf"^MACRO {re.escape(design)}\n(.*?)^END {re.escape(design)}\n", text, re.S | re.M)
    if macro is None:
        sys.exit(f"lef: no macro {design} in {path}")
    body = macro.group(1)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", body)
    pins = {}
    for name, pin in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.S | re.M):
        direction = re.search(r"DIRECTION (\S+) ;", pin)
        use = re.search(r"USE (\S+) ;", pin)
        shapes = set()
        layer = None
        for line in pin.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                box = [round(float(value) * dbu) for value in words[1:5]]
                shapes.add((layer, *box))
        pins[name] = {
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else "SIGNAL",
            "shapes": shapes,
        }
    width, height = (round(float(value) * dbu) for value in size.groups()) if size else (None, None)
    return width, height, pins


def def_statements(path, section):
    """Yield the statements of one section of a DEF file, each as a list of words."""
    inside = False
    statement = []
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not inside:
                if words[:1] == [section]:
                    inside = True
                continue
            if words[:2] == ["END", section]:
                return
            statement.extend(words)
            if statement and statement[-1] == ";":
                yield statement
                statement = []


def read_def(path):
    dbu = None
    die = None
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                dbu = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                xs, ys = numbers[0::2], numbers[1::2]
                die = (min(xs), min(ys), max(xs), max(ys))
            elif words[:1] == ["PINS"]:
                break
    pins = {}
    for words in def_statements(path, "PINS"):
        name = words[1]
        pin = {"direction": None, "use": "SIGNAL", "shapes": set()}
        ports = []
        index = 2
        while index < len(words):
            word = words[index]
            if word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "PORT" or (word == "LAYER" and not ports):
                ports.append({"rects": [], "origin": None})
            if word == "LAYER":
                layer = words[index + 1]
                numbers = [int(value) for value in words[index + 2:index + 12] if re.fullmatch(r"-?\d+", value)][:4]
                ports[-1]["rects"].append((layer, numbers))
            elif word in ("FIXED", "PLACED", "COVER"):
                x, y, orientation = int(words[index + 2]), int(words[index + 3]), words[index + 5]
                ports[-1]["origin"] = (x, y, orientation)
            index += 1
        for port in ports:
            if port["origin"] is None:
                continue
            x0, y0, orientation = port["origin"]
            turn = ORIENTATIONS[orientation]
            for layer, (ax, ay, bx, by) in port["rects"]:
                corners = [turn(ax, ay), turn(bx, by)]
                xs = [x0 + cx for cx, _ in corners]
                ys = [y0 + cy for _, cy in corners]
                pin["shapes"].add((layer, min(xs), min(ys), max(xs), max(ys)))
        pins[name] = pin
    return dbu, die, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--supply-layer", default="M9")
    arguments = parser.parse_args()

    # Read both views
    dbu, die, def_pins = read_def(arguments.def_file)
    width, height, lef_pins = read_lef(arguments.lef, arguments.design, dbu)
    print(f"lef: {len(lef_pins)} pins in {arguments.lef}, {len(def_pins)} in {arguments.def_file}")
    failures = []

    # Compare the outline
    if die is None or (width, height) != (die[2] - die[0], die[3] - die[1]):
        failures.append(f"outline {width} x {height} against the die {die}")

    # Compare the pin names, directions and uses
    for name in sorted(set(def_pins) - set(lef_pins)):
        failures.append(f"{name} is missing")
    for name in sorted(set(lef_pins) - set(def_pins)):
        failures.append(f"{name} is not a pin of the layout")
    for name in sorted(set(lef_pins) & set(def_pins)):
        lef_pin, def_pin = lef_pins[name], def_pins[name]
        for key in ("direction", "use"):
            if lef_pin[key] != def_pin[key]:
                failures.append(f"{name} {key} {lef_pin[key]}, {def_pin[key]} in the layout")
        if not lef_pin["shapes"]:
            failures.append(f"{name} has no shape")
        elif lef_pin["shapes"] != def_pin["shapes"]:
            failures.append(f"{name} has {len(lef_pin['shapes'])} shapes, {len(def_pin['shapes'])} in the layout, "
                            f"{len(lef_pin['shapes'] ^ def_pin['shapes'])} differ")

    # Check the supply pins on their layer
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = lef_pins.get(name)
        if pin is None:
            failures.append(f"no {name} pin")
            continue
        if pin["use"] != use:
            failures.append(f"{name} is USE {pin['use']}, not {use}")
        straps = sorted(shape for shape in pin["shapes"] if shape[0] == arguments.supply_layer)
        others = len(pin["shapes"]) - len(straps)
        if not straps:
            failures.append(f"{name} has no {arguments.supply_layer} shape")
            continue
        widths = sorted({(shape[3] - shape[1]) / dbu for shape in straps})
        print(f"lef: {name} {len(straps)} {arguments.supply_layer} straps, {'/'.join(f'{w:g}' for w in widths)} um wide, "
              f"x {straps[0][1] / dbu:g} to {straps[-1][3] / dbu:g} um, y {straps[0][2] / dbu:g} to "
              f"{straps[0][4] / dbu:g} um, {others} shapes on other layers")

    signals = sum(1 for pin in lef_pins.values() if pin["use"] not in ("POWER", "GROUND"))
    print(f"lef: {signals} signal pins, outline {width / dbu:g} x {height / dbu:g} um")
    for failure in failures[:20]:
        print(f"lef: {failure}")
    if failures:
        print(f"lef FAIL {arguments.lef}: {len(failures)} differences from the layout")
        return 1
    print(f"lef PASS {arguments.lef}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
