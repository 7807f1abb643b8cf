#!/usr/bin/env python3
"""Summarize a timing report of endpoints (format end) by unit, the first part of each instance name."""

import re
import sys
from collections import defaultdict


def main():
    if len(sys.argv) < 2:
        print("usage: slack_by_unit.py REPORT [GROUP]")
        return 2
    group_wanted = sys.argv[2] if len(sys.argv) > 2 else "clk_dsp"
    group = None
    worst = {}
    counts = defaultdict(lambda: [0, 0])
    with open(sys.argv[1]) as handle:
        for line in handle:
            match = re.match(r"^max_delay/setup group (\S+)", line)
            if match:
                group = match.group(1)
                continue
            match = re.match(r"^(\S+)/\S+ \(\S+\)\s+\S+\s+\S+\s+(-?\d+\.\d+) \((MET|VIOLATED)\)", line)
            if not match or group != group_wanted:
                continue
            name, slack = match.group(1).replace("\\", ""), float(match.group(2))
            unit = name.split(".")[0] if "." in name else "(top)"
            if unit not in worst or slack < worst[unit][0]:
                worst[unit] = (slack, name)
            counts[unit][0] += 1
            if slack < 0:
                counts[unit][1] += 1
    print(f"{'unit':<10} {'worst ns':>9} {'listed':>7} {'failing':>8}  worst endpoint ({group_wanted})")
    for unit, (slack, name) in sorted(worst.items(), key=lambda item: item[1][0]):
        print(f"{unit:<10} {slack:>9.3f} {counts[unit][0]:>7} {counts[unit][1]:>8}  {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
