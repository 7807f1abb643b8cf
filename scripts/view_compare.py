#!/usr/bin/env python3
"""Timing model against the routed layout, port by port"""

import argparse
import concurrent.futures
import fnmatch
import os
import re
import shlex
import subprocess
import sys

MACRO_CORNER = {"fast_1p32V_m40C": "fast_1p32V_m55C"}
# Port groups of the table by mode: label, kind of number, port pattern. Hold and the earliest clock to output are
# compared at the fast corner alone
GROUPS = {
    "func": [
        ("sample input setup", "setup", "l1_in_*"),
        ("retune input setup", "setup", "retune_*"),
        ("APB write data setup", "setup", "apb_pwdata*"),
        ("APB address setup", "setup", "apb_paddr*"),
        ("sample output clock to output", "output", "l1_out_*"),
        ("APB read data clock to output", "output", "apb_prdata*"),
        ("sample input hold", "hold", "l1_in_*"),
        ("retune input hold", "hold", "retune_*"),
        ("APB write data hold", "hold", "apb_pwdata*"),
        ("APB address hold", "hold", "apb_paddr*"),
        ("sample output earliest clock to output", "output_min", "l1_out_*"),
        ("APB read data earliest clock to output", "output_min", "apb_prdata*"),
    ],
    "shift": [
        ("scan input setup", "setup", "scan_in*"),
        ("scan output clock to output", "output", "scan_out*"),
        ("scan input hold", "hold", "scan_in*"),
        ("scan output earliest clock to output", "output_min", "scan_out*"),
    ],
}
EARLY_KINDS = ("hold", "output_min")
HOLD_CORNER = "fast_1p32V_m40C"
KINDS = ("setup", "output") + EARLY_KINDS

# Port conditions of the measurements: those of the SDC, and 0.2 ns at every input with 0.1 pF at every output
CONDITIONS = {"sdc": "ideal input transitions and the SDC's output load of 0.020 pF",
              "loaded": "0.2 ns transition at every input, clock ports included, and 0.1 pF at every output"}


def wrapper(liberty, top, target):
    """Verilog netlist that holds the model's cell once, with every pin on a port of the same name"""
    text = open(liberty).read()
    cell = text.find(f'cell ("{top}")')
    if cell < 0:
        raise SystemExit(f"compare: no cell {top} in {liberty}")
    widths = {name: (int(high), int(low)) for name, high, low in
              re.findall(r'type \("(\w+)"\) \{[^}]*?bit_from : (\d+);\s*bit_to : (\d+);', text)}
    ports = []
    for kind, name, bus_type, direction in re.findall(
            r'^    (bus|pin)\("([^"]+)"\) \{\n(?:\s*bus_type : (\w+);\n)?\s*direction : (\w+);', text[cell:], re.M):
        if kind == "pin" and "[" in name:
            continue
        span = "[%d:%d] " % widths[bus_type] if kind == "bus" else ""
        ports.append((name, direction, span))
    if not ports:
        raise SystemExit(f"compare: no pins read from {liberty}")
    lines = [f"module {top}_model ({', '.join(name for name, _, _ in ports)});"]
    lines += [f"  {direction} {span}{name};" for name, direction, span in ports]
    lines.append(f"  {top} u_block ({', '.join(f'.{name}({name})' for name, _, _ in ports)});")
    lines.append("endmodule")
    open(target, "w").write("\n".join(lines) + "\n")


def pins_without_arcs(liberty, top):
    text = open(liberty).read()
    cell = text[text.find(f'cell ("{top}")'):]
    parts = re.split(r'\n    pin\("', cell)[1:]
    return sorted(part[:part.index('"')] for part in parts if "timing_type" not in part)


def run_session(session, environment, log):
    with open(log, "w") as handle:
        status = subprocess.run(shlex.split(session) + ["scripts/view_ports.tcl"], env=dict(os.environ, **environment),
                                stdout=handle, stderr=subprocess.STDOUT).returncode
    if status or not os.path.isfile(environment["VIEW_OUT"]):
        raise SystemExit(f"compare: the session of {environment['VIEW_OUT']} failed, see {log}")
    found = {"port": {}, "inside": [], "group": []}
    for condition in CONDITIONS:
        found[condition] = {kind: {} for kind in KINDS}
        found[condition].update(none=set(), nohold=set())
    for line in open(environment["VIEW_OUT"]):
        fields = line.rstrip("\n").split("\t")
        if fields[0] in KINDS:
            found[fields[1]][fields[0]][fields[2]] = (float(fields[4]), fields[3], fields[5])
        elif fields[0] in ("none", "nohold"):
            found[fields[1]][fields[0]].add(fields[2])
        elif fields[0] == "port":
            found["port"][fields[1]] = (fields[2], int(fields[3]))
        else:
            found[fields[0]].append(fields[1:])
    return found


def table(rows, header):
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    body = ["  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip() for row in rows]
    head = "  ".join(value.ljust(width) for value, width in zip(header, widths)).rstrip()
    return [rule, head, rule] + body + [rule]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder with one folder of views per layout")
    parser.add_argument("--dbs", required=True, help="layout names, space-separated")
    parser.add_argument("--corners", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--session", required=True, help="command that runs a layout tool Tcl script")
    parser.add_argument("--shift-corners", required=True, help="corners of the shift-mode models")
    parser.add_argument("--libs", required=True, help="Liberty files of the routed sessions, {corner} in each name")
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()

    top = args.top
    dbs, corners = args.dbs.split(), args.corners.split()
    mode_corners = {"func": corners, "shift": args.shift_corners.split()}
    work = os.path.join(args.views, "compare")
    os.makedirs(work, exist_ok=True)

    # Time each layout, mode and corner twice: the model in a wrapper, and the routed netlist with its SPEF
    jobs = {}
    for db in dbs:
        views = os.path.join(args.views, db)
        for mode, mode_list in mode_corners.items():
            inputs = " ".join(sorted({pattern for _, kind, pattern in GROUPS[mode] if kind in ("setup", "hold")}))
            outputs = " ".join(sorted({pattern for _, kind, pattern in GROUPS[mode] if kind.startswith("output")}))
            for corner in mode_list:
                liberty = os.path.join(views, f"{top}_{'shift_' if mode == 'shift' else ''}{corner}.lib")
                if not os.path.isfile(liberty):
                    raise SystemExit(f"compare: {liberty} is missing")
                name = f"{db}_{mode}_{corner}"
                wrapper(liberty, top, f"{work}/{name}_wrapper.v")
                common = {"TOP": top, "VIEW_SDC": os.path.join(views, "work", f"model.{mode}.{corner}.sdc"),
                          "VIEW_INPUTS": inputs, "VIEW_OUTPUTS": outputs}
                libs = args.libs.replace("{corner}", corner).replace("{macro_corner}", MACRO_CORNER.get(corner, corner))
                jobs[db, mode, corner, "model"] = dict(common, VIEW_FROM="model", VIEW_LIB=liberty,
                                                       VIEW_WRAPPER=f"{work}/{name}_wrapper.v",
                                                       VIEW_OUT=f"{work}/{name}_model.tsv")
                jobs[db, mode, corner, "routed"] = dict(common, VIEW_FROM="routed", VIEW_LIBS=libs,
                                                        VIEW_NETLIST=os.path.join(views, f"{top}.v"),
                                                        VIEW_SPEF=os.path.join(views, f"{top}_{corner}.spef"),
                                                        VIEW_OUT=f"{work}/{name}_routed.tsv")
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        running = {}
        for key, environment in jobs.items():
            for name in ("VIEW_SDC", "VIEW_NETLIST", "VIEW_SPEF"):
                if name in environment and not os.path.isfile(environment[name]):
                    raise SystemExit(f"compare: {environment[name]} is missing")
            if os.path.exists(environment["VIEW_OUT"]):
                os.remove(environment["VIEW_OUT"])
            log = environment["VIEW_OUT"].replace(".tsv", ".log")
            running[pool.submit(run_session, args.session, environment, log)] = key
        for done in concurrent.futures.as_completed(running):
            results[running[done]] = done.result()
            print(f"compare: {' '.join(running[done])} timed", flush=True)

    # Each group's worst bit in the routed layout, and the largest gap over all its bits
    faults = []
    rows = {condition: [] for condition in CONDITIONS}
    unused = set()
    for condition in CONDITIONS:
        for db in dbs:
            for mode, mode_list in mode_corners.items():
                for corner in mode_list:
                    model = results[db, mode, corner, "model"][condition]
                    routed = results[db, mode, corner, "routed"][condition]
                    ports = results[db, mode, corner, "routed"]["port"]
                    for label, kind, pattern in GROUPS[mode]:
                        if kind in EARLY_KINDS and corner != HOLD_CORNER:
                            continue
                        absent = "nohold" if kind in EARLY_KINDS else "none"
                        pairs = {}
                        for name in sorted(name for name in ports if fnmatch.fnmatchcase(name, pattern)):
                            have = (name in model[kind], name in routed[kind])
                            if have == (True, True):
                                pairs[name] = (model[kind][name][0], routed[kind][name][0])
                            elif have == (False, False) and name in model[absent] and name in routed[absent]:
                                unused.add(name)
                            else:
                                faults.append(f"{condition} {db} {mode} {corner} {name}: no {kind} number from the "
                                              f"{'model' if not have[0] else 'routed layout'}")
                        if not pairs:
                            faults.append(f"{condition} {db} {mode} {corner}: no {label} number read")
                            continue
                        # The worst bit is the latest for setup and clock to output, the earliest for clock to output
                        # at its minimum, and the largest hold
                        pick = min if kind == "output_min" else max
                        bit = pick(pairs, key=lambda name: pairs[name][1])
                        gap = max(pairs, key=lambda name: abs(pairs[name][0] - pairs[name][1]))
                        rows[condition].append([db, mode, corner, label, bit, "%.3f" % pairs[bit][0],
                                                "%.3f" % pairs[bit][1], "%+.3f" % (pairs[bit][0] - pairs[bit][1]),
                                                "%+.3f (%s)" % (pairs[gap][0] - pairs[gap][1], gap),
                                                routed[kind][bit][2]])

    header = ["Layout", "Mode", "Corner", "Arc", "Worst bit", "Model ns", "Routed ns", "Difference",
              "Largest difference in group", "Routed register"]
    text = ["# Timing model against the routed layout, each port from a clock edge at its clock port", "",
            "Setup is the latest data arrival after the clock edge that the first register still captures, hold the",
            "earliest data change after the edge that it still holds against, clock to output the data arrival after",
            "the launching edge, latest or earliest. The model of each mode is timed in a netlist that holds it alone,",
            "the routed layout from its netlist and the SPEF of the same corner, both with that mode's plain SDC",
            "without port drivers, and without clock uncertainty, which the top's constraints add. Difference is model",
            "less routed. Worst bit is the group's bit with the largest routed number, or the smallest for the earliest",
            f"clock to output. Hold and the earliest clock to output are compared at {HOLD_CORNER}."]
    rst = []
    for condition, description in CONDITIONS.items():
        text += ["", f"## With {description}", ""] + table(rows[condition], header)
        rst += [f"With {description}:", ""] + table(rows[condition], header) + [""]
    if unused:
        text += ["", f"Ports of these groups that neither times, being unused: {', '.join(sorted(unused))}."]

    # Ports that the routed layout times and the model does not, or the reverse
    first = results[dbs[0], "func", corners[0], "model"], results[dbs[0], "func", corners[0], "routed"]
    left_out = sorted(name for name, (_, count) in first[1]["port"].items()
                      if count and not first[0]["port"].get(name, ("", 0))[1])
    model_only = sorted(name for name, (_, count) in first[0]["port"].items()
                        if count and not first[1]["port"].get(name, ("", 0))[1])
    untimed = pins_without_arcs(os.path.join(args.views, dbs[0], f"{top}_{corners[0]}.lib"), top)
    text += ["", f"## What the model leaves out ({dbs[0]}, {corners[0]})", ""]
    text.append(f"- Ports without an arc in the model: {', '.join(untimed) or 'none'}.")
    text.append(f"- Ports that the routed layout times and the model does not: {', '.join(left_out) or 'none'}.")
    if model_only:
        text.append(f"- Ports with model arcs that the routed layout does not time: {', '.join(model_only)}.")
    for what, count in first[1]["inside"]:
        text.append(f"- Inside the block, left to the block's own sign-off: {count} {what}.")
    for group, count, worst in first[1]["group"]:
        text.append(f"- Path group {group}: {count} endpoints, worst setup slack {worst} ns without uncertainty.")
    logs = [os.path.join(args.views, db, "work", f"model_{mode}_{corner}.log") for db in dbs
            for mode, mode_list in mode_corners.items() for corner in mode_list]
    warnings = sorted({line.strip() for log in logs if os.path.isfile(log) for line in open(log) if "[WARNING" in line})
    text += [f"- Warning of the model writer: {line}" for line in warnings]
    text += ["- Clock uncertainty: none in the model, so the top's SDC must add it.",
             "- Derates: the setup and hold arcs carry those of the block's SDC, the clock-to-output arcs none, so the",
             "  top's own derates apply to them. Both sessions above read the block's SDC, derates included.",
             "- The reset inputs (rst_dsp_n, presetn) become setup arcs against the clocks that their synchronizers",
             "  run on, with no hold arc. Their set_max_delay bound, which ignores clock latency, is not carried as such.",
             "- Scan shift: the shift models hold scan_en and test_mode at 1, and are compared on the scan ports",
             f"  at {', '.join(mode_corners['shift'])}."]
    if faults:
        text += ["", "## Numbers that could not be read", ""] + [f"- {fault}" for fault in faults]

    with open(os.path.join(args.views, "compare.txt"), "w") as handle:
        handle.write("\n".join(text) + "\n")
    with open(os.path.join(args.views, "compare.rst"), "w") as handle:
        handle.write("\n".join(rst))
    print("\n".join(text))
    for fault in faults:
        print(f"compare: FAIL {fault}")
    count = sum(len(group) for group in rows.values())
    print(f"COMPARE {'FAIL' if faults else 'PASS'}: {count} rows, see {os.path.join(args.views, 'compare.txt')}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
