#!/usr/bin/env python3
"""Clock insertion delay of each routed layout, by clock, corner and kind of sink"""

import argparse
import concurrent.futures
import os
import shlex
import subprocess
import sys

MACRO_CORNER = {"fast_1p32V_m40C": "fast_1p32V_m55C"}
SINKS = {"register": "registers", "sram": "SRAMs"}


def run_session(session, environment, log):
    if os.path.exists(environment["VIEW_OUT"]):
        os.remove(environment["VIEW_OUT"])
    with open(log, "w") as handle:
        status = subprocess.run(shlex.split(session) + ["scripts/view_clock_insertion.tcl"],
                                env=dict(os.environ, **environment), stdout=handle, stderr=subprocess.STDOUT).returncode
    if status or not os.path.isfile(environment["VIEW_OUT"]):
        raise SystemExit(f"clock insertion: the session failed, see {log}")
    found = {}
    for line in open(environment["VIEW_OUT"]):
        kind, clock, pin, late, early = line.rstrip("\n").split("\t")
        found.setdefault((clock, kind), []).append((float(late), float(early)))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", action="append", required=True, help="name=routed database")
    parser.add_argument("--views", required=True, help="folder with one folder of views per layout, for the SPEF")
    parser.add_argument("--corners", required=True)
    parser.add_argument("--clocks", required=True)
    parser.add_argument("--sdc", required=True, help="constraints, {layout} and {corner} in the name")
    parser.add_argument("--libs", required=True, help="Liberty files, {corner} and {macro_corner} in each name")
    parser.add_argument("--top", required=True)
    parser.add_argument("--session", required=True, help="command that runs a layout tool Tcl script")
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()

    layouts = [item.split("=", 1) for item in args.layout]
    corners, clocks = args.corners.split(), args.clocks.split()
    work = os.path.join(args.views, "clock_insertion")
    os.makedirs(work, exist_ok=True)

    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        running = {}
        for name, database in layouts:
            for corner in corners:
                spef = os.path.join(args.views, name, f"{args.top}_{corner}.spef")
                sdc = args.sdc.replace("{layout}", name).replace("{corner}", corner)
                for needed in (database, spef, sdc):
                    if not os.path.isfile(needed):
                        raise SystemExit(f"clock insertion: {needed} is missing")
                libs = args.libs.replace("{corner}", corner).replace("{macro_corner}", MACRO_CORNER.get(corner, corner))
                environment = {"VIEW_LAYOUT": database, "VIEW_LIBS": libs, "VIEW_SDC": sdc,
                               "VIEW_SPEF": spef, "VIEW_OUT": f"{work}/{name}_{corner}.tsv"}
                running[pool.submit(run_session, args.session, environment, f"{work}/{name}_{corner}.log")] = (name, corner)
        for done in concurrent.futures.as_completed(running):
            results[running[done]] = done.result()
            print(f"clock insertion: {' '.join(running[done])} measured", flush=True)

    # Late arrival statistics over the sinks, with the mean early arrival beside them
    faults = []
    rows = []
    for name, _ in layouts:
        for clock in clocks:
            for corner in corners:
                found = results[name, corner]
                port = found.get((clock, "port"), [(0.0, 0.0)])[0][0]
                for kind, label in SINKS.items():
                    times = found.get((clock, kind), [])
                    if not times:
                        if kind == "register":
                            faults.append(f"{name} {corner}: no register clock pin on {clock}")
                        continue
                    late = [time[0] - port for time in times]
                    early = [time[1] - port for time in times]
                    rows.append([name, clock, corner, label, str(len(times)), "%.3f" % (sum(late) / len(late)),
                                 "%.3f" % min(late), "%.3f" % max(late), "%.3f" % (sum(early) / len(early))])

    header = ["Layout", "Clock", "Corner", "Sinks", "Count", "Mean ns", "Min ns", "Max ns", "Mean early ns"]
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(value.ljust(width) for value, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() for row in rows] + [rule]
    text = ["# Clock insertion delay at the clock pins of registers and SRAMs", "",
            "Rising-edge arrival after the clock port, from each routed layout with the SPEF of the corner and the",
            "functional SDC, so with propagated clocks, the port drivers and the SDC's derates.",
            "Mean, min and max are late arrivals, the last column the mean early arrival. Clock gates are not sinks.",
            ""] + lines
    out = os.path.join(args.views, "clock_insertion.txt")
    with open(out, "w") as handle:
        handle.write("\n".join(text) + "\n")
    with open(os.path.join(args.views, "clock_insertion.rst"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    for fault in faults:
        print(f"clock insertion: FAIL {fault}")
    print(f"CLOCK INSERTION {'FAIL' if faults else 'PASS'}: {len(rows)} rows, see {out}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
