"""Obstructions that follow a block's drawn metal, for KLayout's Python"""

import argparse
import math
import os
import re
import sys
import time

import klayout.db as kdb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from view_cover import GDS_LAYERS, Abstract, LefError, layer_indexes, read_gds, region_of  # noqa: E402


def read_tech(path, names):
    try:
        with open(path) as handle:
            text = re.sub(r"#[^\n]*", "", handle.read())
    except OSError as error:
        sys.exit(f"view obstruction: {path}: {error.strerror}")
    grid = re.search(r"^\s*MANUFACTURINGGRID\s+([\d.]+)\s*;", text, re.M)
    spacings = {}
    for name in names:
        body = re.search(rf"^\s*LAYER\s+{re.escape(name)}\s*$(.*?)^\s*END\s+{re.escape(name)}\s*$", text, re.M | re.S)
        if not body:
            sys.exit(f"view obstruction: {path} defines no layer {name}")
        plain = re.findall(r"^\s*SPACING\s+([\d.]+)\s*;", body.group(1), re.M)
        table = re.search(r"^\s*SPACINGTABLE\s+PARALLELRUNLENGTH(.*?);", body.group(1), re.M | re.S)
        if plain:
            spacings[name] = min(float(value) for value in plain)
        elif table:
            # Take the narrowest entry of a width table, the first value of its first WIDTH row
            spacings[name] = float(table.group(1).split("WIDTH")[1].split()[1])
        else:
            sys.exit(f"view obstruction: layer {name} of {path} has no SPACING")
    return (float(grid.group(1)) if grid else None), spacings


def grid_rectangles(region, grid):
    # Cover each trapezoid with its box rounded outward to the grid, so that 45 degree edges stay covered too
    boxes = kdb.Region()
    for polygon in region.each_merged():
        for part in polygon.decompose_trapezoids():
            box = part.bbox()
            boxes.insert(kdb.Box(math.floor(box.left / grid) * grid, math.floor(box.bottom / grid) * grid,
                                 math.ceil(box.right / grid) * grid, math.ceil(box.top / grid) * grid))
    return boxes.merged()


def rectangles(region):
    # Cut the merged shapes into slabs both ways and keep the fewer
    best = None
    for mode in (kdb.Polygon.TD_htrapezoids, kdb.Polygon.TD_vtrapezoids):
        parts = [part for polygon in region.each_merged() for part in polygon.decompose_trapezoids(mode)]
        if not all(part.is_box() for part in parts):
            sys.exit("view obstruction: obstruction is not rectilinear after rounding to the grid")
        if best is None or len(parts) < len(best):
            best = [part.bbox() for part in parts]
    return sorted(best, key=lambda box: (box.left, box.bottom))


def number(value, digits):
    return f"{value:.{digits}f}".rstrip("0").rstrip(".") if digits else f"{value:.0f}"


def layer_text(name, boxes, dbu, digits):
    if not boxes:
        return ""
    lines = [f"    LAYER {name} ;\n"]
    for box in boxes:
        values = (box.left, box.bottom, box.right, box.top)
        lines.append(f"     RECT  {' '.join(number(value * dbu, digits) for value in values)} ;\n")
    return "".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--follow", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    started = time.time()

    # Read the abstract, the technology and the layout
    unknown = [name for name in args.follow if name not in GDS_LAYERS]
    if unknown:
        sys.exit(f"view obstruction: no GDS layer number for {' '.join(unknown)}")
    try:
        abstract = Abstract(args.lef)
    except LefError as error:
        sys.exit(f"view obstruction: {error}")
    if len(abstract.obs_sections) != 1:
        sys.exit(f"view obstruction: {args.lef} has {len(abstract.obs_sections)} OBS sections, not one")
    if not abstract.size:
        sys.exit(f"view obstruction: {args.lef} gives no SIZE")
    grid_um, spacings = read_tech(args.tech_lef, args.follow)
    try:
        layout, top = read_gds(args.gds, abstract.macros[0])
    except LefError as error:
        sys.exit(f"view obstruction: {error}")
    dbu = layout.dbu
    if not grid_um and not abstract.units:
        sys.exit(f"view obstruction: neither {args.tech_lef} nor {args.lef} gives a grid")
    if not grid_um:
        grid_um = 1.0 / abstract.units
    grid = round(grid_um / dbu)
    if grid < 1 or abs(grid * dbu - grid_um) > 1e-9:
        sys.exit(f"view obstruction: grid {grid_um} um is no whole number of GDS units of {dbu} um")
    outline = kdb.Region(kdb.DBox(0, 0, *abstract.size).to_itype(dbu))
    digits = round(math.log10(abstract.units)) if abstract.units else 3
    print(f"view obstruction: macro {abstract.macros[0]}, outline {abstract.size[0]} by {abstract.size[1]} um, "
          f"grid {grid_um} um, GDS read in {time.time() - started:.1f} s", flush=True)

    # Compute the obstruction of each followed layer
    written = {}
    for name in args.follow:
        begun = time.time()
        indexes = layer_indexes(layout, GDS_LAYERS[name])
        drawn = kdb.Region(kdb.RecursiveShapeIterator(layout, top, indexes))
        count = drawn.count()
        if not count:
            print(f"{name}: warning, no shapes on GDS layer {GDS_LAYERS[name]}, so no obstruction", flush=True)
        drawn.merge()
        pins = region_of(abstract.pins.get(name, []), dbu)
        subtracted = (drawn & pins).area() * dbu * dbu
        halo = round(spacings[name] / dbu)
        grown = (drawn - pins).sized(halo)
        obstruction = grid_rectangles(grown, grid) & outline
        boxes = rectangles(obstruction)
        written[name] = boxes
        share = obstruction.area() / outline.area()
        free = (outline - obstruction - pins).area() / outline.area()
        over_pins = (obstruction & pins).area() * dbu * dbu
        print(f"{name}: {count} drawn shapes, {subtracted:.1f} um2 of pins subtracted, grown by {spacings[name]} um, "
              f"{len(boxes)} obstruction rectangles, {share:.2%} of the outline obstructed, {free:.2%} left free "
              f"({time.time() - begun:.1f} s)", flush=True)
        # Warn of obstruction over pins, which grows from drawn metal that abuts a pin
        if over_pins:
            print(f"{name}: warning, {over_pins:.3f} um2 of the obstruction lies over pins", flush=True)

    # Rewrite the OBS section with the followed layers replaced
    text = abstract.text
    section, section_end = abstract.obs_sections[0]

    def line_start(offset):
        return text.rfind("\n", 0, offset) + 1

    if any(text[line_start(offset):offset].strip() for offset in [entry.start for entry in section] + [section_end]):
        sys.exit(f"view obstruction: OBS of {args.lef} does not begin each LAYER and its END on a line of their own")
    parts, placed = [], set()
    for entry in section:
        if entry.layer not in written:
            parts.append(text[line_start(entry.start):line_start(entry.end)])
        elif entry.layer not in placed:
            parts.append(layer_text(entry.layer, written[entry.layer], dbu, digits))
            placed.add(entry.layer)
    parts += [layer_text(name, written[name], dbu, digits) for name in args.follow if name not in placed]
    start, end = line_start(section[0].start if section else section_end), line_start(section_end)
    try:
        with open(args.out, "w") as handle:
            handle.write(text[:start] + "".join(parts) + text[end:])
    except OSError as error:
        sys.exit(f"view obstruction: {args.out}: {error.strerror}")
    print(f"view obstruction: wrote {args.out} ({time.time() - started:.1f} s)")


if __name__ == "__main__":
    main()
