#!/usr/bin/env python3
"""design.json of a patched copy, with every path taken from the project's root"""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="the copy's design.json")
    parser.add_argument("--prefix", required=True, help="the copy's folder, from the project's root")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    with open(args.source) as handle:
        design = json.load(handle)

    # Point every file of the design, its bench, data and model into the copy; the specification is the project's
    prefix = args.prefix.rstrip("/") + "/"
    design["files"] = [prefix + name for name in design["files"]]
    design["inc"] = [prefix + name for name in design.get("inc") or []]
    bench = design["bench"]
    bench["files"] = [prefix + name for name in bench["files"]]
    bench["inc"] = [prefix + name for name in bench.get("inc") or []]
    bench["data"] = [prefix + name for name in bench.get("data") or []]
    if design.get("model"):
        design["model"] = prefix + design["model"]
    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"design copy: {len(design['files'])} RTL files and {len(bench['files'])} bench files under {prefix}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
