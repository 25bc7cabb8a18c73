# GDS check of a hand-off level

import sys

import pya


def setting(name):
    value = globals().get(name)
    if value is None:
        sys.exit(f"gds: missing -rd {name}=...")
    return value


def main():
    gds = setting("gds")
    design = setting("design")
    blocks = dict(item.split(":") for item in globals().get("blocks", "").split())
    allow_empty = set(globals().get("allow_empty", "").split())
    failures = []

    # Read the layout and find its one top cell
    layout = pya.Layout()
    layout.read(gds)
    tops = [cell.name for cell in layout.top_cells()]
    print(f"gds: {gds} holds {layout.cells()} cells, top {' '.join(tops[:5])}")
    if tops != [design]:
        failures.append(f"{len(tops)} top cells, expected {design} alone")
    top = layout.cell(design)
    if top is not None:
        box = top.dbbox()
        print(f"gds: {design} spans {box.left:g} {box.bottom:g} to {box.right:g} {box.top:g} um")

    # Count the placements of each merged block and look inside it
    for name, count in blocks.items():
        block = layout.cell(name)
        if block is None or top is None:
            failures.append(f"no cell {name}")
            continue
        placed = sum(1 for instance in top.each_inst() if instance.cell.name == name)
        shapes = sum(block.shapes(layer).size() for layer in layout.layer_indexes())
        children = block.child_cells()
        print(f"gds: {name} placed {placed} times, {shapes} shapes and {children} child cells of its own")
        if placed != int(count):
            failures.append(f"{name} placed {placed} times, expected {count}")
        if shapes == 0 and children == 0:
            failures.append(f"{name} is not merged in")

    # Allow only the named cells to stay empty
    empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name not in allow_empty]
    if empty:
        failures.append(f"{len(empty)} empty cells, {' '.join(sorted(empty)[:5])}")

    for failure in failures:
        print(f"gds: {failure}")
    if failures:
        print(f"gds FAIL {gds}")
        sys.exit(1)
    print(f"gds PASS {gds}")


main()
