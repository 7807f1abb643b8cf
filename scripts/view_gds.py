"""Top cell, outline and empty cells of a hand-off GDS, for KLayout's Python"""

import json
import re
import sys

import klayout.db as kdb


def main(path, lefs):
    masters = set()
    for lef in lefs:
        masters.update(re.findall(r"^MACRO\s+(\S+)", open(lef).read(), re.M))
    layout = kdb.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    # An empty cell named after a LEF master is a layout that the merge did not find
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    found = {"tops": tops, "dbu": layout.dbu, "empty_masters": [name for name in empty if name in masters],
             "empty_others": [name for name in empty if name not in masters]}
    if len(tops) == 1:
        box = layout.top_cell().dbbox()
        found["bbox"] = [box.left, box.bottom, box.right, box.top]
    print(json.dumps(found))


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2:])
