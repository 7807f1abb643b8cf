#!/usr/bin/env python3
"""Spare cell check of a routed layout"""

import argparse
import fnmatch
import json
import re
import sys
from collections import Counter, defaultdict

SPARE = re.compile(r"^(spare_\d+)_")
FLOP = re.compile(r"^sg13g2_s?df\w+$")
BUFFER = re.compile(r"^sg13g2_(buf_\d+|inv_\d+|dlygate\w+)$")
SKIPPED = re.compile(r"^sg13g2_(fill|decap)_\d+$")


def log(message):
    print(f"spares: {message}", flush=True)


def read_lef(paths):
    """Size and pin directions of each macro"""
    sizes, directions = {}, {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    directions[macro][pin] = words[1].lower()
                elif macro and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return sizes, directions


def read_settings(path):
    """Tcl settings as strings, lists joined"""
    settings = {}
    text = open(path).read()
    for match in re.finditer(r"^set (\w+) (\{[^}]*\}|\S+)", text, re.M):
        settings[match.group(1)] = match.group(2).strip("{}").split()
    return settings


def read_def(path):
    """Components with master and place, nets with their pins, in DEF units"""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for statement in section.split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        components[name.replace("\\", "")] = (master, (int(place.group(1)), int(place.group(2))) if place else None)
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    for statement in section.split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        name, rest = match.groups()
        head = rest.split("+", 1)[0]
        pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        nets[name.replace("\\", "")] = pins
    return units, components, nets


class Layout:
    def __init__(self, units, components, nets, directions):
        self.units = units
        self.components = components
        self.nets = nets
        self.pin_net = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for net, pins in nets.items():
            for inst, pin in pins:
                if inst == "PIN":
                    continue
                self.pin_net[(inst, pin)] = net
                master = components.get(inst, (None, None))[0]
                kind = directions.get(master, {}).get(pin)
                if kind == "output":
                    self.driver[net] = (inst, pin)
                elif kind == "input":
                    self.loads[net].append((inst, pin))
            for inst, pin in pins:
                if inst == "PIN" and net not in self.driver:
                    self.driver[net] = ("PIN", pin)

    def back(self, net):
        """Driver of a net through buffers and inverters"""
        for _ in range(200):
            if net is None or net not in self.driver:
                return ("open", net)
            inst, pin = self.driver[net]
            if inst == "PIN":
                return ("port", pin)
            if BUFFER.match(self.components[inst][0]):
                net = self.pin_net.get((inst, "A"))
                continue
            return (inst, pin)
        return ("loop", net)

    def forward(self, net):
        """Loads and ports of a net through buffers and inverters"""
        found, seen, work = [], set(), [net]
        while work:
            net = work.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in self.nets.get(net, []):
                if inst == "PIN":
                    found.append(("port", pin))
                elif (inst, pin) in self.loads[net]:
                    if BUFFER.match(self.components[inst][0]):
                        work.append(self.pin_net.get((inst, "X"), self.pin_net.get((inst, "Y"))))
                    else:
                        found.append((inst, pin))
        return found

    def clock_root(self, net):
        for _ in range(64):
            inst, pin = self.back(net)
            if inst == "port":
                return pin
            if inst in ("open", "loop") or "lgcp" not in self.components[inst][0]:
                return None
            net = self.pin_net.get((inst, "CLK"))
        return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEFs")
    parser.add_argument("--settings", action="append", required=True,
                        help="layout settings with the spare mix and reach, a later file over an earlier one")
    parser.add_argument("--barred", nargs="*", default=[], help="cell patterns that no spare may be")
    parser.add_argument("--json", help="figures out")
    args = parser.parse_args()

    sizes, directions = read_lef(args.lef)
    settings = {}
    for path in args.settings:
        settings.update(read_settings(path))
    reach = float(settings["spare_reach"][0])
    allowed = set(settings["spare_cells"] + settings["spare_dense_cells"] + settings["spare_tie"])
    tie_master = settings["spare_tie"][0]
    clocks = settings["scan_clock_others"] + settings["scan_clock_chain0"]
    log(f"reading {args.def_file}")
    units, components, nets = read_def(args.def_file)
    layout = Layout(units, components, nets, directions)
    faults = []

    def centre(name):
        master, place = components[name]
        if place is None:
            return None
        width, height = sizes[master]
        return (place[0] / units + width / 2, place[1] / units + height / 2)

    # Collect the groups and the registers of each clock
    groups = defaultdict(list)
    registers = []
    for name, (master, place) in components.items():
        match = SPARE.match(name)
        if match:
            groups[match.group(1)].append(name)
        elif FLOP.match(master):
            registers.append(name)
    if not groups:
        faults.append("the layout holds no spare cell")
    log(f"{sum(len(cells) for cells in groups.values())} spare cells in {len(groups)} groups, {len(registers)} registers")

    # Take the reset source that most registers of each clock reach
    domain_reset = {}
    for clock in clocks:
        sources = Counter()
        for name in registers:
            if layout.clock_root(layout.pin_net.get((name, "CLK"))) == clock:
                sources[layout.back(layout.pin_net.get((name, "RESET_B")))] += 1
        if sources:
            domain_reset[clock] = sources.most_common(1)[0][0]

    # Judge each group: masters, tie, open outputs, and each flop's clock, reset and scan
    by_cell = Counter()
    flops_by_clock = Counter()
    spread = 0.0
    points = {}
    for group, cells in sorted(groups.items()):
        low = f"{group}_low"
        ties = [name for name in cells if components[name][0] == tie_master]
        if len(ties) != 1 or layout.driver.get(low) != (ties[0], "L_LO"):
            faults.append(f"{group}: net {low} is not driven by the group's own tie")
        foreign = [inst for inst, pin in nets.get(low, []) if not inst.startswith(group + "_")]
        if foreign:
            faults.append(f"{group}: {low} reaches {foreign[0]}, which is no spare of the group")
        places = []
        for name in cells:
            master = components[name][0]
            by_cell[master] += 1
            if master not in allowed:
                faults.append(f"{name} is a {master}, which is not in the spare mix")
            if any(fnmatch.fnmatch(master, pattern) for pattern in args.barred):
                faults.append(f"{name} is a {master}, which the kit update bars")
            point = centre(name)
            if point is None:
                faults.append(f"{name} is not placed")
                continue
            places.append(point)
            for pin, kind in directions.get(master, {}).items():
                net = layout.pin_net.get((name, pin))
                if kind == "output" and master != tie_master and not FLOP.match(master):
                    if net is not None and layout.loads.get(net):
                        faults.append(f"{name}/{pin} drives {layout.loads[net][0][0]}")
                if kind != "input":
                    continue
                if net is None:
                    faults.append(f"{name}/{pin} is open")
                elif pin not in ("CLK", "RESET_B", "SCE", "SCD") and net != low:
                    faults.append(f"{name}/{pin} is on {net}, not on the group's tie")
            if FLOP.match(master):
                clock = layout.clock_root(layout.pin_net.get((name, "CLK")))
                flops_by_clock[clock or "none"] += 1
                if clock not in clocks:
                    faults.append(f"{name} is clocked by {clock or 'nothing'}")
                elif layout.back(layout.pin_net.get((name, "RESET_B"))) != domain_reset.get(clock):
                    faults.append(f"{name} does not take the reset of the {clock} registers")
                if layout.back(layout.pin_net.get((name, "SCE"))) != ("port", "scan_en"):
                    faults.append(f"{name} does not take scan_en")
                source = layout.back(layout.pin_net.get((name, "SCD")))
                if not (source[0] == "port" and source[1].startswith("scan_in")) and source[1] != "Q":
                    faults.append(f"{name} takes its scan data from {source[0]}")
                sinks = layout.forward(layout.pin_net.get((name, "Q")))
                if not any(pin == "SCD" or (inst == "port" and pin.startswith("scan_out")) for inst, pin in sinks):
                    faults.append(f"{name} drives no scan input")
        if places:
            point = (sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places))
            points[group] = point
            spread = max(spread, max(abs(x - point[0]) + abs(y - point[1]) for x, y in places))

    # Distance from every register to its nearest group, by unit
    worst = {}
    far = 0
    for name in registers:
        point = centre(name)
        if point is None or not points:
            continue
        distance = min(abs(point[0] - x) + abs(point[1] - y) for x, y in points.values())
        unit = name.split(".")[0] if name.startswith("u_") else "top"
        if distance > worst.get(unit, (0.0, ""))[0]:
            worst[unit] = (distance, name)
        if distance > reach:
            far += 1
            if far <= 5:
                faults.append(f"register {name} is {distance:.1f} um from the nearest spare group, over {reach:.0f} um")
    if far > 5:
        faults.append(f"{far} registers in all are farther than {reach:.0f} um from every spare group")

    # Areas
    spare_area = sum(sizes[master][0] * sizes[master][1] * count for master, count in by_cell.items())
    cell_area = sum(sizes[master][0] * sizes[master][1] for master, _ in components.values()
                    if master in sizes and not SKIPPED.match(master) and master.startswith("sg13g2_"))
    for master, count in sorted(by_cell.items()):
        log(f"{count:5d} {master:20s} {count * sizes[master][0] * sizes[master][1]:10.1f} um2")
    log(f"{sum(by_cell.values())} cells in {len(groups)} groups, {spare_area:.1f} um2, "
        f"{100 * spare_area / cell_area:.2f}% of {cell_area:.1f} um2 of standard cells")
    log(f"spare flops by clock: {dict(flops_by_clock)}; a group's cells lie within {spread:.1f} um of its centre")
    for unit, (distance, name) in sorted(worst.items()):
        log(f"nearest group at most {distance:6.1f} um from a register of {unit} ({name})")

    if args.json:
        with open(args.json, "w") as handle:
            json.dump({"groups": len(groups), "cells": sum(by_cell.values()), "by_cell": dict(by_cell),
                       "area_um2": round(spare_area, 2), "cell_area_um2": round(cell_area, 2),
                       "share_pct": round(100 * spare_area / cell_area, 3), "flops_by_clock": dict(flops_by_clock),
                       "group_spread_um": round(spread, 1), "reach_um": reach,
                       "worst_by_unit": {unit: [round(distance, 1), name] for unit, (distance, name) in worst.items()},
                       "faults": faults}, handle, indent=1)
    for fault in faults:
        print(f"spares: FAIL {fault}")
    if faults:
        print(f"spares: FAIL, {len(faults)} faults")
        return 1
    print("spares: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
