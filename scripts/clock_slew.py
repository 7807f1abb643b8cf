#!/usr/bin/env python3
"""Clock-tree slew of the final layout against the constraints' clock-path limit"""

import argparse
import os
import re
import shlex
import subprocess
import sys

KIT = "$PDK_ROOT/ihp-sg13g2/libs.ref"
# Cell and macro Liberty corners, and the extraction of each: maximum RC at slow, nominal at typical, minimum at fast
CORNERS = {
    "slow_1p08V_125C": ("slow_1p08V_125C", "slow_1p08V_125C", "_max"),
    "typ_1p20V_25C": ("typ_1p20V_25C", "typ_1p20V_25C", ""),
    "fast_1p32V_m40C": ("fast_1p32V_m40C", "fast_1p32V_m55C", "_min"),
}
MACROS = ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]


def strip_comments(text):
    return "\n".join(line.split("#", 1)[0] for line in text.splitlines())


def clock_path_limits(path):
    """Limits of set_max_transition -clock_path: {clock or '*': ns}"""
    text = strip_comments(open(path).read()).replace("\\\n", " ")
    limits = {}
    for command in re.findall(r"^\s*set_max_transition\b([^\n]*)", text, re.M):
        if "-clock_path" not in command:
            continue
        value = re.search(r"(?<![-\w])(\d+(?:\.\d*)?|\.\d+)(?![\w.])", command)
        if not value:
            raise SystemExit(f"clock slew: cannot read the limit of: set_max_transition{command}")
        if re.search(r"\[\s*all_clocks\s*\]", command):
            limits["*"] = min(float(value.group(1)), limits.get("*", float("inf")))
            continue
        named = re.search(r"\[\s*get_clocks\s+(\{[^}]*\}|\S+?)\s*\]", command)
        if not named:
            raise SystemExit(f"clock slew: cannot read the clocks of: set_max_transition{command}")
        for clock in named.group(1).strip("{}").split():
            limits[clock] = min(float(value.group(1)), limits.get(clock, float("inf")))
    return limits


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--mode", action="append", required=True, help="name=SDC")
    parser.add_argument("--db", required=True, help="final layout database")
    parser.add_argument("--spef", required=True, help="nominal SPEF, beside its _max and _min copies")
    parser.add_argument("--work", required=True)
    parser.add_argument("--session", required=True, help="command that runs an OpenROAD Tcl script")
    args = parser.parse_args()

    modes = [item.split("=", 1) for item in args.mode]
    limits = {name: clock_path_limits(sdc) for name, sdc in modes}
    if not all(limits.values()):
        for name, sdc in modes:
            if not limits[name]:
                print(f"clock slew: FAIL {name}: {sdc} sets no clock-path limit (set_max_transition -clock_path), "
                      "so its clock-tree slew cannot be judged")
        print("CLOCK SLEW FAIL")
        return 1

    os.makedirs(args.work, exist_ok=True)
    kit = os.path.expandvars(KIT)
    faults = []
    for mode, sdc in modes:
        for corner, (cell_corner, macro_corner, rc) in CORNERS.items():
            spef = os.path.splitext(args.spef)[0] + rc + ".spef"
            if not os.path.exists(spef):
                faults.append(f"{mode} at {corner}: {spef} is missing")
                continue
            libs = [f"{kit}/sg13g2_stdcell/lib/sg13g2_stdcell_{cell_corner}.lib"]
            libs += [f"{kit}/sg13g2_sram/lib/{macro}_{macro_corner}.lib" for macro in MACROS]
            out = os.path.join(args.work, f"{mode}.{corner}.tsv")
            log = os.path.join(args.work, f"{mode}.{corner}.log")
            environment = dict(os.environ, LAYOUT_DB=args.db, LAYOUT_SPEF=spef, MODE_SDC=sdc,
                               CORNER_LIBS=" ".join(libs), SLEW_OUT=out)
            if os.path.exists(out):
                os.remove(out)
            print(f"clock slew: {mode} at {corner}: measuring with {os.path.basename(spef)}", flush=True)
            with open(log, "w") as handle:
                status = subprocess.run(shlex.split(args.session) + ["scripts/clock_slew.tcl"], env=environment,
                                        stdout=handle, stderr=subprocess.STDOUT).returncode
            if status or not os.path.exists(out):
                faults.append(f"{mode} at {corner}: the timing session failed (see {log})")
                continue
            over, pins, worst = [], 0, (0.0, "", 0.0)
            with open(out) as handle:
                for line in handle:
                    pin, clocks, slew = line.rstrip("\n").split("\t")
                    slew = float(slew)
                    bounds = [limits[mode][clock] for clock in clocks.split(",") if clock in limits[mode]]
                    if "*" in limits[mode]:
                        bounds.append(limits[mode]["*"])
                    if not bounds:
                        continue
                    pins += 1
                    limit = min(bounds)
                    if not worst[2] or slew / limit > worst[0] / worst[2]:
                        worst = (slew, pin, limit)
                    if slew > limit:
                        over.append((slew, pin, limit))
            if not pins:
                faults.append(f"{mode} at {corner}: no clock pin falls under the limit")
                continue
            print(f"clock slew: {mode} at {corner}: {pins} clock pins, worst {worst[0]:.4f} ns at {worst[1]} "
                  f"(at most {worst[2]:g}), {len(over)} over")
            for slew, pin, limit in sorted(over, reverse=True)[:5]:
                faults.append(f"{mode} at {corner}: {pin} {slew:.4f} ns, over {limit:g}")
            if len(over) > 5:
                faults.append(f"{mode} at {corner}: {len(over) - 5} more pins over the limit")
    for fault in faults:
        print(f"clock slew: FAIL {fault}")
    print("CLOCK SLEW FAIL" if faults else "CLOCK SLEW PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
