"""Broken copies of good hand-off views, for the load-back's bad case"""

import argparse
import re
import sys


# Copy a Liberty file without one pin group of the cell
def drop_pin(source, target, pin):
    text = open(source).read()
    start = text.find(f'\n    pin("{pin}") {{')
    if start < 0:
        sys.exit(f"view break: no pin {pin} in {source}")
    end = re.compile(r'\n    (pin|bus)\(|\n  \}').search(text, start + 1)
    if not end:
        sys.exit(f"view break: pin {pin} does not end in {source}")
    open(target, "w").write(text[:start] + text[end.start():])
    print(f"view break: {target} lacks pin {pin}")


# Copy a GDS with its top cell renamed
def rename_top(source, target, name):
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(source)
    top = layout.top_cell()
    old = top.name
    top.name = name
    layout.write(target)
    print(f"view break: {target} has top cell {name} in place of {old}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", nargs=2, metavar=("GOOD", "BROKEN"))
    parser.add_argument("--drop-pin")
    parser.add_argument("--gds", nargs=2, metavar=("GOOD", "BROKEN"))
    parser.add_argument("--top-name")
    args = parser.parse_args()
    if args.liberty:
        drop_pin(*args.liberty, args.drop_pin)
    if args.gds:
        rename_top(*args.gds, args.top_name)


if __name__ == "__main__":
    main()
