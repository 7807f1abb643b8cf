#!/usr/bin/env python3
"""Print the RTL file list of design.json, one path a line."""

import json
import sys


def main():
    path = sys.argv[1] if len(sys.argv) > 1 else "design.json"
    with open(path) as handle:
        design = json.load(handle)
    for folder in design.get("inc") or []:
        print(f"+incdir+{folder}")
    for name in design["files"]:
        print(name)


if __name__ == "__main__":
    main()
