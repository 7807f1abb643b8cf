#!/usr/bin/env python3
"""Sign-off figures of several runs side by side, as a reStructuredText table"""

import argparse
import json
import sys

ROWS = [
    ("Instances placed", "placed_cells", "{:,.0f}"),
    ("Standard-cell area (um2)", "cell_area_um2", "{:,.0f}"),
    ("Utilization", "utilisation_pct", "{:.1f}%"),
    ("Wire length (um)", "wire_length_um", "{:,.0f}"),
    ("Vias", "vias", "{:,.0f}"),
    ("Setup (ns)", "setup_slack_ns", "{:+.3f}"),
    ("Hold (ns)", "hold_slack_ns", "{:+.3f}"),
    ("Power at the workload (mW)", "power_mw", "{:.2f}"),
    ("Clock network (mW)", "clock_power_mw", "{:.2f}"),
    ("Sequential (mW)", "sequential_power_mw", "{:.2f}"),
    ("Combinational (mW)", "combinational_power_mw", "{:.2f}"),
    ("Leakage (mW)", "leakage_power_mw", "{:.3f}"),
    ("Static drop (%)", "ir_drop_pct", "{:.3f}"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="LABEL=report.json")
    args = parser.parse_args()
    columns = []
    for run in args.runs:
        label, path = run.split("=", 1)
        with open(path) as handle:
            columns.append((label, json.load(handle)["figures"]))

    table = [["Figure"] + [label for label, _ in columns]]
    for title, key, style in ROWS:
        row = [title]
        for label, figures in columns:
            if key not in figures:
                print(f"compare: {label} has no figure {key}", file=sys.stderr)
                return 1
            row.append(style.format(figures[key]))
        table.append(row)
    widths = [max(len(row[i]) for row in table) for i in range(len(table[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(table[0], widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in table[1:]]
    lines.append(rule)
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
