#!/usr/bin/env python3
"""Layout map"""

import re
import struct
import sys
import zlib

SCALE = 1.6
BLOCKS = ("rxa_quad", "fakeregfile_64x64")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", open(path).read(), re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = [(master, int(x) / units, int(y) / units, orient)
             for master, x, y, orient in re.findall(r"- \S+ (\S+) .*?\( (-?\d+) (-?\d+) \) (\w+)", components)]
    return die, cells


def read_congestion(path):
    return [(int(c), float(x0), float(y0), float(x1), float(y1)) for c, x0, y0, x1, y1 in re.findall(
        r"congestion:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", open(path).read())]


class Image:
    def __init__(self, die):
        self.width = int((die[2] - die[0]) * SCALE) + 1
        self.height = int((die[3] - die[1]) * SCALE) + 1
        self.pixels = bytearray([24, 24, 32] * self.width * self.height)

    def fill(self, x0, y0, x1, y1, color):
        for py in range(max(0, int(y0 * SCALE)), min(self.height, int(y1 * SCALE) + 1)):
            row = self.height - 1 - py
            for px in range(max(0, int(x0 * SCALE)), min(self.width, int(x1 * SCALE) + 1)):
                self.pixels[(row * self.width + px) * 3:(row * self.width + px) * 3 + 3] = bytes(color)

    def write(self, path):
        rows = b"".join(b"\x00" + bytes(self.pixels[y * self.width * 3:(y + 1) * self.width * 3])
                        for y in range(self.height))

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

        with open(path, "wb") as out:
            out.write(b"\x89PNG\r\n\x1a\n")
            out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)))
            out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
            out.write(chunk(b"IEND", b""))


def draw_blocks(image, cells, sizes):
    for master, x, y, orient in cells:
        if master not in BLOCKS:
            continue
        width, height = sizes[master]
        if orient in ("R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        shade = (70, 80, 110) if master == "rxa_quad" else (90, 110, 80)
        image.fill(x, y, x + width, y + height, shade)


def draw_density(image, cells, sizes):
    # Sum the cell area in bins of one micron and shade each bin by its share
    area = {}
    for master, x, y, orient in cells:
        if master in BLOCKS or master not in sizes or master.startswith("TAPCELL"):
            continue
        width, height = sizes[master]
        key = (int(x), int(y))
        area[key] = area.get(key, 0.0) + width * height
    for (x, y), used in area.items():
        level = min(1.0, used)
        image.fill(x, y, x + 1, y + 1, (int(60 + 195 * level), int(60 + 140 * level), 40))


def draw_congestion(image, report):
    # Colour each overflowing gcell from yellow to red by its excess tracks
    for congestion, x0, y0, x1, y1 in read_congestion(report):
        level = min(1.0, congestion / 6.0)
        image.fill(x0, y0, x1, y1, (255, int(230 * (1.0 - level)), 0))


USAGE = """usage: layout_map.py density DEF IMAGE LEF...
       layout_map.py congestion REPORT DEF IMAGE LEF..."""


def main():
    if len(sys.argv) < 5 or sys.argv[1] not in ("density", "congestion"):
        sys.exit(USAGE)
    mode = sys.argv[1]
    if mode == "congestion":
        report, def_path, path, lefs = sys.argv[2], sys.argv[3], sys.argv[4], sys.argv[5:]
    else:
        report, def_path, path, lefs = None, sys.argv[2], sys.argv[3], sys.argv[4:]
    sizes = read_sizes(lefs)
    die, cells = read_def(def_path)
    image = Image(die)
    draw_blocks(image, cells, sizes)
    if report:
        draw_congestion(image, report)
    else:
        draw_density(image, cells, sizes)
    image.write(path)
    print(f"layout map: {path} ({image.width} x {image.height})")


if __name__ == "__main__":
    main()
