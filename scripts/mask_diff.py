"""Layer-by-layer difference of two GDS files of one block, for KLayout's Python"""

import argparse
import json
import re
import sys
import time

import klayout.db as kdb


def log(message):
    print(f"masks: {message}", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="GDS of the start database")
    parser.add_argument("--after", required=True, help="GDS of the changed database")
    parser.add_argument("--top", required=True)
    parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument("--may-change", nargs="+", required=True, help="layer names that the change may redraw")
    parser.add_argument("--json", help="figures out")
    args = parser.parse_args()

    # Name each layer and datatype from the kit's layer properties
    names = {}
    text = open(args.layers).read()
    for name, layer, datatype in re.findall(r"<name>([^<.]+)\.[^<]*</name>.*?<source>(\d+)/(\d+)", text, re.S):
        names.setdefault((int(layer), int(datatype)), name)

    layouts = []
    for path in (args.before, args.after):
        layout = kdb.Layout()
        layout.read(path)
        if layout.cell(args.top) is None:
            log(f"FAIL {path} has no top cell {args.top}")
            return 1
        layouts.append(layout)
    before, after = layouts
    keys = sorted({(info.layer, info.datatype) for layout in layouts for info in layout.layer_infos()})

    # Compare each layer of the flattened layouts, by XOR of deep regions
    store = kdb.DeepShapeStore()
    store.threads = 4
    results = {}
    failed = []
    for key in keys:
        start = time.time()
        regions = []
        for layout in layouts:
            index = layout.find_layer(kdb.LayerInfo(*key))
            if index is None:
                regions.append(kdb.Region())
            else:
                regions.append(kdb.Region(layout.cell(args.top).begin_shapes_rec(index), store))
        difference = regions[0] ^ regions[1]
        area = difference.area() / (before.dbu ** -2)
        count = difference.count()
        name = f"{names.get(key, 'layer')} {key[0]}/{key[1]}"
        results[name] = {"layer": list(key), "shapes": count, "area_um2": round(area, 4)}
        state = "changed" if count else "same"
        log(f"{name:22s} {key[0]:3d}/{key[1]:<3d} {state:8s} {count:6d} shapes, {area:12.4f} um2 ({time.time() - start:.1f} s)")
        if count and name.split()[0] not in args.may_change:
            failed.append(name)

    changed = sorted(name for name, result in results.items() if result["shapes"])
    held = sorted(name for name, result in results.items() if not result["shapes"])
    log(f"{len(changed)} of {len(results)} layers changed: {', '.join(changed) or 'none'}")
    log(f"held: {', '.join(held)}")
    if args.json:
        with open(args.json, "w") as handle:
            json.dump({"layers": results, "changed": changed, "held": held, "failed": failed}, handle, indent=1)
    if failed:
        log(f"FAIL layers that must hold changed: {', '.join(failed)}")
        return 1
    log("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
