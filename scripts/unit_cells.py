#!/usr/bin/env python3
"""Size of the synthesized design by unit"""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

# Nets wider than this (resets, scan enable, test mode) tie no cell to one unit
FANOUT_LIMIT = 100
TOP = "top"


class Library:
    """Registers, clock pins and pin directions of the Liberty cells"""

    def __init__(self, paths):
        self.registers = set()
        self.pins = defaultdict(dict)
        for path in paths:
            self.read(path)

    def read(self, path):
        cell = pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    self.pins[cell]
                    continue
                if cell is None:
                    continue
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(2)
                    self.pins[cell].setdefault(pin, ["input", False])
                    continue
                if re.match(r"\s*(ff|latch)\s*\(", line):
                    self.registers.add(cell)
                elif pin and re.match(r"\s*direction\s*:\s*\"?(\w+)", line):
                    self.pins[cell][pin][0] = re.match(r"\s*direction\s*:\s*\"?(\w+)", line).group(1)
                elif pin and re.match(r"\s*clock\s*:\s*\"?true", line):
                    self.pins[cell][pin][1] = True

    def pin(self, cell, name):
        """Direction and clock flag of a pin, a bit of a bus taken by the bus"""
        pins = self.pins.get(cell)
        if pins is None:
            raise KeyError(f"no Liberty cell {cell}")
        found = pins.get(name) or pins.get(re.sub(r"\[\d+\]$", "", name))
        if found is None:
            raise KeyError(f"no pin {name} on Liberty cell {cell}")
        return found


def read_verilog(path):
    """Instances of a flat structural netlist: name, master and (pin, nets) pairs"""
    instances = []
    current = None
    header = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($")
    connection = re.compile(r"^\s*\.(\w+)\((.*)\),?$")
    reference = re.compile(r"\\\S+|\d+'[bhdo][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*(?:\[\d+\])?")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if current is None:
                match = header.match(line)
                if match and match.group(1) != "module":
                    current = (match.group(2).lstrip("\\"), match.group(1), [])
                continue
            if line.strip() == ");":
                instances.append(current)
                current = None
                continue
            match = connection.match(line)
            if not match:
                raise ValueError(f"{path}:{number}: cannot read: {line.strip()}")
            nets = [word.lstrip("\\") for word in reference.findall(match.group(2)) if "'" not in word]
            current[2].append((match.group(1), nets))
    if current is not None:
        raise ValueError(f"{path}: the instance {current[0]} is not closed")
    return instances


def unit_of_name(name, units):
    head = name.split(".", 1)[0]
    return head if "." in name and head in units else None


def is_made_up(name):
    """A synthesized gate, whose name tells nothing of its module"""
    return re.search(r"(^|\.)_\d+_$", name) is not None


def attribute(cells, known):
    """Unit and its source ('name', 'fan-out', 'fan-in' or 'none') of each cell.

    cells maps a name to its input and output nets, clock nets left out, and known maps the cells of
    certain unit to it. A cell takes the unit of the nearest known cell in its fan-out, or failing
    that in its fan-in. Ties go to the unit that most cells of the level before reach it from."""
    drivers, loads = defaultdict(list), defaultdict(list)
    for name, (inputs, outputs) in cells.items():
        for net in inputs:
            loads[net].append(name)
        for net in outputs:
            drivers[net].append(name)
    wide = {net for net in set(loads) | set(drivers) if len(loads[net]) + len(drivers[net]) > FANOUT_LIMIT}
    result = {name: (unit, "name") for name, unit in known.items()}

    def search(neighbours, how):
        frontier = [name for name in result]
        while frontier:
            votes = defaultdict(Counter)
            for name in frontier:
                unit = result[name][0]
                for other in neighbours(name):
                    if other not in result:
                        votes[other][unit] += 1
            frontier = []
            for other, counter in votes.items():
                best = max(counter.values())
                result[other] = (min(unit for unit, count in counter.items() if count == best), how)
                frontier.append(other)

    def upstream(name):
        for net in cells[name][0]:
            if net not in wide:
                yield from drivers[net]

    def downstream(name):
        for net in cells[name][1]:
            if net not in wide:
                yield from loads[net]

    search(upstream, "fan-out")
    search(downstream, "fan-in")
    for name in cells:
        result.setdefault(name, (TOP, "none"))
    return result


def netlist_graph(instances, library):
    """Cells of a netlist as inputs and outputs without clock nets, with their masters"""
    masters, cells = {}, {}
    clock_nets = set()
    for name, master, connections in instances:
        for pin, nets in connections:
            if library.pin(master, pin)[1]:
                clock_nets.update(nets)
    for name, master, connections in instances:
        inputs, outputs = [], []
        for pin, nets in connections:
            direction = library.pin(master, pin)[0]
            kept = [net for net in nets if net not in clock_nets]
            (outputs if direction == "output" else inputs).extend(kept)
        masters[name] = master
        cells[name] = (inputs, outputs)
    return masters, cells


def kind_of(master, library, macros):
    if master in macros:
        return "macros"
    return "registers" if master in library.registers else "logic"


def count_by_unit(units, masters, library, macros):
    counts = defaultdict(Counter)
    for name, unit in units.items():
        counts[unit][kind_of(masters[name], library, macros)] += 1
    return counts


def part_of(name, parts):
    for part in parts:
        if name.startswith(part + "."):
            return part
    return None


def count_parts(parts, units, truth, hier_cells, hier_masters, flat_cells, flat_masters, library, macros):
    """Cells of each part by kind, in the hierarchical netlist and by connection in the flat one"""
    counts = defaultdict(lambda: (Counter(), Counter()))
    faults = []
    for part in parts:
        if part.split(".", 1)[0] not in units or "." not in part:
            faults.append(f"part {part} does not name a part of one of the units {', '.join(sorted(units))}")

    # Label the parts' own cells and keep every other known cell in its unit
    for column, (cells, masters) in enumerate([(hier_cells, hier_masters), (flat_cells, flat_masters)]):
        known = {}
        for name in cells:
            if is_made_up(name):
                continue
            known[name] = part_of(name, parts) or unit_of_name(name, units) or TOP
        labels = attribute(cells, known)
        for name, (label, how) in labels.items():
            if label not in parts:
                continue
            # Skip gates that the hierarchy places in another unit
            if column == 0 and how != "name" and truth[name] != label.split(".", 1)[0]:
                continue
            counts[label][column][kind_of(masters[name], library, macros)] += 1
        netlist = "hierarchical" if column == 0 else "flat"
        for part in parts:
            if counts[part][column]["registers"] == 0:
                faults.append(f"part {part} matches no register of the {netlist} netlist")
    return counts, faults


def table(rows, columns, rst, total=True):
    widths = [max(len(str(row[index])) for row in [columns] + rows) for index in range(len(columns))]
    def line(row):
        return "  ".join(str(value).rjust(width) if index else str(value).ljust(width)
                         for index, (value, width) in enumerate(zip(row, widths))).rstrip()
    if rst:
        rule = "  ".join("=" * width for width in widths)
        return "\n".join([rule, line(columns), rule] + [line(row) for row in rows] + [rule])
    rule = "  ".join("-" * width for width in widths)
    if not total:
        return "\n".join([line(columns), rule] + [line(row) for row in rows])
    return "\n".join([line(columns), rule] + [line(row) for row in rows[:-1]] + [rule, line(rows[-1])])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--hierarchical", required=True, help="netlist of the synthesis that kept the hierarchy")
    parser.add_argument("--flat", required=True, help="netlist of the flat synthesis")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty of the cells and macros")
    parser.add_argument("--macro", action="append", required=True, help="macro master name")
    parser.add_argument("--tolerance", type=float, default=2.0, help="largest difference of the totals, percent")
    parser.add_argument("--part", action="append", default=[],
                        help="named part of a unit, such as a generate block (u_rls.g_recip[0]), given rows of its own")
    parser.add_argument("--out", required=True, help="folder of unit_cells.txt and .rst")
    args = parser.parse_args()

    for path in [args.hierarchical, args.flat] + args.liberty:
        if not os.path.isfile(path):
            print(f"unit cells: FAIL {path} does not exist")
            return 1
    library = Library(args.liberty)
    macros = set(args.macro)
    faults = []

    print(f"unit cells: reading {args.hierarchical}", flush=True)
    try:
        hierarchical = read_verilog(args.hierarchical)
        print(f"unit cells: reading {args.flat}", flush=True)
        flat = read_verilog(args.flat)
        hier_masters, hier_cells = netlist_graph(hierarchical, library)
        flat_masters, flat_cells = netlist_graph(flat, library)
    except (ValueError, KeyError) as error:
        print(f"unit cells: FAIL {error.args[0]}")
        return 1
    if not hierarchical or not flat:
        print("unit cells: FAIL a netlist holds no cells")
        return 1

    # Take the units from the register names, which both syntheses keep
    units = {name.split(".", 1)[0] for name, master, _ in hierarchical
             if "." in name and (master in library.registers or master in macros)}
    truth = {name: unit_of_name(name, units) or TOP for name, _, _ in hierarchical}
    made_up = [name for name in truth if is_made_up(name)]
    without = sum(1 for name in made_up if truth[name] == TOP)
    print(f"unit cells: {len(hierarchical)} cells in {len(units)} units, {len(made_up)} of them synthesized gates, "
          f"{without} of those at the top")
    if not made_up or without > 0.1 * len(made_up):
        faults.append(f"{args.hierarchical}: {without} of {len(made_up)} synthesized gates carry no unit in their name, "
                      "so the netlist keeps no hierarchy")

    # Try the attribution by connection where the answer is known
    known = {name: truth[name] for name in truth if not is_made_up(name)}
    guessed = attribute(hier_cells, known)
    wrong = sum(1 for name in made_up if guessed[name][0] != truth[name])
    wrong_in_units = sum(1 for name in made_up if guessed[name][0] != truth[name] and truth[name] != TOP)
    share = 100.0 * wrong / max(len(made_up), 1)
    print(f"unit cells: attribution by connection puts {wrong} of {len(made_up)} synthesized gates of the "
          f"hierarchical netlist in another unit ({share:.2f}%), {wrong_in_units} of them gates of a unit")

    # Attribute the flat netlist's gates by connection
    flat_known = {name: unit_of_name(name, units) for name in flat_cells if unit_of_name(name, units)}
    flat_units = {name: unit for name, (unit, _) in attribute(flat_cells, flat_known).items()}

    counts = count_by_unit(truth, hier_masters, library, macros)
    estimates = count_by_unit(flat_units, flat_masters, library, macros)
    hier_total, flat_total = len(hierarchical), len(flat)
    difference = 100.0 * (hier_total - flat_total) / flat_total
    print(f"unit cells: {hier_total} cells with the hierarchy kept, {flat_total} flat ({difference:+.2f}%)")
    if abs(difference) > args.tolerance:
        faults.append(f"the totals differ by {difference:+.2f}%, over {args.tolerance:g}%")

    # Count the named parts of units by their registers and the logic that feeds them
    part_rows = []
    if args.part:
        print(f"unit cells: counting the parts {', '.join(args.part)}", flush=True)
        part_counts, part_faults = count_parts(args.part, units, truth, hier_cells, hier_masters,
                                               flat_cells, flat_masters, library, macros)
        faults += part_faults
        for part in args.part:
            count, estimate = part_counts.get(part, (Counter(), Counter()))
            unit_total = sum(counts[part.split(".", 1)[0]].values())
            total, flat_count = sum(count.values()), sum(estimate.values())
            part_rows.append([part, count["logic"], count["registers"], total,
                              f"{100.0 * total / max(unit_total, 1):.1f}", flat_count, f"{flat_count - total:+d}"])

    if faults:
        for fault in faults:
            print(f"unit cells: FAIL {fault}")
        print("UNIT CELLS FAIL")
        return 1

    columns = ["unit", "logic", "registers", "SRAM macros", "total", "share %", "flat, by connection", "difference"]
    rows = []
    order = sorted(counts, key=lambda unit: (unit == TOP, -sum(counts[unit].values())))
    for unit in order:
        count = counts[unit]
        total = sum(count.values())
        estimate = sum(estimates[unit].values())
        rows.append([unit, count["logic"], count["registers"], count["macros"], total,
                     f"{100.0 * total / hier_total:.1f}", estimate, f"{estimate - total:+d}"])
    rows.append(["total", sum(c["logic"] for c in counts.values()), sum(c["registers"] for c in counts.values()),
                 sum(c["macros"] for c in counts.values()), hier_total, "100.0", flat_total,
                 f"{flat_total - hier_total:+d}"])

    method = (f"Cells were counted by unit in a second synthesis with the same script and cell lists that kept every "
              f"module and still optimized across their borders ({hier_total} cells against {flat_total} in the flat "
              f"synthesis, {difference:+.2f}%). A cell belongs to the unit that leads its name, and cells that the "
              f"synthesis grouped into no module count as top. The flat column gives each gate of the flat netlist "
              f"the unit of the nearest register or macro it feeds, or failing that the one it is fed by, along nets "
              f"of at most {FANOUT_LIMIT} pins. Tried on the hierarchical netlist, where the answer is known, "
              f"that attribution puts {wrong} gates ({share:.2f}%) in another unit, {wrong - wrong_in_units} of "
              f"them cells that the synthesis left at the top, which the attribution never gives.")
    text = "\n".join([table(rows, columns, False), "", method, ""])
    rst_rows = [[f"``{row[0]}``" if row[0].startswith("u_") else row[0]] + row[1:] for row in rows]
    rst = "\n".join(["Cells by unit", "=============", "", method, "", table(rst_rows, columns, True), ""])
    if part_rows:
        part_columns = ["part", "logic", "registers", "total", "share of unit %", "flat, by connection", "difference"]
        part_method = ("A part of a unit is counted by its registers, those whose names begin with the part's name, "
                       "in both netlists. Its logic is the unit's synthesized gates that the attribution above gives "
                       "to those registers, with the part's registers taken as known in place of their unit: a gate "
                       "goes to the nearest register or macro it feeds, or failing that the one it is fed by, and a "
                       "gate that feeds two parts at the same distance goes to the one whose name sorts first. Named "
                       "cells of the part that are not registers, such as its clock gates, count as its logic. No "
                       "synthesis keeps a part apart, so the part's logic is an estimate in both columns.")
        text += "\n".join(["", table(part_rows, part_columns, False, total=False), "", part_method, ""])
        rst_part_rows = [[f"``{row[0]}``"] + row[1:] for row in part_rows]
        rst += "\n".join(["", "Parts of units", "--------------", "", part_method, "",
                           table(rst_part_rows, part_columns, True), ""])
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "unit_cells.txt"), "w") as handle:
        handle.write(text)
    with open(os.path.join(args.out, "unit_cells.rst"), "w") as handle:
        handle.write(rst)
    print(text)
    print(f"unit cells: tables written to {args.out}/unit_cells.txt and .rst")
    print("UNIT CELLS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
