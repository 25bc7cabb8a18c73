# GDS merge

import re
import sys

import pya


def setting(name):
    value = globals().get(name)
    if value is None:
        sys.exit(f"gds: missing -rd {name}=...")
    return value


def main():
    top_name = setting("design")
    def_file = setting("def_file")
    out_file = setting("out_file")
    lefs = setting("lefs").split()
    cell_gds = setting("cell_gds").split()
    block_gds = globals().get("block_gds", "").split()
    allow_empty = re.compile(setting("allow_empty"))

    # Read the DEF with the platform's layer map. Every cell stays an empty
    # placeholder, which the GDS files fill, so no LEF geometry is written.
    technology = pya.Technology()
    technology.load(setting("tech"))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    layout = pya.Layout()
    layout.read(def_file, options)
    print(f"gds: read {def_file} with {len(lefs)} LEF files")

    # Fill the placeholders from the blocks' own GDS first, then from the cell libraries
    for path in block_gds + cell_gds:
        fill = pya.LoadLayoutOptions()
        fill.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
        layout.read(path, fill)
        print(f"gds: merged {path}")

    # Drop the library cells that the design does not use
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"gds: no cell {top_name} in {def_file}")
    for index in [cell.cell_index() for cell in layout.top_cells() if cell.name != top_name]:
        layout.prune_cell(index, -1)

    # Allow only the cells named by the pattern to stay empty
    empty = []
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        if cell.is_ghost_cell() or cell.is_empty():
            if allow_empty.fullmatch(cell.name):
                print(f"gds: {cell.name} stays empty")
            else:
                empty.append(cell.name)
    if empty:
        sys.exit(f"gds: no layout for {len(empty)} cells, such as {', '.join(sorted(empty)[:5])}")

    layout.write(out_file)
    print(f"gds: wrote {out_file}")


main()
