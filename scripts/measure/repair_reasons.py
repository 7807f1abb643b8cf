# Repair cells by the step that made them

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

from layout_model import (Fault, Layout, Liberty, bin_labels, cell_slack, check_power, check_timing, clock_network,
                          number, read_components, read_pin_slacks, read_power, read_synthesized, slack_bin, table,
                          write_figures)

INDEXED = re.compile(r"^([a-z_]+?)(\d+)$")
DRIVE = re.compile(r"_\d+$")
TIE = re.compile(r"^sg13g2_tie(hi|lo)$")
TIE_INDEX = re.compile(r"_(\d+)$")
NAME_KINDS = {"rebuffer": "buffer", "split": "buffer", "clone": "clone", "remap": "logic rebuilt", "fanout": "fanout",
              "load_slew": "slew", "max_cap": "capacitance", "max_length": "wire length", "wire": "wire length"}
DESIGN_RULE = {"fanout", "slew", "capacitance", "wire length"}
STATIC = ("set/reset", "scan enable")
PREFIXES = ["rebuffer", "split", "clone", "remap", "fanout", "load_slew", "max_cap", "input", "output", "hold",
            "clkbuf", "sram_clock", "sram_feed", "ANTENNA", "tie", "spare", "tree_"]
REASONS = ["timing-driven placement", "port buffers", "fanout", "slew", "capacitance", "wire length",
           "set/reset and SRAM nets", "ties", "setup repair", "setup repair, logic rebuilt",
           "design-rule or setup repair", "hold", "clock tree", "SRAM clock feeds", "antenna diodes", "spares",
           "scan-enable and reset trees"]


def index_of(name):
    match = INDEXED.match(name)
    return (match.group(1), int(match.group(2))) if match else (None, None)


def prefix_of(name, master):
    if name.startswith("spare_"):
        return "spare"
    if TIE.match(master):
        return "tie"
    for prefix in PREFIXES:
        if name.startswith(prefix):
            return prefix
    return "other"


class Anchors:
    """Name numbers that separate the steps of the placement stage, which share one counter"""

    def __init__(self, placed, masters):
        ports = [index_of(name)[1] for name in placed if index_of(name)[0] in ("input", "output")]
        ties = [int(TIE_INDEX.search(name).group(1)) for name in placed
                if TIE.match(masters.get(name, "")) and not name.startswith("spare_") and TIE_INDEX.search(name)]
        self.first_port = min(ports) if ports else None
        self.last_port = max(ports) if ports else None
        self.last_tie = max(ties) if ties else None

    def placement_step(self, number):
        if self.first_port is not None and number < self.first_port:
            return "timing-driven placement"
        if self.last_tie is not None and number > self.last_tie:
            return "setup repair"
        if self.last_port is not None and number > self.last_port:
            return "design-rule repair"
        return "placement"


def end_pins(layout, clock_cells, net, seen=None):
    """Pins at the end of the buffers and inverters behind a net"""
    seen = seen if seen is not None else set()
    found = []
    for inst, pin in layout.loads[net]:
        if inst != "PIN" and inst not in clock_cells and (layout.is_buffer(inst) or layout.is_inverter(inst)):
            if inst in seen:
                continue
            seen.add(inst)
            for out in layout.outputs(inst).values():
                found += end_pins(layout, clock_cells, out, seen)
        else:
            found.append((inst, pin))
    return found


def drives(layout, clock_cells, inst):
    """What the pins behind a cell are: set/reset pins, SRAM inputs, scan enables or other"""
    kinds = Counter()
    for net in layout.outputs(inst).values():
        for load, pin in end_pins(layout, clock_cells, net):
            if load == "PIN":
                kinds["port"] += 1
            elif layout.is_macro(load):
                kinds["SRAM"] += 1
            elif layout.is_register(load) and pin == "RESET_B":
                kinds["set/reset"] += 1
            elif layout.is_register(load) and pin == "SCE":
                kinds["scan enable"] += 1
            else:
                kinds["other"] += 1
    if kinds["set/reset"] * 2 > sum(kinds.values()):
        return "set/reset"
    if kinds["SRAM"]:
        return "SRAM"
    if kinds["scan enable"] * 2 > sum(kinds.values()):
        return "scan enable"
    return "other"


def main():
    parser = argparse.ArgumentParser(description="Repair cells by the step that made them, with their slack")
    parser.add_argument("--layout", required=True, help="folder of the database session's instances.tsv and nets.tsv")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--stage", action="append", required=True,
                        help="name=DEF of each stage, in flow order, the last one the measured database")
    parser.add_argument("--timing", required=True, help="folder of the timing sessions")
    parser.add_argument("--power", required=True, help="sign-off power table by instance")
    parser.add_argument("--report", required=True, help="sign-off report.json")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        print("repair reasons: reading the Liberty, the layout, the netlist and the stages", flush=True)
        liberty = Liberty(args.liberty)
        layout = Layout(args.layout, liberty)
        synthesized = read_synthesized(args.netlist)
        stages = []
        for item in args.stage:
            name, path = item.split("=", 1)
            stages.append((name, read_components(path)))
        timing = check_timing(args.timing, args.report)
        setup = read_pin_slacks(os.path.join(args.timing, "pins_max.tsv"))
        hold = read_pin_slacks(os.path.join(args.timing, "pins_min.tsv"))
        power = read_power(args.power)
        total_power = check_power(power, args.report)
        clock_nets, clock_cells, _ = clock_network(layout, ["clk_dsp", "pclk"])

        # Find each cell's first stage and the placement anchors
        first_stage = {}
        for stage, components in stages:
            for name in components:
                first_stage.setdefault(name, stage)
        placement_stage, placed = stages[0]
        anchors = Anchors(placed, placed)
        cells = [name for name, kind in layout.types.items() if kind in ("CORE", "CORE_ANTENNACELL")]
        missing = [name for name in cells if name not in first_stage and name not in synthesized]
        if missing:
            raise Fault(f"{len(missing)} cells are in no stage given, the first {missing[0]}")

        records = {}
        for name in cells:
            master = layout.masters[name]
            if name in synthesized:
                continue
            stage = first_stage[name]
            prefix = prefix_of(name, master)
            word, number_in_name = index_of(name)
            kind = NAME_KINDS.get(word, prefix)
            if prefix == "spare":
                reason = "spares"
            elif prefix == "tie":
                reason = "ties"
            elif prefix in ("input", "output"):
                reason = "port buffers"
            elif prefix == "hold":
                reason = "hold"
            elif prefix == "clkbuf":
                reason = "clock tree"
            elif prefix in ("sram_clock", "sram_feed"):
                reason = "SRAM clock feeds"
            elif prefix == "ANTENNA":
                reason = "antenna diodes"
            elif prefix == "tree_":
                reason = "scan-enable and reset trees"
            elif word is None:
                raise Fault(f"{name} ({master}) carries no step name that this report knows")
            elif stage == placement_stage:
                step = anchors.placement_step(number_in_name)
                if step == "design-rule repair":
                    reason = kind if kind in DESIGN_RULE else "setup repair"
                elif step == "setup repair":
                    reason = "setup repair, logic rebuilt" if kind == "logic rebuilt" else "setup repair"
                else:
                    reason = step
            elif kind == "logic rebuilt":
                reason = "setup repair, logic rebuilt"
            elif kind == "buffer":
                reason = "setup repair"
            else:
                # The cell names of design-rule repair and of setup repair after placement are the same
                reason = "design-rule or setup repair" if stage != "cts" else "setup repair"
            target = drives(layout, clock_cells, name) if layout.outputs(name) else "other"
            if reason in DESIGN_RULE and target in ("set/reset", "SRAM"):
                reason = "set/reset and SRAM nets"
            records[name] = dict(master=master, stage=stage, prefix=prefix, kind=kind, reason=reason, drives=target,
                                 area=layout.areas[name], setup=cell_slack(setup, layout, name),
                                 hold=cell_slack(hold, layout, name),
                                 power=power[name][4] * 1e3 if name in power else 0.0,
                                 internal=power[name][1] * 1e3 if name in power else 0.0)
        print(f"repair reasons: {len(records)} cells inserted after synthesis", flush=True)

        # Follow the synthesized cells through the stages
        changes = []
        previous = {name: master for name, master in synthesized.items()}
        previous_stage = "synthesis"
        for stage, components in stages:
            count = Counter()
            area = Counter()
            for name, before in previous.items():
                if liberty.cell(before).register:
                    continue
                after = components.get(name)
                if after is None:
                    count["removed"] += 1
                    area["removed"] -= liberty.cell(before).area
                elif after != before:
                    change = liberty.cell(after).area - liberty.cell(before).area
                    count["up" if change > 0 else "down" if change < 0 else "same size"] += 1
                    area["up" if change > 0 else "down" if change < 0 else "same size"] += change
            changes.append((f"{previous_stage} to {stage}", count, area))
            previous = {name: components[name] for name in previous if name in components}
            previous_stage = stage

        # Compare sizes now with synthesis
        resized = defaultdict(Counter)
        for name in cells:
            before = synthesized.get(name)
            if before is None or liberty.cell(before).register or before == layout.masters[name]:
                continue
            change = layout.areas[name] - liberty.cell(before).area
            label = slack_bin(cell_slack(setup, layout, name))
            side = "up" if change > 0 else "down"
            resized[(side, label)]["cells"] += 1
            resized[(side, label)]["area"] += change

        # Find cells above the smallest drive
        smallest = {}
        for master in liberty.cells:
            stem = DRIVE.sub("", master)
            if stem != master and liberty.cells[master].area:
                if stem not in smallest or liberty.cells[master].area < liberty.cells[smallest[stem]].area:
                    smallest[stem] = master
        downsize = defaultdict(Counter)
        for name in cells:
            master = layout.masters[name]
            stem = DRIVE.sub("", master)
            if name in clock_cells or name.startswith("spare_") or layout.is_register(name) or stem not in smallest:
                continue
            if master == smallest[stem] or not layout.outputs(name):
                continue
            saving = layout.areas[name] - liberty.cell(smallest[stem]).area
            if saving <= 0:
                continue
            label = slack_bin(cell_slack(setup, layout, name))
            origin = "inserted" if name in records else "synthesized"
            downsize[(origin, label)]["cells"] += 1
            downsize[(origin, label)]["area"] += layout.areas[name]
            downsize[(origin, label)]["saving"] += saving
            downsize[(origin, label)]["internal"] += power[name][1] * 1e3 if name in power else 0.0
    except Fault as fault:
        print(f"repair reasons: FAIL {fault}")
        return 1

    # Tabulate by reason and slack
    bins = bin_labels()
    reason_rows = []
    stage_names = [stage for stage, _ in stages]
    by_reason = defaultdict(list)
    for name, record in records.items():
        by_reason[record["reason"]].append(name)
    for reason in REASONS:
        names = by_reason.get(reason)
        if not names:
            continue
        stage_count = Counter(records[name]["stage"] for name in names)
        masters = Counter(records[name]["master"].replace("sg13g2_", "") for name in names)
        reason_rows.append([reason, len(names), number(sum(records[name]["area"] for name in names)),
                            f"{sum(records[name]['power'] for name in names):.3f}",
                            f"{sum(records[name]['internal'] for name in names):.3f}",
                            ", ".join(f"{stage} {stage_count[stage]}" for stage in stage_names if stage_count[stage]),
                            ", ".join(f"{master} {count}" for master, count in masters.most_common(3))])
    repair = [name for name, record in records.items() if record["reason"] not in ("spares", "clock tree",
                                                                                   "SRAM clock feeds")]
    reason_rows.append(["total", len(records), number(sum(record["area"] for record in records.values())),
                        f"{sum(record['power'] for record in records.values()):.3f}",
                        f"{sum(record['internal'] for record in records.values()):.3f}", "", ""])

    def bin_table(key, reasons, select=lambda record: True):
        rows = []
        for reason in reasons:
            names = [name for name in by_reason.get(reason, []) if select(records[name])]
            if not names:
                continue
            row = [reason]
            for label in bins:
                chosen = [name for name in names if slack_bin(records[name][key]) == label]
                row.append(f"{len(chosen)} / {number(sum(records[name]['area'] for name in chosen))}"
                           if chosen else "--")
            rows.append(row)
        return rows

    setup_reasons = [reason for reason in REASONS if reason not in ("spares", "antenna diodes")]
    setup_rows = bin_table("setup", setup_reasons, lambda record: record["drives"] not in STATIC)
    static_rows = bin_table("setup", setup_reasons, lambda record: record["drives"] in STATIC)
    hold_rows = bin_table("hold", ["hold"])

    # Sum internal power outside the static trees
    internal_rows = []
    for reason in setup_reasons:
        names = [name for name in by_reason.get(reason, []) if records[name]["drives"] not in STATIC]
        if names:
            row = [reason]
            for label in bins:
                chosen = [name for name in names if slack_bin(records[name]["setup"]) == label]
                row.append(f"{sum(records[name]['internal'] for name in chosen):.3f}")
            internal_rows.append(row)

    bin_rows = []
    for label in bins:
        chosen = [name for name in repair if slack_bin(records[name]["setup"]) == label]
        bin_rows.append([label, len(chosen), number(sum(records[name]["area"] for name in chosen)),
                         f"{sum(records[name]['power'] for name in chosen):.3f}"])
    bin_rows.append(["total", len(repair), number(sum(records[name]["area"] for name in repair)),
                     f"{sum(records[name]['power'] for name in repair):.3f}"])

    prefix_rows = []
    by_prefix = defaultdict(list)
    for name, record in records.items():
        by_prefix[record["prefix"]].append(name)
    for prefix in PREFIXES + ["other"]:
        names = by_prefix.get(prefix)
        if names:
            masters = Counter(records[name]["master"].replace("sg13g2_", "") for name in names)
            prefix_rows.append([prefix + "*", len(names), number(sum(records[name]["area"] for name in names)),
                                f"{sum(records[name]['power'] for name in names):.3f}",
                                ", ".join(f"{master} {count}" for master, count in masters.most_common(3))])

    drive_rows = []
    for reason in REASONS:
        names = by_reason.get(reason)
        if not names:
            continue
        targets = Counter(records[name]["drives"] for name in names)
        drive_rows.append([reason] + [targets[target] or "--" for target in ("set/reset", "SRAM", "scan enable",
                                                                             "other")])

    change_rows = []
    for label, count, area in changes:
        change_rows.append([label, count["up"], number(area["up"]), count["down"], number(area["down"]),
                            count["removed"], number(area["removed"])])
    resize_rows = []
    for side in ("up", "down"):
        for label in bins:
            entry = resized.get((side, label))
            if entry:
                resize_rows.append([side, label, entry["cells"], number(entry["area"], 1)])

    downsize_rows = []
    for origin in ("synthesized", "inserted"):
        for label in bins:
            entry = downsize.get((origin, label))
            if entry:
                downsize_rows.append([origin, label, entry["cells"], number(entry["area"]), number(entry["saving"]),
                                      f"{entry['internal']:.3f}"])

    text = ("Repair cells by reason\n======================\n\n"
            + f"Setup slack at the slow corner and hold slack at the fast corner from the timing sessions "
              f"(worst {timing['max'][0]:.4f} and {timing['min'][0]:.4f} ns, sign-off {timing['max'][1]:.4f} and "
              f"{timing['min'][1]:.4f} ns). Power is the sign-off's at the workload, {total_power:.3f} mW in all.\n\n"
            + table(prefix_rows, ["name", "cells", "area um2", "mW", "masters"], "Inserted cells by name")
            + "\n"
            + table(reason_rows, ["reason", "cells", "area um2", "mW", "internal mW", "first stage", "masters"],
                    "Inserted cells by reason")
            + "\nA cell of the placement stage takes its step from the number in its name: below the port buffers "
              "timing-driven placement, between the port buffers and the ties design-rule repair, above the ties "
              "setup repair. Design-rule buffers whose pins end at set/reset or SRAM pins are counted apart. After "
              "placement the names of design-rule and setup repair are the same.\n\n"
            + table(drive_rows, ["reason", "set/reset", "SRAM", "scan enable", "other"],
                    "Inserted cells by the pins they end at")
            + "\n"
            + table(setup_rows, ["reason"] + bins,
                    "Setup slack through each cell outside the reset and scan-enable trees, cells / area um2")
            + "\n"
            + table(internal_rows, ["reason"] + bins, "Internal power of those cells by setup slack, mW")
            + "\n"
            + table(static_rows, ["reason"] + bins,
                    "Setup slack through each cell of the reset and scan-enable trees, cells / area um2")
            + "\n"
            + table(hold_rows, ["reason"] + bins, "Hold slack through each hold cell, cells / area um2")
            + "\n"
            + table(bin_rows, ["setup slack ns", "cells", "area um2", "mW"],
                    "Repair cells by setup slack (clock tree and spares apart)")
            + "\n"
            + table(change_rows, ["stages", "resized up", "area um2", "resized down", "area um2", "removed",
                                  "area um2"], "Synthesized cells changed at each stage")
            + "\n"
            + table(resize_rows, ["resized", "setup slack ns", "cells", "area change um2"],
                    "Synthesized cells resized by now, by slack")
            + "\n"
            + table(downsize_rows, ["cells", "setup slack ns", "above smallest drive", "area um2",
                                    "saved at smallest drive um2", "internal mW"],
                    "Cells above the smallest drive of their function")
            + "\nClock-tree cells, registers and spares are left out.\n")
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "repair_reasons.rst"), "w") as handle:
        handle.write(text)
    with open(os.path.join(args.out, "repair_reasons.tsv"), "w") as handle:
        handle.write("cell\tmaster\tstage\tname_kind\treason\tdrives\tarea_um2\tsetup_slack_ns\thold_slack_ns\t"
                     "power_mw\n")
        for name in sorted(records):
            record = records[name]
            slacks = ["" if record[key] is None else f"{record[key]:.4f}" for key in ("setup", "hold")]
            handle.write(f"{name}\t{record['master']}\t{record['stage']}\t{record['kind']}\t{record['reason']}\t"
                         f"{record['drives']}\t{record['area']:.4f}\t{slacks[0]}\t{slacks[1]}\t"
                         f"{record['power']:.6f}\n")
    figures = []
    for reason in REASONS:
        names = by_reason.get(reason, [])
        figures += [(f"reason.{reason}.cells", len(names)),
                    (f"reason.{reason}.area_um2", f"{sum(records[name]['area'] for name in names):.1f}"),
                    (f"reason.{reason}.power_mw", f"{sum(records[name]['power'] for name in names):.4f}")]
    write_figures(os.path.join(args.out, "repair_reasons_figures.tsv"), figures)
    print(text)
    print(f"repair reasons: {args.out}/repair_reasons.rst and repair_reasons.tsv written")
    print("REPAIR REASONS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
