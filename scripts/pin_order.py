#!/usr/bin/env python3
"""Pin order of a placed DEF: each pin with its edge, layer and position."""

import re
import sys


def main(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
    if not section:
        sys.exit("pin_order: no PINS section in " + path)
    pins = []
    for entry in section.group(1).split(";\n"):
        name = re.search(r"- (\S+)", entry)
        place = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        layer = re.search(r"LAYER (\S+)", entry)
        if not name:
            continue
        if not (place and layer):
            sys.exit("pin_order: pin %s is not placed" % name.group(1))
        if name.group(1) in ("VDD", "VSS"):
            continue
        x, y = int(place.group(1)), int(place.group(2))
        gaps = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        edge = min(gaps, key=gaps.get)
        along = -y if edge in ("west", "east") else x
        pins.append((edge, along, name.group(1).replace("\\", ""), layer.group(1), x / units, y / units))
    order = {"west": 0, "east": 1, "south": 2, "north": 3}
    print("# pin edge layer x_um y_um, each edge from north to south or west to east")
    for edge, _, name, layer, x, y in sorted(pins, key=lambda p: (order[p[0]], p[1])):
        print("%s %s %s %.3f %.3f" % (name, edge, layer, x, y))


if __name__ == "__main__":
    main(sys.argv[1])
