#!/usr/bin/env python3
"""Count the cells of a flat gate netlist: totals, flops, macros and the cells barred by the kit update."""

import argparse
import re
import sys
from collections import Counter

BANNED = ["sg13g2_dlygate4sd1_1", "sg13g2_dlygate4sd2_1", "sg13g2_dlygate4sd3_1", "sg13g2_a22oi_1", "sg13g2_a221oi_1"]


def read_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = float(words[1]) * float(words[3])
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--budget", type=float, default=5.0, help="banned cells allowed, percent of instances")
    args = parser.parse_args()
    with open(args.netlist) as handle:
        text = handle.read()
    cells = Counter(re.findall(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+\S+\s*\(", text, re.M))
    sizes = read_sizes(args.lef)
    total = sum(cells.values())
    macros = sum(n for c, n in cells.items() if c.startswith("RM_"))
    flops = sum(n for c, n in cells.items() if re.match(r"sg13g2_s?df", c))
    area = sum(sizes.get(c, 0.0) * n for c, n in cells.items())
    macro_area = sum(sizes.get(c, 0.0) * n for c, n in cells.items() if c.startswith("RM_"))
    print(f"instances {total}")
    print(f"macros {macros}")
    print(f"flops {flops}")
    if sizes:
        print(f"cell_area_um2 {area - macro_area:.0f}")
        print(f"macro_area_um2 {macro_area:.0f}")
    banned = 0
    for name in BANNED:
        banned += cells.get(name, 0)
        print(f"banned {name} {cells.get(name, 0)}")
    share = 100.0 * banned / total if total else 0.0
    print(f"banned_total {banned} ({share:.2f}% of instances, budget {args.budget:.0f}%)")
    return 0 if share <= args.budget else 1


if __name__ == "__main__":
    sys.exit(main())
