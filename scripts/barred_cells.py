#!/usr/bin/env python3
"""Cells barred by the kit update, and the outline of the routed layout"""

import argparse
import json
import re
import sys
from collections import Counter

BARRED = ["sg13g2_dlygate4sd1_1", "sg13g2_dlygate4sd2_1", "sg13g2_dlygate4sd3_1", "sg13g2_a22oi_1", "sg13g2_a221oi_1"]
PHYSICAL = re.compile(r"sg13g2_(fill|decap)_\d+$")


def netlist_cells(path):
    with open(path) as handle:
        text = handle.read()
    return Counter(re.findall(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+\S+\s*\(", text, re.M))


def def_cells(path):
    cells = Counter()
    inside = False
    declared = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                declared = int(line.split()[1])
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                words = line.split()
                if len(words) >= 3 and words[0] == "-":
                    cells[words[2]] += 1
    if declared is None:
        raise SystemExit(f"barred: {path} has no COMPONENTS section")
    if sum(cells.values()) != declared:
        raise SystemExit(f"barred: {path} declares {declared} components and lists {sum(cells.values())}")
    return cells


def judge(label, cells, budget):
    logic = {cell: count for cell, count in cells.items() if not PHYSICAL.match(cell)}
    total = sum(logic.values())
    barred = {cell: cells.get(cell, 0) for cell in BARRED}
    count = sum(barred.values())
    share = 100.0 * count / total if total else 100.0
    print(f"barred: {label}: {total} instances without fill and decap")
    for cell, found in barred.items():
        print(f"barred:   {cell:24s} {found:6d}")
    verdict = "pass" if total and share <= budget else "FAIL"
    print(f"barred: {label}: {count} barred cells, {share:.2f}% of instances (at most {budget:g}%): {verdict}")
    return verdict == "pass", {"instances": total, "barred": barred, "barred_pct": round(share, 3)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--outline", required=True, help="outline written from the routed database")
    parser.add_argument("--budget", type=float, default=5.0, help="percent of instances")
    parser.add_argument("--json")
    args = parser.parse_args()

    passed_netlist, netlist = judge("synthesized netlist", netlist_cells(args.netlist), args.budget)
    passed_def, routed = judge("routed DEF", def_cells(args.def_file), args.budget)

    with open(args.outline) as handle:
        outline = json.load(handle)
    die, core = outline["die_um"], outline["core_um"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = outline["cell_area_um2"] + outline["macro_area_um2"]
    utilization = 100.0 * used / core_area if core_area > 0 else 0.0
    print(f"outline: die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, "
          f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um at ({core[0]:g}, {core[1]:g})")
    print(f"outline: {outline['cells']} cells of {outline['cell_area_um2']:.0f} um2 and macros of "
          f"{outline['macro_area_um2']:.0f} um2 fill {utilization:.1f}% of the core")
    passed_outline = core_area > 0 and 0 < utilization <= 100

    if args.json:
        with open(args.json, "w") as handle:
            json.dump({"netlist": netlist, "routed": routed, "outline": outline,
                       "utilization_pct": round(utilization, 2)}, handle, indent=1)
    if passed_netlist and passed_def and passed_outline:
        print("BARRED PASS")
        return 0
    print("BARRED FAIL")
    return 1


if __name__ == "__main__":
    sys.exit(main())
