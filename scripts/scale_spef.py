#!/usr/bin/env python3
"""Copy of a SPEF with every capacitance scaled, for the maximum and minimum RC corners"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef")
    parser.add_argument("out")
    parser.add_argument("--cap", type=float, required=True, help="factor on ground and coupling capacitance")
    args = parser.parse_args()

    nets = 0
    caps = 0
    section = None
    with open(args.spef) as source, open(args.out, "w") as target:
        for line in source:
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3:
                    sys.exit(f"scale spef: cannot read: {line.rstrip()}")
                line = f"*D_NET {fields[1]} {float(fields[2]) * args.cap:.6g}\n"
                nets += 1
                section = None
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES") or line.startswith("*CONN") or line.startswith("*END"):
                section = None
            elif section == "cap" and line.strip():
                fields = line.split()
                if len(fields) not in (3, 4) or not re.fullmatch(r"[-+0-9.eE]+", fields[-1]):
                    sys.exit(f"scale spef: cannot read a capacitance: {line.rstrip()}")
                fields[-1] = f"{float(fields[-1]) * args.cap:.6g}"
                line = " ".join(fields) + "\n"
                caps += 1
            target.write(line)
    if not nets or not caps:
        sys.exit(f"scale spef: {args.spef} holds {nets} nets and {caps} capacitances")
    print(f"scale spef: {nets} nets, {caps} capacitances times {args.cap:g} into {args.out}")


if __name__ == "__main__":
    main()
