#!/usr/bin/env python3
"""Run a command and add a row with its peak memory and wall time to a table.

The memory of a part is the sum of the proportional set size (PSS) of the command and every process below it,
sampled every few seconds, so that pages shared between processes are counted once. With --system the row
holds the machine's peak memory in use (total less available) over the command's run instead, which counts
whatever else runs beside it. The command's exit status is kept; a row that cannot be written fails.

    mem_peak.py [--system] [--interval S] [--trace FILE] TABLE PART -- COMMAND [ARGUMENT...]
"""

import argparse
import os
import subprocess
import sys
import time


def children_map():
    """Parent PID to child PIDs over every process that can be read"""
    children = {}
    for name in os.listdir("/proc"):
        if not name.isdigit():
            continue
        try:
            with open(f"/proc/{name}/stat") as handle:
                stat = handle.read()
        except OSError:
            continue
        # The command name may hold spaces or brackets: the fields after its closing bracket are fixed
        fields = stat[stat.rindex(")") + 2:].split()
        children.setdefault(int(fields[1]), []).append(int(name))
    return children


def tree_pss_kib(root):
    """Sum of PSS in KiB over root and its descendants that can still be read"""
    children = children_map()
    total, stack, seen = 0, [root], set()
    while stack:
        pid = stack.pop()
        if pid in seen:
            continue
        seen.add(pid)
        stack.extend(children.get(pid, []))
        try:
            with open(f"/proc/{pid}/smaps_rollup") as handle:
                for line in handle:
                    if line.startswith("Pss:"):
                        total += int(line.split()[1])
                        break
        except OSError:
            continue
    return total


def system_used_kib():
    values = {}
    with open("/proc/meminfo") as handle:
        for line in handle:
            key, value = line.split(":", 1)
            values[key] = int(value.split()[0])
    return values["MemTotal"] - values["MemAvailable"]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("table")
    parser.add_argument("part")
    parser.add_argument("--system", action="store_true", help="the machine's memory in use, not the command's")
    parser.add_argument("--interval", type=float, default=2.0, help="seconds between samples")
    parser.add_argument("--trace", help="file that takes each sample's time and memory")
    argv = sys.argv[1:]
    if "--" not in argv:
        parser.error("no command after --")
    split = argv.index("--")
    args = parser.parse_args(argv[:split])
    command = argv[split + 1:]
    if not command:
        parser.error("no command to run")

    start = time.monotonic()
    peak, samples = 0, 0
    trace = None
    if args.trace:
        os.makedirs(os.path.dirname(os.path.abspath(args.trace)), exist_ok=True)
        trace = open(args.trace, "w")
    process = subprocess.Popen(command)
    while True:
        try:
            status = process.wait(timeout=args.interval)
            break
        except subprocess.TimeoutExpired:
            pass
        used = system_used_kib() if args.system else tree_pss_kib(process.pid)
        peak = max(peak, used)
        samples += 1
        if trace:
            trace.write(f"{time.monotonic() - start:.0f}\t{used / 1048576:.2f}\n")
            trace.flush()
    wall = time.monotonic() - start
    if samples == 0:
        # A command shorter than one interval: one reading of the machine, or none of a tree that has ended
        peak = system_used_kib() if args.system else 0
    try:
        os.makedirs(os.path.dirname(os.path.abspath(args.table)), exist_ok=True)
        with open(args.table, "a") as handle:
            handle.write(f"{args.part}\t{peak / 1048576:.2f}\t{wall:.0f}\t{samples}\t{status}"
                         f"\t{'machine' if args.system else 'tree'}\n")
    except OSError as error:
        print(f"mem_peak: FAIL cannot write {args.table}: {error}", file=sys.stderr)
        return 2
    return status


if __name__ == "__main__":
    sys.exit(main())
