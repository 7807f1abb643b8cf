#!/usr/bin/env python3
"""Load-back of one layout's hand-off views"""

import argparse
import concurrent.futures
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import tempfile

from plain_sdc import foreign_calls

KIT = "$PDK_ROOT/ihp-sg13g2/libs.ref"
MACROS = ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]
MACRO_CORNER = {"fast_1p32V_m40C": "fast_1p32V_m55C"}
# Worst slack of a view against the sign-off's, in ns
SLACK_TOLERANCE = 0.001


def kit_libs(corner):
    kit = os.path.expandvars(KIT)
    libs = [f"{kit}/sg13g2_stdcell/lib/sg13g2_stdcell_{corner}.lib"]
    return libs + [f"{kit}/sg13g2_sram/lib/{macro}_{MACRO_CORNER.get(corner, corner)}.lib" for macro in MACROS]


def kit_lefs():
    kit = os.path.expandvars(KIT)
    return [f"{kit}/sg13g2_stdcell/lef/sg13g2_stdcell.lef"] + [f"{kit}/sg13g2_sram/lef/{macro}.lef" for macro in MACROS]


def bare_environment(session, work):
    """Environment in which the session's tool is found and the sign-off command is not"""
    tool = shutil.which(shlex.split(session)[0])
    if not tool:
        raise SystemExit(f"loadback: {shlex.split(session)[0]} is not on PATH")
    folder = tempfile.mkdtemp(prefix="bin.", dir=work)
    os.symlink(tool, os.path.join(folder, os.path.basename(tool)))
    path = os.pathsep.join([folder] + [entry for entry in os.environ["PATH"].split(os.pathsep)
                                       if not os.path.exists(os.path.join(entry, "signoff"))])
    environment = {name: value for name, value in os.environ.items() if not name.startswith("SIGNOFF")}
    environment["PATH"] = path
    return environment


class Check:
    def __init__(self, name):
        self.name = name
        self.notes = []
        self.faults = []

    def line(self):
        verdict = "FAIL" if self.faults else "PASS"
        return "\n".join([f"{verdict} {self.name}"] + [f"    {note}" for note in self.notes]
                         + [f"    FAIL {fault}" for fault in self.faults])


def run_session(check, session, script, environment, log, expected, base=None):
    """Run a layout or timing session and judge its log, where only the expected warnings may stand"""
    with open(log, "w") as handle:
        status = subprocess.run(shlex.split(session) + [script], env=dict(base or os.environ, **environment),
                                stdout=handle, stderr=subprocess.STDOUT).returncode
    text = open(log).read()
    if status:
        check.faults.append(f"the session ended with exit {status}, see {log}")
    for line in text.splitlines():
        if line.startswith("loadback: FAIL "):
            check.faults.append(line[len("loadback: FAIL "):])
        elif line.startswith("loadback: ") and not line.endswith("session done"):
            check.notes.append(line[len("loadback: "):])
        elif "[ERROR" in line or line.startswith("Error"):
            check.faults.append(f"error: {line.strip()}")
        elif "[WARNING" in line:
            code = re.search(r"\[WARNING (\S+)\]", line).group(1)
            if code not in expected:
                check.faults.append(f"warning: {line.strip()}")
        elif re.match(r"Warning( \d+)?:", line):
            code = re.match(r"Warning(?: (\d+))?:", line).group(1) or ""
            if code not in expected:
                check.faults.append(f"warning: {line.strip()}")
    if not status and "session done" not in text:
        check.faults.append(f"the session stopped before its end, see {log}")
    return text


def lef_size_and_pins(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    pins = set()
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        if not re.search(r"USE\s+(POWER|GROUND)", body):
            pins.add(name)
    return (float(size.group(1)), float(size.group(2))) if size else None, pins


def spef_summary(path):
    """Extraction rules and capacitance factor named in the head, and the total capacitance of all nets"""
    rules = None
    factor = None
    total = 0.0
    nets = 0
    with open(path) as handle:
        for line in handle:
            if line.startswith("// Extraction rules: "):
                rules = line[len("// Extraction rules: "):].strip()
            elif line.startswith("// Corner: "):
                found = re.search(r"capacitance times ([0-9.]+)\s*$", line)
                factor = float(found.group(1)) if found else None
            elif line.startswith("*D_NET "):
                total += float(line.split()[2])
                nets += 1
    return rules, nets, total, factor


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of one layout's views")
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--corners", required=True, help="corner names, space-separated")
    parser.add_argument("--session", required=True, help="command that runs a layout tool Tcl script")
    parser.add_argument("--klayout-python", required=True)
    parser.add_argument("--timing-session", required=True, help="command that runs a timing Tcl script")
    parser.add_argument("--timing-warnings", default="", help="warning codes that a timing session may give")
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--shift-corners", required=True, help="corners of the shift-mode models")
    parser.add_argument("--signoff-report", required=True, help="the sign-off's report of the same database")
    parser.add_argument("--libs", required=True, help="Liberty files of the timing sessions, {corner} in each name")
    parser.add_argument("--kit-libs", action="store_true", help="also time with the kit's own cell Liberty, as a note")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--against", help="views of another layout, whose SPEF the wire capacitance is compared with")
    parser.add_argument("--wire-scale", type=float, help="expected ratio of total capacitance against --against")
    parser.add_argument("--out", help="report, by default loadback.txt in the views folder")
    args = parser.parse_args()

    views, top = args.views, args.top
    corners = args.corners.split()
    work = os.path.join(views, "work", "loadback")
    os.makedirs(work, exist_ok=True)
    out = args.out or os.path.join(views, "loadback.txt")
    modes = args.modes.split()
    shift_corners = args.shift_corners.split()
    path = {kind: os.path.join(views, f"{top}{kind}") for kind in (".gds", ".lef", ".v", ".pg.v", ".pins.txt")}
    for corner in corners:
        path[f"{corner}.lib"] = os.path.join(views, f"{top}_{corner}.lib")
        path[f"{corner}.spef"] = os.path.join(views, f"{top}_{corner}.spef")
        for mode in modes:
            path[f"{mode}.{corner}.sdc"] = os.path.join(views, f"{top}.{mode}.{corner}.sdc")
    for corner in shift_corners:
        path[f"shift.{corner}.lib"] = os.path.join(views, f"{top}_shift_{corner}.lib")

    print(f"loadback: {views}", flush=True)
    files = Check("files")
    missing = [name for name in path.values() if not os.path.isfile(name) or not os.path.getsize(name)]
    files.notes.append(f"{len(path) - len(missing)} of {len(path)} views present")
    files.faults += [f"{name} is missing or empty" for name in missing]
    checks = [files]
    jobs = []

    def present(check, *names):
        lost = [path[name] for name in names if path[name] in missing]
        check.faults += [f"cannot load {name}, which is missing" for name in lost]
        return not lost

    # Abstract with each timing model, in the layout tool
    models = [(f"{corner}.lib", corner) for corner in corners] + [(f"shift.{corner}.lib", f"{corner}, shift")
                                                                   for corner in shift_corners]
    for name, label in models:
        check = Check(f"LEF and Liberty at {label}, layout tool")
        checks.append(check)
        if present(check, ".lef", name):
            environment = {"TOP": top, "VIEW_TECH_LEF": args.tech_lef, "VIEW_LEF": path[".lef"], "VIEW_LIB": path[name]}
            jobs.append((check, "scripts/view_abstract.tcl", environment, f"{work}/abstract_{name}.log", set()))

    # Netlist with each plain SDC and its corner's SPEF, in a timing session that cannot reach the sign-off command
    try:
        figures = json.load(open(args.signoff_report))["figures"]
    except (OSError, ValueError, KeyError) as error:
        figures = None
        files.faults.append(f"cannot read the sign-off's figures from {args.signoff_report}: {error}")
    bare = bare_environment(args.timing_session, work)
    if shutil.which("signoff", path=bare["PATH"]) or any(name.startswith("SIGNOFF") for name in bare):
        files.faults.append("the timing sessions can still reach the sign-off command")
    timing = {}
    for mode in modes:
        for corner in corners:
            check = Check(f"netlist, plain {mode} SDC and SPEF at {corner}, timing session")
            checks.append(check)
            timing[mode, corner] = check
            if not present(check, ".v", f"{mode}.{corner}.sdc", f"{corner}.spef"):
                continue
            calls = foreign_calls(open(path[f"{mode}.{corner}.sdc"]).read())
            if calls:
                words = sorted({word for _, word in calls})
                check.faults.append(f"the SDC calls {', '.join(words)} on {len({number for number, _ in calls})} "
                                    f"lines (first line {calls[0][0]}), which are no SDC commands, so it sources "
                                    "or calls something outside itself")
            environment = {"TOP": top, "VIEW_LIBS": args.libs.replace("{corner}", corner).replace(
                               "{macro_corner}", MACRO_CORNER.get(corner, corner)),
                           "VIEW_NETLIST": path[".v"], "VIEW_SDC": path[f"{mode}.{corner}.sdc"],
                           "VIEW_SPEF": path[f"{corner}.spef"]}
            jobs.append((check, "scripts/view_timing.tcl", environment, f"{work}/timing_{mode}_{corner}.log",
                         set(args.timing_warnings.split()), bare, args.timing_session))

    # The first corner once more with the kit's own cell Liberty, for the notes
    kit = None
    if args.kit_libs and not missing:
        kit = Check(f"netlist, plain func SDC and SPEF at {corners[0]} with the kit's cell Liberty, timing session")
        checks.append(kit)
        environment = {"TOP": top, "VIEW_LIBS": " ".join(kit_libs(corners[0])), "VIEW_NETLIST": path[".v"],
                       "VIEW_SDC": path[f"func.{corners[0]}.sdc"], "VIEW_SPEF": path[f"{corners[0]}.spef"]}
        jobs.append((kit, "scripts/view_timing.tcl", environment, f"{work}/timing_kit_{corners[0]}.log",
                     set(args.timing_warnings.split()), bare, args.timing_session))

    # Netlist with supply pins, in the layout tool
    netlist = Check("netlist with supply pins, layout tool")
    checks.append(netlist)
    if present(netlist, ".pg.v"):
        environment = {"TOP": top, "VIEW_LEFS": " ".join([args.tech_lef] + kit_lefs()),
                       "VIEW_LIBS": " ".join(kit_libs(corners[0])), "VIEW_NETLIST": path[".pg.v"]}
        jobs.append((netlist, "scripts/view_netlist.tcl", environment, f"{work}/netlist_pg.log", set()))

    def start(check, script, environment, log, expected, base=None, session=None):
        return run_session(check, session or args.session, script, environment, log, expected, base)

    texts = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        running = {pool.submit(start, check, *job): check for check, *job in jobs}
        for done in concurrent.futures.as_completed(running):
            check = running[done]
            texts[check.name] = done.result()
            print(f"loadback: {'FAIL' if check.faults else 'PASS'} {check.name}", flush=True)

    # Worst slack of each mode and corner against the sign-off's
    for (mode, corner), check in timing.items():
        found = re.search(r"setup worst slack (\S+) ns, hold worst slack (\S+) ns", texts.get(check.name, ""))
        if not found:
            check.faults.append("no worst slack was read from the session")
            continue
        for side, value in zip(("setup", "hold"), found.groups()):
            key = f"{side}_slack_{mode}_{corner}_ns"
            if figures is None or key not in figures:
                check.faults.append(f"the sign-off's report has no figure {key}")
                continue
            gap = float(value) - figures[key]
            check.notes.append(f"{side} worst slack {float(value):.6f} ns, sign-off {figures[key]:.6f} ns, "
                               f"difference {gap * 1000:+.3f} ps")
            if abs(gap) > SLACK_TOLERANCE:
                check.faults.append(f"{side} worst slack differs from the sign-off's by {gap * 1000:+.3f} ps, "
                                    f"more than {SLACK_TOLERANCE * 1000:.0f} ps")
    if kit is not None:
        found = re.search(r"setup worst slack (\S+) ns, hold worst slack (\S+) ns", texts.get(kit.name, ""))
        if not found:
            kit.faults.append("no worst slack was read from the session")

    size, lef_pins = lef_size_and_pins(path[".lef"]) if path[".lef"] not in missing else (None, set())

    # GDS in KLayout: one top cell of the right name, outlined as the LEF
    gds = Check("GDS, KLayout")
    checks.append(gds)
    if present(gds, ".gds", ".lef"):
        result = subprocess.run([args.klayout_python, "scripts/view_gds.py", path[".gds"]] + kit_lefs(),
                                capture_output=True, text=True)
        try:
            found = json.loads(result.stdout.strip().splitlines()[-1])
        except (IndexError, ValueError):
            found = None
            gds.faults.append(f"KLayout did not read the GDS: {result.stderr.strip()[-400:]}")
        if found:
            gds.notes.append(f"top cells {', '.join(found['tops'])}, database unit {found['dbu']} um")
            if found["tops"] != [top]:
                gds.faults.append(f"the top cell must be {top} alone, not {', '.join(found['tops']) or 'none'}")
            if "bbox" in found:
                box = found["bbox"]
                gds.notes.append("bounding box (%.3f, %.3f) to (%.3f, %.3f) um" % tuple(box))
                if size is None:
                    gds.faults.append("the LEF gives no SIZE to compare with")
                elif max(abs(box[0]), abs(box[1]), abs(box[2] - size[0]), abs(box[3] - size[1])) > found["dbu"] / 2:
                    gds.faults.append("the bounding box differs from the LEF's SIZE %.3f by %.3f" % size)
                else:
                    gds.notes.append("equal to the LEF's SIZE %.3f by %.3f" % size)
            if found["empty_masters"]:
                gds.faults.append(f"cells without layout: {', '.join(found['empty_masters'][:10])}")
            if found["empty_others"]:
                gds.notes.append(f"{len(found['empty_others'])} empty cells that are no LEF master "
                                 f"(the SRAM layout's own), such as {found['empty_others'][0]}")
    print(f"loadback: {'FAIL' if gds.faults else 'PASS'} {gds.name}", flush=True)

    # Every GDS shape of the metals under a pin or an obstruction of the LEF
    cover = Check("GDS metals under the LEF's pins and obstructions, KLayout")
    checks.append(cover)
    if present(cover, ".gds", ".lef"):
        result = subprocess.run([args.klayout_python, "scripts/view_cover.py", "--lef", path[".lef"], "--gds", path[".gds"],
                                 "--json"], capture_output=True, text=True)
        try:
            layers = json.loads(result.stdout.strip().splitlines()[-1])
        except (IndexError, ValueError):
            layers = None
            cover.faults.append(f"the coverage script gave no result (exit {result.returncode}): "
                                f"{(result.stderr or result.stdout).strip()[-400:]}")
        if layers is not None:
            for layer, found in layers.items():
                cover.notes.append(f"{layer}: {found['shapes']} shapes, {found['uncovered_um2']:.3f} um2 uncovered")
            cover.faults += [line[len("FAIL "):] for line in result.stdout.splitlines() if line.startswith("FAIL ")]
            if result.returncode and not cover.faults:
                cover.faults.append(f"the coverage script ended with exit {result.returncode}")
    print(f"loadback: {'FAIL' if cover.faults else 'PASS'} {cover.name}", flush=True)

    # Pin order against the LEF
    pins = Check("pin order")
    checks.append(pins)
    if present(pins, ".pins.txt", ".lef"):
        listed = [line.split()[0] for line in open(path[".pins.txt"]) if line.strip() and not line.startswith("#")]
        pins.notes.append(f"{len(listed)} pins listed, {len(lef_pins)} signal pins in the LEF")
        if set(listed) != lef_pins or len(listed) != len(set(listed)):
            pins.faults.append("the list differs from the LEF's signal pins: "
                               + ", ".join(sorted(set(listed) ^ lef_pins)[:10]))

    # Extraction rules and total capacitance of each SPEF
    spef = Check("SPEF extraction rules and capacitance")
    checks.append(spef)
    totals = {}
    for corner in corners:
        if not present(spef, f"{corner}.spef"):
            continue
        rules, nets, total, factor = spef_summary(path[f"{corner}.spef"])
        spef.notes.append(f"{corner}: {nets} nets, {total:.2f} pF, capacitance times {factor}, rules: {rules or 'not named'}")
        if not rules:
            spef.faults.append(f"the SPEF of {corner} does not name its extraction rules")
        if not factor:
            spef.faults.append(f"the SPEF of {corner} does not name its capacitance factor")
            continue
        totals[corner] = total / factor
    if totals and (max(totals.values()) - min(totals.values())) > 0.01 * max(totals.values()):
        spef.faults.append("the corners' totals, each divided by its factor, differ by more than 1%, "
                           "though the rules hold one process model")
    if args.against and totals:
        corner = corners[0]
        other = os.path.join(args.against, f"{top}_{corner}.spef")
        if not os.path.isfile(other):
            spef.faults.append(f"cannot compare with {other}, which is missing")
        else:
            _, _, other_total, other_factor = spef_summary(other)
            ratio = totals[corner] / (other_total / (other_factor or 1.0))
            spef.notes.append(f"total against {other}: {ratio:.4f}")
            if args.wire_scale and abs(ratio / args.wire_scale - 1) > 0.03:
                spef.faults.append(f"the ratio {ratio:.4f} is not within 3% of {args.wire_scale}")
    print(f"loadback: {'FAIL' if spef.faults else 'PASS'} {spef.name}", flush=True)

    failed = [check for check in checks if check.faults]
    with open(out, "w") as handle:
        handle.write(f"# Load-back of the hand-off views in {views}\n\n")
        handle.write("\n".join(check.line() for check in checks) + "\n\n")
        handle.write(f"LOADBACK {'FAIL' if failed else 'PASS'}: {len(checks) - len(failed)} of {len(checks)} checks pass\n")
    for check in failed:
        print(check.line())
    print(f"LOADBACK {'FAIL' if failed else 'PASS'} {views}: {len(checks) - len(failed)} of {len(checks)} checks pass, see {out}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
