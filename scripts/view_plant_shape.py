"""Copy of a GDS with one rectangle planted in its top cell, for KLayout's Python"""

import argparse
import os
import sys

import klayout.db as kdb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from view_cover import GDS_LAYERS  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--add-shape", nargs=5, required=True, metavar=("LAYER", "X1", "Y1", "X2", "Y2"))
    args = parser.parse_args()
    name, *corners = args.add_shape
    if name not in GDS_LAYERS:
        sys.exit(f"view plant shape: no GDS layer number for {name}")
    try:
        x1, y1, x2, y2 = (float(value) for value in corners)
    except ValueError:
        sys.exit(f"view plant shape: corners {' '.join(corners)} are not numbers")

    # Read the layout
    layout = kdb.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        sys.exit(f"view plant shape: {args.gds}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"view plant shape: {args.gds} holds {len(tops)} top cells, not one")

    # Plant the rectangle on the drawing datatype
    box = kdb.DBox(x1, y1, x2, y2)
    tops[0].shapes(layout.layer(GDS_LAYERS[name], 0)).insert(box)
    layout.write(args.out)
    print(f"view plant shape: {args.out} has a {name} rectangle {box} in {tops[0].name}")


if __name__ == "__main__":
    main()
