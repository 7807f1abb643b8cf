#!/usr/bin/env python3
"""Hold the two-lane block's netlist, routed DEFs and GDS digests to a release's sums."""

import argparse
import sys


def read_sums(path, build=None):
    """SHA-256 by file, in the form that make layout-sums writes, with the build folder named build"""
    sums = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            words = line.split()
            if len(words) < 2 or len(words[0]) != 64:
                raise ValueError(f"{path} line {number} is not a sum: {line}")
            name = words[1]
            if build and name.startswith(build.rstrip("/") + "/"):
                name = "build/" + name[len(build.rstrip("/")) + 1:]
            sums[name] = words[0]
    return sums


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="the release's sums")
    parser.add_argument("--sums", required=True, help="the sums just written")
    parser.add_argument("--build", help="the build folder of the sums just written, where it is not build")
    args = parser.parse_args()
    try:
        reference = read_sums(args.reference)
        built = read_sums(args.sums, args.build)
    except (OSError, ValueError) as error:
        print(f"layout sums: FAIL cannot compare: {error}")
        return 1
    if not reference:
        print(f"layout sums: FAIL {args.reference} holds no sums")
        return 1

    # Compare every file of the release, and refuse a file that the release does not list
    failed = 0
    for name, digest in reference.items():
        got = built.get(name)
        if got is None:
            print(f"layout sums: FAIL {name} was not summed")
            failed += 1
        elif got != digest:
            print(f"layout sums: FAIL {name} is {got[:16]}..., the release's is {digest[:16]}...")
            failed += 1
        else:
            print(f"layout sums: ok {name} {digest[:16]}...")
    for name in built:
        if name not in reference:
            print(f"layout sums: FAIL {name} is not among the release's files")
            failed += 1
    print("layout sums: PASS, equal to the release" if not failed else f"layout sums: FAIL, {failed} differ")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
