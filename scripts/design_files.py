#!/usr/bin/env python3
"""Print the RTL file list of a design description, one path a line, after its defines."""

import json
import sys


def main():
    path = sys.argv[1] if len(sys.argv) > 1 else "design.json"
    with open(path) as handle:
        design = json.load(handle)
    defines = design.get("defines") or {}
    if isinstance(defines, dict):
        defines = [f"{name}={value}" for name, value in defines.items()]
    for define in defines:
        print(f"+define+{define}")
    for folder in design.get("inc") or []:
        print(f"+incdir+{folder}")
    for name in design["files"]:
        print(name)


if __name__ == "__main__":
    main()
