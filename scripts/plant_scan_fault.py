#!/usr/bin/env python3
"""Copy a netlist with the scan data pin of one flop taken from another flop's scan source"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--flop", type=int, default=1000, help="index of the flop to rewire, in file order")
    parser.add_argument("--source", type=int, default=5000, help="index of the flop whose scan source it takes")
    args = parser.parse_args()
    with open(args.netlist) as handle:
        text = handle.read()
    pins = list(re.finditer(r"\.SCD\((\\\S+ |[^()\s]+)\s*\)", text))
    if len(pins) <= max(args.flop, args.source):
        raise SystemExit(f"plant: the netlist has {len(pins)} scan data pins")
    target, source = pins[args.flop], pins[args.source]
    if target.group(1).strip() == source.group(1).strip():
        raise SystemExit("plant: both flops already share a scan source")
    owner = re.findall(r"^\s*\w+\s+(\\\S+|\S+)\s*\(", text[:target.start()], re.M)[-1]
    text = text[:target.start(1)] + source.group(1) + text[target.end(1):]
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"plant: SCD of {owner} now takes {source.group(1).strip()} in place of {target.group(1).strip()}")


if __name__ == "__main__":
    sys.exit(main())
