#!/usr/bin/env python3
"""Current density of the supply grid against the technology LEF's limits"""

import argparse
import csv
import hashlib
import json
import os
import re
import sys
from collections import defaultdict

GRID = 20000  # bucket size of the shape index, in database units


def lef_tokens(path):
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0]
            yield from line.replace(";", " ; ").split()


def read_tech(path):
    """Layer kinds, order and DC current limits (mA/um for metal, mA a cut for vias), and fixed vias"""
    layers, order, limits, vias, widths = {}, [], {}, {}, {}
    tokens = list(lef_tokens(path))
    index = 0
    while index < len(tokens):
        # Match keywords in any case, as older LEF allows
        word = tokens[index].upper()
        if word in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE"):
            name = tokens[index + 1]
            end = index + 2
            while not (tokens[end].upper() == "END" and tokens[end + 1] == name):
                end += 1
            body = tokens[index + 2:end]
            if word == "LAYER":
                kind = body[body.index("TYPE") + 1] if "TYPE" in body else None
                layers[name] = kind
                if kind in ("ROUTING", "CUT"):
                    order.append(name)
                if kind == "ROUTING" and "WIDTH" in body:
                    widths[name] = float(body[body.index("WIDTH") + 1])
                if "DCCURRENTDENSITY" in body:
                    start = body.index("DCCURRENTDENSITY")
                    words = body[start + 1:body.index(";", start)]
                    if words[:1] == ["AVERAGE"] and len(words) == 2:
                        limits[name] = [(0.0, float(words[1]))]
                    elif words[:1] == ["AVERAGE"]:
                        # Read a table of limits by width
                        keys = [float(value) for value in words[2:]]
                        entries_at = body.index("TABLEENTRIES", start)
                        values = [float(value) for value in body[entries_at + 1:body.index(";", entries_at)]]
                        limits[name] = list(zip(keys, values))
            elif word == "VIA":
                vias[name] = body
            index = end + 2
        elif word in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
            index += 1
            while not (tokens[index].upper() == "END" and tokens[index + 1].upper() == word):
                index += 1
            index += 2
        elif word == "END":
            index += 2
        else:
            index = tokens.index(";", index) + 1 if ";" in tokens[index:index + 50] else index + 1
    return layers, order, limits, vias, widths


def limit_for(table, width):
    value = table[0][1]
    for key, entry in table:
        if width >= key:
            value = entry
    return value


class Shapes:
    """Rectangles by layer, found by point"""

    def __init__(self):
        self.buckets = defaultdict(list)

    def add(self, layer, box, payload):
        x0, y0, x1, y1 = box
        for gx in range(int(x0 // GRID), int(x1 // GRID) + 1):
            for gy in range(int(y0 // GRID), int(y1 // GRID) + 1):
                self.buckets[(layer, gx, gy)].append((box, payload))

    def at(self, layer, point, margin=0):
        x, y = point
        found = []
        for box, payload in self.buckets.get((layer, int(x // GRID), int(y // GRID)), []):
            if box[0] - margin <= x <= box[2] + margin and box[1] - margin <= y <= box[3] + margin:
                found.append((box, payload))
        return found


def def_via_shape(words):
    """Cut count, cut layer, bottom and top layers and extent around the origin of a DEF via"""
    text = " ".join(words)
    if "+ VIARULE" in text:
        def numbers(key, count):
            found = re.search(r"\+ " + key + r"((?:\s+-?\d+){" + str(count) + r"})", text)
            return [int(value) for value in found.group(1).split()] if found else None
        bottom, cut, top = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text).groups()
        cut_x, cut_y = numbers("CUTSIZE", 2)
        space_x, space_y = numbers("CUTSPACING", 2)
        enclosure = numbers("ENCLOSURE", 4)
        rows, columns = numbers("ROWCOL", 2) or (1, 1)
        offset = numbers("OFFSET", 4) or [0, 0, 0, 0]
        width = columns * cut_x + (columns - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        half_x = width / 2 + max(enclosure[0], enclosure[2]) + max(abs(offset[0]), abs(offset[2]))
        half_y = height / 2 + max(enclosure[1], enclosure[3]) + max(abs(offset[1]), abs(offset[3]))
        return {"cuts": rows * columns, "cut": cut, "layers": (bottom, top), "extent": (-half_x, -half_y, half_x, half_y)}
    rects = re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    return rects_to_via(rects, 1)


def rects_to_via(rects, scale):
    layers = [layer for layer, *_ in rects]
    return {"rects": [(layer, [float(value) * scale for value in box]) for layer, *box in rects], "layers_seen": layers}


def read_def(path, nets, tech_layers, lef_vias, macro_pins):
    """Supply wires, vias and macro pins of the nets, with via definitions"""
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    via_defs = {}
    vias_section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    if vias_section:
        for entry in vias_section.group(1).split(";"):
            words = entry.split()
            if words[:1] == ["-"]:
                via_defs[words[1]] = def_via_shape(words[2:])
    for name, words in lef_vias.items():
        rects = []
        layer = None
        for position, word in enumerate(words):
            if word == "LAYER":
                layer = words[position + 1]
            elif word == "RECT" and layer:
                rects.append((layer, *words[position + 1:position + 5]))
        via_defs.setdefault(name, rects_to_via(rects, units))
    for name, shape in via_defs.items():
        if "rects" in shape:
            cuts = [box for layer, box in shape["rects"] if tech_layers.get(layer) == "CUT"]
            metals = [layer for layer, _ in shape["rects"] if tech_layers.get(layer) == "ROUTING"]
            cut_layer = next((layer for layer, _ in shape["rects"] if tech_layers.get(layer) == "CUT"), None)
            boxes = [box for _, box in shape["rects"]]
            shape.update(cuts=len(cuts), cut=cut_layer, layers=tuple(sorted(set(metals))),
                         extent=(min(b[0] for b in boxes), min(b[1] for b in boxes),
                                 max(b[2] for b in boxes), max(b[3] for b in boxes)) if boxes else (0, 0, 0, 0))

    wires = {net: Shapes() for net in nets}
    vias = {net: Shapes() for net in nets}
    counts = defaultdict(int)
    connections = {}
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not special:
        raise SystemExit(f"current: {path} has no SPECIALNETS section")
    for entry in special.group(1).split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-" or words[1] not in nets:
            continue
        net = words[1]
        position = 2
        while position < len(words) and words[position] == "(":
            close = words.index(")", position)
            if close == position + 3:
                connections[(words[position + 1], words[position + 2])] = net
            position = close + 1
        layer, width, points = None, 0, []
        while position < len(words):
            word = words[position]
            if word in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW") and position + 1 < len(words):
                layer = words[position + 1]
                width = int(words[position + 2]) if re.fullmatch(r"\d+", words[position + 2]) else 0
                points = []
                position += 3
                continue
            if word == "+" and position + 1 < len(words) and words[position + 1] == "RECT":
                rect_layer = words[position + 2]
                x0, y0, x1, y1 = (int(words[position + i]) for i in (4, 5, 8, 9))
                wires[net].add(rect_layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)), "rect")
                counts[(net, "rect")] += 1
                position += 11
                continue
            if word == "(":
                close = words.index(")", position)
                coordinates = words[position + 1:close]
                x = points[-1][0] if coordinates[0] == "*" else int(coordinates[0])
                y = points[-1][1] if coordinates[1] == "*" else int(coordinates[1])
                points.append((x, y))
                if len(points) >= 2 and width:
                    (xa, ya), (xb, yb) = points[-2], points[-1]
                    half = width / 2
                    box = (min(xa, xb) - half, min(ya, yb) - half, max(xa, xb) + half, max(ya, yb) + half)
                    wires[net].add(layer, box, "wire")
                    counts[(net, "wire")] += 1
                position = close + 1
                continue
            if word in via_defs and points:
                shape = via_defs[word]
                x, y = points[-1]
                box = tuple(value + (x, y)[index % 2] for index, value in enumerate(shape["extent"]))
                for metal in shape["layers"]:
                    vias[net].add(metal, box, (word, shape))
                counts[(net, "via")] += 1
            position += 1

    # Index the supply pins of macros and cells
    cells = Shapes()
    for name, master, x, y, orient in re.findall(r"^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)",
                                                  text, re.M):
        if master not in macro_pins:
            continue
        size_x, size_y, pins, is_macro = macro_pins[master]
        x, y = int(x), int(y)
        placed_pins = []
        for pin, layer, box in pins:
            net = connections.get((name, pin)) or connections.get(("*", pin))
            if net not in nets:
                continue
            placed_pins.append((net, layer, orient_box(box, orient, size_x * units, size_y * units, x, y, units)))
        if is_macro:
            for net, layer, placed in placed_pins:
                wires[net].add(layer, placed, "macro")
                counts[(net, "macro pin")] += 1
        elif placed_pins:
            turned = orient in ("W", "E", "FW", "FE")
            span = (size_y, size_x) if turned else (size_x, size_y)
            cells.add("cell", (x, y, x + span[0] * units, y + span[1] * units), placed_pins)
    return units, wires, vias, counts, cells


def orient_box(box, orient, width, height, x, y, units):
    x0, y0, x1, y1 = (value * units for value in box)
    corners = [(x0, y0), (x1, y1)]
    turned = []
    for px, py in corners:
        if orient == "N":
            point = (px, py)
        elif orient == "S":
            point = (width - px, height - py)
        elif orient == "FN":
            point = (width - px, py)
        elif orient == "FS":
            point = (px, height - py)
        elif orient == "W":
            point = (height - py, px)
        elif orient == "E":
            point = (py, width - px)
        elif orient == "FW":
            point = (py, px)
        elif orient == "FE":
            point = (height - py, width - px)
        else:
            raise SystemExit(f"current: unknown orientation {orient}")
        turned.append(point)
    (ax, ay), (bx, by) = turned
    return (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by))


def read_macro_pins(paths):
    """Supply pin rectangles of each macro and cell, in um"""
    macros = {}
    for path in paths:
        master, pin, use, layer, size, kind = None, None, None, None, (0.0, 0.0), None
        pins = []
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master, pins = words[1], []
                elif words[0] == "SIZE" and master:
                    size = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and master and not pin:
                    kind = words[1]
                elif words[0] == "PIN":
                    pin, use = words[1], None
                elif words[0] == "USE" and pin:
                    use = words[1]
                elif words[0] == "LAYER" and pin:
                    layer = words[1]
                elif words[0] == "RECT" and pin and use in ("POWER", "GROUND"):
                    pins.append((pin, layer, tuple(float(value) for value in words[1:5])))
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    macros[master] = (size[0], size[1], pins, kind == "BLOCK")
                    master = None
    return macros


def judge_net(net, path, units, wires, vias, cells, limits, min_widths, kinds, order, report):
    worst = {}
    unmatched = []
    off_shape = 0
    over = []
    rows = 0
    with open(path) as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if not header or len(header) < 7 or "Current" not in header[6]:
            raise SystemExit(f"current: {path} does not start with the expected header")
        for row in reader:
            if len(row) < 7:
                continue
            rows += 1
            layer_a, layer_b = row[0], row[3]
            point_a = (round(float(row[1]) * units), round(float(row[2]) * units))
            point_b = (round(float(row[4]) * units), round(float(row[5]) * units))
            amperes = abs(float(row[6]))
            if layer_a == layer_b:
                horizontal = abs(point_b[0] - point_a[0]) >= abs(point_b[1] - point_a[1])

                def across(box):
                    if point_a == point_b:
                        return min(box[2] - box[0], box[3] - box[1])
                    return box[3] - box[1] if horizontal else box[2] - box[0]

                # Take the width of the narrower end, each end on the widest shape that holds it. The solver sets
                # some nodes a little off the cells' pin shapes, so such an end takes the narrowest shape within
                # half a micron.
                ends = []
                for point in (point_a, point_b):
                    widths = []
                    for margin, pick in ((1, max), (units // 2, min)):
                        boxes = [box for box, _ in wires.at(layer_a, point, margin)]
                        boxes += [box for box, _ in vias.at(layer_a, point, margin)]
                        for box, placed_pins in cells.at("cell", point, margin):
                            boxes += [pin_box for pin_net, pin_layer, pin_box in placed_pins
                                      if pin_net == net and pin_layer == layer_a
                                      and pin_box[0] - margin <= point[0] <= pin_box[2] + margin
                                      and pin_box[1] - margin <= point[1] <= pin_box[3] + margin]
                        if boxes:
                            widths.append(pick(across(box) for box in boxes))
                            break
                    ends.append(widths[0] if widths else 0)
                if layer_a not in limits:
                    unmatched.append(row)
                    continue
                width_um = min(ends) / units
                if not width_um:
                    # Hold a node that no shape holds at the layer's minimum width, the worst it can be
                    if layer_a not in min_widths:
                        unmatched.append(row)
                        continue
                    width_um = min_widths[layer_a]
                    off_shape += 1
                limit = limit_for(limits[layer_a], width_um)
                density = 1000 * amperes / width_um
                key, text = layer_a, f"{1000 * amperes:.4g} mA over {width_um:g} um"
            else:
                pair = {layer_a, layer_b}
                found = []
                for point, layer in ((point_a, layer_a), (point_b, layer_b)):
                    for box, (name, shape) in vias.at(layer, point, units // 2):
                        if set(shape["layers"]) == pair:
                            centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
                            found.append((abs(centre[0] - point[0]) + abs(centre[1] - point[1]), name, shape))
                if not found:
                    unmatched.append(row)
                    continue
                _, name, shape = min(found, key=lambda item: item[0])
                cut = shape["cut"]
                if cut not in limits or not shape["cuts"]:
                    unmatched.append(row)
                    continue
                limit = limit_for(limits[cut], 0)
                density = 1000 * amperes / shape["cuts"]
                key, text = cut, f"{1000 * amperes:.4g} mA over {shape['cuts']} cuts of {name}"
            ratio = density / limit
            place = f"({point_a[0] / units:g}, {point_a[1] / units:g})"
            if key not in worst or ratio > worst[key][0]:
                worst[key] = (ratio, density, limit, text, place)
            if ratio > 1:
                over.append((ratio, key, text, place))

    print(f"current: {net}: {rows} segments and vias read from {path}, {off_shape} segments off the drawn shapes "
          f"held at the minimum width")
    unit = {True: "mA/um", False: "mA a cut"}
    for layer in order:
        if layer in worst:
            ratio, density, limit, text, place = worst[layer]
            metal = kinds.get(layer) == "ROUTING"
            print(f"current:   {layer:10s} {density:9.4f} of {limit:g} {unit[metal]} ({100 * ratio:5.1f}%), "
                  f"{text} at {place}")
    report[net] = {"rows": rows, "over": len(over), "unmatched": len(unmatched), "off_shape": off_shape,
                   "worst": {layer: {"density": round(values[1], 5), "limit": values[2], "ratio": round(values[0], 4),
                                     "at": values[4]} for layer, values in worst.items()}}
    faults = []
    for ratio, layer, text, place in sorted(over, reverse=True)[:10]:
        faults.append(f"{net} {layer} at {place}: {text}, {100 * ratio:.0f}% of the limit")
    if over:
        faults.append(f"{net}: {len(over)} segments or vias over their limit")
    if unmatched:
        sample = ", ".join(" ".join(row[:6]) for row in unmatched[:3])
        faults.append(f"{net}: {len(unmatched)} segments or vias match no supply shape of the layout, such as {sample}")
    if not rows:
        faults.append(f"{net}: {path} holds no segment")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir", required=True, help="folder with NET.current.csv for each supply net")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", default=[], help="cell and macro LEF with supply pins")
    parser.add_argument("--net", action="append", default=[])
    parser.add_argument("--report", help="the sign-off run's report.json, whose DEF must be this one")
    parser.add_argument("--json")
    args = parser.parse_args()
    nets = args.net or ["VDD", "VSS"]

    # Refuse a drop analysis that was made of another layout
    if args.report:
        if not os.path.isfile(args.report):
            print(f"current: FAIL {args.report} is missing; run the full sign-off first")
            print("CURRENT FAIL")
            return 1
        with open(args.report) as handle:
            analysed = json.load(handle).get("inputs", {}).get(args.def_file)
        with open(args.def_file, "rb") as handle:
            digest = hashlib.sha256(handle.read()).hexdigest()
        if analysed != digest:
            print(f"current: FAIL the sign-off run in {os.path.dirname(args.report)} analysed another {args.def_file} "
                  f"({analysed or 'none'} against {digest}); run the full sign-off again")
            print("CURRENT FAIL")
            return 1
        print(f"current: the sign-off run analysed this {args.def_file} (sha256 {digest[:12]})")

    missing = [net for net in nets if not os.path.isfile(os.path.join(args.ir, f"{net}.current.csv"))]
    if missing:
        for net in missing:
            print(f"current: FAIL {os.path.join(args.ir, net + '.current.csv')} is missing; run the full sign-off first")
        print("CURRENT FAIL")
        return 1

    layers, order, limits, lef_vias, min_widths = read_tech(args.tech_lef)
    print(f"current: limits from {args.tech_lef}: " + ", ".join(f"{layer} {limits[layer][0][1]:g}"
                                                              for layer in order if layer in limits))
    units, wires, vias, counts, cells = read_def(args.def_file, nets, layers, lef_vias, read_macro_pins(args.lef))
    for net in nets:
        print(f"current: {net}: " + ", ".join(f"{count} {kind}s" for (name, kind), count in sorted(counts.items())
                                               if name == net))
    report, faults = {}, []
    for net in nets:
        faults += judge_net(net, os.path.join(args.ir, f"{net}.current.csv"), units, wires[net], vias[net], cells,
                            limits, min_widths, layers, order, report)
    if args.json:
        with open(args.json, "w") as handle:
            json.dump(report, handle, indent=1)
    for fault in faults:
        print(f"current: FAIL {fault}")
    print("CURRENT FAIL" if faults else "CURRENT PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
