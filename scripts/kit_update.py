#!/usr/bin/env python3
"""Kit update copies"""

import argparse
import os
import re
import sys

SCALE = 1.12
RAISED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
HEADER = "# Written by scripts/kit_update.py from {source}, wire capacitance of {layers} times {scale:g}"


def scaled(text, scale):
    value = float(text) * scale
    return f"{value:.6g}" if "e" not in text.lower() else f"{value:.6E}"


def fail(message):
    print(f"kit-update: FAIL {message}")
    sys.exit(1)


# Raise the area and edge capacitance of each named layer in the technology LEF
def update_lef(source, target, layers, scale):
    edited = {layer: 0 for layer in layers}
    routing = []
    layer = None
    kind = None
    lines = []
    with open(source) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2 and words[0] == "LAYER" and layer is None:
                layer, kind = words[1], None
            elif layer and len(words) >= 2 and words[0] == "END" and words[1] == layer:
                layer = None
            elif layer and len(words) >= 2 and words[0] == "TYPE":
                kind = words[1].rstrip(";")
                if kind == "ROUTING":
                    routing.append(layer)
            elif layer in edited:
                match = re.match(r"(\s*CAPACITANCE\s+CPERSQDIST\s+|\s*EDGECAPACITANCE\s+)(\S+)(\s*;.*)$", line.rstrip("\n"))
                if match:
                    line = match.group(1) + scaled(match.group(2), scale) + match.group(3) + "\n"
                    edited[layer] += 1
            lines.append(line)
    header = HEADER.format(source=os.path.basename(source), layers=" ".join(layers), scale=scale)
    with open(target, "w") as handle:
        handle.write(header + "\n")
        handle.writelines(lines)
    for name, count in edited.items():
        print(f"kit-update: {target}: {name} {count} capacitance values raised")
        if count != 2:
            fail(f"{target}: {name} has {count} capacitance values raised, 2 expected")
    return routing


# Raise the coupling and ground capacitance of wires on the named layers in the extraction rules, keeping resistance
def update_rules(source, target, levels, count, scale):
    edited = {level: 0 for level in levels}
    kept = 0
    level = None
    section = None
    inside = False
    lines = []
    with open(source) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["LayerCount"] and int(words[1]) != count:
                fail(f"{source}: {words[1]} layers, the technology LEF routes on {count}")
            elif len(words) >= 3 and words[0] == "Metal" and not inside:
                level, section = int(words[1]), words[2]
            elif words[:1] == ["DIST"]:
                inside = True
            elif words[:2] == ["END", "DIST"]:
                inside = False
            elif inside and len(words) == 4 and section != "RESOVER":
                if level in edited:
                    distance, coupling, ground, resistance = words
                    for value in (coupling, ground):
                        if float(value) != 0.0:
                            edited[level] += 1
                    line = f"{distance} {scaled(coupling, scale)} {scaled(ground, scale)} {resistance}\n"
                else:
                    kept += 1
            lines.append(line)
    with open(target, "w") as handle:
        handle.writelines(lines)
    for number, count in edited.items():
        print(f"kit-update: {target}: {levels[number]} (level {number}) {count} capacitance values raised")
        if count == 0:
            fail(f"{target}: no capacitance of {levels[number]} raised")
    print(f"kit-update: {target}: {kept} table rows of other layers kept")


# Raise the flow's layer RC of each named layer and of the mean signal and clock wire
def update_layer_rc(source, target, layers, scale):
    edited = {}
    lines = []
    pattern = re.compile(r"(-capacitance\s+)(\S+)")
    with open(source) as handle:
        for line in handle:
            words = line.split()
            key = None
            if words[:1] == ["set_layer_rc"] and "-layer" in words:
                name = words[words.index("-layer") + 1]
                if name in layers:
                    key = name
            elif words[:1] == ["set_wire_rc"] and ("-signal" in words or "-clock" in words):
                key = "signal wire" if "-signal" in words else "clock wire"
            if key:
                line, count = pattern.subn(lambda match: match.group(1) + scaled(match.group(2), scale), line)
                if count != 1:
                    fail(f"{source}: no capacitance on the line of {key}")
                edited[key] = edited.get(key, 0) + 1
            lines.append(line)
    missing = [layer for layer in layers if layer not in edited]
    header = HEADER.format(source=os.path.basename(source), layers=" ".join(layers), scale=scale)
    with open(target, "w") as handle:
        handle.write(header + "\n")
        if missing:
            handle.write(f"# No line for {' '.join(missing)}, which keeps the raised value of the technology LEF\n")
        handle.writelines(lines)
    for key, count in edited.items():
        print(f"kit-update: {target}: {key} capacitance raised")
    if not any(layer in edited for layer in layers):
        fail(f"{target}: no layer capacitance raised")
    for layer in missing:
        print(f"kit-update: {target}: {layer} has no line here, so the raised LEF value holds")
    return missing


# Find the banned cells: every delay cell, and the smallest drive of each AOI and OAI cell with more than three inputs
def banned_cells(liberty):
    with open(liberty) as handle:
        text = handle.read()
    cells = {}
    for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M):
        cells[match.group(1)] = match.end()
    starts = sorted(cells.values()) + [len(text)]
    inputs = {}
    for name, start in cells.items():
        end = starts[starts.index(start) + 1]
        body = text[start:end]
        pins = re.findall(r"pin\s*\(\s*\"?\w+\"?\s*\)\s*\{[^{}]*?direction\s*:\s*\"?input", body)
        inputs[name] = len(pins)
    delay = sorted(name for name in cells if re.match(r"\w+_dly\w*_\d+$", name))
    complex_gates = {}
    for name in cells:
        match = re.match(r"(\w+_(?:a\d+oi|o\d+ai))_(\d+)$", name)
        if match and inputs[name] > 3:
            base, drive = match.group(1), int(match.group(2))
            if base not in complex_gates or drive < complex_gates[base][0]:
                complex_gates[base] = (drive, name)
    smallest = sorted(name for _, name in complex_gates.values())
    for name in delay:
        print(f"kit-update: banned {name} (delay cell)")
    for name in smallest:
        print(f"kit-update: banned {name} (smallest drive, {inputs[name]} inputs)")
    if not delay or not smallest:
        fail(f"{liberty}: the rule finds {len(delay)} delay cells and {len(smallest)} complex gates")
    return delay + smallest


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--rules", required=True, help="extraction rules")
    parser.add_argument("--layer-rc", required=True, help="the platform's layer RC script")
    parser.add_argument("--liberty", required=True, help="any corner of the cell library")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    routing = update_lef(args.tech_lef, os.path.join(args.out, os.path.basename(args.tech_lef)), RAISED_LAYERS, SCALE)
    levels = {number: name for number, name in enumerate(routing, 1) if name in RAISED_LAYERS}
    if len(levels) != len(RAISED_LAYERS):
        fail(f"{args.tech_lef}: routing layers {routing} lack some of {RAISED_LAYERS}")
    update_rules(args.rules, os.path.join(args.out, os.path.basename(args.rules)), levels, len(routing), SCALE)
    update_layer_rc(args.layer_rc, os.path.join(args.out, os.path.basename(args.layer_rc)), RAISED_LAYERS, SCALE)

    banned = banned_cells(args.liberty)
    with open(os.path.join(args.out, "banned_cells.txt"), "w") as handle:
        handle.write("\n".join(banned) + "\n")
    print(f"kit-update: {len(banned)} banned cells, copies in {args.out}")


if __name__ == "__main__":
    main()
