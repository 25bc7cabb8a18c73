#!/usr/bin/env python3
"""Write empty modules for the cells of a netlist that connect no pin.

Taps, fillers and decaps have no function in Liberty, so the cell models
written from it leave them out. A simulation of a final netlist takes these
empty modules in their place.
"""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    text = open(args.netlist).read()
    empty = sorted(set(re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(\s*\)\s*;", text, re.M)))
    with open(args.out, "w") as handle:
        handle.write("// Empty cells of %s, written by scripts/empty_cells.py\n" % args.netlist)
        handle.write("".join(f"module {name};\nendmodule\n" for name in empty))
    print(f"empty cells: {len(empty)} kinds ({', '.join(empty)})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
