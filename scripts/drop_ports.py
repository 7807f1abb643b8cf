#!/usr/bin/env python3
"""Drop output ports from a flat Verilog netlist"""

import argparse
import re
import sys


def drop_ports(text, module, ports):
    start = re.search(r"\bmodule\s+" + re.escape(module) + r"\s*\(", text)
    if not start:
        raise SystemExit(f"drop_ports: module {module} not found")
    header_end = text.index(");", start.end())
    names = [name.strip() for name in text[start.end():header_end].split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        raise SystemExit(f"drop_ports: {module} has no port {', '.join(missing)}")
    kept = [name for name in names if name not in ports]
    header = text[:start.end()] + ",\n    ".join(kept) + text[header_end:]

    # Turn each dropped output into a wire, so that its drivers stay connected
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        header, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", header, count=1)
        if count != 1:
            raise SystemExit(f"drop_ports: {port} is not declared as an output of {module}")
    return header


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()
    with open(args.netlist) as handle:
        text = handle.read()
    with open(args.output, "w") as handle:
        handle.write(drop_ports(text, args.top, args.port))
    print(f"drop_ports: {', '.join(args.port)} dropped from {args.top}, written to {args.output}")


if __name__ == "__main__":
    sys.exit(main())
