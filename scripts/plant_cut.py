#!/usr/bin/env python3
"""Write a copy of a netlist with one cell's output held at a constant.

The cell is the one whose inputs read every net named by --reads. Its output
(pin Y) is left open and its net is driven by the constant instead. This is a
planted fault for the project's gate-level simulation check: a netlist that
behaves so must fail the runs that the check makes.
"""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--reads", action="append", required=True, help="a net the cell reads")
    parser.add_argument("--value", default="1'b0")
    args = parser.parse_args()

    text = open(args.netlist).read()
    cell = re.compile(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", re.S | re.M)
    found = []
    for match in cell.finditer(text):
        pins = dict(re.findall(r"\.(\w+)\(\s*(.*?)\s*\)", match.group(3), re.S))
        if "Y" in pins and all(net in pins.values() for net in args.reads):
            found.append((match, pins["Y"]))
    if len(found) != 1:
        print(f"plant_cut: {len(found)} cells read {' and '.join(args.reads)}, one expected", file=sys.stderr)
        return 1
    match, net = found[0]
    body = match.group(0).replace(f".Y({net})", ".Y(plant_cut_open)")
    out = text[:match.start()] + body + text[match.end():]
    # Drive the net from the constant at the end of the module that holds the cell
    end = out.index("endmodule", match.start())
    out = out[:end] + f"  wire plant_cut_open;\n  assign {net} = {args.value};\nendmodule" + out[end + len("endmodule"):]
    open(args.out, "w").write(out)
    print(f"plant_cut: {match.group(1)} {match.group(2)} drove {net}, now {args.value}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
