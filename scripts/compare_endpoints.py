#!/usr/bin/env python3
"""Endpoint slacks of several timing runs against the sign-off's"""

import argparse
import json
import os
import statistics
import sys

# Setup is compared at the slow corner and hold at the fast one
SIDES = {
    "setup": ("setup_slow.tsv", "slow_1p08V_125C", "max"),
    "hold": ("hold_fast.tsv", "fast_1p32V_m40C", "min"),
}
COLUMNS = ["endpoint", "slack_ns", "check", "clock"]


class DumpError(Exception):
    pass


def read_dump(path):
    """Worst slack and check of each endpoint in a timing run's dump"""
    if not os.path.isfile(path):
        raise DumpError(f"{path} does not exist")
    ends = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise DumpError(f"{path}: header is {header}, not {COLUMNS}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise DumpError(f"{path}:{number}: {len(fields)} fields, not {len(COLUMNS)}")
            ends = keep_worst(ends, fields[0], fields[1], fields[2], "", path, number)
    if not ends:
        raise DumpError(f"{path} holds no endpoint")
    return ends


def read_signoff(path, side):
    """Endpoint slacks of one side from a sign-off timing run's record, and the worst slack it states"""
    if not os.path.isfile(path):
        raise DumpError(f"{path} does not exist")
    ends = {}
    stated = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "worst" and len(fields) >= 3 and fields[1] == side:
                stated = number_of(fields[2], path, number)
            if fields[0] != "slack" or len(fields) < 2 or fields[1] != side:
                continue
            if len(fields) != 7:
                raise DumpError(f"{path}:{number}: a slack line of {len(fields)} fields, not 7")
            ends = keep_worst(ends, fields[5], fields[4], fields[2], fields[6], path, number)
    if not ends:
        raise DumpError(f"{path} holds no {side} slack")
    if stated is None:
        raise DumpError(f"{path} states no worst {side} slack")
    return ends, stated


def number_of(text, path, number):
    try:
        return float(text)
    except ValueError:
        raise DumpError(f"{path}:{number}: slack '{text}' is no number") from None


def keep_worst(ends, name, text, check, start, path, number):
    slack = number_of(text, path, number)
    # Names from Verilog keep their escapes, and those from the database do not
    name = name.replace("\\", "")
    if name not in ends or slack < ends[name][0]:
        ends[name] = (slack, check, start.replace("\\", ""))
    return ends


def kind_of(name, check, start):
    if check in {"recovery", "removal"}:
        return "reset"
    if "/" not in name:
        return "output"
    if "/" not in start:
        return "input"
    return "register"


def summarize(groups):
    return {kind: {"ends": len(items), "mean_ns": statistics.fmean(items), "median_ns": statistics.median(items),
                   "largest_ns": max(items, key=abs)} for kind, items in sorted(groups.items())}


def compare(reference, ways, count):
    worst = sorted(reference, key=lambda name: reference[name][0])[:count]
    rows = {}
    for label, ends in ways.items():
        missing = [name for name in worst if name not in ends]
        differences = [(ends[name][0] - reference[name][0], name) for name in worst if name in ends]
        if not differences:
            raise DumpError(f"timing {label} shares no endpoint with the sign-off's worst {count}")
        values = [difference for difference, _ in differences]
        largest = max(differences, key=lambda item: abs(item[0]))
        by_kind = {}
        for difference, name in differences:
            by_kind.setdefault(kind_of(name, *reference[name][1:]), []).append(difference)
        every_kind = {}
        for name, (slack, check, start) in reference.items():
            if name in ends:
                every_kind.setdefault(kind_of(name, check, start), []).append(ends[name][0] - slack)
        rows[label] = {
            "ends": len(differences),
            "missing": missing,
            "mean_ns": statistics.fmean(values),
            "median_ns": statistics.median(values),
            "largest_ns": largest[0],
            "largest_at": largest[1],
            "lowest_ns": min(values),
            "highest_ns": max(values),
            "spread_ns": statistics.pstdev(values),
            "worst_here_ns": min(ends[name][0] for name in worst if name in ends),
            "worst_all_ns": min(slack for slack, _, _ in ends.values()),
            "by_kind": summarize(by_kind),
            "every_end_by_kind": summarize(every_kind),
        }
    return worst, rows


def table(results):
    header = ["Mode", "Check", "Timing", "Worst slack", "Mean", "Median", "Largest"]
    rows = []
    for key, result in results.items():
        mode, side = key.split("/")
        rows.append([mode, side, "sign-off", f"{result['signoff_worst_ns']:+.3f}", "", "", ""])
        for label, row in result["ways"].items():
            rows.append([mode, side, f"({label})", f"{row['worst_all_ns']:+.3f}", f"{row['mean_ns']:+.3f}",
                         f"{row['median_ns']:+.3f}", f"{row['largest_ns']:+.3f}"])
    kinds = ["Mode", "Check", "Timing", "Kind", "Ends", "Mean", "Median", "Largest"]
    kind_rows = []
    for key, result in results.items():
        mode, side = key.split("/")
        for label, row in result["ways"].items():
            for kind, figures in row["every_end_by_kind"].items():
                kind_rows.append([mode, side, f"({label})", kind, f"{figures['ends']:,}", f"{figures['mean_ns']:+.4f}",
                                  f"{figures['median_ns']:+.4f}", f"{figures['largest_ns']:+.4f}"])
    return layout(header, rows) + "\n" + layout(kinds, kind_rows)


def layout(header, rows):
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="run folder of the sign-off, with report.json and timing/")
    parser.add_argument("--way", action="append", required=True, help="LABEL=folder of a timing run's dumps")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--count", type=int, default=1000, help="worst endpoints of the sign-off compared")
    parser.add_argument("--tolerance", type=float, default=0.0005, help="ns between the records and the report")
    parser.add_argument("--json", required=True, help="figures written here")
    parser.add_argument("--table", help="reStructuredText table of the differences, in ns")
    args = parser.parse_args()

    report_path = os.path.join(args.signoff, "report.json")
    try:
        with open(report_path) as handle:
            figures = json.load(handle)["figures"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"endpoints: FAIL cannot read the figures of {report_path}: {error}")
        return 1

    results = {}
    failed = False
    try:
        for mode in args.modes:
            for side, (file_name, corner, delay) in SIDES.items():
                record = os.path.join(args.signoff, "timing", mode, corner, "sta.tsv")
                reference, stated = read_signoff(record, delay)
                name = f"{side}_slack_{mode}_{corner}_ns"
                if name not in figures:
                    raise DumpError(f"{report_path} has no figure {name}")
                figure = float(figures[name])
                worst = min(slack for slack, _, _ in reference.values())
                agrees = abs(worst - figure) <= args.tolerance and abs(worst - stated) <= args.tolerance
                print(f"endpoints: sign-off {mode} {side}: {len(reference)} ends, worst {worst:+.4f} ns, "
                      f"stated {stated:+.4f} ns, report {figure:+.4f} ns" + ("" if agrees else ", FAIL they differ"))
                failed |= not agrees
                ways = {}
                for way in args.way:
                    label, _, folder = way.partition("=")
                    ways[label] = read_dump(os.path.join(folder, mode, file_name))
                compared, rows = compare(reference, ways, args.count)
                for label, row in rows.items():
                    print(f"endpoints: {mode} {side} ({label}): worst {row['worst_all_ns']:+.4f} ns; on the sign-off's "
                          f"worst {row['ends']}, mean {row['mean_ns']:+.4f}, median {row['median_ns']:+.4f}, "
                          f"largest {row['largest_ns']:+.4f} ns at {row['largest_at']}")
                    if row["missing"]:
                        failed = True
                        print(f"endpoints: FAIL ({label}) lacks {len(row['missing'])} of the ends, such as "
                              + ", ".join(row["missing"][:3]))
                results[f"{mode}/{side}"] = {
                    "signoff_ends": len(reference),
                    "signoff_worst_ns": worst,
                    "report_worst_ns": figure,
                    "compared": len(compared),
                    "cut_slack_ns": reference[compared[-1]][0],
                    "ways": rows,
                }
    except DumpError as error:
        print(f"endpoints: FAIL {error}")
        return 1

    with open(args.json, "w") as handle:
        json.dump(results, handle, indent=1)
    print(f"endpoints: figures in {args.json}")
    if args.table:
        with open(args.table, "w") as handle:
            handle.write(table(results))
    if failed:
        print("endpoints: FAIL")
        return 1
    print("endpoints: every record read, and the sign-off's agree with its report")
    return 0


if __name__ == "__main__":
    sys.exit(main())
