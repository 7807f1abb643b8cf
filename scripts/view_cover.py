"""Coverage of a block's GDS by its LEF abstract, for KLayout's Python"""

import argparse
import json
import re
import sys
import time

import klayout.db as kdb

# GDS layer numbers of the kit's layer map
GDS_LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
TEXT_DATATYPE = 25


class LefError(Exception):
    pass


class Entry:
    """One LAYER statement of a geometry section and the shapes under it"""

    def __init__(self, layer, start):
        self.layer = layer
        self.start = start
        self.end = None
        self.shapes = []


class Abstract:
    """The one macro of a LEF: size, pin and obstruction shapes in microns"""

    def __init__(self, path):
        self.path = path
        try:
            with open(path) as handle:
                self.text = handle.read()
        except OSError as error:
            raise LefError(f"{path}: {error.strerror}")
        self.tokens = [(match.group(), match.start()) for match in re.finditer(r'"[^"]*"|#[^\n]*|;|[^\s;"]+', self.text)
                       if not match.group().startswith("#")]
        self.at = 0
        self.units = None
        self.macros = []
        self.size = None
        self.pins = {}
        self.obs_sections = []
        try:
            self.read()
        except (ValueError, IndexError):
            self.fail(f"malformed statement at line {self.text.count(chr(10), 0, self.tokens[self.at - 1][1]) + 1}")

    def fail(self, message):
        raise LefError(f"{self.path}: {message}")

    def next(self):
        if self.at >= len(self.tokens):
            self.fail("ends inside a statement")
        word, offset = self.tokens[self.at]
        self.at += 1
        return word, offset

    def statement(self):
        words = []
        while True:
            word, _ = self.next()
            if word == ";":
                return words
            words.append(word)

    def skip_block(self, name):
        while self.next()[0] != "END" or self.next()[0] != name:
            pass

    def read(self):
        while self.at < len(self.tokens):
            word, _ = self.next()
            if word == "MACRO":
                self.read_macro(self.next()[0])
            elif word == "UNITS":
                while (word := self.next()[0]) != "END":
                    words = [word] + self.statement()
                    if words[:2] == ["DATABASE", "MICRONS"]:
                        self.units = int(words[2])
                self.next()
            elif word in ("PROPERTYDEFINITIONS", "LAYER", "VIA", "VIARULE", "SITE", "NONDEFAULTRULE"):
                self.skip_block(word if word == "PROPERTYDEFINITIONS" else self.next()[0])
            elif word == "END":
                self.next()
            else:
                self.statement()
        if len(self.macros) != 1:
            self.fail(f"holds {len(self.macros)} macros, not one")

    def read_macro(self, name):
        self.macros.append(name)
        while True:
            word, _ = self.next()
            if word == "END":
                if self.next()[0] != name:
                    self.fail(f"macro {name} does not end with END {name}")
                return
            if word == "PIN":
                self.read_pin(self.next()[0])
            elif word == "OBS":
                self.obs_sections.append(self.read_geometry(f"OBS of {name}"))
            elif word == "DENSITY":
                while self.next()[0] != "END":
                    pass
            else:
                words = self.statement()
                if word == "SIZE":
                    self.size = (float(words[0]), float(words[2]))
                # Refuse offsets between the LEF and the GDS, which this check does not apply
                offset = words[:2] if word == "ORIGIN" else words[1:3] if word == "FOREIGN" else []
                if any(float(value) != 0 for value in offset):
                    self.fail(f"{word} {' '.join(words)} offsets the macro, which this check does not take")

    def read_pin(self, name):
        while True:
            word, _ = self.next()
            if word == "END":
                if self.next()[0] != name:
                    self.fail(f"pin {name} does not end with END {name}")
                return
            if word == "PORT":
                for entry in self.read_geometry(f"pin {name}")[0]:
                    self.pins.setdefault(entry.layer, []).extend(entry.shapes)
            else:
                self.statement()

    def read_geometry(self, place):
        entries = []
        while True:
            word, offset = self.next()
            if word == "END":
                if entries:
                    entries[-1].end = offset
                return entries, offset
            words = self.statement()
            if word == "LAYER":
                if entries:
                    entries[-1].end = offset
                entries.append(Entry(words[0], offset))
            elif word in ("RECT", "POLYGON"):
                if not entries:
                    self.fail(f"{place} has a {word} before any LAYER")
                if "ITERATE" in words:
                    self.fail(f"{place} has an ITERATE {word}, which this check does not take")
                if words[:1] == ["MASK"]:
                    words = words[2:]
                values = [float(value) for value in words]
                points = [kdb.DPoint(values[index], values[index + 1]) for index in range(0, len(values) - 1, 2)]
                if word == "RECT":
                    entries[-1].shapes.append(kdb.DPolygon(kdb.DBox(points[0], points[1])))
                else:
                    entries[-1].shapes.append(kdb.DPolygon(points))
            elif word not in ("WIDTH", "CLASS"):
                self.fail(f"{place} has {word} geometry, which this check does not take")

    def obstructions(self):
        found = {}
        for entries, _ in self.obs_sections:
            for entry in entries:
                found.setdefault(entry.layer, []).extend(entry.shapes)
        return found


def read_gds(path, macro):
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise LefError(f"{path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise LefError(f"{path}: holds {len(tops)} top cells, not one")
    # Compare the shapes of a misnamed top cell all the same, since the GDS check judges the name
    if tops[0].name != macro:
        print(f"view cover: top cell {tops[0].name} is not the LEF macro {macro}, its shapes are checked all the same")
    return layout, tops[0]


def layer_indexes(layout, number):
    return [index for index in layout.layer_indexes()
            if layout.get_info(index).layer == number and layout.get_info(index).datatype != TEXT_DATATYPE]


def flat_count(layout, top, indexes):
    # Count each cell's own shapes, then weigh them by the cell's flat placements
    placed = {top.cell_index(): 1}
    for cell_index in layout.each_cell_top_down():
        times = placed.get(cell_index, 0)
        if times:
            for instance in layout.cell(cell_index).each_inst():
                placed[instance.cell_index] = placed.get(instance.cell_index, 0) + times * instance.size()
    total = 0
    for cell_index, times in placed.items():
        shapes = layout.cell(cell_index).shapes
        total += times * sum(sum(1 for _ in shapes(index).each(kdb.Shapes.SRegions)) for index in indexes)
    return total


def region_of(polygons, dbu):
    region = kdb.Region()
    for polygon in polygons:
        region.insert(polygon.to_itype(dbu))
    region.merge()
    return region


def check_layer(layout, top, name, cover, threads):
    indexes = layer_indexes(layout, GDS_LAYERS[name])
    found = {"shapes": flat_count(layout, top, indexes), "read_um2": 0.0, "uncovered_um2": 0.0, "first": None}
    if not found["shapes"]:
        return found
    dbu = layout.dbu

    # Measure the merged area hierarchically
    store = kdb.DeepShapeStore()
    store.threads = threads
    drawn = kdb.Region(kdb.RecursiveShapeIterator(layout, top, indexes), store)
    found["read_um2"] = drawn.area() * dbu * dbu
    del drawn, store

    # Take only shapes whose box reaches outside the cover, so that cells under a whole-layer obstruction are skipped
    frame = top.bbox() + cover.bbox()
    free = kdb.Region(frame.enlarged(1, 1)) - cover
    candidates = kdb.Region(kdb.RecursiveShapeIterator(layout, top, indexes, free, False))
    uncovered = candidates - cover
    if not uncovered.is_empty():
        found["uncovered_um2"] = uncovered.area() * dbu * dbu
        first = min((point.y, point.x) for polygon in uncovered.each() for point in polygon.each_point_hull())
        found["first"] = [first[1] * dbu, first[0] * dbu]
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layers", nargs="+", choices=list(GDS_LAYERS), default=list(GDS_LAYERS))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--json", action="store_true")
    args = parser.parse_args()
    started = time.time()

    # Read the abstract and the layout
    try:
        abstract = Abstract(args.lef)
        print(f"view cover: LEF {args.lef}, macro {abstract.macros[0]}, {len(abstract.pins)} pin layers, "
              f"{len(abstract.obstructions())} obstruction layers", flush=True)
        layout, top = read_gds(args.gds, abstract.macros[0])
    except LefError as error:
        print(f"view cover: cannot read: {error}", file=sys.stderr)
        sys.exit(2)
    print(f"view cover: GDS {args.gds}, {layout.cells()} cells, read in {time.time() - started:.1f} s", flush=True)

    # Check each layer
    results, failed, empty = {}, [], []
    obstructions = abstract.obstructions()
    for name in args.layers:
        begun = time.time()
        shapes = abstract.pins.get(name, []) + obstructions.get(name, [])
        found = check_layer(layout, top, name, region_of(shapes, layout.dbu), args.threads)
        results[name] = {key: found[key] for key in ("shapes", "uncovered_um2", "first")}
        if not found["shapes"]:
            empty.append(name)
            print(f"{name}: no shapes read from GDS layer {GDS_LAYERS[name]}, nothing checked", flush=True)
            continue
        lef_note = "" if shapes else ", no pin or obstruction shape in the LEF"
        print(f"{name}: {found['shapes']} shapes, {found['read_um2']:.1f} um2 read, "
              f"{found['uncovered_um2']:.3f} um2 uncovered{lef_note} ({time.time() - begun:.1f} s)", flush=True)
        if found["first"]:
            failed.append(name)
            x, y = found["first"]
            print(f"FAIL {name}: {found['uncovered_um2']:.3f} um2 of the GDS outside the LEF's pins and obstructions, "
                  f"first at ({x:.3f}, {y:.3f})", flush=True)

    # Report the verdict, and refuse a layout with none of the layers drawn, which is no layout of this block
    empty_note = f", no shapes on {' '.join(empty)}" if empty else ""
    if len(empty) == len(args.layers):
        print(f"view cover: cannot check, no shapes on any of {' '.join(args.layers)} in {args.gds}")
        if args.json:
            print(json.dumps(results))
        sys.exit(2)
    if failed:
        print(f"view cover: FAIL on {' '.join(failed)}{empty_note} ({time.time() - started:.1f} s)")
    else:
        checked = len(args.layers) - len(empty)
        print(f"view cover: PASS, {checked} of {len(args.layers)} layers covered{empty_note} "
              f"({time.time() - started:.1f} s)")
    if args.json:
        print(json.dumps(results))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
