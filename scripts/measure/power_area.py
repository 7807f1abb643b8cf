# Power and area by unit and by kind

import argparse
import csv
import json
import os
import re
import sys
from collections import Counter, defaultdict

from layout_model import (FANOUT_LIMIT, SHARED_CLOCK, Fault, Layout, Liberty, clock_network, need, read_power, read_power_groups,
                          register_base, table, unit_order, units_of)

GROUPS = ["sequential", "clock", "combinational", "macro"]
KINDS = ["scan flop", "clock gate", "clock buffer", "hold mux", "setup repair", "design-rule repair", "port buffer",
         "hold repair", "logic rebuilt", "tie cell", "logic", "macro"]
# Figures of the sign-off report that the sums of the power table must give again, in mW
REPORTED = {"power_mw": None, "sequential_power_mw": "sequential", "clock_power_mw": "clock",
            "combinational_power_mw": "combinational", "macro_power_mw": "macro"}
# Share of its period that a free-running flop's clock runs, and the bounds of the gated flops' classes
TOP_REGISTERS = 20
# Kinds taken together in the short area table
MERGED = {"scan flop": "scan flops", "hold mux": "hold muxes", "clock gate": "clock gates and buffers",
          "clock buffer": "clock gates and buffers", "setup repair": "repair buffers",
          "design-rule repair": "repair buffers", "port buffer": "repair buffers", "hold repair": "hold cells",
          "logic": "logic", "logic rebuilt": "logic", "tie cell": "logic"}
OPEN_CLASSES = [(0.0, 0.01, "gated, open under 1%"), (0.01, 0.10, "gated, open 1% to 10%"),
                (0.10, 0.50, "gated, open 10% to 50%"), (0.50, 1.01, "gated, open 50% or more")]


def read_table(path):
    with open(need(path)) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def main():
    parser = argparse.ArgumentParser(description="Power of the workload run and area, by unit and by kind")
    parser.add_argument("--layout", required=True, help="folder of the database session's instances.tsv and nets.tsv")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--power", required=True, help="per-instance power table of the workload run")
    parser.add_argument("--groups", required=True, help="log of the sign-off's clock session, with its GROUP lines")
    parser.add_argument("--report", required=True, help="sign-off report whose power figures the sums must give")
    parser.add_argument("--roles", required=True, help="cell_roles.tsv of the repair-cell report")
    parser.add_argument("--holds", required=True, help="hold_muxes.tsv of the hold-mux report")
    parser.add_argument("--gates", required=True, help="clock_gates.tsv of the clock-gate report")
    parser.add_argument("--flop", default="sg13g2_sdfrbp_1", help="scan flop of the layout")
    parser.add_argument("--flop-without-qn", default="sg13g2_sdfrbpq_1", help="the same flop without a QN pin")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        print("power and area: reading the Liberty and the layout", flush=True)
        liberty = Liberty(args.liberty)
        layout = Layout(args.layout, liberty)
        clock_nets, clock_cells, behind = clock_network(layout, ["clk_dsp", "pclk"])
        units, _ = units_of(layout, clock_nets, clock_cells)
        print("power and area: reading the power of the workload run", flush=True)
        power = read_power(args.power)
        groups = read_power_groups(args.groups)
        with open(need(args.report)) as handle:
            figures = json.load(handle)["figures"]
        roles = {row["cell"]: row for row in read_table(args.roles)}
        holds = read_table(args.holds)
        gates = {row["gate"]: row for row in read_table(args.gates)}

        standard = {name for name, kind in layout.types.items() if kind == "CORE"}
        macros = {name for name, kind in layout.types.items() if kind == "BLOCK"}
        missing = sorted((standard | macros) - set(power))
        if missing:
            raise Fault(f"the power table lacks {len(missing)} instances of the layout, the first {missing[0]}")
        missing = sorted(standard - set(roles))
        if missing:
            raise Fault(f"the cell roles lack {len(missing)} cells of the layout, the first {missing[0]}")

        # Group every instance as the sign-off does
        group_of = {}
        for name in power:
            group = "macro" if name in macros else groups.get(name, "combinational")
            group_of[name] = group
        sums = Counter()
        for name, (_, internal, switching, leakage, total) in power.items():
            sums[group_of[name]] += total
            sums["total"] += total
        for figure, group in REPORTED.items():
            if figure not in figures:
                raise Fault(f"the sign-off report has no figure {figure}")
            mine = 1e3 * sums[group or "total"]
            if abs(mine - figures[figure]) > 0.005:
                raise Fault(f"the power table sums to {mine:.3f} mW for {figure}, the report says {figures[figure]:.3f}")
        print(f"power and area: the table gives the report's {1e3 * sums['total']:.3f} mW and its groups", flush=True)

        # Give each instance its kind
        hold_mux_cells = {cell for row in holds for cell in row["muxes"].split() if row["kind"] != "no feedback"}
        kind_of = {}
        for name in standard:
            origin = roles[name]["origin"]
            if layout.is_register(name):
                kind = "scan flop"
            elif layout.is_gate(name):
                kind = "clock gate"
            elif name in clock_cells:
                kind = "clock buffer"
            elif name in hold_mux_cells:
                kind = "hold mux"
            elif origin == "synthesis":
                kind = "logic"
            else:
                kind = origin
            kind_of[name] = kind
        for name in macros:
            kind_of[name] = "macro"
        unknown = sorted({kind for kind in kind_of.values() if kind not in KINDS})
        if unknown:
            raise Fault(f"cells of no known kind: {', '.join(unknown)}")

        # Sum power and area
        unit_power = defaultdict(Counter)
        unit_area = defaultdict(Counter)
        kind_power = defaultdict(Counter)
        purpose_power = defaultdict(Counter)
        for name in standard | macros:
            unit = units[name][0]
            _, internal, switching, leakage, total = power[name]
            unit_power[unit][group_of[name]] += total
            unit_power[unit]["total"] += total
            kind = kind_of[name]
            kind_power[kind]["cells"] += 1
            kind_power[kind]["area"] += layout.areas[name]
            kind_power[kind]["internal"] += internal
            kind_power[kind]["switching"] += switching
            kind_power[kind]["leakage"] += leakage
            kind_power[kind]["total"] += total
            if name in standard:
                unit_area[unit][kind] += layout.areas[name]
                unit_area[unit]["total"] += layout.areas[name]
                purpose = roles[name]["tree_carries"]
                if purpose:
                    purpose_power[purpose]["cells"] += 1
                    purpose_power[purpose]["area"] += layout.areas[name]
                    purpose_power[purpose]["total"] += total
                    purpose_power[purpose][roles[name]["origin"]] += 1

        # Sort the flops by how their clock runs
        holding = {row["flop"]: row["kind"] in ("mux2 at D", "mux2 behind gating", "and-or") for row in holds}
        flop_classes = defaultdict(Counter)
        for name in standard:
            if kind_of[name] != "scan flop":
                continue
            gate = behind.get(name)
            if gate is None:
                label = "free-running, holding through a mux" if holding.get(name) else "free-running"
            else:
                share = float(gates[gate]["open_share_gclk"])
                label = next(text for low, high, text in OPEN_CLASSES if low <= share < high)
            entry = flop_classes[label]
            entry["flops"] += 1
            entry["internal"] += power[name][1]
            entry["switching"] += power[name][2]
            entry["total"] += power[name][4]

        # Sum the clock network by the gate above it
        network = defaultdict(Counter)
        for name in standard:
            if kind_of[name] not in ("clock buffer", "clock gate"):
                continue
            gate = behind.get(name)
            if gate is None:
                label = "clock gates" if kind_of[name] == "clock gate" else "buffers above every gate"
            else:
                share = float(gates[gate]["open_share_gclk"])
                label = "buffers below a gate " + next(text for low, high, text in OPEN_CLASSES
                                                       if low <= share < high).split(", ", 1)[1]
            network[label]["cells"] += 1
            network[label]["area"] += layout.areas[name]
            network[label]["total"] += power[name][4]

        # Sum the flops of each register
        registers = defaultdict(Counter)
        for name in standard:
            if kind_of[name] != "scan flop":
                continue
            base = re.sub(r"\[\d+\]", "[*]", register_base(name))
            entry = registers[base]
            entry["flops"] += 1
            entry["total"] += power[name][4]
            entry["holding"] += 1 if holding.get(name) else 0
            gate = behind.get(name)
            entry["open"] += float(gates[gate]["open_share_gclk"]) if gate else 1.0

        # Count the flops whose QN output drives anything
        flops = [name for name in standard if layout.masters[name] == args.flop]
        with_qn = [name for name in flops if layout.loads.get(layout.pins_of[name].get("Q_N"), [])]
        full, without = liberty.cell(args.flop).area, liberty.cell(args.flop_without_qn).area
    except Fault as fault:
        print(f"power and area: FAIL {fault}")
        return 1

    present = unit_order(unit_power)
    total_power = sum(unit_power[unit]["total"] for unit in present)
    power_rows = []
    for unit in present:
        row = unit_power[unit]
        power_rows.append([unit] + [f"{1e3 * row[group]:.3f}" for group in GROUPS]
                          + [f"{1e3 * row['total']:.3f}", f"{100.0 * row['total'] / total_power:.1f}"])
    power_rows.append(["total"] + [f"{1e3 * sum(unit_power[unit][group] for unit in present):.3f}" for group in GROUPS]
                      + [f"{1e3 * total_power:.3f}", "100.0"])

    kind_rows = []
    for kind in KINDS:
        row = kind_power[kind]
        if not row["cells"]:
            continue
        kind_rows.append([kind, row["cells"], f"{row['area']:,.1f}", f"{1e3 * row['internal']:.3f}",
                          f"{1e3 * row['switching']:.3f}", f"{1e3 * row['leakage']:.4f}", f"{1e3 * row['total']:.3f}",
                          f"{100.0 * row['total'] / total_power:.1f}"])
    kind_rows.append(["total", sum(kind_power[kind]["cells"] for kind in KINDS),
                      f"{sum(kind_power[kind]['area'] for kind in KINDS):,.1f}",
                      f"{1e3 * sum(kind_power[kind]['internal'] for kind in KINDS):.3f}",
                      f"{1e3 * sum(kind_power[kind]['switching'] for kind in KINDS):.3f}",
                      f"{1e3 * sum(kind_power[kind]['leakage'] for kind in KINDS):.4f}",
                      f"{1e3 * total_power:.3f}", "100.0"])

    area_kinds = [kind for kind in KINDS if kind != "macro" and kind_power[kind]["cells"]]
    area_units = unit_order(unit_area)
    area_total = sum(unit_area[unit]["total"] for unit in area_units)
    area_rows = [[unit] + [f"{unit_area[unit][kind]:,.0f}" for kind in area_kinds]
                 + [f"{unit_area[unit]['total']:,.0f}", f"{100.0 * unit_area[unit]['total'] / area_total:.1f}"]
                 for unit in area_units]
    area_rows.append(["total"] + [f"{sum(unit_area[unit][kind] for unit in area_units):,.0f}" for kind in area_kinds]
                     + [f"{area_total:,.0f}", "100.0"])

    merged_kinds = list(dict.fromkeys(MERGED.values()))
    merged = defaultdict(Counter)
    for unit in area_units:
        for kind in area_kinds:
            merged[unit][MERGED[kind]] += unit_area[unit][kind]
    merged_rows = [[unit] + [f"{merged[unit][kind]:,.0f}" for kind in merged_kinds]
                   + [f"{unit_area[unit]['total']:,.0f}", f"{100.0 * unit_area[unit]['total'] / area_total:.1f}"]
                   for unit in area_units]
    merged_rows.append(["total"] + [f"{sum(merged[unit][kind] for unit in area_units):,.0f}" for kind in merged_kinds]
                       + [f"{area_total:,.0f}", "100.0"])

    flop_rows = []
    order = ["free-running", "free-running, holding through a mux"] + [text for _, _, text in OPEN_CLASSES]
    for label in order:
        entry = flop_classes[label]
        if not entry["flops"]:
            continue
        flop_rows.append([label, entry["flops"], f"{1e6 * entry['total'] / entry['flops']:.2f}",
                          f"{1e6 * entry['internal'] / entry['flops']:.2f}", f"{1e3 * entry['total']:.3f}"])
    all_flops = sum(entry["flops"] for entry in flop_classes.values())
    flop_rows.append(["total", all_flops,
                      f"{1e6 * sum(entry['total'] for entry in flop_classes.values()) / all_flops:.2f}",
                      f"{1e6 * sum(entry['internal'] for entry in flop_classes.values()) / all_flops:.2f}",
                      f"{1e3 * sum(entry['total'] for entry in flop_classes.values()):.3f}"])

    purpose_rows = []
    for purpose, entry in sorted(purpose_power.items(), key=lambda item: -item[1]["total"]):
        purpose_rows.append([purpose, entry["cells"], entry["setup repair"] + entry["design-rule repair"]
                             + entry["port buffer"] + entry["hold repair"], f"{entry['area']:,.0f}",
                             f"{1e3 * entry['total']:.3f}"])

    network_rows = []
    for label in ["buffers above every gate", "clock gates"] + ["buffers below a gate " + text.split(", ", 1)[1]
                                                               for _, _, text in OPEN_CLASSES]:
        entry = network[label]
        if entry["cells"]:
            network_rows.append([label, entry["cells"], f"{entry['area']:,.0f}", f"{1e3 * entry['total']:.3f}"])
    network_rows.append(["total", sum(entry["cells"] for entry in network.values()),
                         f"{sum(entry['area'] for entry in network.values()):,.0f}",
                         f"{1e3 * sum(entry['total'] for entry in network.values()):.3f}"])

    register_rows = []
    for base, entry in sorted(registers.items(), key=lambda item: -item[1]["total"])[:TOP_REGISTERS]:
        register_rows.append([base, entry["flops"], f"{100.0 * entry['open'] / entry['flops']:.1f}", entry["holding"],
                              f"{1e6 * entry['total'] / entry['flops']:.2f}", f"{1e3 * entry['total']:.3f}"])
    listed = sorted(registers.values(), key=lambda entry: -entry["total"])[:TOP_REGISTERS]
    register_rows.append([f"these {len(listed)} registers", sum(entry["flops"] for entry in listed), "", "",
                          "", f"{1e3 * sum(entry['total'] for entry in listed):.3f}"])

    labels = {"name": "its own name", "fan-out": "the nearest register or macro it feeds",
              "fan-in": "the nearest register or macro feeding it", "none": "none found, top",
              "clock sinks": "the flops and macros below it in the clock tree"}
    hows = Counter()
    for name in standard | macros:
        unit, how = units[name]
        hows["shared clock tree" if unit == SHARED_CLOCK else labels.get(how, how)] += 1
    how_rows = [[how, count] for how, count in hows.most_common()] + [["total", sum(hows.values())]]

    saving = len(flops) - len(with_qn)
    qn_rows = [[args.flop.replace("sg13g2_", ""), len(flops), f"{full:.4f}", f"{full * len(flops):,.1f}"],
               ["of them with QN in use", len(with_qn), "", ""],
               [f"as {args.flop_without_qn.replace('sg13g2_', '')}", saving, f"{without:.4f}",
                f"{without * saving + full * len(with_qn):,.1f}"],
               ["difference", "", f"{full - without:.4f}", f"{(full - without) * saving:,.1f}"]]

    text = (table(how_rows, ["unit taken from", "instances"], "How each instance got its unit")
            + f"\nNets of more than {FANOUT_LIMIT} pins are not followed in the search for the nearest register.\n\n"
            + table(power_rows, ["unit", "sequential mW", "clock mW", "combinational mW", "macro mW", "total mW",
                               "share %"], "Power by unit")
            + "\nGroups as the sign-off forms them. Clock holds the clock gates and clock buffers, whose unit is "
              f"that of all the flops and macros below them, or {SHARED_CLOCK} where these lie in several units.\n\n"
            + table(kind_rows, ["kind", "cells", "area um2", "internal mW", "switching mW", "leakage mW", "total mW",
                                "share %"], "Power and area by kind")
            + "\n"
            + table(area_rows, ["unit"] + area_kinds + ["total um2", "share %"], "Standard-cell area by unit, um2")
            + "\n"
            + table(merged_rows, ["unit"] + merged_kinds + ["total um2", "share %"],
                    "Standard-cell area by unit, kinds merged, um2")
            + "\nRepair buffers are setup repair, design-rule repair and port buffers. Logic takes in the logic "
              "rebuilt by repair and the tie cells.\n\n"
            + table(flop_rows, ["flops", "count", "uW per flop", "internal uW per flop", "total mW"],
                    "Flop power by how the clock runs")
            + "\n"
            + table(network_rows, ["clock network", "cells", "area um2", "total mW"], "Clock network by the gate above")
            + "\n"
            + table(register_rows, ["register", "flops", "clock edges used %", "holding", "uW per flop", "total mW"],
                    f"The {TOP_REGISTERS} registers of most flop power")
            + "\nGenerate and bit indices are merged. Clock edges used is the share of cycles in which the register's "
              "clock runs, 100% for a free-running one.\n\n"
            + table(purpose_rows, ["buffer trees carrying", "cells", "repair cells", "area um2", "total mW"],
                    "Buffers and inverters outside the clock network, by what their tree carries")
            + "\n"
            + table(qn_rows, ["flop cell", "flops", "area um2 each", "area um2"], "Scan flops and their QN output"))
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "power_area.rst"), "w") as handle:
        handle.write(text)
    with open(os.path.join(args.out, "instance_kinds.tsv"), "w") as handle:
        handle.write("instance\tmaster\tunit\tkind\tpower_group\tarea_um2\ttotal_w\n")
        for name in sorted(standard | macros):
            handle.write(f"{name}\t{layout.masters[name]}\t{units[name][0]}\t{kind_of[name]}\t{group_of[name]}\t"
                         f"{layout.areas[name]:.4f}\t{power[name][4]:.6e}\n")
    print(text)
    print(f"power and area: {args.out}/power_area.rst and instance_kinds.tsv written")
    print("POWER AND AREA PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
