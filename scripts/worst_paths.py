#!/usr/bin/env python3
"""Worst setup and hold paths of a routed layout, by unit"""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys

MACROS = ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]

# Corner, side of the check, paths listed, cell and macro Liberty corners, sign-off figure
CHECKS = [
    ("setup", "slow_1p08V_125C", "max", 10, "slow_1p08V_125C", "slow_1p08V_125C",
     "setup_slack_func_slow_1p08V_125C_ns"),
    ("hold", "fast_1p32V_m40C", "min", 5, "fast_1p32V_m40C", "fast_1p32V_m55C",
     "hold_slack_func_fast_1p32V_m40C_ns"),
]

HEADER = re.compile(r"^(Startpoint|Endpoint): (\S+)(?: \((.*)\))?$")
STEP = re.compile(r"^\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([\^v])\s+(\S+) \((\S+)\)$")
EVENT = re.compile(r"^\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[\^v]?\s*(clock \S+ \((rise|fall) edge\)|clock network delay \(\w+\)|"
                   r"input external delay|output external delay|clock uncertainty|clock reconvergence pessimism|"
                   r"library (setup|hold|recovery|removal) time|max_delay|min_delay|clock source latency|"
                   r"time given to startpoint|data check (setup|hold) time)$")
CAPTURE = re.compile(r"^\s+(-?\d+\.\d+)\s+([\^v])\s+(\S+) \((\S+)\)$")
TOTAL = re.compile(r"^\s+(-?\d+\.\d+)\s+data (arrival|required) time$")
SLACK = re.compile(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)$")
PLAIN = re.compile(r"^(\s*|-+|\s+Delay\s+Time\s+Description|Path Type: (max|min)|\[(WARNING|INFO) .*)$")


class ParseError(Exception):
    pass


def unit_of(name, is_port):
    if is_port:
        return "port"
    return name.split(".", 1)[0] if "." in name else "top"


def clock_of(description):
    match = re.search(r"(?:clocked by|clock) (\S+)\)?$", description or "")
    return match.group(1) if match else "none"


def cell_kind(master):
    if re.match(r"sg13g2_(buf|dlygate)", master):
        return "buffer"
    if master.startswith("sg13g2_inv"):
        return "inverter"
    return "gate"


def parse_report(path):
    """Paths of a full-format report: one dict for each"""
    paths = []
    current = None
    in_arrival = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            where = f"{path}:{number}"
            match = HEADER.match(line)
            if match:
                if match.group(1) == "Startpoint":
                    if current is not None and "slack" not in current:
                        raise ParseError(f"{where}: a path starts before the last one gave its slack")
                    current = {"start": match.group(2), "start_note": match.group(3) or "", "steps": []}
                    paths.append(current)
                    in_arrival = True
                elif current is None:
                    raise ParseError(f"{where}: an endpoint before any startpoint")
                else:
                    current["end"], current["end_note"] = match.group(2), match.group(3) or ""
                continue
            if line.startswith("Path Group: "):
                if current is None:
                    raise ParseError(f"{where}: a path group before any startpoint")
                current["group"] = line[len("Path Group: "):].strip()
                continue
            match = STEP.match(line)
            if match:
                if current is None:
                    raise ParseError(f"{where}: a pin before any startpoint")
                if in_arrival:
                    current["steps"].append((match.group(4), match.group(5)))
                continue
            match = TOTAL.match(line)
            if match:
                if match.group(2) == "arrival":
                    in_arrival = False
                continue
            match = SLACK.match(line)
            if match:
                if current is None or "end" not in current:
                    raise ParseError(f"{where}: a slack without its path")
                current["slack"] = float(match.group(1))
                continue
            if CAPTURE.match(line) or EVENT.match(line) or PLAIN.match(line):
                continue
            if line.strip() == "No paths found.":
                continue
            raise ParseError(f"{where}: cannot read: {line.strip()}")
    if current is not None and "slack" not in current:
        raise ParseError(f"{path}: the last path has no slack")
    return paths


def describe(path):
    """Endpoint pin, units and depth of a parsed path"""
    start, end = path["start"], path["end"]
    start_port = "port" in path["start_note"]
    end_port = "port" in path["end_note"]
    if not path["steps"]:
        raise ParseError(f"path from {start} to {end} lists no pins")
    end_pin = path["steps"][-1][0]
    cells = []
    for pin, master in path["steps"]:
        if master in ("in", "out"):
            continue
        instance = pin.rsplit("/", 1)[0]
        if instance in (start, end) or (cells and cells[-1][0] == instance):
            continue
        cells.append((instance, master))
    kinds = [cell_kind(master) for _, master in cells]
    start_unit, end_unit = unit_of(start, start_port), unit_of(end, end_port)

    # List the units along the data path in the order it enters them. Buffers that the layout flow added sit
    # at the top without a unit, so they are left out
    crossed = [start_unit]
    for instance, _ in cells:
        if "." not in instance:
            continue
        unit = unit_of(instance, False)
        if unit != crossed[-1]:
            crossed.append(unit)
    if end_unit != crossed[-1]:
        crossed.append(end_unit)
    return {
        "slack": path["slack"],
        "start": start,
        "end": end,
        "end_pin": end_pin,
        "unit": end_unit if start_unit == end_unit else f"{start_unit} to {end_unit}",
        "crossed": ",".join(crossed),
        "depth": len(cells),
        "gates": kinds.count("gate"),
        "buffers": kinds.count("buffer"),
        "inverters": kinds.count("inverter"),
        "group": path.get("group", "?"),
        "clocks": f"{clock_of(path['start_note'])} to {clock_of(path['end_note'])}",
    }


def worst_by_endpoint(paths, count):
    rows = {}
    for path in paths:
        row = describe(path)
        if row["end_pin"] not in rows or row["slack"] < rows[row["end_pin"]]["slack"]:
            rows[row["end_pin"]] = row
    return sorted(rows.values(), key=lambda row: row["slack"])[:count]


COLUMNS = [("#", "index"), ("slack ns", "slack"), ("start", "start"), ("end", "end_pin"), ("unit", "unit"),
           ("units crossed", "crossed"), ("depth", "depth"), ("gates", "gates"), ("buf", "buffers"), ("inv", "inverters"),
           ("group", "group"), ("clocks", "clocks")]


def cells_of(rows):
    table = []
    for index, row in enumerate(rows, 1):
        values = dict(row, index=index, slack=f"{row['slack']:.3f}")
        table.append([str(values[key]) for _, key in COLUMNS])
    return table


def plain_table(rows):
    table = [[title for title, _ in COLUMNS]] + cells_of(rows)
    widths = [max(len(line[column]) for line in table) for column in range(len(COLUMNS))]
    lines = ["  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip() for line in table]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return "\n".join(lines)


def rst_table(rows):
    literal = {"start", "end_pin", "unit", "crossed", "group", "clocks"}
    table = [[title for title, _ in COLUMNS]]
    for line in cells_of(rows):
        table.append([f"``{text}``" if key in literal else text for text, (_, key) in zip(line, COLUMNS)])
    widths = [max(len(line[column]) for line in table) for column in range(len(COLUMNS))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(text.ljust(width) for text, width in zip(table[0], widths)).rstrip(), rule]
    lines += [" ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip() for line in table[1:]]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--variant", required=True)
    parser.add_argument("--db", required=True, help="routed layout database, or its DEF")
    parser.add_argument("--lef", action="append", default=[], help="technology, cell and macro LEF, read for a DEF")
    parser.add_argument("--spef-slow", required=True)
    parser.add_argument("--spef-fast", required=True)
    parser.add_argument("--sdc", required=True, help="functional mode constraints")
    parser.add_argument("--layer-rc", default="", help="layer RC script of the technology")
    parser.add_argument("--cell-libs", required=True, help="folder of the standard-cell Liberty")
    parser.add_argument("--macro-libs", required=True, help="folder of the SRAM Liberty")
    parser.add_argument("--signoff-report", default="", help="sign-off report.json to compare the worst slack with")
    parser.add_argument("--tolerance", type=float, default=0.01, help="largest difference from sign-off, ns")
    parser.add_argument("--out", required=True)
    parser.add_argument("--session", required=True, help="command that runs an OpenROAD Tcl script")
    args = parser.parse_args()

    # Check the inputs before any session starts
    spefs = {"slow_1p08V_125C": args.spef_slow, "fast_1p32V_m40C": args.spef_fast}
    if args.db.endswith(".def") and not args.lef:
        print("worst paths: FAIL a DEF needs its LEFs (--lef)")
        return 1
    inputs = [args.db, args.sdc, *spefs.values(), *(args.lef if args.db.endswith(".def") else [])]
    missing = [path for path in inputs + ([args.layer_rc] if args.layer_rc else []) if not os.path.isfile(path)]
    if args.signoff_report and not os.path.isfile(args.signoff_report):
        missing.append(args.signoff_report)
    if missing:
        for path in missing:
            print(f"worst paths: FAIL {path} does not exist")
        return 1
    work = os.path.join(args.out, "sessions")
    os.makedirs(work, exist_ok=True)

    figures = {}
    if args.signoff_report:
        with open(args.signoff_report) as handle:
            figures = json.load(handle).get("figures", {})

    results = {}
    faults = []
    for check, corner, side, count, cell_corner, macro_corner, figure in CHECKS:
        libs = [os.path.join(args.cell_libs, f"sg13g2_stdcell_{cell_corner}.lib")]
        for macro in MACROS:
            local = os.path.join(args.cell_libs, f"{macro}_{macro_corner}.lib")
            kit = os.path.join(args.macro_libs, f"{macro}_{macro_corner}.lib")
            libs.append(local if os.path.isfile(local) else kit)
        absent = [lib for lib in libs if not os.path.isfile(lib)]
        if absent:
            faults.extend(f"{check} at {corner}: {lib} does not exist" for lib in absent)
            continue
        report = os.path.join(work, f"{check}.{corner}.rpt")
        log = os.path.join(work, f"{check}.{corner}.log")
        for stale in (report, report + ".annotation"):
            if os.path.exists(stale):
                os.remove(stale)
        environment = dict(os.environ, LAYOUT_DB=args.db, LAYOUT_LEFS=" ".join(args.lef), LAYOUT_SPEF=spefs[corner],
                           MODE_SDC=args.sdc, CORNER_LIBS=" ".join(libs), LAYER_RC=args.layer_rc, PATHS_OUT=report,
                           PATH_SIDE=side, PATH_COUNT=str(count))
        print(f"worst paths: {args.variant} {check} at {corner}: timing with {spefs[corner]}", flush=True)
        with open(log, "w") as handle:
            status = subprocess.run(shlex.split(args.session) + ["scripts/worst_paths.tcl"], env=environment,
                                    stdout=handle, stderr=subprocess.STDOUT).returncode
        if status or not os.path.exists(report):
            faults.append(f"{check} at {corner}: the timing session failed (see {log})")
            continue

        # A SPEF of another layout leaves connected drivers without parasitics
        with open(report + ".annotation") as handle:
            text = handle.read()
        counts = re.findall(r"Found (\d+) (unannotated|partially unannotated) drivers", text)
        if len(counts) != 2:
            faults.append(f"{check} at {corner}: cannot read the annotation count in {report}.annotation")
            continue
        open_drivers = {kind: int(number) for number, kind in counts}
        with open(log) as handle:
            connected = re.search(r"worst paths: (\d+) connected drivers without parasitics", handle.read())
        if not connected:
            faults.append(f"{check} at {corner}: the session gave no count of connected drivers without parasitics")
            continue
        if int(connected.group(1)) or open_drivers["partially unannotated"]:
            faults.append(f"{check} at {corner}: {connected.group(1)} connected drivers have no parasitics and "
                          f"{open_drivers['partially unannotated']} only some, so {spefs[corner]} does not "
                          f"belong to {args.db}")
            continue

        try:
            rows = worst_by_endpoint(parse_report(report), count)
        except ParseError as error:
            faults.append(f"{check} at {corner}: {error}")
            continue
        if not rows:
            faults.append(f"{check} at {corner}: no path found")
            continue
        results[check] = (corner, rows)
        print(f"worst paths: {args.variant} {check} at {corner}: {len(rows)} paths, worst {rows[0]['slack']:.3f} ns "
              f"to {rows[0]['end']}")
        if figures:
            if figure not in figures:
                faults.append(f"{check} at {corner}: the sign-off report has no {figure}")
                continue
            difference = rows[0]["slack"] - figures[figure]
            verdict = "agrees" if abs(difference) <= args.tolerance else "FAIL differs"
            line = (f"{check} at {corner}: {rows[0]['slack']:.4f} ns here, {figures[figure]:.4f} ns at sign-off "
                    f"({difference:+.4f} ns)")
            results[check] = (corner, rows, line)
            print(f"worst paths: {verdict}: {line}")
            if abs(difference) > args.tolerance:
                faults.append(f"{line}, over {args.tolerance:g} ns")

    for fault in faults:
        print(f"worst paths: FAIL {fault}")
    if faults:
        print("WORST PATHS FAIL")
        return 1

    # Write the tables
    text_lines, rst_lines = [], []
    title = f"Worst paths of the {args.variant} layout"
    rst_lines += [title, "=" * len(title), ""]
    rst_lines.append(f"The tables list the worst path to each endpoint of {args.db} in the functional mode, from one "
                     f"timing session for each corner with the SPEF of that corner and the Liberty in {args.cell_libs}. "
                     "Depth counts the cells of the data path between the startpoint and the endpoint, "
                     "with buffers (delay cells among them) and inverters also counted apart.")
    rst_lines.append("")
    for check, (corner, rows, *comparison) in results.items():
        heading = f"{check.capitalize()} at {corner}"
        text_lines += [f"{title}: {heading}", f"Layout {args.db}", f"SPEF {spefs[corner]}"]
        if comparison:
            text_lines.append(f"Sign-off: {comparison[0]}")
        text_lines += [plain_table(rows), ""]
        rst_lines += [heading, "-" * len(heading), ""]
        if comparison:
            rst_lines += [f"Worst slack compared with sign-off: {comparison[0]}.", ""]
        rst_lines += [rst_table(rows), ""]
    with open(os.path.join(args.out, "worst_paths.txt"), "w") as handle:
        handle.write("\n".join(text_lines))
    with open(os.path.join(args.out, "worst_paths.rst"), "w") as handle:
        handle.write("\n".join(rst_lines))
    print("\n".join(text_lines))
    print(f"worst paths: tables written to {args.out}/worst_paths.txt and .rst")
    print("WORST PATHS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
