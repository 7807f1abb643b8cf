#!/usr/bin/env python3
"""Kit-update ECO check"""

import argparse
import sys


def fail(message):
    print(f"eco-check: FAIL {message}")
    sys.exit(1)


# Take the standard cells by LEF class, leaving out spacers (fill, decap), antenna and tap cells
def logic_masters(paths):
    masters = set()
    for path in paths:
        master = None
        try:
            handle = open(path)
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        with handle:
            for line in handle:
                words = line.replace(";", " ; ").split()
                if words[:1] == ["MACRO"] and len(words) > 1:
                    master = words[1]
                elif master and words[:1] == ["CLASS"]:
                    if words[1:3] == ["CORE", ";"]:
                        masters.add(master)
                    master = None
    if not masters:
        fail(f"no standard cells in {' '.join(paths)}")
    return masters


# Read the name, master and location of each component
def components(path):
    cells = {}
    declared = None
    inside = False
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["COMPONENTS"]:
                declared = int(words[1])
                inside = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif inside and words[:1] == ["-"] and len(words) >= 3:
                place = None
                for status in ("PLACED", "FIXED", "COVER"):
                    if status in words:
                        at = words.index(status)
                        place = (int(words[at + 2]), int(words[at + 3]))
                cells[words[1]] = (words[2], place)
    if declared is None:
        fail(f"{path} has no COMPONENTS section")
    if len(cells) != declared:
        fail(f"{path} declares {declared} components and lists {len(cells)}")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="DEF of the signed-off base")
    parser.add_argument("--eco", required=True, help="DEF after the ECO")
    parser.add_argument("--banned", required=True, help="banned cells, one a line")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF")
    parser.add_argument("--min-kept", type=float, default=90.0, help="percent of base standard cells")
    args = parser.parse_args()

    with open(args.banned) as handle:
        banned = set(handle.read().split())
    if not banned:
        fail(f"{args.banned} lists no cells")
    masters = logic_masters(args.lef)
    base = components(args.base)
    eco = components(args.eco)
    print(f"eco-check: base {len(base)} components, ECO {len(eco)} components")

    # Count the banned instances
    found = {}
    for master, _ in eco.values():
        if master in banned:
            found[master] = found.get(master, 0) + 1
    for master, count in sorted(found.items()):
        print(f"eco-check:   {master:24s} {count:6d}")
    count = sum(found.values())
    banned_ok = count == 0
    print(f"eco-check: {count} banned instances in the ECO (0 allowed): {'pass' if banned_ok else 'FAIL'}")

    # Count the base standard cells kept with their name, master and location
    standard = {name: cell for name, cell in base.items() if cell[0] in masters}
    removed = sum(1 for name in standard if name not in eco)
    swapped = sum(1 for name, cell in standard.items() if name in eco and eco[name][0] != cell[0])
    moved = sum(1 for name, cell in standard.items() if name in eco and eco[name][0] == cell[0] and eco[name][1] != cell[1])
    kept = len(standard) - removed - swapped - moved
    share = 100.0 * kept / len(standard) if standard else 0.0
    print(f"eco-check: of {len(standard)} base standard cells, {removed} removed, {swapped} of another master, {moved} moved")
    kept_ok = bool(standard) and share >= args.min_kept
    print(f"eco-check: {kept} kept, {share:.2f}% (at least {args.min_kept:g}%): {'pass' if kept_ok else 'FAIL'}")

    if banned_ok and kept_ok:
        print("eco-check: PASS")
        return
    print("eco-check: FAIL")
    sys.exit(1)


if __name__ == "__main__":
    main()
