# Placed layout reader

import re

PHYSICAL_NAMES = re.compile(r"(TAPCELL|FILLER|DECAP)")


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0

    @property
    def area(self):
        return self.width * self.height

    @property
    def is_block(self):
        return self.kind.startswith("BLOCK")

    @property
    def is_physical(self):
        """Taps, fillers and end caps, which hold no logic."""
        return bool(re.search(r"SPACER|WELLTAP|ENDCAP", self.kind) or PHYSICAL_NAMES.match(self.name))


def read_lefs(paths):
    """Masters and sites of the LEF files, by name."""
    masters = {}
    sites = {}
    for path in paths:
        current = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) == 2:
                    current = Master(words[1])
                    (masters if words[0] == "MACRO" else sites)[words[1]] = current
                elif current is None:
                    continue
                elif words[0] == "CLASS":
                    current.kind = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    current.width = float(words[1])
                    current.height = float(words[3])
                elif words[0] == "END" and len(words) > 1 and words[1] == current.name:
                    current = None
    return masters, sites


class Component:
    def __init__(self, name, master, x, y):
        self.name = name
        self.master = master
        self.x = x
        self.y = y


class Layout:
    def __init__(self, path):
        self.components = []
        self.rows = []
        self.units = 1000
        with open(path) as handle:
            text = handle.read()
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        if not units:
            raise ValueError(f"{path}: no UNITS")
        self.units = int(units.group(1))
        self.design = re.search(r"^DESIGN (\S+)", text, re.M).group(1)
        for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            site, x, y, columns, lines, step_x, step_y = match.groups()
            self.rows.append((site, int(x) / self.units, int(y) / self.units,
                              int(columns) * int(step_x) / self.units, int(lines)))
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
        if not section:
            raise ValueError(f"{path}: no COMPONENTS")
        for match in re.finditer(r"-\s+(\S+)\s+(\S+)(.*?);", section.group(1), re.S):
            name, master, rest = match.groups()
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
            if place is None:
                self.components.append(Component(unescape(name), master, None, None))
            else:
                self.components.append(Component(unescape(name), master,
                                                 int(place.group(1)) / self.units, int(place.group(2)) / self.units))


def unescape(name):
    return name.replace("\\", "")
